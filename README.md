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

**Release 1.1** is made from commit bcccb8d (`runs/release_1_1.rst`). The
block is **not signed off**: the sign-off command ends SIGNOFF OPEN, with
the TopMetal2 density rule TM2.c in `signoff/pending` as a row that the
command cannot judge at block level, and the project's own RC correlation
measurement misses after three attempts. Nothing else is open.

## Targets and results

The table holds the targets of the specification against the figures of the
release run release_1_1, `make signoff SIGNOFF_ARGS=--record` and `make
handoff` from a clean checkout of commit bcccb8d with an empty `build/`
(`runs/release_1_1.rst`), on the layout with the final DEF SHA-256
d588026a47cb8f59, and of the project's own measurements on that layout. The
RTL is that of commit 815531c. `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row) | release_1_1 |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ 0 at 8.70 ns | +1.155 ns | release_1_1 |
| Hold in func, every corner, 50 ps uncertainty | ≥ 0, and 0.14 ns kept by the flow | +0.197 ns (fast), +0.351 ns (typical), +0.612 ns (slow) | release_1_1 |
| Scan shift at 25 MHz, setup and hold | ≥ 0 | +13.23 ns, +0.197 ns (fast) | release_1_1 |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met, port skew 35 ps | release_1_1 |
| Correction time of a 24-codeword superframe | ≤ 2,000 cycles | 1,659 (1,676 at 10 corrections a codeword) | bench workload, full_load |
| Lane interval | ≤ 128 cycles | 123 (123 at full load) | bench workload, full_load |
| Size | about 31,000 cells (ceiling 62,000) | 36,906 after synthesis (34,587 without buffers and ties); the layout adds 5,049 hold cells | synthesis at RTL freeze, release_1_1 |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 2,694,170 µm², 1.400 | release_1_1 |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.031% worst rail at 17.4 mW | release_1_1 |
| Six scan chains, balanced | within 5% | 939 to 940 flops (0.1%), all six flushed | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.924 / 0.961 / 0.999, 95th percentile 54.5 / 52.4 / 56.5% (placement / clock tree / global route) | `make measure`, **miss** |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 0.828 within 0.87 ns, clock tree 0.514 within 0.60, global route 0.560 within 0.60 | `make measure` |
| Hold stage margins, per endpoint, fast corner, both modes | largest loss within the margin less 0.14 ns | clock tree 0.073 and 0.072 ns (logic and bank inputs), global route 0.063 and 0.077 ns, all within | `make measure` |
| ECO on the routed layout | clearly fewer than release 1.0's 1,121 cells | none needed | release_1_1 |
| DRC (kit deck, extra rules, density), LVS | no marker, pass | LVS pass; one DRC marker, TM2.c | release_1_1 |
| Density after fill | kit rules | Metal1 to Metal5 38.4 to 41.6%, TopMetal1 35.0%, Activ 36.96%; TopMetal2 0% (SoC's) | release_1_1 |
| Keep-out, TopMetal2 | nothing of the block | none | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.8% | release_1_1 |
| Mutants caught | 85% all, 70% control | 96.7%, 90%; the three survivors proved equivalent | release_1_1, `make mutant-proofs` |

## Closed and open

The RTL is frozen at commit 815531c with two lanes, 36,906 cells and a die
of 1,942.08 × 1,387.26 µm (`doc/specification.rst`, section 14). Closed in
release 1.1 (`runs/release_1_1.rst`):

* Every stage keeps its setup margin, derived per endpoint from run place_i
  and committed before the release run. Placement now sets the clock tree
  latency of an earlier layout at the clock gates, banks and registers
  (`flow/tech/clock_latency.csv`), the lane clock gates move beside their
  registers, and the setup repair behind the tree keeps to failing paths
  (`runs/stage_margins.rst`, section 9).
* Hold is repaired in the clock tree and global route stages to margins
  derived per endpoint, for the bank inputs apart from the logic, with
  0.14 ns kept after routing. The ECO stage had nothing to mend, against
  1,121 cells in release 1.0, and the thinnest hold rose to +0.197 ns. The
  price is 5,049 hold cells in the stages and 6.4% more cell area
  (`runs/stage_margins.rst`, section 10).
* Decap cells fill the rows before detailed routing, and the Activ density
  rules pass (36.96% over the die). They add 2.6 nF of decoupling at the
  typical corner and 0.058 mW of leakage (`runs/density_fill.rst`,
  section 7).
* TopMetal2 density over the block is the SoC's, which lays its straps and
  fill there. The kit's deck measures TM2.c over the block's outline, and
  the sign-off command cannot judge the block's own layers alone, so the
  row stands as a `tool:` row and the TopMetal2 check of `make measure`
  stands in.
* The hand-off views are each checked against the block (65 checks pass,
  `runs/handoff_views.rst`).

Open, each with its figure in `signoff/pending`:

* RC correlation misses after three attempts (`runs/rc_calibration.rst`,
  `runs/rc_attempt_2.rst`, `runs/rc_attempt_3.rst`). With vias at 20 ohm a
  cut, a long net's delay follows the via count of its path, which no
  estimate before detailed routing knows. **Because this target is not met,
  the block is not signed off.**
* TM2.c, as above. Only SIGNOFF PASS signs the block off.
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck on the filled GDS, LVS of the hand-off
  netlist, and timing of the views at the SoC. Timing does not include the
  coupling to the metal and active fill, which is added to the GDS alone.
* The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
  confirmed by the SoC team (`doc/integration.rst`, section 6.2).
* The size target of about 31,000 cells is exceeded by 19% after
  synthesis; the planned size is corrected to 37,000 cells in the
  specification. The layout adds 5,049 hold cells to it.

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
