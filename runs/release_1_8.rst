.. =============================================================================
.. release_1_8.rst : release 1.8 of sfdec, stage margins won back
.. =============================================================================

===========
Release 1.8
===========

1. Cause of the setup stage margin loss in release 1.7
======================================================

Release 1.7 (release run release_1_7b, commit c53aa46) lost more setup
slack between the layout stages and sign-off than the stages allowed for:
1.044 ns at placement against a margin of 0.87 ns, and 0.754 ns at the
clock tree stage against 0.70 ns. Release 1.6 (commit 4c05c65) had lost
0.778, 0.436 and 0.448 ns at placement, clock tree and global route. The
population is the stage margin check's: the 1,000 worst late endpoints at
sign-off, func, slow corner.

1.1 Databases read
------------------

Release 1.7's layout was rebuilt from commit c53aa46 in a clean checkout
with ``make layout`` at six threads: every stage's DEF came out with the
release's digest (6_place bd80884cea7c406a, 7_cts 8b2434211fc757d5,
8_groute 7fba656c7a3360ca, final 989be56a41764873). Release 1.6's stage
databases and sign-off output from its release run were read as kept.

For the 20 endpoints that lose most at placement and the 20 that lose most
at the clock tree stage, the worst path was reported at the stage (the
stage's own estimate and clock set-up) and at sign-off (sign-off's slow
extraction, propagated clocks, the same constraints), and each loss was
split point by point:

* clock: launch latency, capture latency and reconvergence credit, the
  stage's against sign-off's;
* setup: the capture register's setup time, which follows the slew at D;
* data: the cell and wire delays from the launch register to D;
* cells: whether later stages changed the path's cells.

The stage paths were timed in a new session on each stage's database. At
placement that session read up to 0.18 ns away from the stage's own
endpoint file (its estimate leads some wires round closed layers
differently), at the clock tree stage within 0.05 ns; the split is of the
new session's loss, column *repro*.

1.2 Placement, the 20 largest losses
------------------------------------

Columns in ns; *slew* is the largest data transition on the sign-off path,
*dC* the wire capacitance that sign-off's extraction adds over the stage's
estimate on the path's nets, in pF, and *>1.3x* the number of those nets
whose extracted capacitance exceeds the estimate by more than 30 %.

=================================  =====  =====  =====  ======  =====  ======  =====  ======  =====
Endpoint (D pin)                   loss   repro  clock  setup   data   cells   slew   dC      >1.3x
=================================  =====  =====  =====  ======  =====  ======  =====  ======  =====
u_bank[5].command_row[5]           1.044  0.862  0.184  0.057   0.621  same    0.789  0.0587  5
u_bank[6].command_row[6]           0.862  1.015  0.167  0.026   0.821  +9/-8   0.937  0.0179  1
u_bank[5].command_row[3]           0.861  0.678  0.185  0.023   0.470  same    0.600  0.0462  4
u_bank[6].command_row[1]           0.851  0.967  0.216  0.050   0.701  +13/-9  0.937  0.0159  1
u_bank[3].command_wdata[4]         0.799  0.876  0.236  0.056   0.584  same    0.998  0.0209  1
u_bank[5].command_wdata[8]         0.787  0.646  0.188  0.021   0.437  same    0.453  0.0443  5
u_bank[5].command_wdata[2]         0.783  0.619  0.185  0.015   0.419  same    0.453  0.0442  5
u_bank[5].command_wdata[5]         0.751  0.611  0.188  0.013   0.410  same    0.453  0.0423  4
u_bank[3].command_row[2]           0.749  0.806  0.237  0.042   0.526  same    1.020  0.0166  0
u_bank[5].command_wdata[3]         0.731  0.599  0.188  0.008   0.403  same    0.453  0.0415  4
u_bank[3].command_wdata[0]         0.716  0.796  0.236  0.042   0.518  same    0.865  0.0157  0
u_bank[3].command_row[7]           0.716  0.830  0.236  0.048   0.545  same    0.997  0.0158  0
u_bank[3].command_wdata[2]         0.700  0.712  0.236  0.032   0.444  same    0.919  0.0154  0
u_bank[3].command_row[5]           0.678  0.770  0.236  0.036   0.498  same    0.967  0.0118  0
u_bank[3].command_wdata[1]         0.669  0.769  0.237  0.037   0.495  same    0.839  0.0123  0
u_bank[3].command_lane[1]          0.668  0.645  0.237  0.015   0.393  same    0.865  0.0120  0
u_lane[1].u_syndrome.erasure[64]   0.658  0.560  0.241  0.007   0.312  same    0.412  0.0306  5
u_lane[1].u_syndrome.syndrome[44]  0.658  0.662  0.223  0.002   0.438  same    0.798  0.0166  1
u_bank[3].command_row[4]           0.655  0.718  0.237  0.027   0.453  same    0.943  0.0103  0
u_lane[1].u_syndrome.syndrome[53]  0.652  0.657  0.223  -0.001  0.435  same    0.798  0.0161  1
=================================  =====  =====  =====  ======  =====  ======  =====  ======  =====

1.3 Clock tree stage, the 20 largest losses
-------------------------------------------

The same columns; *dC* against the clock tree stage's estimate.

=================================  =====  =====  ======  ======  =====  =====  =====  =======  =====
Endpoint (D pin)                   loss   repro  clock   setup   data   cells  slew   dC       >1.3x
=================================  =====  =====  ======  ======  =====  =====  =====  =======  =====
u_bank[6].command_row[6]           0.754  0.747  -0.039  0.027   0.758  +2/-3  0.937  0.0395   3
u_bank[6].command_row[1]           0.709  0.704  -0.038  0.013   0.729  +2/-3  0.937  0.0335   3
u_bank[3].command_wdata[4]         0.660  0.645  0.035   0.050   0.560  same   0.998  0.0261   1
u_bank[5].command_row[5]           0.633  0.593  -0.035  0.048   0.581  +2/-3  0.789  0.0403   3
u_bank[3].command_row[7]           0.623  0.586  0.037   0.039   0.511  same   0.997  0.0243   0
u_bank[3].command_row[2]           0.590  0.569  0.036   0.036   0.497  same   1.020  0.0206   0
u_bank[3].command_wdata[0]         0.580  0.531  0.035   0.031   0.466  same   0.865  0.0212   0
u_bank[3].command_row[5]           0.556  0.520  0.036   0.027   0.457  same   0.967  0.0184   0
u_bank[3].command_wdata[1]         0.540  0.493  0.036   0.023   0.434  same   0.839  0.0183   0
u_lane[0].u_keyeq.erasure[65]      0.502  0.490  0.024   0.003   0.463  +2/-0  0.386  -0.0077  0
u_bank[3].command_row[4]           0.502  0.482  0.036   0.021   0.426  same   0.943  0.0147   0
u_bank[3].command_wdata[2]         0.498  0.458  0.036   0.021   0.400  same   0.919  0.0162   0
u_lane[0].u_keyeq.erasure[49]      0.493  0.481  0.024   0.001   0.455  +2/-0  0.386  -0.0081  0
u_lane[0].u_keyeq.erasure[74]      0.488  0.476  0.023   0.000   0.453  +2/-0  0.386  -0.0083  0
u_lane[0].u_keyeq.erasure[57]      0.485  0.474  0.023   0.000   0.450  +2/-0  0.386  -0.0089  0
u_lane[0].u_keyeq.erasure[33]      0.481  0.469  0.025   -0.001  0.444  +2/-0  0.386  -0.0092  0
u_lane[0].u_keyeq.erasure[41]      0.479  0.466  0.024   -0.001  0.443  +2/-0  0.386  -0.0091  0
u_bank[3].command_wdata[7]         0.475  0.457  0.036   0.017   0.405  same   0.813  0.0137   0
u_bank[3].command_wdata[5]         0.475  0.447  0.036   0.016   0.396  same   0.789  0.0140   0
u_lane[1].u_syndrome.syndrome[44]  0.471  0.451  0.037   0.003   0.411  same   0.798  0.0181   0
=================================  =====  =====  ======  ======  =====  =====  =====  =======  =====

1.4 Release 1.6 beside it
-------------------------

The same endpoints lost 0.05 to 0.37 ns at placement and -0.07 to 0.30 ns
at the clock tree stage in release 1.6, and had 0.2 to 1.1 ns more slack
at sign-off. The table puts four of them side by side at sign-off (times
in ns from the clock edge; *Data* from the launch register's clock pin to
D). From release 1.6 to 1.7 the data delay grew by 0.26 to 0.46 ns, the
launch clock at the lane and writer registers came 0.12 to 0.18 ns later
and the bank command registers' clock 0.10 to 0.13 ns later, and the
reconvergence credit fell from 0.136 to 0.072 ns.

=============================  =======  ======  =======  =====  ======  =====  ======  =====
Endpoint (D pin)               Release  Launch  Capture  CRPR   Data    Slack  Loss    Loss
                                        (ns)    (ns)     (ns)   (ns)    (ns)   placed  tree
=============================  =======  ======  =======  =====  ======  =====  ======  =====
u_bank[5].command_row[5]       1.6      2.094   1.859    0.136  4.776   3.107  0.373   0.297
                               1.7      2.214   1.976    0.072  5.158   2.594  1.044   0.633
u_bank[6].command_row[6]       1.6      2.097   1.852    0.136  4.431   3.421  0.251   0.121
                               1.7      2.214   1.978    0.072  4.887   2.867  0.862   0.754
u_bank[3].command_wdata[4]     1.6      2.077   1.856    0.136  4.687   3.124  0.048   0.017
                               1.7      2.260   1.954    0.072  5.070   2.573  0.799   0.660
u_bank[3].command_row[2]       1.6      2.097   1.856    0.136  4.885   2.910  0.071   0.088
                               1.7      2.260   1.954    0.072  5.145   2.494  0.749   0.590
=============================  =======  ======  =======  =====  ======  =====  ======  =====

Between the two layouts the placer moved the lanes' port registers: lane
0's request address registers sat at about (697, 635) um in release 1.6
and (941, 733) um in release 1.7, lane 1's at (1210, 578) and (714, 577)
um. The command registers of banks 0 to 3 moved south, from y = 440 to
590 um to y = 310 to 435 um. In release 1.7 the request nets with the
largest excess of extracted over estimated capacitance on these paths run
150 to 360 um routed, mostly on Metal4 and Metal5, and sign-off extracts
1.3 to 1.8 times the placement estimate on them (_08175_ 0.0232 against
0.0427 pF on 228 um). Single-strength gates (o21ai_1, nand2_1, nor3_1)
drive them, and their transition reaches 0.45 to 1.02 ns at sign-off.
Global route's edges over the adjusted capacity rose from 18 to 46 with
the trunk rule, all with free tracks; whether the rule lengthened these
nets was not isolated.

1.5 Answer
----------

* Data (0.31 to 0.82 ns at placement, 0.40 to 0.76 ns at the clock tree
  stage) is most of every loss. Where the path keeps its cells, the
  extraction gives the long request nets 10 to 80 % more capacitance than
  the stages' estimate, and the
  single-strength gates that drive them turn the difference into delay
  and into slow transitions that slow the next gate and the setup time.
  The constraints hold no data transition limit, so no stage buffers
  these nets, and transitions of up to 1 ns multiply an estimate's error
  that a buffered net would barely feel.
* Cells that later stages changed: six of the 20 clock tree paths (lane 0's
  key equation erasure registers) gained two fanout buffers at global
  route (fanout8510 and fanout8476, sg13g2_buf_1, 0.54 ns together), which
  is their loss. At placement 18 of 20 paths kept their cells.
* Clock (0.17 to 0.24 ns at placement, within 0.04 ns behind the tree):
  placement ran with the latency table of trial t1's tree, whose
  latencies stood 0.21 ns above release 1.7's own tree stage on the median
  and up to 0.53 ns above it at single gates. For u_bank[5].command_row[5]
  the table put the capture domain (clockgate$_109) at 2.205 ns and the
  launch domain (clockgate$_158) at 2.187 ns, where release 1.7's tree
  stage gave 1.996 and 2.002 ns, and sign-off 1.976 ns at the capture
  register against 2.214 ns at the launch register.

So the release 1.8 changes go at the cause: a data transition limit that
every stage holds, so that long nets are buffered where the estimate is
made and the gates that drive them are strong enough for an error of the
estimate to cost little; electrical repair at placement after the last
placement move, so that the fanout buffers come in at the stage that the
margin is judged on; and a latency table from a tree of the release's own
netlist and settings.
