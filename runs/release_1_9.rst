.. =============================================================================
.. release_1_9.rst : release 1.9 of sfdec, unit clock gates and a designed top
.. =============================================================================

===========
Release 1.9
===========

1. Plan and review
==================

Release 1.8 (release run release_1_8d, commit 21b7236) missed the idle
power (3.522 mW against 3.50 mW), the workload power (5.625 against
5.56 mW), the typical skew (0.155 against 0.15 ns) and the trunk's slew
aim at sign-off on four nets. Its idle branch table showed the cause: the
always-on trunk (166 buffers) took 2.215 mW, the 352 ungated registers on it
0.863 mW and the 258 closed gates on it 0.30 mW, 3.38 of the 3.52 mW. At
576 kbps the block is at rest in nearly every cycle, so the power in use
is the power at rest, and the leaf gates could not reduce it further.

Release 1.9 puts each unit's whole clock branch behind one unit gate and
builds the top of ``clk``'s tree by script, from the clock pin to those
gates (*sfdec specification*, sections 8.8 and 8.9). The plan was written
into the specification first (commit 9d03d36) and reviewed against the
requirements and the interface by one reviewer with no part in it, given
release 1.8's build. The review found two cases, both in the planned
checks (*sfdec design review*, R43 and R44):

* R43: two core-side enable terms (release and restart) act on a deferred
  change, whose switch the interface places one to two cycles after the
  subchannel's last beat; without either term a CIF strobe shortly after
  that beat loses up to 48 bytes. The second testbench now sweeps the
  strobe over every offset from 4 to 60 cycles and fails without either
  term.
* R44: the idle-window count of the gated clocks was planned in the second
  testbench, which sign-off builds against its flattened mutant model. The
  count binds to the gate cells, whose instance names that model keeps, and
  the power bench counts the same edges on the RTL (``make
  measure-unit-gates``).

The RTL followed the plan (commit f51348f): 15 unit gates, each the clock
gate wrapper with ``scan_en`` on SCE, and enables of reset, busy and wake
terms. 21 flip-flops stay on ``clk``: the Viterbi link's capture and
``vit_ready`` (15), the two handshake synchronizers (4) and the core reset
synchronizer (2). Each busy and wake term was taken out once on a copy of
the RTL and the locked testbench run: it caught every term of the writer,
search, banks, reader and lanes except the reset terms, every term of the
scheduler except ``dispatch_ready`` and ``queue_fresh``, and of the
core-side registers the status, event and sender terms. ``make
unit-gate-audit`` runs both testbenches on a copy whose unit gates are held
open and fails on any register that loads while its enable is low; it
flags ``dispatch_ready`` (523 lines) and ``queue_fresh`` (4 lines) when
they are taken out.

2. Runs
=======

Every run of this release is listed below, and in ``runs/runs.csv``.

===============  ===================================================================  ===================
Run              What was run                                                           Outcome
===============  ===================================================================  ===================
trial_t1a        the gated RTL and the flow's top, no latency table, units balanced     attempt 1
                 before the slew rounds; ``make layout``, sign-off timing and power
trial_t1b        trial_t1a's placement, leaves balanced as well, before the slew        attempt 2
                 rounds; the clock tree stage alone
trial_t1         both balances after the slew rounds, bank gates tapping only nets      attempt 3,
                 that a tree buffer drives; ``make layout``, sign-off timing and        latency table
                 power, ``make measure-power``                                          and hold margin
release_1_9a     ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a     margin and skew
                 clean checkout of commit b864f1e beside the project's checkout         missed
release_1_9b     the same from commit 16e9161: the link's capture registers kept        dangling
                 0.25 ns ahead, a second unit pass; sign-off and measurements           leaf buffers
release_1_9c     the same from commit 0dde007: the bank taps remove the leaf            release
                 buffers that they leave without a load
metal_trial_1_9  ``make eco SIGNOFF_ARGS=--record`` on a copy of release_1_9c's         trial
                 build (commit 6f2d90e)
===============  ===================================================================  ===================

Release run release_1_9a (commit b864f1e, final DEF e277a8567a8876c7)
ended SIGNOFF OPEN with 28 checks passing, as the release did, but missed
the placement stage margin and the typical skew (section 3.2); a metal
trial on it reached SIGNOFF OPEN with 29 checks passing and was stopped
before its own checks ended, once release_1_9b had started. Release run
release_1_9b (commit 16e9161, final DEF 106ad87e2c4d1c5a) was stopped in
its sign-off once its tree showed five leaf buffers without a load. The
release is release_1_9c (commit 0dde007, final DEF 65929aaea1d57e37,
filled GDS afb879f23b03392a): ``make signoff SIGNOFF_ARGS=--record``
ended with exit 2 on the RC correlation and the session spread, the sign-off
run itself SIGNOFF OPEN on TM2.c alone, and ``make handoff`` passed.

3. Attempts
===========

3.1 Balance of the tree
-----------------------

The tree builder builds below the unit gates, and the flow balances what it
builds (*sfdec specification*, section 8.9). Each attempt was judged at the
clock tree stage by the estimate's spread of ``clk``'s register arrivals
at the slow corner in func, on trial t1's placement, before the layout was
routed.

============  =====================================================  ==============  ================  ===============
Run           Change                                                 Spread, slow    Routed skew, typ  Padding buffers
============  =====================================================  ==============  ================  ===============
trial_t1a     units padded behind their gates to the latest unit     0.51 ns         0.318 ns          about 80
trial_t1b     leaf nets padded to the 95th percentile as well        0.34 ns         not routed        827
trial_t1      both after the slew rounds, on the ruled and sized     0.17 ns         0.102 ns          1,216
              tree; first unit padding buffer a buf_8
============  =====================================================  ==============  ================  ===============

* Trial t1a balanced the unit means alone. Inside a bank unit the registers
  on the unit gate's net came 0.41 ns before those behind a leaf gate at
  the slow corner, with the builder's delay buffers on the shorter branch:
  the builder counts a clock gate's own delay short.
* Trial t1b padded every early leaf net as well, but the slew rounds that
  followed sized the tree again and moved the balanced arrivals.
* Trial t1 balanced last, on the tree as routing takes it, and gave a
  typical skew of 0.102 ns at sign-off. Its bank gates first tapped the
  unit gate's own net, where one read 0.341 ns of slew; the taps now take
  only nets that a tree buffer drives. The clock latency table and the
  global route hold margin (0.10 ns, from a loss of 0.071 ns) were derived
  from it.

3.2 Release runs
----------------

Release run release_1_9a met every target of section 5 but two: the
placement stage lost 1.037 ns against its margin of 0.87 ns, and the skew in
func at the typical corner was 0.1538 ns. The twelve paths over the margin
were the link inputs (``vit_data``, ``vit_subch``, ``vit_erasure`` into
the writer's input register). The port's minimum delay counts from the
reference register's early arrival, and the input register, balanced with
the rest, was clocked as late as the reference, so global route's hold
repair put an ``sg13g2_dlygate4sd3_1`` of 0.66 ns on each input. From the
timing of release_1_9a's final layout: ::

    0.000  2.455  clock clk ... u_lane[1].u_chien.evaluator_term[34]/CLK (reference)
    3.500  5.955  input external delay
    0.188  6.182  input9572/X (sg13g2_buf_2)
    0.662  6.845  hold14354/X (sg13g2_dlygate4sd3_1)
           6.845  u_writer.in_subch[1]/D

Release run release_1_9b keeps registers that capture an input port through
buffers alone, and the free registers' buffer, ``clock_port_lead``
(0.25 ns) ahead of the leaf target. Its tree left five leaf buffers with no
load: each had clocked a bank's gate alone before the gate took its clock
higher up. Release run release_1_9c removes them, and is the release.

On release_1_9c the skew over every register of ``clk`` reads 0.2571 ns
at the typical corner: the twelve input capture registers stand 0.116 ns
ahead of the rest on purpose, and the other registers span 0.1416 ns. The
target is missed as written (``signoff/pending``, ``clock_skew``); release_1_9a,
without the lead, read 0.1538 ns, and trial t1 0.102 ns. The balance is
judged on the tree stage's estimate: on release_1_9a the estimate put banks
2 and 6 among the latest units (2.263 and 2.281 ns at the slow corner)
where routing put them first (1.397 and 1.398 ns at the typical corner).

4. Branch tables
================

The clock network and register power by unit gate, before (release 1.8,
release_1_8d, on the unit table of ``scripts/clock_branches.py``) and after
(release_1_9c), at the typical corner on the corrected measurement, is
given below for the idle window. Release 1.8 had no unit gates, so its
gated branches stand in one row.

======================================  ==========  ==========  ===========
Row                                     1.8 (mW)    1.9 (mW)    1.9 buffers
======================================  ==========  ==========  ===========
top of the tree (1.8: the whole trunk)  2.2149      0.2076      7
ungated registers on the trunk          0.8632      0           0
free registers and their tree           (in trunk)  0.1937      38
gates outside the unit gates            0.3110      0           0
unit ``u_regs.u_core_side``             (outside)   0.1087      391
unit ``u_bank[*]``                      (outside)   0.0140      389
unit ``u_lane[*]``                      (outside)   0.0062      1,662
units writer, search, scheduler,        (outside)   0.0075      502
reader
ring domain                             0.0556      0.0580      137
total                                   3.4448      0.5957      3,126
======================================  ==========  ==========  ===========

The same for the workload window is given below.

======================================  ==========  ==========
Row                                     1.8 (mW)    1.9 (mW)
======================================  ==========  ==========
top of the tree (1.8: the whole trunk)  2.2149      0.2076
ungated registers on the trunk          0.9297      0
free registers and their tree           (in trunk)  0.2331
gates outside the unit gates            1.3989      0
unit ``u_lane[*]``                      (outside)   0.6567
unit ``u_sched``                        (outside)   0.5846
unit ``u_writer``                       (outside)   0.4670
unit ``u_bank[*]``                      (outside)   0.4662
unit ``u_reader``                       (outside)   0.2985
unit ``u_regs.u_core_side``             (outside)   0.1104
unit ``u_search``                       (outside)   0.0150
ring domain                             0.0877      0.0889
total                                   4.6313      3.1280
======================================  ==========  ==========

The always-on part of the tree is now the top (seven buffers, 0.21 mW)
and the free registers' tree with its padding (0.19 mW idle). At rest the
core-side registers open their gate for the status transfer in 11.9% of
the cycles (0.11 mW), and every other unit's branch stops but its closed
gate's clock pin. The rows come from ``scripts/clock_branches.py`` on each
release's idle and workload windows (``runs/data/power/release_1_8_units_*``
and ``release_1_9_units_*``).

5. Targets against release 1.8
==============================

The targets of this release and those that it keeps are listed below,
with release_1_9c's figures against release_1_8d's.

=========================================  ===================  ===========================================  ===================
Target                                     Limit                Release 1.9 (release_1_9c)                   Release 1.8
=========================================  ===================  ===========================================  ===================
idle power                                 1.75 mW              0.674 mW                                     3.522 mW (miss)
power in use at 576 kbps                   1.75 mW              0.682 mW                                     3.530 mW
workload power                             5.56 mW              4.132 mW                                     5.625 mW (miss)
skew in func, typical corner               0.15 ns              0.2571 ns, miss (0.1416 ns without the       0.1546 ns (miss)
                                                                twelve input capture registers)
root and trunk up to the unit gates,       177 ps               194.6 ps on clknet_top_branch_1, miss;       192.5 ps (miss)
sign-off, slow corner                                           every other top net 121 ps or less
every tree pin, every corner and mode      205 ps               194.6 ps slow, 130.3 typical, 97.1 fast      192.5 ps
tree stage's own report                    205 ps               177.2 ps                                     176.3 ps
ECO changes no cell of the tree            none                 one leaf buffer sized up, miss               none
hold aim                                   0.02 ns              0.008 ns                                     0.001 ns
hold cells                                 400                  269 (15, 253 and 1)                          228
unit gate enables, setup, slow corner      inside +1.00 ns      +2.558 ns (``u_sched``), func                none
setup, slow corner                         +1.00 ns             +1.906 ns                                    +1.334 ns
hold, every corner and mode                0                    +0.027 ns                                    +0.046 ns
setup stage margins                        0.87, 0.70, 0.60 ns  0.801, 0.342, 0.200 ns                       0.572, 0.423, 0.182
data transitions                           0.35 ns              held                                         held
stages against sign-off                    0.005 ns             0.0056 ns, miss                              0.0075 ns (miss)
flip-flops behind a gate                   90%                  5,627 of 5,647 clock pins (99.6%)            93.6%
static IR drop                             2.5%                 0.021%                                       0.035%
coverage, lines and branches               90%                  99.5%, 98.6%                                 99.5%, 98.6%
mutants, both benches                      85% and 70%          93.3% and 90%                                96.7% and 90%
mutants, locked testbench alone            85% and 70%          90.0% and 85.0%                              93.3% and 90%
DRC and LVS                                TM2.c alone          TM2.c alone, LVS pass                        the same
cells after synthesis                      about 31,000         28,914                                       28,759
=========================================  ===================  ===========================================  ===================

Lines from the reports of release_1_9c are quoted below: the sign-off
verdict and its one open rule, the stage margin check, the hold margin
check and the clock slew measurement (``make measure``). ::

    OPEN  drc          3 of 4 items passed, 2814 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (971.04, 693.63) in sfdec
    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

    placement       0.196   0.398    0.801    0.87     0.87   1.999       1.129  ok
    clock_tree      0.067   0.196    0.342    0.70     0.70   1.919       1.219  ok
    global_route    0.041   0.121    0.200    0.60     0.60   1.907       1.307  ok

    aim: ... ECO's own step up to 0.007 ns over the 232 endpoints it mended (u_ring.arrive_data[4]$_DFF_PP0_/D, func); together 0.008 ns  ok
    global_route  hold           1812   0.001   0.017    0.063    0.10        0.08  ok
    global_route  hold_bank       188   0.032   0.062    0.081    0.13        0.11  ok

    mode   corner   pins  over  worst ns  limit ns  worst pin
    func   slow    12446     0    0.1946    0.2050  u_bank[3].u_unit_clkgate.u_cell/CLK
    func   typ     12446     0    0.1303    0.2050  u_bank[3].u_unit_clkgate.u_cell/CLK
    func   fast    12446     0    0.0971    0.2050  u_bank[3].u_unit_clkgate.u_cell/CLK

    shift  slow   min    1000   0.0049   2277   0.0056  u_regs.u_ring_side.u_status_clkgate.u_cell/GATE
    session_spread: FAIL, 10_final beyond 0.005 ns of sign-off run build/signoff/sfdec

6. ID and metal trial
=====================

The ID reads 0x5FDEC130 (all-layer revision 3), set in the revision cells
and in ``release.mk``, whose byte the design description's bench runs
carry (``make design-check``). The metal change flow is re-based on
release_1_9c's layout (``eco/release_1_9_def.sha256``), with the except
list generated from it (``make eco-except``: ``_26045_``). Its path timing
now times the read registers of the bits that the change moves, from the
two revision bytes, checked against the change stage's report
(``scripts/eco_path_pins.py``).

Metal revision 1 (ID 0x5FDEC131) was tried once on release_1_9c's
database, not released: ``make eco SIGNOFF_ARGS=--record`` on a copy of
the release's build, from commit 6f2d90e. The stage moved bit 0's net from its tie-low to its
tie-high cell and rerouted it. Its sign-off ended SIGNOFF OPEN with 29
checks passing (drc TM2.c alone): the frozen table held (11 of 11, the one
excepted cell ``_26045_``) and the goals of no cell added, removed, moved
or resized (12 of 12). The path timing timed ``u_ring.read_data[0]``, the
one moved register, in all eight sessions. Only Metal1 to Metal3, Via1,
Via2 and the Metal2 and Metal3 fill changed in the GDS (a fault copy with
one Activ fill shape moved fails the comparison), the netlist equals the
patched RTL (EQUIVALENT), the testbench passes 12 of 12 runs on it with
the change's byte 31 and fails 12 of 12 on ID reads alone with the
release's byte 30, and the release netlist is refused with the change's
byte. ``make eco-handoff`` was not run.

7. Not run and open
===================

Missed and in ``signoff/pending``: the typical skew as written (0.2571 ns),
the trunk's aim on one top branch net (194.6 ps), the ECO's change of one
tree buffer, the session spread (0.0056 ns), the RC correlation, TM2.c (a
``tool:`` row, tried again) and the locked testbench's reach on some enable
terms. No further attempt was made on them in this release.

Weaknesses found and left: the balance reads the tree stage's estimate,
which misplaced whole bank units by up to 0.09 ns at the typical corner;
the padding adds 1,287 buffers (58 behind unit gates, 1,229 before leaf
registers); the core-side registers' gate opens in 11.9% of the idle
cycles for the status transfer; the idle-window check counts a unit's
edges but not a leaf gate's; the second testbench's idle bound for the
core side (660 edges in 4,000 cycles) leaves room for a term that adds
under about 4.5% of open cycles.

Not run: the inside of the banks, glitch power, the stricter antenna
deck, LVS of the hand-off netlist, timing of the views at the SoC, the
direct 120 ms power simulation and the metal trial's hand-off views
(``make eco-handoff``).
