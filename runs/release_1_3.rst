.. =============================================================================
.. release_1_3.rst : release 1.3 of sfdec, clock gating and power in use
.. =============================================================================

===========
Release 1.3
===========

1. Release
==========

Release 1.3 of sfdec is made from commit f6f2d3c. Its layout has the final
DEF with the SHA-256 digest beginning e411dc87e4e7a25d (the layout of run
gate_h) and the filled GDS 80d29a001a066d42. The RTL is that of the freeze
at commit 815531c, and the testbench and vectors are those of the lock. The
outline, banks, grid, decap fill and mode constraints are those of release
1.2; the signal pins moved within their edges (section 5.3).

Synthesis now turns the load enable of every group of two register bits or
more into a clock gate of the wrapper's cell, ``sg13g2_slgcp_1``, whose
test enable the scan swap puts on ``scan_en`` (*sfdec specification*,
section 8.5). It infers 897 gates, and with the 16 gates of the RTL 4,771
of the 5,639 flip-flops (84.6%) are behind a gate, where release 1.2 had
3,086 (54.7%). The workload power at the typical corner fell from 17.31 to
8.56 mW (−50.6% of release 1.2's), the idle power from 15.66 to
6.05 mW and the power in use at 576 kbps from 15.68 to 6.06 mW.
Setup is +1.256 ns (release 1.2: +1.150), hold is positive in both modes
at every corner, and the stages add 607 hold cells.

**The block is not signed off.** The sign-off command ends SIGNOFF OPEN,
because its drc check fails on TM2.c, which stands in ``signoff/pending``
as a row whose reason starts with ``tool:``, and the project's RC
correlation measurement misses its target. The gated flip-flops (84.6%)
miss the target of 90%, the hold margin check misses on one bank pin by
0.0003 ns, and 95 of the 96 signal pins moved within their edges, where
they were to stay as in release 1.2 (section 5).

2. Release run
==============

The release run release_1_3 cloned commit f6f2d3c into an empty folder and
ran ``make signoff SIGNOFF_ARGS=--record`` there with an empty ``build/``,
then ``make handoff``. Its layout equals that of run gate_h, the DEF byte
for byte. The run's last lines are quoted below. ::

    OPEN  drc          3 of 4 items passed, 2252 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (971.04, 693.63) in sfdec [open: tool: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sfdec (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
    ...
    placement          3856       1224    0.929      52.6%  FAIL
    clock_tree         4390        690    0.950      53.0%  FAIL
    global_route       5080          0    1.011      59.8%  FAIL
    ...
    placement       0.296   0.497    0.677    0.87     0.87   1.376       0.506  ok
    clock_tree      0.133   0.352    0.461    0.70     0.70   1.289       0.589  ok
    global_route    0.056   0.216    0.499    0.60     0.60   1.266       0.666  ok
    ...
    aim: layout tool over sign-off by up to 0.001 ns over the 1000 worst endpoints per mode (u_regs.u_core_side.u_apply_rx.u_req_sync.stage1$_DFF_PP0_/D, shift); the ECO mended no endpoint; together 0.001 ns  ok
    clock_tree    hold           1886   0.007   0.026    0.095    0.12        0.10  ok
    clock_tree    hold_bank       114   0.043   0.082    0.087    0.14        0.12  ok
    global_route  hold           1886   0.005   0.026    0.087    0.12        0.10  ok
    global_route  hold_bank       114   0.047   0.091    0.120    0.14        0.12  FAIL lost more than the margin less the aim at u_bank[7].u_sram.u_macro/A_ADDR[6] (func)
    ...
    measure: failed: measure-rc measure-hold-margins

``make signoff`` took 48 minutes on 15 cores. The sign-off command passed 27
checks, among them equivalence with the gated netlist, the crossings, the
testbench on the RTL and the netlists, mutants and coverage, and its drc
check stayed open on TM2.c alone when the row was tried again. ``make
measure`` passed the setup stage margins, the hold aim, the scan flush of
all six chains, the four-state reset check on the RTL and the netlist, the
clock slew, the keep-out and TopMetal2 check and the decap report, and
failed the RC correlation, as in every release, and the hold margin check
on one pin (section 5). The measurement of the power in use
(``make measure-power``, section 4) was added after the release commit and
was run on the release layout from commit 1d9452c. ``make handoff``
printed 65 PASS lines and no FAIL in 2.2 minutes.

3. Changes from release 1.2
===========================

The figures of both releases are listed below, from their release runs
release_1_2 and release_1_3, with the project's power measurement of
section 4 run on both layouts. Power is at the typical corner. Every
percentage names its base.

=============================================  ======================  ======================
Figure                                         Release 1.2             Release 1.3
=============================================  ======================  ======================
Sign-off command                               OPEN, 27 checks pass,   OPEN, 27 checks pass,
                                               drc open on TM2.c       drc open on TM2.c
Power on the workload (sign-off)               17.31 mW                8.56 mW (−50.6 %)
of it clock network                            5.44 mW                 4.38 mW
of it registers                                10.83 mW                3.34 mW
of it combinational cells                      0.704 mW                0.500 mW
of it banks                                    0.338 mW                0.338 mW
of it leakage                                  0.071 mW                0.074 mW
Idle power (section 4)                         15.66 mW                6.05 mW (38.6 %)
Power in use at 576 kbps (section 4)           15.68 mW                6.06 mW
Flip-flops behind a clock gate                 3,086 of 5,639 (54.7%)  4,771 (84.6%)
Clock gates, RTL / inferred                    16 / 0                  16 / 897
Area of the inferred gates                     0                       27,668 µm²
Cells after synthesis                          36,906                  28,716
Cells without buffers and ties                 34,587                  27,352
Standard-cell area (no decap or fill cells)    695,870 µm²             660,599 µm² (−5.1 %)
Setup, func, slow corner                       +1.150 ns               +1.256 ns
Hold, func, fast / typical / slow              +0.065 / +0.142 /       +0.074 / +0.185 /
                                               +0.301 ns               +0.350 ns
Hold, shift, fast / typical / slow             +0.068 / +0.156 /       +0.093 / +0.194 /
                                               +0.315 ns               +0.350 ns
Hold cells, placement / clock tree / global    0 / 172 / 36 / 0        2 / 535 / 70 / 0
route / ECO
Hold cells in all                              208                     607
Clock skew, clock latency (sign-off)           0.109 ns, 1.561 ns      0.223 ns, 1.801 ns
Skew at the port registers (sign-off)          0.057 ns                0.113 ns
Static IR drop, worst rail                     0.054 %                 0.037 %
Clock tree buffers ``buf_2`` / ``4`` / ``8``   804 / 300 / 202 / 55    1,963 / 50 / 195 / 75
/ ``16``                                       (1,361)                 (2,283)
Routed wire length                             2.191 m                 2.100 m
=============================================  ======================  ======================

The registers' power fell by 7.49 mW, since a gated register's clock pin
toggles only in the cycles in which it loads. The clock network fell by
1.05 mW although it has 922 more tree buffers, most of them ``buf_2``
leaves below the gates, because a closed gate also stops the tree below
it. The inferred gates take 27,668 µm², and the enable multiplexers that
they replace took more: the standard-cell area fell by 35,271 µm², 5.1 % of
release 1.2's. The clock skew that sign-off reads doubled, as registers of
one clock now sit behind zero, one or two gates with trees of their own;
the hold repair pays for it with 607 hold cells, under the bound of 700.

The workload power by unit is listed below in mW, from sign-off's
per-instance power on the two layouts (``make measure-power``, the split of
``scripts/power_units.py``). The combinational cells of a flat netlist carry
no unit name and stand in a row of their own; a tree buffer's power is
shared over the units by the clock pins that it drives.

=================  =====  =====  =====  =====  ==========  ==========
Unit               1.2    1.3    Idle   Idle   In use      In use
                   load   load   1.2    1.3    1.2         1.3
=================  =====  =====  =====  =====  ==========  ==========
writer             1.751  0.837  1.835  0.609  1.840       0.611
search             1.394  0.623  1.545  0.648  1.550       0.649
scheduler and hub  1.361  0.858  1.454  0.870  1.458       0.871
lane 0             1.282  0.685  0.531  0.175  0.534       0.176
lane 1             1.237  0.692  0.531  0.187  0.534       0.188
reader             1.140  0.562  1.234  0.381  1.237       0.382
register ring      4.757  2.163  4.786  2.171  4.788       2.172
bank ports         3.297  1.252  3.617  0.886  3.610       0.887
SRAM macros        0.362  0.369  0.020  0.027  0.021       0.028
clock and reset    0.027  0.017  0.026  0.017  0.026       0.017
combinational      0.704  0.500  0.078  0.077  0.080       0.077
total              17.31  8.56   15.66  6.05   15.68       6.06
=================  =====  =====  =====  =====  ==========  ==========

The register ring takes the largest share in release 1.3 (2.16 mW of 8.56
on the workload, 2.17 of 6.05 idle): its 514 ring-side flip-flops stay on
``ring_clk`` without a gate (section 5.1). It also fell the most on the
workload (−2.59 mW), ahead of the bank ports (−2.05 mW). The lanes, whose
stages were gated before, fell by about 0.6 mW each.

4. Power in use
===============

``make measure-power`` measures the power on the final netlist with its
sign-off extraction at the typical corner, from simulated activity, in
OpenROAD (``flow/power.tcl``). A stimulus of its own (``tests/power``; the
locked testbench is not changed) resets the block, configures eight
subchannels of 24, 2, 8, 16, 6, 4, 7 and 5 capacity units over the register
ring, and then runs three windows, each with both clocks running and
``scan_en`` and ``test_mode`` low.

* Idle: 40,000 ``clk`` cycles (348 µs) with the link and the stream idle,
  after the configuration has settled.
* Use: five CIFs of 1,728 bytes at the link's full rate, which hold one
  superframe of every subchannel, 576 kbps in aggregate, with their search,
  correction and output on the stream (1,044 µs, 1,981 beats).
* Rest: 40,000 cycles after the traffic, with the registers holding what it
  left.

The power in use at 576 kbps is computed, not simulated: the rest window's
power plus the energy of the use window above it, spread over the 120 ms
that the five CIFs take on air. A direct simulation of 120 ms on the
netlist runs for hours (``make power-direct``, outside ``make measure``),
so it was not part of the release measurement. It was run once, on
release 1.2's layout (8,665 s of simulation, ``runs/data/power``): it gives
15.11 mW, 0.57 mW (3.6 %) under the computed 15.68 mW. The gap lies in the
registers whose value changes once in the long window: the timer takes D
and Q as independent, so it puts part of such a register's clock energy in
the state D ≠ Q, for which the library gives about half the clock-pin
energy (one flip-flop read 4.93 to 5.00 µW with D = Q and 2.48 µW with
D ≠ Q). The computed figure is kept as the better one. The same flow on the locked
testbench's workload test gives 17.27 mW on release 1.2 and 8.52 mW on
release 1.3, within 0.5 % of sign-off's 17.31 and 8.56 mW. The timer takes
no activity for the banks' read data pins (0.32 % and 0.38 % of the pins),
whatever the simulation gives. The measurement ran from commit 1d9452c on
both release layouts (``runs/data/power``).

The figures are listed below in mW.

==========================================  ===========  ===========
Figure                                      Release 1.2  Release 1.3
==========================================  ===========  ===========
Workload (sign-off)                         17.31        8.56
Idle                                        15.66        6.05
Rest after traffic                          15.68        6.05
Use window                                  15.89        6.68
In use at 576 kbps                          15.68        6.06
Energy of a superframe of all eight, above  219.5 nJ     657.2 nJ
rest
==========================================  ===========  ===========

The idle power of release 1.3 is 38.6 % of release 1.2's, under the half
that was asked for. In use the block idles in nearly every cycle, so the
power in use is the rest power plus 0.005 mW (release 1.3) for the work of
a superframe. The work costs more energy above rest in release 1.3 than in
release 1.2, because a gated register's clock runs only while it works,
whereas release 1.2 clocked it in rest as well. By group, release 1.3 takes
3.67 mW idle in the clock network, the tree from the root to the gates
that runs in every cycle, and 2.30 mW in the registers, of which the
ungated ring domain and the ungated counters and flags take most.

5. Clock gating, the stage margins and what was missed
======================================================

5.1 Gates and the smallest group
--------------------------------

``make enable-table`` synthesizes the netlist with every enable that
synthesis will gate (929 gates, 266 load enables) and counts, for each gate,
the rising clock edges at which its enable is 1 while the locked testbench's
workload test runs on the netlist (``runs/data/enable_table``). Before
release 1.3 only the lanes' stage gates held flip-flops: 1,543 in each lane,
none elsewhere. The load enables by width are listed below; the load share
is the loads over the 107,643 rising edges of ``clk`` of the test.

======  =======  =====  ============  ==============
Width   Enables  Bits   Mean share    Median share
======  =======  =====  ============  ==============
2       21       42     0.60 %        0.43 %
3       67       201    2.00 %        0.02 %
4-7     33       165    2.35 %        0.14 %
8-15    75       834    2.33 %        0.40 %
16+     54       3,538  3.82 %        2.31 %
======  =======  =====  ============  ==============

The first syntheses with gating gated nothing: synthesis reported 0 gates
for the whole design, while each unit alone got its gates. Syntheses of
parts of the top and of small test designs traced it to the clears. Every
register's clear passes the reset synchronizers' ``test_mode`` bypass, and
synthesis takes no enable behind a clear that a timing exception reaches or
an untimed input feeds: with ``test_mode`` and ``rst_n`` untimed, or with
the ``set_max_delay`` from ``rst_n``, no gate; with both timed to ``clk``
and the exception taken off, 913 gates at one bit. Taking the crossing
exceptions off, timing the ring clock at 43.5 ns, and disabling the test
clock mux's ``clk`` arc gated nothing more on the ring side. These
syntheses decided ``constraints/synthesis.sdc`` (run synth_gating in
``runs/runs.csv``).

A gate saves clock power on two bits below a load share of about 45 % and
area against two multiplexers, and one bit saves neither (*sfdec
specification*, section 8.5), so the smallest group is two bits. Synthesis
gated 897 groups for 4,735 bits and left 217 bits of small or one-bit sets.

The flip-flops without a gate are listed below by unit, with the reason
that the netlist shows (``runs/data/enable_table/ungated.csv``, for the
table's synthesis, which gates every enable it can).

=================  =====  ==============================================================
Unit               Flops  Reason
=================  =====  ==============================================================
register ring      625    514 on ``ring_clk`` (ring side of ``u_regs``, ``u_ring``), whose
                          clears read ``test_mode`` through the ring reset synchronizer's
                          bypass, timed to ``clk``, so two clocks meet there and
                          synthesis takes no enable; 77 with their own feedback (the four
                          16-bit event counters among them), 13 loading in every cycle,
                          21 with the enable kept in logic (mostly one-bit flags)
scheduler and hub  90     53 with their own feedback (the 40-bit ``remaining`` counter and
                          state), 32 with the enable kept in logic (arbiter pointers,
                          flags), 5 loading in every cycle
writer, search,    92     73 with the enable kept in logic (per-subchannel flags), 14
reader                    counters and state, 5 valid flags loading in every cycle
bank ports         24     valid flags that load in every cycle
lanes              10     6 with the enable kept in logic, 4 loading in every cycle
clock and reset    4      the reset synchronizers, two on each clock
=================  =====  ==============================================================

Timing ``test_mode`` to ``ring_clk`` as well, in synthesis, lost every gate
of the design, since then every clear saw two clocks; timing the ring domain
as a twin of ``clk`` lost them too. These were the two further attempts on
the target of 90 %, which stays missed at 84.6 %. The ring side's 516
flip-flops take 1.10 mW of register power in release 1.3, the largest unit
share (table of section 3).

5.2 Runs to the release
-----------------------

The runs of the gated netlist before the release are listed below, with the
figures of ``runs/runs.csv``. Setup and hold are sign-off's, hold at the
fast corner.

=======  =====  =====  ==========  ==========================================================
Run      Setup  Hold   Hold cells  What changed and what it showed
=======  =====  =====  ==========  ==========================================================
gate_a   1.25   0.073  595         gates from three bits, no latency table; 8.91 mW on the
                                   workload; latency table generated from it
gate_b   1.19   0.063  751         eight sinks a leaf changed to six, gate_a's table: 207 hold
                                   chains on scan data inputs, between clock groups
gate_b2  1.26   0.078  315         gates from two bits, chains stitched by clock group, no
                                   table; latency table of the release generated from it
gate_c   1.25   0.063  327         release 1.2's margins: hold losses over them
gate_d   1.28   0.072  563         hold margins of gate_c
gate_e   1.26   0.056  561         to gate_i: hold margins the largest loss over the runs
gate_f   1.25   0.063  574         setup margins derived from it
gate_g   1.25   0.072  550
gate_h   1.26   0.074  605         every margin kept but one by 0.0003 ns: the release layout
gate_i   1.25   0.080  612
gate_j   1.26   0.061  700         675 hold cells at the clock tree; setup margin missed
=======  =====  =====  ==========  ==========================================================

The stage margins of release 1.2 did not hold for the gated netlist: its
losses from the stages to the routed layout were larger (gate_c: clock tree
0.091 / 0.099 ns, global route 0.068 / 0.090 ns, logic / bank inputs). The
margins were derived again, as the largest loss over the runs of the gated
netlist (``derive_margins.py --keep-larger``), and each run moved the
largest loss of some endpoint by up to 0.03 ns, more than the aim of
0.02 ns. Raising the margins did not converge: at a clock tree logic margin
of 0.13 ns (gate_j) the stage added 675 hold cells and global route then
lost more setup than its margin. The release keeps gate_h's margins and
layout, which meet every setup margin, the aim, and every hold margin but
the bank inputs at global route: bank 7's ``A_ADDR[6]`` lost 0.1203 ns
against 0.12 allowed. ``make bank-hold-paths`` on gate_h puts that loss in
the data arrival, which the global route stage estimates 0.12 ns slower
than the routed wire of the crossbar net, so the stage reads the pin at
0.195 ns, above every margin, and repairs nothing there; the routed layout
holds it at +0.074 ns. It is the RC correlation miss of section 6 at one
pin. The setup margins of release 1.3 come from gate_f (placement at the
cap of 0.87 ns, clock tree 0.70, global route 0.60 ns).

5.3 Pins
--------

The pins were to stay as in release 1.2, and they did not. The floorplan
places the signal pins within their regions by the netlist, so the gated
netlist moved 95 of the 96 within their edges: 17 on the west edge by up to
245 µm (median 179 µm), 42 on the east edge by up to 92 µm (median 19 µm)
and 36 on the south edge by up to 63 µm (median 52 µm). Edges, layers and
regions are unchanged, and the abstract LEF of the hand-off gives the new
places. Run pins_a (commit 0152fea) placed every signal pin from a table of
release 1.2's final DEF. Its ECO then put six delay cells, about 3.3 ns at
the slow corner, on the path from ``vit_valid`` to ``u_writer.in_valid`` for
a hold miss, and sign-off read setup +0.290 ns on that path where the final
stage read +1.308 ns; every stage margin failed at ``u_writer.vit_ready``
and ``u_reader.rd_done``. Why the ECO's session and sign-off read that port
path 1 ns apart was not found in the time left, and the table was taken
out again (commit cc7499e). The SoC has to take the pins of release 1.3
from its LEF.

5.4 Smaller points of the release 1.2 review
--------------------------------------------

* The clock network rose from 5.21 mW (release 1.0) to 5.47 mW (release
  1.1) with commit a0bb1dd, which gave placement the clock latency table and
  moved the lane gates beside their registers. Neither change alone did it:
  placement and the tree rebuilt from release 1.1's netlist with one or the
  other undone gave 5.22 and 5.15 mW of tree power by estimate, with both
  undone release 1.0's tree exactly, and with both 5.44 mW. The tree builder
  then put ``buf_4`` on leaves of seven and eight sinks, added a level and
  used 23 ``buf_16`` in the trunk for 14, and gained nothing: sign-off read
  82 and 93 ps of skew, 1.526 and 1.561 ns of latency, and +1.152 and
  +1.155 ns of setup. With six sinks a leaf, on release 1.2's placement, the
  tree had 1,160 ``buf_2`` of 1,464 buffers and 0.36 mW less tree power by
  estimate, with setup and hold at the stage equal or better but for 2 ps of
  shift hold at the fast corner. The flow takes six sinks a leaf since
  commit d2ed036; in release 1.3 the gates change the tree too much for that
  change to be weighed alone.
* The static IR drop of release 1.2 (0.054 %) sits on VDD at
  (612.9, 454.05) µm under a tree buffer. There a decap cell took the place
  of release 1.1's hold cell, and its supply stub overlaps a register's by
  5 nm across the rail; the solver models that overlap as a Metal1 piece of
  about 39 ohm (0.564 mV at 14.6 µA, from its voltage and current files),
  and the rail section of the buffer is fed through two such pieces.
  Release 1.1's worst node sat behind such a piece too. The grid, the
  sources and the power did not change. Release 1.3 reads 0.037 %. The
  solver was not run again to confirm the piece's resistance.
* Every stage now reads the mode constraints again once its scenes exist,
  so the port delays count from the register that sign-off chooses. The
  spread between the layout tool's timing on the sign-off extraction and
  sign-off is then 0.001 ns over the 1,000 worst endpoints of each mode
  (release 1.2: up to 0.013 ns in shift at the ring ports).
* The files now open with their banner alone, with the comments at the
  steps (commits 2d26ce9 and a43467a).

6. Pending
==========

Every row of ``signoff/pending`` is listed below with its figure.

==========================  ==================================================================
Row                         Figure
==========================  ==================================================================
``rc_correlation``          median 0.929 / 0.950 / 1.011 and 95th percentile of the error
                            52.6 / 53.0 / 59.8 % at placement / clock tree / global route,
                            against ±5 % and 15 %; three attempts missed
``sfdec:drc:rule/TM2.c``    TopMetal2 density 0 % against 25 %. The row starts with ``tool:``:
                            the specification leaves TopMetal2 to the SoC, the kit's deck
                            measures it over the block's outline, and the sign-off command
                            cannot judge the block's own layers alone. The TopMetal2 part of
                            ``make measure`` stands in: no TopMetal2 shape in the block.
==========================  ==================================================================

7. Not run
==========

The following were not run on the release: DRC and LVS inside the banks
(the kit's black boxes), glitch power (the activity comes from runs without
cell delays), the stricter antenna deck on the filled GDS, LVS of the
hand-off netlist ``sfdec_lvs.v``, and timing of the views in an SoC. Timing
does not see the metal and active fill, which the GDS alone carries. The
ring domain's activity in the power measurement is that of the stimulus
(configuration writes, status reads), not of an SoC's register traffic.
The in-use power is computed from the windows. The direct simulation of
120 ms at 576 kbps (``make power-direct``) ran on release 1.2's layout only
(section 4); on release 1.3's it was not run. The enable table counts load shares on ``clk`` only. Release
1.2 stays buildable from commit b1b3d39; it was not rebuilt here, and its
layout was measured from the build of its release run.

8. Hand-off views
=================

``make handoff`` was run in the release checkout after ``make signoff`` and
printed 65 PASS lines and no FAIL in 2.2 minutes: 14 on the abstract LEF
against the DEF, 21 on the Liberty views of the three corners against flat
timing, 6 on the SPEF of each corner against sign-off's and 24 on the SDC of
each mode and corner against sign-off's worst slacks, as in release 1.2
(*Hand-off views read back and checked*, section 10). The views now carry
the gated clock network's latency.
