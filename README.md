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

**Release 1.9** is a new layout on all layers from the RTL, made by the
release run release_1_9c from commit 0dde007 (`runs/release_1_9.rst`).
Every unit's clock branch now stands behind one unit gate, closed while the
unit has no work, and the flow builds the top of the clock tree by script,
from the clock pin to those gates, and balances the trees that the builder
makes below them. The power at rest falls from 3.52 to 0.674 mW and in
use at 576 kbps from 3.53 to 0.682 mW. The ID reads 0x5FDEC130
(all-layer revision 3). Outline, pins, port budgets and the power grid are
those of release 1.5. The final DEF has the SHA-256 digest 65929aaea1d57e37
and the filled GDS afb879f23b03392a. The block is **not signed off**: the
sign-off run ends SIGNOFF OPEN (28 checks pass), on the TopMetal2 density
rule TM2.c in `signoff/pending` as a row that the command cannot judge at
block level, and the project's RC correlation misses, as do four targets
listed below: the typical skew as written, the trunk's aim on one branch
net of the top, the ECO's change of one tree buffer and the layout stages'
timing against sign-off on one port path.

Release 1.8 is built from its release commit 21b7236 and release 1.7 from
c53aa46: in a clean checkout of that commit, `make signoff` rebuilds the
layout and `make handoff` writes its views.

## Targets and results

The table holds the targets of the specification and of release 1.9
against the figures of the release run release_1_9c, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` from a clean checkout of commit
0dde007 beside the project's checkout, with an empty `build/`
(`runs/release_1_9.rst`), with release 1.8's figures (release_1_8d). Power
is at the typical corner on the corrected measurement. `runs/runs.csv`
lists every run.

| Target | Limit | Release 1.9 | Release 1.8 | Source |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock among them; drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row, tried again) | SIGNOFF OPEN, 28 pass, drc TM2.c | release_1_9c |
| Idle power | ≤ 1.75 mW | 0.674 mW | 3.522 mW | `make measure-power` |
| Power in use at 576 kbps | ≤ 1.75 mW | 0.682 mW | 3.530 mW | `make measure-power` |
| Workload power | ≤ 5.56 mW | 4.132 mW; sign-off's reading of the kit library 4.901 mW | 5.625 mW (miss) | `make measure-power` |
| Unit gates at rest, power bench's idle and rest windows on the RTL | no edge of the six unit kinds without work, core side ≤ 12.5% | none; core side 11.86% | no unit gates | `make measure-unit-gates` |
| Clock skew in func, typical corner | ≤ 0.15 ns | 0.2571 ns, **miss**: the twelve registers that capture the Viterbi link's inputs are clocked 0.116 ns ahead on purpose, for their hold against the port's minimum delay; the other registers span 0.1416 ns (0.440 slow, 0.154 fast over all) | 0.155 ns (miss) | release_1_9c |
| Clock-path slew at every tree pin, every corner and mode | ≤ 205 ps; root and trunk up to the unit gates ≤ 177 ps at the slow corner | 194.6 ps slow at `u_bank[3].u_unit_clkgate.u_cell/CLK`, 130.3 typical, 97.1 fast; the top's root, centre and branch nets read at most 121 ps except `clknet_top_branch_1`, whose six unit gate pins read 177 to 194.6 ps (170.4 ps at the stage), **miss** | 192.5 ps; 5 trunk pins over 177 ps (miss) | `make measure` |
| Clock-path slew, the tree stage's own report, slow corner | ≤ 205 ps | 177.2 ps, 6 pins over their aim, none over the limit | 176.3 ps | `7_cts_clock_slew.rpt` |
| ECO changes no cell of the clock tree | none | one leaf buffer sized up by the ECO's clock slew guard (`clkbuf_leaf_1__00298_`, 0.2009 ns on the sign-off extraction), **miss** | none | `9_eco_changes.rpt` |
| Hold margin check, the aim | ≤ 0.02 ns | 0.008 ns; global route losses 0.063 and 0.081 ns within 0.08 and 0.11 | 0.001 ns | `make measure` |
| Hold cells, stages and ECO | ≤ 400 | 269 (placement 15, global route 253, ECO 1) | 228 | release_1_9c |
| Unit gate enables, setup at the slow corner | inside setup ≥ +1.00 ns | worst +2.558 ns (`u_sched`), func | none | release_1_9c |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ +1.00 ns at 8.70 ns | +1.906 ns | +1.334 ns | release_1_9c |
| Hold, every corner, both modes, 50 ps uncertainty | ≥ 0 | +0.027 ns | +0.046 ns | release_1_9c |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.801, clock tree 0.342, global route 0.200 ns within 0.87, 0.70 and 0.60 ns | 0.572, 0.423, 0.182 ns | `make measure` |
| Layout stages against sign-off, the 1,000 worst endpoints and every port path | ≤ 0.005 ns | 0.0056 ns on the port paths in shift at the slow corner (hold side, `u_regs.u_ring_side.u_status_clkgate.u_cell/GATE`), **miss**; every other endpoint and port path within 0.0050 ns | 0.0075 ns (miss) | `make measure` |
| Data transition, every data pin, every corner and mode | ≤ 0.35 ns | held: sign-off's electrical group passes | held | release_1_9c |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met | met | release_1_9c |
| Signal pins | the pin table's | all 96 at their place, layer, size and edge | all 96 | release_1_9c, `make handoff` |
| Flip-flops behind a clock gate | ≥ 90% | 5,627 of 5,647 register and bank clock pins (99.6%) | 93.6% | `make measure` |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.021% worst rail at sign-off's 4.9 mW | 0.035% | release_1_9c |
| Six scan chains, balanced and flushed | within 5% | 939 to 940 flops, all six flushed | the same | `make measure` |
| DRC (kit deck, extra rules, density), LVS | no marker but TM2.c, pass | LVS pass; one DRC marker, TM2.c | TM2.c alone, LVS pass | release_1_9c |
| ID register | 0x5FDEC130 | the benches' ID reads pass on the RTL and both netlists with the release's byte | 0x5FDEC120 | release_1_9c |
| Spare cells | about 1% of the cells after synthesis, every cell within the reach, all sets whole | 357 cells (21 sets), all present, tied and unmoved | 374 cells (22 sets) | `make measure` |
| Cells after synthesis | about 31,000 (specification, section 7.4) | 28,914 (27,572 without buffers and ties) | 28,759 | `make synth`, sign-off size |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.959 / 0.966 / 1.032, 95th percentile 52.7 / 50.3 / 59.6% (placement / clock tree / global route), **miss** | 0.948 / 1.002 / 1.036, 47.9 / 51.4 / 58.8% (miss) | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.6% | 99.5%, 98.6% | release_1_9c |
| Mutants caught | 85% all, 70% control | 93.3% and 90% with both testbenches, 90.0% and 85.0% by the locked testbench alone | 96.7% and 90%; 93.3% and 90% | release_1_9c |
| Correction time of a 24-codeword superframe, lane interval | ≤ 2,000 cycles, ≤ 128 cycles | 1,659 (1,676 at full load), 123 | the same | bench workload, full_load |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 1.400 | the same | release_1_9c |
| Keep-out, TopMetal2 | nothing of the block | none | none | `make measure` |

On the workload the block takes 4.132 mW: 2.03 mW in the clock network,
1.10 mW in the registers, 0.67 mW in the combinational cells and 0.34 mW in
the banks. Idle, with both clocks running, it takes 0.674 mW, and in use at
576 kbps 0.682 mW: the top of the tree takes 0.21 mW of it, the free
registers and their tree 0.19 mW, the core-side registers' status transfer
0.11 mW and the ring domain 0.06 mW, where release 1.8's always-on trunk
alone took 2.21 mW (`runs/release_1_9.rst`, section 4).

The metal change flow moved onto release 1.9's layout and was tried once,
not released: metal revision 1 (ID 0x5FDEC131) on release 1.9's database.
The stage moved bit 0's net from its tie-low to its tie-high cell and
rerouted that one net; its sign-off ended SIGNOFF OPEN with 29 checks
passing (drc TM2.c alone), the frozen layout and the goals of no cell
added, removed, moved or resized held, its path timing timed the one moved
register, only Metal1 to Metal3, Via1, Via2 and the Metal2 and Metal3 fill
changed in the GDS, the netlist equals the patched RTL, and the bench passes
on it with the change's revision byte and fails on ID reads alone with the
release's (`runs/release_1_9.rst`, section 6).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14), with four changes
since: release 1.5's ring domain clock gates, release 1.7's ID revision
fields with their revision cells, release 1.8's all-layer revision, and
release 1.9's unit clock gates with all-layer revision 3. Closed in
release 1.9 (`runs/release_1_9.rst`):

* Power at rest and in use: every unit's clock branch stands behind one
  unit gate (specification, section 8.8), planned and reviewed before the
  RTL changed (design review R43 and R44). Idle 0.674 mW and in use
  0.682 mW against 1.75 mW, the workload 4.132 mW against 5.56 mW. The
  gates are closed at rest (`make measure-unit-gates`, the second
  testbench's idle window), and `make unit-gate-audit` shows that no
  register loads behind a closed gate in any testbench run.
* The top of the tree is the flow's (`flow/clock_top.tcl`, specification
  section 8.9): a root buffer by the pin, a centre and four branch buffers
  to the unit gates, and padding that balances the units and the leaves
  that the builder makes below them. The clock tree picture shows the top in
  yellow.
* Hold aim 0.008 ns, 269 hold cells, setup +1.906 ns, the unit gate
  enables at least +2.558 ns, the stage margins within theirs, every tree
  pin within 205 ps.
* The ID 0x5FDEC130; the metal change's path timing times the registers
  that the change moves (`scripts/eco_path_pins.py`); committed run data
  name relative paths (`scripts/relative_paths.py`).

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses, as in every release since 1.3
  (`runs/rc_calibration.rst`, `runs/rc_attempt_2.rst`,
  `runs/rc_attempt_3.rst`): a long net's delay follows the via count of its
  path, which no estimate before detailed routing knows. **Because this
  target is not met, the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's. The kit's deck
  measures it over the block's outline, and the sign-off command cannot
  judge the block's own layers alone, so the row stands as a `tool:` row,
  tried again in release_1_9c, and the TopMetal2 check of `make measure`
  stands in. Only SIGNOFF PASS signs the block off.
* The typical skew as written: 0.2571 ns over every register of `clk`,
  since the twelve registers that capture the Viterbi link's inputs are
  clocked 0.116 ns ahead for their hold against the port's minimum delay;
  the other registers span 0.1416 ns. Without that lead, release run
  release_1_9a read 0.1538 ns and lost 1.04 ns of setup at placement on
  those inputs to hold delay cells.
* The trunk's aim on one branch net of the top (194.6 ps against 177 ps,
  within the 205 ps limit), the ECO's change of one leaf buffer, and the
  layout stages' timing against sign-off on one port path (0.0056 ns).
* Some enable terms pass the locked testbench alone when taken out (the
  scheduler's `dispatch_ready` and `queue_fresh`, several core-side and
  every reset term); the second testbench and the audit cover the others,
  and the locked testbench is unchanged in this release.
* The layout picture (`runs/routed.png`), the clock tree
  (`runs/clock_tree.png`) and the placement (`runs/placed.png`, drawn by
  `make layout-image` in the release's checkout after the run) are
  release 1.9's.
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck, LVS of the hand-off netlist, timing of
  the views at the SoC, the direct 120 ms simulation of the power in use
  and the metal trial's hand-off views. Timing does not include the
  coupling to the metal and active fill. The assumed SoC grid (10 µm
  TopMetal2 straps every 200 µm) must be confirmed by the SoC team
  (`doc/integration.rst`, section 6.2).

## Building and testing

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs off), the
team's synthesis, layout, simulation and equivalence tools (named, with
versions and the steps they run, in `tools/README.rst`), OpenROAD, Yosys
with ABC, Verilator, KLayout with its Python module, Python 3, ngspice for
`make measure-flop-energy`, and Rumur for the protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | the landing checks, and the test command that CI runs: reference-model tests, vector check, testbench with mutants and coverage, mutant proofs, flow to scan stitching with its layout and floorplan checks, equivalence, early sign-off, the metal change's patches and patched testbench, four-state reset check, the unit gates at rest, the unit gate audit and a flush of every scan chain |
| `make sim` | the twelve testbench runs on the RTL, each with the revision byte of `release.mk` |
| `make flow` | synthesis, floorplan, grid, scan, placement, and the placed picture |
| `make layout` | every stage to the routed, ECO'd, filled GDS, the routed picture and the clock tree picture |
| `make handoff` | GDS, abstract LEF, Liberty, SPEF and SDC per corner and mode, and netlists in `build/handoff/views/`, each checked against the layout |
| `make signoff` | `make layout`, the whole sign-off run and `make measure` |
| `make eco` | the metal change of `eco/` on the release layout that `eco/` names by digest, its sign-off run (`signoff/sfdec_eco.toml`) and its checks, in `build/eco/` |
| `make eco-bench` | the testbench with the change's revision byte on the patched RTL (in `make ci`) |
| `make measure` | the project's own measurements on the last layout: RC correlation, stage margins, the layout stages against sign-off, spare cells, clock slew at every tree pin, the tree stage's estimate against the routed tree, keep-out, decap, scan flush, four-state reset, the power by unit, idle and in use, and the clock network by branch, and the layout tool's delay calculation against sign-off's by slew |
| `make measure-flop-energy` | a ring register's clock energy per cycle in ngspice against the library's clock-pin groups |
| `make clock-slew-ratio` | the slow-to-typical slew ratios behind the clock-path slew limit |
| `make tree-groups` | every clock gate's registers, latency, distance and hold cells, and the registers that bound the skew |
| `make enable-table` | the load enables of the workload: every clock gate's width and load share |
| `make measure-antenna-strict` | the stricter antenna check on the last GDS (about 16 minutes) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants |
| `make measure-unit-gates` | the power bench on the RTL, every unit gate's edges in the idle and rest windows |
| `make unit-gate-audit` | both testbenches on a copy with the unit gates held open, failing on a register that loads behind a closed gate |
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
| `eco/` | the metal change's patch of the RTL (metal revision 1 of release 1.9) and the digest of the layout it starts from |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, the metal change, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
