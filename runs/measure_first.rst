.. =============================================================================
.. measure_first.rst : first run of the project's own measurements
.. =============================================================================

=========================================
First run of the project's measurements
=========================================

1. Database
===========

The project's own scripts measure the targets that the sign-off command
does not. They ran on one complete layout run of the working tree at commit
0cba309, copied from ``build/pnr`` as a consistent set while the layout was
being rerun. Its files are listed below.

================  ========================
File              SHA-256, first 16 digits
================  ========================
``8_groute.def``  7334944976f414af
``10_final.def``  ebd48b3a54f5b411
``10_final.gds``  ae3aca0884905ece
``10_final.v``    0a6631e040276f27
================  ========================

Every measurement is a target of ``scripts/measure.mk``, and ``make measure``
runs them all in about 3.5 minutes on two threads. A script exits with 1 on
a miss and with 2 when an input, a tool run or a report line is missing or
cannot be read. The results are summarized below.

======================  ==========================================  =======
Target                  Result                                      Verdict
======================  ==========================================  =======
``measure-rc``          median 1.363 and 1.021, 95th percentile     FAIL
                        of the error 276 % and 256 %
``measure-margins``     sign-off not run                            FAIL
``measure-clock-slew``  no clock-path slew limit in either mode     pass
``measure-topmetal2``   no TopMetal2, TM2.bR met, 202 well and      FAIL
                        implant shapes inside the keep-out
``measure-scan-shift``  all six chains return the pattern           pass
``measure-reset-x``     no unknown control output, RTL and netlist  pass
======================  ==========================================  =======

2. RC correlation
=================

The estimates are made on the global route stage's DEF with the flow's RC
table, once from placement (``estimate_parasitics -placement``) and once
from a global route made with the stage's layer adjustments. The reference
is ``extract_parasitics`` with the flow's extraction rules on the final DEF.
For each routed net over 100 um the wire delay to the load with the longest
extracted delay is compared, at the slow corner. Ideal clocks get no
estimate, so the clocks are propagated first. The per-net figures of the
4,955 nets are in ``runs/data/rc_correlation.csv``.

============  ======  ========================  ===========
Estimate      Median  95th percentile of error  Limits
============  ======  ========================  ===========
Placement     1.363   276 %                     +-5 %, 15 %
Global route  1.021   256 %                     +-5 %, 15 %
============  ======  ========================  ===========

The median extracted wire delay is 4.4 ps on a median length of 164 um, and
the long nets run mostly on Metal3 to Metal5 (29 %, 31 % and 28 % of their
length). The placement estimate uses one signal value of 2.07 ohm and
0.173 fF per um, which is close to Metal2 and far above the upper layers,
so it overestimates long nets. The global route estimate is right at the
median but spreads widely from net to net. Extraction puts much of a net's
resistance in its vias, where the table has 2 ohm a cut. Taking the load
with the longest estimated delay, the mean over the loads, or every load
alone gives the same picture (95th percentile of the error 206 % to 276 %).

``make measure-rc-calibrate`` fits the extracted resistance and capacitance
of all 42,455 routed nets against their length per layer and via count, and
blends the layers of the long nets into the signal and clock values. It
writes the proposal to ``build/measure/rc_calibrated/rc.csv``, and reruns
the estimates with it. The proposal is compared below with the present
table (kOhm and pF per um, kOhm a via).

========  =========  =========  =========  =========
Layer     R now      R fitted   C now      C fitted
========  =========  =========  =========  =========
Metal1    8.546e-03  6.997e-04  1.290e-04  1.252e-04
Metal2    2.535e-03  4.445e-04  1.691e-04  1.070e-04
Metal3    1.543e-03  4.427e-04  1.828e-04  1.517e-04
Metal4    6.314e-04  4.351e-04  1.665e-04  1.180e-04
Metal5    6.841e-04  4.394e-04  8.574e-05  1.203e-04
signal    2.073e-03  1.731e-03  1.731e-04  1.363e-04
clock     2.486e-03  2.325e-03  1.448e-04  1.334e-04
each via  2.0e-03    2.005e-02
========  =========  =========  =========  =========

With the fitted table the estimates give the figures below, so the table
alone does not close the target.

============  ======  ========================
Estimate      Median  95th percentile of error
============  ======  ========================
Placement     1.153   170 %
Global route  0.923   58 %
============  ======  ========================

The fit shares resistance loosely between length and vias, because long
nets have both, so its layer values should not be read one by one. The
rest of the spread comes from the shape of the route, which neither
estimate knows. Whether the table changes is for the flow owner to decide.

3. Stage margins
================

The stage slacks are read from the stage timing reports (worst setup slack,
slow corner, estimated wires) and held against ``setup_slack_ns`` of a whole
sign-off run in ``build/signoff/sfdec`` on the same final DEF. No such run
exists yet, so the target fails as not run.

============  ========  =======  =========  =======
Stage         Slack ns  Lost ns  Margin ns  Verdict
============  ========  =======  =========  =======
placement     1.090     not run  0.80       FAIL
clock tree    1.177     not run  0.45       FAIL
global route  1.173     not run  0.30       FAIL
============  ========  =======  =========  =======

Every margin is within the cap of 0.87 ns. A sign-off report of another
DEF, or one that left checks out, counts as not run.

4. Clock-path slew
==================

Neither ``func.sdc`` nor ``shift.sdc`` calls ``set_max_transition``, which
the script confirms by catching every call while the timer reads each SDC,
sourced files included. No clock-path limit is set, so nothing is measured
and the target passes.

5. TopMetal2 and keep-out
=========================

The GDS has no shape on layer 134 (TopMetal2) in any datatype, and rule
TM2.bR, measured on the empty layer, finds nothing. The keep-out is taken
from the DEF's placement blockage, from (1,456.80, 926.10) to the die's
north-east corner. Every layer of the flattened GDS is cut with it, the die
and cell boundaries aside, and the check fails as listed below.

==========  ======  ============================================
Layer       Shapes  Extent inside the keep-out (um)
==========  ======  ============================================
pSD 14/0    135     x 1,456.80 to 1,456.87, y 926.10 to 1,179.18
NWell 31/0  67      x 1,456.80 to 1,457.04, y 927.85 to 1,179.75
==========  ======  ============================================

The rows west of the keep-out end exactly on its edge, and the cells at the
row ends (fill cells of the final stage) draw their well and implant
0.24 um and 0.07 um past their outline. No wire, via or strap enters. The
fix belongs to the floorplan: the rows beside the keep-out must stop at
least one site short of it, or the SoC must accept the overhang in writing.
The check stays strict.

6. Scan shift
=============

The routed netlist is simulated in Verilator with models that synthesis
writes from the cell functions of the typical Liberty, a model of the clock
gate written in the script, and the kit's model of the bank. With
``scan_en`` and ``test_mode`` at 1 and ``clk`` at 40 ns, a random pattern
is shifted into every chain, and ``scan_out`` must give it back after the
chain's length from the stitching log (939 and 940 flops) for 200 further
bits. Every chain gave its pattern back (1,201 bits compared). The build
takes about 55 s and the run a few seconds.

7. Reset simulation
===================

``tests/reset_x/tb_reset_x.sv`` starts the design from an unknown state in
the four-state simulator, with every input idle and known. Both resets are
held for their minimum lengths (40 ``clk`` and 8 ``ring_clk`` cycles) and
released, and then the ring reset and the core reset are repeated alone.
For 200 ``clk`` cycles after each, ``vit_ready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``ring_out_valid``, ``ring_out_first`` and ``scan_out``
must be known. The RTL and the routed netlist (kit cell models, timing
paths off) both passed all 600 cycles.

8. Failures on bad inputs
=========================

Each script was run once on an input made bad on purpose, in
``build/measure``, and failed as listed below.

======================  =======================================  ============================================
Target                  Bad input                                Result
======================  =======================================  ============================================
``measure-rc``          the present RC table                     exit 1, section 2
``measure-margins``     a sign-off report made for the test,     exit 1: clock tree and global route lost
                        0.600 ns of setup slack on this DEF      0.577 and 0.573 ns. With 1.163 ns it passed,
                                                                 and with another DEF it counted as stale.
``measure-clock-slew``  both SDCs with                           exit 1 in both modes: 55 pins over at slow
                        ``set_max_transition 0.10 -clock_path``  (worst 0.174 ns), 4 at typical (0.118 ns),
                        on every clock                           none at fast (0.089 ns)
``measure-topmetal2``   two TopMetal2 lines 6 um wide and        exit 1: 2 TopMetal2 shapes, 1 TM2.bR
                        100 um long, 3 um apart                  violation. At 6 um apart, and for lines
                                                                 4 um wide, TM2.bR found none.
``measure-scan-shift``  scan input of                            exit 1: 105 bits of chain 2 differ
                        ``u_lane[1].u_chien.fix_value[7]``
                        tied low in a copy of the netlist
``measure-reset-x``     resets never asserted                    exit 1: ``vit_ready`` and ``m_axis_tlast``
                        (``RESET_X_ARGS=+skip_reset``)           unknown in the RTL, ``m_axis_tvalid`` too
                                                                 in the netlist
======================  =======================================  ============================================

The clock slew run with the limit also shows the tree as built. The gated
lane clocks reach 0.174 ns at the slow corner on the extracted layout, so a
limit below that would fail.

9. Not checked
==============

No whole sign-off run of this layout exists, so the stage margins are not
measured, and the slew and correlation scripts used their own extraction
with the flow's rules instead of the sign-off SPEF. That extraction is
nominal (326.5 pF of wire in all). In the sign-off command's trial run on an
earlier layout, the slow corner's wire capacitance was 12 % above the
typical one, so against the slow corner the estimates would read lower.
