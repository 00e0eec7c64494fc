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

**Release 1.7** is a new layout on all layers from the RTL, made by the
release run release_1_7b from commit c53aa46 (`runs/release_1_7.rst`). Its
clock tree is built to the clock-path slew limit at the clock tree stage:
every tree net that reaches no register clock pin routes under the rule
`clock_trunk` (twice the spacing on Metal3 to Metal5, clock layer range
Metal3 to Metal5), and the stage sizes tree buffers against slew aims that
take off the largest excess of routed over estimated slew measured net by
net (`make measure-tree-estimate`). The ECO after routing changed no cell,
of the tree or otherwise. The RTL carries release 1.6's metal change: bits
7:4 of the ID register are the all-layer revision and bits 3:0 the metal
revision, each bit driven by two revision cells of its own, so the ID reads
0x5FDEC110 (release 1.6: 0x5FDEC101) and a later metal-only change sets
a revision bit by rewiring alone. Outline, pins, port budgets, the
constraints' targets, the power grid and the two lanes are those of
release 1.5. The final DEF has the SHA-256 digest 989be56a41764873 and the
filled GDS d10516bb01c50abe. The block is **not signed off**: the sign-off run ends
SIGNOFF OPEN (28 checks pass), on the TopMetal2 density rule TM2.c in `signoff/pending`
as a row that the command cannot judge at block level, and the project's RC
correlation measurement misses, as do two targets of this release listed
below.

Release 1.6 (the metal-only change of release 1.5, `runs/release_1_6.rst`)
is built from its release commit 4c05c65: in a clean checkout of that
commit, `make signoff` rebuilds release 1.5 and makes the change, and `make
handoff` writes the views of both layouts.

## Targets and results

The table holds the targets of the specification and of release 1.7
against the figures of the release run release_1_7b, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` from a clean checkout of commit
c53aa46 beside the project's checkout, with an empty `build/`
(`runs/release_1_7.rst`), with release 1.6's figures (release_1_6b) where
they are compared. Power is at the typical corner on the corrected
measurement. `runs/runs.csv` lists every run.

| Target | Limit | Release 1.7 | Release 1.6 | Source |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock among them; drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row) | SIGNOFF OPEN, 27 pass, drc TM2.c | release_1_7b |
| Clock-path slew at every tree pin, the tree stage's own report, slow corner | ≤ 205 ps | 194.4 ps (a leaf gate, which has one size; 7 pins over the leaf aim of 193 ps, none over the limit) | not reported | `7_cts_clock_slew.rpt` |
| Clock-path slew at every tree pin, every corner and mode | ≤ 205 ps | 201.0 ps slow, 168.4 ps typical, 145.8 ps fast (`clkbuf_leaf_0_clk/A`) | 182.8, 118.7, 100.5 ps | `make measure` |
| ECO changes no cell of the clock tree | none | none: the ECO changed no cell; its guard read 201.1 ps at the root buffer's load, the largest size | one buffer sized up | `9_eco_changes.rpt` |
| Clock skew in func, typical corner | ≤ 0.15 ns | 0.127 ns (0.178 slow, 0.102 fast) | 0.1503 ns, miss | release_1_7b |
| Hold margin check, the aim | ≤ 0.02 ns | 0.002 ns; global route losses 0.036 and 0.100 ns within 0.06 and 0.11 | 0.022 ns, miss | `make measure` |
| Layout stages against sign-off, the 1,000 worst endpoints per mode, corner and side and every port path | ≤ 0.005 ns | 0.0109 ns at one clock gating check (`u_lane[0].u_chien_clkgate`, func slow), **miss**; every other endpoint and port path within 0.0050 ns | ECO after repair 0.0089 ns, miss | `make measure` |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 10% of the period (0.87 ns) | placement 1.044 against 0.87 ns and clock tree 0.754 against 0.70 ns, **miss**, both on lane-to-bank command paths; global route 0.495 within 0.60 | 0.778, 0.436, 0.448, met | `make measure` |
| Hold cells, stages and ECO | ≤ 400 | 357 (3 placement, 3 clock tree, 351 global route, ECO none) | 373 | release_1_7b |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ +1.00 ns at 8.70 ns | +1.098 ns | +1.029 ns | release_1_7b |
| Hold, every corner, both modes, 50 ps uncertainty | ≥ 0 | func +0.067 (fast), +0.160 (typical), +0.264 ns (slow); shift +0.062 ns (fast) | +0.064, shift +0.060 ns | release_1_7b |
| Scan shift at 25 MHz, setup | ≥ 0 | +14.03 ns | +12.76 ns | release_1_7b |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met; skew at the port registers 0.102 ns | met, 0.142 ns | release_1_7b |
| Signal pins | the pin table's | all 96 at their place, layer, size and edge | the same | release_1_7b, `make handoff` |
| Flip-flops behind a clock gate | ≥ 90% | 5,276 of 5,639 (93.6%) | 93.5% | `make measure` |
| Workload power | ≤ 5.56 mW | 5.505 mW; sign-off's reading of the kit library 6.708 mW | 5.558 mW | `make measure-power` |
| Idle power | ≤ 3.50 mW | 3.477 mW | 3.497 mW | `make measure-power` |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.027% worst rail at sign-off's 6.7 mW | 0.029% | release_1_7b |
| Six scan chains, balanced and flushed | within 5% | 939 to 940 flops (0.1%), all six flushed | the same | `make measure` |
| DRC (kit deck, extra rules, density), LVS | no marker but TM2.c, pass | LVS pass; one DRC marker, TM2.c. The first release run (release_1_7a) failed the Metal2 and Metal5 density in the 800 µm window at the keep-out (24.87% and 23.40%), which the fill now reaches (25.74% and 29.24%) | TM2.c alone, LVS pass | release_1_7b |
| ID register | 0x5FDEC110 | the bench's ID reads pass on the RTL and both netlists | 0x5FDEC101 | release_1_7b |
| Spare cells | about 1% of the cells after synthesis, every cell within the reach, all sets whole | 22 sets, 264 logic cells (0.92% of 28,770) and 110 tie cells, farthest cell 354 µm from a set (reach 610 µm), all whole | 21 sets | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.919 / 0.950 / 1.001, 95th percentile 53.9 / 51.0 / 57.7% (placement / clock tree / global route), **miss** | 0.934 / 0.972 / 1.013, 49.3 / 52.1 / 56.8%, miss | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.6% | 99.5%, 98.5% | release_1_7b |
| Mutants caught | 85% all, 70% control | 96.7% and 90% with both testbenches, 93.3% and 90% by the locked testbench alone, which binds at a release; the survivors are proved equivalent | 96.7%, 90% | release_1_7b, `make mutant-proofs` |
| Correction time of a 24-codeword superframe, lane interval | ≤ 2,000 cycles, ≤ 128 cycles | 1,659 (1,676 at full load), 123 | the same | bench workload, full_load |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 1.400 | the same | release_1_7b |
| Keep-out, TopMetal2 | nothing of the block | none | none | `make measure` |

On the workload the block takes 5.505 mW: 2.97 mW in the clock network,
1.68 mW in the registers, 0.52 mW in the combinational cells and 0.34 mW in
the banks. The always-on trunk takes 2.16 mW (193 buffers; release 1.6
2.17 mW) in both windows. Idle, with both clocks running, it takes
3.477 mW, and in use at 576 kbps 3.484 mW (`runs/data/power/release_1_7.txt`,
`runs/data/power/release_1_7_branches_idle.txt`).

The metal change flow moved onto release 1.7's revision cells and was
tried once, not released: metal revision 1 (ID 0x5FDEC111) on release
1.7's database. The stage moved bit 0's net from its tie-low to its tie-high
cell and rerouted that one net (9 µm of added wire): its sign-off ended
SIGNOFF OPEN with 28 checks passing (drc TM2.c alone), the frozen layout and
the goals of no cell added, removed, moved or resized held, only Metal1 to
Metal3, Via1, Via2 and Metal2 fill changed in the GDS, the netlist equals
the patched RTL, and the patched bench passes on it (`runs/release_1_7.rst`,
section 9).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14), with two changes since:
release 1.5's ring domain clock gates, and release 1.7's ID revision
fields with their revision cells. Closed in release 1.7
(`runs/release_1_7.rst`):

* The clock tree is built to its limits at the clock tree stage. The
  stage's estimate was read against the routed tree net by net on release
  1.6 (`make measure-tree-estimate`): it missed the cuts of the long trunk
  nets, 20 Ω each, so the top net read 195 ps at the stage and 211 ps
  routed. The trunk routes under a rule that estimate and extraction both
  see (twice the spacing; the kit's extraction reads no width, so a wider
  wire was dropped after the design review, R37), and the stage sizes
  against aims of 177 ps (trunk) and 193 ps (leaves). The ECO touched no
  cell; the typical skew (0.127 ns) and the hold aim (0.002 ns) of release
  1.5's misses are met.
* The ID's revision fields and the revision cells, with the metal change
  flow moved onto them and tried (section 9 of the record); the
  specification's spare and metal change sections say how a later change
  sets a revision bit.
* Spare cells by the plan's rule on the new placement (22 sets), the
  specification's list of the testbench runs, and the lock compared in the
  release run (its checkout stood beside the project's).
* The integration notes say what the SoC takes again for release 1.7
  (every view) and what stays (outline, pins, port budgets, grid)
  (`doc/integration.rst`, section 8).

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses, as in every release since 1.3
  (`runs/rc_calibration.rst`, `runs/rc_attempt_2.rst`,
  `runs/rc_attempt_3.rst`): a long net's delay follows the via count of its
  path, which no estimate before detailed routing knows. **Because this
  target is not met, the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's. The kit's deck
  measures it over the block's outline, and the sign-off command cannot
  judge the block's own layers alone, so the row stands as a `tool:` row,
  tried again in release_1_7b, and the TopMetal2 check of `make measure`
  stands in. Only SIGNOFF PASS signs the block off.
* Two targets of this release are missed, with no further attempt in this
  release: the layout tool's timing reads one clock gating check 0.0109 ns
  from sign-off (its delay calculation on slews of 0.3 to 0.49 ns), and the
  placement and clock tree stages lose up to 1.044 and 0.754 ns on lane-to-
  bank command paths against margins of 0.87 and 0.70 ns.
* The tree stage's leaf aim of 193 ps is passed by one leaf gate (194.4
  ps), which has one size and drives its six registers itself; the root
  buffer's load read 150 ps at the stage and 201 ps routed, the largest
  excess of the run, inside the limit.
* The layout picture (`runs/routed.png`) and the clock tree (`runs/clock_tree.png`,
  the ruled trunk highlighted) are release 1.7's.
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, the stricter antenna deck, LVS of the hand-off netlist, timing of
  the views at the SoC, and the direct 120 ms simulation of the power in
  use. Timing does not include the coupling to the metal and active fill.
  The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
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
| `make layout` | every stage to the routed, ECO'd, filled GDS, the routed picture and the clock tree picture |
| `make handoff` | GDS, abstract LEF, Liberty, SPEF and SDC per corner and mode, and netlists in `build/handoff/views/`, each checked against the layout |
| `make signoff` | `make layout`, the whole sign-off run and `make measure` |
| `make eco` | the metal change of `eco/` on the release layout that `eco/` names by digest, its sign-off run (`signoff/sfdec_eco.toml`) and its checks, in `build/eco/` |
| `make eco-bench` | the patched testbench on the patched RTL (in `make ci`) |
| `make measure` | the project's own measurements on the last layout: RC correlation, stage margins, the layout stages against sign-off, spare cells, clock slew at every tree pin, the tree stage's estimate against the routed tree, keep-out, decap, scan flush, four-state reset, the power by unit, idle and in use, and the clock network by branch |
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
| `eco/` | the metal change's patches of the RTL and testbenches (metal revision 1 of release 1.7), and the digest of the layout it starts from |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, the metal change, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
