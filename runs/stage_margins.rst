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
release 1.0 in all, and 3.3 % more cell area. In the release layout the ECO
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

11. Not checked for hold
========================

The scene report cannot tell two stage files apart whose worst hold slack
both stand at the repair's margin, so a global route file in place of the
clock tree file can pass. Hold margins have no cap, and their cost at the
slow corner and in power was not measured apart from the whole sign-off
run. The class rule matches the bank macros by instance name.

