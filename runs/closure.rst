.. =============================================================================
.. closure.rst : closure runs of the frozen RTL and the release run
.. =============================================================================

==========================
Closure and the final run
==========================

1. Runs
=======

The RTL stayed frozen at commit 815531c. The closure changed the flow, the
sign-off configuration and the hand-off, and each change was judged on a
layout run of the flow (about three minutes from synthesis to GDS) before a
whole sign-off run. The runs are listed below; ``runs/runs.csv`` has them
all.

==============  ==================================================================  ==============
Run             What it was                                                         Final DEF
==============  ==================================================================  ==============
full_pass_e     first whole sign-off run with both modes in every stage, the ECO    not kept
                stage and the kit's Liberty in sign-off; drc failed on density
closure_a       layout with the estimates forecast from the kit's rules (RC         f2b15e00f1c1eacc
                attempt 2); margins derived from it
closure_b       closure_a with long nets held to Metal4 and Metal5 (RC attempt 3),  5b0717b98f627647
                not kept
closure_joint   closure layout with the layout tool's joint switching of a gate's   6ce8e89d13e85172
                inputs turned off in every stage, not kept
full_pass_f     whole sign-off run with ``--record`` of the closure layout, before  8a88d9a0cf2b55fc
                the fill; every check passed but drc (density)
closure_final   ``make signoff`` from a clean checkout of commit 90c5fff with an    8a88d9a0cf2b55fc
                empty ``build/``, the release run
==============  ==================================================================  ==============

A second layout run of the same commit gave the same final DEF in every case
that was repeated (closure_a twice, the closure layout three times), so a
stage is redone from its inputs alone.

2. Changes
==========

*Modes and hold.* Every stage now times func and shift at the slow and fast
corners as four scenes of one session, so hold is repaired in shift too.
The earlier flow repaired func only, and the ring reset synchronizer's
removal check against ``ring_rst_n`` held by 12 ps in shift at fast.

*Liberty.* With no corner entries the sign-off command had timed the cells
with the flow install's copy of their Liberty (revision 0.1.3), while the
flow times with the kit's (0.1.4). On the layout of full_pass_d and the same
parasitics the two read 1.186 and 0.921 ns of setup slack. The configuration
now names the kit's files for the three corners, and the flow's final stage
and sign-off then agree to a few picoseconds (section 4).

*Extraction.* ``flow/extract.tcl`` extracts in plain OpenROAD exactly as the
sign-off command does (the kit's rules, each cut layer at the resistance of
the kit's technology LEF, the capacitance scaled by 1.12 and 0.88 at the
slow and fast corners). On the full_pass_d layout its three SPEF files equal
sign-off's but for the date line. The ECO stage, the final stage and the
hand-off use it. The router's own extraction (1.94 ohm a via) is used
nowhere now, and its reports of the route stage were dropped.

*ECO stage.* ``9_eco`` sits between ``9_route`` and ``10_final``. It extracts
the routed layout as above, times the four scenes, and when the worst setup
is under 0 or the worst hold under the 0.10 ns hold margin it repairs setup
and hold, places the new cells, routes the touched nets incrementally, and
records every added, resized and removed cell in
``reports/9_eco_changes.rpt``. With nothing to fix it leaves cells and wires
as routed. In both cases it lays the fill and runs the antenna and DRC
checks.

*Margins.* Each stage's setup repair keeps its margin from
``flow/tech/margins.csv``, and each stage reports its slack with and without
it. The margins come from the per-endpoint losses (section 6).

*Estimates.* The stages forecast the extraction from the kit's rules (RC
attempt 2, section 5).

*Density.* ``flow/fill.py`` adds metal and active fill to the GDS
(``runs/density_fill.rst``).

*Joint switching, tried and not kept.* The layout tool times two inputs of
a gate that carry one signal as switching together, which sign-off does not.
Run closure_joint turned that off in every stage. The global route repair
then chose weaker cells on ``u_sched.u_jobs.dispatch_pointer`` (a
``sg13g2_nand4_1`` driving 80 fF with a 1.44 ns slew), the ECO stage added
1,171 cells, and the final setup slack fell from 1.152 to 0.930 ns at the
flow's final stage. The stages keep the tool's default, and only the timing
views are written with joint switching off (``runs/handoff_views.rst``,
section 5).

3. Stages of the final layout
=============================

The table below gives each stage's worst slack in ns from its own report,
with the stage's estimate up to the global route and the sign-off
extraction from the ECO stage on. The setup column of each stage less its
margin is in its report.

============  ======  ======  ==========  ===========  ==========  ===========
Stage         Margin  Setup   Hold func   Hold func    Hold shift  Hold shift
                      func    slow        fast         slow        fast
                      slow
============  ======  ======  ==========  ===========  ==========  ===========
placement     0.87    1.186   -0.185      -0.099       0.206       0.048
clock tree    0.80    1.181   0.271       0.100        0.335       0.100
global route  0.50    1.168   0.276       0.100        0.334       0.100
ECO, before   0       1.151   0.271       0.055        0.335       0.100
final         0       1.152   0.397       0.136        0.397       0.136
============  ======  ======  ==========  ===========  ==========  ===========

Hold at placement is before the tree and is not repaired there. The global
route estimate read 0.100 ns of hold at fast where the extraction read
0.055 ns. The ECO stage therefore added 1,121 cells and resized 66, and
changed nothing for setup. ::

    worst setup 1.151 ns, worst hold 0.055 ns over the scenes; margins 0.000 and 0.100 ns
    ECO: 1121 added, 66 resized, 0 removed

The added cells are 1,113 ``sg13g2_buf_1`` and eight delay cells. The
detailed route of the touched nets converged with no violation, and the
router's DRC check found none after the fill.

4. Sign-off
===========

closure_final ran the layout, the whole sign-off run and ``make measure``
from a clean checkout. Its verdict is given below, and section 8 of
``runs/release_1_0.rst`` lists every check. ::

    OPEN  drc          3 of 6 items passed, 1636 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: ...]
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

Every check passes but drc, whose markers are all listed in
``signoff/pending``. The lock check has nothing to compare in a checkout of
the repository alone, and passed in the working checkout (``signoff lock``).
Slack at sign-off is given below in ns.

=========  =======  ========  =======  ========  =======  ========
Mode       Setup    Hold      Setup    Hold      Setup    Hold
           slow     slow      typical  typical   fast     fast
=========  =======  ========  =======  ========  =======  ========
func       1.152    0.397     2.982    0.233     3.606    0.136
shift      12.292   0.397     15.130   0.233     16.784   0.136
=========  =======  ========  =======  ========  =======  ========

Hold is at least the 0.10 ns margin in both modes at every corner, and the
flow's final stage read the same slacks to within 10 ps. The worst hold
path in func at fast is ``u_lane[0].u_writeback.entry_addr[47]`` to
``u_lane[0].u_chien.fix_addr[45]`` (0.1356 ns, with
``u_writer.column[17]`` to ``u_writer.column[7]`` at the same figure), and
in shift at fast ``u_writer.column[17]`` to ``u_writer.column[7]``
(0.1355 ns). The ring reset synchronizer's removal check against
``ring_rst_n`` in shift, which held by 12 ps before the closure, now holds by
0.223 ns at ``u_clkrst.u_ring_rst.stage1``. Setup was not given away for hold: the
layout of full_pass_d read with the kit's Liberty had 0.921 ns.

5. RC correlation
=================

Three attempts were made, each with its record. The figures below are each
stage's own estimate against the sign-off extraction of its own final
layout, as median of the ratio and 95th percentile of the error over the
matched routed nets of over 100 um.

===============================  ==========================  ==========================  ==========================
Attempt                          Placement                   Clock tree                  Global route
===============================  ==========================  ==========================  ==========================
1, fitted table                  1.031, 143.4 %              1.044, 136.5 %              0.916, 52.9 %
2, forecast from the kit's rules 0.936, 55.4 %               0.963, 53.9 %               1.008, 58.8 %
3, long nets on Metal4, Metal5   0.722, 62.4 %               0.748, 58.6 %               0.901, 44.3 %
===============================  ==========================  ==========================  ==========================

Attempt 1 is measured on the layout before the closure, attempt 2 on the
final layout and attempt 3 on closure_b. Attempt 2 is kept. The spread
follows the resistance from driver to load, and vias at 20 ohm a cut hold a
median of 79 % of a long net's resistance, so the error follows the via
count of each path (``runs/rc_attempt_3.rst``). The target is missed and
stands in ``signoff/pending``.

6. Stage margins
================

Each margin was derived from the per-endpoint losses of the 1,000 worst
endpoints at sign-off in full_pass_f, the whole run of the final layout
(``runs/data/margins_endpoints.csv``, ``runs/stage_margins.rst``). The
losses in ns are listed below. ::

    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.268   0.511    1.384    0.87     0.87   1.186       0.316  FAIL lost more than the margin at u_lane[0].u_keyeq_clkgate.u_cell/GATE
    clock_tree      0.072   0.240    0.772    0.80     0.80   1.181       0.381  ok
    global_route    0.086   0.215    0.473    0.50     0.50   1.168       0.668  ok

Placement times ideal clocks. Behind the tree a lane's clock gate gets its
clock about 1 ns before the registers that drive its enable, so its check
loses 1.384 ns, over the 0.87 ns cap. The miss stands in
``signoff/pending``.

7. Worst paths
==============

The five worst setup paths of each group at the slow corner in func come
from ``reports/10_final_groups.rpt`` of the final stage, which times the
sign-off extraction with the same Liberty as sign-off. Slacks are in ns.

=================  ===============  ==========================================================
Group              Slacks           What limits them
=================  ===============  ==========================================================
bank read          1.152 to 1.170   the bank's clock to output, 6.75 ns of the 8.70 ns period
                                    (bank 5 to ``rd_data[13..21]``), then two gates
crossbar request   5.175 to 5.336   ``command_valid`` of banks 7, 3, 0, 5 and 6 through five
                                    stages to the bank's inputs and its setup
key equation       1.438 to 1.621   30 gates from ``u_lane[1].u_keyeq.state[0]`` through the
                                    field multipliers to ``partial`` and ``saved``
key equation,      2.712 to 2.761   the core reset synchronizer through 19 buffers of the
recovery                            reset tree to ``u_lane[1].u_keyeq``
input ports        1.703 to 2.227   ``vit_valid`` after its 3.5 ns budget through nine or ten
                                    gates to ``u_writer``
output ports       3.387 to 3.409   ``u_reader.m_axis_tdata`` to its ports, 3.9 ns budget
ring crossings     7.429 to 7.605   the 8.70 ns bounds between ``clk`` and ``ring_clk``, two
                                    to four stages each way
=================  ===============  ==========================================================

The worst hold path of each mode is given in section 4. The own
measurements of the release run (``make measure``) passed the scan flush of
all six chains, the four-state reset check on the RTL and the routed
netlist, the keep-out and TopMetal2 check and the clock-path slew check, and
failed RC correlation and the placement margin as above.

8. Not run and not met
======================

Not met: RC correlation, the placement margin, and the density rules TM2.c,
AFil.g and AFil.g2 (``signoff/pending``). The RC correlation and margin
checks were each seen to fail on a bad input (``runs/rc_attempt_2.rst``,
``runs/stage_margins.rst``). Timing does not see the metal fill, which is
added to the GDS only. The inside of the banks, glitch power and the
stricter antenna check of the final GDS were not run.
