.. =============================================================================
.. release_1_6.rst : release 1.6 of sfdec, the first metal-only change
.. =============================================================================

===========
Release 1.6
===========

1. Release
==========

Release 1.6 of sfdec is the layout of release 1.5 with one metal-only
change, made by the release run release_1_6b from commit 4c05c65. Bits 7:0 of
the ID register become the layout revision, which reads 0x01, so the ID
reads 0x5FDEC101 where release 1.5 reads 0x5FDEC100. Nothing else in the
function changes. The RTL, constraints and layout scripts of release 1.5
stay as they are, and the run rebuilt release 1.5 first: its final DEF
came out with the digest of release 1.5, 0e9544ca32d8adc7, and its filled
GDS with f851c75f5588328e. The change took two spare cells of one set into
use, a NOR gate and an inverter, and rerouted six nets. No cell was added,
removed, moved or resized, and no layer below Metal1 changed. Release 1.6's
final DEF has the SHA-256 digest beginning a4f9b09740116580 and its filled GDS
99e68ab8b326e36d.

**The block is not signed off.** Both sign-off runs, release 1.5's and the
change's, end SIGNOFF OPEN, because their drc check fails on TM2.c, which
stands in ``signoff/pending`` as a row whose reason starts with ``tool:``
and was tried again in both runs, and the project's RC correlation
measurement of release 1.5's stages still misses its target.

2. The change
=============

The RTL change and the testbenches' expected ID are two patches in
``eco/``, which ``scripts/eco_sources.py`` applies to a copy of ``rtl/``,
``tb/`` and ``tests/power/`` in ``build/eco/src``. The RTL patch sets
``LAYOUT_REVISION`` to 8'h01 in bits 7:0 of ``ID_VALUE`` in
``sfdec_regs_ring.sv``, and the bench patch sets the ID that
``tb/sfdec_tb.sv`` and ``tests/power/tb_power.sv`` expect. The patched RTL
was synthesized only as the reference of the equivalence checks. Its
synthesis built bit 0's read value anew (an AND-OR gate fed by a
three-input NOR) and came out 24 logic cells smaller than release 1.5's
synthesis. A metal-only change cannot take that netlist, so the layout
edits its own.

``flow/metal_eco.tcl`` derives the change from the read path's logic in
the routed netlist. The ring's read register of each bit, ``read_data``,
takes the register value as the address byte passes. Bits 25 to 31 belong
to the ID alone, so where the ID holds a 1 (bits 25 to 28 and 30) the
register is loaded through an AND-OR gate, D = hold AND Q OR select, and
where it holds a 0 (bits 29 and 31) through an AND gate, D = hold AND Q.
The script checks that structure and that the select inputs of the 1 bits
are one term. In release 1.5's netlist the select term is the AND gate
``_25591_`` of the address decode ``_03219_`` and the address byte strobe
``net2246``, which drives ``_03297_`` (bits 25 and 27), and its copy
``_25619_``, which drives ``net5290`` through a buffer (bits 26, 28 and 30).
The term is the address byte at the ID's address. The read value of bit 0 reads 0 at the
ID, so ORing the select term into the D input of ``u_ring.read_data[0]``
makes bit 0 read 1 at the ID and as before at every other address and
while the register holds.

The OR takes a spare NOR gate and a spare inverter of one set. The script
measured, for every set, the three wires that the change adds: from the
old D net's driver and from the nearest copy of the select term to the NOR
gate, and from the inverter to the register. It took the set with the
least sum, spare_08, the set of ``u_regs`` in tile (2, 0), whose wires
are 165.7, 45.9 and 178.4 µm, each within the reach of 610 µm. The cells and nets of the change are listed below.

==========================  ==================  =====================================================
Cell or net                 Master or kind      Change
==========================  ==================  =====================================================
``spare_08_nor2_0``         ``sg13g2_nor2_1``   at (938.88, 260.82) µm; A on ``_03167_``, B on
                                                ``net5290``, Y on ``eco_id_revision_0_n``
``spare_08_inv_0``          ``sg13g2_inv_1``    at (949.92, 260.82) µm; A on ``eco_id_revision_0_n``,
                                                Y on ``eco_id_revision_0``
``u_ring.read_data[0]``     register            D moves from ``_03167_`` to ``eco_id_revision_0``
``_03167_``                 net, rerouted       the old D net, now into the NOR gate
``net5290``                 net, rerouted       the select term's copy, one load more
``spare_08_low_0``, ``_1``  tie nets, rerouted  three inputs freed from them
``eco_id_revision_0_n``     new net             NOR gate to inverter
``eco_id_revision_0``       new net             inverter to the register
==========================  ==================  =====================================================

The NOR gate was chosen over ``spare_08_nor2_1`` and the inverter over
``spare_08_inv_1`` by name order; the two of each lie in the same row of the
set. The change report ``build/eco/pnr/reports/11_metal_change.rpt`` of the
run gives these lines. ::

    ID select term _03297_, net5290 (sg13g2_and2_1 {{A _03219_} {B net2246}})
    bit 0 register u_ring.read_data\[0\]$_DFFE_PP0P_ old D net _03167_ select net5290 set spare_08
    added wires 165.7, 45.9, 178.4 um (old D driver to NOR, select to NOR, inverter to register)

The script freed the taken inputs from their tie nets, made the
connections with the global route in its incremental mode, destroyed the
wires of the six touched nets and routed them in detail. The route cured
antennas by metal alone. The GDS was then streamed and filled by release
1.5's steps, and the parasitics extracted as sign-off extracts them. The
changed region is drawn in ``runs/eco_region.png``, with the two cells and
the nets on their pins highlighted, and the whole layout in
``runs/routed.png``.

3. Runs
=======

Every run of this release is listed below, and in ``runs/runs.csv``.

==============  ==================================================================  ==========
Run             What was run                                                        Outcome
==============  ==================================================================  ==========
eco_trial       the change and its whole sign-off on release_1_5b's own final        FAIL, see
                database, in a scratch checkout, while the scripts were written      below
release_1_6a    ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of      stopped
                commit d79ec5f with an empty ``build/``
release_1_6b    ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a   release
                clean checkout of commit 4c05c65 with an empty ``build/``
release_1_6b\_  the coverage and mutant checks of both configurations again, in     see
bench           the same build, from commit 4767313 with the second bench revised   section 6
==============  ==================================================================  ==========

The trial made the same change as the release run: the same set, cells and
nets, and a final DEF with the same digest, a4f9b09740116580. Its sign-off
of the change ended SIGNOFF FAIL on two checks. Its drc check failed on
TM2.c, whose ``tool:`` row in ``signoff/pending`` named the configuration
``sfdec`` alone, and its record check had no row for ``sfdec-eco`` yet. The
row was widened to ``sfdec*`` in commit 4c05c65, and release_1_6a, then
in release 1.5's sign-off, was stopped and started again as release_1_6b.
The trial also showed that the second testbench let the mutant at
``sfdec_jobs.sv:159`` survive (section 6).

Two clean builds of ``make layout`` from commits 4ceafcf
(release 1.5's last record) and 9936ef7 (with the change's scripts, hooks
and the fresh timing option, which every stage reads) gave the final DEF
0e9544ca32d8adc7 and the GDS f851c75f5588328e, as release_1_5b did, so the
stages redo release 1.5 exactly at six threads.

In release_1_6b ``make signoff`` took 128 minutes for release 1.5's
layout, sign-off and measurements and for the change, its sign-off and its
checks, and ``make handoff`` took 5 minutes for the views of both
layouts. ``make signoff`` ended with status 2 because three measurements of release 1.5's stages failed as
they did in release_1_5b (RC correlation, the hold aim and the ECO
session's spread, all in ``signoff/pending``). Every check of the change
passed. The lines below are from its log. ::

    build/pnr/10_final.def: OK
    metal_eco: bit 0 from set spare_08, added wires 165.7, 45.9, 178.4 um
    SIGNOFF OPEN sfdec (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN sfdec-eco (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record
    measure: failed: measure-rc measure-hold-margins measure-session-spread
    measure: every measurement passed
    eco-netlist-benches-release: both verdicts refuse the release netlist
    gds_compare: PASS, changes only on Metal1.drawing, Metal2.drawing, Metal2.filler, Via1.drawing, ...
    gds-compare-fault: pass, the comparison exits 1 and names Activ.filler

The first ``measure:`` line is release 1.5's and the second the change's.
Both runs of ``make handoff`` printed 68 PASS lines and no FAIL. The lock
check was not applicable in either sign-off run, since the clean checkout
lies outside the project's folder; ``signoff lock`` passes in the project.

4. Checks of the change
=======================

The checks of the change in release_1_6b are listed below. Each ran on
the change's layout in ``build/eco`` after the change's sign-off run.

=============================  ====================================================================  ========
Check                          Result in release_1_6b                                                Verdict
=============================  ====================================================================  ========
Sign-off of the change         28 checks pass; drc fails on TM2.c alone (``tool:`` row)              OPEN
(``sfdec_eco.toml``)
Frozen against release 1.5     netlist, base layers, placement, pins, pin order, outline, ports,     pass
                               clock tree, TopVia1 and TopMetal1: 0 changes each; the except list's
                               three cells all match a change
Goals                          cells added, removed, moved and resized 0 each; nets rerouted 6       pass
Equivalence (sign-off)         equiv with the patched synthesis, rtl with the patched RTL            pass
Equivalence (own run)          ``make eco-equiv``: the change's netlist equals the patched RTL       pass
Testbench on the netlist       patched bench 12 of 12 runs pass; locked bench 12 of 12 fail, on ID   pass
                               reads alone (4 errors a run, 8 in resets)
Same runs, release 1.5         patched bench 0 of 12 pass and locked bench 0 of 12 fail on ID reads  refused,
netlist                        alone, so both verdicts refuse it                                     as due
GDS layer comparison           shapes differ on Metal1 to Metal5, Via1 to Via4 and the metal fill    pass
                               of Metal2 to Metal5 alone; no placement, library cell, base layer,
                               TopVia1 or TopMetal1 shape differs
GDS comparison, one Activ      ``gds_compare: FAIL, changes on Activ.filler in sfdec``               fails,
fill shape moved in a copy                                                                           as due
Paths into the changed         setup and hold met in func and shift at the slow and fast corners     pass
register                       (table below)
Spare cells                    2 cells taken, unmoved, off their tie nets and loaded; every other    pass
                               spare as placed; 20 of 21 sets whole; no tie cell left unloaded
Clock slew at every tree pin   182.8 ps slow, 118.7 ps typical, 100.5 ps fast, limit 205 ps          pass
Scan flush, six chains         every chain flushed on the change's netlist                           pass
Four-state reset               600 cycles without an unknown control output, RTL and netlist         pass
TopMetal2, decap, power,       as release 1.5 (section 5)                                            pass
clock branches
``make handoff``               68 PASS lines for the views of the change, as for release 1.5's       pass
=============================  ====================================================================  ========

The equivalence check was also seen to fail: in the trial, the change's
netlist against the RTL of release 1.5 was found not equivalent, with the
difference at the output ``ring_out_data[0]`` (exit status 1). The
locked testbench's run on the change's netlist is the check seen failing
for the ID: its errors read as below (run ``resets``). ::

    0.983 us  BENCH ERROR: ring byte 5 of packet 0: first 0 data 0x01, expected 0 0x00
    4.983 us  BENCH ERROR: ID is 0x5fdec101, expected 0x5fdec100
    307.183 us  BENCH ERROR: ID read right after both resets is 0x5fdec101, expected 0x5fdec100

The two guards ahead of the change were seen to fail too: a copy of the RTL
patch whose context line reads another ID stopped ``scripts/eco_sources.py``
(``Hunk #1 FAILED at 43``, exit 1), and a DEF that is not release 1.5's
stopped the digest check (``build/pnr/10_final.def: FAILED``).

The testbench's ring monitor names the packet and not its register, so the
judge takes a last data byte that reads 0x01 for 0x00 as the ID's revision
bits. No other register's bit 0 changes, which the equivalence check shows.

The paths into the changed register, each mode at each corner timed in a
session of its own on the layout's own extraction, are listed below. The
register is on ``ring_clk`` at 40 ns, and its worst setup path now runs
through the two spare cells, which add 0.415 ns at the slow corner (NOR
gate 0.174 ns, inverter 0.241 ns). Shift times the same path, as the
ring's clock runs in both modes.

=====================  ============  ============  ============  ============
Slack into             func slow     func fast     shift slow    shift fast
``read_data[0]``/D
=====================  ============  ============  ============  ============
Setup, release 1.5     +32.260 ns    +36.923 ns    +32.260 ns    +36.923 ns
Setup, release 1.6     +31.564 ns    +36.688 ns    +31.564 ns    +36.688 ns
Hold, release 1.5      +0.719 ns     +0.257 ns     +0.719 ns     +0.257 ns
Hold, release 1.6      +1.213 ns     +0.420 ns     +1.213 ns     +0.420 ns
=====================  ============  ============  ============  ============

The GDS comparison's report of release_1_6b is quoted below. ::

    layer    name                      added  removed  result
    8/0      Metal1.drawing               10       10  allowed
    10/0     Metal2.drawing               39       21  allowed
    10/22    Metal2.filler                 7       16  allowed
    19/0     Via1.drawing                  5        2  allowed
    29/0     Via2.drawing                 13        3  allowed
    30/0     Metal3.drawing               42        7  allowed
    30/22    Metal3.filler                28       34  allowed
    49/0     Via3.drawing                 12        0  allowed
    50/0     Metal4.drawing               27        0  allowed
    50/22    Metal4.filler                42       38  allowed
    66/0     Via4.drawing                  6        0  allowed
    67/0     Metal5.drawing               10        0  allowed
    67/22    Metal5.filler                 2        2  allowed
    Via instances of sfdec: 311399 before, 311430 after, 39 added and 8 removed
    Placements of sfdec (cells other than vias): 146705 before, 146705 after
    Library cells: 143 compared, 0 differ
    gds_compare: PASS, changes only on Metal1.drawing, Metal2.drawing, ...

The change report and the comparison's report of the run are kept in
``runs/data/eco``, and the power summary of the change's layout in
``runs/data/power/release_1_6.txt``.

The fill step filled the whole GDS again. Its Activ, GatPoly and Metal1
fill came out as release 1.5's, and it moved metal fill on Metal2 to
Metal5 around the new wires.

5. Release 1.5 and release 1.6
==============================

The figures of both layouts in release_1_6b are listed below: release
1.5's rebuilt layout by its sign-off run and ``make measure``, and release
1.6's by the change's sign-off run and its measurements. Every sign-off
figure of the rebuilt release 1.5 equals release_1_5b's.

==========================================  ========================  ========================
Figure                                      Release 1.5 (rebuilt)     Release 1.6
==========================================  ========================  ========================
Final DEF, filled GDS (SHA-256)             0e9544ca32d8adc7,         a4f9b09740116580,
                                            f851c75f5588328e          99e68ab8b326e36d
Sign-off verdict                            OPEN, 27 pass, drc TM2.c  OPEN, 28 pass, drc TM2.c
Setup, func, slow / typical / fast          +1.029 / +2.974 / +3.530  +1.029 / +2.974 / +3.530
Hold, func, slow / typical / fast           +0.261 / +0.129 / +0.064  +0.261 / +0.129 / +0.064
Setup, shift, slow / typical / fast         +12.763 / +15.430 /       +12.758 / +15.430 /
                                            +16.982                   +16.980
Hold, shift, slow / typical / fast          +0.290 / +0.152 / +0.063  +0.290 / +0.152 / +0.060
Clock slew at every tree pin, slow / typ    182.8 / 118.7 / 100.5 ps  182.8 / 118.7 / 100.5 ps
/ fast
Clock latency of ``clk`` in func, slow      1.9605 ns                 1.9605 ns
Skew of ``clk`` in func, typical            0.1503 ns                 0.1503 ns
Port skew                                   0.14207 ns                0.14209 ns
Sign-off power (kit library)                6.7684 mW                 6.7684 mW
Workload, idle, in use (corrected)          5.558, 3.497, 3.504 mW    5.558, 3.497, 3.504 mW
Static IR drop, worst rail                  0.0285%                   0.0285%
DRC, LVS                                    TM2.c only; pass          TM2.c only; pass
Cells placed, cell area                     34,623; 647,047.70 µm²    34,623; 647,047.70 µm²
Spare logic cells in use, sets whole        0; 21 of 21               2; 20 of 21
Wire length, vias                           2,028,169.9 µm; 267,623   2,028,589.8 µm; 267,654
Wire capacitance, slow corner               327.565 pF                327.646 pF
==========================================  ========================  ========================

The change added 419.9 µm of wire and 31 vias. The shift figures and the
port skew moved by a few picoseconds although no clock wire changed: the
new wires run beside other nets, whose extracted capacitance changed, and
in shift at the fast corner the register that the port delays count from,
the one nearest the clock arrivals' mean, changed from
``u_lane[1].u_keyeq.scale[0]`` to ``u_regs.u_core_side.u_status_tx.bundle[17]``,
so the worst shift hold at that corner, on ``ring_in_first``, fell from
0.063 to 0.060 ns. The hand-off SDC files are written from those arrivals,
and their port delays moved by at most 5.4 ps (shift, slow corner). The
abstract LEF of the change equals release 1.5's but for its header, and
the hand-off netlists differ in the two spare cells, the register's D
input and the two new nets.

6. The second testbench
=======================

Release 1.5's mutant run drew a survivor at ``sfdec_jobs.sv:159`` that the
locked testbench does not catch, since it marks uncorrectable codewords on
subchannels 0 and 1 alone. A second testbench, ``tests/uncorrectable``,
written from the specification and the interface document apart from the
RTL units, puts uncorrectable codewords (more than 10 erasures, which the
decoder always flags) into every subchannel and checks bit 3 of
``m_axis_tuser`` on every beat, with the data and the counters. It stands
in the configurations as an ``[[extra_bench]]``, which the sign-off counts
for its coverage and mutant runs and not at a ``--release`` run.

Its first version, with one to three bad codewords at random places in a
marked superframe, let the survivor live in the trial and in release_1_6b:
the sign-off's mutant holds one bit of the unrolled logic at 0, lane 0's
part of subchannel 2's ``done_failed``, and every marked superframe of
subchannel 2 had a bad codeword that lane 1 decoded. The second version
(commit 4767313) gives most marked superframes a single bad codeword at
positions and times spread over the superframe. On scratch copies of the
RTL with each of the 16 lane and subchannel parts held at 0, it failed on
every one with both seeds, where the first version caught 10 and 12. The
coverage and mutant checks of both configurations were then run again in
release_1_6b's build from commit 4767313, as below.

=====================================  =====================  =====================
Mutant run                             First version          Second version
=====================================  =====================  =====================
All mutants, release 1.5's RTL         93.3% (28 of 30)       96.7% (29 of 30)
Control mutants, release 1.5's RTL     90% (18 of 20)         90% (18 of 20)
All mutants, the patched RTL           93.3% (28 of 30)       96.7% (29 of 30)
``sfdec_jobs.sv:159`` (mutant 31)      survived               caught, second bench
Line and branch coverage               99.5%, 98.5%           99.5%, 98.5%
=====================================  =====================  =====================

The survivors left are those of release 1.5 that ``make mutant-proofs``
proves equivalent. The sign-off notes that the design's own testbench alone
binds at a release, by which both runs read 93.3% and 90%.

7. Not done, failed or unchecked
================================

* The block is not signed off. The RC correlation of release 1.5's stages
  misses its target (``signoff/pending``, ``rc_correlation``), and TM2.c
  stands as a ``tool:`` row in both configurations; the TopMetal2 check of
  ``make measure`` stands in for it on both layouts.
* The misses of release 1.5 stand, since release 1.6 keeps its layout: the
  typical skew (0.1503 ns), the hold aim (0.022 ns), the ECO session's
  spread (0.0089 ns) and 21 spare sets where release 1.4 had 23.
* The release run's own mutant run used the second testbench's first
  version, which left the survivor; the mutant and coverage checks were run
  again in its build from commit 4767313 (section 6), not in a whole run.
* The measurements of release 1.5's stages (RC correlation, stage margins,
  hold margins, session spread) were not taken on the change, which has no
  stages of its own; they ran on the rebuilt release 1.5.
* The change's setup margin against sign-off was not judged by a stage of
  its own: the change's sign-off times every path, and the paths into the
  changed register were timed in fresh sessions.
* The testbench judge ties a ring byte error to the ID by its value alone,
  since the ring monitor does not name the register; the equivalence check
  shows that no other register changes.
* Not run, as for release 1.5: the inside of the banks, glitch power, the
  stricter antenna deck, LVS of the hand-off netlist, timing of the views at
  the SoC, and the direct 120 ms power simulation. No second metal change
  was made on release 1.6's layout, so the steps of the flow guide for the
  next change (section 18.6) have not been tried.
