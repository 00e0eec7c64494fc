run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_trial_lanes2,synthesis,0.06,0.00,,,,1275854,"first full RTL; 43,060 cells; synthesis estimate; chosen"
synth_trial_lanes3,synthesis,0.03,0.00,,,,1499166,"first full RTL; 59,178 cells; synthesis estimate"
synth_rerun_lanes2,synthesis,0.02,0.00,,,,1208870,"RTL after the units shrank; 36,885 cells; synthesis estimate"
synth_rerun_lanes3,synthesis,0.02,0.00,,,,1398393,"RTL after the units shrank; 49,825 cells; synthesis estimate"
placement_a,placement,0.98,0.00,-0.15,0.10 (density),not run,1382445,"43,109 cells; ideal clocks; hold before the tree; area with banks"
placement_b,placement,1.10,0.00,-0.08,0.10 (density),not run,1312328,"36,885 cells; row below the keep-out cut; ideal clocks"
full_pass_a,sign-off,1.19,0.00,0.03,0 (14 tracks over the cut capacity),0,1337335,"first whole sign-off run; 37,012 cells; slack and hold from sign-off; fails port buffers, crossings and the testbench build"
full_pass_b,sign-off,1.21,0.00,0.05,0 (3 tracks over the cut capacity),0,1336243,"36,906 cells; every port buffered; all checks pass but crossings (no entries in the configuration) and record (no runs/signoff.csv row)"
handoff,final stage,1.14,0.00,0.055,0 (9 tracks over the cut capacity),0,1337778,"36,906 cells; die height frozen, rows one site short of the keep-out; flow reports, hold over both corners; DRC from the router check only"
full_pass_c,sign-off,1.16,0.00,0.058,0 (9 tracks over the cut capacity),0,1337778,"SIGNOFF PASS at RTL freeze (commit abaea5a); 36,906 cells; IR fed at the SoC straps 0.030%; RC correlation misses (own measurement)"
full_pass_d,sign-off,1.19,0.00,0.012,0 (1 edge over the cut capacity),0,1332721,"SIGNOFF PASS with the calibrated RC table (commit 3398a1e); hold +0.012 ns in shift at fast; RC correlation still misses (own measurement)"
full_pass_e,sign-off,1.21,0.00,0.139,not read,61 (density rules),1343352,"first whole run with both modes in every stage, the ECO stage (1,034 hold buffers) and the kit's cell Liberty in sign-off; working tree ahead of commit cfafce9; fails drc (density, no metal fill) and record (figures moved)"
closure_a,final stage,1.16,0.00,0.134,0 (4 tracks over the cut capacity),0,1342024,"commit 6f44a8b; estimates from the kit's extraction rules (RC attempt 2); ECO added 1,121 hold buffers; slack and hold from the sign-off timing group; RC correlation p95 55.3 / 53.4 / 58.2%"
closure_b,final stage,1.16,0.00,0.130,not read,0,not read,"closure_a with nets over 80 um held to Metal4 and Metal5 (RC attempt 3, not kept); flow's final stage timing; RC correlation p95 62.4 / 58.6 / 44.3%"
closure_joint,final stage,0.93,0.00,0.129,not read,0,not read,"closure layout with joint switching of a gate's inputs off in every stage; ECO added 1,171 cells; final setup fell from 1.152 to 0.930 ns (u_sched.u_jobs.dispatch_pointer); not kept"
full_pass_f,sign-off,1.15,0.00,0.136,0 (4 tracks over the cut capacity),61 (density rules),1342024,"commit 42edc03 (margins 0.87 / 0.75 / 0.60); whole run with --record; final DEF 8a88d9a0cf2b55fc; every check passes but drc (density, before the fill); margins derived again from it"
closure_final,sign-off,1.15,0.00,0.136,0 (4 tracks over the cut capacity),3 (density rules TM2.c AFil.g AFil.g2 pending),1342024,"make signoff from a clean checkout of commit 90c5fff with an empty build; release 1.0; same final DEF 8a88d9a0cf2b55fc, with fill"
decap_a,sign-off drc,1.17,0.00,0.135,not read,1 (density TM2.c pending),1342024,"release 1.0 flow with decap cells laid before detailed routing and restored by the ECO; the sign-off drc check (density on) finds only TM2.c, Activ 36.96 % after fill; ECO added 1,118 cells; kept"
place_b,final stage,1.21,0.00,0.132,not read,0 (router),1341559,"decap_a with the placement latency table of closure_final and the lane clock gates moved beside their registers; placement's largest loss 1.203 ns (layout tool's timing of the final layout); ECO added 1,150 cells; kept, its clock tree stage gives the latency table in force"
place_c,final stage,1.15,0.00,0.159,not read,0 (router),1394825,"place_b with one hold margin a stage from release 1.0 (0.24 / 0.20 ns, aim 0.10 ns): clock tree stage added 5,329 hold cells, ECO none; placement's largest loss 2.563 ns; not kept"
place_d,final stage,1.16,0.00,0.145,not read,0 (router),1343764,"hold margins by class from release 1.0 (logic 0.13 / 0.13, bank inputs 0.24 / 0.20 ns, aim 0.10 ns): ECO added 907 buffers for one output 9 ps short; not kept"
place_e,sign-off slack,1.16,0.00,0.102,not read,0 (router),1337181,"place_d with the ECO mending only the ends under its aim: ECO added 1 cell, but hold at the fast corner 0.102 ns against release 1.0's 0.136; hold margins derived from it with the aim raised to 0.14 ns"
place_f,final stage,1.15,0.00,0.151,not read,0 (router),1403781,"aim 0.14 ns, hold margins from place_e (0.25 / 0.24 logic, 0.26 / 0.20 ns bank inputs): clock tree stage added 5,910 hold cells, ECO none; placement's largest loss 2.569 ns, recovery checks of the reset tree 1.9 ns; not kept"
place_g,final stage,1.15,0.00,0.151,not read,0 (router),1403781,"place_f with hold repair kept from sizing cells down; same figures, so the reset tree's loss was not from hold repair; not kept"
place_h,final stage,1.15,0.00,0.159,not read,0 (router),1404496,"place_f with setup repair behind the tree kept to failing paths: the reset tree keeps its recovery slack, placement's largest loss 1.218 ns (lane 0 syndrome logic); kept"
place_i,sign-off slack,1.15,0.00,0.157,not read,0 (router),1404423,"place_h with the repair's cell moves off sagging rails left out: placement's largest loss 0.923 ns at sign-off (u_reader.m_axis_tdata[14]); setup and hold margins derived from it and committed"
place_j,sign-off slack,1.15,0.00,0.197,not read,0 (router),1386789,"commit ec59db6's margins (from place_i): every stage keeps its setup and hold margins at sign-off, placement's largest loss 0.828 ns; ECO nothing to do; clock tree stage added 5,014 hold cells"
release_1_1,sign-off,1.15,0.00,0.197,0 (2 tracks over the cut capacity),1 (density TM2.c pending as a tool row),1386789,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit bcccb8d with an empty build; release 1.1; final DEF d588026a47cb8f59, the layout of place_j; SIGNOFF OPEN, 27 checks pass; every stage margin kept; ECO nothing to do; handoff 65 PASS"
hold_a,sign-off slack,1.12,0.00,0.044,not read,0 (router),not kept,"flow of commit ebe238b with trial hold margins 0.05 (logic) and 0.08 ns (bank inputs) at both stages and a provisional aim of 0.03 ns: 154 and 50 hold cells in the stages, routed worst hold 0.058 ns, ECO nothing to do; not kept, its build was reused for hold_c"
hold_b,sign-off slack,1.12,0.00,0.098,not read,0 (router),1334730,"hold_a's routed layout (9_route.def ccd788646f72e5cc) with an ECO aim of 0.10 ns so that the ECO mends endpoints: 142 cells added, 24 resized, 353 endpoints mended; measures the aim, 0.02 ns (spread 0.010, step 0.004 ns); hold margins derived from it"
hold_c,sign-off slack,1.14,0.00,0.068,not read,0 (router),1333859,"margins from hold_b (0.07 / 0.11 at the clock tree, 0.06 / 0.11 at global route), aim 0.02: 172 and 63 hold cells, ECO nothing to do; the global route logic class lost 0.045 ns at m_axis_tuser[2], 5 ps over its margin less the aim; margins derived again from it"
hold_d,sign-off slack,1.15,0.00,0.065,1 gcell edge over by 1 track (free tracks),0 (router),1333629,"margins from hold_c (0.07 / 0.11, 0.07 / 0.10), aim 0.02: 172 and 36 hold cells, ECO nothing to do; every stage within its setup and hold margins; final DEF 29076ca04b2f2bcb"
release_1_2,sign-off,1.15,0.00,0.065,1 gcell edge over by 1 track (free tracks),1 (density TM2.c pending as a tool row),1333629,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit b1b3d39 with an empty build; release 1.2; final DEF 29076ca04b2f2bcb, the layout of hold_d; SIGNOFF OPEN, 27 checks pass; every setup and hold stage margin and the hold aim kept; 208 hold cells, ECO nothing to do; handoff 65 PASS"
mend_check,final stage,1.15,0.00,0.065,as release_1_2,0 (router),1333629,"working tree of commit dd99b51 (shared bank instance query, file digest and percentile; ECO reuses its routed-layout slacks): stages rebuilt to 10_final in a clean clone; final DEF 29076ca04b2f2bcb as release_1_2, endpoint files and ECO report byte-identical, margin checks and the derived hold table from hold_c unchanged; no sign-off run"
synth_gating,synthesis,not read,not read,not read,not read,not read,not read,"about 30 syntheses of the full design, of units alone and of small test designs with clock gating, before gate_a: the full design got 0 gates while units alone got theirs; the clears pass the reset synchronizers' test_mode bypass, and synthesis gates no enable behind a clear that an exception (set_max_delay from rst_n) reaches or an untimed input (test_mode) feeds; timing rst_n, test_mode and ring_rst_n in synthesis alone gave 913 gates at one bit (85.0 % of flops behind a gate), 879 at three; timing test_mode to both clocks, a 43.5 ns ring clock or ring_clk as a twin of clk gave none or no more; decided constraints/synthesis.sdc"
gate_a,sign-off,1.25,0.00,0.073,not read,1 (density TM2.c pending as a tool row),1299629,"first layout of the gated netlist (commit 3d043ab less the table: synthesis gates load enables of three bits on, 879 inferred gates; placement without a clock latency table, eight sinks a leaf): whole sign-off run, SIGNOFF FAIL on record only (stale records), drc open on TM2.c; workload power 8.91 mW (release 1.2: 17.31); 595 hold cells; floorplan check failed on the frozen outline's 51.4 % (check mended); latency table generated from its clock tree stage"
gate_b,final stage,1.19,0.00,0.063,not read,0 (router),1302153,"gate_a's netlist with gate_a's latency table and six sinks a leaf: 751 hold cells (338 clock tree, 413 global route), 207 chains of them on scan data inputs, links between clock groups of different depth; not kept"
gate_b2,final stage,1.26,0.00,0.078,not read,0 (router),1296063,"gates from two bits on (897 inferred), chains stitched by clock group, placement without a table: 315 hold cells (241 and 74), 26 chains on scan data inputs; latency table generated from its clock tree stage (commit ae8d078)"
gate_c,sign-off slack,1.25,0.00,0.063,not read,0 (router),1296016,"gate_b2's netlist with its latency table, release 1.2's margins: 327 hold cells; setup margins kept; hold margins missed (clock tree 0.091 / 0.099, global route 0.068 / 0.090 ns against 0.05 / 0.09 and 0.05 / 0.08); hold margins derived from it"
gate_d,sign-off slack,1.28,0.00,0.072,not read,0 (router),1297958,"margins from gate_c (0.12 / 0.12, 0.09 / 0.12): 563 hold cells; global route logic lost 0.083 ns at the head of chain 0 (SCD, shift) against 0.07"
gate_e,sign-off slack,1.26,0.00,0.056,not read,0 (router),1297930,"global route logic margin 0.11 (largest over gate_c and gate_d): 561 hold cells; bank inputs lost 0.107 and 0.101 ns against 0.10"
gate_f,sign-off slack,1.25,0.00,0.063,not read,0 (router),1297981,"bank input margins 0.13 / 0.13: 574 hold cells; clock tree setup lost 0.671 ns against 0.60 (bank 6 command register), bank inputs 0.114 at the clock tree; setup margins derived from it (0.87 cap / 0.70 / 0.60)"
gate_g,sign-off slack,1.25,0.00,0.072,not read,0 (router),1297950,"setup margins from gate_f, hold 0.12 / 0.14 and 0.11 / 0.13: 550 hold cells; global route lost 0.098 (chain 0 head) and 0.112 ns (bank 7 A_ADDR[8]) against 0.09 and 0.11"
gate_h,sign-off slack,1.26,0.00,0.074,not read,0 (router),1298359,"hold 0.12 / 0.14 and 0.12 / 0.14: 605 hold cells; every margin kept but the bank inputs at global route, 0.1203 against 0.12 ns (bank 7 A_ADDR[6]: the stage's data arrival 0.12 ns slower than routed); final DEF e411dc87e4e7a25d, kept as the release layout"
gate_i,sign-off slack,1.25,0.00,0.080,not read,0 (router),1298422,"bank inputs at global route 0.15: 612 hold cells; clock tree logic lost 0.103 ns at u_reader.m_axis_tuser[3] against 0.10 (two gated groups 0.24 ns apart); not kept"
gate_j,sign-off slack,1.26,0.00,0.061,not read,0 (router),1299317,"clock tree logic 0.13: 700 hold cells (675 at the clock tree); global route setup lost 0.613 ns against 0.60 and bank 7 A_ADDR[6] 0.145 ns against 0.13; raising the margins did not converge, margins returned to gate_h's"
release_1_3,sign-off,1.26,0.00,0.074,not read,1 (density TM2.c pending as a tool row),1298358,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit f6f2d3c with an empty build; release 1.3; final DEF e411dc87e4e7a25d, the layout of gate_h; SIGNOFF OPEN, 27 checks pass; workload power 8.56 mW; 607 hold cells; every setup margin kept, hold margin check missed by 0.0003 ns on bank 7 A_ADDR[6]; handoff 65 PASS; make measure-power of commit 1d9452c: idle 6.05 mW, in use 6.06 mW"
pins_a,sign-off slack,0.29,0.00,0.068,not read,0 (router),not read,"commit 0152fea in a clean clone: release 1.3's flow with the 96 signal pins placed where release 1.2 has them (pin table of its final DEF); the ECO put six delay cells on vit_valid's path to u_writer.in_valid for hold, sign-off setup +0.290 ns where the final stage read +1.308, every stage margin failed; whole sign-off run stopped; pin table taken out again (cc7499e)"
pins_a_trace,ECO stage,1.31,0.00,-1.342,not read,not read,not read,"probe sessions on run pins_a's routed database (commit 0152fea): the constraints read with all four scenes in view chose u_ring.read_data[19], which clk reaches only in shift, as clk's port reference in func, so the port delays lost the tree latency (1.87 ns slow); the ECO's check of commit d12a9e7 refused to repair with the old loading code (spread 1.99 ns) and passed with the new one (0.0025 ns on port paths); runs/data/port_timing"
spares_a,clock tree,1.30,0.00,not read,not read,not read,not read,"placement and clock tree stages of commit f577f87 with and without 24 sets of spare cells, at the flow's placement, seed 2 and density 0.66: setup +1.289 / +1.276 / +1.244 without and +1.296 / +1.254 / +1.345 ns with, clock tree hold cells 535 / 583 / 594 without and 594 / 568 / 560 with; every spare cell left as placed by the repairs"
run_a,final stage,0.44,0.00,0.067,not read,0 (router),1284515,"commit d12a9e7 with release 1.2's pins, small clock gates as leaves, skew bound 0.10 ns: port delays as numbers frozen before global route's estimate (1.2 ns where the routed reference arrives at 1.96 ns), so global route put 172 delay cells on port paths and m_axis_tready lost setup to +0.435 ns; about 640 hold cells"
run_b,sign-off slack,1.16,0.00,0.063,not read,0 (router),1287884,"port delays refreshed after each stage's estimate: final stage and sign-off within 0.001 ns; skew 0.136 ns typical, 0.175 slow; clock slew 623.8 ps at 351 pins (leaf gates over wires up to 975 um); 878 hold cells, 406 of them put by global route's padding of port paths that met the margin"
run_c,final stage,1.16,0.00,0.065,not read,0 (router),1282181,"stage hold repair of the ends under the margin only: 495 hold cells (465 at the clock tree); hold losses to the routed layout 0.055 ns at the clock tree and 0.040 ns at global route for the logic, margins derived (runs/data/hold_margins_endpoints_run_c.csv)"
run_d,sign-off slack,1.11,0.00,0.081,not read,0 (router),1297649,"leaf gates only within the 60 um leaf diameter (669 leaves) and 24 spare sets: clock slew 135.7 ps, skew 0.152 ns typical, 0.212 slow, port skew 0.112 ns; 655 hold cells (616 at the clock tree, margin 0.12 ns); clock tree hold loss 0.100 ns; latency table generated from its clock tree stage"
run_e,sign-off slack,1.21,0.00,0.038,not read,0 (router),1303443,"hold repaired at global route alone (0.08 / 0.12 ns) and run d's latency table: 285 hold cells; skew 0.122 ns typical, 0.175 slow, port skew 0.105 ns; clock slew 145.5 ps at a leaf gate 30 um from its registers; final stage and ECO within 0.0018 ns of sign-off; placement lost 0.876 ns at clockgate$_760/GATE against the 0.87 ns cap, bank pins 0.105 ns against 0.10; latency table generated from its clock tree stage"
run_f,sign-off slack,1.18,0.00,0.043,not read,0 (router),not read,"commit 40a4436: spare flip-flops with scan inputs (23 sets, 391 cells), leaf gates within 50 um with the gate (399 leaves), run e's latency table, bank hold margin 0.13 ns: 342 hold cells; skew 0.148 ns typical, 0.221 slow, port skew 0.118 ns, clock slew 128.4 ps; every setup and hold margin kept; final stage within 0.005 ns of sign-off; the layout that the release run repeats"
release_1_4,sign-off,1.18,0.00,0.043,not read,1 (density TM2.c pending as a tool row),1312941,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 867e64f with an empty build; release 1.4; final DEF 2df8f192d837962b, the layout of run_f; SIGNOFF OPEN, 27 checks pass; workload power 9.045 mW (target 8.8 missed); 342 hold cells; skew 0.148 ns typical; every setup and hold margin kept; ECO and final stage within 0.0039 ns of sign-off; handoff 68 PASS; make measure-power of commit 5592970: idle 6.30 mW, in use 6.31 mW"
run_p1,sign-off slack,1.05,0.00,0.069,not read,0 (router),not read,"release 1.4's placement with the tree's root cells chosen from every clock buffer size: gated roots buf_2 to buf_8, trunk buf_16 1.40 mW and buf_8 1.63 mW; power 9.085 mW (sign-off power check); 302 hold cells; not kept"
run_p2,sign-off slack,1.04,0.00,0.061,not read,0 (router),not read,"release 1.4's placement with no root cell named to the tree builder: as run_p1, power 9.085 mW, setup +1.039 ns; not kept"
run_p3,sign-off slack,1.13,0.00,0.057,not read,0 (router),not read,"release 1.4's commit with a skew bound of 0.12 ns: latency 2.048 ns, 546 buf_16 and 154 buf_4 in the tree, clock network 5.06 mW, power 9.248 mW, typical skew 0.105 ns, 324 hold cells; not kept"
run_t1,sign-off slack,1.12,0.00,0.055,not read,0 (router),not read,"release 1.4's flow (commit 43e5b14) with the gates of one enable joined at the scan stage and a latency table of no rows: 250 of 913 gates stay, trunk 203 buffers for 526 sinks (2.51 mW against 3.06); sign-off power 7.727 mW, corrected workload 6.286 mW and idle 4.265 mW against release 1.4's 7.576 and 5.145; typical skew 0.096 ns, clock slew 113 ps; equiv, rtl, gatesim, crossings, electrical and structure pass; the join kept"
run_t2,sign-off slack,1.16,0.00,0.049,not read,0 (router),not read,"commit 9f9befb: join, clock-path slew limit of 205 ps in the constraints, no evening-out pass, latency table of no rows; typical skew 0.118 ns; corrected workload 6.121 mW, idle 4.184 mW; clock slew measurement fails at the slow corner on four loads of clknet_1_0__f_clk (1,655 um of half perimeter, 246 ps), every other tree net up to 1,283 um at 159 ps or less"
cts_d400,clock tree,,,,,,,"run_t2's placement with -distance_between_buffers 400 um: 1,860 clock buffers against 1,679 and latency 2.44 to 2.61 ns against 1.82 to 1.97 ns at the builder's estimate; not kept"
cts_split,clock tree,,,,,,,"run_t2's placement with a second driver for tree nets over 1,300 um of half perimeter: clknet_1_0__f_clk alone is split; kept"
run_t3,sign-off slack,1.13,0.00,0.055,not read,0 (router),not read,"commit a9c924e: ring domain gated in the RTL (8 gates, 505 flip-flops), join (257 gates stay), far half of a wide net on its second driver, latency table of no rows; the ECO first refused on a port path with 2.30 ns of slack read 7.6 ps apart by the layout tool and the fresh sessions, then ran with port paths judged within its reach (commit 9da115c); 358 hold cells; typical skew 0.159 ns (four top branches 48 ps apart); clock slew within 205 ps (188 ps at slow); setup margins pass but placement's (1.692 ns lost at a lane stage gate's enable without a latency table); hold margin check fails by 2 and 4 ps (0.062 and 0.114 ns lost), margins raised to 0.09 and 0.14 ns; stages against sign-off 8.9 ps at u_lane[0].u_keyeq_clkgate's enable; corrected workload 5.759 mW, idle 3.691 mW, in use 3.699 mW; latency table taken from it"
cts_evening,clock tree,,,,,,,"run_t3's placement with the evening-out pass after the split: estimated skew of clk 244 to 213 ps, of ring_clk 102 to 130 ps; not taken"
cts_skew08,clock tree,,,,,,,"run_t3's placement with a skew bound of 0.08 ns: the same tree as 0.10 ns (1,877 buffers, 150.6 ps at the builder's estimate), the builder keeping 221 ps back for routing; not taken"
cts_balance,clock tree,,,,,,,"run_t3's placement with a split net's loads shared by distance sums: stage skew estimate 0.428 ns against 0.445 ns with the far half on the second driver and 0.414 ns unsplit; kept"
eco_slew,ECO,,,,,,,"release_1_5a's routed database with the ECO's clock slew step: clkbuf_1_0__f_clk, the buf_8 at the top of the tree whose loads read 205.9 ps in the ECO's timing, resized to buf_16 (0 added, 1 resized); kept"
release_1_5a,sign-off,1.01,0.00,0.075,not read,1 (density TM2.c pending as a tool row),not read,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit fab8506 with an empty build; the first release run of 1.5; final DEF 59af3be4ef24f30b; SIGNOFF OPEN, 27 checks pass; typical skew 0.143 ns; 439 hold cells (4 placement, 2 clock tree, 433 global route) over the target of 400, with margins of 0.09 and 0.14 ns from run_t3; clock slew measurement fails at the slow corner, 206.4 ps behind a buf_8 at the top of the tree; hold margin check passes (0.039 and 0.083 ns lost); setup margins and the stages against sign-off (0.0043 ns) pass; sign-off power 6.760 mW, corrected workload 5.550 mW, idle 3.488 mW, in use 3.495 mW; handoff 68 PASS; 21 spare sets; not released"
release_1_5b,sign-off,1.03,0.00,0.063,not read,1 (density TM2.c pending as a tool row),1284807,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 7da2e93 with an empty build; release 1.5; final DEF 0e9544ca32d8adc7, GDS f851c75f5588328e; SIGNOFF OPEN, 27 checks pass; the ECO sized up the top tree buffer (buf_8 to buf_16) for the clock slew limit; clock slew 182.8 ps at slow, within 205 ps; 373 hold cells; typical skew 0.1503 ns (target 0.15 missed by 0.3 ps); hold margins and setup margins pass; hold aim 0.022 ns and the ECO's after-repair session 0.0089 ns from sign-off fail, the final stage within 0.0037 ns; sign-off power 6.768 mW, corrected workload 5.558 mW, idle 3.497 mW, in use 3.504 mW; handoff 68 PASS; 21 spare sets"
release_1_5c,GDS,,,,,,,"commit e69a62d: release_1_5b's flow with the evening-out pass after the split, as an attempt at the typical skew; the pass undid its only round (estimated skew of clk 276.9 ps before, 288.7 ps after); stopped at the GDS, the pass taken out again in commits e13278a and 538a7af"
eco_trial,metal change,1.03,0.00,0.060,not read,1 (density TM2.c; the pending row then named sfdec alone),1284807,"the metal change's first whole run, on release_1_5b's final database (DEF 0e9544ca32d8adc7): set spare_08, nor2 and inverter taken, 6 nets rerouted, 0 cells added, removed, moved or resized, final DEF a4f9b09740116580; the change's sign-off ended FAIL on drc TM2.c, which the tool row did not cover under the name sfdec-eco, and on record, which had no row yet; the second bench's first version left mutant sfdec_jobs.sv:159 (lane 0's part of subchannel 2) alive; GDS comparison passes, metal layers alone; eco-measure passes"
release_1_6a,sign-off,,,,,,,"make signoff SIGNOFF_ARGS=--record from a clean checkout of commit d79ec5f with an empty build; stopped in release 1.5's sign-off once the trial showed that the TM2.c tool row did not cover the change's configuration (widened in commit 4c05c65)"
release_1_6b,metal change,1.03,0.00,0.060,not read,1 (density TM2.c pending as a tool row),1284807,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 4c05c65 with an empty build; release 1.6; release 1.5 rebuilt with final DEF 0e9544ca32d8adc7 and GDS f851c75f5588328e, its sign-off SIGNOFF OPEN (27 pass) with every figure of release_1_5b; the change took spare_08_nor2_0 and spare_08_inv_0 (added wires 165.7, 45.9, 178.4 um), rerouted 6 nets, 0 cells added, removed, moved or resized; final DEF a4f9b09740116580, GDS 99e68ab8b326e36d; the change's sign-off SIGNOFF OPEN, 28 pass, frozen passes; equivalence, netlist bench runs, GDS layer comparison (metal layers alone), spare check (20 of 21 sets whole) and measurements pass; worst shift hold 0.060 ns (release 1.5 0.063); handoff 68 PASS for each layout; mutant and coverage checks run again in the same build from commit 4767313 with the revised second bench: 96.7 % of all mutants, sfdec_jobs.sv:159 caught"
rebuild_4ceafcf,GDS,,,,,,,"make layout from a clean checkout of commit 4ceafcf (release 1.5's last record) with an empty build: final DEF 0e9544ca32d8adc7 and GDS f851c75f5588328e, as release_1_5b"
rebuild_9936ef7,GDS,,,,,,,"make layout in the same checkout at commit 9936ef7 (the change's scripts, hooks and fresh timing option, which every stage reads): every stage redone, final DEF 0e9544ca32d8adc7 and GDS f851c75f5588328e again"
release_1_6b_bench,mutants,,,,,,,"signoff --only mutants,coverage of sfdec.toml and sfdec_eco.toml in release_1_6b's build from commit 4767313 with the revised second bench: 96.7 % of all mutants (29 of 30), 90 % of control, sfdec_jobs.sv:159 caught in both; coverage 99.5 % and 98.5 %"
trial_t0,GDS,1.16,0.00,0.046,not read,not run,,"release 1.6's netlist and latency table with the trunk rule at twice the width and spacing on Metal3 to Metal5, clock layer range Metal3-Metal5, builder rule off, one slew aim of 0.185 ns; 724 trunk nets ruled; ECO nothing to fix; sign-off timing only (parasitics, slack, clocks, electrical pass): typical skew 0.115 ns; tree estimate: trunk routed up to 31 ps over the stage at loads from 120 ps, leaves 20 ps; idle power 3.708 mW (release 1.6 3.497), trunk 2.381 mW (2.172); the width was then dropped (design review R37, R38)"
trial_t0b,global route,,,,,,,"trial_t0 with the builder's own rule left on and taken off the leaves after the tree; the tree stage gave the same tree as trial_t0 (same worst pin, same split), stopped at global route"
trial_t1,final,1.11,0.00,0.073,not read,not run,,"release 1.7's netlist (revision cells) and rule (twice the spacing on Metal3 to Metal5 at the layer's width, clock layer range), aims 0.177 trunk and 0.196 leaves, ideal clocks at placement (no latency table, new netlist); 717 trunk nets ruled, no buffer sized; ECO nothing to fix; 365 hold cells; sign-off timing only: typical skew 0.124 ns; routed tree worst 172.4 ps slow; trunk routed up to 25.9 ps over the stage, leaves 11.4 ps; idle power 3.604 mW, trunk 2.282 mW (43 buf_8 in the always-on trunk against release 1.6's 28); its clock tree stage made the latency table of the release"
release_1_7a,GDS,1.10,0.00,0.062,not read,3 (TM2.c pending; M2Fil.h 24.87 % and M5Fil.h 23.40 % in the 800 um window at the keep-out),1284766,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit ca9a98e beside the project's checkout; final DEF 989be56a41764873; SIGNOFF FAIL on drc (two metal density windows at the keep-out, which release 1.6 passed at 26.0 and 26.4 %), 28 pass, lock passes; ECO changed no cell (guard 201.1 ps at the root buffer's load, the largest size); typical skew 0.127 ns, hold aim 0.002 ns, 357 hold cells, slew 201.0 / 168.4 / 145.8 ps, idle 3.477 mW and workload 5.505 mW (report totals; the workload window's clock-pin energy check failed with no sg13g2_sdfrbpq_1 left with only its clock moving), session spread 0.0109 ns and placement and clock tree margins (1.044, 0.754 ns) missed; stopped after make signoff, and the fill was changed (release_1_7b)"
release_1_7b,GDS,1.10,0.00,0.062,not read,1 (density TM2.c pending as a tool row),1284766,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit c53aa46 beside the project's checkout with an empty build; release 1.7; final DEF 989be56a41764873 (as release_1_7a), GDS d10516bb01c50abe; SIGNOFF OPEN, 28 pass, lock passes; ECO changed no cell; tree stage worst pin 194.4 ps; slew 201.0 / 168.4 / 145.8 ps; typical skew 0.127 ns; hold aim 0.002 ns; 357 hold cells; workload 5.505 mW, idle 3.477 mW, in use 3.484 mW; trunk 2.162 mW; 22 spare sets whole; session spread 0.0109 ns and setup stage margins (1.044, 0.754 ns) missed; RC correlation missed; make signoff 67 min (status 2 on the three measurements), make handoff 3 min, 68 PASS"
metal_trial_1,metal change,1.10,0.00,0.062,not read,1 (density TM2.c pending as a tool row),1284766,"trial, not released: metal revision 1 of release 1.7 (ID 0x5FDEC111) on a copy of release_1_7b's build (final DEF 989be56a41764873 checked against eco/release_1_7_def.sha256); three runs: commit 4bb070a stopped on the unused tie cell's open net, then its sign-off failed on frozen (except named the tie-high cell) and goals (the tie-low cell left without connection counted as removed); commits e646e4f (the two cells swap nets) and 3e2f86c (except names the read-path cell _25601_): 1 net rerouted, 9 um of added wire, SIGNOFF OPEN 28 pass (drc TM2.c), frozen 11 of 11, goals 12 of 12 (0 cells added, removed, moved, resized), GDS comparison PASS (Metal1-3, Via1-2, Metal2 fill), equivalence check EQUIVALENT, netlist benches patched 12 of 12 pass and release bench 12 of 12 fail on ID alone, both refuse the release netlist, measurements pass; figures written to runs/signoff.csv with --record"
rebuild_1_7b,GDS,,,,,not run,,"make layout from a clean checkout of commit c53aa46: every stage DEF as release_1_7b's (6_place bd80884cea7c406a, 7_cts 8b2434211fc757d5, 8_groute 7fba656c7a3360ca, final 989be56a41764873); its stage databases gave the cause table of runs/release_1_8.rst section 1"
trial_a1,GDS,1.14,0.00,0.060,not read,not run,1334977,"ID 0x5FDEC120 netlist (new, no latency table: ideal clocks without latency at placement), data transition limit 0.30 ns in both SDCs, placement's second electrical repair; sign-off timing only: setup 1.143, hold 0.060 ns; stage losses placement 1.638 (clock gate enables under ideal clocks), clock tree 0.341, global route 0.172 ns; 445 hold cells; its clock tree stage made trial a2's latency table"
trial_a2,GDS,1.07,0.00,0.073,not read,not run,1323232,"limit 0.35 ns from the delay measurement, ECO data slew repair, trial a1's latency table; sign-off timing and power: losses 0.872 / 0.610 / 0.252 ns (placement 2 ps over its margin: global route downsized four buffers on lane 1's syndrome paths), 492 hold cells, workload 6.336 mW and idle 4.204 mW (always-on trunk 2.93 mW against release 1.7's 2.20 mW); its tree stage made trial a3's table"
trial_a3,GDS,1.08,0.00,0.072,not read,not run,1323475,"trial a2 with the root repeater, second drivers from 1,250 um, 2 % slew margin in the stages' repair, the ECO's 5 ps data slew reserve, trial a2's table; losses 0.775 / 0.388 / 0.211 ns (all three margins met), session spread 0.0046 ns (pass), 510 hold cells (330 at the bank inputs), workload 5.950 mW, idle 3.797 mW, 14 tree pins over the leaves' aim (two leaf gates)"
tree trials,clock tree,,,,,,,"on trial a2's and a3's placements, tree stage and global route only: hold repair kept from sizing down, bank hold margin 0.12 ns, no buf_1 hold cells (h1 to h3: 489, 494, 483 hold cells); banks' clock gates one to three levels up (b1 to b3: 459, 390, 340); builder slew aim 0.193 / 0.177 / 0.185 ns, no timing, lighter gate loads (v0 to v5; v5: no pin over its aim, 230 hold cells, clock estimate 5.66 mW; its tree stage made the latency table of the release runs)"
release_1_8a,placement,,,,,,,make signoff SIGNOFF_ARGS=--record from a clean checkout of commit f50f896 beside the project's checkout; stopped at placement after 26 s: the latency table named a leaf gate's buffer as a register domain
release_1_8b,GDS,1.66,0.00,0.058,not read,2 (M3Fil.h 24.80 % in the 800 um window at the keep-out; TM2.c pending),1318899,"make signoff SIGNOFF_ARGS=--record from a clean checkout of commit 08a8bc9 beside the project's checkout; final DEF 199a522e5ef8c8a2; SIGNOFF FAIL on drc (M3Fil.h) and electrical (fanout 9 at clkbuf_leaf_10_clk, two banks' clock gates tapped onto it), 27 pass; ECO nothing to fix; 258 hold cells; typical skew 0.148 ns; stage losses 0.620 / 0.476 / 0.244 ns; session spread 0.0066 ns at u_bank[3].command_row[3] (an inv_2 output slew 12.5 ps apart); sign-off workload power 6.976 mW (always-on trunk 2.37 mW)"
tree trials t0 to t16,clock tree,,,,,,,"on release_1_8b's placement, tree stage only (t9 and t12 also global route): downsizing passes, cluster of eight, builder cell lists, buffer distance, builder slew aim and skew bounds 0.10 to 0.15 ns; clock group estimate 4.72 to 7.47 mW against latency spreads of 0.168 to 0.404 ns (runs/release_1_8.rst section 5.4); t12 taken by release_1_8c, t9 by release_1_8d"
release_1_8c,GDS,1.56,0.00,0.071,not read,2 (M3Fil.h 24.71 % at the keep-out; TM2.c pending),,"make signoff SIGNOFF_ARGS=--record from a clean checkout of commit a8a5486 beside the project's checkout; final DEF aef4bfdd4824da44; release_1_8b's placement, tree trial t12's settings (leaves' slew aim, skew bound 0.15 ns); SIGNOFF FAIL on drc (M3Fil.h), 28 pass; typical skew 0.202 ns (target 0.15); 208 hold cells; stage losses 0.649 / 0.431 / 0.224 ns; session spread 0.0039 ns"
tree_ra,GDS,,,,,not run,,"release_1_8c's settings with global route's Metal3 adjustment 0.35 in place of 0.50, make layout: Metal3 in the 800 um window at the keep-out 24.65 %, no gain"
fill trials f1 to f5,fill,,,,,,,"release_1_8c's routes filled again: Metal3 keep-away 0.21 um (151,933 M3Fil.c markers), 5 um bars and a 0.42 um edge (24.81 %), pairs of eight sizes (26.58 %), six sizes to 5 um (26.08 %) and to 4.5 um (26.03 %, taken)"
release_1_8d,GDS,1.33,0.00,0.046,not read,1 (density TM2.c pending as a tool row),1317014,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 21b7236 beside the project's checkout with an empty build; release 1.8; release_1_8b's placement (6_place 9356b0ea391086cd), tree trial t9's tree; final DEF 6106bbd09a320008, GDS 2bf49e9d1bbdda22; SIGNOFF OPEN, 28 pass, lock passes; ECO nothing to fix; tree stage worst pin 176.3 ps, none over its aim; slew 192.5 / 119.5 / 95.5 ps (5 trunk pins over the 177 ps aim); root nets 144.4, 57.3, 100.3 ps; typical skew 0.155 ns (miss); stage losses 0.572 / 0.423 / 0.182 ns (met); session spread 0.0075 ns (miss); hold aim 0.001 ns; 228 hold cells; setup 1.334, hold 0.046 ns; workload 5.625 mW and idle 3.522 mW (both miss), in use 3.530 mW; Metal3 at the keep-out window 26.1 %; RC correlation missed"
metal_trial_1_8,metal change,1.33,0.00,0.046,not read,1 (density TM2.c pending as a tool row),1317014,"trial, not released: metal revision 1 of release 1.8 (ID 0x5FDEC121) on a copy of release_1_8d's build (final DEF 6106bbd09a320008 checked against eco/release_1_8_def.sha256), commit 5ee6057, make eco SIGNOFF_ARGS=--record; except list generated by make eco-except (_25668_); bit 0 moved from its tie-low to its tie-high cell, 1 net rerouted, total wire length +1 um; SIGNOFF OPEN 29 pass (drc TM2.c), frozen 11 of 11, goals 12 of 12 (0 cells added, removed, moved, resized), GDS comparison PASS (Metal1-3, Via1-2, Metal2 and Metal3 fill), fault copy fails, equivalence check EQUIVALENT, netlist benches 12 of 12 pass with byte 21 and 12 of 12 fail on ID alone with byte 20, both refuse the release netlist, measurements pass; figures written to runs/signoff.csv; eco-handoff not run"
trial_t1a,GDS,1.84,0.00,0.058,not read,not read,,"trial on the gated RTL (unit gates) and the flow's top of the tree, placement without a latency table, FLOW_THREADS 8, worktree beside the project's; units balanced behind their gates before the slew rounds (buf_2 padding): tree stage spread of clk's register arrivals 0.51 ns at the slow corner; sign-off (--only timing, power) typical skew 0.318 ns, inside the bank units 0.27 ns (u_bank[0].rd_valid against rd_data); sign-off power reading 4.724 mW; attempt 1"
trial_t1b,clock tree,,,,,,,"trial_t1a's placement, leaf nets padded to the 95th percentile as well, both before the slew rounds: tree stage spread 0.34 ns at the slow corner, 747 leaf padding buffers; the slew rounds then moved the balanced arrivals; not routed; attempt 2"
trial_t1,GDS,1.92,0.00,0.056,not read,not read,1326304,"trial_t1a's flow with both balances after the slew rounds, the first unit padding buffer a buf_8 and bank gates tapping only nets that a tree buffer drives; tree stage spread 0.17 ns (slow); 1,136 leaf and 80 unit padding buffers; 211 hold buffers at global route; sign-off (--only timing, power): setup +1.917, hold +0.056, typical skew 0.102 ns; measured workload 4.137, idle 0.612, in use 0.620 mW; hold loss at global route 0.071 ns (margin 0.08 then, 0.10 derived from it); latency table and the global route hold margin derived from it; attempt 3"
release_1_9a,GDS,1.93,0.00,0.066,not read,1 (density TM2.c pending as a tool row),,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit b864f1e beside the project's checkout with an empty build; final DEF e277a8567a8876c7; SIGNOFF OPEN, 28 pass, drc TM2.c; workload 4.099, idle 0.629, in use 0.637 mW; typical skew 0.1538 ns (miss); placement stage loss 1.037 ns against 0.87 at the twelve link inputs (hold delay cells of 0.66 ns), miss; tree estimate measurement failed on five leaf buffers without a load; a metal trial on it reached SIGNOFF OPEN with 29 pass and was stopped"
release_1_9b,sign-off,,,,,,,"the same from commit 16e9161 (input capture registers 0.25 ns ahead, a second unit pass); final DEF 106ad87e2c4d1c5a; stopped in its sign-off once its tree showed five leaf buffers without a load, with its metal trial"
release_1_9c,GDS,1.91,0.00,0.027,not read,1 (density TM2.c pending as a tool row),689096,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 0dde007 beside the project's checkout with an empty build; release 1.9; final DEF 65929aaea1d57e37, GDS afb879f23b03392a; SIGNOFF OPEN, 28 pass, lock among them, drc TM2.c alone; make signoff exit 2 on the RC correlation and the session spread; handoff 68 PASS; workload 4.132, idle 0.674, in use 0.682 mW; typical skew 0.2571 ns over all (0.1416 without the twelve input capture registers), miss; top branch net 194.6 ps against the trunk aim 177, miss; ECO sized one leaf buffer, miss; stage margins 0.801/0.342/0.200; hold aim 0.008 ns; 269 hold cells; 1,229 leaf and 58 unit padding buffers; mutants 93.3/90 (90.0/85.0 locked alone); coverage 99.5/98.6; area is the cell area"
metal_trial_1_9,metal change,1.91,0.00,0.027,not read,1 (density TM2.c pending as a tool row),,"trial, not released: metal revision 1 of release 1.9 (ID 0x5FDEC131) on a copy of release_1_9c's build (final DEF 65929aaea1d57e37 checked against eco/release_1_9_def.sha256), commit 6f2d90e, make eco SIGNOFF_ARGS=--record; except list _26045_; bit 0 moved; SIGNOFF OPEN, 29 pass, drc TM2.c; frozen 11/11, goals 12/12; eco-paths timed u_ring.read_data[0] in 8 sessions; GDS comparison PASS (Metal1-3, Via1-2, Metal2 and Metal3 fill), fault copy fails; EQUIVALENT; benches 12/12 pass with byte 31, 12/12 fail on ID reads alone with 30; release netlist refused; eco-handoff not run"
release_1_10a,placement,,,,,,,"make layout from a clean checkout of commit 79b767e beside the project's checkout with an empty build (release 1.10: ownership from the fifth frame's completion, ID 0x5FDEC140); stopped at placement, since the clock latency table was of release 1.9's netlist (dd3891198481ff9d) and the new netlist is 447f1eec3dac98ce; the same checkout then served as trial_u1"
trial_u1,clock tree,1.92,0.00,-0.053,,,,"release_1_10a's checkout with the latency table emptied (ideal clocks at placement), make clock-latency-table RUN=trial_u1: tree stage worst pin 176.3 ps, none over its aim; 542 rows written to flow/tech/clock_latency.csv for the release run; hold before repair at the tree stage as the stage reports it"
release_1_10b,GDS,1.91,0.00,0.066,not read,1 (density TM2.c pending as a tool row),688797,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 2495e2a beside the project's checkout with an empty build; release 1.10 (ownership from the fifth frame's completion, ID 0x5FDEC140); final DEF 869a605a41f9cc5e, GDS 37a7e2af0cbe3621; SIGNOFF OPEN, 28 pass, lock among them, drc TM2.c alone; make signoff exit 2 on the RC correlation and the session spread (0.0099 ns); handoff 68 PASS; workload 4.078, idle 0.615, in use 0.623 mW; typical skew 0.2934 ns over all (0.1861 without the twelve input capture registers), miss; top nets at most 146.2 ps; ECO sized one leaf buffer, miss; stage margins 0.635/0.370/0.192; hold aim 0.001 ns; 280 hold cells; 933 leaf padding buffers; mutants 93.3/90 (90.0/85.0 locked alone); coverage 99.70/98.86; synthesis 29,452 cells; area is the cell area"
metal_trial_1_10,metal change,1.91,0.00,0.066,not read,1 (density TM2.c pending as a tool row),,"trial, not released: metal revision 1 of release 1.10 (ID 0x5FDEC141) on a copy of release_1_10b's build (final DEF 869a605a41f9cc5e checked against eco/release_1_10_def.sha256), commit a756891, make eco SIGNOFF_ARGS=--record; except list _26132_; bit 0 moved; SIGNOFF OPEN, 29 pass, drc TM2.c; frozen 11/11, goals 12/12; eco-paths timed u_ring.read_data[0] in 8 sessions; GDS comparison PASS (Metal1-3, Via1-2, Metal2 and Metal3 fill), fault copy fails; EQUIVALENT; benches 12/12 pass with byte 41, 12/12 fail on ID reads alone with 40; release netlist refused; eco-handoff not run"
trial_v1,clock tree,1.93,0.00,-0.163,,,,"checkout of the mended RTL with ID 0x5FDEC150 (the commits up to 191a594 in one local commit, the same sources) beside the project's checkout, latency table emptied (ideal clocks at placement), make clock-latency-table RUN=trial_v1: netlist 79d36e6a29f36985, 28,944 cells; tree stage worst pin 176.9 ps, none over its aim; 542 rows written to flow/tech/clock_latency.csv (34f267f); hold is the worst over the scenes before its repair at global route (shift, slow corner)"
release_1_11a,GDS,1.80,0.00,0.076,not read,1 (density TM2.c pending as a tool row),695104,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit 34f267f beside the project's checkout with an empty build; release 1.11 candidate (restart drops a held frame event, ID 0x5FDEC150), placed with trial_v1's latency table; final DEF 24376122603055fb; SIGNOFF OPEN, 28 pass, drc TM2.c alone; make signoff exit 2 on the RC correlation, the placement margin (0.944 ns at clockgate$_299/GATE, margin 0.87) and the session spread (0.0050 ns, 9_eco_before against a fresh session); handoff 68 PASS; top branch net 188.0 ps at u_bank[0]'s unit gate; not released, its clock tree stage gave the latency table of release_1_11b (df63499); area is the cell area"
release_1_11b,GDS,1.78,0.00,0.074,not read,1 (density TM2.c pending as a tool row),691729,"make signoff SIGNOFF_ARGS=--record then make handoff from a clean checkout of commit df63499 beside the project's checkout with an empty build; release 1.11 (restart drops a held frame event, ID 0x5FDEC150); a first start from the table's commit before its message was reworded was stopped in synthesis after a minute; final DEF b2764e85e3692098, GDS a75fc9ae70a5eced; SIGNOFF OPEN, 28 pass, lock among them, drc TM2.c alone; make signoff exit 2 on the RC correlation alone; session spread 0.0049 ns; ECO nothing to fix; handoff 68 PASS; workload 4.314, idle 0.632, in use 0.641 mW; typical skew 0.2730 ns over all (0.1351 without the twelve input capture registers), miss; top branch net 184.7 ps at u_bank[5]'s unit gate over the trunk aim of 177 ps, miss; stage margins 0.728/0.353/0.243; hold aim 0.001 ns; 293 hold cells; 1006 leaf padding buffers; mutants 93.3/90 (90.0/85.0 locked alone); coverage 99.82/98.97 with case 4 of the third testbench; synthesis 28,944 cells; area is the cell area"
metal_trial_1_11,metal change,1.78,0.00,0.074,not read,1 (density TM2.c pending as a tool row),,"trial, not released: metal revision 1 of release 1.11 (ID 0x5FDEC151) on a copy of release_1_11b's build (final DEF b2764e85e3692098 checked against eco/release_1_11_def.sha256), commit 16de256, make eco SIGNOFF_ARGS=--record; except list _26308_; bit 0 moved; SIGNOFF OPEN, 29 pass, drc TM2.c; frozen 11/11, goals 12/12; eco-paths timed the one moved register in 8 sessions; GDS comparison PASS (Metal1-3, Via1-2, Metal2 fill), fault copy fails; EQUIVALENT; benches 12/12 pass with byte 51, 12/12 fail on ID reads alone with 50; release netlist refused; eco-handoff not run"
