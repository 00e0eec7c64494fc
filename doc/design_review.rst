.. ============================================================================
.. design_review.rst : review of the plan and its fixes
.. ============================================================================

=====================
sfdec design review
=====================

1 Method
========

The plan was reviewed by engineers who had no part in it and got only the
requirements and the plan. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was then fixed. After the fixes had
refined the architecture, it was reviewed again in the same way, which
found three more cases (R10 to R12). The two protocol models found two
more (R13 and R14). The mutation run of the sign-off command left three
mutants that no bench run catches (R15 to R17), and each was proved to
change no output that the design uses. The clock gating plan of release 1.3
(*sfdec specification*, section 8.5) was reviewed in the same way by one
reviewer with no part in it, given the requirements and the plan, which
found eight cases (R18 to R25). The clock tree and spare cell plans of
release 1.4 (sections 8.6 and 10.6) were reviewed the same way by another
reviewer, which found nine cases (R26 to R34). The ring clock gating plan
and the gate grouping plan of release 1.5 (sections 8.5 and 8.6) were
reviewed the same way by one reviewer, which found two cases (R35 and R36).
The routing rule of the clock trunk and the revision cells of the ID
register of release 1.7 (sections 8.6, 10.6 and 10.7) were reviewed the
same way by one reviewer with no part in the plan, given the requirements,
the plan and the build of release 1.6. The reviewer worked the trunk's slew
and delay, the rule's cost in the bank channels, hold at the fast corner
and the revision cells at reset, in scan, under a metal change and in
power, which found four cases (R37 to R40). Their figures come from the
build of release 1.6 (final DEF 0e9544ca32d8adc7), extracted again as
sign-off extracts it with the rule's width put on the routed trunk nets.

The data transition limit, the second electrical repair at placement, the
clock latency table, the clock root repeaters and the ID with its bench
revision setting of release 1.8 (sections 8.6, 10.6, 10.7, 11 and 12.1)
were reviewed the same way by one reviewer with no part in the plan, given
the requirements, the plan, the draft of the root change and the build of
release 1.7. The reviewer worked the limit's reach in both modes, its
reading by the layout tool and by sign-off, its cost and its effect on
hold, the latency table against a changed root, the root repeaters in
skew, latency, hold and slew, and the revision byte at reset, in the
benches and under a metal change, which found two cases (R41 and R42).
Their figures come from the build of release 1.7 (run release_1_7b, final
DEF 989be56a41764873), timed on sign-off's extraction with the limit
added to a copy of the constraints, and from the draft's repeaters put
into that run's clock tree stage.

The unit clock gates and the top of the clock tree of release 1.9
(*sfdec specification*, sections 8.8 and 8.9, with 8.1, 8.6 and 8.7) were
reviewed the same way by one reviewer with no part in the plan, given the
requirements, the plan, *sfdec interface*, the RTL before the change and
the build of release 1.8. The reviewer worked every unit's enable through
its wake-up, reset, ring reset and scan cases, the registers left on the
trunk, the enable timing at the unit gates, the top's fanout and slew, the
balance and the bank clocks, the idle power and the power in use, and the
planned checks, which found two cases (R43 and R44). Their figures come
from the build of release 1.8 (run release_1_8d, final DEF
6106bbd09a320008), timed again on sign-off's extraction for the clock
arrivals, and from its mutant model and power measurement.

2 Results
=========

The cases, their fixes and the runs or records that cover them are listed
below. A case is closed when its covering run or record passes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A codeword with ten corrections. The Chien search (120 cycles) and
       Forney (2 cycles), followed by ten write-backs at one request every
       two cycles, take 142 cycles, over the lane interval of 128.
     - high
     - Stage C puts the corrections in a buffer, and stage D writes them
       back during the next codeword's Chien search. A lane's write-backs
       go ahead of its reads.
     - Bench run full_load, and workload for ``codeword_cycles`` and
       ``correction_cycles``
   * - R2
     - A lane request granted at E1 is still held in the next cycle, so the
       hub grants it again. The word returns twice without a tag, and
       every later syndrome input is shifted by one byte.
     - medium
     - The hub masks a requester in the cycle after its grant
     - Murphi model of the bank pipeline, bench run conflicts, and an
       assertion in the hub that every grant is for a new request
   * - R3
     - An enabled subchannel receives no bytes in a CIF. Its frame is
       padded with erased zero bytes, whose Fire code equals bytes 0 and
       1, so the search locks on padding and keeps matching in lock.
     - high
     - The header test also requires that none of bytes 0 to 10 is erased
       and that bytes 3 and 4 are not both zero
     - Bench run padding
   * - R4
     - A lane of more than about 14,000 cells makes one lane the count
       nearest 31,000 cells, and one lane needs over 3,000 cycles for a
       24-codeword superframe against the limit of 2,000.
     - medium
     - Only two or three lanes are candidates. If neither comes near
       31,000 cells, the planned size is corrected.
     - Trial synthesis record
   * - R5
     - A core reset of eight cycles during a status transfer. The core's
       next request rises inside the ring's commit window, the ring
       commits stale status, and its acknowledge closes the new transfer,
       which is lost.
     - high
     - Minimum reset lengths of 40 ``clk`` and 8 ``ring_clk`` cycles. The
       receiver commits only if its synchronized request stayed high in
       every cycle of the window.
     - Bench runs resets and reset_sweep
   * - R6
     - An apply disables subchannel 0 while its superframe is in decode
       and enables subchannel 3 at the same base. The enabled regions do
       not overlap, so the apply passes and the writer overwrites words
       that the lanes and the reader still use. A size change during
       decode re-strides the reader, and sizes 0 and 25 to 31 pass.
     - high
     - Sizes outside 1 to 24 and overlaps with a region still owned by
       decode or readout are refused. A changed subchannel switches only
       after its owned superframe has been read out.
     - Bench run applies, Murphi model of the slot messages
   * - R7
     - The freeze gate of placed timing within 5% of the period admits a
       placed WNS of −0.43 ns. With up to 0.87 ns lost in each later
       stage, sign-off can end far below zero after the RTL is frozen.
     - medium
     - The RTL is frozen after the first full pass, once every failing
       path can be closed within the recorded stage margins. Each stage's
       margin is derived per endpoint and held to 0.87 ns at most.
     - First full pass record; stage margin check of release 1.3, every
       stage within its setup margins derived from run gate_f before the
       final run (*Release 1.3*, section 2)
   * - R8
     - In func, ``scan_out[5:0]`` has no output delay, so the CI check for
       unconstrained endpoints fails.
     - low
     - The scan outputs are gated by ``scan_en`` in func or carry a false
       path with its written reason
     - CI flow check on the func constraints
   * - R9
     - The SRAM input hold at realistic slews is 0.42 ns at the fast corner
       and 0.94 ns at the slow corner, above the figures in the plan.
     - low
     - Figures corrected. The delay cells on the bank inputs are sized for
       them, and the bank inputs, found by their master cell, have hold
       margins of their own, derived from their measured loss.
     - Hold at both corners in the first full pass; hold margin check of
       release 1.2 and the bank input paths at the stages and on the
       routed layout (*Stage margins measured per endpoint*, section 12).
       In release 1.3 the check misses on bank 7's ``A_ADDR[6]`` at
       global route by 0.0003 ns, where the stage's estimate of the
       crossbar wire is 0.12 ns slow (*Release 1.3*, section 5.2); the pin
       holds +0.074 ns on the routed layout
   * - R10
     - Stage A folded one byte a cycle. At full correction load the
       previous codeword's write-backs take 20 cycles ahead of its reads,
       the first read returns 4 cycles later, and 120 cycles of folding
       follow, which makes 144 cycles against the interval of 128.
     - high
     - Stage A folds a word of three bytes a cycle. Its 40 reads (80
       cycles) and the 10 write-backs (20 cycles) fit in 128.
     - Bench runs full_load and workload
   * - R11
     - In lock the uncorrected header was tested. A header with one
       correctable error or erased byte fails, so a few such superframes
       in a row drop the lock on data that the lanes would correct.
     - high
     - In lock the corrected header is tested after decode. The
       uncorrected header is used only to acquire lock.
     - Bench run lock_loss
   * - R12
     - A subchannel that owns a superframe moves to a region overlapping
       its own current one. The overlap rule refuses the apply while the
       per-subchannel rule defers the change, so the apply is refused and
       accepted at once.
     - medium
     - Only overlaps with a region owned by a different subchannel are
       refused. A change that overlaps the subchannel's own owned region
       is deferred.
     - Bench run applies, Murphi model of the slot messages
   * - R13
     - Two lanes that alternate on one bank, each masked only in the cycle
       after its own grant, keep the lowest-priority reader waiting without
       limit (found by the bank pipeline model).
     - medium
     - A reader that has lost three cycles in a row goes ahead of the lanes
       once
     - Murphi model of the bank pipeline, bench run conflicts
   * - R14
     - The frame event from the writer to the search had no handshake. With
       eight frames padded at one strobe, a short frame of one subchannel
       can complete again before the search has taken its first event,
       which is then lost (found by the slot message model).
     - medium
     - The search drives ``frame_done_ready`` and the writer holds its next
       write until the event is taken
     - Murphi model of the slot messages, bench runs padding and sizes
   * - R15
     - The mutation run leaves lane 0's port alive with bit 1 of
       ``owner_count`` stuck at 0 at the input of its increment.
     - low
     - None needed. The hub masks a requester in the cycle after its
       grant and a read returns two cycles after the port sees the grant,
       so a port never has two reads in flight and the increment only sees 0.
     - Equivalence proof ``owner_count_add_a1_zero``
       (``python3 formal/mutant_proofs.py``)
   * - R16
     - The mutation run leaves lane 0's port alive with bit 0 of
       ``owner_count + 2'd1`` stuck at 1.
     - low
     - None needed, for the reason of R15
     - Equivalence proof ``owner_count_add_y0_one``
   * - R17
     - The mutation run leaves lane 1 alive with the key equation stage's
       ``bound_ok`` register inverted. The inverted value also feeds the
       register's hold path, so the stored bit flips at every stage clock
       that does not load it.
     - low
     - None needed. The stage clock runs for exactly eleven edges between
       the load and ``FULL`` and is gated off in ``FULL`` until the take,
       so the Chien stage always loads the true value. The mutant shows
       only with ``scan_en`` high.
     - Equivalence proof ``bound_ok_inverted``
   * - R18
     - Clock gating (section 8.5) takes about 4,700 enable multiplexers out
       of the netlist while the outline stays frozen. The cells and banks
       then fill 51.4% of the core less the keep-out, and the floorplan
       check, which holds the utilization within a point of 53%, fails.
     - medium
     - The outline stays as frozen. The floorplan check holds a frozen
       outline to at most a point over the target, and section 8.5 gives
       the utilization.
     - Floorplan check in ``make ci`` (51.4% on the release layout), seen
       to fail with a target of 50%
   * - R19
     - Behind the tree a register behind a gate, or behind two gates in
       series, clocks up to 0.25 ns later at the fast corner than a register
       on the root. The chains are stitched by location only, so a link
       from an early register into a late one breaks hold in shift, and
       700 hold cells are not shown to suffice. Run gate_b added 751 hold
       cells, 207 chains of them on scan data inputs.
     - medium
     - The chains take the registers behind one gate one after another, and
       the groups by location. Run gate_b2 added 315 hold cells, 26 chains
       of them on scan data inputs.
     - Release 1.3: 607 hold cells, hold +0.074 / +0.093 ns at the fast
       corner in func / shift (*Release 1.3*, section 3)
   * - R20
     - The RTL ties ``scan_out`` low, while the stitched netlist drives it
       from the chain ends, so an equivalence check of all outputs fails;
       the plan did not state the check's constraints.
     - low
     - Section 8.5 states them. The check holds ``scan_en`` at 0 and leaves
       the scan outputs out, and the chain ends pass an AND gate with
       ``scan_en``.
     - Sign-off equivalence check of release 1.3, ``make equiv``
   * - R21
     - A port register group of two bits or more (the stream's data, the
       link's input register) is gated and clocks later than the port
       registers left on the root, which is at risk against the port budgets
       and the skew limit at the port registers.
     - medium
     - None in the plan. The port budgets and the skew at the port
       registers are sign-off checks of the release run.
     - Sign-off port and skew checks of release 1.3 pass (skew at the port
       registers 0.113 ns, 0.057 in release 1.2)
   * - R22
     - A core register that captures bundled data from the ring loads on the
       synchronized request. Gated, its data pin takes the ring data
       directly and the qualifier moves to the gate, which a structural
       crossing check may not recognise.
     - medium
     - None in the plan. The crossing check runs on the gated netlist.
     - Sign-off crossing check of release 1.3 passes
   * - R23
     - The latency table names the inferred gates by names of synthesis's
       making. After another synthesis a row can fall on another gate of the
       same name.
     - low
     - A domain row has to find as many registers as it was written with,
       or placement stops; the table is generated again from a run of the
       same netlist before the release run.
     - Placement of release 1.3 (6,560 clock pins set); seen to fail on a
       table with one register count changed
   * - R24
     - The plan took a multiplexer as 7 to 9 µm², so by its own figures
       three bits would not save the gate's 30.8 µm².
     - low
     - ``sg13g2_mux2_1`` is 18.1 µm². The smallest group is two bits, from
       the Liberty's clock energies and the workload's load shares.
     - Section 8.5, enable table of release 1.3
   * - R25
     - The plan left out that the ``ring_clk`` domain is not gated, the pins
       under the clock slew limit, the use of a cell that the Liberty marks
       ``dont_use``, that ``scan_en`` is not timed, the step that connects
       the inferred gates' test enable, and which reset exceptions the
       synthesis constraints replace.
     - low
     - Section 8.5 states each of them.
     - Section 8.5
   * - R26
     - A leaf gate, ``sg13g2_slgcp_1``, drives six clock pins (16.5 fF)
       and 60 µm of wire (8.6 fF) at the slow corner: the Liberty gives
       173 ps of slew, over 150 ps, and the gate has no larger size.
     - high
     - The 150 ps limit is sign-off's, at the typical corner, where the
       same load gives 112 ps. The constraints of both modes now carry it
       to the slow corner as a clock-path slew limit of 205 ps (section
       8.5). A gate is a leaf only where it and its registers lie within
       50 µm of half perimeter (section 8.6), after run b's leaves over
       150 µm reached 624 ps and run e's 58 µm leaf 145 ps. The clock slew
       measurement on release_1_4's final layout, with its sign-off
       parasitics, read 10,624 pins in ``func`` and 10,621 in ``shift``.
       At the slow corner the worst leaf gate (six registers) gives
       199.6 ps and the worst register clock pin 199.8 ps, within the
       limit. Four buffer inputs on one trunk net, which an
       ``sg13g2_buf_8`` drives over a box of 1,296 µm half perimeter, read
       206.1 to 231.7 ps in both modes. At the typical corner two of them
       read 151.6 and 158.5 ps, over 150 ps, and the register clock pins
       128.4 ps at most. The worst pin reads 117.5 ps at the fast corner.
     - Sign-off's clock check in release_1_4, and the clock slew
       measurement on release_1_4's layout (four pins over at the slow
       corner in each mode)
   * - R27
     - The plan balances the gates' clock pins as sinks and says nothing of
       the depth below each gate: a leaf gate's registers arrive 48 to
       91 ps ahead of a one-level subtree's and 173 ps ahead of a
       two-level one's at the typical corner, which puts the 0.15 ns skew
       target at risk.
     - medium
     - The tree builder balances the branches behind gates against the
       rest of the tree, and the release run measures the skew at every
       corner. The evening-out pass that judged the standing tree by skew
       undid its only round in release_1_4 and left the flow in release
       1.5.
     - Skew in release_1_4
   * - R28
     - The reach covers the wire out of the set. The wire into a spare cell
       is driven by a design cell: a ``sg13g2_nor2_1`` reaches 323 µm in
       0.435 ns, and at the bound of 548.6 µm its wire takes 0.78 ns.
     - medium
     - Section 10.6 gives the reach by driver (``sg13g2_nand2_1`` 419 µm,
       ``sg13g2_nor2_1`` 323 µm, ``sg13g2_nand4_1`` 229 µm): a change from
       a weak gate farther away takes a spare buffer near its source first,
       or spends the slack.
     - Section 10.6; release_1_6b's change drove 165.7 µm from a
       ``sg13g2_o21ai_1`` on ``ring_clk``, with 31.564 ns of setup left
   * - R29
     - A spare flip-flop taken into use has no clock: from its group's
       leaf gate over 100 µm of wire its clock pin sees 278 ps of slew at
       the slow corner, and from the net above a gate it clocks a gate's
       delay early.
     - medium
     - Section 10.6: the change takes the clock from a leaf net of the
       register's clock group within the leaf diameter, adding one pin to
       that leaf, and is timed for slew and hold like any change.
     - Section 10.6
   * - R30
     - The spare flip-flop had no scan inputs, so a change that adds a
       register bit leaves the block short of full scan, and a set has no
       spare multiplexer for a scan mux.
     - medium
     - The spare flip-flop is the design's scan flip-flop with its scan
       data and enable tied low; the project's chain check leaves the
       spare cells out.
     - Floorplan check and scan flush in release_1_4
   * - R31
     - The spare cell plan says nothing of decap, fill cells or metal fill,
       which a metal change must keep clear of the density rules.
     - medium
     - Section 10.6 states that the decap and fill cells stay and that a
       change's GDS is filled again by the release's fill step.
     - The GDS layer comparison and the density rules of DRC in
       release_1_6b
   * - R32
     - Section 8.5 allows 700 hold cells and section 8.6 aims at 400, and
       run spares_a measured 560 to 594 on release 1.3's tree, not on the
       planned one.
     - low
     - Section 8.5 names 700 as release 1.3's limit and 400 as release
       1.4's target; the release run counts the hold cells with the spare
       cells on the new tree.
     - Hold cells in release_1_4
   * - R33
     - The reach table gave 4.35 kΩ to ``sg13g2_buf_2``, which drives at
       2.21 kΩ; 4.35 kΩ is ``sg13g2_mux2_1``'s.
     - low
     - The row names the weakest far-load driver of the set.
     - Section 10.6
   * - R34
     - The plan cites the clock slew limit without its value.
     - low
     - Section 8.5 gives sign-off's 150 ps at the typical corner.
     - Section 8.5
   * - R35
     - Both plans change the clock gates that placement looks up in the
       clock latency table, which is still that of run run_e. The join
       removes 663 inferred gates, so the row of ``clockgate$_102/CLK``
       matches no clock pin and placement stops. With the ring gates,
       synthesis numbers its 896 inferred gates afresh. ``clockgate$_897``
       is gone, 80 rows fail, the row of ``u_clkrst.u_ring_clk_mux.u_cell``
       finds 11 registers against 516, and 526 gate names now stand for
       other registers of the same count, which the count check lets
       through. A new table comes only from a clock tree stage, and
       ``make clock-latency-table`` reaches that stage through the
       placement that stops.
     - high
     - The table names the netlist that it was made from by its digest,
       and placement stops on any other. The first run of a changed
       netlist places with ideal clocks and no table, as trial t1 did with
       an empty one. ``make clock-latency-table`` writes the table from
       that run's clock tree stage, and the release run places with it.
     - Placement of the release run with the table of a run of the same
       netlist, every row matched (``6_place_clock_gates.rpt``)
   * - R36
     - The row on gates of one enable says that synthesis split each
       enable over gates of at most eight bits, and that each further gate
       costs the trunk a sink. Release 1.4's netlist has no inferred gate
       over six bits (518 gates of six). Of the 663 gates that the join
       removes, 470 hang behind the lane stage gates and 193 on the root,
       which are the 193 sinks that trial t1 took off the trunk.
     - low
     - Section 8.5 gives six bits as the largest group and counts the trunk
       saving for the 193 gates on the root. A joined gate behind a lane
       stage gate saves a sink of the stage's subtree, which runs only
       while the stage works.
     - Section 8.5
   * - R37
     - The plan's rule doubles the trunk's wire width, but sign-off's
       extraction has one width for each layer in the kit's rules and reads
       Metal3 to Metal5 at 0.44 Ω/µm at any width, with 20 Ω a cut. At the
       rule's width release 1.6's two top trunk nets extract to 822 and
       1,225 Ω (821 and 1,216 Ω as routed). With ``sg13g2_buf_8`` driving
       ``clknet_1_0__f_clk``, its loads read 0.212 ns at the slow corner,
       over the limit of 0.205 ns and the ECO's 0.200 ns. The stage's
       estimate prices the width (389 and 718 Ω against 636 and 971 Ω
       without it), reads the loads at 0.181 ns, under the first aim of
       0.185 ns, and keeps the ``sg13g2_buf_8``, which the ECO then sizes
       up after hold repair as in release 1.6.
     - high
     - The doubled width is dropped: the rule keeps twice the spacing on
       Metal3 to Metal5 at the layer's width, with the clock layer range.
       The tree stage sizes the trunk drivers against aims that take off
       the largest excess of routed over estimated slew, measured on
       release 1.6 and on the release 1.7 trial (section 8.6).
     - Clock tree stage slew report and ECO change report of the release
       run, ``make measure-clock-slew`` and ``make measure-tree-estimate``
   * - R38
     - The power targets of release 1.7, 5.56 mW on the workload and
       3.50 mW idle, leave 2 and 3 µW over release 1.6. Extracted at the
       rule's width on release 1.6's routes, the wire capacitance of the 12
       ungated ``clk`` trunk nets that carried the tree builder's double
       spacing rises by 1.26% (2.0 µW at the typical corner), and over all
       73 ungated trunk nets by up to 1.44% (7.8 µW).
     - medium
     - The doubled width is dropped (R37). The release record gives the
       power and the clock network's share by branch against release 1.6.
     - ``make measure-power`` and ``make measure-clock-branches`` of the
       release run
   * - R39
     - At the rule's width a trunk net's wire area doubles against the
       same gate area. On release 1.6's routes 8 trunk nets then exceed the
       kit's cumulative antenna ratio of 200, up to 388
       (``clknet_leaf_3_clk`` at ``clockgate$_87/CLK``). The global route
       stage repairs antennas after its hold repair, so a diode or a layer
       jump lands on the tree after hold has been judged.
     - low
     - Dropping the width (R37) removes the case.
     - Antenna reports of the release run's global and detailed routes
   * - R40
     - Without the layout tool's forecast the estimate has one wire model
       for every clock net, so rows at the rule's width from the kit's LEF
       would also price the 1,589 leaf nets, which the fitted clock row
       prices at 1.78 Ω/µm and 0.140 fF/µm. Release 1.6's worst leaf,
       ``clockgate$_468`` driving six clock pins over 65.5 µm, then reads
       0.158 ns of output slew at the slow corner against 0.178 ns with
       sign-off's wire capacitance.
     - low
     - Estimates without the forecast keep the fitted clock row. The rule's
       rows from the kit's LEF stand in the RC table for comparison only.
     - The RC table and its estimates (section 8.6)
   * - R41
     - The stages and the ECO repair to the data limit of 0.35 ns itself
       (the repair's slew margin is 0), while the layout tool and sign-off
       read a pin's slew up to 1.5 ps apart near 0.35 ns on the same
       layout and extraction. On release 1.7's final layout, func at the
       slow corner, the layout tool's final-stage session reads 11,065 pins
       over the limit and sign-off 11,045, with 22 over in the layout tool
       alone and 2 at sign-off alone: ``_42499_/A`` reads 0.349988 ns in the
       layout tool and 0.350080 ns at sign-off, ``_42495_/Y`` 0.349949 and
       0.350041 ns, and at the fast corner ``rebuffer4772/X`` 0.349883 and
       0.350329 ns. A pin that a stage leaves just under the limit thus
       fails sign-off's electrical check, and the ECO, which counts the pins
       over the limit in its own session, sees none and repairs nothing.
     - high
     - The stages' electrical repair keeps a slew margin under the limit,
       and the ECO counts and repairs the pins over the limit less 5 ps, as
       its clock slew guard does. The constraints keep 0.35 ns for
       sign-off.
     - Sign-off's electrical check of the release run, and the ECO's change
       report naming the pins that it found over the reduced limit
   * - R42
     - The metal change moves the bits of ``revision_changes``, which
       ``flow/metal_eco.tcl`` holds as bit 0 to 1, while the except list,
       the patched design description and the netlist benches follow the
       byte pair of ``ID_REVISION`` and ``ECO_ID_REVISION``. With
       ``ECO_ID_REVISION`` at 22 the except list names the read-path cell
       of bit 1 (0x20 xor 0x22), the layout moves bit 0 and reads 0x21,
       sign-off's frozen table fails at bit 0's read-path cell and every
       netlist bench run with 22 fails on the ID. Section 10.7 also says
       that a change from metal revision 1 to 2 moves bits 0 and 1, but
       every change starts from the release layout, whose digest ``eco/``
       names and whose revision cells must give the release's byte, so
       from 0x20 the change to 0x22 moves bit 1 alone.
     - low
     - The metal change stage takes the moved bits from the release's
       and the change's bytes, as the except list does, and stops where
       the layout's revision cells do not give the release's byte. Section
       10.7 gives the moved bits as those that differ between the
       release's byte and the change's.
     - ``make eco-except`` and ``make eco-layout`` with
       ``ECO_ID_REVISION`` at 22 on the release layout: the change report
       and the except list name bit 1 alone

   * - R43
     - Section 8.8.10 holds that the core-side release and restart terms
       only slow the configuration path, which no port timing bounds.
       Both act only on a deferred change, whose switch *sfdec interface*,
       section 6.3, places in the first cycle in which the subchannel owns
       no superframe, that is one to two cycles after its last beat is
       accepted on the stream. Case: subchannel 0 (s = 2) owns a superframe
       in readout, an apply changes its base and is deferred, the last
       beat is taken at edge T, and the bench presents a CIF strobe for
       every offset from 4 to 60 cycles after T. By the interface the
       switch is at T + 2, the restart ends at T + 3, and each of these
       CIFs starts subchannel 0's first frame at the new base. Without the
       release term the core-side gate next opens for a status step (6
       edges in about 51 cycles), so the switch lands up to about 45
       cycles late and clears the frame that the CIF started. Without the
       restart term the strobe stays high until that edge, and a CIF taken
       meanwhile starts no frame for the subchannel. Either way up to 48
       bytes are dropped and counted in DROPPED, lock and the stream come
       one CIF later, and the mutant ``|(deferred & sf_owned)`` of the
       release term survives the locked testbench and the idle window.
     - medium
     - The locked testbench stays as it is in this release, so the second
       testbench gets the case above, with its model switching a deferred
       subchannel in the cycle after its owned bit falls, and compares
       DROPPED and the stream. Section 8.8.10 names the case and drops the
       claim for the release and restart terms. A mutant of either term
       can still pass the locked testbench alone.
     - Second testbench, with each of the two terms taken out once on a
       copy of the RTL and seen to fail
   * - R44
     - The idle-window count of every unit's gated clock is planned in the
       second testbench, which sign-off runs as an extra bench in the
       mutant check. There the bench is built against the flattened
       mutant model, one module ``sfdec`` whose internal nets are
       renumbered: in release 1.8's model (``mutants/mutated.v``) the
       stage gate ``\u_lane[0].u_syndrome_clkgate.u_cell`` drives
       ``_06682_``, and no ``u_lane[0]`` or ``u_writer`` scope exists. A
       reference such as ``dut.u_writer.unit_clk`` therefore fails to
       elaborate, every run fails with no mutant on, and the mutant check
       fails. Sign-off also replaces a mutant that only keeps a clock
       running, since its proof finds no changed output, so the count
       would kill no mutant that sign-off draws.
     - medium
     - The second testbench counts the edges at the gate cells, bound by
       their instance names, which the flattened model keeps, and the
       power measurement's bench counts them on the RTL in its idle and
       rest windows, where a project script fails on any edge of the six
       unit kinds without work and on a core-side share over 12.5%.
     - Second testbench and ``make measure-unit-gates``, each seen to fail
       with a unit enable held at 1 on a copy of the RTL; sign-off's mutant
       check with both benches

3 Budgets that held
===================

The reviewers also recomputed the budgets below and found them closed:
utilization and the outline (once the outline was recomputed for an
average cell of 19 µm²), the fit of the banks and
the keep-out, pins per edge, the bank read path, the crossbar paths, the
key-equation iteration, the port budgets, bank bandwidth, scan balance on
one shift clock, and the 0.87 ns cap on stage margins. The review of
release 1.7's plan also recomputed the rule's tracks in the bank channels
(3 tracks a crossing, 1.6% of Metal3 to Metal5 in the logic area), hold at
the fast corner behind the ruled trunk (the five top loads move by 1.5 to
1.7 ps), and the revision cells at reset, in scan, under a metal change
and in power (0.93 nW), and found them closed. The review of release 1.8's
changes recomputed the data transition limit's reach (every timed data pin
in both modes; only nets held constant by case analysis stay out), the
SRAM inputs under it (worst 0.319 ns), its cost on release 1.7's routed
layout (1,766 buffers and 395 resized cells, +1.2 % area, no tree or
delay cell touched), the root repeaters against the latency table (the
same 0.10 to 0.11 ns at every clk sink at the slow corner), skew, hold and
shift mode, and the ID byte at reset, after a ring reset, without or with
a wrong plusarg and in the mutant and coverage runs, and found them
closed. It left the workload power and the hold cell count unchecked.
