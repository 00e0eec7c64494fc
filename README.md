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

**Release 1.2** is made from commit b1b3d39 (`runs/release_1_2.rst`). The
block is **not signed off**: the sign-off command ends SIGNOFF OPEN, with
the TopMetal2 density rule TM2.c in `signoff/pending` as a row that the
command cannot judge at block level, and the project's own RC correlation
measurement misses after three attempts. Nothing else is open.

## Targets and results

The table holds the targets of the specification against the figures of the
release run release_1_2, `make signoff SIGNOFF_ARGS=--record` and `make
handoff` from a clean checkout of commit b1b3d39 with an empty `build/`
(`runs/release_1_2.rst`), on the layout with the final DEF SHA-256
29076ca04b2f2bcb, and of the project's own measurements on that layout. The
RTL is that of commit 815531c. `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row) | release_1_2 |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ 0 at 8.70 ns | +1.150 ns | release_1_2 |
| Hold in func, every corner, 50 ps uncertainty | ≥ 0 | +0.065 ns (fast), +0.142 ns (typical), +0.301 ns (slow) | release_1_2 |
| Scan shift at 25 MHz, setup and hold | ≥ 0 | +13.42 ns, +0.068 ns (fast) | release_1_2 |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met; port registers within 28 ps of the mean clock arrival on `clk` | release_1_2 |
| Correction time of a 24-codeword superframe | ≤ 2,000 cycles | 1,659 (1,676 at 10 corrections a codeword) | bench workload, full_load |
| Lane interval | ≤ 128 cycles | 123 (123 at full load) | bench workload, full_load |
| Size | about 31,000 cells (ceiling 62,000) | 36,906 after synthesis (34,587 without buffers and ties); the layout adds 208 hold cells | synthesis at RTL freeze, release_1_2 |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 2,694,170 µm², 1.400 | release_1_2 |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.054% worst rail at 17.3 mW | release_1_2 |
| Six scan chains, balanced | within 5% | 939 to 940 flops (0.1%), all six flushed | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.915 / 0.956 / 0.987, 95th percentile 57.1 / 53.1 / 57.1% (placement / clock tree / global route) | `make measure`, **miss** |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.782 within 0.87 ns, clock tree 0.542 within 0.60, global route 0.574 within 0.60 | `make measure` |
| Hold stage margins, per endpoint, fast corner, both modes | largest loss within the margin less the aim of 0.02 ns | clock tree 0.049 and 0.089 ns (logic and bank inputs), global route 0.046 and 0.071 ns, all within | `make measure` |
| Hold aim, the slack kept after routing | the layout tool's spread against sign-off plus the ECO's step | 0.02 ns (0.010 + 0.004 ns in run hold_b); spread 0.013 ns in the release | `make measure` |
| Hold cells, stages and ECO | at most 700 | 208 (172 clock tree, 36 global route, ECO none) | release_1_2 |
| DRC (kit deck, extra rules, density), LVS | no marker, pass | LVS pass; one DRC marker, TM2.c | release_1_2 |
| Density after fill | kit rules | Metal1 to Metal5 38.6 to 41.8%, TopMetal1 35.0%, Activ 37.02%; TopMetal2 0% (SoC's) | release_1_2 |
| Keep-out, TopMetal2 | nothing of the block | none | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.8% | release_1_2 |
| Mutants caught | 85% all, 70% control | 96.7%, 90%; the three survivors proved equivalent | release_1_2, `make mutant-proofs` |

On the workload at the typical corner the block takes 17.31 mW (release
1.1: 17.38 mW). The clock network takes 5.44 mW of it (31.4%), and the
decap cells' leakage 0.061 mW (0.35% of the total, 86% of the 0.071 mW of
leakage), from run release_1_2 (`doc/integration.rst`, section 6.4).

## Closed and open

The RTL is frozen at commit 815531c with two lanes, 36,906 cells and a die
of 1,942.08 × 1,387.26 µm (`doc/specification.rst`, section 14). Closed in
release 1.2 (`runs/release_1_2.rst`):

* The hold slack kept after routing is measured: the spread between the
  layout tool's timing on the sign-off extraction and sign-off plus the
  ECO's own step, 0.02 ns, in place of release 1.0's thinnest hold of
  0.14 ns. The stages' hold margins are that aim plus each class's largest
  loss, derived from run hold_c before the release run (clock tree 0.07 /
  0.11 ns, global route 0.07 / 0.10 ns, logic / bank inputs). The stages add
  208 hold cells where release 1.1's added 5,049, and the ECO has nothing
  to mend. The standard-cell area fell by 53,160 µm² to 695,870 µm² (7.1%
  of release 1.1's standard-cell area, 3.8% of its cell area with the
  banks); the power fell by 0.07 mW only, because most of release 1.1's
  0.35 mW rise was in the clock network and the decap cells' leakage
  (`runs/stage_margins.rst`, section 12).
* The bank inputs' uniform hold loss of release 1.1 was the choice of the
  population, not a bias: over all bank inputs the loss from the clock tree
  stage has a median of 0.010 ns and varies with the data wire and the
  macro's hold value. The class goes by master cell
  (`runs/stage_margins.rst`, section 12.2).
* Every endpoint file names its stage and layout, and the checks refuse a
  file of another stage or layout.
* The hand-off SDC is written and checked with the kit's LEFs read, so its
  port delays count from sign-off's register; in release 1.1 they counted
  from one 3.5 ps earlier in shift at the fast corner
  (`runs/handoff_views.rst`, sections 9 and 10). The hand-off views are
  each checked against the block (65 checks pass).

Open, each with its figure in `signoff/pending`:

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
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck on the filled GDS, LVS of the hand-off
  netlist, and timing of the views at the SoC. Timing does not include the
  coupling to the metal and active fill, which is added to the GDS alone.
  The ECO's own step was measured on run hold_b alone. In shift the layout
  tool reads the ring ports' hold up to 13 ps better than sign-off, because
  its session on the final layout chooses the register that the port delays
  count from before its scenes exist; choosing it after them was not tried. The rise of the
  IR drop from 0.031% to 0.054% was not traced.
* The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
  confirmed by the SoC team (`doc/integration.rst`, section 6.2).
* The size target of about 31,000 cells is exceeded by 19% after
  synthesis; the planned size is corrected to 37,000 cells in the
  specification. The layout adds 208 hold cells to it.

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
| `make measure` | the project's own measurements on the last layout, the decap report included |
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
