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

**Release 1.10** is a new layout on all layers from the RTL, made by the
release run release_1_10b from commit 2495e2a (`runs/release_1_10.rst`).
It mends the ownership that an apply's decision reads: a subchannel owns
its superframe from the completion of the fifth frame, also while the
frame's event waits for the search, so a change in that time is deferred
and a new region over the superframe is refused as busy, where release 1.9
switched at once and lost the superframe. A third testbench checks it at
the ports. The ID reads 0x5FDEC140 (all-layer revision 4). Outline, pins,
port budgets and the power grid are those of release 1.5. The final DEF
has the SHA-256 digest 869a605a41f9cc5e and the filled GDS
37a7e2af0cbe3621. The block is **not signed off**: the sign-off run ends
SIGNOFF OPEN (28 checks pass), on the TopMetal2 density rule TM2.c in
`signoff/pending` as a row that the command cannot judge at block level,
and the project's RC correlation misses, as do three targets listed below:
the typical skew, the ECO's change of one tree buffer and the layout
stages' timing against sign-off on the shift paths.

Release 1.9 is built from its release commit 0dde007, release 1.8 from
21b7236 and release 1.7 from c53aa46: in a clean checkout of that commit,
`make signoff` rebuilds the layout and `make handoff` writes its views.
The metal change tried on release 1.9 (`eco/release_1_9`, kept outside
the build and the landing checks) runs with `make eco` at commit 6f2d90e.

## Targets and results

The table holds the targets of the specification against the figures of
the release run release_1_10b, `make signoff SIGNOFF_ARGS=--record` and
`make handoff` from a clean checkout of commit 2495e2a beside the
project's checkout, with an empty `build/` (`runs/release_1_10.rst`), with
release 1.9's figures (release_1_9c). Power is at the typical corner on
the corrected measurement. `runs/runs.csv` lists every run.

| Target | Limit | Release 1.10 | Release 1.9 | Source |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock among them; drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row, tried again) | SIGNOFF OPEN, 28 pass, drc TM2.c | release_1_10b |
| Superframe owned from the fifth frame's completion, third testbench | at most 3 lost offsets in a row, each case | 3 in each of the three cases (d = 76 to 78) | 58, 58 and 6 (fails) | `tests/ownership` in `make check-function`, commit 2e33f3d |
| Idle power | ≤ 1.75 mW | 0.615 mW | 0.674 mW | `make measure-power` |
| Power in use at 576 kbps | ≤ 1.75 mW | 0.623 mW | 0.682 mW | `make measure-power` |
| Workload power | ≤ 5.56 mW | 4.078 mW; sign-off's reading of the kit library 4.854 mW | 4.132 mW | `make measure-power` |
| Unit gates at rest, power bench's idle and rest windows on the RTL | no edge of the six unit kinds without work, core side ≤ 12.5% | none; core side 11.86% | none; 11.86% | `make measure-unit-gates` |
| Clock skew in func, typical corner | ≤ 0.15 ns | 0.2934 ns, **miss**: the twelve registers that capture the Viterbi link's inputs are clocked 0.107 ns ahead on purpose, for their hold against the port's minimum delay; the other registers span 0.1861 ns (0.476 slow, 0.178 fast over all) | 0.2571 ns (miss) | release_1_10b |
| Clock-path slew at every tree pin, every corner and mode | ≤ 205 ps; root and trunk up to the unit gates ≤ 177 ps at the slow corner | 201.6 ps slow at `clkbuf_leaf_4__01181_/A`, 126.3 typical, 85.3 fast; the top's root, centre and branch nets read at most 146.2 ps (`u_bank[0].u_unit_clkgate.u_cell/CLK`) | 194.6 ps; one top branch net over 177 ps (miss) | `make measure` |
| Clock-path slew, the tree stage's own report, slow corner | ≤ 205 ps | 184.3 ps, 12 pins over their aim, none over the limit | 177.2 ps | `7_cts_clock_slew.rpt` |
| ECO changes no cell of the clock tree | none | one leaf buffer sized up by the ECO's clock slew guard (`clkbuf_leaf_0__00290_`, 0.2033 ns on the sign-off extraction), **miss** | one leaf buffer (miss) | `9_eco_changes.rpt` |
| Hold margin check, the aim | ≤ 0.02 ns | 0.001 ns; global route losses 0.045 and 0.079 ns within 0.08 and 0.11 | 0.008 ns | `make measure` |
| Hold cells, stages and ECO | ≤ 400 | 280 (placement 9, global route 271, ECO 0) | 269 | release_1_10b |
| Unit gate enables, setup at the slow corner | inside setup ≥ +1.00 ns | worst +2.927 ns (`u_bank[7]`), func | +2.558 ns | release_1_10b |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ +1.00 ns at 8.70 ns | +1.906 ns | +1.906 ns | release_1_10b |
| Hold, every corner, both modes, 50 ps uncertainty | ≥ 0 | +0.066 ns | +0.027 ns | release_1_10b |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.635, clock tree 0.370, global route 0.192 ns within 0.87, 0.70 and 0.60 ns | 0.801, 0.342, 0.200 ns | `make measure` |
| Layout stages against sign-off, the 1,000 worst endpoints and every port path | ≤ 0.005 ns | 0.0099 ns in shift at the slow corner (setup side, `u_bank[7].u_unit_clkgate.u_cell/GATE`) and 0.0051 ns on the hold side, **miss**; in func within 0.0029 ns | 0.0056 ns (miss) | `make measure` |
| Data transition, every data pin, every corner and mode | ≤ 0.35 ns | held: sign-off's electrical group passes | held | release_1_10b |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met | met | release_1_10b |
| Signal pins | the pin table's | all 96 at their place, layer, size and edge | all 96 | release_1_10b, `make handoff` |
| Flip-flops behind a clock gate | ≥ 90% | 5,623 of 5,643 register and bank clock pins (99.6%) | 99.6% | `make measure` |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.028% worst rail at sign-off's 4.85 mW | 0.021% | release_1_10b |
| Six scan chains, balanced and flushed | within 5% | 939 to 940 flops, all six flushed | the same | `make measure` |
| DRC (kit deck, extra rules, density), LVS | no marker but TM2.c, pass | LVS pass; one DRC marker, TM2.c | TM2.c alone, LVS pass | release_1_10b |
| ID register | 0x5FDEC140 | the benches' ID reads pass on the RTL and both netlists with the release's byte | 0x5FDEC130 | release_1_10b |
| Spare cells | about 1% of the cells after synthesis, every cell within the reach, all sets whole | 408 cells (24 sets), all present, tied and unmoved | 357 cells (21 sets) | `make measure` |
| Cells after synthesis | about 31,000 (specification, section 7.4) | 29,452 (28,046 without buffers and ties) | 28,914 | `make synth`, sign-off size |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.937 / 0.973 / 1.034, 95th percentile 51.2 / 50.4 / 59.5% (placement / clock tree / global route), **miss** | 0.959 / 0.966 / 1.032, 52.7 / 50.3 / 59.6% (miss) | `make measure` |
| Line and branch coverage | ≥ 90% | 99.7%, 98.9%, the same with the third testbench in CI at commit f4d9007 | 99.5%, 98.6% | release_1_10b |
| Mutants caught | 85% all, 70% control | 93.3% and 90% with the first two testbenches and with all three in CI at commit f4d9007, 90.0% and 85.0% by the locked testbench alone | the same | release_1_10b |
| Correction time of a 24-codeword superframe, lane interval | ≤ 2,000 cycles, ≤ 128 cycles | 1,659 (1,676 at full load), 123 | the same | bench workload, full_load |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 1.400 | the same | release_1_10b |
| Keep-out, TopMetal2 | nothing of the block | none | none | `make measure` |

On the workload the block takes 4.078 mW: 1.97 mW in the clock network,
1.11 mW in the registers, 0.66 mW in the combinational cells and 0.34 mW in
the banks. Idle, with both clocks running, it takes 0.615 mW, and in use at
576 kbps 0.623 mW; the core-side registers' status transfer takes 0.17 mW
of it (`runs/release_1_10.rst`, section 4).

The metal change flow moved onto release 1.10's layout and was tried
once, not released: metal revision 1 (ID 0x5FDEC141) on release 1.10's
database. The stage moved bit 0's net from its tie-low to its tie-high
cell and rerouted that one net; its sign-off ended SIGNOFF OPEN with 29
checks passing (drc TM2.c alone), the frozen layout and the goals of no
cell added, removed, moved or resized held, its path timing timed the one
moved register, only Metal1 to Metal3, Via1, Via2 and the Metal2 and
Metal3 fill changed in the GDS, the netlist equals the patched RTL, and the
bench passes on it with the change's revision byte and fails on ID reads
alone with the release's (`runs/release_1_10.rst`, section 5).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14), with five changes
since: release 1.5's ring domain clock gates, release 1.7's ID revision
fields with their revision cells, release 1.8's all-layer revision,
release 1.9's unit clock gates, and release 1.10's ownership mend with
all-layer revision 4. Closed in release 1.10 (`runs/release_1_10.rst`):

* Ownership from the fifth frame's completion (interface, section 6.2):
  the search's `sf_formed` covers the fifth frame's event while it waits
  at the writer, in the search or in the start register, and the busy
  check, the switch or deferral and the release of a deferred change read
  it with the scheduler's ownership. The job queue's take-back, which a
  restart could then never reach, is removed. The third testbench
  (`tests/ownership`) fails on release 1.9's RTL in every case and passes
  on this one; the slot model states the same ownership.
* The top of the tree's nets within the trunk's aim of 177 ps (at most
  146.2 ps), which release 1.9 missed on one branch net.
* Hold +0.066 ns, 280 hold cells, setup +1.906 ns, the unit gate enables
  at least +2.927 ns, the stage margins within theirs, every tree pin
  within 205 ps, idle 0.615 mW, in use 0.623 mW, workload 4.078 mW.

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses, as in every release since 1.3
  (`runs/rc_calibration.rst`, `runs/rc_attempt_2.rst`,
  `runs/rc_attempt_3.rst`): a long net's delay follows the via count of its
  path, which no estimate before detailed routing knows. **Because this
  target is not met, the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's. The kit's deck
  measures it over the block's outline, and the sign-off command cannot
  judge the block's own layers alone, so the row stands as a `tool:` row,
  tried again in release_1_10b, and the TopMetal2 check of `make measure`
  stands in. Only SIGNOFF PASS signs the block off.
* The typical skew: 0.2934 ns over every register of `clk`, since the
  twelve registers that capture the Viterbi link's inputs are clocked
  0.107 ns ahead for their hold against the port's minimum delay; the other
  registers span 0.1861 ns (release 1.9: 0.1416 ns). No attempt on it was
  made in this release.
* The ECO's change of one leaf buffer, and the layout stages' timing
  against sign-off on the shift paths (0.0099 ns).
* Some enable terms pass the locked testbench alone when taken out (the
  scheduler's `dispatch_ready`, several core-side and every reset term, on
  release 1.9's RTL); the second testbench and the audit cover the others,
  and the locked testbench is unchanged.
* Weaknesses: the third testbench checks a deferred switch's outcome by
  LOCK and DEFERRED, not by the new base, and relies on a fixed phase of
  `ring_clk` to `clk`.
* The layout picture (`runs/routed.png`), the clock tree
  (`runs/clock_tree.png`) and the placement (`runs/placed.png`, drawn by
  `make layout-image` in the release's checkout after the run) are
  release 1.10's.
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
| `tests/ownership/` | the third testbench, superframe ownership against an apply's decision |
| `eco/` | the metal change's patch of the RTL (metal revision 1 of release 1.10) and the digest of the layout it starts from; `eco/release_1_9` holds release 1.9's, outside the build |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, the metal change, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
