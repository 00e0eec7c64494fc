.. =============================================================================
.. handoff.rst : rebuilt layout, IR feed points and hand-off views
.. =============================================================================

==========================================
Hand-off views and power feed points
==========================================

1. Rebuilt layout
=================

The floorplan now takes the die height fixed at RTL freeze
(``frozen_height`` of 1,387.26 um) instead of solving it from the netlist,
and the rows beside the north-east keep-out end one site short of it. The
fill cells at the row ends had drawn n-well and p+ implant 0.24 um into the
keep-out (202 shapes in the first run of the project's measurements). The
layout was rebuilt from the kept netlist (36,906 cells) with
``make layout`` in 74 s on six threads. The floorplan reported the outline
of the earlier runs, and the rows west of the keep-out now end at
x = 1,456.32 um. ::

    floorplan: die 1942.08 x 1387.26 um, 365 rows of 4026 sites, keep-out
    from (1456.80, 926.10), utilization 52.78%

``make measure-topmetal2`` then found nothing of the block in the keep-out,
and ``make flow-ci`` passed the layout check in both modes and all 13 items
of the floorplan check. ::

    shapes inside the keep-out: 0
    topmetal2_keepout: pass
    check_floorplan: build/pnr/5_stitch.def: 13 passed, 0 failed

The flow's own reports of the final stage are compared below with
full_pass_b, whose figures came from sign-off.

=========================  ===============  ===================
Item                       full_pass_b      handoff (flow)
=========================  ===============  ===================
Setup WNS                  +1.206 ns        +1.140 ns
Hold WNS                   +0.048 ns        +0.055 ns
Global route overflow      3 tracks         9 tracks over the
                                            cut capacity
DRC markers                0 (sign-off)     0 (router check)
Antenna violations         0                0
Wire                       2,221,215 um     2,233,085 um
Design area                1,336,243 um2    1,337,778 um2
=========================  ===============  ===================

2. IR-drop feed points
======================

The sign-off IR check took the block's 38 VDD and 39 VSS TopMetal1 pin
shapes as ideal sources, which is not how the SoC feeds the block. The SoC
grid assumed in *sfdec integration notes*, section 6.2, has horizontal
TopMetal2 straps 10 um wide, one VDD and one VSS every 200 um, with VDD at
y = 100 um and VSS at y = 200 um. ``scripts/power_sources.py`` reads the
TopMetal1 stripes of both nets from the final DEF and writes a feed point at
each crossing with a SoC strap of the same net (246 for VDD, 214 for VSS),
as ``signoff/sfdec_power.toml``. ``make power-sources`` regenerates it. On a
copy of the DEF with its TopMetal1 stripes taken out, the script stopped
with exit code 1. ::

    power_sources: no TopMetal1 stripes of VDD in build/handoff/no_topmetal1.def

The check was run with ``--only grid,ir,power`` on the configuration as it
stands, and with ``--only power,ir`` on a copy of it in ``build/handoff``
whose include list adds ``signoff/sfdec_power.toml``. Both passed at
17.22 mW of the workload. The results are compared below against the limit
of 2.5 % per rail.

======  ========================  ========================  =======
Rail    Pin shapes as sources     SoC crossings             Verdict
======  ========================  ========================  =======
VDD     0.0209 % (0.251 mV)       0.0226 % (0.271 mV)       pass
VSS     0.0283 % (0.340 mV)       0.0298 % (0.358 mV)       pass
======  ========================  ========================  =======

The drop rose by less than a tenth, since every strap is fed at least every
200 um along its length. The integrator still has to add the file to the include list of
``signoff/sfdec.toml``. ::

    include = ["signoff/sfdec.limits.toml", "signoff/sfdec_power.toml"]

3. Hand-off views
=================

``make handoff`` writes the views of the final database into
``build/handoff/views`` in 59 s, as listed in *sfdec integration notes*,
section 7. The router runs five sessions of plain OpenROAD commands
(``flow/handoff.tcl``): the abstract, the netlist, the extraction with the
kit's rules and the functional SDC first, then the shift SDC, then one
timing view per corner from the functional SDC without
``set_driving_cell``. Every timing view session warned that exceptions
with ``-to`` are left out of the model (the bounds between the two clocks).

Each view was then read back once, with the results below.

=========================  =============================================
Check                      Result
=========================  =============================================
LEF in OpenROAD            98 pins as in the final DEF, VDD and VSS on
                           TopMetal1, 1,942.08 x 1,387.26 um
Liberty in OpenSTA         96 signal ports with their directions, slow,
                           typical and fast
SPEF in OpenROAD           every loaded driver annotated at each corner
                           (41 drivers of unloaded nets, the unused bank
                           outputs ``A_DOUT[31:27]`` among them, have none)
=========================  =============================================

The checks failed, as they must, on copies made bad on purpose: a LEF pin
renamed (``scan_en`` missing), a SPEF cut in half (read error STA-1670), a
SPEF with one loaded net removed (``_31886_/Y`` without parasitics) and a
Liberty pin renamed (``m_axis_tready`` missing).

4. Not checked
==============

* No whole sign-off run was made on the rebuilt layout, so timing, DRC and
  LVS figures are the flow's own (router checker, no KLayout deck).
* The three SPEF files carry the same RC, because the kit's extraction
  rules hold one model.
* The timing views were not compared against flat timing of the block.
* The abstract obstructs the keep-out on Metal1 to TopMetal1, so a SoC that
  places the monitor there must take the obstruction out of its copy.
* ``runs/routed.png`` was redrawn by ``make layout`` from the rebuilt DEF.
