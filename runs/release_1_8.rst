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

2. Runs
=======

Every run of this release is listed below, and in ``runs/runs.csv``. The
trials a1 to a3 ran ``make layout`` from a checkout of the commit named
and then the sign-off command's timing group alone (``--only timing``);
the tree trials ran the clock tree stage, and the global route stage
where named, from a trial's placement database with one change each.

==============  ===================================================================  ==============
Run             What was run                                                         Outcome
==============  ===================================================================  ==============
rebuild_1_7b    ``make layout`` from commit c53aa46 in a clean checkout              same digests
trial_a1        limit 0.30 ns, placement's second repair, ID 0x5FDEC120, no          attempt 1
                latency table (changed netlist); layout, timing
trial_a2        limit 0.35 ns from the delay measurement, ECO data slew repair,      attempt 2
                trial a1's latency table; layout, timing, power
trial_a3        trial a2 with the root repeater, second drivers from 1,250 um,       attempt 3,
                the repairs' 2 % slew margin, the ECO's 5 ps reserve, trial a2's     margins met
                table; layout, timing, session spread, power
tree_h1..h3     trial a2's tree stage into global route with the stage's hold        hold cells
                repair kept from sizing cells down, the bank hold margin at 0.12
                ns, and no buf_1 among the hold cells
tree_b1..b3     the banks' clock gates one level up the tree (trial a2's             3 levels
                placement), two and three levels up (trial a3's); to global route
tree_v0..v5     the tree stage on trial a3's placement with the builder's slew       v5, latency
                aim at 0.193 (v1), no timing (v2), 0.177 (v3), 0.185 (v4), and at    table
                the leaves' aim with lighter loads on gates (v5); v5 also to
                global route
release_1_8a    ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of      stopped at
                commit f50f896 beside the project's checkout                         placement
release_1_8b    ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of      electrical
                commit 08a8bc9 beside the project's checkout                         failed
tree_t0..t16    the tree stage on release_1_8b's placement: the release's own        t12, then
                (t0), builder settings, downsizing passes and skew bounds (section   t9 for the
                5.4)                                                                 release
release_1_8c    ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of      skew and
                commit a8a5486 beside the project's checkout                         density failed
tree_ra         release_1_8c's settings with global route's Metal3 adjustment at     no gain
                0.35 (0.50), ``make layout``, Metal3 density at the keep-out
fill_f1..f5     release_1_8c's routes filled again on Metal3 (and Metal2): keep-     f5
                away 0.21 um (f1), 5 um bars and a narrower edge (f2), pairs of
                eight sizes (f3), of six sizes up to 5 um (f4) and to 4.5 um (f5)
release_1_8d    ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` from a   release
                clean checkout of commit 21b7236 beside the project's checkout
==============  ===================================================================  ==============

Release run release_1_8a stopped at placement in 26 s: the latency table,
written from tree trial v5, named the buffer behind a leaf clock gate as a
register domain, which placement, before the tree exists, could not find.
The buffers now take a name of the tree's, and the table was written again
from the same tree stage (commit 08a8bc9). Release run release_1_8b (final
DEF 199a522e5ef8c8a2) failed sign-off's electrical group on one pin: two
banks' clock gates had moved onto ``clknet_leaf_10_clk``, which then drove
nine loads against the kit's limit of eight; its tree also took more
power than release 1.7's (section 5.4). The bank taps and the second
drivers now keep the fanout limit (commit 4495344), and release_1_8c
(commit a8a5486) took the builder's skew bound to 0.15 ns on the same
placement (section 5.4). It failed the typical skew, 0.202 ns against
0.15 ns, and with release_1_8b the kit's Metal3 density in the 800 um
window at the keep-out (section 5.5). The release is release_1_8d (commit
21b7236): the builder's own aim and a bound of 0.10 ns, and the metal fill
in more sizes, on release_1_8b's placement.

3. Stage margins: the three attempts
====================================

Section 1 found the loss in the data paths: long request nets driven by
single-strength gates at transitions up to 1 ns, where a small error of the
stages' wire estimate costs much delay, and in placement's stale latency
table. Each attempt below was judged on its own layout's sign-off timing,
with the stage margin check (``scripts/check_margins.py``).

============  ===========================================================  ==============  ===============  =================  ==========  ==========
Run           Change                                                       Placement loss  Clock tree loss  Global route loss  Setup (ns)  Hold cells
============  ===========================================================  ==============  ===============  =================  ==========  ==========
release_1_7b  none (release 1.7)                                           1.044           0.754            0.495              1.098       357
trial_a1      limit 0.30 ns, repair after the last move, no latency table  1.638           0.341            0.172              1.143       445
trial_a2      limit 0.35 ns, ECO repair, table of trial a1                 0.872           0.610            0.252              1.072       492
trial_a3      root repeater, slew margin, table of trial a2                0.775           0.388            0.211              1.084       510
============  ===========================================================  ==============  ===============  =================  ==========  ==========

Margins in force: 0.87, 0.70 and 0.60 ns.

* Trial a1 held every data transition to 0.30 ns and repaired electrically
  once more after placement's last move. The clock tree and global route
  losses fell to 0.341 and 0.172 ns. Placement lost 1.638 ns, at the lane
  clock gates' enables: the netlist had changed (the ID), so placement ran
  with ideal clocks and no latency, as the flow prescribes for a changed
  netlist, and read the gates' early clock 1.5 ns too late.
* Trial a2 took the limit from the measurement of section 4 (0.35 ns) and
  placement's latency table from trial a1's tree. Placement lost 0.872 ns,
  2 ps over its margin, on lane 1's syndrome erasure registers: global
  route's electrical repair took four buffers on those paths one size down
  to ease the slew of the nets that fed them (0.3 ns), and the latency
  table, of another tree, put the launch clock 0.17 ns early.
* Trial a3 added the root repeater of section 5 and kept 2 % of each slew
  limit in hand in every stage's repair, so that global route found little
  to mend, with trial a2's table. All three stages kept their margins:
  0.775, 0.388 and 0.211 ns. Setup at sign-off was 1.084 ns.

The three trials paid for the limit in hold cells and clock power (trial
a2: 6.336 mW on the workload and 4.204 mW idle; trial a3: 5.950 and
3.797 mW, against limits of 5.56 and 3.50 mW). Section 5 gives the cause
and the changes that brought both back; the release run has them all.

4. Data transition limit
========================

4.1 Where the two delay calculations agree
------------------------------------------

``make measure-delay-agreement`` (``scripts/delay_agreement.py`` and
``.tcl``) times the final layout on sign-off's extraction twice: in
sign-off's order in plain sessions, one mode and corner each, and in the
layout tool's session as the final stage sets it up. It compares every
data-path cell arc (input slew, load, delay, output slew) and every
endpoint's worst path. Its own sessions matched sign-off's ``sta.tsv``
within 0.002 ps on the 1,000 worst endpoints of all eight sets. On release
1.7's final layout (func, slow corner, 139,313 arcs; differences are the
layout tool's less sign-off's) it gave the table below.

=================  ======  ===================  ==================================
Output slew (ns)   Arcs    Delay, 99th pct      Output slew off by more than 2 ps
=================  ======  ===================  ==================================
0.00 to 0.25       121532  0.35 to 0.63 ps      0.1 to 0.2 %
0.25 to 0.35       10276   0.73 to 0.84 ps      0.1 to 0.2 %
0.35 to 0.40       2310    0.88 ps              2.8 %
0.40 to 0.45       1564    0.91 ps              6.2 %
0.45 to 0.50       908     0.82 ps              11.0 %
0.50 to 0.60       1224    0.89 ps              5.9 %
=================  ======  ===================  ==================================

Below 0.35 ns of output slew the median arc differs by at most 0.03 ps,
and one arc in 500 has an output slew more than 2 ps off; above it, such
arcs are 14 to 55 times as common. Endpoints whose worst path stays under
0.35 ns differed by at most 1.65 ps, on paths of up to 28 gates; those
with transitions over 0.45 ns reached 10.9 ps, and release 1.7's miss
(0.0109 ns at ``u_lane[0].u_chien_clkgate``) ran through ``_23923_``, a
nand2 whose input slew of 0.487 ns the two tools turned into 318 and
307 ps. So both modes' constraints hold data paths to 0.35 ns
(``set_max_transition 0.35 -data_path [all_clocks]``), beside the clock
path limit of 0.205 ns.

4.2 How the flow holds it
-------------------------

Placement repairs electrically once more after its last placement move.
Placement, the clock tree stage and global route keep 2 % of each limit in
hand. The ECO after routing repairs when a data pin reads within 5 ps of
the limit on the sign-off extraction, since the two tools read a pin's
slew up to 1.5 ps apart near the limit (design review R41). Nets held
constant by case analysis (the scan enable, tied resets) are outside the
limit in both tools. Trial a1 held 0.30 ns and trial a2 0.35 ns; from
trial a2 on the layouts' data slews stayed within the limit at sign-off,
and the ECO found no pin within its reserve.

4.3 Cost
--------

On trial a3, against release 1.7: 38,073 logic cells after routing
against 34,589 (+3,484, +10 %), with 256 flip-flops in their larger size,
and a design area of 1,323,475 against 1,283,334 um2 (+3.1 %, banks
included). The power cost came through the clock tree and the hold cells
rather than through the data cells: see section 5. The release run's
figures are in section 6.

5. Clock root, banks, leaves and the tree's power
=================================================

5.1 The root
------------

In release 1.7 the tree builder left the root buffer beside the ``clk``
pin on the west edge and one net of 1,479 um to the first branch point,
which read 150 ps at the tree stage and 201.0 ps routed, 24 ps over the
trunk's aim. Two designs were tried on release 1.7's placement: moving the
root buffer toward the branch point, which the port's assumed driver (a
buf_2) does not allow (298 ps on the port net at half way, 166 ps at a
quarter), and repeaters on the line from the root buffer to the branch
point. One ``sg13g2_buf_8`` half way read 74 and 112 ps routed on the two
root nets, at half a buf_16's power; the tree got one level deeper (75 ps
routed at every sink alike). The stage now repeats every root net longer
than 800 um (``insert_root_repeaters``), and a tree net that spans over
1,250 um gets a second driver (it was 1,300 um; release 1.7's first branch
net spanned 1,283 um and read 184 ps routed).

5.2 Hold cells and the banks' clock
-----------------------------------

Under the data limit the paths into the SRAM inputs ran about 0.11 ns
faster at the fast corner than in release 1.7 (mean hold slack at the
clock tree stage: address -0.159 against -0.032 ns, data -0.145 against
-0.035 ns, bit mask -0.044 against +0.063 ns), and the SRAMs' hold times
of about 0.3 ns took 330 of trial a3's 510 hold cells. Lowering the bank
pins' hold margin is not open: their largest loss from global route to
the routed layout was 0.095 ns in trial a2, so 0.13 ns stays. Keeping the
stage's hold repair from sizing cells down, a hold margin of 0.12 ns and
no buf_1 among hold cells each moved the count by under 1.5 % (tree trials
h1 to h3). The banks' read path, on the other hand, binds setup at sign-off
while the paths into the SRAMs keep over 5 ns and the banks' clock gate
enables over 6 ns. So each bank's clock gate now takes its clock three
levels above the leaf buffer that the builder hung it on
(``tap_bank_clocks``, ``cts_bank_levels``): the banks are clocked 0.16 to
0.20 ns ahead of their command registers at the fast corner. One level up
took trial a2's 489 hold cells at global route to 459 (tree trial b1). On
trial a3's placement, where global route had put in 506, two levels gave
390 and three levels 340, and setup at global route rose from 1.119 to
1.553 ns (tree trials b2 and b3). The skew figure counts register clock
pins and does not see the banks.

5.3 Leaves and the tree's power
-------------------------------

At trial a3's tree stage two leaf clock gates, which have one size and
drive their registers themselves, read 0.194 and 0.198 ns against the
leaves' aim of 0.193 ns. Such a gate now drives its registers through a
tree buffer (``buffer_slow_leaf_gates``).

The clock network took 0.32 mW more than release 1.7's at idle in trial a3,
and 0.73 mW more in trial a2, almost all in the always-on trunk (2.55 and
2.93 mW against 2.20 mW, by instance in sign-off's workload power). The tree builder chose
its cell sizes on placements that the limit had changed: trial a3's tree
stage had 177 buf_16 and 436 buf_8 where release 1.7's had 159 and 288,
while most clock nets read under 100 ps at the slow corner. The builder
aims at 158 ps at the registers when it takes its aim from the clock-path
limit. Aimed at the leaves' aim of 193 ps (tree trial v1; 0.185 ns gave
the same tree, 0.177 ns a tree of the same power), it built 139 buf_16
and 288 buf_8 and the layout tool's estimate of the clock group's power
at the tree stage fell from 6.38 to 5.66 mW (tree trial v0, the same
settings with the builder's own aim; release 1.7's tree: 5.93 mW). Without looking at data
paths (trial v2) it left a pin at 0.252 ns and stopped the stage. Two pins
then read over the trunk's aim, at a clock gate and at the test clock mux,
which have no larger size and drove buf_16 inputs whose own loads read
0.056 ns: such a buffer now takes the next smaller size where its loads
stay 50 ps under the aim (``lighten_clock_loads``). Tree trial v5 had every
change: no tree pin over its aim (worst 0.1815 ns), 230 hold cells at
global route and setup 1.495 ns there. Placement's latency table comes
from tree trial v5's stage.

5.4 The tree's power and its skew
---------------------------------

On release_1_8b's placement the builder built a tree of 169 buf_16 and 543
buf_8, most of whose nets read under 70 ps at the slow corner, and the
always-on trunk took 2.37 mW in sign-off's workload power (release 1.7:
2.20 mW; 41 buf_16 on it against 21). Sign-off's workload power was
6.976 mW against release 1.7's 6.708 mW: the clock buffers took 0.21 mW
more, the buffers that the data limit added 0.20 mW more, the flip-flops
and logic 0.13 mW less. The typical skew was 0.148 ns against the target
of 0.15 ns. The tree stage was then run on that placement with one change
each; the table gives the layout tool's estimate of the clock group's
power and the spread of the register clock latencies at the slow corner
(tree stage, release_1_8b: 6.07 mW and 0.223 ns; release 1.7's own tree
stage: 5.93 mW and 0.152 ns).

=====  ===================================================  ===========  ===========
Trial  Change against release_1_8b's settings               Clock (mW)   Spread (ns)
=====  ===================================================  ===========  ===========
t0     none                                                 6.07         0.223
t1     tree buffers whose loads read under 120 ps one       4.72         0.366
       size down
t7     the same under 70 ps                                 4.85         0.404
t2     clusters of eight sinks                              6.52         0.240
t3     builder without buf_16                               6.04         0.318
t4     builder with buf_4 and buf_2 alone                   5.27         0.295
t9     builder at its own slew aim                          5.98         0.168
t10    buffers at most 200 um apart                         7.06         0.212
t13    own slew aim, skew bound 0.15 ns                     5.01         0.243
t15    own slew aim, skew bound 0.13 ns                     6.05         0.235
t16    own slew aim, skew bound 0.14 ns                     5.05         0.258
t12    leaves' slew aim, skew bound 0.15 ns                 5.63         0.224
=====  ===================================================  ===========  ===========

Downsizing the builder's cells after the fact saved the most power and
broke the balance. The builder's aim and bound move power and skew
together and not smoothly from one placement to the next; the leaves' aim
that had saved 0.72 mW on trial a3's placement saved nothing on this one.
Trial t12 was the only setting with less clock power than release 1.7's
tree whose spread stayed at release_1_8b's (0.224 against 0.223 ns),
whose routed skew had met the target; it put 196 hold cells in at global
route, with setup at 1.621 ns there, and release run release_1_8c took
it. Routed, that tree's skew came to 0.268 ns at the slow corner and
0.202 ns at the typical one, over the target, with bank 3's read
registers the latest sinks at the tree stage and at sign-off alike. The
spread at the tree stage does not bound the routed skew closely enough to
trade it for power. The release therefore takes tree trial t9's settings,
the builder's own aim and a bound of 0.10 ns, whose spread at the tree
stage (0.168 ns) is the smallest of all trials and whose clock estimate
(5.98 mW) is 0.05 mW over release 1.7's tree; it put 222 hold cells in at
global route, with setup at 1.355 ns there.

5.5 Metal3 density at the keep-out
----------------------------------

Release runs release_1_8b and release_1_8c failed the kit's rule M3Fil.h,
at least 25 % of Metal3 and its fill in every 800 um window, in the window
at the north-east corner, 24.80 and 24.71 % (release 1.7: 25.85 %). A
third of that window is the keep-out and a fifth is banks, so the rest
must carry 38 %. On release_1_8c's routes, wires took 14.2 % of the window
and fill 10.5 %, where the area 0.42 um or more from every Metal3 shape,
outside the keep-out and the banks, would hold 16.4 % in pieces of 1 um or
more. The kit's rules fix the fill's spacing to Metal3 (0.42 um, M3Fil.c:
a keep-away of 0.21 um gave 151,933 markers, fill trial f1) and its width
(1 to 5 um). Global route's Metal3 adjustment at 0.35 in place of 0.50
changed nothing there (24.65 %, tree_ra). The fill had filled the gaps
between routes with bars of 4.5, 2 and 1 um; bars in every pair of six
sizes from 4.5 to 1 um reached 26.03 % on release_1_8c's routes (fill
trial f5) and 26.08 % with 5 um (f4), and the flow takes the six sizes up
to 4.5 um. They take the fill of Metal2 from 145 to 356 s and of Metal3
from 58 to 155 s.

6. Release 1.8 against release 1.7
==================================

Release 1.8 is release run release_1_8d, ``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff`` from a clean checkout of
commit 21b7236 beside the project's checkout, with an empty ``build/``.
Its placement is release_1_8b's (6_place 9356b0ea391086cd), its tree tree
trial t9's. The final DEF has the SHA-256 digest beginning
6106bbd09a320008 and the filled GDS 2bf49e9d1bbdda22. The sign-off run
ended SIGNOFF OPEN with 28 checks passing, the lock among them; drc failed
on TM2.c alone, a pending ``tool:`` row, tried again. Its last lines and
the stage margin check read::

    OPEN  drc          3 of 4 items passed, 2592 s
    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

    stage          median     p95  largest  margin  applied   slack less margin  verdict
    placement       0.227   0.394    0.572    0.87     0.87   1.629       0.759  ok
    clock_tree      0.061   0.198    0.423    0.70     0.70   1.374       0.674  ok
    global_route    0.058   0.126    0.182    0.60     0.60   1.355       0.755  ok

The figures against release 1.7 are listed below; misses in bold.

=========================================  ====================  =================  =================
Target                                     Limit                 Release 1.8        Release 1.7
=========================================  ====================  =================  =================
Setup stage margins (place, tree, route)   0.87, 0.70, 0.60 ns   0.572, 0.423,      **1.044, 0.754**,
                                                                 0.182 ns           0.495 ns
Stages against sign-off                    0.005 ns              **0.0075 ns**      **0.0109 ns**
Data transitions at sign-off               0.35 ns               met                no limit
Tree stage, worst tree pin                 aims 177 / 193 ps     176.3 ps, none     194.4 ps, 7 over
                                                                 over its aim
Root nets at sign-off, slow                177 ps                144.4, 57.3,       **201.0 ps**
                                                                 100.3 ps
Trunk nets at sign-off, slow               177 ps                **192.5 ps**, 5    not a target
                                                                 pins over
Clock slew, every pin, slow / typ / fast   205 ps                192.5 / 119.5 /    201.0 / 168.4 /
                                                                 95.5 ps            145.8 ps
ECO changes a tree cell                    none                  none               none
Skew, func, typical                        0.15 ns               **0.155 ns**       0.127 ns
Hold aim                                   0.02 ns               0.001 ns           0.002 ns
Hold cells                                 400                   228                357
Setup, slow                                +1.00 ns              +1.334 ns          +1.098 ns
Hold, every corner and mode                0                     +0.046 ns          +0.062 ns
Workload power                             5.56 mW               **5.625 mW**       5.505 mW
Idle power                                 3.50 mW               **3.522 mW**       3.477 mW
IR drop                                    2.5 %                 0.035 %            0.027 %
Flip-flops behind a gate                   90 %                  93.6 %             93.6 %
Scan chains                                within 5 %, flushed   939 to 940, all    939 to 940, all
DRC and LVS                                TM2.c alone           TM2.c alone        TM2.c alone
Spare cells                                all sets whole        374 cells, whole   374 cells, whole
Coverage, lines and branches               90 %                  99.5, 98.6 %       99.5, 98.6 %
Mutants, both benches and own bench        85 / 70 %             96.7 / 90,         96.7 / 90,
                                                                 93.3 / 90 %        93.3 / 90 %
RC correlation, median                     1 +- 5 %              **0.948, 1.002,    **0.919, 0.950,
                                                                 1.036**            1.001**
Logic cells after routing                  none                  37,725             34,589
=========================================  ====================  =================  =================

The limit's cost on the release: 3,136 more logic cells (+9 %), a design
area of 1,317,014 against 1,283,334 um2 (+2.6 %, banks included), and on
the workload 0.14 mW more in the combinational cells against 0.07 mW less
in the registers. The ECO found nothing to fix and no data pin within
5 ps of the limit.

The session spread miss sits on ``u_bank[7].command_row[3]`` (func, slow,
0.0075 ns): two inv_2 outputs on the path, ``_26896_`` (net ``_04712_``,
six loads) and ``rebuffer11809``, read output slews of 0.163 and 0.155 ns
in the layout tool against 0.151 ns at sign-off, with every transition on
the path under 0.35 ns. The same net gave release_1_8b's miss (0.0066 ns);
release_1_8c, with another tree on the same placement, read 0.0039 ns, and
trial a3 0.0046 ns. The limit removed the disagreements at large slews, as
measured; this one is a net of the layout tool's own reading at a small
slew, which the measurement's table shows in one arc in 500. No further
attempt was made.

7. ID, testbenches and the metal change
=======================================

The RTL sets ALL_LAYER_REVISION to 2, so the ID reads 0x5FDEC120. The
testbench and the power bench check ID bits 31:8 themselves and take bits
7:0 from the plusarg ``+id_revision`` of each run, with no default; the
diff of ``tb/sfdec_tb.sv`` against release 1.7 is that change alone.
``release.mk`` holds the byte (``ID_REVISION := 20``), the make targets pass
it, the design description's twelve runs carry it, and ``make design-check``
(part of ``make ci``) fails where they differ. A run without the plusarg
fails at its start with BENCH FAIL, and one with another byte at its first
ID read (both seen on the simulator and the sign-off command's bench).

The metal change keeps its RTL patch alone; its byte (``ECO_ID_REVISION :=
21``) is a setting of ``tools/eco.mk``. ``eco/release_1_8_def.sha256``
names release_1_8d's final DEF, and ``signoff/sfdec_eco_except.toml`` is
written by ``make eco-except`` from that layout by query: it names
``_25668_``, where release 1.7's had ``_25601_`` for the same read-path
cell. Metal revision 1 (0x5FDEC121) was tried once on a copy of
release_1_8d's build, from commit 5ee6057 with the generated except list,
by ``make eco SIGNOFF_ARGS=--record`` (run metal_trial_1_8; not released).
The stage moved bit 0's net, ``u_regs.u_ring_side.revision[0]``, from its
tie-low to its tie-high cell and rerouted that one net
(``runs/data/eco/release_1_8_trial_change.rpt``); the router's total wire
length rose by 1 um. Its results are listed below.

==========================================  =============================================
Check                                       Result
==========================================  =============================================
The change's sign-off                       SIGNOFF OPEN, 29 checks pass, drc TM2.c alone
Frozen layout                               11 of 11 (except ``_25668_``)
Goals                                       12 of 12: no cell added, removed, moved or
                                            resized, one net rerouted
GDS comparison                              PASS: Metal1 to Metal3, Via1, Via2 and the
                                            Metal2 and Metal3 fill alone; a copy with one
                                            Activ fill shape moved fails
Equivalence with the patched RTL            EQUIVALENT
Bench on the change's netlist               12 of 12 pass with byte 21, 12 of 12 fail on
                                            ID reads alone with byte 20; both verdicts
                                            refuse the release's netlist
Paths into the read register, both layouts  the same slacks in every mode and corner
Measurements of a layout without stages     clock slew, TopMetal2, decap, scan flush,
                                            reset, spares and power pass
==========================================  =============================================

Its figures went to ``runs/signoff.csv`` as ``sfdec-eco``. ``make
eco-handoff`` was not run.
