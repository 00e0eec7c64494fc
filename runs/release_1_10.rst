.. =============================================================================
.. release_1_10.rst : release 1.10 of sfdec, ownership from the fifth frame
.. =============================================================================

============
Release 1.10
============

1. Fault and mend
=================

On release 1.9 a subchannel owned its superframe only once the search had
handed it to the scheduler. *sfdec interface*, section 6.2, gives ownership
from the completion of the superframe's fifth frame. The search takes one
frame event at a time, lowest subchannel first, and tests an unlocked
subchannel's frame in about 30 cycles, so a locked subchannel's fifth-frame
event could wait at the writer or in the search's ``pending`` register for
tens of cycles after the frame was complete. An apply decided in that time
read ``sf_owned`` low for the subchannel. A change of the subchannel then
switched it at once instead of deferring it, and the restart dropped the
superframe with no counter showing it. A new region over the superframe was
accepted instead of refused as busy (reason 4). With the search idle the
window was still a few cycles: the frame event, ``pending`` and the start
register.

The mend (commit 33b44f6) leaves the writer and the scheduler as they are
and adds ``sf_formed`` to the search: a locked subchannel whose fifth
frame's event is at the writer's output or in ``pending``, by its frame
count, or whose start is in the start register. The top ORs it with the
scheduler's ``own_valid`` into ``sf_owned``, which the busy check, the
switch or deferral, the release of a deferred change and the core-side
gate's release term read. The writer's slot protection keeps reading
``own_valid``, since the frame event's handshake holds the writer before it
can reach slot p. A restart can then never meet a superframe start or a
superframe queued in the cycle before, so the job queue's take-back
(``fresh``, ``cancel`` and the ``queue_fresh`` clock term) could no longer
act and was removed, and the scheduler's ``sf_owned`` port, a copy of
``own_valid``, went with it. The jobs' assertion now states that a restart
meets neither an owned superframe nor a start. The specification's
protocol decisions (section 13.1) and the slot model now give ownership
from the completion.

2. Checks of the mend
=====================

A third testbench (``tests/ownership``) decides an apply that changes a
locked subchannel close to the completion of its fifth frame, with the
search busy on two subchannels that never lock, with an apply that is busy
against the owned region, and with the search idle. It sweeps the offset d
of the last byte from the CONTROL write and classifies each trial at the
ports. The outcomes of the RTL before and after the mend are listed below
(Verilator, seed 1; offsets below 72 in steps of 8).

=====================  ====================================  ====================================
Case                   RTL of release 1.9 (d74fb9c)          RTL of release 1.10
=====================  ====================================  ====================================
search busy, deferred  held to 20, lost 21 to 78, dropped    held to 75, lost 76 to 78, dropped
                       from 79                               from 79
search busy, refused   refused to 20, lost 21 to 78,         refused to 75, lost 76 to 78,
                       dropped from 79                       dropped from 79
search idle            held to 72, lost 73 to 78, dropped    held to 75, lost 76 to 78, dropped
                       from 79                               from 79
=====================  ====================================  ====================================

Three lost offsets are legal: a switch in the cycle in which the last write
is granted takes priority, and a switch between the byte's transfer and
that grant abandons the frame, which is not yet complete (*sfdec
interface*, sections 4.2 and 7.4). The bench allows three lost offsets in a
row. On release 1.9's RTL it fails all three cases, and with it in the
sign-off command's function checks the coverage check fails on that RTL
and the verdict is SIGNOFF FAIL. On release 1.10's RTL it passes in 48
trials and about 1 s of processor time.

The slot model gained a ghost that marks a superframe whose fifth frame is
written, and a restart asserts that it meets none. With the decision
reading the scheduler's ownership alone the model fails within 608 states
(an apply after the fifth frame's write). With the decision reading the
waiting event and start as well it finds no error in 1,246,273 states.

The landing checks (``.ci/run`` in a clean clone with an empty home) passed
12 of 12 on commit 2495e2a, before the third testbench, and on commit
2e33f3d with it. With the third testbench in the sign-off command's
function checks, coverage reads 99.70% of lines and 98.86% of branches and
the mutant check 93.3% and 90% (control), the same figures as without it:
no mutant of that draw is caught by the third testbench alone. Locked
testbench: 12 of 12 runs pass on the mended RTL.

3. Runs
=======

Every run of this release is listed below, and in ``runs/runs.csv``.

================  ==================================================================  ===================
Run               What was run                                                        Outcome
================  ==================================================================  ===================
release_1_10a     ``make layout`` from a clean checkout of commit 79b767e             stopped at
                                                                                      placement
trial_u1          the same checkout, latency table emptied, ``make                    542 rows, committed
                  clock-latency-table RUN=trial_u1``                                  (2495e2a)
release_1_10b     ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a  the release
                  clean checkout of commit 2495e2a with an empty build
metal_trial_1_10  ``make eco SIGNOFF_ARGS=--record`` on a copy of release_1_10b's     tried, not
                  build, commit a756891                                               released
================  ==================================================================  ===================

Release_1_10a stopped at placement because the clock latency table named
release 1.9's netlist (dd3891198481ff9d), and the mended RTL synthesizes to
447f1eec3dac98ce. As the layout flow's guide describes for a changed
netlist, trial_u1 placed it with ideal clocks and wrote the table from its
clock tree stage (worst tree pin 176.3 ps at the stage), and the release run
placed with that table. The margin table is release 1.9's.

The release run ended as below (``make signoff`` exits 2 on the RC
correlation and the session spread of ``make measure``; ``make handoff``
printed 68 PASS and exited 0).

::

    OPEN  drc          3 of 4 items passed, 1726 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    measure: failed: measure-rc measure-session-spread

Lines of the release run's reports that the figures below rest on (the
sign-off command's log, ``make measure``'s margin checks, session spread
and clock slew):

::

    PASS  slack        42 of 42 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 1617 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.236   0.468    0.635    0.87     0.87   1.988       1.118  ok
    clock_tree      0.072   0.258    0.370    0.70     0.70   1.916       1.216  ok
    global_route    0.065   0.140    0.192    0.60     0.60   1.910       1.310  ok
    stage         class     endpoints  median     p95  largest  margin    less aim  verdict
    global_route  hold           1811   0.004   0.017    0.045    0.10        0.08  ok
    global_route  hold_bank       189   0.037   0.064    0.079    0.13        0.11  ok
    mode   corner side  worst   spread  ports   spread  largest
    shift  slow   max    1000   0.0099   2302   0.0099  u_bank[7].u_unit_clkgate.u_cell/GATE
    shift  slow   min    1000   0.0008   2272   0.0051  u_regs.u_ring_side.u_status_rx.gen_data_gate.u_clkgate.u_cell/GATE
    session_spread: FAIL, 10_final beyond 0.005 ns of sign-off run build/signoff/sfdec
    mode   corner   pins  over  worst ns  limit ns  worst pin
    func   slow    11882     0    0.2016    0.2050  clkbuf_leaf_4__01181_/A
    clock_slew: pass
    placement          4107       1049    0.937      51.2%  FAIL
    clock_tree         4488        668    0.973      50.4%  FAIL
    global_route       5156          0    1.034      59.5%  FAIL
    unit_gate_windows: PASS

Final DEF 869a605a41f9cc5e, filled GDS 37a7e2af0cbe3621. Synthesis gives
29,452 cells (28,046 without buffers and ties), 538 more than release 1.9's
28,914 from the same synthesis script (481 more logic cells, 64 more
buffers, four fewer registers).

4. Targets against release 1.9
==============================

The figures of release_1_10b against those of release 1.9's release run
release_1_9c are listed below.

=========================================  ====================  ====================
Figure                                     release_1_10b         release_1_9c
=========================================  ====================  ====================
setup, slow corner                         +1.906 ns             +1.906 ns
hold, every corner and mode                +0.066 ns             +0.027 ns
stage margins (placement, tree, groute)    0.635, 0.370, 0.192   0.801, 0.342, 0.200
hold aim, global route losses              0.001; 0.045, 0.079   0.008; 0.063, 0.081
hold cells (placement, groute, ECO)        280 (9, 271, 0)       269 (15, 253, 1)
unit gate enables, worst setup             +2.927 ns             +2.558 ns
tree pin slew, slow (top nets)             201.6 ps (146.2)      194.6 ps (194.6)
tree stage report, worst pin               184.3 ps              177.2 ps
typical skew, all (without the inputs)     0.2934 (0.1861) ns    0.2571 (0.1416) ns
session spread                             0.0099 ns             0.0056 ns
workload, idle, in use                     4.078, 0.615, 0.623   4.132, 0.674, 0.682
                                           mW                    mW
sign-off's power reading                   4.854 mW              4.901 mW
IR drop                                    0.028%                0.021%
RC correlation, median                     0.937, 0.973, 1.034   0.959, 0.966, 1.032
RC correlation, 95th percentile            51.2, 50.4, 59.5%     52.7, 50.3, 59.6%
spare cells                                408 (24 sets)         357 (21 sets)
cells after synthesis                      29,452                28,914
coverage, lines and branches               99.70, 98.86%         99.5, 98.6%
mutants, all and control                   93.3, 90%             93.3, 90%
=========================================  ====================  ====================

The top of the tree now keeps every net within the trunk's aim (at most
146.2 ps at ``u_bank[0].u_unit_clkgate.u_cell/CLK``), which closes release
1.9's miss on ``clknet_top_branch_1``; the branch buffers were placed
anew with the placement. The worst tree pin, 201.6 ps at
``clkbuf_leaf_4__01181_/A``, is a leaf gate's net below the unit gates,
within the limit. The ECO's slew guard again sized one leaf buffer
(``clkbuf_leaf_0__00290_``, sg13g2_buf_2 to sg13g2_buf_4), so that target
stays open. The typical skew rose to 0.2934 ns: the latest register,
``u_reader.tags[4]``, arrives 0.186 ns after the core reset synchronizer,
and the twelve input capture registers 0.107 ns before it. The session
spread rose to 0.0099 ns on a shift path into ``u_bank[7]``'s unit gate.
No attempt was made on the skew, the ECO's change or the spread in this
release, which changes nothing in the flow.

The power by unit and by branch is in ``runs/data/power/release_1_10*``,
and the tree stage's estimate against the routed tree in
``runs/data/tree_estimate/release_1_10_summary.txt``.

5. ID and metal trial
=====================

The ID reads 0x5FDEC140 (all-layer revision 4), set in the revision cells
and in ``release.mk``, whose byte the design description's bench runs
carry (``make design-check``). The metal change's patch is re-based on it
(0x5FDEC141), the flow names release_1_10b's final DEF
(``eco/release_1_10_def.sha256``), and the except list is generated from
that layout (``make eco-except``: ``_26132_``). Release 1.9's patch, digest
and except list stand in ``eco/release_1_9``, outside the build and the
landing checks, and run at commit 6f2d90e.

Metal revision 1 (ID 0x5FDEC141) was tried once on release_1_10b's
database, not released: ``make eco SIGNOFF_ARGS=--record`` on a copy of
the release's build, from commit a756891. The stage moved bit 0's net from
its tie-low to its tie-high cell and rerouted it. Its sign-off ended
SIGNOFF OPEN with 29 checks passing (drc TM2.c alone): the frozen table
held (11 of 11, the one excepted cell ``_26132_``) and the goals of no cell
added, removed, moved or resized (12 of 12). The path timing timed
``u_ring.read_data[0]``, the one moved register, in all eight sessions.
Only Metal1 to Metal3, Via1, Via2 and the Metal2 and Metal3 fill changed in
the GDS (a fault copy with one Activ fill shape moved fails the
comparison), the netlist equals the patched RTL (EQUIVALENT), the testbench
passes 12 of 12 runs on it with the change's byte 41 and fails 12 of 12 on
ID reads alone with the release's byte 40, and the release netlist is
refused with either byte. ``make eco-handoff`` was not run.

6. Not run and open
===================

Missed and in ``signoff/pending``: the typical skew (0.2934 ns), the ECO's
change of one tree buffer, the session spread (0.0099 ns), the RC
correlation, TM2.c (a ``tool:`` row, tried again in release_1_10b) and the
locked testbench's reach on some enable terms (measured on release 1.9's
RTL, not repeated). The trunk aim row is closed.

Weaknesses found and left: a frame event that the writer holds back for a
subchannel (its previous event still pending in the search) stays valid
across a restart of that subchannel and enters the search's pending
register in the cycle after the restart, so a stale frame is tested at the
new values, where *sfdec interface*, section 6.3, clears every pending
request. This was found by reading the RTL while writing the mend and was
not tested or mended. The third testbench checks a deferred switch by LOCK
and DEFERRED clearing, not by the new base, samples offsets below 72 in
steps of 8, reports only its first case's error under the simulator's
default error limit, and holds the decision's offset by a fixed phase of
``ring_clk`` to ``clk``, which a change of the ring side or the
synchronizers can move (the width or order check would then fail).

Not run: the inside of the banks, glitch power, the stricter antenna
deck, LVS of the hand-off netlist, timing of the views at the SoC, the
direct 120 ms power simulation, the term removals of the unit gate enables
on this RTL and the metal trial's hand-off views (``make eco-handoff``).
