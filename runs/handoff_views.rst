.. =============================================================================
.. handoff_views.rst : hand-off views, each read back and checked
.. =============================================================================

=====================================
Hand-off views read back and checked
=====================================

1. Run
======

``make handoff`` writes the views of the routed block from the final
database and checks each one against the layout or against sign-off's own
files. The run recorded here (run handoff_views) used copies of the final
database, DEF, netlist and GDS of run full_pass_d, taken together with the
sign-off parasitics of that run, through ``HANDOFF_SOURCE`` and
``HANDOFF_SIGNOFF``. The whole target took 96 s with three sessions at a
time, and every check printed PASS. ::

    make -o gds handoff HANDOFF_SOURCE=build/handoff_work/snap \
      HANDOFF_SIGNOFF=build/handoff_work/snap/spef HANDOFF_ROOT=build/handoff_work/make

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

The views are written to ``build/handoff/views`` and are listed below.

=========================  ====================================================
File                       Content
=========================  ====================================================
``sfdec.gds``              Merged GDS of the routed block (copy of
                           ``10_final.gds``)
``sfdec.lef``              Abstract, with 98 pins and obstructions over the
                           outline less the keep-out
``sfdec_lvs.v``            Netlist for LVS, with the fill cells (94,226) and
                           the VDD and VSS connections of every cell and bank
``sfdec.v``                Netlist for timing, without fill cells, with the
                           tie cells (714) and antenna diodes (4)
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
0.88 PF at fast, as in sign-off's files. The extraction lines sit in
``flow/handoff.tcl`` for now.

Each SDC is the project's constraints as the timer read them on the routed
block at that corner. Every port delay is written as the budget plus the
reference register's clock arrival at the inputs, and the budget less that
arrival at the outputs, late for ``-max`` and early for ``-min``. The
arrivals taken are shown below.

=======  ===================  ===================  ===================
Corner   clk, func            ring_clk, func       clk, shift
=======  ===================  ===================  ===================
slow     1.5891 / 1.3886 ns   1.2522 / 1.0983 ns   1.5874 / 1.3934 ns
typ      1.0065 / 0.8787 ns   0.7896 / 0.6876 ns   1.0107 / 0.8768 ns
fast     0.6769 / 0.5828 ns   0.5286 / 0.4578 ns   0.6776 / 0.5853 ns
=======  ===================  ===================  ===================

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
     - Flat timing of the routed block with the same constraints and
       parasitics: slack at every input (setup, hold) and output (late and
       early clock to output), and the capacitance of ``clk`` and
       ``ring_clk``.
     - 10 ps, and 2% of the capacitance

The Liberty tolerance is a fifth of the hold uncertainty. The views hold
their checks and arcs as tables over slew and load, and the residue of
interpolating them grows with the corner's delays. Both sides keep the 5%
derates, because the views fold the block's derate into their setup and
hold values while the SoC derates their arcs like any cell. The inputs
``rst_n`` and ``ring_rst_n`` are left out of the comparison, since their
bound (``set_max_delay -ignore_clock_latency``) cannot be carried by a
view.

4. Results
==========

Lines from the abstract and parasitics checks of run handoff_views. ::

    PASS  abstract signal pins: 96 shapes with the DEF's layer and rectangle
    PASS  abstract VDD: 38 shapes on {TopMetal1}, as the DEF's VDD pin
    PASS  abstract keep-out (1456.80 926.10) to (1942.08 1387.26): 0 obstructions or pin shapes inside
    PASS  abstract outline: OVERLAP of 2 boxes, 2470378.2 um2, die less the keep-out 2470378.2 um2
    PASS  abstract TopMetal1: 90 obstruction boxes over 71.31% of the outline, 77 pin shapes clear of them
    PASS  sfdec_slow.spef against sign-off's: 42388 and 42388 nets, 942 compared (every 50th
          and the ports), 0 missing, worst difference 0.0000%

The files below the ``*DATE`` line were byte for byte equal to sign-off's
at all three corners. The largest differences of the other checks are
listed below.

===================================  =========  =========  =========
Item (largest difference)            slow       typ        fast
===================================  =========  =========  =========
SDC, port slack, func                0.0 ps     0.0 ps     0.1 ps
SDC, port slack, shift               0.0 ps     0.0 ps     0.0 ps
Liberty, setup at the inputs         0.8 ps     0.4 ps     0.5 ps
Liberty, hold at the inputs          8.6 ps     4.5 ps     2.4 ps
Liberty, clock to output, late       1.4 ps     1.8 ps     1.0 ps
Liberty, clock to output, early      0.9 ps     0.8 ps     0.6 ps
Liberty, clk capacitance (pF)        0.02258    0.02324    0.02424
===================================  =========  =========  =========

Every hold difference leaves the view's slack smaller than the flat one
(``vit_subch[2]`` at slow, 1.028 against 1.037 ns). The worst slacks of
the hand-off SDC equalled those of the project's SDC, as shown below.

======  ================  ================  ================  ================
Corner  func setup        func hold         shift setup       shift hold
======  ================  ================  ================  ================
slow    0.9219 ns         0.3189 ns         12.2124 ns        0.0968 ns
typ     3.1071 ns         0.1516 ns         15.1210 ns        0.0193 ns
fast    3.6009 ns         0.0653 ns         16.7855 ns        -0.0170 ns
======  ================  ================  ================  ================

These figures are read with the kit's cell Liberty, while the sign-off of
run full_pass_d read the flow platform's older copy of it and reported
+0.012 ns of hold in shift at fast. With the kit's view, the removal
check of ``u_clkrst.u_ring_rst.stage2`` from ``ring_rst_n`` misses by
17 ps in shift at fast. Read with the platform's copy, the same session
gave +0.0118 ns.

5. Checks seen to fail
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

A timing view written by plain OpenSTA from the same session also failed
the comparison (setup at the inputs 170 ps off, early clock to output
45 ps off), because it leaves the derates out of its checks. The views
stay with the layout tool.

6. Not checked
==============

* ``make handoff`` was not run on ``build/pnr`` itself, which the ECO stage
  was rewriting at the time, so the figures above are of full_pass_d.
* The SPEF comparison covers one net in 50 and the port nets.
* The LVS netlist was not run through LVS, and the GDS was only copied.
* No SoC-level timing with the views was run. The abstract was read back in
  OpenROAD only.
* The reset inputs were not compared between the views and flat timing.

7. Constraints the SoC applies
==============================

The text below is for the integration notes. The timing views carry no
path between ``clk`` and ``ring_clk``, and no arc between the clocks'
ports. The block's own crossings are signed off at the block. Where the
SoC times the block flat (netlist and SPEF), or drives its ports from the
other clock, it applies the project's bounds between the two clocks. The
reset inputs keep their bounds of one receiving period less the block's
own share, which flat timing gave as 1.31 ns for ``rst_n`` and 0.41 ns for
``ring_rst_n`` at slow. Here ``CORE`` and ``RING`` are the SoC's clocks at
the block's ``clk`` and ``ring_clk`` pins, and ``sfdec`` is its instance. ::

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
