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

**Release 1.3** is made from commit f6f2d3c (`runs/release_1_3.rst`). It
gates the clock of every group of two register bits or more that share a
load enable, with gates that synthesis infers, and halves the power. The
block is **not signed off**: the sign-off command ends SIGNOFF OPEN, with
the TopMetal2 density rule TM2.c in `signoff/pending` as a row that the
command cannot judge at block level, and the project's own RC correlation
measurement misses after three attempts. Three targets of this release are
missed as well: the share of gated flip-flops, the hold margin check on one
pin, and pins that stay in place (see below).

## Targets and results

The table holds the targets of the specification and of release 1.3
against the figures of the release run release_1_3, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` from a clean checkout of commit
f6f2d3c with an empty `build/` (`runs/release_1_3.rst`), on the layout with
the final DEF SHA-256 e411dc87e4e7a25d, and of the project's own
measurements on that layout (`make measure-power` from commit 1d9452c). The
RTL is that of commit 815531c. `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row) | release_1_3 |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ 0 at 8.70 ns; release 1.3: ≥ +1.00 ns | +1.256 ns | release_1_3 |
| Hold in func, every corner, 50 ps uncertainty | ≥ 0 | +0.074 ns (fast), +0.185 ns (typical), +0.350 ns (slow) | release_1_3 |
| Scan shift at 25 MHz, setup and hold | ≥ 0 | +13.82 ns, +0.093 ns (fast) | release_1_3 |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met; skew at the port registers 0.113 ns | release_1_3 |
| Workload power, typical corner | release 1.3: ≤ 14.7 mW | 8.56 mW (release 1.2: 17.31) | release_1_3 |
| Idle power, typical corner | release 1.3: ≤ half of release 1.2's | 6.05 mW, 38.6% of release 1.2's 15.66 mW | `make measure-power` |
| Power in use, eight subchannels at 576 kbps | given | 6.06 mW (release 1.2: 15.68), computed from simulated windows | `make measure-power` |
| Flip-flops behind a clock gate | release 1.3: ≥ 90% | 4,771 of 5,639 (84.6%), **miss**: the ring domain's 514 stay ungated | synthesis, release_1_3 |
| Correction time of a 24-codeword superframe | ≤ 2,000 cycles | 1,659 (1,676 at 10 corrections a codeword) | bench workload, full_load |
| Lane interval | ≤ 128 cycles | 123 (123 at full load) | bench workload, full_load |
| Size | about 31,000 cells (ceiling 62,000) | 28,716 after synthesis (27,352 without buffers and ties), 897 of them inferred clock gates (27,668 µm²); the layout adds 607 hold cells | release_1_3 |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 2,694,170 µm², 1.400 | release_1_3 |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.037% worst rail at 8.6 mW | release_1_3 |
| Six scan chains, balanced | within 5% | 939 to 940 flops (0.1%), all six flushed | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.929 / 0.950 / 1.011, 95th percentile 52.6 / 53.0 / 59.8% (placement / clock tree / global route) | `make measure`, **miss** |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.677 within 0.87 ns, clock tree 0.461 within 0.70, global route 0.499 within 0.60 | `make measure` |
| Hold stage margins, per endpoint, fast corner, both modes | largest loss within the margin less the aim of 0.02 ns | clock tree 0.095 and 0.087 ns (logic and bank inputs, margins 0.12 / 0.14), global route 0.087 and **0.1203** ns (margins 0.12 / 0.14), **miss** by 0.0003 ns on one bank pin | `make measure` |
| Hold aim, the slack kept after routing | the layout tool's spread against sign-off plus the ECO's step | 0.02 ns (0.010 + 0.004 ns in run hold_b); spread 0.001 ns in the release | `make measure` |
| Hold cells, stages and ECO | at most 700 | 607 (2 placement, 535 clock tree, 70 global route, ECO none) | release_1_3 |
| DRC (kit deck, extra rules, density), LVS | no marker, pass | LVS pass; one DRC marker, TM2.c | release_1_3 |
| Keep-out, TopMetal2 | nothing of the block | none | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.8% | release_1_3 |
| Mutants caught | 85% all, 70% control | 96.7%, 90%; the three survivors proved equivalent | release_1_3, `make mutant-proofs` |

On the workload at the typical corner the block takes 8.56 mW: 4.38 mW in
the clock network, 3.34 mW in the registers, 0.50 mW in the combinational
cells and 0.34 mW in the banks. Idle, with both clocks running, it takes
6.05 mW, and in use at 576 kbps 6.06 mW, since the block idles in nearly
every cycle (`doc/integration.rst`, section 6.4).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14). Closed in release 1.3
(`runs/release_1_3.rst`):

* Synthesis gates the clock of every group of two register bits or more
  with a common load enable, with the clock gate wrapper's cell, whose test
  enable the scan swap puts on `scan_en` (`doc/specification.rst`, section
  8.5, reviewed as R18 to R25 of `doc/design_review.rst`). The scan chains
  take the registers of one gate one after another, placement reads a
  clock latency table of the gated netlist, and the stages' margins were
  derived again on its layouts. The workload power fell by 50.6%, the idle
  power to 38.6% of release 1.2's, and setup rose to +1.256 ns.
* The power in use is measured (`make measure-power`): by unit on the
  workload, idle and in use, on both releases' layouts.
* The clock network's rise of release 1.1 is traced to two placement
  changes together, and the tree now clusters six sinks a leaf. Release
  1.2's IR drop rise is traced to the solver's model of two overlapping
  supply stubs. Every stage reads the constraints again once its scenes
  exist, which takes the shift spread from 13 ps to 1 ps.

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses after three attempts (`runs/rc_calibration.rst`,
  `runs/rc_attempt_2.rst`, `runs/rc_attempt_3.rst`). With vias at 20 ohm a
  cut, a long net's delay follows the via count of its path, which no
  estimate before detailed routing knows. **Because this target is not met,
  the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's, which lays its
  straps and fill there. The kit's deck measures TM2.c over the block's
  outline, and the sign-off command cannot judge the block's own layers
  alone, so the row stands as a `tool:` row and the TopMetal2 check of
  `make measure` stands in. Only SIGNOFF PASS signs the block off.
* 84.6% of the flip-flops are behind a clock gate against 90%: the 514
  ring-side flip-flops on `ring_clk` read `test_mode` at their clears, timed
  to `clk`, and synthesis gates no enable where two clocks meet. Two more
  attempts at the synthesis constraints lost every gate.
* 95 of the 96 signal pins moved within their edges (up to 245 µm on the
  west edge), where they were to stay as in release 1.2: the floorplan
  places them by the netlist. With release 1.2's pins (run pins_a) the ECO
  put 3.3 ns of hold delay on the `vit_valid` path and sign-off read setup
  +0.29 ns, a 1 ns disagreement with the layout tool that was not traced,
  so the pins of release 1.3 stand and the SoC takes them from its LEF
  (`runs/release_1_3.rst`, section 5.3).
* The hold margin check misses on bank 7's `A_ADDR[6]` at global route by
  0.0003 ns: the stage estimates that crossbar wire 0.12 ns slower than the
  routed one, the RC correlation miss at one pin; the pin holds +0.074 ns
  routed. Raising the margins further did not converge (runs gate_c to
  gate_j).
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck on the filled GDS, LVS of the hand-off
  netlist, timing of the views at the SoC, and the direct 120 ms simulation
  of the power in use on release 1.3's layout (on release 1.2's it read
  3.6% under the computed figure, `runs/release_1_3.rst`, section 4). Timing does not include the coupling to the metal
  and active fill, which is added to the GDS alone.
* The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
  confirmed by the SoC team (`doc/integration.rst`, section 6.2).

## Building and testing

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs off), the
team's synthesis, layout, simulation and equivalence tools (named, with
versions and the steps they run, in `tools/README.rst`), OpenROAD, Yosys
with ABC, Verilator, KLayout with its Python module, Python 3, and Rumur for
the protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | the landing checks, and the test command that CI runs: reference-model tests, vector check, testbench with mutants and coverage, mutant proofs, flow to scan stitching with its layout and floorplan checks, equivalence, early sign-off, four-state reset check and a flush of every scan chain |
| `make sim` | the twelve testbench runs on the RTL |
| `make flow` | synthesis, floorplan, grid, scan, placement, and the placed picture |
| `make layout` | every stage to the routed, ECO'd, filled GDS and the routed picture |
| `make handoff` | GDS, abstract LEF, Liberty, SPEF and SDC per corner and mode, and netlists in `build/handoff/views/`, each checked against the block |
| `make signoff` | `make layout`, the whole sign-off run, then `make measure` |
| `make measure` | the project's own measurements on the last layout, the decap report and the power by unit, idle and in use included |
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
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
