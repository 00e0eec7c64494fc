.. =============================================================================
.. handoff_views.rst : hand-off views, each read back and checked
.. =============================================================================

=====================================
Hand-off views read back and checked
=====================================

1. Runs
=======

``make handoff`` writes the views of the routed block from the final
database and checks each one against the layout or against sign-off's own
files. Two layouts are recorded here, named by the SHA-256 of their final
DEF (first 16 digits).

* Layout ``767e0aa921a30cf6`` is that of run full_pass_d. The run
  handoff_views used copies of its final database, DEF, netlist and GDS,
  taken together with the sign-off parasitics of that run, through
  ``HANDOFF_SOURCE`` and ``HANDOFF_SIGNOFF``. Every check printed PASS.
* Layout ``8a88d9a0cf2b55fc`` comes from the flow with the ECO stage, which
  inserted 1,121 hold buffers, and from stages that repair hold in both
  modes. The first ``make handoff`` on it failed the
  Liberty hold check at every corner. Section 5 gives the cause and the fix.
  The run after the fix used a copy of the final files of ``build/pnr``,
  equal in SHA-256 to them, and took 2.2 minutes with two sessions at a
  time. The hook entry of section 5 came from a copy of the tools' hook
  file, given through ``FLOW_HOOKS``. ::

    make -o gds handoff HANDOFF_SOURCE=build/libview_work/snap \
      HANDOFF_ROOT=build/libview_work/make HANDOFF_JOBS=2 \
      FLOW_HOOKS=build/libview_work/hooks.tcl

The earlier views of run handoff had four faults, which are fixed as
follows.

* The abstract obstructed the north-east keep-out on Metal1 to TopMetal1.
  It now describes the outline less the keep-out.
* The three SPEF files held the same RC, extracted without the kit's cut
  resistances. They are now sign-off's extraction at each corner.
* The timing views were never compared with flat timing of the block.
* The SDC referred its port delays to an internal register and was valid
  only in a session that had that register. It now gives numbers per corner.

2. Views
========

The views are written to ``build/handoff/views`` and are listed below,
with the counts of layout ``8a88d9a0cf2b55fc``.

=========================  ====================================================
File                       Content
=========================  ====================================================
``sfdec.gds``              Merged GDS of the routed block (copy of
                           ``10_final.gds``)
``sfdec.lef``              Abstract, with 98 pins and obstructions over the
                           outline less the keep-out
``sfdec_lvs.v``            Netlist for LVS, with the fill cells (94,150) and
                           the VDD and VSS connections of every cell and bank
``sfdec.v``                Netlist for timing, without fill cells, with the
                           tie cells (714) and antenna diodes (3)
``sfdec_CORNER.lib``       Timing view of the functional mode at slow, typ
                           and fast
``sfdec_CORNER.spef``      Parasitics of sign-off's extraction at each corner
``sfdec_MODE_CORNER.sdc``  Constraints of func and shift at each corner, with
                           numeric port delays
=========================  ====================================================

The abstract keeps the layout tool's pins and antenna figures. Its
obstructions are written by ``scripts/handoff_abstract.py`` from the die
and the keep-out of the final DEF (1,456.80, 926.10 um to the north-east
corner). An OVERLAP polygon follows the outline less the keep-out, and
Metal1 to Metal5 are obstructed over the same area except a 0.24 um gap
around each signal pin. TopMetal1 is obstructed except a 1.64 um gap around
each VDD and VSS strap, so the SoC reaches the straps from TopMetal2.
Nothing is drawn on TopVia2 or TopMetal2.

The SPEF files come from one extraction on the final DEF in plain
OpenROAD, with the kit's rules and the cut resistances that sign-off sets
(Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm). The corners
differ only in the ``*C_UNIT`` line, 1.12 PF at slow, 1 PF at typ and
0.88 PF at fast, as in sign-off's files.

Each SDC is the project's constraints as the timer read them on the routed
block at that corner. Every port delay is written as the budget plus the
reference register's clock arrival at the inputs, and the budget less that
arrival at the outputs, late for ``-max`` and early for ``-min``. The
arrivals taken on layout ``8a88d9a0cf2b55fc`` are shown below (late /
early).

=======  ===================  ===================  ===================
Corner   clk, func            ring_clk, func       clk, shift
=======  ===================  ===================  ===================
slow     1.6272 / 1.4221 ns   1.1287 / 0.9894 ns   1.6281 / 1.4228 ns
typ      1.0397 / 0.9021 ns   0.7160 / 0.6232 ns   1.0395 / 0.9020 ns
fast     0.6956 / 0.6061 ns   0.4849 / 0.4195 ns   0.6997 / 0.6029 ns
=======  ===================  ===================  ===================

Each timing view is written by the layout tool in a session of its own
corner, from the functional SDC of that corner without
``set_driving_cell``. The session times every input of a gate on its own,
as sign-off does (section 5).

3. How each view is checked
===========================

The checks below run in every ``make handoff``. Each prints one PASS or
FAIL line per item, and a check that stops without a verdict fails.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - View
     - Compared with
     - Tolerance
   * - LEF
     - Final DEF read in OpenROAD: size, pin names, directions, uses, and
       the layer and rectangle of every signal and supply shape. No shape
       inside the keep-out or on TopMetal2, an OVERLAP area equal to the
       outline less the keep-out, and no obstruction over another or over
       a pin.
     - exact
   * - SPEF
     - Sign-off's files of the same layout on every 50th net and every
       port net (942): total and ground capacitance, resistance and
       segments. Every loaded driver annotated on the netlist.
     - 0.1% a net
   * - SDC
     - The project's constraints on the routed block in plain OpenSTA:
       worst setup and hold, and the slack at every port. No path,
       variable or sourced file, and no message on reading.
     - 0.5 ps
   * - Liberty
     - Flat timing of the routed block in plain OpenSTA, as sign-off
       times it, with the same constraints and parasitics: slack at every
       input (setup, hold) and output (late and early clock to output),
       and the capacitance of ``clk`` and ``ring_clk``.
     - 10 ps, and 2% of the capacitance

The Liberty tolerance is a fifth of the hold uncertainty. The views hold
their checks and arcs as tables over slew and load, which leaves a small
residue of interpolation. Both sides keep the 5% derates, because the
views fold the block's derate into their setup and hold values while the
SoC derates their arcs like any cell. The inputs ``rst_n`` and
``ring_rst_n`` are left out of the comparison, since their bound
(``set_max_delay -ignore_clock_latency``) cannot be carried by a view.

4. Results
==========

Lines from the abstract check on layout ``8a88d9a0cf2b55fc``, and from the
parasitics check on layout ``767e0aa921a30cf6``. ::

    PASS  abstract signal pins: 96 shapes with the DEF's layer and rectangle, differing:
    PASS  abstract VDD: 38 shapes on {TopMetal1}, as the DEF's VDD pin
    PASS  abstract keep-out (1456.80 926.10) to (1942.08 1387.26): 0 obstructions or pin shapes inside
    PASS  abstract outline: OVERLAP of 2 boxes, 2470378.2 um2, die less the keep-out 2470378.2 um2
    PASS  abstract TopMetal1: 90 obstruction boxes over 71.31% of the outline, 77 pin shapes clear of them
    PASS  sfdec_slow.spef against sign-off's: 42388 and 42388 nets, 942 compared (every 50th
          and the ports), 0 missing, worst difference 0.0000%

On layout ``767e0aa921a30cf6`` the files below the ``*DATE`` line were
byte for byte equal to sign-off's at all three corners. On layout
``8a88d9a0cf2b55fc`` the three SPEF checks failed, as they must until a
whole sign-off run of that layout exists. ::

    FAIL  sfdec_slow.spef against sign-off's: build/signoff/sfdec/parasitics/slow_1p08V_125C.spef
          is older than build/libview_work/snap/10_final.def, so it belongs to another layout

The largest differences of the other checks on layout
``8a88d9a0cf2b55fc``, after the fix, are listed below.

===================================  =========  =========  =========
Item (largest difference)            slow       typ        fast
===================================  =========  =========  =========
SDC, port slack, func                0.0 ps     0.0 ps     0.0 ps
SDC, port slack, shift               0.1 ps     0.0 ps     0.0 ps
Liberty, setup at the inputs         0.4 ps     0.4 ps     0.4 ps
Liberty, hold at the inputs          0.5 ps     1.7 ps     0.4 ps
Liberty, clock to output, late       1.1 ps     1.3 ps     0.8 ps
Liberty, clock to output, early      0.7 ps     0.3 ps     0.5 ps
Liberty, clk capacitance (pF)        0.02542    0.02578    0.02647
===================================  =========  =========  =========

The worst slacks of the hand-off SDC on layout ``8a88d9a0cf2b55fc``
equalled those of the project's SDC within 0.1 ps, as shown below.

======  ================  ================  ================  ================
Corner  func setup        func hold         shift setup       shift hold
======  ================  ================  ================  ================
slow    1.1522 ns         0.3968 ns         12.2932 ns        0.3969 ns
typ     2.9811 ns         0.2331 ns         15.1267 ns        0.2330 ns
fast    3.6057 ns         0.1356 ns         16.7843 ns        0.1355 ns
======  ================  ================  ================  ================

These figures are read with the kit's cell Liberty. On layout
``767e0aa921a30cf6`` the sign-off of run full_pass_d read the flow
platform's older copy of it and reported +0.012 ns of hold in shift at
fast, while with the kit's view the removal check of
``u_clkrst.u_ring_rst.stage2`` from ``ring_rst_n`` missed by 17 ps there.

5. Hold at the inputs on the ECO layout
=======================================

The first ``make handoff`` on layout ``8a88d9a0cf2b55fc`` failed at every
corner, always at ``vit_valid``. ::

    FAIL  sfdec_slow.lib hold at the inputs: 25 of 33 ports timed, largest difference 0.0370 ns vit_valid (view 0.529810, flat 0.566838)
    FAIL  sfdec_typ.lib hold at the inputs: 25 of 33 ports timed, largest difference 0.0243 ns vit_valid (view 0.313720, flat 0.338002)
    FAIL  sfdec_fast.lib hold at the inputs: 25 of 33 ports timed, largest difference 0.0159 ns vit_valid (view 0.184600, flat 0.200531)

The view's slack is the smaller one, so the view asked about 37 ps more
hold than flat timing finds. That side is safe for the SoC, but it would
cost it hold buffers on a port that sign-off does not need, and the gap is
over the tolerance.

Flat timing sets the hold of a rising ``vit_valid`` on
``u_writer.in_erasure`` (slack 0.5668 ns at slow) and of a falling one on
``u_writer.in_data[5]`` (0.5674 ns). The view's rising hold value at zero
slew equals the flat one (0.80521 ns against 0.8052 ns), so the clock tree's latency to
the capturing registers is counted alike on both sides. Only the falling
check differed, 0.84229 ns in the view against 0.8047 ns flat. No hold
buffer lies on these paths. The layout tool, timing the same database,
SPEF and SDC as the view's session, reported the falling path to
``u_writer.in_data[0]`` with 0.5298 ns, which is the view's figure. The
path runs through the input buffer, the accept strobe ``_36893_`` and the
write mux ``_38725_`` (``sg13g2_a22oi_1``) of that bit. ::

    flat      0.1702    0.0016    1.7339 v _38725_/B2 (sg13g2_a22oi_1)
              0.0970    0.1271    1.8610 ^ _38725_/Y (sg13g2_a22oi_1)
    tool      0.1701    0.0016    1.7339 v _38725_/B2 (sg13g2_a22oi_1)
              0.0785    0.0939    1.8279 ^ _38725_/Y (sg13g2_a22oi_1)

The mux's select ``B2`` and its complement ``A1`` both come from
``_36893_``, the complement through the inverter ``rebuffer8844`` that the
layout's repair added. By default the layout tool lets two inputs that
carry one signal switch together, and its delay report showed the early arc
``B2 v -> Y ^`` shortened by 35 ps before the derate. Plain
OpenSTA, which sign-off runs, times each input on its own. With that
option turned off in the same session, the tool gave 0.5675 ns for
``u_writer.in_data[5]``, against 0.5674 ns flat. The check's flat side is
therefore the right one, and the view was at fault.

The view's session now turns the joint switching of inputs off before
``write_timing_model``. The command is the layout tool's own, so it comes
from the tools' hook (``tool_args(timing_model)``), which
``flow/handoff.tcl`` reads from ``FLOW_HOOKS``. The results before and
after the fix are compared below, as the largest difference of the hold
check at the inputs.

==============================  =========  =========  =========
Layout, views                   slow       typ        fast
==============================  =========  =========  =========
8a88d9a0cf2b55fc, before        37.0 ps    24.3 ps    15.9 ps
8a88d9a0cf2b55fc, after         0.5 ps     1.7 ps     0.4 ps
767e0aa921a30cf6, before        8.6 ps     4.5 ps     2.4 ps
767e0aa921a30cf6, after         1.2 ps     2.2 ps     1.0 ps
==============================  =========  =========  =========

The fix also removed the 8.6 ps at ``vit_subch[2]`` on layout
``767e0aa921a30cf6``, which had been put down to interpolation. The
largest hold difference there is now 2.2 ps at typ (``ring_in_data[2]``),
where the view's slack is the larger one. On layout ``8a88d9a0cf2b55fc``
the fix changed the pins ``vit_valid``, ``vit_subch`` and seven bits of
``vit_data`` in each view, and every other pin stayed as it was.

6. Checks seen to fail
======================

Each check failed once on a bad input, with the lines below.

* The abstract of run handoff, and a copy of the new one with the ``clk``
  pin moved 0.48 um. ::

      FAIL  abstract keep-out (1456.80 926.10) to (1942.08 1387.26): 135 obstructions or pin shapes inside
      FAIL  abstract signal pins: 96 shapes with the DEF's layer and rectangle, differing: clk

* The SPEF of run handoff, and the slow file given as the typical one. ::

      FAIL  sfdec_slow.spef against sign-off's: 42666 and 42388 nets, 942 compared, 836 missing
      FAIL  sfdec_typ.spef against sign-off's: ... worst difference 12.0000% (total of m_axis_tdata[7])

* The first hand-off SDC, which added the arrival at the outputs too,
  and the project's ``shift.sdc`` itself. ::

      FAIL  sfdec_func_slow.sdc (func, slow) worst setup 0.3107 ns, hold 0.3189 ns, with the
            project's constraints 0.9219 and 0.3189 ns
      FAIL  shift.sdc (shift, slow) names no path, variable or sourced file: {source /opt/signoff/sdc.tcl}

* The slow timing view renamed as the fast one. ::

      FAIL  sfdec_fast.lib clock to output, late, at the outputs: largest difference 1.8034 ns vit_ready
      FAIL  sfdec_fast.lib clk capacitance 0.02258 pF, flat 0.02424 pF

* The views written with the inputs switching together, given through
  ``HANDOFF_LIB`` to the check of the fixed run on layout
  ``8a88d9a0cf2b55fc``, failed with the lines of section 5 at all three
  corners.

A timing view written by plain OpenSTA from the same session also failed
the comparison (setup at the inputs 170 ps off, early clock to output
45 ps off), because it leaves the derates out of its checks. The views
stay with the layout tool.

7. Not checked
==============

* No whole sign-off run of layout ``8a88d9a0cf2b55fc`` existed, so its
  SPEF files were not compared with sign-off's and the three SPEF checks
  failed.
* The GDS in ``build/pnr`` was older than the final DEF of layout
  ``8a88d9a0cf2b55fc``, and ``make -o gds`` copies it as it is, so the
  hand-off GDS of that run may belong to the layout before.
* The SPEF comparison covers one net in 50 and the port nets.
* The LVS netlist was not run through LVS, and the GDS was only copied.
* No SoC-level timing with the views was run. The abstract was read back in
  OpenROAD only.
* The reset inputs were not compared between the views and flat timing.

8. Constraints the SoC applies
==============================

The text below is for the integration notes. The timing views carry no
path between ``clk`` and ``ring_clk``, and no arc between the clocks'
ports. The block's own crossings are signed off at the block. Where the
SoC times the block flat (netlist and SPEF), or drives its ports from the
other clock, it applies the project's bounds between the two clocks. The
reset inputs keep their bounds of one receiving period less the block's
own share, which flat timing gave as 1.31 ns for ``rst_n`` and 0.41 ns for
``ring_rst_n`` at slow on layout ``767e0aa921a30cf6``. Here ``CORE`` and
``RING`` are the SoC's clocks at the block's ``clk`` and ``ring_clk``
pins, and ``sfdec`` is its instance. ::

    # Configuration and status crossings inside the block
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks CORE] -to [get_clocks RING]
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks RING] -to [get_clocks CORE]
    set_false_path -hold -from [get_clocks CORE] -to [get_clocks RING]
    set_false_path -hold -from [get_clocks RING] -to [get_clocks CORE]

    # Reset assertion up to the block's pins
    set_max_delay 7.39 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.59 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

Each SDC holds for its own corner only, because its port delays contain
the block's clock arrival there. The timing views are written without
``set_driving_cell`` and already contain the block's 5% derate in their
setup and hold values, so the SoC derates their arcs as cells and does not
derate their checks again.

9. Release 1.1
==============

The views were written and checked again on the release 1.1 layout (final
DEF SHA-256 d588026a47cb8f59) by ``make handoff`` in the release run
release_1_1, after its whole sign-off run. All 65 check lines printed PASS.
The netlist for LVS now holds 98,148 decap and fill cells, and the netlist
for timing none. The SPEF checks compared 1,039 of 47,200 nets with
sign-off's files, with no difference. The largest differences of the timing
views against flat timing are listed below.

===================================  =========  =========  =========
Check                                slow       typical    fast
===================================  =========  =========  =========
Liberty, setup at the inputs         0.4 ps     0.4 ps     0.5 ps
Liberty, hold at the inputs          0.3 ps     2.1 ps     1.0 ps
Liberty, clock to output, late       2.1 ps     1.8 ps     1.4 ps
Liberty, clock to output, early      1.9 ps     1.2 ps     0.8 ps
===================================  =========  =========  =========

The SDC of each mode and corner gave the slack of every port within 0.1 ps
of the project's constraints. The SoC constraints quoted above in this
record were derived on layout ``8a88d9a0cf2b55fc``; *Integration notes*,
section 7.7, gives those of release 1.1.


Correction. In sections 4 and 9, *the project's constraints* means the
project's SDC timed by the SDC check itself, in the same plain OpenSTA
session as the hand-off SDC, on the hand-off netlist and SPEF; it does not
mean sign-off's timing. Against sign-off the two differ: on the release 1.1
layout the check read worst hold 0.1931 ns for the hand-off SDC and 0.1932
ns for the project's SDC in shift at the fast corner, and sign-off 0.1966 ns.
The 3.5 ps come from the constraints' mean clock arrival, which leaves out
the instances of macro masters and can only find them in a session that has
read the abstracts. The plain OpenSTA session had none, counted the eight
banks' clock pins among the registers (5,647 clock pins against sign-off's
5,639), and so chose ``u_lane[1].u_chien.erasure[59]`` as the register
nearest the mean where sign-off chose ``u_bank[4].rd_data[11]``. The two
registers' mean arrivals lie 0.1 ps apart, their early arrivals 3.5 ps
(0.6265 against 0.6300 ns), and the input delays count from them, so every
input's hold read 3.5 ps less. The hand-off SDC of release 1.1 therefore
carries input and output delays that count from that other register. Since
release 1.2 the SDC is written and checked in plain OpenROAD with the kit's
LEFs read first (``flow/handoff_common.tcl``, ``read_netlist``); on the
release 1.1 layout the check of ``sfdec_shift_fast.sdc`` then read hold
0.1966 ns for both SDCs, as sign-off does. Section 10 gives release 1.2.

10. Release 1.2
===============

``make handoff`` ran in the release checkout of run release_1_2 (commit
b1b3d39, final DEF ``29076ca04b2f2bcb``) after its whole sign-off run, with
the SDC written and checked in plain OpenROAD with the kit's LEFs read. All
65 check lines printed PASS. The SPEF checks compared 941 of 42,347 nets
with sign-off's files, with no difference. The worst slacks that each
hand-off SDC gives, in the check's own session, are listed below against
sign-off's figures of the same run; they agree to 0.1 ps in every mode and
corner.

======  ===========================  ===========================  ============================  ============================
Corner  func setup, SDC / sign-off   func hold, SDC / sign-off    shift setup, SDC / sign-off   shift hold, SDC / sign-off
======  ===========================  ===========================  ============================  ============================
slow    1.1495 / 1.1495 ns           0.3012 / 0.3012 ns           13.4247 / 13.4247 ns          0.3145 / 0.3145 ns
typ     3.1577 / 3.1576 ns           0.1421 / 0.1421 ns           15.8657 / 15.8658 ns          0.1562 / 0.1562 ns
fast    3.6330 / 3.6330 ns           0.0653 / 0.0653 ns           17.2592 / 17.2592 ns          0.0683 / 0.0683 ns
======  ===========================  ===========================  ============================  ============================

The largest differences of the timing views against flat timing are listed
below.

===================================  =========  =========  =========
Check                                slow       typical    fast
===================================  =========  =========  =========
Liberty, setup at the inputs         0.4 ps     0.5 ps     0.5 ps
Liberty, hold at the inputs          0.6 ps     2.5 ps     1.1 ps
Liberty, clock to output, late       0.8 ps     2.1 ps     0.8 ps
Liberty, clock to output, early      0.5 ps     0.3 ps     0.5 ps
===================================  =========  =========  =========
