.. =============================================================================
.. release_1_0.rst : release 1.0 of sfdec, what it holds and what is open
.. =============================================================================

===========
Release 1.0
===========

1. Release
==========

Release 1.0 of sfdec is made from commit 90c5fff. Its layout has the final
DEF with the SHA-256 digest beginning 8a88d9a0cf2b55fc. The RTL is that of
the freeze at commit 815531c, with two lanes and 36,906 cells on a die of
1,942.08 × 1,387.26 µm.

**The block is not signed off.** The sign-off command ends SIGNOFF OPEN,
because its drc check fails on three density rules that stand in
``signoff/pending``, and two of the project's own measurements, RC
correlation and the placement stage margin, miss their targets. Only SIGNOFF
PASS signs a block off, so ``signoff run signoff/sfdec.toml --release`` was
not run: its bars allow nothing open.

2. Release run
==============

The release run closure_final cloned commit 90c5fff into an empty folder
and ran ``make signoff`` there with an empty ``build/`` and an empty home
folder. It built every stage from synthesis to the filled GDS, ran the whole
sign-off run and then ``make measure``. Its layout equals the one of
full_pass_f, the DEF byte for byte. The run's last lines are quoted below. ::

    SIGNOFF OPEN sfdec (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults
    ...
    placement       0.268   0.511    1.384    0.87     0.87   1.186       0.316  FAIL lost more than the margin at u_lane[0].u_keyeq_clkgate.u_cell/GATE
    clock_tree      0.072   0.240    0.772    0.80     0.80   1.181       0.381  ok
    global_route    0.086   0.215    0.473    0.50     0.50   1.168       0.668  ok
    ...
    scan_shift: PASS
    reset_x: PASS, 600 cycles without an unknown control output
    reset_x: PASS, 600 cycles without an unknown control output
    measure: failed: measure-rc measure-margins
    make: *** [Makefile:53: signoff] Error 1

The run took 37 minutes on 15 cores. The sign-off command passed 28 checks
and left drc open on the three density rules of section 3. ``make signoff``
ends with an error because two of the own measurements failed, as it is
meant to. The lock check had nothing to compare outside the working
checkout, where ``signoff lock`` passes. ``runs/closure.rst`` gives the
slacks, the worst paths and the stages of this run.

3. Pending
==========

Every row of ``signoff/pending`` is listed below with its figure.

==========================  ==================================================================
Row                         Figure
==========================  ==================================================================
``rc_correlation``          median 0.936 / 0.963 / 1.008 and 95th percentile of the error
                            55.4 / 53.9 / 58.8 % at placement / clock tree / global route,
                            against ±5 % and 15 %
``stage_margins``           placement loses 1.384 ns at ``u_lane[0].u_keyeq_clkgate``, over
                            the 0.87 ns cap of its margin
``sfdec:drc:rule/TM2.c``    TopMetal2 density 0 % against 25 %, TopMetal2 being the SoC's
``sfdec:drc:rule/AFil.g``   Activ density 32.08 % against 35 % after fill
``sfdec:drc:rule/AFil.g2``  Activ 22.94 % against 25 % in the north-east 800 × 800 µm window
==========================  ==================================================================

4. Not run
==========

The following were not run on the release: DRC and LVS inside the banks
(the kit's black boxes), glitch power (the activity comes from a run without
cell delays), the stricter antenna deck on the filled GDS, LVS of the
hand-off netlist ``sfdec_lvs.v``, and timing of the views in an SoC. Timing
does not see the metal fill, which the GDS alone carries.

5. Hand-off views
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
``.spef``                  (969 nets, worst difference 0.0000 %); every loaded driver
                           annotated
``sfdec_{func,shift}_``    stand alone (no path, variable or sourced file), read in plain sta
``{slow,typ,fast}.sdc``    without a message, and give the project constraints' worst setup
                           and hold and the slack at every port to 0.1 ps
``sfdec_{slow,typ,fast}``  against flat timing: setup and hold at the inputs, clock to output
``.lib``                   at the outputs within 1.7 ps (tolerance 10 ps), clock pin
                           capacitance equal
``sfdec.v``,               netlist for timing (no fill, ties kept) and for LVS (fill and
``sfdec_lvs.v``            supplies); not checked here
=========================  ==================================================================

All 65 check lines printed PASS, and ``make handoff`` took 2 minutes.
