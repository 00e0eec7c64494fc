.. =============================================================================
.. release_1_11.rst : release 1.11 of sfdec, restart drops a held frame event
.. =============================================================================

============
Release 1.11
============

1. Fault and mend
=================

The writer has one frame event register for all subchannels. The search
keeps one pending event per subchannel and takes a subchannel's event only
while its ``pending`` bit is clear, so a second frame of a subchannel that
completes while its first waits in the search is held at the writer, which
stops writing until the search takes it. A switch restarted the subchannel
and cleared ``pending`` in the search, but not the writer's held event. In
the next cycle ``frame_done_ready`` was high, the stale event entered
``pending`` with its old slot, and the search tested that slot at the new
base and size. Where the slot held a valid header, as a region left by
another subchannel can, the subchannel locked on a frame that it never
received at its new values, and the frames after it were counted into a
superframe. *sfdec interface*, section 6.3, clears any pending request at a
restart, and section 5 of the specification locks a subchannel only on a
frame as received.

The mend (commit a3e98de) drops the held event in the writer when
``cfg_restart`` of its subchannel is set, in the same cycle as the search
drops ``pending``. The other units were read for requests or events that a
restart leaves behind. The search cancels a test in progress and drops its
result, and its start register and the job queue never meet a restart
(section 13.1 of the specification). A bank write that the writer issued
for the subchannel before the switch still lands at its old position and
moves nothing on. The writer issues its writes in order, and any subchannel
that takes that region writes a frame whole before the frame is tested or
decoded, so the word is overwritten before anything reads it. This is now
stated in section 6.3 of the interface rather than changed.

2. Checks of the mend
=====================

The third testbench (``tests/ownership``) gained case 4, the fault at the
ports. Region 3072 is left holding frames that pass the header test by a
subchannel that is then disabled. Subchannel 7 completes frame X while the
search is busy with the frames of five subchannels that never lock, and
completes frame X + 1 before the search takes X, so the writer holds X + 1's
event. An apply then moves subchannel 7 to base 3072, at offsets w = −21 to
77 (steps of 14) of the CONTROL write after X's last byte. Each trial checks
that the apply is accepted, that LOCK 7 and DEFERRED 7 are clear 1,500
cycles later with no strobe sent, and that after six CIFs of frames that
fail the test no superframe of subchannel 7 comes out and LOCK 7 is still
clear. The outcomes are listed below (Verilator, seed 1).

=============================  ==============================  ==============================
Offset w                       RTL before the mend (4fcf097)   RTL of release 1.11
=============================  ==============================  ==============================
−21, −7, 63, 77                no lock, no superframe          no lock, no superframe
7, 21, 35, 49                  LOCK 7 set, one superframe of   no lock, no superframe
                               subchannel 7
sweep                          4 of 8 fail, BENCH FAIL         8 of 8 pass, BENCH PASS
=============================  ==============================  ==============================

With the step set to one, the RTL before the mend fails at every w from −1
to 55, and the mended RTL passes at every w from −30 to 90. Cases 1 to 3
give the same outcomes before and after. With the bench in the sign-off
command's function checks, the coverage check fails on the RTL before the
mend and the verdict is SIGNOFF FAIL (``signoff run --only
lock,design,bench,coverage`` on a copy of commit 20e3648 with the writer of
4fcf097)::

    ERROR coverage     1 of 2 items passed, 98 s
            error run: run seed=1 of sfdec_ownership_tb does not pass: %Error: sfdec_ownership_tb.sv:181: Assertion failed in sfdec_ownership_tb.mismatch: 1533.983 us  restart, w = 7: 1500 cycles after the write, LOCK 10000000 DEFERRED 00000000
    SIGNOFF FAIL sfdec (not signed off): 3 passed; failed: coverage; ...

The slot model merged the writer's event and the search's pending one into
one flag per subchannel, so it could not hold the fault. It now has the
writer's one event register for all subchannels ahead of the search's
pending event per subchannel, and a ghost that marks an event whose frame
was written since its subchannel's last restart. The search asserts the
ghost at every lock and every counted frame. With the held event kept over
a restart the model fails in 94 states, with the writer's drop it finds no
error in 2,094,505 states (``make model``, Rumur, about 21 s).

3. Runs
=======

Every run of this release is listed below, and in ``runs/runs.csv``.

================  ==================================================================  ===================
Run               What was run                                                        Outcome
================  ==================================================================  ===================
trial_v1          latency table emptied in a checkout of the mended RTL with the      542 rows, committed
                  new ID, ``make clock-latency-table RUN=trial_v1``                   (34f267f)
release_1_11a     ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a  complete, placement
                  clean checkout of commit 34f267f with an empty build                margin missed
release_1_11b     the same from commit df63499, whose latency table comes from        the release
                  release_1_11a's clock tree stage
metal_trial_1_11  ``make eco SIGNOFF_ARGS=--record`` on a copy of release_1_11b's     tried, not
                  build, commit 16de256                                               released
================  ==================================================================  ===================

The mended RTL synthesizes to 79d36e6a29f36985, so the latency table of
release 1.10's netlist could not serve. As the layout flow's guide
describes for a changed netlist, trial_v1 placed the new netlist with ideal
clocks and wrote the table from its clock tree stage (worst tree pin
176.9 ps at the stage).

Release_1_11a ended SIGNOFF OPEN with 28 checks passing (drc TM2.c alone),
setup +1.801 ns and hold +0.076 ns, but ``make measure`` failed the
placement margin as well as the RC correlation and the session spread
(0.0050 ns between the ECO's starting database and a fresh session)::

    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.288   0.514    0.944    0.87     0.87   2.013       1.143  FAIL lost more than the margin at clockgate$_299/GATE

The endpoint is the enable of a writer clock gate, launched from
``u_writer.pad_pending[7]``, with 2.69 ns of slack at sign-off. trial_v1's
table put the gate's clock at 1.854 ns, where release_1_11a's own tree
gives 1.644 ns. The launch register sits 0.16 ns after its domain's mean,
which no row of the table holds, and the repair behind the tree took the
rest. The rows of the two tables agree on the median (0.000 ns) and differ
by up to 0.30 ns. The table was therefore written again from
release_1_11a's clock tree stage (commit df63499), which is the flow's rule
of a table from an earlier layout of the same netlist, and release_1_11b
placed with it. A first start of release_1_11b, from a commit whose message
was then reworded, was stopped in synthesis after a minute. Release_1_11a's
final DEF is 24376122603055fb.

Release_1_11b ended as below. ``make signoff`` exits 2 on the RC
correlation alone, and ``make handoff`` printed 68 PASS and exited 0.

::

    OPEN  drc          3 of 4 items passed, 2155 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (971.04, 693.63) in sfdec
    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    measure: failed: measure-rc

Lines of the release run's reports that the figures below rest on (the
sign-off command's log, ``make measure``'s margin checks, session spread
and clock slew, and the ECO stage's report):

::

    PASS  slack        42 of 42 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 1755 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.247   0.480    0.728    0.87     0.87   1.914       1.044  ok
    clock_tree      0.055   0.210    0.353    0.70     0.70   1.778       1.078  ok
    global_route    0.060   0.148    0.243    0.60     0.60   1.761       1.161  ok
    stage         class     endpoints  median     p95  largest  margin    less aim  verdict
    global_route  hold           1766   0.004   0.015    0.040    0.10        0.08  ok
    global_route  hold_bank       234   0.034   0.058    0.069    0.13        0.11  ok
    session_spread: pass, 9_eco_after within 0.005 ns of sign-off run build/signoff/sfdec
    session_spread: pass, 10_final within 0.005 ns of sign-off run build/signoff/sfdec
    session_spread: pass, 9_eco_before within 0.005 ns of fresh session 9_route_fresh
    mode   corner   pins  over  worst ns  limit ns  worst pin
    func   slow    12518     0    0.1960    0.2050  clkbuf_leaf_18__00287_/A
    clock_slew: pass
    placement          4241       1140    0.908      54.6%  FAIL
    clock_tree         4646        735    0.953      51.9%  FAIL
    global_route       5381          0    1.007      59.4%  FAIL
    ECO: nothing to fix, cells and wires left as routed
    unit_gate_windows: PASS

Final DEF b2764e85e3692098, filled GDS a75fc9ae70a5eced. Synthesis gives
28,944 cells (27,570 without buffers and ties), 508 fewer than release
1.10's 29,452 and 30 more than release 1.9's 28,914, from the same
synthesis script.

4. Targets against release 1.10
===============================

The figures of release_1_11b against those of release 1.10's release run
release_1_10b are listed below.

=========================================  ====================  ====================
Figure                                     release_1_11b         release_1_10b
=========================================  ====================  ====================
setup, slow corner                         +1.785 ns             +1.906 ns
hold, every corner and mode                +0.074 ns             +0.066 ns
stage margins (placement, tree, groute)    0.728, 0.353, 0.243   0.635, 0.370, 0.192
hold aim, global route losses              0.001; 0.040, 0.069   0.001; 0.045, 0.079
hold cells (placement, groute, ECO)        293 (1, 292, 0)       280 (9, 271, 0)
unit gate enables, worst setup             +2.439 ns             +2.927 ns
tree pin slew, slow (top nets)             196.0 ps (184.7)      201.6 ps (146.2)
tree stage report, worst pin               182.7 ps              184.3 ps
typical skew, all (without the inputs)     0.2730 (0.1351) ns    0.2934 (0.1861) ns
session spread                             0.0049 ns             0.0099 ns
ECO changes                                none                  one leaf buffer sized
workload, idle, in use                     4.314, 0.632, 0.641   4.078, 0.615, 0.623
                                           mW                    mW
sign-off's power reading                   5.092 mW              4.854 mW
IR drop                                    0.017%                0.028%
RC correlation, median                     0.908, 0.953, 1.007   0.937, 0.973, 1.034
RC correlation, 95th percentile            54.6, 51.9, 59.4%     51.2, 50.4, 59.5%
spare cells                                391 (23 sets)         408 (24 sets)
cells after synthesis                      28,944                29,452
coverage, lines and branches               99.82, 98.97%         99.70, 98.86%
mutants, all and control                   93.3, 90%             93.3, 90%
=========================================  ====================  ====================

Three targets that release 1.10 missed are met. Every stage and the ECO's
database read within 0.0049 ns of sign-off and of a fresh session, the ECO
found nothing to repair and left the clock tree as routed, and the skew
without the twelve input capture registers is 0.1351 ns, from
``u_regs.u_core_side.u_apply_rx`` to ``u_bank[0].rd_owner[1]``. With them
the typical skew is 0.2730 ns, since they are clocked 0.137 ns ahead of the
next register on purpose, so that target stays open.

The trunk's aim of 177 ps, met in release 1.10, is missed again on one
branch net. ``clknet_top_branch_0``, an sg13g2_buf_8 over 973 um to six
unit gates, reads 184.7 ps at ``u_bank[5].u_unit_clkgate.u_cell/CLK``
(179.0 and 177.0 ps at the gates of banks 4 and 0), where the tree stage
estimated 162.0 ps. The routed resistance of the net's path is about twice
the estimate's over 1,270 um of wire. The limit of 205 ps holds at every
pin. The branch's loads follow the placement, and the tree's top was not
changed in this release.

The clock network takes 0.235 mW more on the workload than release
1.10's. The tree holds 3,167 buffers against 2,849, with 1,006 leaf padding
buffers against 933, and the scheduler's branch alone takes 0.14 mW more
(``runs/data/power/release_1_11_branches_workload.txt``). This was not
investigated further. Every power window stays within its limit.

The power by unit and by branch is in ``runs/data/power/release_1_11*``,
and the tree stage's estimate against the routed tree in
``runs/data/tree_estimate/release_1_11_summary.txt``.

5. ID and metal trial
=====================

The ID reads 0x5FDEC150 (all-layer revision 5), set in the revision cells
and in ``release.mk``, whose byte the design description's bench runs
carry (``make design-check``). The metal change's patch is re-based on it
(0x5FDEC151), the flow names release_1_11b's final DEF
(``eco/release_1_11_def.sha256``), and the except list is generated from
that layout (``make eco-except``: ``_26308_``). Release 1.10's patch,
digest and except list stand in ``eco/release_1_10``, outside the build and
the landing checks, and run at commit 4fcf097.

Metal revision 1 (ID 0x5FDEC151) was tried once on release_1_11b's
database, not released: ``make eco SIGNOFF_ARGS=--record`` on a copy of
the release's build, from commit 16de256. The stage moved bit 0's net from
its tie-low to its tie-high cell and rerouted it. Its sign-off ended
SIGNOFF OPEN with 29 checks passing (drc TM2.c alone): the frozen table
held (11 of 11, the one excepted cell ``_26308_``) and the goals of no cell
added, removed, moved or resized (12 of 12). The path timing timed the one
moved register in all eight sessions. Only Metal1 to Metal3, Via1, Via2
and the Metal2 fill changed in the GDS (a fault copy with one Activ fill
shape moved fails the comparison), the netlist equals the patched RTL
(EQUIVALENT), the testbench passes 12 of 12 runs on it with the change's
byte 51 and fails 12 of 12 on ID reads alone with the release's byte 50,
and the release netlist is refused with either byte. ``make eco-handoff``
was not run.

6. Not run and open
===================

Missed and in ``signoff/pending``: the typical skew (0.2730 ns), the
trunk's aim on one top branch net (184.7 ps), the RC correlation, TM2.c (a
``tool:`` row, tried again in release_1_11b) and the locked testbench's
reach on some enable terms (measured on release 1.9's RTL, not repeated).
The rows of the session spread and of the ECO's change to the tree are
closed.

Weaknesses found and left: a bank write that the writer issued for a
subchannel before its restart still lands at the old position. That it
leaves nothing at the ports rests on the reasoning of section 1, not on a
test. The third testbench checks a deferred switch by LOCK and DEFERRED
clearing, not by the new base, samples offsets below 72 in steps of 8 in
cases 1 to 3 and in steps of 14 in case 4, reports only its first error
under the simulator's default error limit, sizes every superframe of its
stream monitor as s = 1, and holds the decision's offset by a fixed phase
of ``ring_clk`` to ``clk``, which a change of the ring side or the
synchronizers can move.

Not run: the inside of the banks, glitch power, the stricter antenna
deck, LVS of the hand-off netlist, timing of the views at the SoC, the
direct 120 ms power simulation, the term removals of the unit gate enables
on this RTL, the metal trial's hand-off views (``make eco-handoff``), and
the mutant check's time per pass with case 4 (the sign-off command's
mutant check passed in release_1_11b, 1,755 s in all).
