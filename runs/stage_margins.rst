.. =============================================================================
.. stage_margins.rst : setup slack lost per endpoint from stage to sign-off
.. =============================================================================

==========================================
Stage margins measured per endpoint
==========================================

1. Measurement
==============

Each of the placement, clock tree and global route stages keeps a setup
margin in hand for what the later stages and the sign-off extraction take
away. The margin was first held against the worst slack of the stage and of
sign-off. In this block both are set by the bank read path, which has about
1.2 ns of slack at every stage, so that comparison says nothing about the
other endpoints. The check now compares each endpoint with itself.

The loss of an endpoint is its late slack at the stage less its late slack at
sign-off, in the functional mode at the slow corner (slow_1p08V_125C). Both
sides take every late check, which is setup, recovery and the output delay
checks of the ports. Where an endpoint is timed by two path groups (a clock
crossing under ``set_max_delay``), the worse slack is taken. An endpoint timed
on one side only is counted and listed, and an endpoint of the population
that a stage did not time fails that stage.

The population is the 1,000 endpoints with the least slack at sign-off, out
of 14,046 late endpoints. In this run they reach 2.946 ns, which is within
1.76 ns of the worst endpoint, twice the largest allowed margin. An endpoint
outside the set has at least 2.946 ns at sign-off, whatever it lost.

The sign-off side is ``timing/func/slow_1p08V_125C/sta.tsv`` of the whole
sign-off run. The stage side is written by ``write_endpoint_slacks`` in
``flow/endpoint_slacks.tcl`` at the end of each stage, with the stage's own
estimate loaded, into ``build/pnr/reports/N_endpoints.tsv``. It takes
0.3 to 0.6 s for the 14,046 endpoints. The check refuses a sign-off run whose
report lists another ``10_final.def`` than the one in the layout folder, and
an endpoint file whose worst slack differs from the stage's scene report.

2. Run
======

Sections 2 to 5 give the first measurement, and section 8 the closure runs
that set the margins in force. Every figure of sections 2 to 5 comes from
the layout of the run before closure and its whole sign-off run
full_pass_d. The sign-off report
lists the final DEF with the SHA-256 digest beginning 767e0aa921a30cf6, which
is that of ``build/pnr/10_final.def``. The stage databases of this run
predate the endpoint files and the margins in the repair, so the files were
written in separate sessions of the layout tool on copies of
``6_place.odb``, ``7_cts.odb`` and ``8_groute.odb``, with ``flow/load.tcl``
of the working tree and the estimate of each stage (placement for the first
two, global routes for the third). Their worst slacks (1.178, 1.204 and
1.189 ns) equal the stage reports of the run. The repair of that run applied
no setup margin.

3. Losses
=========

The losses of the 1,000 endpoints are given below in ns. The 95th percentile
is the nearest rank. Every endpoint of the set was timed at every stage, and
the endpoint sets of each stage and of sign-off are the same.

=============  ======  ===============  =======  ======================================
Stage          Median  95th percentile  Largest  Endpoint of the largest loss
=============  ======  ===============  =======  ======================================
placement      0.237   1.342            3.340    ``u_search.lock[4]`` (recovery)
clock tree     0.158   0.393            0.958    ``u_reader.byte_data[7]``
global route   0.119   0.451            1.080    ``u_reader.byte_data[7]``
=============  ======  ===============  =======  ======================================

The largest loss depends on the size of the set as follows. The eight
``u_reader.byte_data`` endpoints enter at rank 233 (1.697 ns at sign-off).

===========  ============  =========  ==========  ============
Endpoints    Slack up to   Placement  Clock tree  Global route
===========  ============  =========  ==========  ============
100          1.311         0.269      0.095       0.020
250          1.788         2.028      0.958       1.080
500          2.282         2.544      0.958       1.080
1,000        2.946         3.340      0.958       1.080
all 14,046   39.801        3.340      0.958       1.080
===========  ============  =========  ==========  ============

4. Causes
=========

The reader's byte register is loaded from ``u_bank[2].rd_valid`` through ten
gates of drive strength 1, which the repair left alone with 2.8 ns of slack.
The load capacitance of eight of the path's eleven nets reads 17 to 60 %
higher with the extraction, and the weak cells turn it into slew. The path
was timed in the layout tool on ``8_groute.odb`` with the global route
estimate and on ``10_final.odb`` with the sign-off's slow SPEF (1.607 ns of
slack there, against 1.731 ns at sign-off). Two of its nets are quoted
below, the estimate first (fanout, capacitance, slew, delay, time). ::

     5    0.057    1.035    0.961    2.959 v _31732_/Y (sg13g2_nand4_1)
     5    0.085    1.531    1.366    3.473 v _31732_/Y (sg13g2_nand4_1)
     1    0.060    0.324    0.580    5.981 v _33816_/X (sg13g2_or2_1)
     1    0.096    0.506    0.717    7.048 v _33816_/X (sg13g2_or2_1)

No cell changes after the global route stage, so the 1.08 ns is the
difference between the global route estimate and the extraction, the same
spread that the wire correlation measures (*RC table calibration and wire
correlation*, section 2).

At placement the clocks are ideal. The recovery checks of the core reset
tree lose most. From ``u_clkrst.u_core_rst.stage2`` to ``u_search.lock[4]``
the net passes four buffers at placement and thirteen after the clock tree
stage, and 6.086 ns of recovery slack becomes 2.872 ns there. The clock gate
enables lose up to 2.544 ns (``u_lane[1].u_chien_clkgate``). Behind the tree
their worst path starts at the same synchronizer and runs through that
buffer chain, and the gate's clock arrives about 1 ns before the launching
register's.

5. Margins
==========

``scripts/derive_margins.py`` sets each margin to the largest loss of the set,
rounded up to 0.05 ns, and holds it at the cap of 0.87 ns (10 % of the
period). It rewrites ``flow/tech/margins.csv`` and writes the losses of every
endpoint of the set to ``runs/data/margins_endpoints.csv``. Every largest loss
of this run is over the cap, so every margin is 0.87 ns. The margins are
listed below.

=============  ==========  =============  =============================
Stage          Margin ns   Stage slack    Stage slack less the margin
=============  ==========  =============  =============================
placement      0.87        1.178          0.308
clock tree     0.87        1.204          0.334
global route   0.87        1.189          0.319
=============  ==========  =============  =============================

The check ``scripts/check_margins.py`` (``make measure-margins``) gives the
lines below on these data and ends with exit 1. ::

    population: the 1000 worst of 14046 late endpoints at sign-off (func, slow_1p08V_125C), slack up to 2.946 ns
    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.237   1.342    3.340    0.87     0.87   1.178       0.308  FAIL lost more than the margin at u_search.lock[4]$_DFFE_PP0P_/RESET_B
    clock_tree      0.158   0.393    0.958    0.87     0.87   1.204       0.334  FAIL lost more than the margin at u_reader.byte_data[7]$_DFFE_PP0P_/D
    global_route    0.119   0.451    1.080    0.87     0.87   1.189       0.319  FAIL lost more than the margin at u_reader.byte_data[7]$_DFFE_PP0P_/D

The target is therefore missed at all three stages in this run. A margin
cannot cover these losses, because the endpoints that lose most have well
over 0.87 ns of slack at the stage, so no setup repair works on them. The
losses must be made smaller at their source, through the global route
estimate of long nets and a placement that sees the clock tree's latency at
the clock gates and the reset tree's buffering.

6. Failing inputs
=================

The check was run on bad inputs made from the same data. Each was set
against a passing set of 100 endpoints, with margins derived from those
endpoints (0.30, 0.10 and 0.05 ns) and stage reports made with them, which
ends with exit 0. The results are listed below.

============================================================  ====  =====================================================
Input                                                         Exit  Message
============================================================  ====  =====================================================
global route margin of 0.01 ns, under its loss of 0.020 ns    1     lost more than the margin at u_bank[4].rd_data[21]
placement margin of 0.90 ns                                   1     margin over 0.87 ns
stage reports made with 0.87 ns against the set's table       1     the stage ran with another margin than the table's
one endpoint of the set removed from the clock tree file      1     not timed at the stage, listed by name
a late slack row of the sign-off table cut to six fields      2     unparsed line
a final DEF with one byte more than the signed-off one        2     the sign-off run checked another layout
scene report of the global route stage missing                2     the report is missing
global route endpoint file in place of the clock tree file    2     scene report and endpoint file disagree
============================================================  ====  =====================================================

7. Not checked
==============

The check ties the sign-off run to the final DEF, and each endpoint file to
the scene report of its own stage session, but not the stage files to the
final DEF. Only the functional mode at the slow corner is compared. The
shift mode has over 12 ns of setup slack at every stage. A stage that
changes the netlist after the global route adds its own loss to that of the
global route stage.

8. Closure runs
===============

full_pass_d timed the cells with the flow install's copy of their Liberty,
and the stages with the kit's, which read up to 0.26 ns apart on one path.
Sign-off now names the kit's files, and the margins were derived again on
two layouts of the closure flow, each against its own whole or timing
sign-off run. The losses of the 1,000 worst endpoints are given below in ns.

============  ==============  ===============  ===============  ======================================
Stage         Run             Median / p95     Largest          Endpoint of the largest loss
============  ==============  ===============  ===============  ======================================
placement     closure_a       0.249 / 0.496    1.405            ``u_lane[0].u_keyeq_clkgate`` (GATE)
clock tree    closure_a       0.059 / 0.239    0.733            ``u_lane[0].u_syndrome.syndrome[50]``
global route  closure_a       0.061 / 0.218    0.586            ``u_lane[0].u_syndrome.syndrome[50]``
placement     full_pass_f     0.268 / 0.511    1.384            ``u_lane[0].u_keyeq_clkgate`` (GATE)
clock tree    full_pass_f     0.072 / 0.240    0.772            ``u_lane[0].u_syndrome.syndrome[46]``
global route  full_pass_f     0.086 / 0.215    0.473            ``u_lane[0].u_syndrome.syndrome[55]``
============  ==============  ===============  ===============  ======================================

The margins derived from closure_a (0.87, 0.75 and 0.60 ns) gave the layout
of full_pass_f, on which the clock tree stage lost 0.772 ns, 22 ps over its
margin. The margins were derived again from full_pass_f (0.87, 0.80 and
0.50 ns), and the layout made with them is the same DEF (SHA-256
8a88d9a0cf2b55fc), because no stage's slack comes near its margin. On it the
check gives the lines below and ends with exit 1. ::

    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.268   0.511    1.384    0.87     0.87   1.186       0.316  FAIL lost more than the margin at u_lane[0].u_keyeq_clkgate.u_cell/GATE
    clock_tree      0.072   0.240    0.772    0.80     0.80   1.181       0.381  ok
    global_route    0.086   0.215    0.473    0.50     0.50   1.168       0.668  ok

With the Liberty the same on both sides, the reader's byte path of section 4
no longer stands out, and the clock tree and global route stages keep their
losses within their margins. Placement still loses most at the clock gates,
whose clock arrives about 1 ns before that of the registers that drive their
enables once the tree is built. A placement that times the tree's latency at
the gates would be needed to bring the loss under the cap. The miss stood
in ``signoff/pending`` until release 1.1 (section 9).

9. Release 1.1
==============

Three changes brought placement within its cap. Placement now sets the clock
tree latency of an earlier layout at every clock gate, bank and register
domain (``flow/tech/clock_latency.csv``, from the clock tree stage of run
place_b), with the registers' clock transition, so the gate enables lose
what the tree takes from them at placement already. The lane clock gates
move to their registers' median point. Both removed the loss at
``u_lane[0].u_keyeq_clkgate`` (1.384 ns), and the largest loss went to lane
0's syndrome logic and to the recovery checks of the core reset tree (1.2 to
2.6 ns in runs place_b to place_f). Two options of the layout tool's setup
repair behind the tree caused these. By default it sizes every cell for
slack and area, which took a buffer out of the reset tree's root and
1.5 ns of recovery slack from ``u_sched.u_jobs.owned[4]`` (4.53 to 3.06 ns in
the setup repair step of the clock tree stage, place_f), and it moves cells
off the rails that sag most, which moved lane 0's syndrome logic by up to
35 um. Run place_g first kept the hold repair from sizing cells down and
gave the same layout as place_f, so the hold repair was not the cause, and a
slack probe after each step of the clock tree stage then showed the loss in
the setup repair. The flow now keeps that repair to the failing paths and
leaves the cells in place (runs place_h and place_i).

The margins were derived from run place_i and committed (commit ec59db6).
Run place_j was built with them, and the release run rebuilt the same
layout (final DEF SHA-256 d588026a47cb8f59) from a clean checkout. The
losses of the 1,000 worst endpoints at sign-off are given below in ns,
release 1.0 (final DEF 8a88d9a0cf2b55fc, margins of full_pass_f) against
the release 1.1 layout.

=============  ===========  ======  =====  =======  ======================================  ======
Stage          Release      Median  p95    Largest  Endpoint of the largest loss            Margin
=============  ===========  ======  =====  =======  ======================================  ======
placement      1.0          0.268   0.511  1.384    ``u_lane[0].u_keyeq_clkgate`` (GATE)    0.87
placement      1.1          0.219   0.769  0.828    ``u_reader.m_axis_tdata[9]``            0.87
clock tree     1.0          0.072   0.240  0.772    ``u_lane[0].u_syndrome.syndrome[46]``   0.80
clock tree     1.1          0.065   0.321  0.514    ``u_lane[1].u_keyeq.partial[65]``       0.60
global route   1.0          0.086   0.215  0.473    ``u_lane[0].u_syndrome.syndrome[55]``   0.50
global route   1.1          0.075   0.232  0.560    ``u_lane[0].u_syndrome.syndrome[44]``   0.60
=============  ===========  ======  =====  =======  ======================================  ======

Every stage keeps its margin, and no margin is over 0.87 ns. The placement
loss that remains comes mostly from hold repair after placement. The
reader's output registers take ``m_axis_tready`` through an input buffer
that the clock tree stage's hold repair makes a delay cell (0.6 ns at the
slow corner), and their clock arrives 0.2 ns before the registers that the
port delays count from. The 95th percentile at placement rose from 0.511 to
0.769 ns for the same reason, as the hold margins of section 10 pad more
paths.

10. Hold margins
================

The clock tree and global route stages now repair hold to margins derived
per endpoint (``derive_margins.py --check hold``). The loss of an endpoint
is its early slack at the stage less its early slack on the sign-off
extraction of the routed layout before the ECO, at the fast corner, in func
and in shift, over the 1,000 worst endpoints of each mode there. The
reference is the routed layout and not the sign-off run, because the ECO
lifts the endpoints that it mends above the population's edge: against
sign-off, release 1.0's population held 91 bank pins, against 280 on the
routed layout. The bank macros' pins lose several times what the others lose
(release 1.0: up to 0.135 ns against 0.028 ns), so they have a margin of
their own. Each margin is the hold slack kept after routing, 0.14 ns, plus
the largest loss of its class, rounded up to 0.01 ns. The 0.14 ns is
release 1.0's thinnest hold, which the ECO reached by padding.

The runs that led there are listed below. Hold is the sign-off figure at
the fast corner where the run had a sign-off timing run, else the layout
tool's on the sign-off extraction.

============  ===========================================  ===================  =====  ========
Run           Hold margins (clock tree / global route)     Hold cells, stages   ECO    Hold ns
============  ===========================================  ===================  =====  ========
release 1.0   0.10 for all endpoints                       144 / 62             1,121  0.136
place_c       0.24 / 0.20 for all endpoints, aim 0.10      5,329 / 9            0      0.159
place_d       logic 0.13 / 0.13, banks 0.24 / 0.20         662 / 50             907    0.145
place_e       as place_d, ECO mends missing ends only      662 / 50             1      0.102
place_j       logic 0.23 / 0.22, banks 0.26 / 0.27, aim    5,014 / 35           0      0.197
              0.14, from place_i
============  ===========================================  ===================  =====  ========

With the ECO's defaults its hold repair also padded endpoints that met its
aim, and put 907 buffers into place_d for one output 9 ps short. It now
mends the missing endpoints alone. With the aim at 0.10 ns the thinnest hold
fell to 0.102 ns (place_e), 34 ps under release 1.0, so the aim was raised
to 0.14 ns. The margins then pad every endpoint to about 0.22 ns at the
estimate, which costs 5,049 hold cells in the stages against 1,327 in
release 1.0 in all, and 44,800 µm² more cell area: 6.4 % of release 1.0's
standard-cell area (704,230 µm²), or 3.3 % of its cell area with the banks
(1,341,989 µm²). In the release layout the ECO
has nothing to mend.

The losses of the release layout, against its routed layout before the ECO,
are given below in ns. Every class keeps its margin less the 0.14 ns.

=============  ============  =======  =====  =======  ==========================================
Stage          Class         Median   p95    Largest  Endpoint of the largest loss
=============  ============  =======  =====  =======  ==========================================
clock tree     logic         0.005    0.026  0.075    ``u_writer.in_data[5]`` (func)
clock tree     bank inputs   0.064    0.072  0.072    ``u_bank[4].u_sram.u_macro/A_DIN[1]``
global route   logic         0.004    0.024  0.071    ``u_writer.in_data[2]`` (func)
global route   bank inputs   0.062    0.077  0.077    ``u_bank[4].u_sram.u_macro/A_DIN[1]``
=============  ============  =======  =====  =======  ==========================================

The check ``check_margins.py --check hold`` was run on bad inputs made from
the release 1.0 data, with the aim then at 0.10 ns and margins derived from
those data. The unchanged set ends with exit 0. The results are listed
below.

===================================================================  ====  ==========================================================
Input                                                                Exit  Message
===================================================================  ====  ==========================================================
global route hold_bank margin of 0.15 ns, under its bank loss        1     global_route hold_bank: lost more than the margin less
of 0.065 ns                                                                the target at u_bank[3].u_sram.u_macro/A_WEN (func)
clock tree hold margin of 0.12 ns, under its logic loss of 0.027 ns  1     clock_tree hold: lost more than the margin less the
                                                                           target at u_lane[1].u_writeback.done_valid$_DFF_PP0_/SCD
                                                                           (shift)
clock tree hold margin of 0.08 ns                                    1     margin under the target of 0.10 ns
no clock tree hold_bank row in the table                             2     has no hold_bank margin for clock_tree
a row of class ``hold_logic`` in the table                           2     unreadable row
bank macros renamed in every endpoint file and sign-off table        2     no endpoint of class hold_bank among the 1000 worst
worst endpoint at sign-off removed from the clock tree func file     1     not timed at the stage, listed by name
a row of the global route shift file cut to three fields             2     unparsed line
sign-off func table without early slack rows                         2     has no early slack rows
global route shift file missing                                      2     the file is missing
routed scene report missing (``--reference routed``)                 2     the report is missing
final layout func file in place of the routed func file              2     scene report and endpoint file disagree
a final DEF with one byte more than the signed-off one               2     the sign-off run checked another layout
===================================================================  ====  ==========================================================

11. Not checked for hold in release 1.1
=======================================

The scene report cannot tell two stage files apart whose worst hold slack
both stand at the repair's margin, so a global route file in place of the
clock tree file can pass. Hold margins have no cap, and their cost at the
slow corner and in power was not measured apart from the whole sign-off
run. The class rule matches the bank macros by instance name. Section 12
closes the first and the last.

12. Release 1.2: hold aim and margins from the data
===================================================

12.1 Hold aim
-------------

Releases 1.0 and 1.1 kept 0.14 ns of hold slack after routing, release
1.0's thinnest hold, which was no requirement. The aim is now measured as
the sum of two figures (flow guide, section 7.2):

* the spread: the layout tool's early slack on the sign-off extraction of
  the final layout (``10_final_hold_*``) less sign-off's, at the fast
  corner, over the 1,000 endpoints with the least slack at sign-off in each
  mode;
* the ECO's own step: for each endpoint that the ECO's repair raised by
  over 1 ps, its slack in the ECO's view after the repair, before the new
  cells' wires are routed (``9_eco_repaired_hold_*``), less the layout
  tool's slack of the routed result.

The step needs an ECO that mends endpoints, which the release 1.1 flow and
run hold_a did not. Run hold_b therefore took hold_a's routed layout (the
same ``9_route.def``, SHA-256 ccd788646f72e5cc) and gave the ECO an aim of
0.10 ns, over hold_a's worst routed hold of 0.058 ns, so that it mended 353
endpoints with 142 new cells and 24 resized ones. Its figures, from
``derive_margins.py build/signoff/sfdec --check aim --run hold_b`` on a
``signoff run --only slack`` of its final layout, are given below in ns
(data: ``runs/data/hold_aim_endpoints.csv``).

=====  ==============================  ===========================================
Mode   Spread over 1,000 endpoints     ECO step over the mended endpoints
=====  ==============================  ===========================================
func   median 0.000, p95 0.000,        222 endpoints, median -0.002, p95 0.001,
       largest 0.0004                  largest 0.0036 (``u_ring.arrive_first``)
shift  median 0.000, p95 0.001,        131 endpoints, median -0.001, p95 0.001,
       largest 0.0098 (ring reset      largest 0.0036
       synchronizer, ``RESET_B``)
=====  ==============================  ===========================================

The layout tool and sign-off agree to 0.4 ps in func. In shift they part by
up to 9.8 ps, at the endpoints fed from the ring ports and the ring reset
(``u_ring.arrive_*`` and the ring reset synchronizer, all within 0.1 ps of
each other). Their input delays count from the register nearest the mean
clock arrival. The final stage's session reads the constraints before it
defines its scenes and parasitics (``load_timing`` in ``flow/load.tcl``),
and there the layout tool chose another register than sign-off: on the release layout, in shift at the fast corner,
``u_regs.u_ring_side.lock_misses[1]`` with an early clock arrival of
0.6450 ns against sign-off's ``u_sched.u_jobs.remaining[20]`` at 0.6322 ns,
so the ports' hold reads 12.8 ps better in the layout tool (path reports of
``u_ring.arrive_data[7]`` read side by side). The ECO's step is small because it repairs with
buffers next to the endpoint, whose short new wires its estimate gets
nearly right. The sum, 0.0134 ns, rounds up to an aim of 0.02 ns: about
a fifth of what the ECO kept before, and within the few tens of
picoseconds that such data usually give. On the other runs the spread was
up to 0.014 ns (hold_a), 0.013 ns (hold_c and hold_d), and 0.007 ns on the
release 1.1 layout, so the aim leaves 6 to 7 ps over the spread where the
ECO mends nothing.

12.2 Bank input hold loss
-------------------------

In release 1.1 the bank inputs of the population lost a median 0.064 ns
and a 95th percentile of 0.072 ns at the clock tree stage, nearly the same
on every pin, which looked like a bias of the stage's view. It is not: it
is the choice of the population. The population is the 1,000 worst
endpoints on the routed layout, and the clock tree stage had repaired every
bank input to at least its margin of 0.26 ns. The 13 bank inputs that fell
into the population were those that lost most: their slack at the stage
was 0.265 to 0.294 ns, right at the repair's floor, and on the routed
layout 0.209 to 0.234 ns, so their losses could only lie close together.
Over all 528 timed bank inputs of that layout the loss from the clock tree
stage had a median of 0.010 ns, a 5th percentile of -0.049 ns and a 95th of
0.070 ns.

``make bank-hold-paths`` (``scripts/bank_hold_paths.tcl`` and
``scripts/bank_hold.py``) writes the worst hold path of every bank input as
each stage timed it, with the estimate that the stage wrote, and on the
routed layout's sign-off extraction, and splits each loss into its parts.
On run hold_b it gave, stage less routed, in ns:

======================  ==========================  ==========================
Part                    Clock tree stage            Global route stage
                        (median / p5 / p95)         (median / p5 / p95)
======================  ==========================  ==========================
loss (slack)            +0.010 / -0.129 / +0.068    +0.029 / -0.010 / +0.063
data arrival            +0.029 / -0.118 / +0.098    +0.041 / +0.008 / +0.086
clock at ``A_CLK``      +0.022 / +0.011 / +0.052    +0.025 / +0.002 / +0.041
reconvergence credit    -0.001 / -0.003 / +0.002    -0.001 / -0.003 / +0.002
macro hold value        -0.002 / -0.035 / +0.002    -0.003 / -0.023 / +0.002
data slew               +0.003 / -0.003 / +0.041    +0.003 / -0.004 / +0.020
======================  ==========================  ==========================

The clock reaches the macros' clock pins 22 to 25 ps later at the stages
than on the routed layout, because the estimate of the clock wires is high,
but it reaches the launching registers later by about as much through the
same tree, so the data arrival carries the same shift and the two cancel.
The clock pins' slew differs by under 2 ps. What remains differs from pin
to pin: the data wire's delay, and the macro's hold value, which rises by
0.76 ps for every picosecond by which the data slew is faster (correlation
-0.90 at the clock tree stage). The largest loss at the clock tree stage,
``u_bank[4].u_sram.u_macro/A_DIN[19]``, 0.087 ns, is shown below from the
two path reports (fast corner, func). ::

    clock tree stage                                      routed layout, sign-off extraction
    u_bank[4].command_wdata[1]/CLK          0.6760        u_bank[4].command_wdata[1]/CLK          0.6241
    .../Q  (slew 0.191)                     0.9255        .../Q  (slew 0.138)                     0.8382
    load_slew8370/X  (sg13g2_buf_2, 3 loads) 1.0761       load_slew8370/X  (sg13g2_buf_1)         0.9226
                                                          load_slew10756/X (sg13g2_buf_4)         0.9814
    A_DIN[19]  (slew 0.089)                 1.0835        A_DIN[19]  (slew 0.049)                 0.9860
    A_CLK                                   0.6814        A_CLK                                   0.6354
    uncertainty, reconvergence credit  0.0500, -0.0738    uncertainty, reconvergence credit  0.0500, -0.0707
    library hold time                       0.2676        library hold time                       0.3004
    slack                                   0.1582        slack                                   0.0709

The global route stage's electrical repair split that crossbar net after
the clock tree stage had timed it: the data became 0.097 ns faster and its
slew at the macro 40 ps sharper, which raised the macro's hold value by
0.033 ns, against a clock 0.046 ns earlier. A latency or slew entry at the
macro clock pins, as the clock latency table gives at placement, would move
every bank input by the same amount and remove neither this nor the spread
of the data wires, whose estimate is the one that misses the RC
correlation (``signoff/pending``). The cause therefore cannot be corrected
at the stage; the bank inputs keep their own class and margin, derived
again below. At the global route stage the loss does lean one way (median
0.029 ns, 5th percentile -0.010 ns), because the global route estimate
reads the crossbar wires slower than the extraction does; that is the same
estimate error.

The class now goes by master cell: every endpoint file gives the master of
each endpoint's instance from the database, and the stages find the banks'
clock pins as the clock pins of the instances of the bank master.

12.3 Runs and margins
---------------------

The hold margins are the aim plus each class's largest loss, rounded up to
0.01 ns, derived from a run before the final one. The runs are listed
below. Hold cells are the layout tool's hold buffers at the clock tree and
global route stages and the cells that the ECO added; hold is sign-off's
worst at the fast corner (``signoff run --only slack`` on each run's final
layout).

==========  ============================  =============  ===  ============  =======  ==================================
Run         Hold margins, clock tree /    Hold cells,    ECO  Hold ns       Setup    Result
            global route (logic / banks)  stages                            ns
==========  ============================  =============  ===  ============  =======  ==================================
release     0.23 / 0.26, 0.22 / 0.27,     5,014 / 35     0    0.197 /       1.155    sign-off run of commit bcccb8d
1.1         aim 0.14                                          0.197
hold_a      0.05 / 0.08, 0.05 / 0.08,     154 / 50       0    0.044 (min)   1.123    trial margins; routed worst hold
            aim 0.03                                                                 0.058 ns
hold_b      as hold_a, ECO aim 0.10       154 / 50       142  0.101 /       1.123    measures the aim: 0.02 ns; hold
                                                              0.098                  margins 0.07 / 0.11, 0.06 / 0.11
hold_c      0.07 / 0.11, 0.06 / 0.11,     172 / 63       0    0.069 /       1.144    global route logic lost 0.045 ns,
            aim 0.02, from hold_b                             0.068                  5 ps over its margin less the aim;
                                                                                     derived again: 0.07 / 0.11,
                                                                                     0.07 / 0.10
hold_d      0.07 / 0.11, 0.07 / 0.10,     172 / 36       0    0.065 /       1.150    every class within its margin;
            aim 0.02, from hold_c                             0.068                  final DEF 29076ca04b2f2bcb
==========  ============================  =============  ===  ============  =======  ==================================

Hold is given as func / shift. In hold_c the logic class of the global route
stage lost 0.045 ns at ``m_axis_tuser[2]`` in shift, where hold_b had lost
0.040 ns with a margin of 0.11 ns at the banks, so the margins were derived
again from hold_c and hold_d was built with them. The release run rebuilt
hold_d's layout from a clean checkout (section 12.4).

The largest losses of the logic class stand at the block's ports
(``m_axis_tuser[2]``, an output, in shift), whose port delays count from the
clock arrival of the register nearest the mean; the registers' inputs of
the logic class lose at most 0.034 ns at the clock tree stage and 0.039 ns
at global route (hold_c). Margins from the 95th percentile would be 0.05 ns
for the logic; they were not used, as the method is the largest loss.

12.4 Release 1.2
----------------

The release run release_1_2 rebuilt hold_d's layout from a clean checkout
of commit b1b3d39 (final DEF 29076ca04b2f2bcb), with the table derived
before it and not derived again. ``make measure`` gave the lines below. ::

    aim: layout tool over sign-off by up to 0.013 ns over the 1000 worst endpoints per mode (u_clkrst.u_ring_rst.stage2$_DFF_PN0_/RESET_B, shift); the ECO mended no endpoint; together 0.013 ns  ok
    stage         class     endpoints  median     p95  largest  margin    less aim  verdict
    clock_tree    hold           1855   0.003   0.025    0.049    0.07        0.05  ok
    clock_tree    hold_bank       145   0.028   0.072    0.089    0.11        0.09  ok
    global_route  hold           1855   0.004   0.029    0.046    0.07        0.05  ok
    global_route  hold_bank       145   0.033   0.067    0.071    0.10        0.08  ok

Every class keeps its margin less the aim, the logic class of the clock tree
stage by 1 ps (``m_axis_tuser[2]`` again), and the spread stays 7 ps under
the aim. The stages added 172 and 36 hold cells and the ECO none, 208 in
all against 5,049 in release 1.1 and 1,327 in release 1.0; 205 of them feed
bank inputs. Sign-off's thinnest hold is +0.065 ns in func and +0.068 ns in
shift at the fast corner. The setup check passes with the margins of run
place_i, as the table below gives in ns.

=============  ======  =====  =======  ======  ==============================================
Stage          Median  p95    Largest  Margin  Endpoint of the largest loss
=============  ======  =====  =======  ======  ==============================================
placement      0.213   0.542  0.782    0.87    ``u_lane[0].u_chien.locator_term[79]``
clock tree     0.047   0.301  0.542    0.60    ``u_lane[1].u_writeback.entry_addr[9]``
global route   0.050   0.269  0.574    0.60    ``u_lane[0].u_syndrome.syndrome[53]``
=============  ======  =====  =======  ======  ==============================================

12.5 Failing inputs
-------------------

The changed checks were run on bad inputs made from the files of run
hold_d, each set up from the unchanged files in a folder of its own, with
``check_margins.py --check hold`` unless stated. The unchanged set ends with
exit 0. The results are listed below.

============================================================  ====  ==========================================================
Input                                                         Exit  Message
============================================================  ====  ==========================================================
global route func file in place of the clock tree func file   2     ``7_cts_hold_func_fast.tsv`` was written by stage
(the case that section 11 could not tell)                           8_groute, not 7_cts
clock tree func file of run hold_b                            2     written from another layout than ``7_cts.def``
routed file in place of the final layout's shift file         2     written by stage 9_eco_before, not 10_final
setup check: global route file in place of the clock tree     2     ``7_cts_endpoints.tsv`` was written by stage 8_groute,
file                                                                not 7_cts
no eco row in the margin table                                2     has no hold aim over 0 (stage eco, check hold)
aim of 0.01 ns, under the spread of 0.013 ns                  1     aim: ... together 0.013 ns FAIL over the aim
clock tree hold margin of 0.06 ns, under its loss of 0.049    1     clock_tree hold: lost more than the margin less the aim
ns                                                                  at ``m_axis_tuser[2]`` (shift)
bank pins given another master cell in every stage file       2     no endpoint of class hold_bank among the 1000 worst
one endpoint line of the global route shift file cut          2     holds 13527 endpoints, its title 13528
cell column of one line emptied                               2     unparsed line
final layout func file missing                                2     the file is missing
``derive_margins.py --check aim`` on a run whose ECO mended   2     the ECO of hold_d mended no endpoint, so its step is not
nothing                                                             measured; nothing written
============================================================  ====  ==========================================================

In hold_d the routed, ECO and final DEFs are one file (SHA-256
29076ca04b2f2bcb), because the ECO changed nothing; a routed file whose
title is edited to name the final stage then passes, as it times the same
layout. The clock tree file of hold_c passes in hold_d for the same reason:
both runs built the same clock tree stage.

13. Not checked for hold
========================

Hold margins have no cap. The aim rests on one run whose ECO mended
endpoints (hold_b); the spread was larger on hold_a (0.014 ns) than on
hold_b (0.010 ns), and a spread over 0.016 ns with the same step would
exceed the aim, which the check then reports. The shift mode spread comes
from the port delays' reference register, which the layout tool's session
chooses before its scenes exist (section 12.1); reading the constraints
again once the scenes are defined might bring the choice to sign-off's, and
was not tried. The logic class holds the block's ports with the registers,
and their losses set its margins.
