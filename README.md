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

**Release 1.8** is a new layout on all layers from the RTL, made by the
release run release_1_8d from commit 21b7236 (`runs/release_1_8.rst`). Both
modes' constraints now hold every data transition to 0.35 ns, where the
layout tool's delay calculation agrees with sign-off's (`make
measure-delay-agreement`), and every stage repairs to it; with that, the
setup stage margins that release 1.7 lost are won back. The
clock root has a repeater half way to the first branch point, the banks are
clocked up to three tree levels ahead of their command registers, and a leaf
clock gate over its slew aim drives its registers through a buffer. The ID
reads 0x5FDEC120 (all-layer revision 2), and the testbenches take its
revision byte from their run (`release.mk`). Outline, pins, port budgets
and the power grid are those of release 1.5. The final DEF has the SHA-256
digest 6106bbd09a320008 and the filled GDS 2bf49e9d1bbdda22. The block is **not
signed off**: the sign-off run ends SIGNOFF OPEN (28 checks pass), on the TopMetal2
density rule TM2.c in `signoff/pending` as a row that the command cannot
judge at block level, and the project's RC correlation misses, as do five
targets of this release listed below: the layout stages' timing against
sign-off at one endpoint, the typical skew, the workload and idle power,
and the trunk's slew aim on four nets.

Release 1.7 is built from its release commit c53aa46 and release 1.6 from
4c05c65: in a clean checkout of that commit, `make signoff` rebuilds the
layout and `make handoff` writes its views.

## Targets and results

The table holds the targets of the specification and of release 1.8
against the figures of the release run release_1_8d, `make signoff
SIGNOFF_ARGS=--record` and `make handoff` from a clean checkout of commit
21b7236 beside the project's checkout, with an empty `build/`
(`runs/release_1_8.rst`), with release 1.7's figures (release_1_7b). Power
is at the typical corner on the corrected measurement. `runs/runs.csv`
lists every run.

| Target | Limit | Release 1.8 | Release 1.7 | Source |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock among them; drc fails only on TM2.c (TopMetal2 density, pending as a `tool:` row) | SIGNOFF OPEN, 28 pass, drc TM2.c | release_1_8d |
| Setup stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 10% of the period (0.87 ns) | placement 0.572, clock tree 0.423, global route 0.182 ns within 0.87, 0.70 and 0.60 ns, the margin table's values applied | 1.044, 0.754 (miss), 0.495 | `make measure` |
| Layout stages against sign-off, the 1,000 worst endpoints per mode, corner and side and every port path | ≤ 0.005 ns | 0.0075 ns at `u_bank[7].command_row[3]` (func slow), **miss**: two inv_2 outputs at 0.15 to 0.16 ns read 4 to 12 ps apart; every other endpoint and port path within 0.0050 ns (release_1_8c on the same placement: 0.0039 ns) | 0.0109 ns, miss | `make measure` |
| Data transition, every data pin, every corner and mode | ≤ 0.35 ns | held: sign-off's electrical group passes, the ECO found no pin within 5 ps of it | no limit | release_1_8d |
| Clock-path slew at every tree pin, the tree stage's own report, slow corner | ≤ 205 ps, trunk aim 177 ps, leaf aim 193 ps | 176.3 ps, no pin over its aim | 194.4 ps, 7 pins over the leaf aim | `7_cts_clock_slew.rpt` |
| Clock-path slew at every tree pin, every corner and mode | ≤ 205 ps; root and trunk ≤ 177 ps at the slow corner | 192.5 ps slow (`clockgate$_429/CLK`, a trunk net into a clock gate that read 176.3 ps at the stage, over the trunk's aim), 119.5 typical, 95.5 fast; the root nets read 144.4 ps at the root buffer's input and 57.3 and 100.3 ps behind it; 5 trunk pins over 177 ps (up to 192.5 ps), **miss** | 201.0, 168.4, 145.8 ps | `make measure` |
| ECO changes no cell of the clock tree | none | none: the ECO found nothing to fix | none | `9_eco_changes.rpt` |
| Clock skew in func, typical corner | ≤ 0.15 ns | 0.155 ns, **miss** (0.214 slow, 0.132 fast) | 0.127 ns | release_1_8d |
| Hold margin check, the aim | ≤ 0.02 ns | 0.001 ns; global route losses 0.038 and 0.073 ns within 0.06 and 0.11 | 0.002 ns | `make measure` |
| Hold cells, stages and ECO | ≤ 400 | 228 (ECO none) | 357 | release_1_8d |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ +1.00 ns at 8.70 ns | +1.334 ns | +1.098 ns | release_1_8d |
| Hold, every corner, both modes, 50 ps uncertainty | ≥ 0 | +0.046 ns | +0.062 ns | release_1_8d |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met | met | release_1_8d |
| Signal pins | the pin table's | all 96 at their place, layer, size and edge | the same | release_1_8d, `make handoff` |
| Flip-flops behind a clock gate | ≥ 90% | 5,276 of 5,639 (93.6%) | 93.6% | `make measure` |
| Workload power | ≤ 5.56 mW | 5.625 mW, **miss**; sign-off's reading of the kit library 6.826 mW | 5.505 mW | `make measure-power` |
| Idle power | ≤ 3.50 mW | 3.522 mW, **miss**; in use at 576 kbps 3.530 mW | 3.477 mW | `make measure-power` |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.035% worst rail at sign-off's 6.8 mW | 0.027% | release_1_8d |
| Six scan chains, balanced and flushed | within 5% | 939 to 940 flops, all six flushed | the same | `make measure` |
| DRC (kit deck, extra rules, density), LVS | no marker but TM2.c, pass | LVS pass; one DRC marker, TM2.c. Release runs release_1_8b and release_1_8c failed the Metal3 density in the 800 µm window at the keep-out (24.80 and 24.71%); the fill now reaches 26.1% there | TM2.c alone, LVS pass | release_1_8d |
| ID register | 0x5FDEC120 | the benches' ID reads pass on the RTL and both netlists with the release's byte | 0x5FDEC110 | release_1_8d |
| Spare cells | about 1% of the cells after synthesis, every cell within the reach, all sets whole | 374 cells (22 sets), all present, tied and unmoved | 22 sets | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.948 / 1.002 / 1.036, 95th percentile 47.9 / 51.4 / 58.8% (placement / clock tree / global route), **miss** | 0.919 / 0.950 / 1.001, 53.9 / 51.0 / 57.7%, miss | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.6% | 99.5%, 98.6% | release_1_8d |
| Mutants caught | 85% all, 70% control | 96.7% and 90% with both testbenches, 93.3% and 90% by the locked testbench alone | the same | release_1_8d |
| Correction time of a 24-codeword superframe, lane interval | ≤ 2,000 cycles, ≤ 128 cycles | 1,659 (1,676 at full load), 123 | the same | bench workload, full_load |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 1.400 | the same | release_1_8d |
| Keep-out, TopMetal2 | nothing of the block | none | none | `make measure` |

On the workload the block takes 5.625 mW: 3.03 mW in the clock network,
1.61 mW in the registers, 0.66 mW in the combinational cells and 0.34 mW in
the banks. Against release 1.7, the data transition limit's buffers and
larger drivers took the combinational cells from 0.52 to 0.66 mW while the
registers fell by 0.07 mW, and the clock network rose by 0.05 mW with the
tree that the builder made on this placement. Idle, with both clocks
running, the block takes 3.522 mW, and in use at 576 kbps 3.530 mW.

The metal change flow moved onto release 1.8's layout and was tried once,
not released: metal revision 1 (ID 0x5FDEC121) on
release 1.8's database. The stage moved bit 0's net from its tie-low to
its tie-high cell and rerouted that one net; its sign-off ended SIGNOFF
OPEN with 29 checks passing (drc TM2.c alone), the frozen layout and the
goals of no cell added, removed, moved or resized held, only Metal1 to
Metal3, Via1, Via2 and the Metal2 and Metal3 fill changed in the GDS, the
netlist equals the patched RTL, and the bench passes on it with the
change's revision byte and fails on ID reads alone with the release's
(`runs/release_1_8.rst`, section 7).

## Closed and open

The RTL is frozen at commit 815531c with two lanes and a die of 1,942.08 ×
1,387.26 µm (`doc/specification.rst`, section 14), with three changes
since: release 1.5's ring domain clock gates, release 1.7's ID revision
fields with their revision cells, and release 1.8's all-layer revision.
Closed in release 1.8 (`runs/release_1_8.rst`):

* The setup stage margins are won back: the placement, clock tree and
  global route stages lose at most 0.572, 0.423 and 0.182 ns against
  margins of 0.87, 0.70 and 0.60 ns. The cause (record, section 1) was the
  data paths: long request nets driven by single-strength gates at up to
  1 ns of transition, where the stages' wire estimate cost much delay, and
  placement's latency table from another tree.
* A data transition limit of 0.35 ns in both modes, taken from where the
  two delay calculations agree (`make measure-delay-agreement`: output
  slews more than 2 ps apart on 0.1 to 0.2 % of arcs up to 0.35 ns, 2.8 to
  11 % above), held by every stage with 2 % in hand and by the ECO within
  5 ps (design review R41). It cost 3,100 cells and 0.14 mW of
  combinational power on the workload.
* The clock root: a repeater half way on the 1,275 µm root net; the root
  nets read 144, 57 and 100 ps at sign-off (release 1.7: 201 ps). The
  banks are clocked up to three tree levels ahead of their command registers,
  which took the hold cells at the bank inputs down and the read path's
  setup up (228 hold cells, setup +1.334 ns). Leaf gates over their aim
  drive their registers through a buffer; no tree pin was over its aim at
  the tree stage, and the ECO changed nothing.
* The ID 0x5FDEC120; the testbenches take the revision byte from their run
  (`release.mk`, `make design-check`), and the metal change's except list
  is generated from the layout (`make eco-except`). Design review R41 and
  R42 (the metal change's bits from the two bytes) are closed.
* The Metal3 density at the keep-out, which two release runs failed, is
  met by fill in more sizes.
* The integration notes say what the SoC takes again for release 1.8
  (every view, the reset bounds, the port references)
  (`doc/integration.rst`, section 9).

Open, with their figures in `signoff/pending` or in the table above:

* RC correlation misses, as in every release since 1.3
  (`runs/rc_calibration.rst`, `runs/rc_attempt_2.rst`,
  `runs/rc_attempt_3.rst`): a long net's delay follows the via count of its
  path, which no estimate before detailed routing knows. **Because this
  target is not met, the block is not signed off.**
* TM2.c: TopMetal2 density over the block is the SoC's. The kit's deck
  measures it over the block's outline, and the sign-off command cannot
  judge the block's own layers alone, so the row stands as a `tool:` row,
  tried again in release_1_8d, and the TopMetal2 check of `make measure`
  stands in. Only SIGNOFF PASS signs the block off.
* Five targets of release 1.8 are missed, each in `signoff/pending` with
  its cause: the stages' timing at one endpoint (0.0075 ns, two inv_2
  outputs that the two delay calculations read 4 to 12 ps apart at 0.15
  ns; release_1_8c met it at 0.0039 ns on the same placement), the typical
  skew (0.155 ns against 0.15), the workload power (5.625 against
  5.56 mW), the idle power (3.522 against 3.50 mW) and the trunk's slew
  aim at sign-off on four nets (up to 192.5 ps against 177 ps, within the
  205 ps limit). The tree that the builder makes on one placement moves
  power and skew together: of 17 tree trials on the release's placement,
  those with less clock power spread the registers' clock further, and
  release runs release_1_8b and release_1_8c, which tried two of them,
  missed the skew or other checks (record, section 5.4). No further attempt
  was made in this release.
* The layout picture (`runs/routed.png`), the clock tree
  (`runs/clock_tree.png`) and the placement (`runs/placed.png`) are
  release 1.8's.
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
| `eco/` | the metal change's patch of the RTL (metal revision 1 of release 1.8) and the digest of the layout it starts from |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages, the ECO stage, the metal change, fill, hand-off and the technology set-up (guide in `flow/README.rst`) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
