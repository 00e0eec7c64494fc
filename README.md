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

**Release 1.0** is made from commit 90c5fff (`runs/release_1_0.rst`). The
block is **not signed off**: the sign-off command ends SIGNOFF OPEN, with
the Activ and TopMetal2 density rules in `signoff/pending`, and the
project's own RC correlation and placement margin checks miss.

## Targets and results

The table holds the targets of the specification against the figures of the
release run closure_final, `make signoff` from a clean checkout of commit
90c5fff with an empty `build/` (`runs/closure.rst`), on the layout with the
final DEF SHA-256 8a88d9a0cf2b55fc, and of the project's own measurements on
that layout. The RTL is that of commit 815531c. `runs/runs.csv` lists every
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, drc fails only on the pending density rules TM2.c, AFil.g and AFil.g2 | closure_final |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ 0 at 8.70 ns | +1.152 ns | closure_final |
| Hold in func, every corner, 50 ps uncertainty | ≥ 0.10 ns flow margin | +0.136 ns (fast), +0.233 ns (typical), +0.397 ns (slow) | closure_final |
| Scan shift at 25 MHz, setup and hold | ≥ 0, hold ≥ 0.10 ns | +12.29 ns, +0.136 ns (fast) | closure_final |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met, port skew 40 ps | closure_final |
| Correction time of a 24-codeword superframe | ≤ 2,000 cycles | 1,659 (1,676 at 10 corrections a codeword) | bench workload, full_load |
| Lane interval | ≤ 128 cycles | 123 (123 at full load) | bench workload, full_load |
| Size | about 31,000 cells (ceiling 62,000) | 36,906 (34,587 without buffers and ties) | synthesis at RTL freeze |
| Outline fixed at RTL freeze | 2,694,160 to 2,694,180 µm², aspect 1.39 to 1.41 | 1,942.08 × 1,387.26 µm, 2,694,170 µm², 1.400 | closure_final |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.04% worst rail at 17.0 mW | closure_final |
| Six scan chains, balanced | within 5% | 939 to 940 flops (0.1%), all six flushed | `make measure` |
| RC correlation, each stage's estimate against the sign-off extraction, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 0.936 / 0.963 / 1.008, 95th percentile 55.4 / 53.9 / 58.8% (placement / clock tree / global route) | `make measure`, **miss** |
| Stage margins, per endpoint over the 1,000 worst at sign-off | largest loss within the margin, margin ≤ 0.87 ns | placement 1.384 ns over its 0.87 ns; clock tree 0.772 within 0.80; global route 0.473 within 0.50 | `make measure`, **miss at placement** |
| DRC (kit deck, extra rules), LVS | no marker, pass | LVS pass; DRC markers only on TM2.c, AFil.g, AFil.g2 | closure_final |
| Density after fill | kit rules | Metal1 to Metal5 35.8 to 41.5%, TopMetal1 35.0%; Activ 32.1% (35%), TopMetal2 0% (SoC's) | `runs/density_fill.rst` |
| Keep-out, TopMetal2 | nothing of the block | none | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.8% | closure_final |
| Mutants caught | 85% all, 70% control | 96.7%, 90%; the three survivors proved equivalent | closure_final, `make mutant-proofs` |

## Closed and open

The RTL is frozen at commit 815531c with two lanes, 36,906 cells and a die
of 1,942.08 × 1,387.26 µm (`doc/specification.rst`, section 14). Closed in
the closure runs (`runs/closure.rst`):

* Every stage times the modes func and shift at the slow and fast corners,
  repairs hold in both modes with the 0.10 ns margin, and keeps its setup
  margin. The thinnest hold is +0.136 ns in both modes at the fast corner,
  and setup is +1.152 ns, against +0.921 ns for the earlier layout read with
  the same Liberty.
* The ECO stage (`flow/eco.tcl`) times the routed layout on the sign-off
  extraction, repairs what misses, routes the touched nets and lays the
  fill. In the release layout it added 1,121 hold buffers and resized 66
  cells.
* The flow's extraction is exactly the sign-off command's (the kit's rules,
  20 ohm a via from the kit's technology LEF), and sign-off now times with
  the kit's cell Liberty, as the flow does. The hand-off views are each
  checked against the block (`runs/handoff_views.rst`).
* The three surviving mutants are proved equivalent to the design
  (`formal/README.rst`).

Open, each with its figure in `signoff/pending`:

* RC correlation misses after three attempts (`runs/rc_calibration.rst`,
  `runs/rc_attempt_2.rst`, `runs/rc_attempt_3.rst`). With vias at 20 ohm a
  cut, a long net's delay follows the via count of its path, which no
  estimate before detailed routing knows. **Because this target is not met,
  the block is not signed off.**
* The placement stage loses 1.384 ns at a lane clock gate, over the 0.87 ns
  cap of its margin, because it times ideal clocks (`runs/stage_margins.rst`).
* The Activ density rules (32.1% against 35%, and 22.9% against 25% in the
  north-east window that holds the keep-out) cannot be met by fill while the
  rows are full of filler cells. Decap cells in their place before detailed
  routing would meet them by estimate, and were not tried. TopMetal2 density
  is the SoC's.
* Not run: the inside of the banks (black boxes in DRC and LVS), glitch
  power, LVS of the hand-off netlist, and timing of the views at the SoC.
  Timing does not include the coupling to the metal fill, which is added to
  the GDS alone.
* The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
  confirmed by the SoC team (`doc/integration.rst`, section 6.2).
* The size target of about 31,000 cells is exceeded by 19%; the planned size
  is corrected to 37,000 cells in the specification.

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
| `make measure` | the project's own measurements on the last layout |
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
