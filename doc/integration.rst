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
another run, the figures in sections 2 to 7 come from run release_1_5b, the
release run of release 1.5. It ran ``make signoff SIGNOFF_ARGS=--record``
and then ``make handoff`` in a clean checkout of commit 7da2e93 with an
empty build folder. It built the block, ran the whole sign-off run and the
project's own measurements on it, and then wrote and checked the hand-off
views of section 7. Its final DEF has the SHA-256 0e9544ca32d8adc7 and its
filled GDS f851c75f5588328e (first 16 digits). The sign-off command ended
SIGNOFF OPEN with 27 checks passed. As in releases 1.2 to 1.4, its DRC
check stayed open on the kit's TopMetal2 density rule TM2.c alone, which
cannot be judged at block level because TopMetal2 is the SoC's
(section 6.1). Sign-off read the kit's cell Liberty at every corner, the
same views that the layout flow reads. Of the project's own measurements,
``make measure`` failed three: the RC correlation, as in every release, the
hold margin check on its aim (below), and the spread of the ECO stage's
timing against sign-off (section 2.1). The others passed.

Release 1.6 is the layout of release 1.5 with one metal-only change, which
sets bits 7:0 of the ID register to 0x01. Release 1.7 is a new layout on
all layers, whose ID reads 0x5FDEC110 with bits 7:0 split into an
all-layer and a metal revision. Section 8 gives what each of the two
changes for the SoC. Sections 2 to 7 give the figures of release 1.5's
layout where they name no release; section 8 gives those of release 1.7
that the SoC needs again (reset bounds, port references, clock arrival).

Release 1.5 changes the RTL in one place. The ``ring_clk`` domain is gated
by eight gates of the clock gate wrapper (*sfdec specification*, section
8.5), which gate 505 of its 516 flip-flops. The other 11 keep the free
clock. No port changed. With the gates of the bank ports and lane stages, the RTL
holds 24 gates. Synthesis turns the load enable of every group of two
register bits or more on ``clk`` into a clock gate of the wrapper's cell,
``sg13g2_slgcp_1``. In run release_1_5b it inferred 896 gates for 4,731
bits, and 5,272 of the 5,639 flip-flops (93.5%) sit behind a gate. The
scan stage joins the inferred gates of one enable, clock and test enable
into one, so 233 inferred gates stay, 257 gates in all. The outline, pins,
banks, power grid, decap filling and port budgets are those of release
1.4. The layout changes from release 1.4 in the points below.

* The tree builder gives each joined gate's registers a subtree below it,
  and the tree is no longer evened out after it is built (section 2.1).
* The constraints of both modes carry a clock-path slew limit of 205 ps. A
  tree net that spans over 1,300 µm gets a second driver, and the ECO sizes
  up a tree buffer whose loads read over the limit less 5 ps (section 2.1).
* The clock latency table that placement reads names the netlist that it
  was made from by its digest, and placement stops on another.
* The rows carry 21 sets of spare cells, 357 cells in all, by the rule of
  *sfdec specification*, section 10.6 (release 1.4: 23 sets, 391 cells).
* The bounds that the SoC applies to the reset inputs change
  (sections 4.3 and 7.7).

The power measurement changed as well. It reads a run-time copy of the
kit's library in which an input pin's internal power without a condition
applies only where no condition holds (*sfdec specification*, section 8.7),
and release 1.4's figures are corrected on it (section 6.4).

The cell area of the layout of run release_1_5b is 647,048 µm² (run
release_1_4: 675,182 µm²), of which the spare cells take 5,258 µm².

The layout flow keeps 0.02 ns of hold slack after routing. The global route
stage repairs hold in func and shift to 0.08 ns at the logic and 0.13 ns at
the bank inputs, the margins of release 1.4, and no earlier stage repairs
hold to a margin. These margins are the kept slack plus the largest loss of
each kind of endpoint to the routed layout over three runs of release 1.4's
tree (*sfdec layout flow and technology set-up*, section 7.2). In run
release_1_5b the setup repair of the placement stage added 4 hold cells, the
clock tree stage none, and the global route stage 369, 373 in all (run
release_1_4: 342), 7 of them driving bank inputs. The ECO stage times the
routed layout on the sign-off extraction. It found no setup or hold
violation and changed one cell: the clock buffer ``clkbuf_1_0__f_clk``,
whose loads read 204.5 ps of slew on that extraction, over the clock-path
limit less 5 ps, became a ``sg13g2_buf_16``. The worst setup slack of run
release_1_5b is 1.029 ns, in func at the slow corner, from the read data of
bank 4 to ``u_bank[4].rd_data[14]``.

The largest loss of hold slack from global route to the routed layout was
0.033 ns at the logic and 0.073 ns at a bank input, against 0.06 and 0.11 ns
allowed. The project's hold margin check still failed, on its aim. The
layout tool read no endpoint more than 0.001 ns better than sign-off, but
the ECO's view after the resize and the routed result differed by up to
0.021 ns over the 3,073 endpoints whose hold slack the resize raised,
0.022 ns together against an aim of 0.02 ns. The hold slacks listed below are sign-off's own
and are positive at every endpoint.

The specification's targets for the tree of release 1.5 are met but two
(*sfdec specification*, section 8.6). In run release_1_5b the skew in func
at the typical corner is 0.1503 ns against at most 0.15 ns, a miss of
0.3 ps, and the hold margin check failed as above. The hold cells number
373 against at most 400, and every pin of the tree keeps within the
clock-path slew limit at every corner in both modes (section 2.1). The
workload power at the typical corner is 5.558 mW and the idle power
3.497 mW on the corrected measurement, against at most 6.82 and 4.63 mW
(section 6.4).

The worst hold slacks of run release_1_5b are listed below. In func the
worst endpoint is the lane register ``u_lane[1].u_syndrome.subch[2]``,
which loads from the job queue, at the fast corner, and a bank data input,
``A_DIN[16]`` of bank 7, at the typical and slow corners. In shift it is
the ring's input register ``u_ring.arrive_first`` from the port
``ring_in_first`` at the fast corner, and the lane register
``u_lane[0].u_chien.erasure_count[0]``, which loads from the key equation
stage, at the typical and slow corners.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Fast corner
     - Typical corner
     - Slow corner
   * - func
     - 0.064 ns
     - 0.129 ns
     - 0.261 ns
   * - shift
     - 0.063 ns
     - 0.152 ns
     - 0.290 ns

In shift both resets are timed as inputs against ``clk``. There the
removal checks of the reset synchronizers hold by 0.112 ns from
``ring_rst_n`` at ``u_clkrst.u_ring_rst.stage2`` and by 0.097 ns from
``rst_n`` at ``u_clkrst.u_core_rst.stage1`` at the fast corner.

2 Clocks, resets and constraints
================================

2.1 Clocks
----------

The block has two clock ports, listed below with the constraints that it
was closed to. Both clocks have 0.26 ns of setup and 0.05 ns of hold
uncertainty, and every cell and net delay is derated by 0.95 (early) and
1.05 (late). The insertion delay is the mean clock arrival at the block's
registers in func at the slow, typical and fast corners in run
release_1_5b.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Port
     - Period
     - Insertion delay
     - Note
   * - ``clk``
     - 8.70 ns (115 MHz) in func, 40 ns (25 MHz) in shift
     - 1.960, 1.259, 0.846 ns
     - Also clocks the ring domain in shift
   * - ``ring_clk``
     - 40 ns (25 MHz) in func, asynchronous to ``clk``
     - 1.328, 0.839, 0.556 ns
     - Unused in shift

Most registers on ``clk`` sit behind clock gates that synthesis infers,
one or two gates deep. Since release 1.5 the gates of one enable are one
gate, and the tree builder gives the registers of each such gate a subtree
below it (*sfdec specification*, sections 8.5 and 8.6). A gate whose gated
clock reaches six registers or fewer, lying within a leaf's span, drives
them itself as a leaf of the tree, 73 gates in run release_1_5b. The tree
is built to a skew bound of 0.10 ns, and since release 1.5 no pass evens it
out afterwards. The registers of ``ring_clk`` sit behind the eight gates of the
RTL since release 1.5, all but the 11 that keep the free clock. The skew
in func, the spread of the clock arrivals over the registers of each clock
at sign-off, is listed below, with that of run release_1_4 for comparison.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk``, release_1_5b
     - ``clk``, release_1_4
     - ``ring_clk``, release_1_5b
     - ``ring_clk``, release_1_4
   * - slow
     - 0.215 ns
     - 0.221 ns
     - 0.154 ns
     - 0.054 ns
   * - typ
     - 0.1503 ns
     - 0.148 ns
     - 0.106 ns
     - 0.034 ns
   * - fast
     - 0.122 ns
     - 0.114 ns
     - 0.080 ns
     - 0.022 ns

At the typical corner the earliest register of ``clk`` is the reader's
``u_reader.pack_count[0]``, an ungated register on the trunk, and the latest
``u_lane[1].u_keyeq.syndrome_copy[24]`` in the branch of the key equation
stage. The skew of ``ring_clk`` rose with the gates in its tree. The
insertion delay of ``clk`` at the slow corner is 1.960 ns (run release_1_4:
1.882 ns). In shift the insertion delay of ``clk`` was 1.959, 1.259 and
0.847 ns.

The largest clock slew at a register's clock pin was 118.7 ps at the typical
corner in both modes, against sign-off's limit of 150 ps. The constraints of
both modes carry that limit to the slow corner as a clock-path slew limit of
205 ps, which applies at every corner (*sfdec specification*, section 8.5).
The project's clock slew measurement reads every pin of the tree (buffers,
gates, the test clock mux and the clock pins of registers and banks) at each
corner in both modes, 9,910 pins in func and 9,907 in shift. In run
release_1_5b the largest slews were those listed below, and no pin was over
the limit. The 42 clock pins of the spare flip-flops are tied low and were
not measured (section 7.9).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow corner
     - Typical corner
     - Fast corner
   * - func
     - 182.8 ps
     - 118.7 ps
     - 100.5 ps
   * - shift
     - 182.8 ps
     - 118.7 ps
     - 100.5 ps

The tree builder does not hold its upper levels to the limit. A tree net
that spans over 1,300 µm therefore gets a second driver at the clock tree
stage, one net of 1,433 µm in run release_1_5b, and the ECO sizes up a tree
buffer whose loads read over the limit less 5 ps on the sign-off
extraction, one buffer in that run (section 1).

The port delays of section 4.1 count from the clock arrival at the
register nearest the mean of its clock, the register that sign-off also
chooses (section 7.6), so the block's insertion delay is already inside
the budgets. The layout stages read the port delays as sign-off does, each
mode at each corner with that scene alone in view, and behind the tree
each delay is set as a number from the reference register's late or early
arrival (*sfdec layout flow and technology set-up*, section 7.5). In run
release_1_5b the final stage read every port path and the 1,000 worst
endpoints of each mode, corner and side within 0.0037 ns of sign-off,
against a bound of 0.005 ns (``make measure-session-spread``). The ECO
stage's timing after its resize read up to 0.0089 ns from sign-off, so that
measurement failed. The clock reached every port register within 100 ps of
the mean on ``clk`` and within 29 ps on ``ring_clk`` in func at the slow
corner, and within 142 ps on ``clk`` in shift.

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
that of run release_1_5b at the slow corner. In the same timing the bounds
between the clocks cover 91 endpoints from ``clk`` to ``ring_clk`` and 131
from ``ring_clk`` to ``clk`` (run release_1_4: 88 and 127). They are 87 and
126 data inputs, as in release 1.4, and 4 and 5 scan inputs. The chains are
stitched by clock group (section 3.3), and since release 1.5 the registers
of the ring domain lie in several clock groups, one for each of its gates,
so the chains pass between the two clocks more often.

.. list-table::
   :header-rows: 1
   :widths: 42 36 22

   * - Exception
     - Paths
     - Worst slack
   * - ``set_max_delay 8.70`` between ``clk`` and ``ring_clk`` in both
       directions, and ``set_false_path -hold`` between them
     - bundled configuration and status data, handshake requests and
       acknowledges, scan links between the clocks
     - +7.06 ns
   * - ``set_max_delay 8.70`` from ``rst_n``, and ``set_false_path
       -hold`` from it
     - reset assertion into the core
     - +7.83 ns
   * - ``set_max_delay 40.0`` from ``ring_rst_n``, and ``set_false_path
       -hold`` from it
     - reset assertion into the ring domain
     - +39.14 ns

The worst path between the clocks is a scan link from ``ring_clk`` to
``clk``, from the ring's input register ``u_ring.arrive_first`` to the scan
input of ``u_bank[3].rd_data[26]``. The worst data path from ``ring_clk``
to ``clk`` has a slack of 7.70 ns and runs from
``u_regs.u_ring_side.u_apply_tx.bundle[75]`` straight to the data input of
``u_regs.u_core_side.u_apply_rx.data[75]``, passing no cell. The worst data
path from ``clk`` to ``ring_clk`` has a slack of 7.63 ns and runs from
``u_regs.u_core_side.u_status_tx.bundle[14]`` to its receiving register
through two cells. The hold delay cell that release 1.4 had on the path
from ``ring_rst_n`` is gone. The path now passes a delay cell,
``sg13g2_dlygate4sd1_1``, which the layout's repair placed as a buffer
(0.30 ns at the slow corner), and two buffers (section 4.3).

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
these clock groups by placement, 251 groups in run release_1_5b (run
release_1_4: 907, before the gates of one enable were joined). The chain
lengths of run release_1_5b are listed below. They differ by one
flip-flop, 0.11% of the longest chain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Flip-flops
   * - 0
     - 939
   * - 1 to 5
     - 940 each

All 5,639 flip-flops of the design are in the chains, and every chain
shifts on ``clk`` at 25 MHz. The 42 spare flip-flops of section 7.9 are in
no chain until a change takes them into use. The ring domain shifts on
``clk`` through the test clock mux. A synchronizer's first stage always
shifts straight into its second stage. Every clock gate, the 24 of the RTL
and the 233 inferred gates that stay after the join, has its test enable
on ``scan_en`` and passes the clock while ``scan_en`` is high, so every
chain shifts. The bank memory enables are held low during shift, so the
banks are not covered by scan, and their BIST ports are tied off. The
project's scan shift simulation on the routed netlist of run release_1_5b
passed through every chain, with at least 200 bits checked at each scan
output.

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

Inside the block each delay counts from the clock arrival at one reference
register of its clock, the register whose arrival lies nearest the mean
over the clock's registers in that mode and corner (section 2.1). In run
release_1_5b it is ``u_lane[0].u_chien.erasure[70]`` for ``clk`` and
``u_ring.read_data[1]`` for ``ring_clk`` in func at the slow corner, and
section 7.6 lists the others.

4.2 Pins
--------

The 96 signal pins lie on three edges, as listed below from the final DEF
of run release_1_5b. Each pin is a 0.72 × 0.20 µm rectangle at the edge,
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
     - y = 288.54 to 496.02 µm
   * - East
     - Metal3
     - ``m_axis_tready`` in, ``m_axis_tvalid``, ``m_axis_tdata[31:0]``,
       ``m_axis_tkeep[3:0]``, ``m_axis_tlast``, ``m_axis_tuser[3:0]`` out
     - 43
     - y = 511.14 to 713.58 µm
   * - South
     - Metal2
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_first``, ``ring_in_data[7:0]``, ``test_mode``,
       ``scan_en``, ``scan_in[5:0]`` in, ``ring_out_valid``,
       ``ring_out_first``, ``ring_out_data[7:0]``, ``scan_out[5:0]`` out
     - 36
     - x = 936.48 to 1,005.60 µm

The west pins lie between the two bank rows, the east pins between bank 3
and bank 7, and the south pins in the gap between banks 1 and 2. Since
release 1.4 the floorplan places every signal pin from a table of
release 1.2's final DEF (``flow/tech/pins.csv``), so releases 1.0 to 1.2,
1.4 and 1.5 share one pin map. In run release_1_5b all 96 signal pins have
the place, layer, size and edge of run release_1_2, and the hand-off check
compares the abstract's pins with the table (section 7.8). The supply pins
VDD and VSS are the block's TopMetal1 straps (section 6.2).

4.3 Interface changes
---------------------

From release 1.4 on a signal pin moves only for a reason that a report of
the layout gives, and every move is listed here as an interface change.
Release 1.5 moves no pin and adds or removes no port. The final DEF of run
release_1_5b places all 98 pins exactly as that of run release_1_4, and
the hand-off check of run release_1_5b found every signal pin of the
abstract at the place, layer, size, edge and direction of release 1.2's
pin table (section 7.8). The pins of releases 1.4 and 1.5 are listed below
against the earlier pin maps, from the final DEFs of runs release_1_2,
release_1_3, release_1_4 and release_1_5b. A move is measured along the
pin's edge, and no pin changed its edge, layer, size or direction.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Against
     - Pins moved
     - Moves
   * - Release 1.4
     - none
     - Every pin of release 1.5 keeps its place.
   * - Release 1.2 (and 1.0, 1.1)
     - none
     - Every pin keeps its place.
   * - Release 1.3
     - 95 of 96
     - Every pin returns to release 1.2's place but ``m_axis_tdata[26]``,
       which did not move in release 1.3. The 17 west pins move by up to
       245.28 µm (median 178.92 µm), 42 of the 43 east pins by up to
       91.56 µm (median 19.32 µm), and the 36 south pins by up to 63.36 µm
       (median 51.84 µm).

Release 1.3's pin places are withdrawn. A SoC that planned with the
abstract of release 1.3 takes the pins of release 1.5 from its abstract
(section 7.3).

A timing requirement at a port belongs to the interface as much as the
pin. Releases 1.4 and 1.5 each changed the bounds that the SoC applies to
the reset inputs (section 7.7), as listed below. Each bound is the
receiving period less the block's own share of the reset's path, from the
pin through the port buffers and delay cells to the synchronizers' clears,
at the slow corner, rounded down to 10 ps, and it follows the layout. The
figures come from the final layouts of runs release_1_3, release_1_4 and
release_1_5b with their sign-off parasitics. The bounds of release 1.5 are
recomputed from sign-off's timing of func at the slow corner in run
release_1_5b, where the bound from ``rst_n`` holds by 7.830 ns and that
from ``ring_rst_n`` by 39.138 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Port
     - Release 1.3
     - Release 1.4
     - Release 1.5
     - Change for the SoC
   * - ``rst_n``
     - 7.84 ns
     - 7.75 ns
     - 7.83 ns
     - 0.09 ns tighter in release 1.4, 0.08 ns looser in release 1.5
   * - ``ring_rst_n``
     - 38.84 ns
     - 38.94 ns
     - 39.13 ns
     - 0.10 ns looser in release 1.4, 0.19 ns looser in release 1.5

In release 1.4 ``rst_n`` returned to release 1.2's place, from which its
wire to the core reset synchronizer is longer: the pin drives 21 fF in
place of 8 fF, and the path passes four buffers in 0.747 ns in place of
0.638 ns. The path from ``ring_rst_n`` lost the buffer ahead of its hold
delay cell and takes 0.842 ns in place of 0.946 ns.

In release 1.5 the pins stay where they were, and the cause is the buffering
that the layout's repair put on both reset nets of the new layout. The pin
``rst_n`` drives 23 fF in place of 21 fF, and its path to the core reset
synchronizer passes three buffers in 0.644 ns in place of four in 0.747 ns.
The pin ``ring_rst_n`` drives 3 fF in place of 17 fF, into a delay cell
``sg13g2_dlygate4sd1_1`` and two buffers, and the path takes 0.643 ns in
place of 0.842 ns through the hold delay cell ``sg13g2_dlygate4sd3_1`` and a
buffer. With the recovery times of the synchronizers the shares, rounded up
to 10 ps, fall from 0.95 to 0.87 ns for ``rst_n`` and from 1.06 to 0.87 ns
for ``ring_rst_n``, so both bounds are looser. A SoC that meets release
1.4's bounds meets those of release 1.5.

Release 1.6 moves no pin and adds or removes no port. Its sign-off holds
the pins, their order and the ports to the final DEF of release 1.5. Its
interface change is the value of the ID register, whose bits 7:0 read 0x01
in place of 0x00 (section 8). The change touches no net of the reset
inputs or a cell on their paths, so the bounds of release 1.5 stay. They
were not computed again for release 1.6.

Release 1.7 adds or removes no port, and its floorplan places all 96
signal pins from the pin table of section 4.2, so every pin keeps its
place. Its interface change for the SoC's software is the ID register,
which reads 0x5FDEC110 in place of 0x5FDEC101 (*sfdec interface*,
section 3.1). Bits 7:0 no longer form one layout revision. Bits 7:4 give
the all-layer revision, 0x1 in release 1.7, and bits 3:0 the metal
revision, 0x0 in release 1.7 and raised by one by each later metal-only
change. Software that compared bits 7:0 with a layout revision reads the
two fields instead. The bounds on the reset inputs follow the layout, so
they were computed again from the layout of release 1.7 (section 8.5):
7.75 ns for ``rst_n`` and 39.32 ns for ``ring_rst_n``, against release
1.5's 7.83 and 39.13 ns.

4.4 Register ring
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
the filled GDS of run release_1_5b. The SoC may place the monitor there and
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
judge it, and the DRC check of run release_1_5b stays open on that rule
alone. The TopMetal2 check of the project's measurements stands in. In run
release_1_5b it found no TopMetal2 shape of the block in the filled GDS.

The GDS carries metal fill on Metal1 to Metal5 and TopMetal1 and active
fill on Activ. The fill is drawn on the kit's filler datatype (22) directly
in the top cell ``sfdec``. No layer is filled inside the keep-out, over a
bank or within 1 µm of the die edge. Metal fill keeps its distance from
every shape of its own layer, so it touches no net. TopMetal2 gets no
fill. The densities over the die are listed below as the fill step counts
them on the layout of run release_1_5b (filled GDS SHA-256
f851c75f5588328e). The kit's density deck in the sign-off run gives the
same figures after fill.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Layer
     - Before fill
     - After fill
     - Kit's minimum
   * - Activ
     - 35.39%
     - 37.06%
     - 35% (AFil.g)
   * - Metal1
     - 37.24%
     - 38.69%
     - 35% (M1.j)
   * - Metal2
     - 13.42%
     - 40.88%
     - 35% (M2.j)
   * - Metal3
     - 15.89%
     - 42.17%
     - 35% (M3.j)
   * - Metal4
     - 14.75%
     - 42.42%
     - 35% (M4.j)
   * - Metal5
     - 9.09%
     - 41.79%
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
active fill adds the rest. In run release_1_5b the density deck marked no
window under AFil.g2, which asks for 25% of Activ in any 800 × 800 µm
area, and nothing under AFil.g. Every metal rule and TM1.c passed as well,
so TM2.c is the only density rule that the block does not meet.

The parasitics and timing views are extracted from the DEF, which holds no
fill, so the coupling of the wires to the fill is in no timing figure of
this document. The sign-off configuration names the filled GDS, so the DRC
and LVS checks of run release_1_5b read the GDS with fill, the same file that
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
release_1_5b for the block and from ``scripts/power_sources.py`` for the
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
another pitch or offset is entered there. The sign-off run release_1_5b read
246 feed points on VDD and 214 on VSS from it.

6.3 IR drop
-----------

The specification's limit on the block's static IR drop is 2.5% per rail,
measured from the crossings of its TopMetal1 straps with the SoC grid. In
a hierarchy the drops of the levels add, so this 2.5% is the block's share
of the SoC's budget, and the SoC's own drop down to the crossings comes on
top. The drops of run release_1_5b, at sign-off's workload power of
section 6.4 (6.768 mW, above the corrected measurement), are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Feed points
     - Drop
     - Worst place
   * - VDD
     - 246
     - 0.023% (0.270 mV)
     - ``_27535_`` at (740.5, 423.5) µm
   * - VSS
     - 214
     - 0.029% (0.342 mV)
     - ``_24883_`` at (700.3, 419.3) µm

The worst drop is therefore about a ninetieth of the block's 2.5% share
with the SoC grid above. The figure is an estimate, because the banks'
current comes from their compiler model (section 6.4).

6.4 Power
---------

The power of the block at the typical corner (1.20 V, 25 °C) in func, with
``clk`` at 8.70 ns and ``ring_clk`` at 40 ns, is given below for three
uses, from the project's power measurement, ``make measure-power``, in run
release_1_5b. The measurement times the final netlist with its sign-off
extraction, on activity simulated on that netlist. The workload is the
testbench's workload (936.9 µs). For idle and in use a stimulus of its own
resets the block, configures eight subchannels of 24, 2, 8, 16, 6, 4, 7 and
5 capacity units over the register ring, and then runs with both clocks
and with ``scan_en`` and ``test_mode`` low.

* Idle is 40,000 ``clk`` cycles (348 µs) with the link and the stream idle,
  after the configuration has settled.
* In use at 576 kbps is computed, not simulated. It is the power of a rest
  window of 40,000 cycles after traffic, plus the energy of five CIFs at the
  link's full rate, which hold one superframe of each of the eight
  subchannels, spread over the 120 ms that the five CIFs take on air.

The kit's Liberty gives a flip-flop's clock pin internal power for each
state and once more without a condition, for the states that no condition
covers. The layout timer adds the power without a condition on top of the
state's own, so every clock edge of a flip-flop counts about twice
(*sfdec specification*, section 8.7). Since release 1.5 the measurement
reads a run-time copy of the kit's typical Liberty in which that power
applies only where none of the pin's conditions holds, and these corrected
figures are the block's power. Sign-off's power check keeps the timer's
reading of the kit's library and is listed beside them. On the workload it
gave 6.768 mW (934.6 µs, 6.33 µJ), where the measurement gives 6.725 mW
with the kit's library (0.6% less) and 5.558 mW with the corrected copy.

The power of each group of cells is listed below in mW from run
release_1_5b, for the SoC's power budget.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Workload, sign-off
     - Workload
     - Idle
     - In use at 576 kbps
   * - Clock network
     - 3.044
     - 3.029
     - 2.520
     - 2.521
   * - Registers
     - 2.883
     - 1.694
     - 0.898
     - 0.903
   * - Combinational cells
     - 0.503
     - 0.500
     - 0.077
     - 0.078
   * - Banks
     - 0.338
     - 0.336
     - 0.002
     - 0.002
   * - Total
     - 6.768
     - 5.558
     - 3.497
     - 3.504
   * - Leakage, included above
     - 0.075
     - 0.075
     - 0.075
     - 0.075

Release 1.4's figures are listed below in mW for comparison, from the
corrected measurement run on the layout of run release_1_4
(``runs/data/power/release_1_4_corrected.txt``), with sign-off's figure of
that run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Workload, sign-off
     - Workload
     - Idle
     - In use at 576 kbps
   * - Clock network
     - 4.853
     - 4.809
     - 3.920
     - 3.922
   * - Registers
     - 3.340
     - 1.921
     - 1.148
     - 1.153
   * - Combinational cells
     - 0.514
     - 0.510
     - 0.076
     - 0.077
   * - Banks
     - 0.338
     - 0.336
     - 0.002
     - 0.002
   * - Total
     - 9.045
     - 7.576
     - 5.145
     - 5.154
   * - Leakage, included above
     - 0.074
     - 0.074
     - 0.074
     - 0.074

The workload power fell by 2.018 mW (26.6% of release 1.4's corrected
figure) and the idle power by 1.648 mW (32.0%), and the clock network takes
1.780 and 1.400 mW of these falls. The specification's targets for
release 1.5, at most 6.82 mW on the workload and 4.63 mW idle at the
typical corner, are met (section 1). In use the block idles in nearly every
cycle, so the power in use is the rest power, 3.499 mW, plus 0.0045 mW for
the work of a superframe (539.5 nJ above rest for one superframe of each
of the eight subchannels).

The clock network takes 3.03 mW, 54.5% of the workload power, and 2.52 mW,
72.1% of the idle power. Most of it is the always-on trunk from the root to
the gates and the ungated registers, 183 buffers for 529 sinks, which take
2.17 mW in both the idle and the workload window
(``make measure-clock-branches``), against 3.06 mW on release 1.4's
corrected workload. The subtrees below the gates run only while their gates
are open. The power of each unit is listed below in mW, with the workload
power of release 1.4's corrected measurement for comparison. A tree buffer's
power is shared over the units by the clock pins that it drives, and the
combinational cells of the flat netlist carry no unit name. Since release
1.5 the measurement lists the register ring's two parts apart: the
``ring_clk`` domain, and the core-side registers of ``u_regs``, 575
flip-flops on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Workload, release_1_4
     - Workload
     - Idle
     - In use at 576 kbps
   * - writer
     - 0.721
     - 0.612
     - 0.426
     - 0.428
   * - search
     - 0.538
     - 0.489
     - 0.483
     - 0.483
   * - scheduler and hub
     - 0.693
     - 0.655
     - 0.640
     - 0.640
   * - lane 0
     - 0.645
     - 0.466
     - 0.166
     - 0.166
   * - lane 1
     - 0.676
     - 0.445
     - 0.143
     - 0.144
   * - reader
     - 0.496
     - 0.398
     - 0.247
     - 0.248
   * - ring domain
     - 0.538
     - 0.114
     - 0.080
     - 0.080
   * - core-side registers
     - 1.253
     - 0.730
     - 0.730
     - 0.730
   * - bank ports
     - 1.111
     - 0.740
     - 0.436
     - 0.437
   * - SRAM macros
     - 0.382
     - 0.392
     - 0.053
     - 0.053
   * - clock and reset
     - 0.011
     - 0.016
     - 0.016
     - 0.016
   * - spare cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - combinational cells
     - 0.510
     - 0.500
     - 0.077
     - 0.078
   * - total
     - 7.576
     - 5.558
     - 3.497
     - 3.504

The ring domain took 0.520 mW idle in release 1.4 and takes 0.080 mW in
release 1.5, since its gates stop 505 of its 516 flip-flops while the ring
is quiet. The core-side registers take 0.73 mW in every window, 0.45 mW of
it their share of the clock tree, and are the largest unit when the block is
idle. On the workload they also fell most from release 1.4, by 0.52 mW,
ahead of the ring domain (0.42 mW) and the bank ports (0.37 mW).

The figures are estimates. The banks' power comes from the internal power
tables of their Liberty view, and the activity comes from runs without cell
delays, so glitch power is left out. The power measurement takes no
activity for the banks' read data pins (0.39% of the pins). The direct
simulation of 120 ms at 576 kbps (``make power-direct``) was not run on
this layout. On release 1.2's layout it gave 15.11 mW, 3.6 % under the
computed 15.68 mW, with the kit's library as the timer reads it, because
the timer splits the clock energy of a register that changes once in the
long window over states that the library prices lower (*Release 1.3*,
section 4).

The decap cells of section 6.5 leak 65.2 µW, which is 87.2% of the block's
leakage of 74.8 µW, 1.17% of the workload power and 1.86% of the idle
power. This is the sum of the leakage over the ``sg13g2_decap_*`` cells in
sign-off's power report of each instance of run release_1_5b, and the decap
report of section 6.5 gives the same 65.2 µW.

6.5 Decoupling capacitance
--------------------------

The rows are filled with decap cells before detailed routing, and plain fill
cells take the small gaps that remain. The final DEF of run release_1_5b
holds 79,075 sg13g2_decap_8 and 6,640 sg13g2_decap_4 cells (1,052,506 µm²),
and 7,429 sg13g2_fill_2 and 8,044 sg13g2_fill_1 cells. The rows hold 2,266
more decap cells than in run release_1_4, because the cells of the layout
take 28,134 µm² less area. The decap cells add the capacitance between VDD
and VSS and the leakage listed below, which the SoC can count in the
decoupling and the leakage of its power network.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Capacitance
     - Leakage
   * - slow, 1.08 V, 125 °C
     - 2.783 nF
     - 16.3 µW
   * - typical, 1.20 V, 25 °C
     - 2.924 nF
     - 65.2 µW
   * - fast, 1.32 V, −40 °C
     - 3.039 nF
     - 242.0 µW

The project's decap report of run release_1_5b gives these figures. The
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
``make handoff`` wrote in run release_1_5b after its whole sign-off run, from
the layout whose final DEF has the SHA-256 0e9544ca32d8adc7.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``sfdec.gds``
     - Merged GDS of the routed block with fill, a copy of the flow's final
       GDS (SHA-256 f851c75f5588328e)
   * - ``sfdec.lef``
     - Abstract with 98 pins (96 signal pins, VDD and VSS) and obstructions
       over the outline less the keep-out
   * - ``sfdec_lvs.v``
     - Netlist for LVS, 135,819 instances with the decap cells (85,715), the
       fill cells (15,473), the 357 spare cells and the VDD and VSS
       connections of every cell and bank
   * - ``sfdec.v``
     - Netlist for timing, 34,631 instances without the decap and fill
       cells, with the tie cells (819, 105 of them in the spare sets), the
       257 clock gates and the 357 spare cells. The layout has no antenna
       diode.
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

The abstract keeps the pins of the layout, with their antenna figures, at
the places of release 1.2's pin map (sections 4.2 and 4.3). Its OVERLAP
polygon follows the outline less the north-east keep-out, from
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
reads the file of its corner and scales nothing again. In run release_1_5b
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
for its own corner only. Since release 1.5 each file also carries the
clock-path slew limit of 205 ps on every clock of its mode (section 2.1).

The reference register is the one whose clock arrival lies nearest the mean
over the block's registers, as sign-off chooses it. Since release 1.2 the
SDC is written and checked in OpenROAD with the kit's LEFs read, so the
banks' clock pins no longer count among the registers and the reference is
sign-off's. In run release_1_1 the port delays counted from another register,
whose early arrival lay 3.5 ps earlier in shift at the fast corner, so the
hold at every input read 3.5 ps less than in sign-off (*Hand-off views read
back and checked*, the correction after section 9). The reference registers
of run release_1_5b are listed below. The final stage of the layout flow
names the same registers in the scenes that it times, the slow and fast
corners of each mode, with arrivals within 0.7 ps of those of the hand-off
SDC files (``10_final_port_references.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``clk``, func / shift
     - ``ring_clk``, func
   * - slow
     - ``u_lane[0].u_chien.erasure[70]`` /
       ``u_lane[1].u_keyeq.scale[5]``
     - ``u_ring.read_data[1]``
   * - typ
     - ``u_lane[0].u_writeback.entry_lane[6]`` /
       ``u_sched.u_jobs.job_base[0]``
     - ``u_regs.u_ring_side.u_status_rx.data[32]``
   * - fast
     - ``u_bank[2].rd_data[1]`` /
       ``u_lane[1].u_keyeq.scale[0]``
     - ``u_ring.read_data[3]``

In run release_1_5b each hand-off SDC gave sign-off's worst setup and hold
of its mode and corner to 0.1 ps. The arrivals on layout 0e9544ca32d8adc7
are listed below (late / early), as the port delays of the SDC files of run
release_1_5b hold them. At the slow corner they lie 0.07 to 0.08 ns later
on ``clk`` and 0.20 to 0.23 ns later on ``ring_clk`` than on layout
2df8f192d837962b of run release_1_4, whose ring domain had no gates, and
the numeric port delays grow with them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk``, func
     - ``ring_clk``, func
     - ``clk``, shift
   * - slow
     - 2.0910 / 1.8299 ns
     - 1.4161 / 1.2371 ns
     - 2.0859 / 1.8328 ns
   * - typ
     - 1.3500 / 1.1688 ns
     - 0.8976 / 0.7790 ns
     - 1.3490 / 1.1699 ns
   * - fast
     - 0.9089 / 0.7835 ns
     - 0.5984 / 0.5144 ns
     - 0.9076 / 0.7864 ns

7.7 Constraints that the SoC applies
------------------------------------

Where the SoC times the block flat, from its netlist and parasitics, or
drives the block's ports from the other clock, it applies the block's bounds
between the two clocks. The reset inputs keep their bound of one receiving
period less the block's own share. The shares are the receiving period less
the slack of the block's own bound at the slow corner in run release_1_5b,
0.87 ns for ``rst_n`` (slack 7.830 ns) and 0.87 ns for ``ring_rst_n`` (slack
39.138 ns). The share of ``ring_rst_n`` includes a delay cell (section 2.3).
The bounds are rounded down to 10 ps, to 7.83 and 39.13 ns (release 1.4:
7.75 and 38.94 ns, section 4.3). The lines below state them, where ``CORE``
and ``RING`` are the SoC's clocks at the block's ``clk`` and ``ring_clk``
pins and ``sfdec`` is the instance. ::

    # Configuration and status crossings inside the block
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks CORE] -to [get_clocks RING]
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks RING] -to [get_clocks CORE]
    set_false_path -hold -from [get_clocks CORE] -to [get_clocks RING]
    set_false_path -hold -from [get_clocks RING] -to [get_clocks CORE]

    # Reset assertion up to the block's pins
    set_max_delay 7.83 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.13 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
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
   * - LEF pins
     - The pin table of release 1.2's final DEF (``flow/tech/pins.csv``):
       place, layer, size, edge and direction of every signal pin.
     - 0.5 nm
   * - Netlists
     - The final DEF: the spare cells of the timing and the LVS netlist, by
       master.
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
differences on layout 0e9544ca32d8adc7 in run release_1_5b are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (largest difference)
     - slow
     - typ
     - fast
   * - SDC, port slack, func
     - 0.02 ps
     - 0.04 ps
     - 0.04 ps
   * - SDC, port slack, shift
     - 0.01 ps
     - 0.04 ps
     - 0.05 ps
   * - Liberty, setup at the inputs
     - 0.6 ps
     - 0.5 ps
     - 0.6 ps
   * - Liberty, hold at the inputs
     - 0.5 ps
     - 0.6 ps
     - 0.6 ps
   * - Liberty, clock to output, late
     - 1.2 ps
     - 1.4 ps
     - 1.1 ps
   * - Liberty, clock to output, early
     - 0.4 ps
     - 0.5 ps
     - 0.8 ps

Every check passed on that layout, with 68 PASS lines and no FAIL, as in run
release_1_4. The abstract's 96 signal pins matched the pin table. The SPEF
checks compared 787 of the 34,624 nets at each corner with sign-off's
parasitics of the same run and found a worst difference of 0.0000%. The
clock pin capacitance of each view equals that of flat timing.

7.9 Spare cells
---------------

The block carries 21 sets of spare cells for a logic change after
tape-out that is made in the metal layers alone (*sfdec specification*,
section 10.6). They take no part in the function. Each set lies in one row
near the registers of a unit, so that a spare cell lies within 610 µm of
any point of the core, and in run release_1_5b the farthest cell of the
design lay 340.0 µm from its nearest set. The specification's rule gives a
set to every unit with at least 100 registers in a tile, which gave 21 sets
on the layout of release 1.5 (release 1.4: 23). The cells of the 21 sets
are listed below, from the placement report of run release_1_5b.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Area
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 42 each
     - 304.82, 304.82, 228.61 µm²
   * - ``sg13g2_nand4_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_2``,
       ``sg13g2_mux2_1``
     - 21 each
     - 228.61, 190.51, 190.51, 381.02 µm²
   * - ``sg13g2_sdfrbpq_1``
     - 42
     - 2,667.17 µm²
   * - ``sg13g2_tielo``
     - 105
     - 762.05 µm²
   * - Total
     - 357
     - 5,258.13 µm²

The 252 logic cells are 0.9% of the 28,860 cells after synthesis. Every
spare cell is named with the prefix ``spare_`` and its set number
(``spare_00`` to ``spare_20``), and so are the tie nets of its set
(``spare_00_low_0`` and on). The cells stand in the GDS and in both hand-off
netlists, and the hand-off check counts them there by master against the
final DEF (section 7.8), so the SoC's LVS of the block sees them as ordinary
cells. Every input is tied low through a ``sg13g2_tielo`` of its set, at
most eight inputs to a tie cell, and the 252 outputs connect to no net. A
spare flip-flop is held in reset with its clock pin low, so it is no sink of
the clock tree and is in no scan chain (section 3.3). The SPEF holds their
tie nets, and the timing views hold nothing of them. In sign-off's power
report of run release_1_5b the spare cells draw no power but their leakage,
0.06 µW at the typical corner.

A change that uses the spare cells connects them by new wires in the metal
layers and leaves every other cell where it is. It changes the block's GDS,
netlists, parasitics and timing views, which the SoC then takes again, and
leaves the outline and the pins as they are. Release 1.6 is such a change
(section 8). Since release 1.7 a metal-only change sets the ID's revision
with revision cells of its own and takes no spare cell for it.

7.10 Not checked
----------------

The items below were not checked on the hand-off views of run release_1_5b.

* The SPEF comparison covers one net in 50 and the port nets.
* The LVS netlist was not run through LVS. The GDS was only copied, and
  its SHA-256 equals that of the GDS that the sign-off DRC and LVS read.
* No SoC-level timing with the views was run, and the abstract was read
  back in OpenROAD only.
* The reset inputs were not compared between the views and flat timing.
* No timing figure includes the coupling of the wires to the fill, since
  the parasitics are extracted from the DEF.
* Run release_1_5b made no change with the spare cells. The change of
  release 1.6 and its checks are given in section 8.

8 Releases 1.6 and 1.7
======================

8.1 Release 1.6 change
----------------------

Release 1.6 is the layout of release 1.5 with one metal-only change
(*sfdec specification*, section 10.7). Bits 7:0 of the ID register, the
layout revision, read 0x01, so the ID reads 0x5FDEC101 where release 1.5
reads 0x5FDEC100 (*sfdec interface*, section 3.1). Software reads bits 7:0
of the ID to tell the two layouts apart. Nothing else in the function
changes. Two spare cells of one set, a NOR gate and an inverter, are taken
into use and joined to the ring's read register of bit 0 by new wires on
Metal1 to Metal5. No cell of release 1.5's layout is added, removed, moved
or resized, and the decap and fill cells stay.

The figures of this section come from run release_1_6b, the release run of
release 1.6. It rebuilt the layout of release 1.5, whose final DEF had the
SHA-256 0e9544ca32d8adc7 (release 1.5: 0e9544ca32d8adc7), made the
change on it, and ran the change's sign-off, its checks and ``make
handoff`` for both layouts. The final DEF of release 1.6 has the SHA-256
a4f9b09740116580 and its filled GDS 99e68ab8b326e36d. The
change's sign-off ended SIGNOFF OPEN with 28 checks passing and drc open on TM2.c alone, as release 1.5's.

8.2 Release 1.6 views
---------------------

``make handoff`` writes the views of release 1.6 to
``build/eco/handoff/views``, with the names of section 7.1, and checks them
as section 7.8 describes. What the SoC takes again from release 1.6 is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Release 1.6
   * - ``sfdec.gds``
     - Differs from that of release 1.5 on Metal1 to Metal5 and Via1 to
       Via4 alone (Metal1 to Metal5, Via1 to Via4 and the metal fill of Metal2 to Metal5, by the layer comparison of the two filled GDS files). The cells and the fill on every
       other layer are those of release 1.5.
   * - ``sfdec.v``, ``sfdec_lvs.v``
     - The same instances as in release 1.5. The two spare cells are
       connected, and the D input of ``u_ring.read_data[0]`` is on the new
       net ``eco_id_revision_0``.
   * - ``sfdec_CORNER.spef``
     - The six rerouted nets differ (six nets, 419.9 µm of wire and 31 vias added in all)
   * - ``sfdec_CORNER.lib``, ``sfdec_MODE_CORNER.sdc``
     - Written again from the change's layout. The worst setup and hold
       slacks are those of release 1.5 in func (setup +1.029 ns at the slow corner, hold +0.064 ns at the fast one) and in shift within 6 ps of them (hold +0.060 ns at the fast corner), and the paths into the changed
       register hold by +31.564 ns of setup at the slow corner and +0.420 ns of hold at the fast one on ``ring_clk``.

What stays as in release 1.5 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.6
   * - Outline and keep-out
     - As in section 5. The change's sign-off holds the outline to the
       final DEF of release 1.5.
   * - Pins and ports
     - As in section 4.2. The change's sign-off holds the pins, their
       order and the ports to the final DEF of release 1.5.
   * - Abstract (``sfdec.lef``)
     - As in section 7.3. The abstract written from the change's layout
       equals release 1.5's but for its header lines.
   * - Constraints
     - The port budgets of section 4.1 and the bounds of section 7.7
   * - Power grid
     - As in section 6.2. The change's sign-off holds TopVia1 and
       TopMetal1 to the final DEF of release 1.5.

Of the 252 spare logic cells, 250 are left for a later change.
20 of the 21 sets are whole, and set spare_08 keeps ten
of its twelve logic cells.

8.3 Release 1.6 not checked
---------------------------

The items below were not checked on release 1.6, in addition to those of
section 7.10.

* The RC correlation, the stage margins, the hold margins and the spread
  between the layout stages and sign-off belong to the stages of release
  1.5's layout, which the change does not run again.
* The change stage refuses a rebuilt final DEF of release 1.5 that differs
  from 0e9544ca32d8adc7, so the change is made on the released layout or
  not at all. Nothing compares the rebuilt database beyond its DEF.

8.4 Release 1.7 change
----------------------

Release 1.7 is a new layout on all layers, made by the whole flow from its
RTL. Its RTL splits bits 7:0 of the ID register into an all-layer revision
and a metal revision and drives each bit from two tie cells of its own,
the revision cells (*sfdec specification*, section 10.6). Its ID reads
0x5FDEC110 (section 4.3). Later metal-only changes are made on the layout
of release 1.7 and raise the metal revision in bits 3:0, so the first
reads 0x5FDEC111. Such a change moves inputs of the ID's read path between
revision cells on the metal and via layers alone, takes no spare cell for
the revision, and adds, removes, moves or resizes no cell (*sfdec
specification*, section 10.7).

The metal-only change of release 1.6 is not part of the layout of release
1.7, whose ID value comes from its RTL. The spare cells of release 1.7 are
placed again by the rule of *sfdec specification*, section 10.6: 22 sets,
264 logic cells and 110 tie cells in release run release_1_7b.

The clock trunk of release 1.7 routes under a rule of twice the spacing on
Metal3 to Metal5 (*sfdec specification*, section 8.6). For the SoC the
block's clock latency and port skew change with the new tree: the mean
clock arrival of ``clk`` at the slow corner is 2.066 ns in func (release
1.5: 1.960 ns), and the skew at the port registers 0.102 ns (0.142 ns).

8.5 Release 1.7 views
---------------------

Every layer of release 1.7 is laid out again, so the SoC takes every view
of section 7.1 again. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Release 1.7
   * - ``sfdec.gds``
     - A new layout on all layers, base layers included
   * - ``sfdec.lef``
     - Written from the new layout, with the outline, pins and supply
       straps that stay as listed in the next table
   * - ``sfdec.v``, ``sfdec_lvs.v``
     - The netlists of the new layout, with the 16 revision cells of the ID
       and the spare cells placed for it
   * - ``sfdec_CORNER.spef``
     - The extraction of the new layout
   * - ``sfdec_CORNER.lib``
     - The timing views of the new layout
   * - ``sfdec_MODE_CORNER.sdc``
     - Written from the new layout. The numeric port delays follow its
       clock arrivals (section 7.6).

``make handoff`` writes and checks the views of release 1.7 alone, in
``build/handoff/views``; in release run release_1_7b every check of the
views printed PASS, 68 lines, and none FAIL.

What stays as in releases 1.5 and 1.6 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.7
   * - Outline and keep-out
     - As in section 5
   * - Pins and ports
     - All 96 signal pins at their place, layer and size of section 4.2,
       from the same pin table, and no port added or removed
   * - Port budgets
     - As in section 4.1
   * - Power grid
     - As in section 6.2, with the supply pins on the same TopMetal1 straps

The bounds on the reset inputs (section 7.7) and the reference registers
of the port delays (section 7.6) follow the layout and are given below
from the layout of release 1.7. The shares are the receiving period less
the slack of the block's own bound at the slow corner, 0.95 ns for
``rst_n`` (slack 7.756 ns) and 0.68 ns for ``ring_rst_n`` (slack
39.330 ns), and the bounds are rounded down to 10 ps. The lines below
replace the reset lines of section 7.7. ::

    # Reset assertion up to the block's pins (release 1.7)
    set_max_delay 7.75 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.32 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

The registers that the port delays count from in release 1.7 are listed
below (``10_final_port_references.rpt``).

=========== ========= ======== ======== ====================================================
Scene       Clock     Early ns Late ns  Reference register
=========== ========= ======== ======== ====================================================
func_slow   clk       1.9396   2.1916   ``u_regs.u_core_side.u_status_tx.pending``
func_slow   ring_clk  1.2147   1.3966   ``u_regs.u_ring_side.u_apply_tx.bundle[88]``
func_fast   clk       0.8408   0.9734   ``u_lane[0].u_syndrome.stride[1]``
func_fast   ring_clk  0.5116   0.5952   ``u_ring.write_data[11]``
shift_slow  clk       1.9330   2.1998   ``u_regs.u_ring_side.u_apply_tx.bundle[36]``
shift_fast  clk       0.8430   0.9741   ``u_regs.u_ring_side.status[50]``
=========== ========= ======== ======== ====================================================

8.6 Release 1.7 figures and what was not run
--------------------------------------------

Sections 2 to 7 give release 1.5's figures where they name no release.
Release 1.7's own figures are those of *sfdec release 1.7* (the run
record) and of the README's table: setup +1.098 ns at the slow corner,
hold +0.067 ns in func and +0.062 ns in shift at the fast corner, IR drop
0.027%, workload power 5.505 mW and idle power 3.477 mW on the corrected
measurement. Not run on release 1.7: LVS of the hand-off netlist, timing
of the views at the SoC, the stricter antenna deck and the direct 120 ms
power simulation.

9 Release 1.8
=============

9.1 Change
----------

Release 1.8 is a new layout on all layers, made by the whole flow from its
RTL in release run release_1_8d (commit 21b7236). Its RTL differs from
release 1.7's in the all-layer revision alone, so the ID reads 0x5FDEC120
(section 4.3); a later metal-only change on release 1.8's layout reads
0x5FDEC121 for metal revision 1. Outline, keep-out, pins, ports, port
budgets and power grid stay as in release 1.7. For the SoC the points
below change.

* Both modes' constraints hold every data transition to 0.35 ns, beside
  the clock path limit of 0.205 ns (*sfdec specification*, section 11).
  The SDC views carry the line, and a path of the SoC that ends inside the
  block keeps to it there.
* The root of ``clk`` has a repeater half way to the first branch point,
  and the banks' clock gates take their clock up to three tree levels higher
  than the builder hung them, so the banks are clocked ahead of their
  command registers (*sfdec specification*, section 8.6). The block's
  clock latency changes with the tree: the reference register of the port
  delays reads 2.130 to 2.432 ns in func at the slow corner (release 1.7:
  1.940 to 2.192 ns).
* The bounds on the reset inputs and the reference registers of the port
  delays follow the new layout (section 9.2).

9.2 Views
---------

Every layer is laid out again, so the SoC takes every view of section 7.1
again, written by ``make handoff`` from the layout of release_1_8d.
The bounds on the reset inputs (section 7.7) come from that layout as in
release 1.7: the shares are the receiving period less the slack of the
block's own bound at the slow corner, 0.93 ns for ``rst_n`` (slack
7.775 ns) and 0.69 ns for ``ring_rst_n`` (slack 39.310 ns), and the bounds
are rounded down to 10 ps. The lines below replace the reset lines of
section 7.7. ::

    # Reset assertion up to the block's pins (release 1.8)
    set_max_delay 7.77 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.31 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

The registers that the port delays count from in release 1.8 are listed
below (``10_final_port_references.rpt``).

=========== ========= ======== ======== ====================================================
Scene       Clock     Early ns Late ns  Reference register
=========== ========= ======== ======== ====================================================
func_slow   clk       2.1295   2.4319   ``u_lane[1].u_chien.fix_value[23]``
func_slow   ring_clk  1.2533   1.4376   ``u_regs.u_ring_side.subch_base[39]``
func_fast   clk       0.8766   1.0156   ``u_lane[0].u_chien.erasure_locator[4]``
func_fast   ring_clk  0.5222   0.6061   ``u_regs.u_ring_side.u_status_rx.data[49]``
shift_slow  clk       2.1261   2.4308   ``u_lane[0].u_chien.locator_term[47]``
shift_fast  clk       0.8747   1.0138   ``u_lane[0].u_chien.evaluator_term[9]``
=========== ========= ======== ======== ====================================================

9.3 Figures and what was not run
--------------------------------

Release 1.8's own figures are those of *sfdec release 1.8* (the run
record) and of the README's table: setup +1.334 ns at the slow corner,
hold +0.046 ns, IR drop 0.035%, workload power 5.625 mW and idle power
3.522 mW on the corrected measurement, skew 0.155 ns in func at the
typical corner. The workload and idle power and the skew miss the
specification's targets of 5.56 mW, 3.50 mW and 0.15 ns (*sfdec
specification*, section 8.6). Not run on release 1.8: LVS of the hand-off
netlist, timing of the views at the SoC, the stricter antenna deck and the
direct 120 ms power simulation.

10 Release 1.9
==============

10.1 Change
-----------

Release 1.9 is a new layout on all layers, made by the whole flow from its
RTL in release run release_1_9c (commit 0dde007). Every unit's clock branch
now stands behind one unit gate, which is closed while the unit has no
work, and the flow builds the top of ``clk``'s tree from the clock pin to
those gates (*sfdec specification*, sections 8.8 and 8.9). The ID reads
0x5FDEC130 (all-layer revision 3, section 4.3); a later metal-only change
on release 1.9's layout reads 0x5FDEC131 for metal revision 1. Outline,
keep-out, pins, ports, port budgets and power grid stay as in release 1.8,
and no port's behaviour changes. For the SoC the points below change.

* The block draws far less power at rest and in use, as given below.
* The block's clock latency changes with the tree: the reference register
  of the port delays reads 2.164 to 2.482 ns in func at the slow corner
  (release 1.8: 2.130 to 2.432 ns).
* The bounds on the reset inputs and the reference registers of the port
  delays follow the new layout (section 10.2).

The power at the typical corner on the corrected measurement of release
1.9 is given below against release 1.8 (section 6.4 gives the windows).

=======================  ===========  ===========
Window                   Release 1.9  Release 1.8
=======================  ===========  ===========
workload                 4.132 mW     5.625 mW
idle                     0.674 mW     3.522 mW
in use at 576 kbps       0.682 mW     3.530 mW
sign-off's reading       4.901 mW     6.826 mW
=======================  ===========  ===========

10.2 Views
----------

Every layer is laid out again, so the SoC takes every view of section 7.1
again, written by ``make handoff`` from the layout of release_1_9c. The
bounds on the reset inputs (section 7.7) come from that layout as in
release 1.8: the shares are the receiving period less the slack of the
block's own bound at the slow corner, 1.03 ns for ``rst_n`` (slack
7.679 ns) and 0.55 ns for ``ring_rst_n`` (slack
39.454 ns), and the bounds are rounded down to 10 ps. The lines
below replace the reset lines of section 7.7. ::

    # Reset assertion up to the block's pins (release 1.9)
    set_max_delay 7.67 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.45 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

The registers that the port delays count from in release 1.9 are listed
below (``10_final_port_references.rpt``).

=========== ========= ======== ======== ====================================================
Scene       Clock     Early ns Late ns  Reference register
=========== ========= ======== ======== ====================================================
func_slow   clk       2.1639   2.4818   ``u_lane[0].u_chien.found_odd[1]``
func_slow   ring_clk  1.4086   1.6110   ``u_regs.u_ring_side.lock_misses[1]``
func_fast   clk       0.8956   1.0396   ``u_lane[1].u_chien.erasure[50]``
func_fast   ring_clk  0.5696   0.6639   ``u_regs.u_ring_side.status[16]``
shift_slow  clk       2.1447   2.4560   ``u_lane[1].u_chien.erasure[62]``
shift_fast  clk       0.8925   1.0211   ``u_regs.u_core_side.u_status_tx.bundle[11]``
=========== ========= ======== ======== ====================================================

10.3 Figures and what was not run
---------------------------------

Release 1.9's own figures are those of *sfdec release 1.9* (the run
record) and of the README's table. Setup is +1.906 ns at the slow corner, hold
+0.027 ns, IR drop 0.021%, and the skew in func at the typical corner
0.2571 ns over every register of ``clk``, 0.1416 ns without the twelve
registers that capture the Viterbi link's inputs, which the tree clocks
0.116 ns ahead on purpose (*sfdec specification*, section 8.9). The skew
misses the specification's target of 0.15 ns as written. Not run on release
1.9: LVS of the hand-off netlist, timing of the views at the SoC, the
stricter antenna deck and the direct 120 ms power simulation.

11 Release 1.10
===============

11.1 Change
-----------

Release 1.10 is a new layout on all layers, made by the whole flow from its
RTL in release run release_1_10b (commit 2495e2a). It mends the ownership
that an apply's decision reads. A subchannel now owns its superframe from
the completion of the fifth frame, also while the frame's event waits for
the search, as *sfdec interface*, section 6.2, gives it. On release 1.9 an
apply decided in that time switched the subchannel at once, which lost the
superframe, or accepted a new region over that superframe instead of
refusing it as busy. The ID reads 0x5FDEC140 (all-layer revision 4,
section 4.3); a later metal-only change on release 1.10's layout reads
0x5FDEC141 for metal revision 1. Outline, keep-out, pins, ports, port
budgets and power grid stay as in release 1.9. For the SoC the points below
change.

* Software that applies a configuration during traffic sees the deferral
  or the refusal that the interface gives, whatever the search is doing.
  No other behaviour at the ports changes.
* The bounds on the reset inputs and the reference registers of the port
  delays follow the new layout (section 11.2).

The power at the typical corner on the corrected measurement of release
1.10 is given below against release 1.9 (section 6.4 gives the windows).

=======================  ============  ===========
Window                   Release 1.10  Release 1.9
=======================  ============  ===========
workload                 4.078 mW      4.132 mW
idle                     0.615 mW      0.674 mW
in use at 576 kbps       0.623 mW      0.682 mW
sign-off's reading       4.854 mW      4.901 mW
=======================  ============  ===========

11.2 Views
----------

Every layer is laid out again, so the SoC takes every view of section 7.1
again, written by ``make handoff`` from the layout of release_1_10b. The
bounds on the reset inputs (section 7.7) come from that layout as in
release 1.9: the shares are the receiving period less the slack of the
block's own bound at the slow corner, 1.07 ns for ``rst_n`` (slack
7.631 ns) and 0.53 ns for ``ring_rst_n`` (slack 39.480 ns), and the bounds
are rounded down to 10 ps. The lines below replace the reset lines of
section 7.7. ::

    # Reset assertion up to the block's pins (release 1.10)
    set_max_delay 7.63 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.47 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

The registers that the port delays count from in release 1.10 are listed
below (``10_final_port_references.rpt``).

=========== ========= ======== ======== ========================================================
Scene       Clock     Early ns Late ns  Reference register
=========== ========= ======== ======== ========================================================
func_slow   clk       2.1649   2.4874   ``u_lane[0].u_chien.fix_value[10]``
func_slow   ring_clk  1.3687   1.5670   ``u_regs.u_ring_side.subch_base[3]``
func_fast   clk       0.9031   1.0408   ``u_writer.state[0]``
func_fast   ring_clk  0.5497   0.6394   ``u_regs.u_ring_side.u_status_rx.data[59]``
shift_slow  clk       2.1423   2.4529   ``u_lane[0].u_syndrome.row_base[6]``
shift_fast  clk       0.8869   1.0295   ``u_lane[1].u_writeback.entry_addr[69]``
=========== ========= ======== ======== ========================================================

11.3 Figures and what was not run
---------------------------------

Release 1.10's own figures are those of *sfdec release 1.10* (the run
record) and of the README's table. Setup is +1.906 ns at the slow corner,
hold +0.066 ns, IR drop 0.028%, and the skew in func at the typical corner
0.2934 ns over every register of ``clk``, 0.1861 ns without the twelve
registers that capture the Viterbi link's inputs, which the tree clocks
ahead on purpose (*sfdec specification*, section 8.9). The skew misses the
specification's target of 0.15 ns. Not run on release 1.10: LVS of the
hand-off netlist, timing of the views at the SoC, the stricter antenna deck
and the direct 120 ms power simulation.

12 Release 1.11
===============

12.1 Change
-----------

Release 1.11 is a new layout on all layers, made by the whole flow from its
RTL in release run release_1_11b (commit df63499). It mends a restart that
met a frame event held at the writer. When a subchannel completed a second
frame while the search still held its first, and an apply switched the
subchannel in that time, the held event reached the search after the
switch and was tested at the new values. The subchannel could then lock on
a frame that it never received there and form a superframe from the frames
after it. A restart now clears that event, as *sfdec interface*, section
6.3, gives it. The ID reads 0x5FDEC150 (all-layer revision 5, section 4.3);
a later metal-only change on release 1.11's layout reads 0x5FDEC151 for
metal revision 1. Outline, keep-out, pins, ports, port budgets and power
grid stay as in release 1.10. For the SoC the points below change.

* Software that moves a subchannel during traffic no longer sees a lock or
  a superframe of that subchannel before a frame at its new values passes
  the header test. No other behaviour at the ports changes.
* The bounds on the reset inputs and the reference registers of the port
  delays follow the new layout (section 12.2).

The power at the typical corner on the corrected measurement of release
1.11 is given below against release 1.10 (section 6.4 gives the windows).

=======================  ============  ============
Window                   Release 1.11  Release 1.10
=======================  ============  ============
workload                 4.314 mW      4.078 mW
idle                     0.632 mW      0.615 mW
in use at 576 kbps       0.641 mW      0.623 mW
sign-off's reading       5.092 mW      4.854 mW
=======================  ============  ============

12.2 Views
----------

Every layer is laid out again, so the SoC takes every view of section 7.1
again, written by ``make handoff`` from the layout of release_1_11b. The
bounds on the reset inputs (section 7.7) come from that layout as in
release 1.10: the shares are the receiving period less the slack of the
block's own bound at the slow corner, 1.00 ns for ``rst_n`` (slack
7.698 ns) and 0.54 ns for ``ring_rst_n`` (slack 39.462 ns), and the bounds
are rounded down to 10 ps. The lines below replace the reset lines of
section 7.7. ::

    # Reset assertion up to the block's pins (release 1.11)
    set_max_delay 7.69 -ignore_clock_latency -to [get_pins sfdec/rst_n]
    set_max_delay 39.46 -ignore_clock_latency -to [get_pins sfdec/ring_rst_n]
    set_false_path -hold -to [get_pins {sfdec/rst_n sfdec/ring_rst_n}]

The registers that the port delays count from in release 1.11 are listed
below (``10_final_port_references.rpt``).

=========== ========= ======== ======== ========================================================
Scene       Clock     Early ns Late ns  Reference register
=========== ========= ======== ======== ========================================================
func_slow   clk       2.3026   2.6405   ``u_lane[1].u_chien.found_evaluator[7]``
func_slow   ring_clk  1.4444   1.6560   ``u_regs.u_ring_side.status[52]``
func_fast   clk       0.9605   1.1148   ``u_lane[0].u_chien.locator_term[16]``
func_fast   ring_clk  0.5837   0.6749   ``u_regs.u_ring_side.u_apply_tx.bundle[113]``
shift_slow  clk       2.2697   2.6062   ``u_lane[1].u_keyeq.locator[69]``
shift_fast  clk       0.9532   1.0889   ``u_regs.u_core_side.count_superframes[6]``
=========== ========= ======== ======== ========================================================

12.3 Figures and what was not run
---------------------------------

Release 1.11's own figures are those of *sfdec release 1.11* (the run
record) and of the README's table. Setup is +1.785 ns at the slow corner,
hold +0.074 ns, IR drop 0.017%, and the skew in func at the typical corner
0.2730 ns over every register of ``clk``, 0.1351 ns without the twelve
registers that capture the Viterbi link's inputs, which the tree clocks
ahead on purpose (*sfdec specification*, section 8.9). The skew misses the
specification's target of 0.15 ns. Not run on release 1.11: LVS of the
hand-off netlist, timing of the views at the SoC, the stricter antenna deck
and the direct 120 ms power simulation.
