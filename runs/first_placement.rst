.. =============================================================================
.. first_placement.rst : first placements of the full design
.. =============================================================================

===============================
First placements of the design
===============================

1. Runs
=======

The full RTL with two lanes was taken through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching and placement with repair.
Timing is at the slow corner (1.08 V, 125 C) with the slow Liberty of the
cells and the bank, 5 % derates early and late, 0.26 ns setup and 0.05 ns hold
uncertainty, scan flops and clock gates in place, and ideal clocks. ::

    make flow flow-ci     # about 35 s of wall time on six threads from a clean build

Run A took the RTL as it stood when all units had first landed. Run B took
the RTL some minutes later, after the unit owners had shrunk it, and carries
the fix of section 3.

2. Figures
==========

The two placements are compared below.

==============================  =========================  =========================
Item                            Run A                      Run B
==============================  =========================  =========================
Synthesized cells               43,109                     36,885
Die (um)                        1,989.60 x 1,421.28        1,942.08 x 1,387.26
Utilization at the floorplan    52.95 %                    52.77 %
Utilization after placement     53.83 %                    53.64 %
Scan chains                     6 of 961 and 962           6 of 939 and 940
Setup WNS / TNS (func)          +0.98 ns / 0.00 ns         +1.10 ns / 0.00 ns
Hold WNS (func, before tree)    -0.15 ns                   -0.08 ns
Placement density overflow      0.10                       0.10
Routing estimate, top 1 %       1.15 of target             1.05 of target
Detailed routing violations     not run                    not run
Area with banks (um2)           1,382,445                  1,312,328
==============================  =========================  =========================

Utilization is counted as cells and banks over the core less the keep-out.
The setup goal at placement (WNS of -0.43 ns or better) is met in both runs,
so no path is handed back to the RTL owners. In run B the repair of the
design inserted 822 buffers in 784 nets (fanout, capacitance and the scan_en
tree) and the timing repair resized 704 cells.

3. Fault found and fixed
========================

The clean build of run B failed the flow check on the stitched design. Two
cells in the row just below the keep-out (an xnor2 at x = 1,465.9 um and a
scan flop at x = 1,471.7 um, y = 922.3 um) had their VSS pins cut off from the
grid. ::

    check: FAIL grid of VSS: PSM-0069

That row's upper rail lies on the keep-out's lower edge, so the grid trimmed
it at the keep-out's Metal1 blockage, 0.22 um inside the row, and left the
rail short of the cells east of the keep-out's west edge. Run A had only
passed because no cell happened to land there. The floorplan now also cuts
the row just below the keep-out back to the keep-out's west edge. The flow
check then passed in both modes on the stitched and the placed design.

4. Binding paths
================

The worst setup paths are the bank reads, from the bank clock through the
access time into the read register (run B). The slack holds only while the
clocks are ideal, because the bank clock passes the bank's clock gate. ::

    ^ u_bank[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
    ^ u_bank[3].u_sram.u_macro/A_DOUT[19]    6.717    6.717
    ^ u_bank[3].rd_data[19]$_DFFE_PP_/D               7.003   data arrival time
                                             -0.338    8.102   data required time
                                                       1.100   slack (MET)

The crossbar, lane and port paths all have more slack than the bank reads.
The worst hold path runs from a bank's command register into the bank's
address pins, where the bank asks up to 0.73 ns of hold at this corner. Hold
is not repaired before the clock tree. ::

            0.050 ^ u_bank[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.693    0.743   library hold time
           -0.665   data arrival time
           -0.078   slack (VIOLATED)

5. Checks
=========

The flow check (constraints in both modes, macros, supplies) and the floorplan
check pass on the stitched and on the placed design of run B. Each was seen
to fail on a bad input first.

* The floorplan check failed on a copy of the placed DEF with bank 0 turned
  from MX to R0 ("bank 0 is N, not MX (FS)", exit 1), on a copy with one scan
  link cut ("chain 4 ... ends at u_bank\[6\].rd_data\[5\]", exit 1), and
  exited with 2 on a missing DEF or settings file.
* The flow check failed where the scan gates of the stitching had no supply
  connection (24 supply pins), on the rail fault of section 3, on a copy of
  the stitched database with bank 1 moved onto bank 0 ("macros ...
  overlap"), and on functional constraints naming a port ``rst_nn`` that does
  not exist.
* The sign-off command's early run passed lock, sdc, constrained and
  exceptions in both modes on the stitched and the placed DEF of both runs,
  with the kit's technology LEF named under ``[platform]`` (section 6).
* The equivalence check proved the stitched netlist of both runs equal to
  the RTL, with scan_en held at 0 and the scan outputs left out.
* A later rebuild on RTL changed again (36,958 cells) restarted from
  synthesis by content, placed with +0.95 ns setup WNS and 53.68 %
  utilization, and passed both checks.

6. Open points
==============

* Hold at the bank inputs (up to 0.73 ns asked at the slow corner) is left to
  the clock tree stage, with delay cells.
* Global routing was not run, so routing overflow is unknown. The placer's
  estimate puts the most crowded 1 % of the band at 1.05 times its target.
* The sign-off configuration must name the kit's technology LEF under
  ``[platform]``. Without it the command reads the stock flow's LEF, which
  lacks the via rule that the grid uses (``viaTop1Array``), and the early run
  stops with a read error.
* The RTL is still changing, and the outline follows the netlist until RTL
  freeze.
