.. =============================================================================
.. release_1_1.rst : release 1.1 of sfdec, what changed and what is open
.. =============================================================================

===========
Release 1.1
===========

1. Release
==========

Release 1.1 of sfdec is made from commit bcccb8d. Its layout has the final
DEF with the SHA-256 digest beginning d588026a47cb8f59 and the filled GDS
77f4d921e0c0a0ce. The RTL is that of the freeze at commit 815531c, with two
lanes and 36,906 cells after synthesis. The outline, pins, banks and grid
are those of release 1.0.

The release changes the layout flow in four ways. The rows are filled with
decap cells before detailed routing, which meets the Activ density rules.
Placement sees the clock tree latency of an earlier layout and moves the
lane clock gates beside their registers, and the setup repair behind the
tree keeps to failing paths, which brings every stage within its setup
margin. The clock tree and global route stages repair hold to margins
derived per endpoint, so the ECO stage has nothing left to mend. The
TopMetal2 density row now says that the sign-off command cannot judge it at
block level.

**The block is not signed off.** The sign-off command ends SIGNOFF OPEN,
because its drc check fails on TM2.c, which stands in ``signoff/pending``
as a row whose reason starts with ``tool:``, and the project's RC
correlation measurement misses its target after three attempts. Only
SIGNOFF PASS signs a block off, so ``signoff run signoff/sfdec.toml
--release`` was not run: its bars allow nothing open.

2. Release run
==============

The release run release_1_1 cloned commit bcccb8d into an empty folder and
ran ``make signoff SIGNOFF_ARGS=--record`` there with an empty ``build/``,
then ``make handoff``. It built every stage from synthesis to the filled
GDS, ran the whole sign-off run, recording its figures in
``runs/signoff.csv``, and then ``make measure``. Its layout equals that of
run place_j, the DEF byte for byte. The run's last lines are quoted below. ::

    OPEN  drc          3 of 4 items passed, 1851 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (971.04, 693.63) in sfdec [open: tool: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sfdec (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
    ...
    placement          3944       1201    0.924      54.5%  FAIL
    clock_tree         4508        637    0.961      52.4%  FAIL
    global_route       5145          0    0.999      56.5%  FAIL
    ...
    placement       0.219   0.769    0.828    0.87     0.87   1.304       0.434  ok
    clock_tree      0.065   0.321    0.514    0.60     0.60   1.170       0.570  ok
    global_route    0.075   0.232    0.560    0.60     0.60   1.163       0.563  ok
    ...
    clock_tree    hold           1987   0.004   0.022    0.073    0.23        0.09  ok
    clock_tree    hold_bank        13   0.064   0.072    0.072    0.26        0.12  ok
    global_route  hold           1987   0.004   0.021    0.063    0.22        0.08  ok
    global_route  hold_bank        13   0.062   0.077    0.077    0.27        0.13  ok
    ...
    measure: failed: measure-rc
    make: *** [Makefile:55: signoff] Error 1

``make signoff`` took 40 minutes on 15 cores and ends with an error because
the RC correlation measurement failed, as it is meant to. The sign-off
command passed 27 checks. The record check wrote its figures instead of
comparing them, and the lock check had nothing to compare outside the
working checkout. ``make measure`` passed the stage margins in setup and
hold, the scan flush, the four-state reset check, the clock slew, the
keep-out and TopMetal2 check and the decap report. ``make handoff`` then
printed 65 PASS lines and no FAIL in 2 minutes.

3. Changes from release 1.0
===========================

The figures of both releases are listed below, from their release runs
closure_final and release_1_1.

=========================================  ======================  ======================
Figure                                     Release 1.0             Release 1.1
=========================================  ======================  ======================
Sign-off command                           OPEN, 28 checks pass,   OPEN, 27 checks pass,
                                           drc open on TM2.c,      drc open on TM2.c
                                           AFil.g, AFil.g2         (``tool:`` row)
Setup, func, slow corner                   +1.152 ns               +1.155 ns
Hold, func, fast / typical / slow          +0.136 / +0.233 /       +0.197 / +0.351 /
                                           +0.397 ns               +0.612 ns
Hold, shift, fast corner                   +0.136 ns               +0.197 ns
Removal, shift, fast corner                +0.223 ns               +0.209 ns
Cells added by the ECO stage               1,121 added, 66         none
                                           resized
Hold cells added in the stages             144 / 62                5,014 / 35
(clock tree / global route)
Cell area at sign-off                      704,230 µm²             749,030 µm²
Power on the workload, typical corner      17.04 mW                17.38 mW
Leakage in that figure                     0.010 mW                0.069 mW
Static IR drop, worst rail                 0.040 %                 0.031 %
Activ density after fill (deck)            32.08 %                 36.96 %
Decoupling capacitance of decap cells      none                    2.595 nF (typical)
Largest setup loss to sign-off,            1.384 / 0.772 /         0.828 / 0.514 /
placement / clock tree / global route      0.473 ns                0.560 ns
Setup margins (placement / clock tree /    0.87 / 0.80 / 0.50 ns   0.87 / 0.60 / 0.60 ns
global route)
RC correlation median, placement / clock   0.936 / 0.963 / 1.008   0.924 / 0.961 / 0.999
tree / global route
RC correlation, 95th percentile of error   55.4 / 53.9 / 58.8 %    54.5 / 52.4 / 56.5 %
Routed wire length                         2.203 m                 2.232 m
=========================================  ======================  ======================

Setup did not get worse, and the hold of every mode and corner rose. The
removal check of the shift mode moved from ``ring_rst_n`` to ``rst_n`` at
its synchronizer's first stage and reads 14 ps less. The hold margins cost
5,049 hold cells in the stages against 1,327 in release 1.0 in all,
44,800 µm² more cell area (6.4 % of release 1.0's standard-cell area, 3.3 %
of its cell area with the banks), and 0.35 mW more power on the workload. Of the power,
0.058 mW is the decap cells' leakage. *Stage margins measured per
endpoint*, sections 9 and 10, and *Metal and active fill*, section 7, give
the runs and the causes.

4. Pending
==========

Every row of ``signoff/pending`` is listed below with its figure.

==========================  ==================================================================
Row                         Figure
==========================  ==================================================================
``rc_correlation``          median 0.924 / 0.961 / 0.999 and 95th percentile of the error
                            54.5 / 52.4 / 56.5 % at placement / clock tree / global route,
                            against ±5 % and 15 %; three attempts missed
``sfdec:drc:rule/TM2.c``    TopMetal2 density 0 % against 25 %. The row starts with ``tool:``:
                            the specification leaves TopMetal2 to the SoC, the kit's deck
                            measures it over the block's outline, and the sign-off command
                            cannot judge the block's own layers alone. The TopMetal2 part of
                            ``make measure`` stands in: no TopMetal2 shape in the block.
==========================  ==================================================================

The rows ``stage_margins``, ``sfdec:drc:rule/AFil.g`` and
``sfdec:drc:rule/AFil.g2`` were removed, because nothing fails under them.

5. Not run
==========

The following were not run on the release: DRC and LVS inside the banks
(the kit's black boxes), glitch power (the activity comes from a run without
cell delays), the stricter antenna deck on the filled GDS, LVS of the
hand-off netlist ``sfdec_lvs.v``, and timing of the views in an SoC. Timing
does not see the metal and active fill, which the GDS alone carries. The
decap capacitance leaves out the N-well junction, which the kit's cell
netlist does not hold. The Activ coverage of each 800 × 800 µm window was
not measured apart from the deck, which marks none.

6. Hand-off views
=================

``make handoff`` was run in the release checkout after ``make signoff``.
Each view and its check are listed below; ``runs/handoff_views.rst`` gives
the checks in full.

=========================  ==================================================================
View                       Check in the release checkout
=========================  ==================================================================
``sfdec.gds``              copy of the filled ``10_final.gds``; drc and lvs of the release run
``sfdec.lef``              98 pins as in the DEF; keep-out (1456.80, 926.10) to (1942.08,
                           1387.26) µm holds no obstruction or pin; TopMetal2 empty; supply
                           pins 38 VDD and 39 VSS on TopMetal1; OVERLAP of the die less the
                           keep-out
``sfdec_{slow,typ,fast}``  equal to sign-off's files on every 50th net and every port net
``.spef``                  (1,039 of 47,200 nets, worst difference 0.0000 %); every loaded
                           driver annotated
``sfdec_{func,shift}_``    stand alone, read in plain sta without a message, and give the
``{slow,typ,fast}.sdc``    project constraints' worst setup and hold and the slack at every
                           port to 0.1 ps
``sfdec_{slow,typ,fast}``  against flat timing: setup and hold at the inputs, clock to output
``.lib``                   at the outputs within 2.1 ps (tolerance 10 ps), clock pin
                           capacitance equal
``sfdec.v``,               netlist for timing (no decap or fill cells, ties kept) and for LVS
``sfdec_lvs.v``            (decap, fill and supplies); not checked here
=========================  ==================================================================
