.. =============================================================================
.. release_1_7.rst : release 1.7 of sfdec, a new layout with a ruled trunk
.. =============================================================================

===========
Release 1.7
===========

1. Release
==========

Release 1.7 of sfdec is a new layout on all layers from the RTL, made by
the release run release_1_7b from commit c53aa46: ``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff`` in a clean checkout beside the
project's own, with an empty ``build/``. Its clock tree is built to the
clock-path slew limit at the clock tree stage, under a routing rule of the
trunk, so that the ECO after routing touched no cell of the tree. Its RTL
carries release 1.6's metal change: bits 7:4 of the ID register are the
all-layer revision and bits 3:0 the metal revision on it, each bit driven
by two revision cells of its own, so the ID reads 0x5FDEC110. Outline,
pins, port budgets, the constraints' targets, the power grid and the two
lanes stay as in release 1.5. The final DEF has the SHA-256 digest
beginning 989be56a41764873 and the filled GDS d10516bb01c50abe.

**The block is not signed off.** The sign-off run ends SIGNOFF OPEN,
because its drc check fails on TM2.c, which stands in ``signoff/pending``
as a row whose reason starts with ``tool:`` and was tried again in this
run, and the project's RC correlation measurement misses its target. Two
targets of this release are missed too (section 6): the layout stages'
timing against sign-off and the setup stage margins.

The first release run, release_1_7a from commit ca9a98e, failed the kit's
density deck in one window, and the release is release_1_7b from commit
c53aa46, whose only change to the layout's inputs is the metal fill (the
commits between also mend the power measurement and the metal change
scripts and draw the clock tree); its final DEF is release_1_7a's.

2. Runs
=======

Every run of this release is listed below, and in ``runs/runs.csv``.

==============  ====================================================================  =============
Run             What was run                                                          Outcome
==============  ====================================================================  =============
trial_t0        release 1.6's netlist and latency table with the first rule (twice    rule changed
                the width and spacing on Metal3 to Metal5), to GDS, sign-off timing
                and idle power
trial_t0b       trial_t0 with the tree builder's own rule left on                     stopped
trial_t1        release 1.7's netlist and rule, ideal clocks at placement, to the     latency table,
                final stage, sign-off timing, idle and workload power                 aims
release_1_7a    ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of       drc failed,
                commit ca9a98e beside the project's checkout                          fill changed
release_1_7b    ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a    release
                clean checkout of commit c53aa46 beside the project's checkout
metal_trial_1   metal revision 1 on release_1_7b's database, with the change's        trial, not
                sign-off and checks (three runs, section 9)                           released
==============  ====================================================================  =============

Trial t0 ruled the trunk at twice the width and spacing on release 1.6's
netlist: the ECO found nothing to fix and the typical skew read 0.115 ns,
but the idle power rose to 3.708 mW (trunk 2.381 mW against 2.172 mW), and
the design review then showed that the width buys nothing at sign-off
(section 4). Trial t1 ran release 1.7's netlist and rule with ideal clocks
at placement, since a changed netlist has no latency table: the ECO found
nothing to fix, 365 hold cells, typical skew 0.124 ns, and its clock tree
stage made the release's latency table. Its routed leaves read up to 11.4
ps over the stage's estimate, which set the leaf aim. Its idle power read
3.604 mW with 43 ``sg13g2_buf_8`` in the always-on trunk where release 1.6
had 28, so power was judged on the release's own tree.

release_1_7a's sign-off ended SIGNOFF FAIL: the kit's density deck found
the 800 µm window at the keep-out (1,142 to 1,942 by 587 to 1,387 µm) at
24.87% of Metal2 and 23.40% of Metal5 against 25% (M2Fil.h, M5Fil.h).
Release 1.6 read 26.0% and 26.4% there. The keep-out and a bank close
almost half of that window, and the fill kept Metal5 1 µm from wires. The
fill now keeps the kit's 0.42 µm on Metal5 and adds bars of 2 by 4.5 µm on
every metal; on the same layout every 800 µm window, stepped by 100 µm,
reads at least 25.74% (Metal2) on Metal1 to Metal5. The measurement of
release_1_7a's workload power failed too, since no ``sg13g2_sdfrbpq_1``
had only its clock moving over the whole testbench; the check now takes
every scan flop master and leaves that window to the others (commit
6c9e0e9). release_1_7b from commit c53aa46 rebuilt the same final DEF
(989be56a41764873) and ran everything again.

In release_1_7b ``make signoff`` took 67 minutes and ``make handoff`` 3.
``make signoff`` ended with status 2, since three measurements failed:
the RC correlation, the setup stage margins and the session spread, all
in ``signoff/pending``. The lines below are from its log. ::

    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    placement       0.211   0.482    1.044    0.87     0.87   1.317       0.447  FAIL lost more than the margin at u_bank[5].command_row[5]$_DFFE_PP_/D
    clock_tree      0.031   0.266    0.754    0.70     0.70   1.152       0.452  FAIL lost more than the margin at u_bank[6].command_row[6]$_DFFE_PP_/D
    session_spread: FAIL, 9_eco_after beyond 0.005 ns of sign-off run build/signoff/sfdec
    measure: failed: measure-rc measure-margins measure-session-spread

``make handoff`` printed 68 PASS lines and no FAIL.

3. The tree stage's estimate against the routed tree
====================================================

``make measure-tree-estimate`` (``scripts/tree_estimate.py``) compares
every net of both clock trees at the slow corner in func: the clock tree
stage's own estimate (``7_cts.def`` with ``7_cts_func_slow.spef``) against
the sign-off extraction of the routed layout, with the routed lengths per
layer, the cuts and the detour. On release 1.6's layout (final DEF
0e9544ca32d8adc7) it reads as below; ``runs/data/tree_estimate`` holds the
summaries.

* All 2,133 tree nets were matched by name, 670 of the trunk (no register
  or bank clock pin) and 1,463 leaves. The estimate's capacitance matched
  the extraction (median 1.03 on the trunk at the slow corner), and its
  slew did on most nets (median 1.005 on the trunk, 0.999 on the leaves).
* The estimate missed on the long trunk nets. Over 800 µm of span the path
  resistance from driver to worst load read 1.17 times the estimate, and
  the slew 1.07 times, up to 1.13. Cuts of 20 Ω, from the kit's LEF, made
  about three quarters of a trunk net's resistance, and the estimate
  counts wire alone: ``clknet_0_clk`` (1,135 µm, 16 cuts) read 99 ps at the
  stage and 116 ps routed, and 40 nets missed by more than 10%, 14 of them
  on the trunk over 200 µm.
* The top net ``clknet_1_0__f_clk`` read 194.9 ps at the stage behind its
  ``sg13g2_buf_8`` and 211.2 ps routed behind the same cell, so the ECO sized
  the cell up to ``sg13g2_buf_16``; behind it the net reads 147.3 ps.
* The trunk ran on Metal3 (51%), Metal2 (24%), Metal4 (20%) and Metal5 (5%),
  routed 1.13 times its span; 32 nets carried the tree builder's own rule
  of twice the spacing.

The largest excess of routed over estimated slew at loads from 120 ps up was
27.4 ps on the trunk and 8.6 ps on the leaves.

On release 1.7 the same measurement reads as below.

* All 2,185 tree nets were matched, 690 of the trunk, each under the rule,
  and 1,495 leaves. The trunk's capacitance at nominal read 0.99 of the
  estimate (median) and its slew 1.02 of it; over 800 µm of span the path
  resistance read 1.23 and the slew 1.12 times the estimate, against 1.17
  and 1.07 on release 1.6. The rule took the long nets off Metal2 where
  the layer range applied, but a net into clock gates may still use it
  (``clknet_leaf_1_clk``, 60% on Metal2): the router's clock layer range
  covers the nets that reach no clock pin of a register or a clock gate.
* The worst pin at the stage read 194.4 ps (a leaf gate) and routed
  188.2 ps. The trunk's worst routed pin is the root net's load,
  ``clkbuf_leaf_0_clk/A``: the root buffer drives one buffer 1,485 µm away
  over 22 cuts, and the net read 149.6 ps at the stage and 201.0 ps routed,
  51 ps over the estimate, against the 28 ps that the aim took off. It
  stays within the limit. The split of wide nets takes a net of two loads
  or more, so this one was not split.
* 50 nets missed the estimate by more than 10%, 30 of them trunk nets read
  higher, as on release 1.6 (40 nets, 14 trunk).

4. The routing rule and its cost
================================

The first rule, twice the width and spacing on Metal3 to Metal5 (trial
t0), let the ECO find nothing to fix on release 1.6's netlist, but the
design review found that the kit's extraction rules read one resistance
per layer whatever the width (*sfdec design review*, R37): the wider wire
lowers no resistance that sign-off sees, while the layout tool's estimate
halved its own (596 to 349 Ω on ``clknet_0_clk``), so the estimate would
read lower still, and the wider wire added capacitance (R38) and antenna
area (R39). Trial t0's idle power read 3.708 mW. The release keeps the
spacing and the layer range:

* rule ``clock_trunk``: twice the spacing on Metal3 to Metal5 at the
  layer's width, default on Metal1 and Metal2 for the pin access;
* every net that reaches no register or bank clock pin takes it, the root,
  the trunk and the nets into the clock gates and the test clock mux
  (690 nets in release_1_7b), and the clock layer range Metal3 to Metal5;
* the tree builder's own rule is off (``-apply_ndr none``); trial t0b,
  with it on, gave the same tree at the stage.

The RC table gained the rule's rows for Metal3 to Metal5 from the kit's
LEF (0.515 Ω/µm; 0.092, 0.092 and 0.089 fF/µm), written by
``scripts/clock_rule_rc.py``. The stages estimate with the layout tool's
forecast from the kit's extraction rules, which prices the trunk on the
layers that it routes on (the clock layer range), so the rows stand for
comparison; estimates without the forecast keep the fitted clock row
(R40).

The rule's cost, release_1_7b against release 1.6, at global route and
after detailed routing, is listed below. The overflow counts gcell edges
over the capacity left after the adjustments, all with free tracks.

==============================================  ==============  ==============
Figure                                          Release 1.6     Release 1.7
==============================================  ==============  ==============
Global route wire length                        2,730,266 µm    2,804,884 µm
Global route cuts                               235,240         239,623
Edges over the adjusted capacity, first route   18 (19 tracks)  46 (58 tracks)
Edges over it after repair                      9 (9 tracks)    26 (31 tracks)
Routed wire length                              2,028,143 µm    2,086,444 µm
Routed cuts                                     267,609         271,132
Router violations                               0               0
Setup at global route, the stage's view         +1.033 ns       +1.138 ns
Setup at sign-off, slow corner                  +1.029 ns       +1.098 ns
==============================================  ==============  ==============

The wire grew by 2.7% at global route and 2.9% routed, the cuts by 1.9% and
1.3%. The design review put the rule's tracks in the bank channels at 1.6%
of Metal3 to Metal5 in the logic area.

5. Slew at the tree stage and the ECO's changes
===============================================

Each level of the tree has an aim at the slow corner: the limit of 205 ps
less the largest excess of routed over estimated slew that a net of that
level showed at loads from 120 ps up. The trunk's 28 ps comes from release
1.6 (``clknet_0_clk``, 27.4 ps; trial t1 read 25.9 ps), the leaves' 12 ps
from trial t1 (11.4 ps; release 1.6 read 8.6 ps), so the aims are 177 ps on
the trunk and 193 ps at the leaves. The tree stage sizes up each tree
buffer whose loads read over its level's aim, for up to three rounds, and
writes ``7_cts_clock_slew.rpt``, which stops the flow on a pin over the
limit.

In release_1_7b the stage sized no buffer: after the tree and the split of
wide nets no buffer's loads read over its level's aim. Its report reads ::

    pins 10014 worst 0.1944 ns at u_lane\[0\].u_syndrome.issued\[5\]$_DFFE_PP0P_/CLK (leaf net _00751_)
      aims 0.177 trunk 0.193 leaf limit 0.205 over_aim 7 over_limit 0

The seven pins over the leaf aim are the six registers and the output of
``clockgate$_468``, a leaf gate that drives its registers itself and has
one size, which the stage cannot size up; it routed at 188.2 ps. The ECO's
report reads ::

    worst setup 1.099 ns, worst hold 0.063 ns over the scenes; margins 0.000 and 0.020 ns
    clock slew: clkbuf_0_clk drives loads at 0.2011 ns and is the largest tree buffer
    ECO: 0 added, 0 resized, 0 removed

The guard found the root buffer's load 1.1 ps over its aim of 200 ps on
the sign-off extraction; the buffer is the largest, so no cell changed,
and the limit of 205 ps holds there (201.0 ps at sign-off). The ECO
changed no cell of the tree or elsewhere.

6. Targets against release 1.6
==============================

The targets of the release are listed below against release 1.6
(release_1_6b, which kept release 1.5's layout). Power is at the typical
corner on the corrected measurement.

==============================================  =================  =================  =========
Target                                          Release 1.6        Release 1.7        Limit
==============================================  =================  =================  =========
Tree pin slew, the tree stage's report, slow    not reported       194.4 ps           205 ps
Tree pin slew at sign-off, slow / typ / fast    182.8 / 118.7 /    201.0 / 168.4 /    205 ps
                                                100.5 ps           145.8 ps
Cells of the tree changed by the ECO            1 (buf_8 to 16)    0                  0
Skew of clk in func, typical                    0.1503 ns          0.1268 ns          0.15 ns
Skew of clk in func, slow / fast                0.215 / 0.122 ns   0.178 / 0.102 ns   reported
Hold margin check, aim                          0.022 ns           0.002 ns           0.02 ns
Stages against sign-off                         0.0089 ns          0.0109 ns          0.005 ns
Setup stage margins, largest loss               0.778 / 0.436 /    1.044 / 0.754 /    0.87 /
(placement / clock tree / global route)         0.448 ns           0.495 ns           0.70 / 0.60
Hold cells                                      373                357                400
Setup, slow corner                              +1.029 ns          +1.098 ns          +1.00 ns
Hold, fast, func / shift                        +0.064 / +0.060    +0.067 / +0.062    0
Flip-flops behind a clock gate                  93.5%              93.6%              90%
Workload power                                  5.558 mW           5.505 mW           5.56 mW
Idle power                                      3.497 mW           3.477 mW           3.50 mW
IR drop, worst rail                             0.029%             0.027%             2.5%
Scan chains                                     939-940, flushed   939-940, flushed   5%
DRC and LVS                                     TM2.c, pass        TM2.c, pass        TM2.c
==============================================  =================  =================  =========

The port budgets are met, and the skew at the port registers is 0.102 ns
(0.142 ns). All 96 signal pins stand at their places (frozen pins of the
hand-off checks). The two misses are in section 11 and in
``signoff/pending``.

7. Power and the clock network
==============================

The corrected measurement of release_1_7b (``make measure-power``,
``runs/data/power/release_1_7.txt``) is listed below by group, in mW.

================  ==========  ======  ======
Group             Workload    Idle    In use
================  ==========  ======  ======
Clock network     2.974       2.510   2.511
Registers         1.677       0.888   0.892
Combinational     0.519       0.077   0.078
Macros            0.336       0.002   0.002
Total             5.505       3.477   3.484
================  ==========  ======  ======

The clock network by branch (``make measure-clock-branches``,
``runs/data/power/release_1_7_branches_idle.txt`` and ``_workload``): the
always-on trunk takes 2.162 mW in both windows with 193 buffers (release
1.6: 2.172 mW, 183 buffers), the ungated registers on it 0.864 mW idle and
0.944 mW on the workload, and the ring domain 0.061 mW idle. The clock-pin
energy check passed on the idle, rest and in-use windows (591, 591 and
369 flip-flops with only their clock moving); the workload window had
none. Sign-off's own reading of the kit library gives 6.708 mW on the
workload (release 1.6: 6.768 mW). Trial t1's tree took 2.282 mW in its
trunk, so the power of this release depends on the tree that the
placement gives, by about 0.1 mW.

8. The ID and the revision cells
================================

The RTL change of release 1.6, which stood as a patch, is in the RTL of
release 1.7 with a new meaning of bits 7:0: ``ID_DESIGN`` 0x5FDEC1 in bits
31:8, ``ALL_LAYER_REVISION`` 0x1 in bits 7:4 and ``METAL_REVISION`` 0x0 in
bits 3:0 (``rtl/sfdec_regs_ring.sv``). Each bit comes from the wrapper
``sfdec_revision``, instance ``g_revision[i].u_revision``, whose
``sg13g2_tiehi`` (``u_high``) or ``sg13g2_tielo`` (``u_low``) drives it as
its parameter says, the other cell's output left open. Synthesis keeps the
16 cells and the eight chosen nets (``set_dont_touch``): without it on the
cells the open ones were removed, without it on the nets the constants
were folded into the read logic. Each chosen net reaches one
``sg13g2_a22oi_1`` of the read multiplexer, four gates ahead of
``u_ring.read_data[i]``. Synthesis counted 28,770 cells against release
1.6's 28,868. The floorplan keeps the cells and nets, and the placement
stage puts each bit's pair at the read-path cell that its net drives
(``6_place_revision.rpt``); in release_1_7b every pair stands within
10 µm of its read-path cell.

The testbench changed in its expected ID alone, the one line ``ID_VALUE``
of ``tb/sfdec_tb.sv``, and ``tests/power/tb_power.sv`` reads the same ID.
The bench passes on the RTL (16 of 16 items of the sign-off's bench check)
and on both netlists (gatesim), equivalence and the mutant runs pass, and
``signoff lock`` passed in the release run, since its clean checkout stood
beside the project's own checkout where the lock is found (``lock 3 of 3
items passed``).

9. The metal change trial
=========================

The metal change flow moved onto release 1.7's revision cells and was
tried once, as a trial that is not released: metal revision 1, bit 0 from
0 to 1, ID 0x5FDEC111. The patches (``eco/metal_revision_1_rtl.patch``,
``eco/metal_revision_1_bench.patch``) set ``METAL_REVISION`` to 1 and the
benches' ID. The trial ran in a clean checkout holding a copy of
release_1_7b's ``build/``, whose stages were all kept and whose final DEF
matched ``eco/release_1_7_def.sha256``. It took three runs:

* commit 4bb070a's script stopped at first, since synthesis had left the
  unused tie-high cell on a net of its own without loads (``_23357_``);
  after that was mended, the change's sign-off ended SIGNOFF FAIL on
  frozen, which named the tie-high cell as a change and missed the
  read-path cell, and on goals, which counted the tie-low cell, left with
  no connection, as a removed cell (cells_removed 1);
* commit e646e4f swaps the two cells' nets, so that the unused cell keeps
  the open net, and commit 3e2f86c names the read-path cell ``_25601_``
  alone in the ``except`` list, since the comparison counts a cell by the
  drivers of its inputs; that run is the trial's record.

The stage moved ``u_regs.u_ring_side.revision[0]`` from the tie-low to the
tie-high cell of bit 0 (``runs/data/eco/release_1_7_trial_change.rpt``),
routed that one net in detail with no violation and no antenna, and added
9 µm of wire; the cells stand 7 µm apart. The results are listed below.

======================================  ==============================================================
Check                                   Result
======================================  ==============================================================
Change's sign-off (``sfdec_eco.toml``)  SIGNOFF OPEN, 28 pass, drc TM2.c alone (``tool:`` row); lock
                                        not applicable in the trial's checkout
Frozen comparison                       11 of 11: netlist (the read-path cell excepted), base layers,
                                        placement, pins and their order, outline, ports, clock tree,
                                        TopVia1, TopMetal1
Goals                                   cells added, removed, moved and resized 0; 1 net rerouted
GDS layer comparison                    PASS: only Metal1 to Metal3, Via1, Via2 and Metal2 fill differ;
                                        no placement added, removed or moved
                                        (``runs/data/eco/release_1_7_trial_gds_compare.txt``); the
                                        fault copy with one Activ fill shape moved fails and names
                                        Activ
Equivalence with the patched RTL        sign-off equiv and rtl pass; ``make eco-equiv`` EQUIVALENT
Netlist benches                         patched bench 12 of 12 pass on the change's netlist, the
                                        release's bench 12 of 12 fail on the ID reads alone; both
                                        refuse the release's netlist
Paths into ``u_ring.read_data[0]``      setup +32.748 ns, hold +0.264 ns at fast, as on the release
Measurements                            every one passed (clock slew, TopMetal2, decap, scan flush,
                                        four-state reset, spare cells with none taken, power 5.505 and
                                        3.477 mW, clock branches)
======================================  ==============================================================

``runs/signoff.csv`` holds the trial's figures for ``sfdec-eco`` (written
with ``--record``), in place of release 1.6's change. Not run for the
trial: ``make eco-handoff`` (its views), and a change that takes spare
cells on release 1.7.

10. Spare cells and the specification
=====================================

The placement stage put 22 spare sets by the plan's rule (a set for each
unit with 100 registers or more in a tile of the 400 µm grid), 374 cells:
264 logic cells, 0.92% of the 28,770 cells after synthesis, and 110 tie
cells, with the farthest cell 354.0 µm from a set against the reach of
610 µm. ``make measure-spares`` passes: every spare present, unresized,
unmoved, tied and open, all 22 sets whole, since the metal trial took none.
The count follows the placement (release 1.5: 21 sets) and is not held to
an earlier release's.

The specification's list of the testbench runs (section 12.1) now names
the twelve runs that the bench has: workload, sizes, full_load, conflicts,
padding, applies, resets, reset_sweep, uncorrectable, frames, vectors and
lock_loss, each with what it drives and checks.

The release run's sign-off compared the lock: its clean checkout stood in
the project's parent folder beside the project's own checkout, where the
lock is found, and ``lock`` passed 3 of 3 items. ``signoff lock`` also
passes in the project's checkout on the landing commit.

11. Not done, failed or unchecked
=================================

* Not signed off: the RC correlation misses (median 0.919 / 0.950 / 1.001
  and 95th percentile of the error 53.9 / 51.0 / 57.7% at placement / clock
  tree / global route, against ±5% and 15%), and TM2.c stands as a
  ``tool:`` row, tried again in release_1_7b.
* Missed targets of this release, in ``signoff/pending``, with no further
  attempt: the layout stages' timing against sign-off (0.0109 ns at one
  clock gating check, ``session_spread``) and the setup stage margins
  (placement 1.044 ns against 0.87 ns and clock tree 0.754 ns against
  0.70 ns on lane-to-bank command paths, ``stage_margins``). The session
  spread comes from the layout tool's delay calculation on a path with
  slews of 0.3 to 0.49 ns: at ``_23923_`` (``sg13g2_nand2_1``) it reads an
  output slew of 318 ps where sign-off reads 307 ps on the same load and
  input, and the path arrives 7.9 ps later with 3 ps less clock
  reconvergence credit (``u_lane[0].u_chien_clkgate.u_cell/GATE``, slack
  1.714 against 1.725 ns). The margins follow the estimates' spread before
  routing on long crossbar paths, which the RC correlation row describes.
* The root net's excess of 51 ps over the stage's estimate is beyond the
  28 ps that the trunk's aim took off; the net has one load, so the split
  of wide nets does not take it, and it routed at 201.0 ps, 4 ps inside
  the limit. The leaf gate ``clockgate$_468`` stays 1.4 ps over the leaf
  aim at the stage.
* The RC table's clock rows come from the kit's LEF and stand for
  comparison: the stages' estimates take the layout tool's forecast from
  the kit's extraction rules, which prices the trunk on its layers, so the
  rows are not the wire RC that the stages use.
* The router's clock layer range leaves the nets into clock gates on the
  signal layers, so some ruled trunk nets use Metal2.
* First release run release_1_7a failed the kit's density deck in the
  800 µm window at the keep-out on Metal2 and Metal5; the fill was changed
  and the release run repeated as release_1_7b from commit c53aa46.
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck, LVS of the hand-off netlist, timing of
  the views at the SoC, the direct 120 ms power simulation, and a metal
  change that takes spare cells on release 1.7. Timing does not include
  the coupling to the metal and active fill.
* The duplicate finder's pairs between the second testbench and the other
  benches (signal declarations, instance and clocks) stay as they were in
  release 1.6.
