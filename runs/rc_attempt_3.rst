.. =============================================================================
.. rc_attempt_3.rst : long nets held to their layers from global route on
.. =============================================================================

=======================================================
RC correlation, attempt 3: layers held on the long nets
=======================================================

1. Cause
========

After attempt 2 the global route estimate meets the median but spreads by
62.4 % at the 95th percentile. Its per-net data were taken apart on the
scratch run of that record (final DEF SHA-256 14f037cc1844265e), with the
Elmore delay of each estimated and extracted tree from the driver to the
chosen load.

=====================================  ======  =========  ==========
Estimate over extraction, 4,911 nets   Median  5th pct    95th pct
=====================================  ======  =========  ==========
resistance from driver to load         0.999   0.673      1.493
total capacitance of the net           1.129   0.883      1.408
=====================================  ======  =========  ==========

The error of the delay follows the resistance of the path (correlation 0.78
of the logarithms) and hardly the capacitance (0.09). On the long nets of the
last signed-off layout the vias hold a median of 79 % of the extracted
resistance, at 20 ohm a cut against about 0.44 ohm a micron of Metal2 to
Metal5. The global route's via count of a net ranges from 0.67 to 1.5 times
the routed count (5th to 95th percentile). The detailed route also moves
wire down. The global route puts 21 % of the long nets' length on Metal3
and 35 % on Metal5, and the detailed route 31 % and 25 %.

2. Trials
=========

Two changes were routed in scratch runs of the stages 8_groute to 10_final
from the clock tree database of attempt 2, with its estimate.

The first cut the global route's capacity adjustments to Metal2 0.30,
Metal3 0.20, Metal4 0.10 and Metal5 0.10, so that it would see the lower
layers as the detailed route finds them. The second kept every net whose
pins span more than 80 um (6,518 nets) to Metal4 and Metal5 with
``set_net_routing -layers``, which both routers follow, so that the stacks
at the pins and the turns are the same in both.

3. Results
==========

The figures of the global route estimate are listed below, each against its
own final extraction.

======================  =========  ======  ============  ========  ==============
Global route            Nets       Median  p95 of error  Vias      func slow setup
======================  =========  ======  ============  ========  ==============
attempt 2               4911/43    1.017   62.4 %        318,607   1.167 ns
lower adjustments       4931/39    1.011   61.8 %        318,882   1.174 ns
Metal4-Metal5 held      5004/41    0.913   42.8 %        372,129   1.171 ns
======================  =========  ======  ============  ========  ==============

The adjustments change nothing. Holding the layers takes a third off the
spread, routes without violations and keeps the slack, but puts the median
9 % low, because the estimate counts fewer vias on the stacks than the
router lays. The 15 % limit is still missed by both, and a target missed by
three attempts stays listed with its best figure.

4. In the flow
==============

The held layers were then run through the whole layout of the flow, on top
of attempt 2. The change added a list of the nets whose pins span more than
80 um to the global route stage and handed it to the router's layer setting
through the tool hook. This layout run is closure_b in ``runs/runs.csv``
(final DEF SHA-256 5b0717b98f627647). 6,671 nets were held. ``make
measure-rc`` on it gave the figures below, next to closure_a.

============  ==============  ===============  ==============  ===============
Stage         closure_a       closure_a        closure_b       closure_b
              median          p95 of error     median          p95 of error
============  ==============  ===============  ==============  ===============
placement     0.934           55.3 %           0.722           62.4 %
clock tree    0.965           53.4 %           0.748           58.6 %
global route  1.009           58.2 %           0.901           44.3 %
============  ==============  ===============  ==============  ===============

The global route spread falls by a quarter, but every median moves out of
5 %. The held nets are routed on Metal4 and Metal5 with stacks of vias at
each pin (375,574 vias against 318,607), which the placement and clock tree
estimates do not foresee, since they see the layers as the router would
choose them. Slack at the final stage stayed at 1.158 ns. The change was
not kept. The flow stays at attempt 2, which is the closest on five of the
six figures.

5. Limit
========

With vias at 20 ohm a cut holding most of a long net's resistance, the
delay to a load follows the number of vias on its path, which no estimate
before detailed routing knows net by net. The layer choice and the via
count of the detailed route would have to be fixed at global route for
every net, not only the long ones, and the estimates of the earlier stages
would have to know it. After three attempts the target stays listed in
``signoff/pending`` with the figures of closure_a.

6. Open points
==============

The median offset of the held nets was not corrected. Sign-off was not run
on closure_b.
