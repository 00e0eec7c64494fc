.. =============================================================================
.. density_fill.rst : metal and active fill for the kit's density rules
.. =============================================================================

==========================================
Metal and active fill
==========================================

1. Cause
========

Sign-off runs the kit's density rules on the block's GDS since
``[decks] density = true``. The merged GDS of the routed layout held filler
cells but no fill shapes, so the kit's density deck
(``run_drc.py --density_only``) failed 14 rules with 61 markers. The
figures below come from that deck on the routed layout in ``build/pnr``
(``10_final.gds``, MD5 738d9cdc) at commit 0247f85, run
``density_unfilled`` in ``build/fill_work``. ::

    Violated rules are : {'M1.j', 'M2.j', 'M3.j', 'M4.j', 'M5.j', 'M1Fil.h', 'M2Fil.h',
    'M3Fil.h', 'M4Fil.h', 'M5Fil.h', 'AFil.g', 'AFil.g2', 'TM1.c', 'TM2.c'}
    Metal5     Density % =  9.13%  [Min = 35.00%,  Max = 60.00%]

The local rules (800 by 800 um windows, 25 % minimum) failed in all 12
windows on Metal2 to Metal5, in 4 on Metal1 and, for Activ, in the
north-east window from (1142.08, 587.26) um. That window holds the keep-out,
bank 7 and part of bank 6.

2. Fill
=======

``flow/fill.py`` reads the merged GDS and the routed DEF and writes a GDS
with fill shapes on the kit's filler datatype (22), drawn directly in the
top cell ``sfdec``. The die and the keep-out are read from the DEF
(``DIEAREA`` and the placement blockage). No layer is filled in the
keep-out, over a bank or within 1 um of the die edge. Active fill also stays
0.42 um clear of every cell outline (layer 189/4), so no device layer lies
over a cell. Metal fill keeps its distance from every shape of its own layer,
whatever its datatype (wires, vias, pins, cell and bank metal), and so
touches no net.

Each layer is filled in passes. A pass places one size of square or bar,
first on a grid from the die origin and then aligned to each leftover
piece, and the next pass fills what is left. Metal passes run from
4.5 x 4.5 um squares down to 1 x 1 um. The rules and distances used are
listed below (um).

==========  ===================  =====  =========================  ==================
Layer       Shapes               Space  Distance to drawn shapes   Kit rules
==========  ===================  =====  =========================  ==================
Activ       squares 4.5 to 1.0   0.42   Activ 0.42, GatPoly and    AFil.a, a1, b, c,
                                        Cont 1.1, NWell 1.0,       c1, d, e, i
                                        PWell:block 1.5, cell
                                        outlines 0.42
Metal1      squares and bars     0.42   Metal1 0.42                MFil.a1, a2, b, c
Metal2      squares and bars     0.42   Metal2 0.42                MFil.a1, a2, b, c
Metal3      squares and bars     0.42   Metal3 0.42                MFil.a1, a2, b, c
Metal4      squares and bars     0.42   Metal4 1.0                 MFil.a1, a2, b, c
Metal5      squares and bars     0.42   Metal5 1.0                 MFil.a1, a2, b, c
TopMetal1   squares and bars     3.0    TopMetal1 3.0              TM1Fil.a, a1, b, c
==========  ===================  =====  =========================  ==================

Metal4 and Metal5 keep 1 um from wires rather than the rule's 0.42 um, to
hold down the coupling of long routes to the fill, because these two layers
pass their density limits with room to spare. TopMetal1 is filled between
the supply straps, which keep 3 um from the fill. GatPoly is at 22.25 %
against its minimum of 15 % and gets no fill. TopMetal2 is left empty for
the SoC.

A piece left over by one pass is filled from its own origin, and two
pieces can then get shapes closer than the fill space. The first version
of the script left 99 such pairs (section 4), so the script now drops one
shape of each pair and checks the space of what is left.

The script exits 2 on a missing input, on a DEF without die area or
placement blockage, or on a GDS without the bank cell. It exits 1 when a
fill shape is off the 5 nm grid or two fill shapes are closer than the fill
space, and then writes no GDS. A DEF cut after its die area stopped it with
exit code 2. A TopMetal1 square of 9.9975 um stopped it with exit code 1 on
5,486 shapes, and so did Metal5 with the dropping taken out (1 pair). Three
runs of the first version gave GDS files with the same MD5 (534a5456). The
present version (run ``fill_run4``, output MD5 13d5e345) took 4 min 29 s
on one thread. ::

    layer       before %    fill um2   shapes  dropped  after %  time s
    Activ          30.41       45182     7763        0    32.08      18
    Metal1         24.77      297952    68841        0    35.83      89
    Metal2         13.89      688070   101460       23    39.43     101
    Metal3         16.44      649375    91621       55    40.54      36
    Metal5          9.13      848710    81834        1    40.63       7
    TopMetal1      14.41      555200     5618        0    35.02       1

3. Density
==========

The kit's density deck was run on the GDS of the present version (run
``density_filled2``, 3 min 42 s on three threads). Every metal rule and
TM1.c now passes. The global densities from the deck's log are compared
below with those of the unfilled GDS.

==========  ========  ========  ============  ============  =======
Layer       Before    After     Limits        Rules         Verdict
==========  ========  ========  ============  ============  =======
Activ       30.41 %   32.08 %   35 to 55 %    AFil.g        fail
GatPoly     22.25 %   22.25 %   15 % min      GFil.g        pass
Metal1      24.77 %   35.83 %   35 to 60 %    M1.j, M1.k    pass
Metal2      13.89 %   39.43 %   35 to 60 %    M2.j, M2.k    pass
Metal3      16.44 %   40.54 %   35 to 60 %    M3.j, M3.k    pass
Metal4      15.03 %   41.49 %   35 to 60 %    M4.j, M4.k    pass
Metal5       9.13 %   40.63 %   35 to 60 %    M5.j, M5.k    pass
TopMetal1   14.41 %   35.02 %   25 to 70 %    TM1.c, TM1.d  pass
TopMetal2    0.00 %    0.00 %   25 to 70 %    TM2.c         fail
==========  ========  ========  ============  ============  =======

The local rules M1Fil.h to M5Fil.h (25 % minimum) and M1Fil.k to M5Fil.k
(75 % maximum) raised no marker. Three markers remain. ::

    Violated rules are : {'TM2.c', 'AFil.g2', 'AFil.g'}
    AFil.g2 window (1142.080,587.260) - (1942.080,1387.260), ratio_percent : 22.936

4. Full DRC
===========

The kit's DRC deck was run on the GDS of the first version of the script
(MD5 534a5456) with ``run_drc.py --mp=4 --no_density`` (run ``drc_full``),
so with its extra rules. Its main rule tables finished in 21 minutes. Every table was clean, the fill tables
(``activfiller``, ``gatpolyfiller``, ``metalnfiller``, ``topmetal1filler``,
``topmetal2filler``) included, except ``offgrid``, which marked 4,096 corners
of Metal1 pin shapes (``metal1_pin_Offgrid``), 512 inside each bank. The
same table on the unfilled GDS (run ``drc_unfilled_offgrid``) marked the same
4,096, so the fill added no marker. These pin shapes belong to the bank's own
layout, which sign-off checks at its pins only.

The extra rules took 60 minutes and found 99 pairs of fill shapes closer
than 0.42 um, between 0.255 and 0.415 um apart. ::

    Rule M2Fil.b: 27 error(s)
    Rule M3Fil.b: 65 error(s)
    Rule M4Fil.b: 6 error(s)
    Rule M5Fil.b: 1 error(s)
    Violated rules are : {'M4Fil.b', 'M3Fil.b', 'metal1_pin_Offgrid', 'M5Fil.b', 'M2Fil.b'}

A space check of the same kind as the script's own (Euclidean, 0.42 um),
run on that GDS, found exactly these 27, 65, 6 and 1 pairs. The present version drops 84 shapes for them, and its check
finds no pair on its GDS (MD5 13d5e345).

The sign-off command's own ``lvs`` check was run on a copy of
``signoff/sfdec.toml`` in ``build/fill_work`` whose files point at the filled
GDS of the first version and its DEF. It passed 10 of 10 items in 351 s,
so no fill shape joins two nets. The ``drc`` check on that copy took
3,117 s. Its items ``gds/wires`` and ``gds/cells`` passed, so the GDS with
fill still holds to the database. It failed only the 99 spacing markers
above and the three density markers. ::

    gds/cells   pass   0 cells differ between the GDS and the database
    fail rule/M3Fil.b: 65 of 'Min. Metal3:filler space = 0.42' at (1370.54, 309.51) in sfdec, ...
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (971.04, 693.63) in sfdec

5. Rules not met
================

TM2.c cannot be met by the block, because TopMetal2 belongs to the SoC and
stays empty.

AFil.g and AFil.g2 cannot be met by active fill outside the cells. Outside
the keep-out, the banks and the cell outlines only about 66,000 um2 of the
die is open to active fill once its distances to NWell, GatPoly, Cont and
Activ are kept, and about 12,200 um2 of the north-east window. The global
rule lacks 78,600 um2 of Activ after fill, and the north-east window lacks
13,200 um2, so neither could be met even if every open um2 were filled. The
cause is the layout. The keep-out (8.3 % of the die, 35 % of the north-east
window) holds no Activ, and the rows are full. The filler cells cover
1,035,514 um2, 150,207 um2 of them in the north-east window, with Activ at
36.7 % of their area (``sg13g2_fill_8``). The decap cell ``sg13g2_decap_8``
has 50.1 %. In place of the filler cells it would add about 138,000 um2 of
Activ to the die and 20,000 um2 to the north-east window, enough for both
rules by this estimate, but decap cells were taken out of the fill list
because they broke rule M1.b beside routed metal. Laid before detailed
routing, they met both rules (section 7).

6. In the flow
==============

The ``gds`` target of the flow now merges the GDS and then runs
``flow/fill.py`` on it (commit 90c5fff). The final version of the fill was
checked by the sign-off command twice on the closure layout (final DEF
SHA-256 8a88d9a0cf2b55fc): by ``--only drc,lvs`` in the working checkout
(run drc_fill), and by the whole release run closure_final from a clean
checkout. In both, lvs passed and drc, with the kit's extra rules, marked
only the three density rules of section 5, which stand in
``signoff/pending``. ::

    OPEN  drc          3 of 6 items passed, 1636 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio ... 25.00.' at (1542.08, 987.26) ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

7. Decap cells
==============

The rows are now filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before
detailed routing (``flow/route.tcl``), and ``sg13g2_fill_2`` and ``_1`` take
the gaps of one to three sites. The router then sees the decap cells' Metal1
and keeps its wires clear of it, so rule M1.b holds. The ECO stage takes the
decap and fill cells out for its repair and puts back every one whose sites
its new, resized or moved cells did not take. Gaps that it opens get plain
fill, because a decap cell placed beside routed Metal1 breaks M1.b.

The first layout with decap cells (run decap_a) was checked by
``signoff run --only drc`` with the density rules on. The drc check marked
TM2.c alone. AFil.g and AFil.g2 passed in every window, and the main and
extra rules found nothing. ::

    FAIL  drc          3 of 6 items passed, 1394 s
            fail pending/rule/AFil.g: nothing fails under the pending row sfdec:drc:rule/AFil.g: remove the row
            fail pending/rule/AFil.g2: nothing fails under the pending row sfdec:drc:rule/AFil.g2: remove the row
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (971.04, 693.63) in sfdec

No decap cell broke a rule beside any neighbour, so no rule keeps plain
fill beside particular cells. The two rows were then taken out of
``signoff/pending``. The Activ density of
the die went from 32.08 % to 36.96 % after fill, as the density deck gives
it in that run. The release 1.1 layout holds the decap and fill cells below,
as ``scripts/decap_report.py`` (``make measure-decap``) counts them in its
final DEF (SHA-256 d588026a47cb8f59).

==================  ======  ==========
Cell                Count   Area um2
==================  ======  ==========
``sg13g2_decap_8``  68,965  875,911
``sg13g2_decap_4``   8,288   60,151
``sg13g2_fill_2``    9,978   36,208
``sg13g2_fill_1``   10,917   19,808
==================  ======  ==========

The decap cells add the decoupling capacitance and leakage below. The
capacitance comes from an ngspice AC analysis of the kit's netlist of each
decap cell at 1 MHz, at each corner's supply and temperature with the kit's
corner models, checked against a 1 pF capacitor in the same deck. The
leakage comes from the kit's Liberty. The N-well junction is not in the
kit's cell netlist, so the capacitance is somewhat low. In the release run
the workload power at the typical corner holds 0.069 mW of leakage against
0.010 mW in release 1.0, and the static IR drop of the worst rail is 0.031 %
(VDD) against 0.040 % (VSS). A static analysis gives decap cells no part
beyond their leakage, so the drop moved with the cells' currents alone.

===================  ============  ==============
Corner               Capacitance   Leakage
===================  ============  ==============
slow, 1.08 V, 125 C  2.470 nF      14.4 uW
typical, 1.20 V      2.595 nF      57.8 uW
fast, 1.32 V, -40 C  2.697 nF      214.7 uW
===================  ============  ==============

8. Not checked
==============

The sign-off timing reads parasitics extracted from the DEF, which holds no
fill, so the coupling of the wires to the fill is not in any timing figure.
