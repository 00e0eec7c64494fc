.. =============================================================================
.. rc_calibration.rst : RC table fitted to the routed layout's extraction
.. =============================================================================

==========================================
RC table calibration and wire correlation
==========================================

1. Database
===========

The flow estimates wire delay from the RC table in ``flow/tech/rc.csv``,
once from placement and once from the global routes, and the repair of each
stage works on that estimate. The target asks that, on every routed net over
100 um, the estimate lie within 5 % of the extracted wire delay at the median
and within 15 % at the 95th percentile.

Every figure below comes from one layout run of the working tree at commit
c270f29, copied from ``build/pnr`` as a consistent set while the layout was
being rerun, with the router's own SPEF of the final stage. The DEF files
are listed below.

================  ========================
File              SHA-256, first 16 digits
================  ========================
``8_groute.def``  eec8d54752878ea9
``10_final.def``  7ea68315170d6d23
================  ========================

The reference is ``extract_parasitics`` of OpenROAD with the stock platform's
extraction rules on the final DEF, as in ``scripts/rc_correlation.tcl``. The
estimates are made on the global route DEF, with a fresh global route under
the stage's layer adjustments, because OpenROAD cannot read the router's own
database. 5,107 routed nets are longer than 100 um.

2. Cause of the spread
======================

With the stock table all 255 nets of the worst 5 % of the global route
estimate are overestimated, by up to 14 times on long Metal3 and Metal4
nets. One net
is shown below (lengths in um, delays in ps).

==============================  ======  ======  =========  ============
Net                             Length  Metal4  Extracted  Global route
==============================  ======  ======  =========  ============
``u_sched.u_jobs.read_busy``    290.6   277.9   3.06       43.4
==============================  ======  ======  =========  ============

The stock table is far from the extraction. A least-squares fit of the total
resistance of the 42,666 routed nets against their routed length per layer
and their via count gives 0.44 ohm per um on Metal2 to Metal5 and 20.05 ohm a
via. The stock table has 2.54 to 0.63 ohm per um on those layers and 2 ohm a
via. This fit holds the resistance of every long net to within 0.6 %, so
most of the first spread came from the table and not from the route.

The fit of capacitance is not exact. The output of
``scripts/rc_calibrate.py`` is quoted below.

::

  R of the long nets from the fit on their routed lengths: median 0.999, 95th percentile of the error 0.6%
  C of the long nets from the fit on their routed lengths: median 0.983, 95th percentile of the error 34.6%

A net's capacitance depends on its neighbours through coupling, which a value
per layer cannot know. ``rc_calibrate.py --floor`` measures what this costs in
delay. It rewrites the extracted SPEF with each net's capacitance scaled to
the fitted value of its own routed layers and vias, keeping the extracted
resistors and tree, and times it again. Coupling is first moved to ground on
both of its nets, which alone gives exactly the reference delays, because the
timer grounds coupling at full value. The result is quoted below.

::

  routed nets with the table's capacitance: 5107 nets, median 0.980, 95th percentile of the error 24.9%

This is the best that any table of ``set_layer_rc`` and ``set_wire_rc``
values can do, even with the routed tree known, so the 15 % limit cannot be
met by the table alone. The ``--floor`` option was taken out of the script
when it was rewritten for attempt 2 (``runs/rc_attempt_2.rst``), which is
why this record is the only place that shows it.

After calibration the worst 5 % of the global route estimate (255 nets) are
mostly shorter nets with several loads (median 159 um, 3.4 ps extracted,
186 of them overestimated). At 20 ohm a via, the via count weighs as much as
the length, and the global route's count differs from the routed count net by
net (0.57 to 1.33 of it, 5th to 95th percentile). On ``net750`` (119 um, six
loads) the estimate holds 20 vias against 14 routed, and gives 6.79 ps
against 2.09 ps extracted. Over the long nets the estimate's
total resistance has a median of 1.20 of the extracted, and a 95th percentile
of the error of 57 %. For the total capacitance these figures are 0.98 and
38 %. One net (``net9639``) has no estimated wire to bank pin ``A_DIN[23]``,
so its estimate is 0 ps against 7.6 ps.

3. Measurement
==============

The measurement was checked for unlike comparisons and was found to compare
like with like, so ``scripts/rc_correlation.py`` and its Tcl script are
unchanged. Both sides are the same driver and load pair of the same netlist.
The timer counts pin capacitance on both sides, and it grounds the extraction's
coupling at full value. Clock nets stay in the measurement because they are
routed nets. The choice of the load changes little, as the global route
figures below show.

===================================  ======  ========================
Load of each net                     Median  95th percentile of error
===================================  ======  ========================
longest extracted delay (as used)    0.928   56.8 %
longest estimated delay              0.952   58.3 %
mean over the loads                  0.940   55.7 %
every load alone (23,357)            0.957   78.3 %
===================================  ======  ========================

The router's own extraction in ``10_final.spef`` reads the same rules but
does not agree with the reference. Fitted the same way, it has the same
0.44 ohm per um, but only 1.94 ohm a via, against 20 ohm in the kit's
technology LEF. Read in with ``--spef``, its wire delays are 0.343 of the
reference at the median. The stock table's 2 ohm a via matches that
extraction. The reference was kept as the project defined it. Which via
resistance is right must be settled with the kit before the table is used
to sign off. It was settled later by the kit's technology LEF, which the
sign-off command reads: 20 ohm a cut on Via1 to Via4 (``runs/rc_attempt_2.rst``).

4. Fit
======

``scripts/rc_calibrate.py`` fits resistance and capacitance per layer and a
via resistance by least squares on every routed net. It blends the layers of
the long nets into the single signal and clock values that placement
estimates use. These values carry the via resistance spread over the length,
and how much of it belongs there depends on where the vias sit in each tree.
The blend put the placement estimate 16 % high at the median, so after a
first correlation run the signal and clock resistance are divided by the
median ratio of their long nets (1.161 and 1.047), and the capacitance is
left as fitted. With ``--table flow/tech/rc.csv`` it writes the flow's table,
whose first line names the DEF it came from, and ``flow/tech/rc.tcl`` now
skips that line. It also prints how closely the fit holds the long nets, and
with ``--floor`` it times the routed nets with the table's capacitance.
TopVia1 is left out, because no signal route reaches TopMetal1. The table in
the repository was made from the run of section 1 with the command below.

::

  scripts/rc_calibrate.py --rc-dir build/measure/rc --routed-def build/pnr/10_final.def \
    --table flow/tech/rc.csv --floor

The fitted values are listed below, in kOhm and pF per um and kOhm a via.

========  =========  =========  =========  =========
Layer     R stock    R fitted   C stock    C fitted
========  =========  =========  =========  =========
Metal1    8.546e-03  6.969e-04  1.290e-04  1.371e-04
Metal2    2.535e-03  4.436e-04  1.691e-04  1.067e-04
Metal3    1.543e-03  4.433e-04  1.828e-04  1.515e-04
Metal4    6.314e-04  4.339e-04  1.665e-04  1.174e-04
Metal5    6.841e-04  4.397e-04  8.574e-05  1.201e-04
signal    2.073e-03  1.508e-03  1.731e-04  1.365e-04
clock     2.486e-03  2.182e-03  1.448e-04  1.332e-04
each via  2.0e-03    2.005e-02
========  =========  =========  =========  =========

5. Results
==========

The estimates were made again on the same global route DEF with the fitted
table and held against the same extraction. The stock figures differ a little
from the first run of the project's measurements, which was made on an
earlier layout. The figures are listed below, and
the per-net figures of the fitted table are in ``runs/data/rc_correlation.csv``.

============  =====  ======  ========================  ===========
Estimate      Table  Median  95th percentile of error  Limits
============  =====  ======  ========================  ===========
Placement     stock  1.355   269.5 %                   +-5 %, 15 %
Placement     blend  1.158   167.8 %                   +-5 %, 15 %
Placement     fit    1.027   134.7 %                   +-5 %, 15 %
Global route  stock  1.007   220.5 %                   +-5 %, 15 %
Global route  fit    0.928   56.8 %                    +-5 %, 15 %
Table floor   fit    0.980   24.9 %                    +-5 %, 15 %
============  =====  ======  ========================  ===========

The row "blend" is the table before the placement values were scaled. The
target is still missed. The placement estimate now meets the limit at the
median but spreads widely, because one value stands for every layer and for
the vias. The global route estimate is four times closer than before but its
median is low by 7 %, and its spread comes from the global route's vias and
tree and from the coupling that no table holds. Meeting the
target would need an estimate that knows the neighbours, or a limit that
allows for the floor of 24.9 %.

6. Open points
==============

The layout has not been rerun with the fitted table. The estimate came from
a fresh global route of OpenROAD on the stage's DEF and not from the stage's
own routes. The repair will now see less resistance in the wires and ten
times more in the vias, so the stage slacks will move. The via resistance
differs by ten times between the kit's LEF and the router's extraction, and
this is not settled. The load choices, via counts and net totals of
sections 2 and 3 came from one-off analyses of the run's per-net tables and
of the estimate written as SPEF, and these analyses are not kept in the
repository.
