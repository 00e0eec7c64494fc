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

**Release 1.11** is a new layout on all layers from the RTL, made by the
release run release_1_11b from commit df63499 (`runs/release_1_11.rst`).
It mends a restart that met a frame event held at the writer: the event
entered the search after the restart and was tested at the subchannel's new
values, so the subchannel could lock on a frame that it never received
there. A restart now drops the held event as well, and the third testbench
checks it at the ports. The ID reads 0x5FDEC150 (all-layer revision 5).
Outline, pins, port budgets and the power grid are those of release 1.5.
The final DEF has the SHA-256 digest b2764e85e3692098 and the filled GDS
a75fc9ae70a5eced. The block is **not signed off**: the sign-off run ends
SIGNOFF OPEN (28 checks pass), on the TopMetal2 density rule TM2.c in
`signoff/pending` as a row that the command cannot judge at block level,
and the project's RC correlation misses, as do two targets listed below:
the typical skew and the trunk's slew aim on one branch net.

Release 1.10 is built from its release commit 2495e2a, release 1.9 from
0dde007, release 1.8 from 21b7236 and release 1.7 from c53aa46: in a clean
checkout of that commit, `make signoff` rebuilds the layout and `make
handoff` writes its views. The metal changes tried on releases 1.9 and
1.10 (`eco/release_1_9`, `eco/release_1_10`, kept outside the build and the
landing checks) run with `make eco` at commits 6f2d90e and 4fcf097.

## Targets and results

The table holds the targets of the specification against the figures of
the release run release_1_11b, `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit df63499 beside the
project's checkout, with an empty `build/` (`runs/release_1_11.rst`), with
release 1.10's figures (release_1_10b). Power is at the typical corner on
the corrected measurement. `runs/runs.csv` lists every run.

| Target | Limit | Release 1.11 | Release 1.10 | Source |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock among them; drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row, tried again) | SIGNOFF OPEN, 28 pass, drc TM2.c | release_1_11b |
| A restart drops a frame event held at the writer, third testbench case 4 | no lock and no superframe from a frame before the switch | none at all eight offsets | LOCK 7 and a superframe at four of eight (fails) | `tests/ownership` in the sign-off run's function checks, release_1_11b |
| Superframe owned from the fifth frame's completion, third testbench cases 1 to 3 | at most 3 lost offsets in a row, each case | 3 in each case (d = 76 to 78) | the same | release_1_11b |
| Idle power | ≤ 1.75 mW | 0.632 mW | 0.615 mW | `make measure-power` |
| Power in use at 576 kbps | ≤ 1.75 mW | 0.641 mW | 0.623 mW | `make measure-power` |
| Workload power | ≤ 5.56 mW | 4.314 mW; sign-off's reading of the kit library 5.092 mW | 4.078 mW | `make measure-power` |
| Unit gates at rest, power bench's idle and rest windows on the RTL | no edge of the six unit kinds without work, core side ≤ 12.5% | none; core side 11.86% | none; 11.86% | `make measure-unit-gates` |
| Clock skew in func, typical corner | ≤ 0.15 ns | 0.2730 ns, **miss**: the twelve registers that capture the Viterbi link's inputs are clocked 0.137 ns ahead on purpose, for their hold against the port's minimum delay; the other registers span 0.1351 ns (0.442 slow, 0.168 fast over all) | 0.2934 ns (miss) | release_1_11b |
| Clock-path slew at every tree pin, every corner and mode | ≤ 205 ps; root and trunk up to the unit gates ≤ 177 ps at the slow corner | 196.0 ps slow at `clkbuf_leaf_18__00287_/A`, 128.3 typical, 91.9 fast; one top branch net over the trunk's aim, **miss**: `clknet_top_branch_0` reads 184.7 ps at `u_bank[5].u_unit_clkgate.u_cell/CLK` and over 177 ps at two more unit gates | 201.6 ps; top nets at most 146.2 ps | `make measure` |
| Clock-path slew, the tree stage's own report, slow corner | ≤ 205 ps | 182.7 ps, none over its aim | 184.3 ps | `7_cts_clock_slew.rpt` |
| ECO changes no cell of the clock tree | none | none: the ECO found nothing to repair | one leaf buffer (miss) | `9_eco_changes.rpt` |
| Hold margin check, the aim | ≤ 0.02 ns | 0.001 ns; global route losses 0.040 and 0.069 ns within 0.08 and 0.11 | 0.001 ns | `make measure` |
| Hold cells, stages and ECO | ≤ 400 | 293 (placement 1, global route 292, ECO 0) | 280 | release_1_11b |
| Unit gate enables, setup at the slow corner | inside setup ≥ +1.00 ns | worst +2.439 ns (`u_sched`), func | +2.927 ns | release_1_11b |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ +1.00 ns at 8.70 ns | +1.785 ns | +1.906 ns | release_1_11b |
| Hold, every corner, both modes, 50 ps uncertainty | ≥ 0 | +0.074 ns | +0.066 ns | release_1_11b |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.728, clock tree 0.353, global route 0.243 ns within 0.87, 0.70 and 0.60 ns | 0.635, 0.370, 0.192 ns | `make measure` |
| Layout stages against sign-off, the 1,000 worst endpoints and every port path | ≤ 0.005 ns | 0.0049 ns (func, slow corner, setup side), the ECO's database against a fresh session as well | 0.0099 ns (miss) | `make measure` |
| Data transition, every data pin, every corner and mode | ≤ 0.35 ns | held: sign-off's electrical group passes | held | release_1_11b |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met | met | release_1_11b |
| Signal pins | the pin table's | all 96 at their place, layer, size and edge | all 96 | release_1_11b, `make handoff` |
| Flip-flops behind a clock gate | ≥ 90% | 5,623 of 5,643 register and bank clock pins (99.6%) | 99.6% | `make measure` |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.017% worst rail at sign-off's 5.09 mW | 0.028% | release_1_11b |
| Six scan chains, balanced and flushed | within 5% | 939 to 940 flops, all six flushed | the same | `make measure` |
| DRC (kit deck, extra rules, density), LVS | no marker but TM2.c, pass | LVS pass; one DRC marker, TM2.c | TM2.c alone, LVS pass | release_1_11b |
| ID register | 0x5FDEC150 | the benches' ID reads pass on the RTL and both netlists with the release's byte | 0x5FDEC140 | release_1_11b |
| Spare cells | about 1% of the cells after synthesis, every cell within the reach, all sets whole | 391 cells (23 sets), all present, tied and unmoved | 408 cells (24 sets) | `make measure` |
| Cells after synthesis | about 31,000 (specification, section 7.4) | 28,944 (27,570 without buffers and ties) | 29,452 | `make synth`, sign-off size |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.908 / 0.953 / 1.007, 95th percentile 54.6 / 51.9 / 59.4% (placement / clock tree / global route), **miss** | 0.937 / 0.973 / 1.034, 51.2 / 50.4 / 59.5% (miss) | `make measure` |
| Line and branch coverage | ≥ 90% | 99.8%, 99.0%, with the three testbenches | 99.7%, 98.9% | release_1_11b |
| Mutants caught | 85% all, 70% control | 93.3% and 90% with the three testbenches, 90.0% and 85.0% by the locked testbench alone | the same | release_1_11b |
| Correction time of a 24-codeword superframe, lane interval | ≤ 2,000 cycles, ≤ 128 cycles | 1,659 (1,676 at full load), 123 | the same | bench workload, full_load |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 1.400 | the same | release_1_11b |
| Keep-out, TopMetal2 | nothing of the block | none | none | `make measure` |

On the workload the block takes 4.314 mW: 2.20 mW in the clock network,
1.12 mW in the registers, 0.66 mW in the combinational cells and 0.34 mW in
the banks. Idle, with both clocks running, it takes 0.632 mW, and in use at
576 kbps 0.641 mW; the core-side registers' status transfer takes 0.19 mW
of it (`runs/release_1_11.rst`, section 4). The clock network takes 0.235
mW more than release 1.10's on the workload, with 318 more tree buffers;
this was not investigated further.

The metal change flow moved onto release 1.11's layout and was tried
once, not released: metal revision 1 (ID 0x5FDEC151) on release 1.11's
database. The stage moved bit 0's net from its tie-low to its tie-high
cell and rerouted that one net; its sign-off ended SIGNOFF OPEN with 29
checks passing (drc TM2.c alone), the frozen layout and the goals of no
cell added, removed, moved or resized held, its path timing timed the one
moved register, only Metal1 to Metal3, Via1, Via2 and the Metal2 fill
changed in the GDS, the netlist equals the patched RTL, and the bench
passes on it with the change's revision byte and fails on ID reads alone
with the release's (`runs/release_1_11.rst`, section 5).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14), with six changes
since: release 1.5's ring domain clock gates, release 1.7's ID revision
fields with their revision cells, release 1.8's all-layer revision,
release 1.9's unit clock gates, release 1.10's ownership mend and release
1.11's restart mend with all-layer revision 5. Closed in release 1.11
(`runs/release_1_11.rst`):

* A restart clears the frame event that the writer holds for the
  subchannel behind the one pending in the search (interface, section
  6.3), so a subchannel locks only on a frame received at its new values.
  Case 4 of the third testbench (`tests/ownership`) fails on release 1.10's
  RTL and passes on this one, and the slot model now holds the writer's
  event register and checks that a lock and every counted frame come from
  a frame written since the last restart.
* The layout stages' timing within 0.005 ns of sign-off (0.0049 ns), and
  the ECO left the clock tree as routed, both missed in release 1.10. The
  skew without the twelve input capture registers is 0.1351 ns.
* Hold +0.074 ns, 293 hold cells, setup +1.785 ns, the unit gate enables
  at least +2.439 ns, the stage margins within theirs, every tree pin
  within 205 ps, idle 0.632 mW, in use 0.641 mW, workload 4.314 mW.

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses, as in every release since 1.3
  (`runs/rc_calibration.rst`, `runs/rc_attempt_2.rst`,
  `runs/rc_attempt_3.rst`): a long net's delay follows the via count of its
  path, which no estimate before detailed routing knows. **Because this
  target is not met, the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's. The kit's deck
  measures it over the block's outline, and the sign-off command cannot
  judge the block's own layers alone, so the row stands as a `tool:` row,
  tried again in release_1_11b, and the TopMetal2 check of `make measure`
  stands in. Only SIGNOFF PASS signs the block off.
* The typical skew: 0.2730 ns over every register of `clk`, since the
  twelve registers that capture the Viterbi link's inputs are clocked
  0.137 ns ahead for their hold against the port's minimum delay.
* The trunk's aim of 177 ps, met in release 1.10, is missed again on one
  top branch net (184.7 ps at `u_bank[5].u_unit_clkgate.u_cell/CLK`, the
  tree stage estimated 162.0 ps). The tree's top was not changed in this
  release.
* Some enable terms pass the locked testbench alone when taken out (the
  scheduler's `dispatch_ready`, several core-side and every reset term, on
  release 1.9's RTL, not repeated since); the second testbench and the
  audit cover the others, and the locked testbench is unchanged.
* Weaknesses: the third testbench checks a deferred switch's outcome by
  LOCK and DEFERRED, not by the new base, and relies on a fixed phase of
  `ring_clk` to `clk` in every case. Its stream monitor sizes every
  superframe as s = 1, which all its subchannels use. A bank write that the
  writer issued before a restart still lands at the subchannel's old
  position (interface, section 6.3); that it leaves nothing at the ports
  rests on reasoning, not on a test.
* The layout picture (`runs/routed.png`), the clock tree
  (`runs/clock_tree.png`) and the placement (`runs/placed.png`, drawn by
  `make layout-image` in the release's checkout after the run) are
  release 1.11's.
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
| `make ci` | the landing checks, and the test command that CI runs: reference-model tests, vector check, the three testbenches with mutants and coverage, mutant proofs, flow to scan stitching with its layout and floorplan checks, equivalence, early sign-off, the metal change's patches and patched testbench, four-state reset check, the unit gates at rest, the unit gate audit and a flush of every scan chain |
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
| `tests/ownership/` | the third testbench, superframe ownership and restarts against an apply |
| `eco/` | the metal change's patch of the RTL (metal revision 1 of release 1.11) and the digest of the layout it starts from; `eco/release_1_9` and `eco/release_1_10` hold those of releases 1.9 and 1.10, outside the build |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, the metal change, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
