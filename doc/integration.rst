.. ============================================================================
.. integration.rst : notes for placing sfdec in the SoC
.. ============================================================================

===========================
sfdec integration notes
===========================

1 Block
=======

``sfdec`` is a hard block, placed and routed flat on IHP SG13G2, with eight
512x32 SRAM banks inside. Each car radio SoC carries one instance. It sits
behind the SoC's Viterbi decoder, sends corrected superframes to the audio
path on an AXI4-Stream, and is one node of the SoC's register ring. The
parameter ``LANES`` is fixed at RTL freeze (default 2) and is not a choice
at integration. The ports and registers are specified in *sfdec
interface*.

2 Clocks and resets
===================

The block needs the clocks and resets listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Port
     - Requirement
     - Note
   * - ``clk``
     - 115 MHz (8.70 ns) in func, 25 MHz (40 ns) in shift
     - Also clocks the ring domain in shift
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - Unused in shift
   * - ``rst_n``
     - Low for at least 40 ``clk`` cycles (348 ns)
     - Asserted asynchronously, released inside through a synchronizer
   * - ``ring_rst_n``
     - Low for at least 8 ``ring_clk`` cycles (320 ns)
     - Asserted asynchronously, released inside through a synchronizer

Both clocks must run while either reset is asserted. The two resets may be
asserted and released in any order. A core reset clears the applied
configuration, so the ring master must apply the configuration again after
every core reset. A core reset ends a superframe on the stream without
``m_axis_tlast``, so the stream sink should be reset together with the
block or discard a superframe without its last beat.

3 Modes and scan
================

3.1 Modes
---------

The block has two modes, listed below. No other combination of
``test_mode`` and ``scan_en`` is used.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 8.70 ns and ``ring_clk`` at 40 ns
   * - shift
     - 1
     - 1
     - ``clk`` at 40 ns, clocking every flip-flop

3.2 Entering and leaving shift
------------------------------

The test clock mux that moves the ring domain onto ``clk`` is a plain
multiplexer and can glitch when ``test_mode`` changes. The mode is
therefore changed with both resets asserted, in the steps below.

1. Assert ``rst_n`` and ``ring_rst_n``.
2. Set ``test_mode`` and ``scan_en`` to 1 and run ``clk`` at 40 ns.
3. Release both resets. In shift they act directly on the flip-flops and
   must stay high while the chains shift.
4. Shift.

To leave shift, assert both resets, set ``scan_en`` and ``test_mode`` to
0, run the func clocks, and release the resets after their minimum
lengths.

3.3 Scan chains
---------------

The block has full scan in six chains, one from each ``scan_in[i]`` to
``scan_out[i]``, with lengths within 5% of the longest. With about 15% of
31,000 cells being flip-flops, a chain holds about 780 flip-flops
(estimate). The lengths are recorded at RTL freeze. All chains shift on
``clk`` at 25 MHz. The clock gates pass the clock while ``scan_en`` is
high. The bank memory enables are held low during shift, so the banks are
not covered by scan, and their BIST ports are tied off. In func the scan
outputs carry no function.

4 Ports
=======

4.1 Budgets
-----------

The port budgets assume the SoC's share of each period listed below, with
minimum delays of zero. Every input is assumed to be driven by an
sg13g2_buf_2 and every output to drive 20 fF. The functional ports are
registered at the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 8 36 14 13 13

   * - Interface
     - Edge
     - Ports
     - Clock, mode
     - Input delay
     - Output delay
   * - Core clock
     - west
     - ``clk``, ``rst_n``
     -
     -
     -
   * - Viterbi link
     - west
     - ``vit_valid``, ``vit_data[7:0]``, ``vit_erasure``,
       ``vit_subch[2:0]``, ``vit_cif`` in, ``vit_ready`` out
     - ``clk``, func
     - 3.5 ns
     - 3.5 ns
   * - Stream
     - east
     - ``m_axis_tvalid``, ``m_axis_tdata[31:0]``, ``m_axis_tkeep[3:0]``,
       ``m_axis_tlast``, ``m_axis_tuser[3:0]`` out, ``m_axis_tready`` in
     - ``clk``, func
     - 3.9 ns
     - 3.9 ns
   * - Ring
     - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_first``, ``ring_in_data[7:0]`` in, ``ring_out_valid``,
       ``ring_out_first``, ``ring_out_data[7:0]`` out
     - ``ring_clk``, func
     - 20 ns
     - 20 ns
   * - Test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[5:0]`` in,
       ``scan_out[5:0]`` out
     - ``clk``, shift
     - 20 ns
     - 20 ns

In shift every port is held to 20 ns in and out against ``clk``. The SoC
must meet these delays at its side of the pins, including its wire to the
pin. The ring and test ports are on the south edge between banks 1 and 2,
in a gap of about 100 µm.

5 Floorplan
===========

The outline is 1.4:1, wider than high, at about 1,881 × 1,344 µm
(estimate). It is recomputed from the trial synthesis and fixed at RTL
freeze, and the figure here is then updated. The banks lie along the north
and south edges.

The north-east corner, one quarter of the width by one third of the
height (a twelfth of the outline, about 470 × 448 µm), is a keep-out for
the SoC's process monitor. The block places no cell, wire or strap there,
so the SoC may place the monitor and route to it from the north or the
east.

6 Layers and power
==================

6.1 Layers
----------

The block's layers are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Layer
     - Use
   * - Metal1 to Metal5
     - Signals of the block. Metal1 also carries the cell rails.
   * - Metal5
     - Power straps over the banks, which reach the banks' Metal4 supply
       pins
   * - TopMetal1
     - Power straps, which are the block's supply pins
   * - TopMetal2
     - The SoC's. The block has nothing on it, and the SoC may route over
       the whole block.

The SoC's TopMetal2 straps above the block follow the kit's rule TM2.bR.
Where a TopMetal2 line is wider than 5 µm and runs side by side with
another for over 50 µm, the two must keep 5 µm apart. This applies to
power straps and rings as well as signals.

6.2 Power
---------

The supply pins are VDD and VSS. The banks' array supply (VDDARRAY) is
connected to VDD inside the block. The block's TopMetal1 straps run north
to south over the whole height, except east of x = 1,456.8 µm where they
stop below the keep-out. The SoC feeds them from its TopMetal2 grid through
vias at their crossings, so every TopMetal1 strap must be crossed by at
least one SoC strap of its own net. The grids are given below in the
block's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Grid
     - Width
     - Place
   * - Block, TopMetal1
     - 4.0 µm
     - Vertical, 50.4 µm pitch from x = 12.6 µm, nets alternating, so each
       net repeats every 100.8 µm (38 VDD and 39 VSS straps)
   * - SoC, TopMetal2
     - 10 µm expected
     - Horizontal, one VDD and one VSS strap every 200 µm, VDD at
       y = 100 µm and VSS at y = 200 µm plus multiples of 200 µm

The VDD and VSS straps of the SoC are 100 µm apart, well clear of the 5 µm
of rule TM2.bR. The target ``power-sources`` of ``scripts/measure.mk``
writes the feed points of the sign-off IR check
(``signoff/sfdec_power.toml``) from the final DEF, and a SoC grid of
another pitch or offset is entered there.

The block is designed for a static IR drop of at most 2.5% per rail,
measured from the crossings of its TopMetal1 straps with the SoC grid. In a
hierarchy the drops of the levels add, so the SoC's own drop down to these
crossings comes on top of the block's. With the grid above, the rebuilt
layout of run handoff (*Hand-off views and power feed points*) gave the
drops below, at 17.22 mW of the sign-off workload.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Feed points
     - Drop
     - Worst place
   * - VDD
     - 246
     - 0.023% (0.271 mV)
     - ``_42707_`` at (1,671.95, 385.89) µm
   * - VSS
     - 214
     - 0.030% (0.358 mV)
     - ``clkbuf_leaf_0_clk`` at (940.08, 759.39) µm

7 Hand-off views
================

``make handoff`` builds the views listed below from the final database
into ``build/handoff/views``, in about a minute. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Content
   * - GDS
     - ``sfdec.gds``
     - Routed layout of the block, merged with the kit's cells and the
       banks
   * - LEF
     - ``sfdec.lef``
     - Abstract of 1,942.08 × 1,387.26 µm with 96 signal pins on Metal2
       and Metal3, VDD and VSS as their TopMetal1 straps, and obstructions
       on Metal1 to TopMetal1. Nothing is on TopMetal2.
   * - Liberty
     - ``sfdec_slow.lib``, ``sfdec_typ.lib``, ``sfdec_fast.lib``
     - Timing abstract of the block in the functional mode at the slow
       (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V,
       −40 °C) corners
   * - Netlist
     - ``sfdec.v``
     - Gate-level Verilog of the routed block, scan chains included
   * - SPEF
     - ``sfdec_slow.spef``, ``sfdec_typ.spef``, ``sfdec_fast.spef``
     - Parasitics extracted with the kit's OpenRCX rules
   * - SDC
     - ``sfdec_func.sdc``, ``sfdec_shift.sdc``
     - Constraints of each mode as the timer read them on the routed
       block, with the port delays referred to a register's clock pin

Each timing view is written in a session of its own and from the
functional constraints without ``set_driving_cell``, so that no driver
delay is folded into the arcs. The bounds between ``clk`` and
``ring_clk`` (``set_max_delay`` with ``-to``) are left out of the views,
so the views can be tighter than the block on paths between the two
clocks. The kit's extraction
rules hold one model, so the three SPEF files carry the same RC, and the
SoC applies its own RC corners.

The abstract carries the keep-out as obstructions on Metal1 to TopMetal1,
written from the block's routing blockages. Because the outline in the
abstract is a rectangle, a SoC flow that places the process monitor in the
keep-out must take that obstruction out of its copy of the abstract.

Every view was read back once in run handoff (*Hand-off views and power
feed points*), with the results below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Check
     - Result
   * - LEF
     - Read in OpenROAD, pins against the final DEF
     - 98 pins with the same names, directions and uses, VDD and VSS on
       TopMetal1
   * - Liberty
     - Read in OpenSTA, ports against the final DEF
     - 96 signal ports with their directions at every corner
   * - SPEF
     - Read in OpenROAD on the final DEF, one file a session
     - Every loaded driver annotated at every corner
