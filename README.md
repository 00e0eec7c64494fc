# sfdec: DAB+ superframe recovery and RS(120,110) decoder

sfdec takes the byte stream behind a car radio SoC's Viterbi decoder, stores
up to eight DAB+ subchannels in eight single-port 512x32 SRAM banks, finds
each subchannel's superframe boundary with the Fire code, corrects every
RS(120,110) codeword with errors and erasures (2e + f ≤ 10) in two decoder
lanes, and sends the corrected superframes on a 32-bit AXI4-Stream.
Configuration and status ride a daisy-chained register ring on a clock of
its own. The block is placed flat on IHP SG13G2 and runs at 115 MHz
(8.70 ns). The specification is `doc/specification.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes in
`doc/integration.rst`.

<img src="runs/routed.png" alt="Routed layout" width="480">

**Release 1.6** is the layout of release 1.5 with one metal-only change,
made by the release run release_1_6b from commit 4c05c65
(`runs/release_1_6.rst`). Bits 7:0 of the ID register become the layout
revision, so the ID reads 0x5FDEC101 where release 1.5 reads 0x5FDEC100,
and nothing else in the function changes. The run rebuilt release 1.5
first, from its unchanged RTL, constraints and layout scripts, and its
final DEF came out with release 1.5's digest 0e9544ca32d8adc7. The change
then took two spare cells of one set into use, a NOR gate and an inverter,
and rerouted six nets: no cell was added, removed, moved or resized, and no
shape changed below Metal1 or on TopVia1 and TopMetal1. Release 1.6's final
DEF has the SHA-256 digest a4f9b09740116580 and its filled GDS
99e68ab8b326e36d. The block is **not signed off**: both sign-off runs end
SIGNOFF OPEN, on the TopMetal2 density rule TM2.c in `signoff/pending` as a
row that the command cannot judge at block level, and the project's RC
correlation measurement of release 1.5's stages misses after three
attempts.

The RTL change and the testbenches' expected ID are patches in `eco/`,
applied to a copy of the sources in `build/`, so that `rtl/` and `tb/` stay
release 1.5's. `make signoff` builds release 1.5 and runs its sign-off and
measurements, then makes the change on that database
(`flow/metal_eco.tcl`) and runs the change's own sign-off configuration
(`signoff/sfdec_eco.toml`) and its checks. Release 1.5 stays buildable as
the base of the change (`runs/release_1_5.rst`). Release 1.5 corrected the
power measurement, which had counted every flip-flop's clock edge about
twice, so release 1.4's figures were measured again: workload 7.576 mW,
idle 5.145 mW and in use 5.154 mW, where they were released as 9.000, 6.297
and 6.306 mW (`runs/release_1_4.rst`, section 10).

## Targets and results

The table holds the targets of the specification and of releases 1.5 and
1.6 against the figures of the release run release_1_6b, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` from a clean checkout of commit
4c05c65 with an empty `build/` (`runs/release_1_6.rst`). The figures are
those of the change's layout (final DEF a4f9b09740116580) by its own
sign-off run and the project's measurements, and where they differ, those
of the rebuilt release 1.5 (final DEF 0e9544ca32d8adc7) in parentheses. The
rebuilt release 1.5 gave every sign-off figure of release 1.5's own release
run release_1_5b again. Power is at the typical corner on the corrected
measurement. The mutant row comes from the coverage and mutant checks run
again in the same build from commit 4767313 with the revised second
testbench. `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN for both layouts: 28 checks of the change pass (27 of release 1.5), drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row) | release_1_6b |
| Release 1.5 rebuilt as the change's start | final DEF 0e9544ca32d8adc7 | 0e9544ca32d8adc7, GDS f851c75f5588328e | release_1_6b |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 6 nets rerouted; two spare cells taken | release_1_6b, frozen |
| Frozen layout | netlist (but the 3 cells of the change), base layers, placement, pins and their order, outline, ports, clock tree, TopVia1, TopMetal1 | unchanged | release_1_6b, frozen |
| GDS, layer by layer | no shape differs below Metal1 (Cont included), on TopVia1 or TopMetal1 | only Metal1 to Metal5, Via1 to Via4 and metal fill differ | `make gds-compare` |
| ID register | 0x5FDEC101 on the change, bits 7:0 the layout revision | patched bench passes on the patched RTL and on the change's netlist; locked bench fails on the ID reads alone | release_1_6b, `make eco-netlist-benches` |
| Equivalence | the change's netlist equals the patched RTL, release 1.5's the frozen RTL | equal (sign-off equiv and rtl, and `make eco-equiv`); the change's netlist differs from the frozen RTL at `ring_out_data[0]` | release_1_6b |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ 0 at 8.70 ns; releases 1.5 and 1.6: ≥ +1.00 ns | +1.029 ns | release_1_6b |
| Hold in func, every corner, 50 ps uncertainty | ≥ 0 | +0.064 ns (fast), +0.129 ns (typical), +0.261 ns (slow) | release_1_6b |
| Scan shift at 25 MHz, setup and hold | ≥ 0 | +12.76 ns, +0.060 ns (fast; release 1.5 +0.063 ns) | release_1_6b |
| Paths into the changed register (`ring_clk`, 40 ns) | ≥ 0 | setup +31.564 ns (release 1.5 +32.260), hold +0.420 ns at fast (+0.257) | `make eco-paths` |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met; skew at the port registers 0.142 ns | release_1_6b |
| Signal pins | the pin table's, those of releases 1.0 to 1.2 | all 96 at their place, layer, size and edge (frozen pins and hand-off checks) | release_1_6b |
| Workload power | release 1.5: ≤ 8.0 mW and ≤ 90% of release 1.4's 7.576 mW | 5.558 mW (73%); sign-off's reading of the kit library 6.768 mW | `make measure-power` |
| Idle power | release 1.5: ≤ 4.8 mW and ≤ 90% of release 1.4's 5.145 mW | 3.497 mW (68%) | `make measure-power` |
| Power in use, eight subchannels at 576 kbps | given | 3.504 mW, computed from simulated windows | `make measure-power` |
| Clock-path slew limit at every tree pin, every corner and mode | ≤ 205 ps (sign-off's 150 ps at typical, carried to slow) | 182.8 ps slow, 118.7 ps typical, 100.5 ps fast | `make measure` |
| Clock skew in func, typical corner | ≤ 0.15 ns | 0.1503 ns (0.215 slow, 0.122 fast), **miss** by 0.3 ps | release_1_6b |
| Hold cells, stages and ECO | at most 400 | 373 (4 placement, none at the clock tree, 369 global route, ECO none) | release_1_5 rebuilt |
| Layout stages against sign-off, every endpoint of the 1,000 worst per mode, corner and side and every port path | ≤ 0.005 ns | final stage 0.0037 ns; ECO against fresh sessions 0.0037 ns; ECO after its repair 0.0089 ns, **miss** | release 1.5, `make measure` |
| Hold margin check: stage losses, per endpoint, fast corner, both modes | largest loss within the margin less the aim of 0.02 ns | global route 0.033 and 0.073 ns (logic and bank inputs, margins 0.08 / 0.13) | release 1.5, `make measure` |
| Hold margin check: the aim, the layout tool's spread plus the ECO's own step | ≤ 0.02 ns | 0.022 ns, **miss**, so the check fails: the ECO sized up the top tree buffer, which moved every endpoint | release 1.5, `make measure` |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.778 within 0.87 ns, clock tree 0.436 within 0.70, global route 0.448 within 0.60 | release 1.5, `make measure` |
| Flip-flops behind a clock gate | reported | 5,272 of 5,639 (93.5%), 505 of the ring domain's 516 among them | synthesis |
| Spare cells | about 1% of the cells after synthesis, sets by the plan's rule | 252 logic cells (0.87%) and 105 tie cells in 21 sets; the change took 2, and 20 sets are whole | `make measure` |
| Correction time of a 24-codeword superframe | ≤ 2,000 cycles | 1,659 (1,676 at 10 corrections a codeword) | bench workload, full_load |
| Lane interval | ≤ 128 cycles | 123 (123 at full load) | bench workload, full_load |
| Size | about 31,000 cells (ceiling 62,000) | 28,860 after synthesis (27,544 without buffers and ties), 896 of them inferred clock gates, of which the scan stage keeps 233 | release 1.5 |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 2,694,170 µm², 1.400 | release_1_6b |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.029% worst rail at sign-off's 6.8 mW | release_1_6b |
| Six scan chains, balanced | within 5% | 939 to 940 flops (0.1%), all six flushed | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.934 / 0.972 / 1.013, 95th percentile 49.3 / 52.1 / 56.8% (placement / clock tree / global route) | release 1.5, `make measure`, **miss** |
| DRC (kit deck, extra rules, density), LVS | no marker, pass | LVS pass; one DRC marker, TM2.c | release_1_6b |
| Keep-out, TopMetal2 | nothing of the block | none | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.5% | release_1_6b |
| Mutants caught | 85% all, 70% control | 96.7% (29 of 30), 90% (18 of 20) with the second testbench, which catches `sfdec_jobs.sv:159`; the survivors left are proved equivalent; 93.3% and 90% by the locked testbench alone, which binds at a release | release_1_6b_bench, `make mutant-proofs` |

On the workload the block takes 5.56 mW: 3.03 mW in the clock network, of
which the always-on trunk takes 2.17 mW, 1.69 mW in the registers, 0.50 mW
in the combinational cells and 0.34 mW in the banks. Idle, with both clocks
running, it takes 3.50 mW, and in use at 576 kbps 3.50 mW, since the block
idles in nearly every cycle (`doc/integration.rst`, section 6.4).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14), with one change in
release 1.5, the ring domain's clock gates, and the metal-only change of
release 1.6, which stands as patches in `eco/`. Closed in release 1.6
(`runs/release_1_6.rst`):

* The first metal-only change with the spare cells: bits 7:0 of the ID
  register read the layout revision, 0x01 (`doc/interface.rst`, section
  3.1; `doc/specification.rst`, section 10.7). The layout script derives the
  ID's select term from the read registers in the netlist, takes the spare
  set with the least added wire (spare_08: 165.7, 45.9 and 178.4 µm, within
  the reach of 610 µm) and routes the six touched nets alone.
* The change has its own sign-off configuration with a frozen start on the
  rebuilt release 1.5 layout, goals of no cell added, removed, moved or
  resized, and its own checks: equivalence with the patched RTL, the twelve
  testbench runs on its netlist with both testbenches, the GDS compared layer
  by layer, the paths into the changed register, the spare check with the
  cells taken into use, and the measurements that a layout without stages
  of its own can take. `make handoff` writes and checks the views of both
  layouts.
* A second testbench, written from the specification apart from the RTL
  units, puts uncorrectable codewords into every subchannel and checks the
  uncorrectable mark on every beat. It catches the mutant survivor
  `sfdec_jobs.sv:159` of release 1.5. The sign-off command counts an extra
  testbench for its coverage and mutant runs, but not at a `--release` run,
  where the locked testbench alone binds.
* The integration notes say what the SoC takes again for release 1.6 (GDS,
  netlists, parasitics, timing views) and what stays (outline, pins,
  abstract, constraints, power grid) (`doc/integration.rst`, section 8).

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses after three attempts (`runs/rc_calibration.rst`,
  `runs/rc_attempt_2.rst`, `runs/rc_attempt_3.rst`). With vias at 20 ohm a
  cut, a long net's delay follows the via count of its path, which no
  estimate before detailed routing knows. **Because this target is not met,
  the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's, which lays its
  straps and fill there. The kit's deck measures TM2.c over the block's
  outline, and the sign-off command cannot judge the block's own layers
  alone, so the row stands as a `tool:` row, tried again in both sign-off
  runs of release_1_6b, and the TopMetal2 check of `make measure` stands in.
  Only SIGNOFF PASS signs the block off.
* The misses of release 1.5 stand on its layout, which release 1.6 keeps:
  the typical skew of 0.1503 ns against 0.15 ns, the ECO's own view after
  its repair at 0.0089 ns from sign-off, the hold aim at 0.022 ns, and 21
  spare sets where release 1.4 had 23 (`signoff/pending`).
* The change moved the register that the port delays count from in shift
  at the fast corner, as two registers near the clock arrivals' mean traded
  places, so the worst shift hold fell from 0.063 to 0.060 ns on
  `ring_in_first`; it is met.
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck on the filled GDS, LVS of the hand-off
  netlist, timing of the views at the SoC, and the direct 120 ms simulation
  of the power in use. Timing does not include the coupling to the metal
  and active fill, which is added to the GDS alone. Release 1.4 stays
  buildable from commit 867e64f and was not rebuilt.
* The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
  confirmed by the SoC team (`doc/integration.rst`, section 6.2).

## Building and testing

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs off), the
team's synthesis, layout, simulation and equivalence tools (named, with
versions and the steps they run, in `tools/README.rst`), OpenROAD, Yosys
with ABC, Verilator, KLayout with its Python module, Python 3, ngspice for
`make measure-flop-energy`, and Rumur for the protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | the landing checks, and the test command that CI runs: reference-model tests, vector check, testbench with mutants and coverage, mutant proofs, flow to scan stitching with its layout and floorplan checks, equivalence, early sign-off, the metal change's patches and patched testbench, four-state reset check and a flush of every scan chain |
| `make sim` | the twelve testbench runs on the RTL |
| `make flow` | synthesis, floorplan, grid, scan, placement, and the placed picture |
| `make layout` | every stage to the routed, ECO'd, filled GDS and the routed picture |
| `make handoff` | GDS, abstract LEF, Liberty, SPEF and SDC per corner and mode, and netlists in `build/handoff/views/` for release 1.5's layout and in `build/eco/handoff/views/` for release 1.6's, each checked against its layout |
| `make signoff` | `make layout`, the whole sign-off run and `make measure` on release 1.5's layout, then `make eco` |
| `make eco` | the metal change on the last layout, its sign-off run (`signoff/sfdec_eco.toml`) and its checks, in `build/eco/` |
| `make eco-bench` | the patched testbench on the patched RTL (in `make ci`) |
| `make measure` | the project's own measurements on the last layout: RC correlation, stage margins, the layout stages against sign-off, spare cells, clock slew at every tree pin, keep-out, decap, scan flush, four-state reset, the power by unit, idle and in use, and the clock network by branch |
| `make measure-flop-energy` | a ring register's clock energy per cycle in ngspice against the library's clock-pin groups |
| `make clock-slew-ratio` | the slow-to-typical slew ratios behind the clock-path slew limit |
| `make tree-groups` | every clock gate's registers, latency, distance and hold cells, and the registers that bound the skew |
| `make enable-table` | the load enables of the workload: every clock gate's width and load share |
| `make measure-antenna-strict` | the stricter antenna check on the last GDS (about 16 minutes) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants |
| `make model` | the two protocol models (outside CI, needs Rumur) |

Build output goes to `build/`, which is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sfdec.sv` is the top |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `formal/` | equivalence proofs of the surviving mutants |
| `tests/cases/` | vectors generated by the reference model |
| `tests/reset_x/` | the four-state reset check's own testbench |
| `tests/uncorrectable/` | the second testbench, uncorrectable codewords in every subchannel |
| `eco/` | the metal change's patches of the RTL and testbenches, and the digest of the layout it starts from |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, the metal change, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
