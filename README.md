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

![Routed layout](runs/routed.png)

## Targets and results

The table holds the targets of the specification against the figures of the
whole sign-off run full_pass_d (`runs/full_pass_d.rst`), made on the layout of
commit 3398a1e with the RTL of commit 815531c, and of the project's own
measurements on the same layout. The testbench figures come from its workload
runs in that sign-off run. `runs/runs.csv` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | full_pass_d |
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | ≥ 0 at 8.70 ns | +1.186 ns | full_pass_d |
| Hold, fast and slow corners, 50 ps uncertainty | ≥ 0 | +0.079 ns (fast), +0.331 ns (slow) | full_pass_d |
| Scan shift at 25 MHz, setup and hold | ≥ 0 | +12.30 ns, +0.012 ns | full_pass_d |
| Port budgets (3.5 ns Viterbi link, 3.9 ns stream, 20 ns ring) | in the constraints, met | met, port skew 78 ps | full_pass_d |
| Correction time of a 24-codeword superframe | ≤ 2,000 cycles | 1,659 (1,676 at 10 corrections a codeword) | bench workload, full_load |
| Lane interval | ≤ 128 cycles | 123 | bench workload |
| Size | about 31,000 cells (ceiling 62,000) | 36,906 (34,587 without buffers and ties) | synthesis at RTL freeze |
| Starting utilization on a 1.4:1 outline | 53% | 52.78%, die 1,942.08 × 1,387.26 µm | floorplan at RTL freeze |
| Static IR drop per rail, fed at the SoC's TopMetal2 straps | ≤ 2.5% | 0.025% worst rail at 16.9 mW | full_pass_d |
| Six scan chains, balanced | within 5% | 939 to 940 flops (0.1%), all six flushed | scan shift simulation |
| RC correlation, routed nets over 100 µm | median ±5%, 95th percentile ±15% | median 1.036 / 0.921, 95th percentile 134.6% / 56.3% (placement / global route) | `make measure`, **miss** |
| Stage margins (placement, clock tree, global route to sign-off) | each within its margin, ≤ 0.87 ns | lost −0.006, 0.018, 0.003 ns against 0.80, 0.45, 0.30 ns | `make measure` |
| DRC (kit deck, extra rules) and LVS | no marker, pass | 0 markers, pass | full_pass_d |
| Keep-out, TopMetal2 | nothing of the block | none | `make measure` |
| Line and branch coverage | ≥ 90% | 99.5%, 98.8% | full_pass_d |
| Mutants caught | 85% all, 70% control | 96.7%, 90% | full_pass_d |

## Closed and open

The RTL is frozen at commit 815531c with two lanes, 36,906 cells and a die
of 1,942.08 × 1,387.26 µm (`doc/specification.rst`, section 14). The
routed layout passes every check of the sign-off command (SIGNOFF PASS in
full_pass_d), and the project's own scan flush, reset check, stage margins,
keep-out and TopMetal2 checks pass on it.

Open items, each listed in `signoff/pending` where it is a miss:

* RC correlation misses its target. The RC table is now fitted to the
  routed layout's extraction (`runs/rc_calibration.rst`), which brought the
  placement median within 5%, but the 95th-percentile error stays far over
  15%: a per-layer table cannot follow each net's coupling, and the global
  route's trees and via counts differ from the final routes. The router's
  own extraction also gives vias a tenth of the resistance that the kit's
  technology file gives, which must be settled with the kit. **Because this
  target is not met, the block is not signed off.**
* Hold in shift mode at the fast corner is thin (+0.012 ns, the removal
  check of the ring reset synchronizer against ring_rst_n), because the
  stages repair hold in the functional mode only.
* Three mutants survive in the lanes (a read counter that never exceeds one,
  and a key-equation flag whose inverted value is overwritten before it is
  read); no port-level test can tell them apart, so they stay listed as a
  weakness of the design rather than of the bench.
* Not checked: the DRC density rules, the inside of the banks (taken as black
  boxes by DRC and LVS), and glitch power. The stricter antenna check (the
  kit's deck without credit for diodes that only a higher metal joins) found
  no marker on the layout of full_pass_d.
* The assumed SoC grid (10 µm TopMetal2 straps every 200 µm) must be
  confirmed by the SoC team (`doc/integration.rst`, section 6.2).
* The block is one flat level, so flat timing across a hierarchy does not
  apply to it.
* The size target of about 31,000 cells is exceeded by 19%; the planned size
  is corrected to 37,000 cells in the specification.

## Building and testing

The project needs these tools on the machine: the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs off), the
team's synthesis, layout, simulation and equivalence tools (named, with
versions and the steps they run, in `tools/README.rst`), OpenROAD, Yosys,
Verilator, KLayout with its Python module, Python 3, and Rumur for the
protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | the landing checks, and the test command that CI runs: reference-model tests, vector check, testbench with mutants and coverage, flow to scan stitching with its layout and floorplan checks, equivalence, early sign-off, four-state reset check and a flush of every scan chain |
| `make sim` | the twelve testbench runs on the RTL |
| `make flow` | synthesis, floorplan, grid, scan, placement, and the placed picture |
| `make layout` | every stage to the routed, merged GDS and the routed picture |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/views/` |
| `make signoff` | `make layout`, the whole sign-off run, then `make measure` |
| `make measure` | the project's own measurements on the last layout |
| `make measure-antenna-strict` | the stricter antenna check on the last GDS (about 16 minutes) |
| `make model` | the two protocol models (outside CI, needs Rumur) |

Build output goes to `build/`, which is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sfdec.sv` is the top |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | vectors generated by the reference model |
| `tests/reset_x/` | the four-state reset check's own testbench |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and finishing scripts, and the technology set-up |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table, run records and layout pictures |
