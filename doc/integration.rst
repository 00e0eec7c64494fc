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
parameter ``LANES`` is fixed at RTL freeze (2) and is not a choice at
integration. The ports and registers are specified in *sfdec interface*.

The outline is 1,942.08 × 1,387.26 µm. Unless a table or a sentence names
another run, the figures in sections 2 to 7 come from run release_1_3, the
release run of release 1.3 (*Release 1.3*, section 2). It ran ``make signoff
SIGNOFF_ARGS=--record`` and then ``make handoff`` in a clean checkout of
commit f6f2d3c with an empty build folder. It built the block, ran the
whole sign-off run and the project's own measurements on it, and then wrote
and checked the hand-off views of section 7. Its final DEF has the SHA-256
e411dc87e4e7a25d and its filled GDS 80d29a001a066d42 (first 16 digits).
The sign-off command ended SIGNOFF OPEN with 27 checks passed. As in
release 1.2, its DRC check stayed open on the kit's TopMetal2 density rule
TM2.c alone, which cannot be judged at block level because TopMetal2 is the
SoC's (section 6.1). Sign-off read the kit's cell Liberty at every corner,
the same views that the layout flow reads.

Release 1.3 keeps the RTL, outline, pin edges, banks, power grid, decap
filling and mode constraints of release 1.2. Synthesis now turns the load
enable of every group of two register bits or more into a clock gate of the
wrapper's cell, ``sg13g2_slgcp_1`` (*sfdec specification*, section 8.5).
It infers 897 gates besides the 16 of the RTL, and 4,771 of the 5,639
flip-flops (84.6%) now sit behind a gate. The 514 flip-flops of the
``ring_clk`` domain keep an ungated clock. The cells after synthesis fall
from 36,906 to 28,716, as the enable multiplexers go, and the cell area of
the layout is 660,599 µm². The clock tree runs through the gates, so the
clock latency and skew grew (section 2.1), and the power fell to about half
(section 6.4).

The layout flow keeps 0.02 ns of hold slack after routing. The clock tree
stage repairs hold in func and shift to 0.12 ns at the logic and 0.14 ns at
the bank inputs, and the global route stage to the same figures. These
margins are the kept slack plus the largest loss of each kind of endpoint
to the routed layout over the runs of the gated netlist before the release
(*Release 1.3*, section 5.2). In run release_1_3 the placement, clock tree
and global route stages added 2, 535 and 70 hold cells, 607 in all (run
release_1_2: 208), 9 of them before bank inputs. The ECO stage times the
routed layout on the sign-off extraction and had nothing to repair. On
this layout the spread between the layout tool and sign-off was up to
0.001 ns, within the aim. The project's hold margin check missed on one
bank pin, ``u_bank[7]`` ``A_ADDR[6]``, which lost 0.1203 ns from global
route against 0.12 ns allowed. The routed layout meets hold there with the
slacks listed below. The worst setup slack is 1.256 ns, in func at the slow
corner.

The worst hold slacks of run release_1_3 are listed below. In func the
worst endpoint is a bank address input, and in shift the stream register
behind ``m_axis_tuser[2]``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Fast corner
     - Typical corner
     - Slow corner
   * - func
     - 0.074 ns
     - 0.185 ns
     - 0.350 ns
   * - shift
     - 0.093 ns
     - 0.194 ns
     - 0.350 ns

In shift both resets are timed as inputs against ``clk``. There the
removal checks of the reset synchronizers hold by 0.206 ns from
``ring_rst_n`` at ``u_clkrst.u_ring_rst.stage2`` and by 0.119 ns from
``rst_n`` at ``u_clkrst.u_core_rst.stage1`` at the fast corner.

2 Clocks, resets and constraints
================================

2.1 Clocks
----------

The block has two clock ports, listed below with the constraints that it
was closed to. Both clocks have 0.26 ns of setup and 0.05 ns of hold
uncertainty, and every cell and net delay is derated by 0.95 (early) and
1.05 (late). The insertion delay is the mean clock arrival at the block's
registers in func at the slow, typical and fast corners in run release_1_3.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Port
     - Period
     - Insertion delay
     - Note
   * - ``clk``
     - 8.70 ns (115 MHz) in func, 40 ns (25 MHz) in shift
     - 1.801, 1.161, 0.785 ns
     - Also clocks the ring domain in shift
   * - ``ring_clk``
     - 40 ns (25 MHz) in func, asynchronous to ``clk``
     - 1.012, 0.634, 0.419 ns
     - Unused in shift

Since release 1.3 most registers on ``clk`` sit behind clock gates that
synthesis infers, one or two gates deep, each gate with a tree of its own
below it. The insertion delay of ``clk`` therefore grew from 1.561 ns in
run release_1_2 to 1.801 ns at the slow corner, and the skew between its
registers from 0.109 to 0.223 ns. The registers of ``ring_clk`` have no
gate. In shift the insertion delay of ``clk`` was 1.800, 1.161 and
0.786 ns. The port delays of section 4.1 count from the clock arrival at
the register nearest that mean, the register that sign-off also chooses
(section 7.6), so the block's insertion delay is already inside the
budgets. In run release_1_3 the clock reached every port register within
93 ps of the mean on ``clk`` and within 9 ps on ``ring_clk`` in func at the
slow corner, and within 113 ps on ``clk`` in shift.

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Both clocks must run while either reset is
asserted. The two resets may be asserted and released in any order. The
minimum lengths and what each reset clears are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Port
     - Minimum length
     - Clears
   * - ``rst_n``
     - 40 ``clk`` cycles (348 ns)
     - All core state, including the applied configuration, every lock,
       owned superframe and counter. ``vit_ready`` and ``m_axis_tvalid``
       are low from the assertion until the synchronized reset is
       released, two or three ``clk`` edges after ``rst_n`` rises.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (320 ns)
     - The ring node and the ring-side registers. The core keeps decoding
       with its applied configuration. The node ignores ``ring_in_*`` and
       keeps ``ring_out_valid`` low until two or three ``ring_clk`` edges
       after ``ring_rst_n`` rises.

A core reset clears the applied configuration, so the ring master must
apply the configuration again after every core reset. A core reset ends a
superframe on the stream without ``m_axis_tlast``, so the stream sink
should be reset together with the block or discard a superframe without
its last beat. After a ring reset the master must write the SUBCH and
LOCK_MISSES registers again before it applies. The reason for the lengths
is given in *sfdec specification*, section 8.2, and the outcome of each
reset at the ports in *sfdec interface*, section 8.

2.3 Timing exceptions
---------------------

The functional constraints hold the exceptions listed below and nothing
more. Each bound is counted without clock latency, and the worst slack is
that of run release_1_3 at the slow corner. In the same timing the bounds
between the clocks cover 88 endpoints from ``clk`` to ``ring_clk`` and 127
from ``ring_clk`` to ``clk`` (run release_1_2: 167 and 207). The data
inputs are the same 87 and 126, and the scan inputs fell from 80 and 81 to
one each way, since the chains are now stitched by clock group
(section 3.3).

.. list-table::
   :header-rows: 1
   :widths: 42 36 22

   * - Exception
     - Paths
     - Worst slack
   * - ``set_max_delay 8.70`` between ``clk`` and ``ring_clk`` in both
       directions, and ``set_false_path -hold`` between them
     - bundled configuration and status data, handshake requests and
       acknowledges
     - +7.56 ns
   * - ``set_max_delay 8.70`` from ``rst_n``, and ``set_false_path
       -hold`` from it
     - reset assertion into the core
     - +7.84 ns
   * - ``set_max_delay 40.0`` from ``ring_rst_n``, and ``set_false_path
       -hold`` from it
     - reset assertion into the ring domain
     - +38.84 ns

The worst path between the clocks runs from ``ring_clk`` to ``clk``, from
``u_regs.u_ring_side.u_apply_tx.bundle[122]`` straight to the data input of
``u_regs.u_core_side.u_apply_rx.data[122]``, and passes no cell. The worst
path from ``clk`` to ``ring_clk`` has a slack of 7.61 ns and runs from
``u_regs.u_core_side.u_status_tx.bundle[65]`` to its receiving register
through two cells. The path from ``ring_rst_n`` passes a hold delay cell,
``sg13g2_dlygate4sd3_1``, added for the removal check in shift (0.57 ns at
the slow corner in the hold timing of shift).

The bounds between the clocks keep the bundled data of both handshakes
ahead of the synchronized request, within one core period. They are paths
inside the block and are closed there. The timing views of the hand-off
carry no path between the two clocks (section 7.5), so a SoC that times the
block from the views carries nothing for them. A SoC that times the block
flat, from its netlist and parasitics, or that drives the block's ports
from the other clock, must apply these bounds to the instance as section
7.7 gives them. It must not cut the two clocks apart with a clock group or
a false path in both directions at the instance, because that drops the
bound that holds the bundled data.

The reset ports are asynchronous. The SoC carries its reset nets to them
the same way, as a delay bound without clock latency and with no hold
check, because the release is synchronized inside the block (section 7.7).
In shift the synchronizers are bypassed, and both resets are then timed as
ordinary inputs against ``clk`` (section 4.1).

In func the constraints set ``test_mode`` and ``scan_en`` to 0 by case
analysis, and in shift to 1. The SoC must hold the same values in its own
timing of each mode. No other false path is needed. Both ends of every scan
chain pass an AND gate with ``scan_en``, so in func the scan ports are
constant and carry no timing.

3 Modes and scan
================

3.1 Modes
---------

The block has two modes, listed below. No other combination of
``test_mode`` and ``scan_en`` is constrained, so a capture cycle with
``test_mode`` = 1 and ``scan_en`` = 0 is not covered by the block's timing.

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
``scan_out[i]``, stitched in the layout. Since release 1.3 the stitching
takes the registers behind one clock gate one after another and orders
these clock groups by placement, 907 groups in run release_1_3. The chain
lengths of run release_1_3 are listed below. They differ by one flip-flop,
0.11% of the longest chain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Flip-flops
   * - 0
     - 939
   * - 1 to 5
     - 940 each

All 5,639 flip-flops are in the chains, and every chain shifts on ``clk``
at 25 MHz. The ring domain shifts on ``clk`` through the test clock mux. A
synchronizer's first stage always shifts straight into its second stage.
Every clock gate, the 16 of the RTL and the 897 that synthesis infers, has
its test enable on ``scan_en`` and passes the clock while ``scan_en`` is
high, so every chain shifts. The bank memory
enables are held low during shift, so the banks are not covered by scan,
and their BIST ports are tied off. The project's scan shift simulation on
the routed netlist of run release_1_3 passed through every chain, with at
least 200 bits checked at each scan output.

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

In shift every port but ``clk`` is held to 20 ns in and out against
``clk``, the resets included. The SoC must meet these delays at its side of
the pins, including its wire to the pin.

4.2 Pins
--------

The 96 signal pins lie on three edges, as listed below from the final DEF
of run release_1_3. Each pin is a 0.72 × 0.20 µm rectangle at the edge,
its long side across the edge. The span is the range of the pin centres
along the edge, measured from the block's south-west corner. The north
edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 8 22

   * - Edge
     - Layer
     - Pins
     - Count
     - Span
   * - West
     - Metal3
     - ``clk``, ``rst_n``, ``vit_valid``, ``vit_data[7:0]``,
       ``vit_erasure``, ``vit_subch[2:0]``, ``vit_cif`` in, ``vit_ready``
       out
     - 17
     - y = 210.42 to 623.70 µm
   * - East
     - Metal3
     - ``m_axis_tready`` in, ``m_axis_tvalid``, ``m_axis_tdata[31:0]``,
       ``m_axis_tkeep[3:0]``, ``m_axis_tlast``, ``m_axis_tuser[3:0]`` out
     - 43
     - y = 498.54 to 716.94 µm
   * - South
     - Metal2
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_first``, ``ring_in_data[7:0]``, ``test_mode``,
       ``scan_en``, ``scan_in[5:0]`` in, ``ring_out_valid``,
       ``ring_out_first``, ``ring_out_data[7:0]``, ``scan_out[5:0]`` out
     - 36
     - x = 936.48 to 1,005.60 µm

The west pins lie between the two bank rows, the east pins between bank 3
and bank 7, and the south pins in the gap between banks 1 and 2. The
edges and layers of the pins and the south span are those of release 1.2.
The layout tool placed the west and east pins afresh on the gated netlist,
so their spans and order changed (run release_1_2: y = 288.54 to
496.02 µm and 511.14 to 713.58 µm). The supply
pins VDD and VSS are the block's TopMetal1 straps (section 6.2).

4.3 Register ring
-----------------

The block is one node of the SoC's register ring, on ``ring_clk``. A ring
packet is six bytes long: a header byte marked by ``ring_*_first`` with
write, served and hop count fields, an address byte and four data bytes.
The node forwards every byte exactly two ``ring_clk`` cycles later and
serves the packet whose hop count reaches 0 at it. A packet that returns to
the master with served = 0 had a hop count beyond the last node. The packet
fields and the register map are given in *sfdec interface*, sections 2
and 3. The master should start the first packet no earlier than the fourth
``ring_clk`` edge after ``ring_rst_n`` is released.

5 Floorplan
===========

The outline is 1.4:1, 1,942.08 × 1,387.26 µm, fixed at RTL freeze. Banks 0
to 3 lie along the south edge and banks 4 to 6 along the north edge, all
with their pins facing the band of logic between the rows, and bank 7
directly below the keep-out.

The north-east corner, from (1,456.80, 926.10) µm to the corner of the die,
is a keep-out for the SoC's process monitor. It measures 485.28 × 461.16 µm,
8.3% of the die, which is the twelfth of the outline that the
specification reserves. The block places no cell, wire or strap there. The
rows beside it end one site short of its edge, it carries routing blockages
on Metal1 to TopMetal1, and the TopMetal1 straps east of x = 1,451.8 µm stop
at y = 924.46 µm. The fill of section 6.1 stays out of it as well. The
project's keep-out check found no shape of the block inside the keep-out in
the filled GDS of run release_1_3. The SoC may place the monitor there and
route to it on any layer from the north or the east.

The abstract of the hand-off leaves the keep-out free on every layer. Its
outline is the die less the keep-out, so the SoC can place the monitor
there from the abstract as it is (section 7.3).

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

The density of TopMetal2 over the block is the SoC's, and the SoC lays its
straps and fill there. The kit's density deck measures TM2.c (25% minimum)
over the block's outline, so a sign-off run of the block alone cannot
judge it, and the DRC check of run release_1_3 stays open on that rule
alone. The TopMetal2 check of the project's measurements stands in. In run
release_1_3 it found no TopMetal2 shape of the block in the filled GDS.

The GDS carries metal fill on Metal1 to Metal5 and TopMetal1 and active
fill on Activ. The fill is drawn on the kit's filler datatype (22) directly
in the top cell ``sfdec``. No layer is filled inside the keep-out, over a
bank or within 1 µm of the die edge. Metal fill keeps its distance from
every shape of its own layer, so it touches no net. TopMetal2 gets no
fill. The densities over the die are listed below as the fill step counts
them on the layout of run release_1_3 (filled GDS SHA-256
80d29a001a066d42). The kit's density deck in the sign-off run gives the
same figures after fill.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Layer
     - Before fill
     - After fill
     - Kit's minimum
   * - Activ
     - 35.35%
     - 37.03%
     - 35% (AFil.g)
   * - Metal1
     - 37.20%
     - 38.66%
     - 35% (M1.j)
   * - Metal2
     - 13.53%
     - 40.45%
     - 35% (M2.j)
   * - Metal3
     - 16.14%
     - 41.52%
     - 35% (M3.j)
   * - Metal4
     - 14.94%
     - 41.90%
     - 35% (M4.j)
   * - Metal5
     - 9.09%
     - 41.49%
     - 35% (M5.j)
   * - TopMetal1
     - 14.41%
     - 35.02%
     - 25% (TM1.c)
   * - TopMetal2
     - 0%
     - 0%
     - 25% (TM2.c)

The decap cells of section 6.5 bring Activ above 35% before fill, and the
active fill adds the rest. In run release_1_3 the density deck marked no
window under AFil.g2, which asks for 25% of Activ in any 800 × 800 µm
area, and nothing under AFil.g. Every metal rule and TM1.c passed as well,
so TM2.c is the only density rule that the block does not meet.

The parasitics and timing views are extracted from the DEF, which holds no
fill, so the coupling of the wires to the fill is in no timing figure of
this document. The sign-off configuration names the filled GDS, so the DRC
and LVS checks of run release_1_3 read the GDS with fill, the same file that
the hand-off copies (section 7.1).

6.2 Power grid
--------------

The supply pins are VDD and VSS. The banks' array supply (VDDARRAY) is
connected to VDD inside the block. The block's TopMetal1 straps run north
to south over the whole height, except the ten VDD and ten VSS straps east
of x = 1,451.8 µm, which stop below the keep-out. The SoC feeds them from
its TopMetal2 grid through vias at their crossings, so every TopMetal1
strap must be crossed by at least one SoC strap of its own net. The grids
are given below in the block's coordinates, from the final DEF of run
release_1_3 for the block and from ``scripts/power_sources.py`` for the
SoC.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Grid
     - Width
     - Place
   * - Block, TopMetal1
     - 4.0 µm
     - Vertical. VSS at x = 17.4 µm and VDD at x = 42.6 µm, each net
       repeating every 50.4 µm (39 VSS and 38 VDD straps)
   * - SoC, TopMetal2
     - 10 µm (assumed)
     - Horizontal, one VDD and one VSS strap every 200 µm, VDD at
       y = 100 µm and VSS at y = 200 µm plus multiples of 200 µm

The VDD and VSS straps of the SoC are 100 µm apart, well clear of the 5 µm
of rule TM2.bR. The IR check feeds each crossing as a point, so the width
of the SoC's straps does not enter its figures. The target
``power-sources`` of ``scripts/measure.mk`` writes the feed points
(``signoff/sfdec_power.toml``) from the final DEF, and a SoC grid of
another pitch or offset is entered there. The sign-off run release_1_3 read
246 feed points on VDD and 214 on VSS from it.

6.3 IR drop
-----------

The specification's limit on the block's static IR drop is 2.5% per rail,
measured from the crossings of its TopMetal1 straps with the SoC grid. In
a hierarchy the drops of the levels add, so this 2.5% is the block's share
of the SoC's budget, and the SoC's own drop down to the crossings comes on
top. The drops of run release_1_3, at the workload power of section 6.4,
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Feed points
     - Drop
     - Worst place
   * - VDD
     - 246
     - 0.037% (0.440 mV)
     - ``clkbuf_leaf_99_clk`` at (468.6, 393.4) µm
   * - VSS
     - 214
     - 0.019% (0.229 mV)
     - ``clkbuf_leaf_0_clk`` at (898.3, 850.1) µm

The worst drop is therefore under a sixtieth of the block's 2.5% share
with the SoC grid above. The figure is an estimate, because the banks'
current comes from their compiler model (section 6.4).

6.4 Power
---------

The power of the block at the typical corner (1.20 V, 25 °C) in func, with
``clk`` at 8.70 ns and ``ring_clk`` at 40 ns, is given below for three
uses. The workload is the testbench's workload run as sign-off measures it
in run release_1_3. It lasted 934.6 µs and took 8.00 µJ. Idle and in use
come from the project's power measurement, ``make measure-power``, run from
commit 1d9452c on the layout of run release_1_3. It times the final
netlist with its sign-off extraction, on activity simulated from a stimulus
of its own. The stimulus resets the block, configures eight subchannels of
24, 2, 8, 16, 6, 4, 7 and 5 capacity units over the register ring, and
then runs with both clocks and with ``scan_en`` and ``test_mode`` low.

* Idle is 40,000 ``clk`` cycles (348 µs) with the link and the stream idle,
  after the configuration has settled.
* In use at 576 kbps is computed, not simulated. It is the power of a rest
  window of 40,000 cycles after traffic, plus the energy of five CIFs at the
  link's full rate, which hold one superframe of each of the eight
  subchannels, spread over the 120 ms that the five CIFs take on air.

The power of each group of cells is listed below in mW from run
release_1_3, for the SoC's power budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Workload
     - Idle
     - In use at 576 kbps
   * - Clock network
     - 4.381
     - 3.673
     - 3.674
   * - Registers
     - 3.341
     - 2.298
     - 2.303
   * - Combinational cells
     - 0.500
     - 0.077
     - 0.077
   * - Banks
     - 0.338
     - 0.002
     - 0.002
   * - Total
     - 8.561
     - 6.048
     - 6.057
   * - Leakage, included above
     - 0.074
     - 0.074
     - 0.074

The same measurement on the layout of run release_1_2 gives 17.31, 15.66
and 15.68 mW. With the clock gates of release 1.3 the workload power is
49.5% and the idle power 38.6% of release 1.2's, since a gated register's
clock pin toggles only in the cycles in which it loads. In use the block
idles in nearly every cycle, so the power in use is the rest power plus
0.005 mW for the work of a superframe.

The clock network takes 4.38 mW, 51.2% of the workload power, and 3.67 mW,
60.7% of the idle power. It is the tree from the root to the gates, which
runs in every cycle, and the trees below the gates while they are open. The
register ring is the largest unit, with 2.16 mW on the workload and
2.17 mW idle, and its 514 flip-flops on ``ring_clk`` have no gate.

The figures are estimates. The banks' power comes from the internal power
tables of their Liberty view, and the activity comes from runs without cell
delays, so glitch power is left out. The power measurement takes no
activity for the banks' read data pins (0.38% of the pins). Run on the
workload test, it gives 8.52 mW against sign-off's 8.56 mW, 0.5% less. The
direct simulation of 120 ms at 576 kbps (``make power-direct``) was not
run on this layout. On release 1.2's layout it gave 15.11 mW, 3.6 % under the
computed 15.68 mW, because the timer splits the clock energy of a register
that changes once in the long window over states that the library prices
lower (*Release 1.3*, section 4).

The decap cells of section 6.5 leak 64.3 µW, which is 86.9% of the block's
leakage of 73.9 µW, 0.75% of the workload power and 1.06% of the idle
power. This is the sum of the leakage over the ``sg13g2_decap_*`` cells in
sign-off's power report of each instance of run release_1_3, and the decap
report of section 6.5 gives the same 64.3 µW.

6.5 Decoupling capacitance
--------------------------

The rows are filled with decap cells before detailed routing, and plain
fill cells take the small gaps that remain. The final DEF of run
release_1_3 holds 77,821 sg13g2_decap_8 and 6,849 sg13g2_decap_4 cells
(1,038,096 µm²), and 7,474 sg13g2_fill_2 and 8,427 sg13g2_fill_1 cells. The
rows hold 3,008 more decap cells than in run release_1_2, because the
cells of the gated netlist take 35,271 µm² less area. The decap cells add
the capacitance between VDD and VSS and the leakage listed below, which the
SoC can count in the decoupling and the leakage of its power network.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Capacitance
     - Leakage
   * - slow, 1.08 V, 125 °C
     - 2.745 nF
     - 16.0 µW
   * - typical, 1.20 V, 25 °C
     - 2.883 nF
     - 64.3 µW
   * - fast, 1.32 V, −40 °C
     - 2.997 nF
     - 238.6 µW

The project's decap report of run release_1_3 gives these figures. The
capacitance comes from an AC analysis at 1 MHz of the kit's netlist of each
decap cell, at each corner's supply and temperature. That netlist does not
hold the N-well junction, so the capacitance is somewhat low. The leakage
comes from the kit's Liberty.

7 Reading the views
===================

7.1 Files
---------

``make handoff`` writes the views of the routed block from its final
database into ``build/handoff/views`` and checks each view against the
block. The files are listed below, with the counts of the views that
``make handoff`` wrote in run release_1_3 after its whole sign-off run, from
the layout whose final DEF has the SHA-256 e411dc87e4e7a25d.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``sfdec.gds``
     - Merged GDS of the routed block with fill, a copy of the flow's final
       GDS (SHA-256 80d29a001a066d42)
   * - ``sfdec.lef``
     - Abstract with 98 pins (96 signal pins, VDD and VSS) and obstructions
       over the outline less the keep-out
   * - ``sfdec_lvs.v``
     - Netlist for LVS, 136,103 instances with the decap cells (84,670), the
       fill cells (15,901) and the VDD and VSS connections of every cell
       and bank
   * - ``sfdec.v``
     - Netlist for timing, 35,532 instances without the decap and fill
       cells, with the tie cells (714) and the 913 clock gates. The layout
       has no antenna diode.
   * - ``sfdec_CORNER.lib``
     - Timing view of the functional mode at the corner
   * - ``sfdec_CORNER.spef``
     - Parasitics of the sign-off extraction at the corner
   * - ``sfdec_MODE_CORNER.sdc``
     - Constraints of ``func`` or ``shift`` at the corner, with numeric port
       delays

7.2 Corners
-----------

Each of the timing views, parasitics and constraints is written at the three
corners listed below. The kit has no bank view at −40 °C, so the fast corner
pairs the cells at −40 °C with the banks at −55 °C. The extraction has one
nominal model, and the slow and fast files scale its capacitance as sign-off
does.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Cells
     - Banks
     - Wire capacitance
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - nominal × 1.12
   * - typ
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
     - nominal
   * - fast
     - 1.32 V, −40 °C
     - 1.32 V, −55 °C
     - nominal × 0.88

Sign-off times setup and hold in both modes at all three corners, and
power at the typical corner.

7.3 Abstract
------------

The abstract keeps the pins of the layout, with their antenna figures. Its
OVERLAP polygon follows the outline less the north-east keep-out, from
(1,456.80, 926.10) µm to the corner of the die. Metal1 to Metal5 are
obstructed over the same area, except a gap of 0.24 µm around each signal
pin. TopMetal1 is obstructed except a gap of 1.64 µm around each VDD and VSS
strap, so the SoC reaches the straps from TopMetal2. Nothing is drawn on
TopVia2 or TopMetal2, and nothing inside the keep-out on any layer. The
supply pins are the TopMetal1 straps of section 6.2.

7.4 Parasitics
--------------

The three SPEF files come from one extraction of the final DEF, made as
sign-off makes it. It reads the kit's extraction rules with the cut
resistances of the kit's technology LEF (Cont 22 Ω, Via1 to Via4 20 Ω,
TopVia1 4 Ω and TopVia2 2.2 Ω). The files differ only in the ``*C_UNIT``
line, which is 1.12 PF at slow, 1 PF at typ and 0.88 PF at fast, so the SoC
reads the file of its corner and scales nothing again. In run release_1_3
the three files were equal, byte for byte below the ``*DATE`` line, to
sign-off's parasitics of that run.

7.5 Timing views
----------------

The timing views cover the functional mode. Each is written in a session of
its own corner, from the functional constraints of that corner without
``set_driving_cell``, so that no driver's delay is added to its arcs. The
session times every input of a gate on its own, as sign-off does. The
views already contain the block's 5% derate in their setup and hold values,
so the SoC derates their arcs like those of any cell and does not derate
their checks again.

The views carry no path between ``clk`` and ``ring_clk`` and no arc between
the two clocks' ports. They also carry no bound on ``rst_n`` and
``ring_rst_n``, because a ``set_max_delay -ignore_clock_latency`` cannot be
written into a view. Section 7.7 gives the constraints that the SoC applies
for both. The shift mode has no timing view. Its constraints serve flat
timing of the block from the netlist and parasitics.

7.6 Constraints
---------------

Each SDC is the project's constraints of one mode as the timer reads them on
the routed block at one corner. The project's constraints refer the port
delays to a register's clock pin. The hand-off SDC writes each delay as a
number instead, the budget of section 4.1 plus the reference register's
clock arrival at the inputs and the budget less that arrival at the
outputs, late for ``-max`` and early for ``-min``. A file therefore holds
for its own corner only.

The reference register is the one whose clock arrival lies nearest the mean
over the block's registers, as sign-off chooses it. Since release 1.2 the
SDC is written and checked in OpenROAD with the kit's LEFs read, so the
banks' clock pins no longer count among the registers and the reference is
sign-off's. In run release_1_1 the port delays counted from another register,
whose early arrival lay 3.5 ps earlier in shift at the fast corner, so the
hold at every input read 3.5 ps less than in sign-off (*Hand-off views read
back and checked*, the correction after section 9). In run release_1_3 each
hand-off SDC gave sign-off's worst setup and hold of its mode and corner to
0.1 ps. The arrivals on layout e411dc87e4e7a25d are listed below (late /
early), as the port delays of the SDC files of run release_1_3 hold them.
On ``clk`` they lie about 0.26 ns later at the slow corner than on layout
29076ca04b2f2bcb of run release_1_2, because the tree of ``clk`` now runs
through the clock gates, and the numeric port delays grow with them. On
``ring_clk`` they lie 0.08 ns earlier.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk``, func
     - ``ring_clk``, func
     - ``clk``, shift
   * - slow
     - 1.9172 / 1.6841 ns
     - 1.0798 / 0.9445 ns
     - 1.9205 / 1.6791 ns
   * - typ
     - 1.2388 / 1.0833 ns
     - 0.6792 / 0.5884 ns
     - 1.2425 / 1.0794 ns
   * - fast
     - 0.8402 / 0.7304 ns
     - 0.4500 / 0.3877 ns
     - 0.8419 / 0.7299 ns

7.7 Constraints that the SoC applies
------------------------------------

Where the SoC times the block flat, from its netlist and parasitics, or
drives the block's ports from the other clock, it applies the block's bounds
between the two clocks. The reset inputs keep their bound of one receiving
period less the block's own share. The shares are the receiving period less
the slack of the block's own bound at the slow corner in run release_1_3,
0.86 ns for ``rst_n`` (slack 7.844 ns) and 1.16 ns for ``ring_rst_n`` (slack
38.845 ns). The share of ``ring_rst_n`` includes a hold delay cell (section
2.3). The bounds are rounded down to 10 ps. The lines below state them,
where ``CORE`` and ``RING`` are the SoC's clocks at the block's ``clk`` and
``ring_clk`` pins and ``sfdec`` is the instance. ::

    # Configuration and status crossings inside the block
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks CORE] -to [get_clocks RING]
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks RING] -to [get_clocks CORE]
    set_false_path -hold -from [get_clocks CORE] -to [get_clocks RING]
    set_false_path -hold -from [get_clocks RING] -to [get_clocks CORE]

    # Reset assertion up to the block's pins
    set_max_delay 7.84 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 38.84 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

7.8 Checks of the views
-----------------------

Every ``make handoff`` checks each view as listed below. Each check prints
one PASS or FAIL line per item, and a check that stops without a verdict
fails. The flat timing of the block is plain OpenSTA, as sign-off runs it,
with the same constraints and parasitics as the view.

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - View
     - Compared with
     - Tolerance
   * - LEF
     - The final DEF: size, pin names, directions and uses, and the layer
       and rectangle of every signal and supply shape. No shape inside the
       keep-out or on TopMetal2, an OVERLAP area equal to the outline less
       the keep-out, and no obstruction over another or over a pin.
     - exact
   * - SPEF
     - Sign-off's files of the same layout, on every 50th net and every
       port net: total and ground capacitance, resistance and segments.
       Every loaded driver is annotated on the netlist.
     - 0.1% a net
   * - SDC
     - The project's constraints on the routed block: worst setup and hold,
       and the slack at every port. The file names no path, variable or
       sourced file and gives no message on reading.
     - 0.5 ps
   * - Liberty
     - Flat timing of the routed block: slack at every input (setup and
       hold) and output (late and early clock to output), and the
       capacitance of ``clk`` and ``ring_clk``. The reset inputs are left
       out, because a view cannot carry their bound.
     - 10 ps, and 2% of the capacitance

The Liberty tolerance is a fifth of the hold uncertainty, and it covers the
interpolation of the views' tables over slew and load. The largest
differences on layout e411dc87e4e7a25d in run release_1_3 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (largest difference)
     - slow
     - typ
     - fast
   * - SDC, port slack, func
     - 0.05 ps
     - 0.04 ps
     - 0.04 ps
   * - SDC, port slack, shift
     - 0.05 ps
     - 0.01 ps
     - 0.04 ps
   * - Liberty, setup at the inputs
     - 1.3 ps
     - 0.3 ps
     - 0.6 ps
   * - Liberty, hold at the inputs
     - 0.7 ps
     - 2.1 ps
     - 0.6 ps
   * - Liberty, clock to output, late
     - 1.9 ps
     - 1.7 ps
     - 1.2 ps
   * - Liberty, clock to output, early
     - 1.0 ps
     - 0.6 ps
     - 0.7 ps

Every check passed on that layout, with 65 PASS lines and no FAIL. The
SPEF checks compared 810 of the 35,777 nets at each corner with sign-off's
parasitics of the same run and found a worst difference of 0.0000%. The
clock pin capacitance of each view equals that of flat timing.

7.9 Not checked
---------------

The items below were not checked on the hand-off views of run release_1_3.

* The SPEF comparison covers one net in 50 and the port nets.
* The LVS netlist was not run through LVS. The GDS was only copied, and
  its SHA-256 equals that of the GDS that the sign-off DRC and LVS read.
* No SoC-level timing with the views was run, and the abstract was read
  back in OpenROAD only.
* The reset inputs were not compared between the views and flat timing.
* No timing figure includes the coupling of the wires to the fill, since
  the parasitics are extracted from the DEF.
