.. =============================================================================
.. rc_attempt_2.rst : stage estimates forecast from the kit's extraction rules
.. =============================================================================

===================================================
RC correlation, attempt 2: estimates from the rules
===================================================

1. Measurement
==============

Each layout stage now writes the estimate that it timed with as a SPEF
(``estimate_parasitics -placement`` or ``-global_routing`` with
``-spef_file``, one file a scene). ``scripts/rc_correlation.py`` reads the
slow files of both modes for placement, clock tree and global route on that
stage's own DEF, and the nominal sign-off extraction on the final DEF. A net
that the layout tool leaves without an estimate in both modes (the scan
enable and test mode trees, constant by case analysis) is counted as
unmatched. No constraints are read, so that no arc is held constant. The
wire delay is the mean of the rise and fall arcs from the driver pin to the
load pin at the slow corner.

The population is every net of the final DEF with more than 100 um of routed
wire, clock nets included. The load of each net is the one with the longest
extracted delay, antenna diodes passed over. A net whose driver and load do
not form a wire arc of the same net at a stage (a net made by a later
repair or by the clock tree, or a load moved behind a new buffer) is listed
in that stage's table with its reason and counted in its summary line. The
median and the 95th percentile of the error are taken over the matched nets
alone, and this rule stays fixed.

The reference is extracted in plain OpenROAD exactly as sign-off extracts
(the kit's ``IHP_rcx_patterns.rules``, each cut layer at its resistance in
the kit's technology LEF, one nominal model). On the final DEF of the
last whole sign-off run (SHA-256 767e0aa921a30cf6) its SPEF agrees with sign-off's
``typ_1p20V_25C.spef`` on all 1,891,735 lines but the date, and on the
layout below with the flow's own ``10_final_typ.spef`` on all 1,914,720.
The via resistance question of the calibration record is settled by the
kit's LEF, which sign-off reads, at 20 ohm a cut on Via1 to Via4.

2. Cause
========

With the fitted table, every placement estimate takes one value a micron for
the layers and the vias together. On the layout of section 5 the placement
and clock tree estimates spread by 143 % and 137 % at the 95th percentile.
The fitted via rows also wrote 20.05 ohm into the cut layers of every stage
database, which the router's own extraction then read.

The layout tool estimates from the extraction rules when they are read and
no ``set_wire_rc`` or ``set_layer_rc`` ends them. Its placement estimate
then prices each wire by the rules' layers and the vias of its pins.

3. Fix
======

``flow/tech/rc.tcl`` first sets every cut layer to the kit's LEF value, then
runs the estimate set-up of the tool hook when one is given, and the fitted
table only without it. The hook line below goes into ``tools/hooks.tcl``.

::

  # Estimates forecast the extraction from the kit's rules
  set tool_args(estimate) [list set_extraction_rules_file $rcx_rules]

The table in ``flow/tech/rc.csv`` was fitted again with the vias at 20 ohm
and now has no via rows. It serves tools without the forecast.

4. Extraction in the layout tool
================================

The layout tool's own extraction does not agree with sign-off's to the
digit, whatever its options. On that layout, with the cut layers set as
sign-off sets them, it was compared net by net with sign-off's nominal SPEF
(42,388 nets) and on the wire delays of the 5,266 long nets.

============================  ========  ==================  ============  =========
Extraction                    R median  C median (5 to 95)  Delay median  p95 error
============================  ========  ==================  ============  =========
layout tool, default engine   0.995     1.062 (0.99-1.32)   0.984         9.2 %
layout tool, engine e6c046fa  0.997     1.030 (0.97-1.27)   0.993         4.4 %
============================  ========  ==================  ============  =========

``-lef_res``, ``-cc_model``, ``-context_depth``, ``-coupling_threshold`` and
``-max_res`` did not bring agreement. Stages that need the sign-off figures
therefore extract with ``extract_signoff`` of ``flow/tech/rc.tcl`` in plain
OpenROAD, as the ECO and final stages already do through
``flow/extract.tcl``, and ``write_corner_spef`` gives the slow and fast
files with the capacitance scaled by 1.12 and 0.88.

5. Results
==========

The estimate with the rules was judged on a scratch run of the stages
6_place to 10_final from the 5_stitch database of the flow's present layout
(final DEF SHA-256 abcd488c152856c1), with the hook above. The table below
gives both, each against its own final extraction.

============  ==========  =========  =================  ===============
Stage         Estimate    Nets       Median             p95 of error
============  ==========  =========  =================  ===============
placement     table       3810/1241  1.031              143.4 %
placement     rules       3975/979   0.970              56.7 %
clock tree    table       4518/533   1.044              136.5 %
clock tree    rules       4326/628   0.989              54.1 %
global route  table       5025/26    0.916              52.9 %
global route  rules       4911/43    1.017              62.4 %
============  ==========  =========  =================  ===============

The nets column gives the matched and unmatched nets. The scratch run's
final setup slack in func at the slow corner is 1.167 ns, against 1.211 ns
on the present layout. Every median now lies within 5 %, but no stage meets
the 15 % limit at the 95th percentile, and the global route estimate spreads
a little more than with the table.

6. In the flow
==============

The hook was then committed (commit 6f44a8b) and the whole layout was run
with ``make layout`` from synthesis on. This layout run is closure_a in
``runs/runs.csv`` (final DEF SHA-256 f2b15e00f1c1eacc). A second run of the
same commit gave the same final DEF. ``make measure-rc`` on it gave the
figures below.

============  =========  ======  ============
Stage         Nets       Median  p95 of error
============  =========  ======  ============
placement     4087/1065  0.934   55.3 %
clock tree    4496/656   0.965   53.4 %
global route  5120/32    1.009   58.2 %
============  =========  ======  ============

The clock tree and global route medians lie within 5 %, and the placement
median is 6.6 % low. Every stage misses the 15 % limit at the 95th
percentile. This set-up is the one that the flow keeps.

7. Open points
==============

The layout tool's extraction with the older engine was not tried in the
stages. A stage SPEF that lacks nets through a fault, rather than through
case analysis, would show as unmatched nets and not as a failure.
