.. ============================================================================
.. specification.rst : sfdec design specification and floorplan
.. ============================================================================

=====================
sfdec specification
=====================

1 Design overview
=================

The block ``sfdec`` recovers DAB+ audio superframes from the byte stream
behind the SoC's Viterbi decoder and corrects them with the RS(120,110)
outer code (ETSI TS 102 563, clauses 5.2 and 6). It is built on IHP SG13G2
as one flat level with eight RM_IHPSG13_1P_512x32_c2_bm_bist banks and runs
at 115 MHz (8.70 ns). Each car radio SoC carries one instance.

Bytes arrive on a valid/ready link together with an erasure flag, a
subchannel tag and a CIF strobe. The input writer stores them for up to
eight subchannels, 576 kbps in aggregate, in six logical-frame slots per
subchannel. The superframe search tests the Fire code on every logical
frame until it finds a subchannel's superframe boundary and locks. When the
fifth logical frame of a locked superframe is complete, its s codewords
(s = bit rate / 8 kbps, 1 to 24) are handed to the RS lanes. Each lane
reads one virtual column, corrects up to 2e + f ≤ 10 (e errors, f
erasures) and writes the corrections back into the banks. The output reader
then sends the 110·s data bytes of the superframe on a 32-bit AXI4-Stream.
Configuration and status travel on a daisy-chained register ring with its
own clock.

The ports, registers and the outcome of every collision between requests
are given in *sfdec interface*. This document gives the structure, the
derivation of the main sizes and budgets, and the floorplan and clocking.

2 Units
=======

The units below make up the whole design. The floorplan and constraint
scripts find cells by these instance names, so the names are fixed. The
cell counts are estimates for the first synthesis and are replaced by its
figures.

.. list-table::
   :header-rows: 1
   :widths: 22 18 44 16

   * - Instance
     - Module
     - Function
     - Cells (estimate)
   * - ``u_clkrst``
     - ``sfdec_clkrst``
     - Reset synchronizers and the test clock mux
     - 100
   * - ``u_ring``
     - ``sfdec_ring``
     - Ring node
     - 1,800 with ``u_regs``
   * - ``u_regs``
     - ``sfdec_regs``
     - Registers, ID revision cells, apply checks, clock-domain
       crossings
     -
   * - ``u_writer``
     - ``sfdec_writer``
     - Input writer, frame padding and drop rules
     - 1,200
   * - ``u_search``
     - ``sfdec_search``
     - Superframe search and lock for every subchannel
     - 900
   * - ``u_sched``
     - ``sfdec_sched``
     - Bank hub and crossbar, job queue, lane dispatch, slot ownership
     - 3,500
   * - ``u_bank[0..7]``
     - ``sfdec_bank``
     - Command register, clock gate, hold delay cells, read register,
       SRAM wrapper
     - 8 × 150
   * - ``u_lane[0..LANES-1]``
     - ``sfdec_lane``
     - RS lane: syndromes and erasures, key equation, Chien search and
       Forney, write-back
     - 2 × 10,500
   * - ``u_reader``
     - ``sfdec_reader``
     - Output reader and AXI4-Stream master
     - 1,200

The planned total was about 30,900 cells, of which the two lanes take two
thirds. The first synthesis of the full design with two lanes gave 43,060
cells and, after the units were reworked, 36,885 (three lanes: 49,825).
At RTL freeze the design has 36,906 cells, 34,587 without buffers and tie
cells, so the planned size is corrected to about 37,000 cells. Synthesis of
the units alone gave about 10,700 cells per lane, 3,300 for the scheduler,
3,600 for the ring node and registers (over twice the estimate, because the
applied, deferred and in-flight copies of the configuration and status
take about 1,000 flip-flops), 1,300 each for the writer and the search and
800 for the reader.
The SRAM, clock gates, the clock mux, the synchronizers and the ID revision
cells sit behind the wrappers ``sfdec_sram``, ``sfdec_clkgate``,
``sfdec_clkmux``, ``sfdec_sync``, ``sfdec_rstsync`` and ``sfdec_revision``.
The clock gate wrapper contains one sg13g2_slgcp_1, the clock mux wrapper
one sg13g2_mux2_2, and the revision wrapper one sg13g2_tiehi and one
sg13g2_tielo (section 10.6).

3 Memory organization
=====================

3.1 Words and bytes
-------------------

The eight banks form one memory of 4,096 words with a 12-bit word address
W. A word holds three bytes of one column as 9-bit fields, where bit 8 of a
field is the erasure flag and bits 7:0 the data. Byte lane 0 is in bits
8:0, lane 1 in bits 17:9 and lane 2 in bits 26:18. Bits 31:27 are never
written. A byte is written alone through the bank's bit mask, so no
read-modify-write is needed.

3.2 Slots and columns
---------------------

Subchannel c of size s (1 to 24) owns 48·s words from a base address B,
which is a multiple of 8. The layout of its region is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Location
   * - Slot f (0 to 5)
     - Starts at word B + 8·s·f
   * - Column j (0 to s − 1) of slot f
     - Words B + 8·s·f + 8·j + q, with q = 0 to 7
   * - Row r (0 to 23) of a logical frame
     - Word q = r / 3, byte lane r mod 3
   * - Logical-frame byte m (0 to 24·s − 1, in arrival order)
     - Row r = m / s, column j = m mod s
   * - Superframe byte n (0 to 120·s − 1), superframe at first slot p
     - Row k = n / s in slot (p + k / 24) mod 6 at frame row k mod 24,
       column j = n mod s
   * - Codeword j (0 to s − 1)
     - Column j of the five slots of the superframe. Byte k (0 to 119) is
       superframe byte k·s + j.

All divisions are integer divisions. Bytes 0 to 109 of a codeword are data
and bytes 110 to 119 parity. The reader sends superframe bytes 0 to
110·s − 1, which are rows 0 to 109, in order of n.

3.3 Bank mapping
----------------

Word W lies in bank (W[2:0] + W[11:3]) mod 8 at bank row W[11:3]. Because B
and every column start are multiples of 8, the eight words of a column have
q = W[2:0] = 0 to 7 at one bank row, and therefore fall in eight different
banks. The next column is one bank row higher, so its bank sequence is
rotated by one. Two lanes working on neighbouring columns thus meet on a
bank at most in passing, even for sizes that are multiples of eight, where
a plain W mod 8 map would put the same row of every column on one bank.

The example below uses a subchannel with B = 96 and s = 8 (a multiple of
the bank count) and shows columns 2 and 3 of slot 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - q
     - Column 2 word
     - Bank
     - Column 3 word
     - Bank
     - Rows r
   * - 0
     - 176
     - 6
     - 184
     - 7
     - 0 to 2
   * - 1
     - 177
     - 7
     - 185
     - 0
     - 3 to 5
   * - 2
     - 178
     - 0
     - 186
     - 1
     - 6 to 8
   * - 3
     - 179
     - 1
     - 187
     - 2
     - 9 to 11
   * - 4
     - 180
     - 2
     - 188
     - 3
     - 12 to 14
   * - 5
     - 181
     - 3
     - 189
     - 4
     - 15 to 17
   * - 6
     - 182
     - 4
     - 190
     - 5
     - 18 to 20
   * - 7
     - 183
     - 5
     - 191
     - 6
     - 21 to 23

Column 2 starts at 96 + 64·1 + 16 = 176 (bank row 22) and visits every bank
once. Column 3 starts at bank row 23 and visits the same banks rotated by
one.

3.4 Region sizes
----------------

A region holds six slots of 8·s words, so a subchannel of size s uses 48·s
words. At the full 576 kbps the sizes add up to Σs = 72, and the regions
use 3,456 of the 4,096 words. The base addresses are set over the register
ring. The rules under which a new set of regions is accepted, deferred or
refused are given in *sfdec interface*, section 6.

A superframe locked at slot p occupies slots p to p + 4 (mod 6). The sixth
slot, p + 5, receives the next logical frame while the superframe is
decoded and read out.

4 Codes
=======

The figures that the reference model and the testbench need are listed
below (ETSI TS 102 563, clauses 5.2 and 6).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Definition
   * - Field
     - GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), α = 0x02
   * - RS code
     - RS(255,245) shortened by 135 leading zeros to RS(120,110).
       Generator g(x) = (x − α^0)(x − α^1)···(x − α^9).
   * - Codeword polynomial
     - c(x) = Σ byte_k · x^(119 − k), so byte 0 is the coefficient of x^119
   * - Syndromes
     - S_i = c(α^i), i = 0 to 9
   * - Locator of byte k
     - X = α^(119 − k)
   * - Correctable
     - 2e + f ≤ 10 and the number of roots found equals the locator degree.
       More than 10 erasures is uncorrectable.
   * - Fire code
     - g(x) = x^16 + x^14 + x^13 + x^12 + x^11 + x^5 + x^3 + x^2 + x + 1
       (0x782F without the x^16 term), computed MSB first over superframe
       bytes 2 to 10 (72 bits) from a zero register, with no final XOR.
       Byte 0 holds bits 15:8 and byte 1 bits 7:0.
   * - Header test
     - Passes when the Fire code matches, none of bytes 0 to 10 has its
       erasure flag set, and bytes 3 and 4 are not both zero

An uncorrectable codeword is left as received. For a corrected codeword,
every located position, error or erasure, is written back as the corrected
byte with its erasure flag cleared, even where the error value is zero.

A frame of zero bytes has a Fire code of 0x0000, which equals its bytes 0
and 1, so it would pass on the Fire code alone. Padding is rejected by its
erasure flags, and an all-zero frame that arrives without erasure flags is
rejected by the test of bytes 3 and 4.

5 Frames, search and lock
=========================

Every enabled subchannel receives one logical frame of 24·s bytes per CIF.
A frame starts at a CIF strobe, and frames cut short by the next strobe are
completed with erased zero bytes. The writer reports a frame as done only
after its last write (data or padding) has been granted. The exact rules
for the strobe, padding and dropped bytes are part of the Viterbi link in
*sfdec interface*, section 4.

A subchannel that is not locked is in search. The search then tests bytes
0 to 10 of every completed frame as received. Testing every frame covers
all five logical-frame phases. A pass locks the subchannel with that frame
as the first of a superframe, in slot p. A new lock starts with the miss
counter at 0.

In lock, the search counts frames. When the fifth frame (slot p + 4) is
complete, the superframe is handed to the scheduler, and the next
superframe starts at slot p + 5 (mod 6). Every superframe formed in lock is
decoded. When all its codewords are done, the search reads bytes 0 to 10 of
slot p back from the banks and tests the corrected header. A pass clears
the miss counter and a fail increments it. When the counter reaches the
applied miss count (the LOCK_MISSES register, default 3, where 0 acts as 1)
the lock is dropped. The superframe is read out in either case. After a
drop, the superframe being formed is abandoned and the search tests every
frame completed from then on.

The uncorrected header is used only to acquire lock. Testing the corrected
header in lock keeps a subchannel locked through headers with correctable
errors or erasures. Only superframes that start while their subchannel is
locked are decoded and sent.

6 Bank scheduler
================

6.1 Requests and priority
-------------------------

LANES + 3 requesters share the eight single-port banks. The writer is
requester 0, the search 1, lane i is 2 + i and the reader LANES + 2. A
requester presents one request at a time, either a read of a word or a
write of one byte, from flip-flops and holds it unchanged until it is
granted. Each bank grants at most one request a cycle. The order is writer,
search, lanes, then reader, with a round robin among the lanes kept per
bank. A requester that loses holds its request and is arbitrated again in
the next cycle. A reader request that has lost three cycles in a row goes
ahead of the lanes in the next cycle, because two lanes that alternate on
one bank could otherwise hold the reader off without limit.

A grant is registered in the hub, so the requester sees it during the cycle
after the arbitration edge and loads its next request at the following
edge. In that one cycle it still holds the request just granted, so the hub
masks a requester in the cycle after granting it. Without the mask the
same request would be granted twice and its data returned twice. Each
requester therefore issues at most one request every two cycles.

6.2 Bank pipeline
-----------------

An uncontended request returns its data four cycles after it was issued.
The pipeline and the place of each register are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Event
     - Placed at
   * - E0
     - Request registered in the requester
     - Requester
   * - E1
     - Arbitration. The winner is registered in the bank's command
       register and the grant in the hub.
     - Hub in the centre of the logic band, command register at the bank
   * - E2
     - The SRAM captures the command on its gated clock
     - Bank pins
   * - E3
     - SRAM data registered in the bank's read register
     - Within 50 µm of the bank's data pins
   * - E4
     - Data through the return crossbar registered in the requester
     - Requester

Reads of one requester return in issue order, because every read has the
same latency after its grant. A write granted before a read of the same
word is seen by that read, because a bank performs its commands in grant
order. A unit reports a step done only after its last write has been
granted, so any read that follows the report sees the written data.

6.3 Lane bandwidth
------------------

A codeword has 120 bytes in 40 words (eight words in each of five slots),
so a lane reads 40 words per codeword. A corrected codeword has e errors
and f erasures with 2e + f ≤ 10. The lane keeps only the syndromes, so
stage D reads each error's word back once to add the error value, while an
erased byte entered the syndromes as zero and its decoded value is already
the corrected byte. Stage D therefore makes e reads and e + f writes, at
most 2e + f ≤ 10 requests. At one request every two cycles the 40 + 10
requests take 100 of the lane's 128 cycles. Within a lane, stage D's
requests go ahead of stage A's reads.

7 RS lane
=========

7.1 Stages
----------

A lane takes a new codeword every 128 cycles through four stages. Each stage
has its own clock gate, so an idle stage draws no clock power.

Stage A reads the 40 words of the column and folds a whole word, three
bytes, into the syndromes S0 to S9 in one cycle, which is three steps of
Horner's rule with constant multipliers. It also collects up to 10 erasure
positions. A codeword with more than 10 erasures is marked uncorrectable.

Stage B forms the erasure locator and solves the key equation with an
inversionless Berlekamp-Massey variant at one iteration a cycle. The
iteration path must be one GF(256) multiply followed by one XOR level. The
discrepancy sum across the lane is therefore carried as shifted partial
results in the manner of the reformulated inversionless algorithm (RiBM),
and it never sits in one cycle behind a multiply.

Stage C runs the Chien search over positions 0 to 119 at one position a
cycle and evaluates Forney's formula in a two-cycle pipeline with an
inverse table. It counts the roots and puts up to 10 corrections into a
buffer. The codeword is corrected only if it is correctable as defined in
section 4.

Stage D writes the buffered corrections back while stage C searches the
next codeword. For an error it first reads the word back and writes the
received byte plus the error value; for an erasure it writes the decoded
value directly. Every located position is written with its erasure flag
cleared, even where the error value is zero. The address of a located byte k of codeword j is
B + 8·s·((p + k / 24) mod 6) + 8·j + (k mod 24) / 3, in byte lane
(k mod 24) mod 3. The lane reports the codeword done only after its last
write-back has been granted.

7.2 Schedule
------------

Each stage needs at most 128 cycles per codeword, as listed below. The
figure marked as an estimate is replaced by the bench's measurement.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Work per codeword
     - Cycles
   * - A
     - 40 reads, one word folded a cycle, sharing the lane's port with the
       previous codeword's write-backs
     - ≤ 100 of port time plus 4 of latency
   * - B
     - Erasure locator and 10 key-equation iterations
     - About 25 (estimate)
   * - C
     - Chien search over 120 positions, Forney in two stages
     - 122
   * - D
     - Up to 10 requests (e read-backs and e + f writes, 2e + f ≤ 10)
       during the next codeword's stage C
     - ≤ 20 of port time

7.3 Correction limit
--------------------

The first output beat of a 24-codeword superframe must follow the
acceptance of its last byte within 2,000 cycles. With two lanes each lane
takes 12 codewords. At
one codeword every 128 cycles, stage A of the last codeword ends about
12 × 128 = 1,536 cycles after the superframe is handed over. Stages B, C and
D of that codeword add about 170 cycles. The header check (11 reads) and
the reader's first reads add about 40 cycles. The total is about 1,750
cycles (estimate), which leaves about 250 cycles for bank conflicts with
the writer, the search and the reader.

7.4 Number of lanes
-------------------

The number of lanes is the parameter ``LANES`` (default 2). One lane needs
24 × 128 = 3,072 cycles for a 24-codeword superframe, over the 2,000-cycle
limit, so only two and three lanes qualify. After the trial synthesis
``LANES`` is set to whichever of two and three gives the cell count nearest
31,000. If the count is still far from 31,000, the planned size is
corrected rather than the lane count.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The block has two clocks, listed below. The SDC clock names equal the port
names.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Port
     - Period
     - Reset
     - Logic
   * - ``clk``
     - 8.70 ns in func, 40 ns in shift
     - ``rst_n``
     - Everything except the ring node and the ring-side registers
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - ``ring_rst_n``
     - Ring node and ring-side registers

In shift the ring domain is clocked from ``clk`` through the test clock mux
(``ring_clk_mux``), so every flip-flop shifts on one clock. Every bank port
and every lane stage (A, B, C and D) has its own clock gate in the RTL, and
the ``ring_clk`` domain has eight, which gives 16 + 4·LANES gates (24 with
two lanes). Synthesis adds a gate for every group of registers on ``clk``
that share a load enable, as section 8.5 describes. Since release 1.9 every
unit's whole branch on ``clk`` stands behind one unit gate (section 8.8),
and the flow builds the top of the tree from the clock pin to those gates
(section 8.9).

8.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A core reset alone clears all core state,
including the applied configuration, the counters and every lock. A ring
reset alone clears the ring node and the ring-side registers while the core
keeps decoding. What each reset does at the ports is given in *sfdec
interface*, section 8.

The minimum lengths are 40 ``clk`` cycles (348 ns) for ``rst_n`` and 8
``ring_clk`` cycles (320 ns) for ``ring_rst_n``. Both clocks must run
during a reset. A reset of one domain returns its half of both clock-domain
handshakes to idle, and the other domain must see that. The slower ring
domain needs two cycles in its synchronizer and three in its commit window
to see a change of the core's request, plus up to one cycle of phase, which
is six ``ring_clk`` cycles (240 ns). A shorter core reset can fall inside
the ring's commit window, in which case the ring commits stale status and
its acknowledge closes the core's next transfer, which is then lost. Both
resets are therefore at least eight ``ring_clk`` periods long.

8.3 Clock-domain crossings
--------------------------

Configuration crosses from the ring to the core and status from the core to
the ring by two four-phase handshakes with bundled data, and every request
and acknowledge passes a ``sfdec_sync`` synchronizer. The receiver captures
the data in the cycle in which its synchronized request rises. It commits
the capture only if the synchronized request stays high in each of the next
three cycles. Otherwise the capture is discarded and the receiver waits for
the next rise. A capture made while the sender is being reset is therefore
never committed.

8.4 Modes
---------

The modes are ``func`` and ``shift``. In func, ``test_mode`` and
``scan_en`` are 0. In shift both are 1 and ``clk`` runs at 40 ns. Reset
synchronizers are bypassed by ``test_mode``, so in shift the reset pins act
on the flip-flops directly.

8.5 Clock gating
----------------

Most registers hold their value in most cycles. At the aggregate rate of
576 kbps a byte arrives about every 1,600 ``clk`` cycles, and a lane works
a few thousand cycles per superframe of 120 ms. Besides the 24 gates of the
RTL, synthesis turns the load enable of every group of registers on ``clk``
that share one into a clock gate, with no change to the RTL.

The plan for the gates is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - Registers
     - Every group of at least two register bits on ``clk`` with a common
       load enable, in every unit. A group behind a gate of the RTL (bank
       ports, lane stages) gets its gate behind that one, so two gates
       stand in series. Registers that load in every cycle (synchronizers,
       free-running counters, pipeline registers without an enable) and
       single bits keep their clock. The ``ring_clk`` domain gets no
       inferred gate and is gated in the RTL instead (see below).
   * - Smallest group
     - Two bits, counting the branch of the tree that each gate adds. By
       the typical Liberty a closed gate takes about 0.022 pJ a cycle at
       its clock pin and latch and an open one about 0.037 pJ, and a scan
       flip-flop's clock pin about 0.022 pJ by its state-dependent group
       (0.0195 pJ in the kit's transistor netlist, section 8.7). Every
       sink of the always-on trunk, a gate's clock pin or an ungated
       register's, costs the trunk about 0.025 pJ a cycle: trial t1 took
       193 sinks off release 1.4's trunk of 719 and its power fell from
       3.06 to 2.51 mW at 115 MHz. A gated group of n bits that loads in
       a share s of the cycles replaces n trunk sinks and clock pins,
       n × 0.047 pJ, by one sink and a gate, about 0.047 + 0.015·s pJ,
       plus its own branch while open, about n × 0.027·s pJ. Two bits then
       save about 0.047 − 0.069·s pJ a cycle, up to a share of about 68%,
       and the workload's two-bit groups load in under 1% of the cycles.
       One bit saves nothing. The gate's 30.8 µm² also replace two
       ``sg13g2_mux2_1`` (18.1 µm² each).
   * - Gates of one enable
     - One gate for all registers of an enable and clock, with a subtree
       below it. Each further gate of the same enable on the root costs
       the trunk a sink and a closed gate, about 0.047 pJ a cycle, and one
       behind a lane stage gate a sink of the stage's subtree while the
       stage works, while the subtree of one gate runs only while its
       enable is on. In release 1.4 synthesis split 4,735 bits over 897
       gates of at most six bits, since a gate drives its registers itself
       in the netlist and synthesis builds no tree behind it; the Chien
       stage's ``locator_term`` and ``evaluator_term`` took 26 gates of six
       bits in each lane. The scan stage therefore joins the gates that
       share their enable, clock and test enable into the first of them by
       name. On release 1.4's netlist that leaves 234 inferred gates: 193
       fewer on the root, the 193 sinks that trial t1 took off the trunk,
       and 470 fewer behind the lane stage gates. The tree builder gives
       each joined gate's registers a subtree (section 8.6). Synthesis
       keeps two bits as its smallest group and sets no largest one.
   * - Gate cell
     - ``sg13g2_slgcp_1``, the cell of the clock gate wrapper and the kit's
       only gate with a test enable. The kit's Liberty marks it
       ``dont_use`` and ``dont_touch``; synthesis may use it for the gating
       alone, and layout repair never sizes or replaces it. Its latch is
       open while ``CLK`` is low, and ``GCLK`` is ``CLK`` and the latched
       ``GATE`` or ``SCE``. ``GATE`` takes the group's load enable and
       ``CLK`` the clock of the group, from the root or from a gate of the
       RTL.
   * - Enable timing at the gate
     - The enable is launched by registers of the same clock and must settle
       at ``GATE`` before the rising edge at the gate's ``CLK`` (the
       clock-gating setup check, timed in every mode and corner). The gate's
       clock arrives ahead of its registers by the depth of the tree below
       it, which the enable path loses; it gains the multiplexer and the
       register's setup in exchange for the gate's shorter setup. The latch
       holds the enable while ``CLK`` is high, so a late change of the
       enable cannot cut a pulse.
   * - Scan
     - ``SCE`` takes ``scan_en``, as in the wrapper, so every gated clock
       runs in shift and every chain shifts. Synthesis ties ``SCE`` low,
       and the scan swap stage connects it to ``scan_en`` by a query of the
       gates whose test enable a tie cell drives. In capture the gates
       follow their enables. The registers behind one gate shift one after
       another in a chain, and the clock groups follow each other by
       location, so few links join registers of different clock depth.
       ``scan_en`` is held by case analysis in both modes, so the switch
       between shift and capture is not timed (section 9).
   * - Reset
     - The registers keep their asynchronous clears, which act with the
       gate closed. The reset values of the enable registers hold every
       gate closed, or open only for registers that reset loads.
   * - Placement
     - The placer puts a gate by its enable logic. After the timing-driven
       placement a gate whose registers' median point lies more than 50 µm
       away moves there, found by a query of the loads of its gated clock
       net. Placement times ideal clocks with the latency that an earlier
       clock tree gave at each gate's clock pin and at the registers behind
       each gate (the clock latency table), generated again from a run of
       the gated netlist before the release run. The names of the inferred
       gates are of synthesis's making, so each domain row of the table
       must find as many registers as it was written with, or placement
       stops.
   * - Clock tree
     - The tree is built through the gates: each gate's registers get a
       tree of their own below it, and the gates' clock pins are sinks of
       the tree above, balanced by the tree builder. Sign-off's clock slew
       limit, 150 ps at the typical corner, holds at every clock pin of the
       tree, the test clock mux and the banks' clock pins included. The
       constraints of both modes carry it to the slow corner (1.08 V,
       125 °C) as a clock-path slew limit of 205 ps on every clock. The
       limit applies at every corner and binds at the slow one. It is
       150 ps times the smallest ratio of output slew at the slow and the
       typical corner in the kit's Liberty, rounded down to 5 ps. The
       ratios are taken from the rising and falling output transition
       tables of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
       ``sg13g2_buf_16`` (``A`` to ``X``) and of ``sg13g2_slgcp_1``
       (``CLK`` to ``GCLK``), at the index points up to 150 ps of input
       slew and 30 fF of load. These are input slews of 18.6 and 96.6 ps,
       and loads of 1.0 fF for the buffers and of 1.0 and 23.4 fF for the
       gate. The smallest ratio is 1.379 (``sg13g2_buf_16``, rising
       output, 96.6 ps, 1.0 fF), and 150 ps × 1.379 = 206.9 ps gives
       205 ps. Where the typical output slew lies between 100 and 200 ps,
       the ratio is 1.533 to 1.650 over all input slews up to 150 ps, so
       there the limit stands for about 134 ps at the typical corner. The
       clock slew measurement reads every pin of the tree at each corner in
       both modes against this limit. Registers of different gate depth
       meet with some skew, which hold repair mends in every mode and
       corner, with at most 700 hold cells in release 1.3 (at most 400 in
       release 1.4, section 8.6).
   * - Floorplan
     - The outline stays as frozen at RTL freeze. The gated netlist fills
       it to about 51.4% in place of 53%, as the enable multiplexers go,
       and the floorplan check holds a frozen outline to at most a point
       over the target.
   * - Synthesis constraints
     - Synthesis gates no enable behind a register clear that a timing
       exception reaches or an untimed input feeds, and every clear passes
       the reset synchronizers' ``test_mode`` bypass. For synthesis alone,
       the set_max_delay and hold false paths from ``rst_n`` and
       ``ring_rst_n`` are taken off, and ``rst_n``, ``test_mode`` and
       ``scan_en`` are timed to ``clk`` and ``ring_rst_n`` to ``ring_clk``
       at zero delay, which is tighter than the exceptions. Layout and
       sign-off time the mode constraints unchanged.
   * - Checks
     - Equivalence of the gated netlist with the RTL (the gates read as
       load enables; ``scan_en`` held at 0 and the scan outputs, which the
       RTL ties low, left out), the testbench on the RTL and the netlists,
       mutants and coverage, the flush of every scan chain, the four-state
       reset check, the crossing check, the port budgets and skew at the
       port registers, and the clock slew measurement.

The ratios of output slew at the slow and the typical corner behind the
clock-path slew limit are given below, over the index points named in the
plan. They are read from the kit's Liberty of the two corners.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Cell
     - Arc
     - Rising output
     - Falling output
   * - ``sg13g2_buf_2``
     - ``A`` to ``X``
     - 1.394 to 1.565
     - 1.402 to 1.559
   * - ``sg13g2_buf_4``
     - ``A`` to ``X``
     - 1.426 to 1.584
     - 1.395 to 1.553
   * - ``sg13g2_buf_8``
     - ``A`` to ``X``
     - 1.383 to 1.567
     - 1.393 to 1.549
   * - ``sg13g2_buf_16``
     - ``A`` to ``X``
     - 1.379 to 1.550
     - 1.388 to 1.536
   * - ``sg13g2_slgcp_1``
     - ``CLK`` to ``GCLK``
     - 1.505 to 1.573
     - 1.457 to 1.645

The smaller ratio of each range is that of 96.6 ps input slew and 1.0 fF,
where the output is nearly unloaded and its slew is 17.5 to 32.3 ps.

The ``ring_clk`` domain (the ring node, the ring-side registers of
``u_regs`` and the ring reset synchronizer, 516 flip-flops) gets no
inferred gate. Its clears read ``test_mode`` through the ring reset
synchronizer's bypass, and ``test_mode`` is timed to ``clk``, so two clocks
meet at these clears and synthesis takes no enable behind them. Timing
``test_mode`` to both clocks in synthesis lost the gates of the ``clk``
domain as well. The domain therefore has eight gates of the RTL, each
behind the clock gate wrapper with ``scan_en`` on its SCE input. The gates
(under ``u_ring`` and ``u_regs.u_ring_side``) and their enables are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 32 12 22

   * - Gate
     - Enable
     - Flip-flops
     - Registers
   * - ``u_arrive_clkgate``
     - ``ring_in_*`` differ from the input stage
     - 10
     - Input stage
   * - ``u_packet_clkgate``
     - A header, or a byte of an open packet
     - 62
     - Byte index, packet flags, address, write data, read value
   * - ``u_forward_clkgate``
     - The byte to forward differs from the output stage
     - 10
     - Output stage
   * - ``u_config_clkgate``
     - A write of SUBCH0 to SUBCH7 or LOCK_MISSES
     - 124
     - Configuration copies
   * - ``u_apply_tx.gen_owner_gate.u_clkgate``
     - An apply is written, or the sender is busy
     - 128
     - Apply bundle, request, acknowledge count
   * - ``u_result_clkgate``
     - The apply's acknowledge is taken or committed
     - 9
     - Result and its copy in STATUS
   * - ``u_status_rx.gen_data_gate.u_clkgate``
     - The status receiver captures
     - 81
     - Captured snapshot
   * - ``u_status_clkgate``
     - The status receiver commits
     - 81
     - Snapshot read by the ring

Each enable is the OR of the load conditions of the registers behind the
gate, so a closed gate stops only registers that would hold their value,
and the ports behave exactly as without the gates. The input and output
stages load in every cycle, idle bytes included, so their gates compare
the next value with the one held and open only for a change. The apply
sender's acknowledge count needs no term of its own, because it returns to
0 as the request falls. Every enable also holds its gate open while the
ring reset is asserted, because a simulation that starts in reset sees no
reset edge and the cleared registers would otherwise keep their start
state. The handshake blocks take their gates through a parameter that only
the ring side sets, so the core side keeps the gates that synthesis infers.
The enables come from ring registers through a few levels of logic, and
for the input stage from the ring ports, whose 20 ns input delay still
leaves about half the 40 ns period to the clock-gating setup check.

The capture strobe of the status receiver and the acknowledge strobes of
the apply sender derive from their synchronized request or acknowledge.
Each strobe is a term of the enable of the gate in front of the register
that it loads, so that register is clocked in every cycle in which the
strobe is high. The registers that the crossing rules name keep their
names.

Eleven flip-flops keep the free ring clock. The ring reset synchronizer
must release the reset that the gate enables depend on. The request and
acknowledge synchronizers of both handshakes sample an asynchronous input
in every cycle. The status receiver's request count, hold, dropped and
acknowledge bits change in most cycles of a status transfer, and the core
starts a new snapshot as soon as the last one is acknowledged, so a gate on
them would seldom close and would cost more than it saves.

The synthesis of the gated RTL (``make synth``) with gates from two bits
gives 896 inferred gates for 4,731 register bits, and with the 24 gates of
the RTL 5,272 of the 5,639 flip-flops (93.5%) are behind a gate, 505 of
them in the ``ring_clk`` domain. It has 28,860 cells. The scan stage joins
663 of the inferred gates into others of their enable, which leaves 233
inferred gates and 257 gates in all on the layout. The same synthesis
of the RTL without the ring gates gave 897 inferred gates, 4,771
flip-flops behind a gate (84.6%) and 28,716 cells, against 36,906 cells
with no inferred gate.

8.6 Clock tree through the gates
--------------------------------

Release 1.3's tree gave each of the 897 inferred gates a subtree of its
own. 656 of them drove two leaf buffers for six registers or fewer, the
levels behind a gate varied from none to two, and the lane branches spread
from −0.092 to +0.053 ns around the clock's mean at the typical corner
(−0.031 to +0.027 ns in release 1.2). The skew in ``func`` rose to
0.178 ns at the typical corner and 0.223 ns at the slow one, and hold
repair added 535 cells at the clock tree stage, most of them on register
and scan data between branches. 351 inferred gates hang on the root and 546
behind the eight lane stage gates; none repeats the enable of a gate of the
RTL, and a bank's gate clocks only its SRAM, its command registers being on
inferred gates of the hub's request on the root.

The plan for the tree is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - Leaf gates
     - A clock gate whose gated clock reaches six register clock pins or
       fewer and nothing else, with the gate and its registers inside a box
       of 50 µm half perimeter, drives them itself as a leaf of the tree,
       with no buffer between. Every such gate is then one level, the gate,
       above its registers. ``sg13g2_slgcp_1`` reaches 120 ps of slew at the
       typical corner at about 27 fF, six clock pins and about 75 µm of
       wire. A gate whose registers lie farther apart keeps a subtree: as a
       leaf, a gate whose registers spanned 975 µm drove a wire with 624 ps
       of slew, and one 30 µm from six registers in a 58 µm box reached
       145 ps.
   * - Skew bound
     - The tree builder keeps its own skew and a reserve for routing
       within 0.10 ns; it spends skew on data paths up to its bound, and
       kept 240 ps under the former bound of 0.25 ns. Release 1.8 tried
       0.15 ns, which took 0.44 mW off the clock group's estimate at the
       tree stage on the release's placement, and its release run
       release_1_8c came to a typical skew of 0.202 ns.
   * - Joined gates
     - The gates of one enable, clock and test enable are one gate since
       release 1.5 (section 8.5). A joined gate with more registers than
       a leaf holds gets a subtree of its own, whose buffers run only while
       its enable is on.
   * - Clock slew
     - Every pin of the tree within the constraints' clock-path limit of
       205 ps at every corner (section 8.5), read by the clock slew
       measurement. A tree net that spans over 1,250 µm gets a second
       driver beside the first, sharing its loads by distance (1,300 µm up
       to release 1.7, whose first branch net spanned 1,283 µm and read
       184 ps routed). Since
       release 1.7 the tree is built to the limit at the clock tree stage:
       the stage gives a tree buffer the next larger size where its loads
       read over its level's aim at the slow corner, and its own report
       lists every tree pin and stops the flow on a pin over the limit.
       The ECO keeps its guard, the next larger size for a tree buffer
       whose loads read over the limit less 5 ps on the sign-off
       extraction, and the release's target is that it changes no cell of
       the tree.
   * - Trunk routing rule
     - Since release 1.7 every net of the tree that reaches no register
       or bank clock pin (the root, the trunk and the nets into the clock
       gates and the test clock mux, 717 nets in trial t1) routes under the
       rule ``clock_trunk``: twice the spacing on Metal3 to Metal5 at the
       layer's width, and the clock layer range Metal3 to Metal5. The
       builder's own rule is off. On release 1.6 the stage's estimate of
       the trunk read its wire capacitance within a few percent of the
       extraction but left out the cuts, 20 Ω each, which made about three
       quarters of a trunk net's resistance; its top net read 195 ps at the
       stage and 211 ps routed behind the same ``sg13g2_buf_8``. The
       kit's extraction rules read one resistance per layer whatever the
       width, so a wider wire lowers no resistance that sign-off sees and
       would make the estimate read lower still (review R37); the double
       spacing takes coupling off the trunk in the estimate and the
       extraction alike, and the layer range keeps the trunk off Metal2.
       The rule costs about 1.6% of the Metal3 to Metal5 tracks in the
       logic area.
   * - Root
     - Since release 1.8 a net from the clock port to the tree's first
       branch point that runs longer than 800 µm is repeated by an
       ``sg13g2_buf_8`` on the line between its driver and its load. The
       root buffer stays by the pin, since the port's assumed driver is a
       ``sg13g2_buf_2``. Release 1.7's root net ran 1,479 µm and read
       201.0 ps routed, over the trunk's aim of 177 ps, on the largest
       buffer.
   * - Bank clocks
     - Since release 1.8 each bank's clock gate takes its clock up to
       three levels of the tree above the leaf buffer that the builder hung
       it on, from the highest net that stays within the fanout limit of
       eight, so that the bank is clocked ahead of its command registers (0.16
       to 0.20 ns at the fast corner on trial a3's placement). Under the
       data transition limit of section 11 the paths into the SRAM inputs
       are faster, and their hold times of about 0.3 ns took 330 hold cells
       with the banks on the registers' clock (trial a3). The read path from the SRAMs
       binds setup and gains by it, while the paths into them keep over
       5 ns. The skew target counts register clock pins.
   * - Leaf gates and lighter loads
     - A leaf clock gate whose registers read over the leaves' aim at the
       tree stage drives them through a tree buffer, since the kit's clock
       gate has one size. A clock gate or the test clock mux over the
       trunk's aim has its tree buffer loads taken one size down where
       their own loads read 50 ps under the aim.
   * - Builder's aim
     - The tree builder takes its slew aim at the registers from the
       clock-path limit (158 ps). Release 1.8 tried the leaves' aim of
       193 ps: it took 0.72 mW off the clock group's estimate on trial a3's
       placement, nothing on the release's, and widened the spread of the
       register latencies there from 0.168 to 0.223 ns.
   * - Slew aims at the tree stage
     - The limit less the largest excess of routed over estimated slew
       that a net of the level showed at loads from 120 ps up, by
       ``make measure-tree-estimate``: 28 ps on the trunk (release 1.6,
       ``clknet_0_clk``; trial t1 read 25.9 ps) and 12 ps on the leaves
       (trial t1, 11.4 ps; release 1.6 read 8.6 ps). The aims are 177 ps
       on the trunk and 193 ps on the leaves at the slow corner.
   * - Trunk cells and builder settings
     - The builder's own cells stay. In release 1.4 the always-on trunk
       held 225 buffers for 719 sinks (3.06 mW on the corrected workload)
       and 475 ``sg13g2_buf_16`` stood at the roots of gated subtrees.
       With an enable's gates joined (trial t1) the trunk holds 203
       buffers for 526 sinks (2.51 mW), 31 of them ``sg13g2_buf_16``,
       which drive 4.4 loads each on about 110 fF, and 137 stand at
       gated roots, where they run only while their gate is open
       (0.12 mW). A smaller trunk cell slows the edges that the slow
       corner's limit binds. A bound of 0.08 ns gave the same tree as
       0.10 ns on run_t3's placement, since the builder keeps 221 ps back
       for routing and its bound does not bind, and a buffer distance of
       400 µm added 181 buffers and 0.6 ns of latency on trial t2's
       placement. The leaf rule, the cluster of six and the bound of
       0.10 ns stay.
   * - Gate placement
     - As in section 8.5: a gate more than 50 µm from its registers'
       median point moves there after the timing-driven placement.
   * - Latency table
     - Generated again from the clock tree stage of a run of this tree
       before the release run.
   * - Hold repair
     - The stages mend the ends under their hold margins and no more; the
       tool's padding of ends that met a margin narrowly put 406 delay cells
       on port paths at global route. The margins are derived from a run of
       this tree before the release run.
   * - Gates in series
     - The inferred gates behind the lane stage gates stay: their enables
       differ from the stage's, and taking them off would give back part of
       the lanes' power saving. Since release 1.9 every gate of a unit
       stands behind the unit's gate (section 8.8), so up to three gates
       stand in series in a lane.
   * - Targets
     - Sign-off skew in ``func`` at the typical corner at most 0.15 ns, at
       most 400 hold cells, the hold margin check passing with margins
       derived before the release run, and every pin of the tree within
       the clock-path slew limit at every corner and mode. The workload
       power at most 8.0 mW and the idle power at most 4.8 mW at the
       typical corner, each also at most 90% of release 1.4's corrected
       figure (7.576 and 5.145 mW, section 8.7), that is 6.82 and
       4.63 mW. Release 1.5 meets the hold cells (373), the slew limit
       (182.8 ps at the slow corner) and both power targets (5.558 and
       3.497 mW), and misses the skew by 0.3 ps (0.1503 ns) and the hold
       margin check on its aim (0.022 ns against 0.02 ns) once the ECO has
       sized up the top tree buffer for the slew limit. Release 1.7 adds
       that the ECO changes no cell of the tree, and holds the workload and
       idle power at release 1.6's 5.56 and 3.50 mW. Its release run
       release_1_7b meets the skew (0.127 ns), the hold aim (0.002 ns), the
       hold cells (357), the slew limit (201.0 ps at the slow corner, 194.4
       ps at the tree stage) and the power (5.505 and 3.477 mW), with no
       cell changed by the ECO Release 1.8 keeps all of these, and adds
       that every root and trunk net meets the trunk's aim of 177 ps at
       sign-off at the slow corner in both modes, and the leaves their aim
       at the tree stage.

8.7 Power measurement
---------------------

Power is measured at the typical corner (1.20 V, 25 °C) on the final
netlist with the sign-off parasitics, from the activity of simulated
windows: the locked testbench's workload, an idle window after
configuration, a rest window after traffic and a window of one superframe
of every subchannel, from which the power in use at 576 kbps is computed
(*sfdec integration notes*, section 6.4). The layout timer's power analysis
reads the activity of every pin from the simulation, the clock pins
included, so a stopped clock counts as stopped and ``ring_clk`` counts at
25 MHz.

The kit's Liberty gives a flip-flop's clock pin state-dependent internal
power groups, each with a condition on the cell's pins, and one group
without a condition for the states that none covers. The timer adds the
group without a condition at full weight on top of the one that the state
selects, so every clock edge of a flip-flop counted about twice: a ring
register of release 1.4, held at D = Q = 1, read 0.0436 pJ a clock cycle
where its state's group gives 0.0219 pJ. The kit's transistor netlist of
``sg13g2_sdfrbpq_1`` draws 0.0195 pJ a cycle in that state at the same
clock slew (``make measure-flop-energy``). The measurement therefore reads
a run-time copy of the library in which the group without a condition
applies only where none of the pin's conditions holds, which touches 57
input pins of 24 cells, and it fails where a flip-flop whose only moving pin
is its clock differs from its state's energy by more than 2%. It also
measures the workload with the kit's library as the timer reads it, which
must agree with sign-off's figure within 2%. Sign-off's power figure keeps
the timer's reading and stands about a fifth above the measurement.

In release 1.4 the measurement gave 9.000 mW on the workload and 6.297 mW
idle before the correction, and 7.576 and 5.145 mW after it. Its unit
"register ring" held 2.32 mW in every window. That row counted the
core-side registers of ``u_regs`` with the ring, 575 flip-flops on ``clk``
behind inferred gates, whose registers and share of the clock tree took
1.53 mW, and the ``ring_clk`` domain, whose 514 registers on the ring's
tree took 0.55 mW and the tree below the test clock mux 0.24 mW. Both
analyses gave the ring registers' clock pins and the ring's tree 25 MHz
(5.0·10⁷ transitions a second, duty 0.5) from the simulation; the test
clock mux's ``ring_clk`` input took the constraints' 40 ns period and its
``clk`` input, which func does not select, 8.70 ns. Corrected, the ring
domain took 0.52 mW idle: 0.28 mW in its registers, about 0.0219 pJ a
cycle at each of 514 clock pins at 25 MHz, and 0.24 mW in its tree. The
measurement splits the two since release 1.5, as "ring domain" and
"core-side registers".

Release 1.9 sets the targets listed below at the typical corner on the
corrected measurement, with release 1.8's windows. The branch table of
``make measure-clock-branches`` gives the always-on part of the tree and
each unit's subtree before and after the unit gates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Release 1.8 (release_1_8d)
   * - Idle power
     - at most 1.75 mW
     - 3.522 mW
   * - Power in use at 576 kbps
     - at most 1.75 mW
     - 3.530 mW
   * - Workload power
     - at most 5.56 mW
     - 5.625 mW

8.8 Unit clock gates
--------------------

Since release 1.9 the whole clock branch of each unit stands behind one
unit gate, so that an idle unit's registers, its leaf gates and its share
of the clock tree stop. In release 1.8 the always-on trunk (166 buffers)
took 2.215 mW of the 3.52 mW idle power, the 352 ungated registers on it
0.863 mW and the 258 closed gates on it 0.30 mW (release record 1.8). At
576 kbps a byte arrives about every 1,600 ``clk`` cycles (section 8.5), so
the power in use is close to the power at rest, and both are set by what
stays on the trunk. The leaf gates cannot reduce it further.

The 15 unit gates and the units behind them are listed below, with the
flip-flops behind each gate and those that stay on ``clk``, counted in the
synthesis of the gated RTL (``make synth``, two lanes).

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 10 20

   * - Gate
     - Unit
     - Behind the gate
     - On ``clk``
     - Idle window
   * - ``u_writer.u_unit_clkgate``
     - Input writer
     - 246
     - 15
     - Closed
   * - ``u_search.u_unit_clkgate``
     - Superframe search
     - 220
     - 0
     - Closed
   * - ``u_sched.u_unit_clkgate``
     - Bank scheduler, hub, job queue
     - 204
     - 0
     - Closed
   * - ``u_bank[i].u_unit_clkgate``
     - Bank port i, with the SRAM's gate
     - 60 each
     - 0
     - Closed
   * - ``u_lane[i].u_unit_clkgate``
     - RS lane i, with its four stage gates
     - 1,602 each
     - 0
     - Closed
   * - ``u_reader.u_unit_clkgate``
     - Output reader
     - 178
     - 0
     - Closed
   * - ``u_regs.u_core_side.u_unit_clkgate``
     - Core-side registers of ``u_regs``
     - 571
     - 4
     - Open in about 12% of the cycles, for the status transfer

Every gate is the clock gate wrapper ``sfdec_clkgate`` with ``scan_en`` on
its ``SCE`` input, so every gate is open in shift. Its gated clock
``unit_clk`` drives every register of the unit, its RTL gates (the bank's
SRAM gate and the lane stage gates) and the gates that synthesis infers in
it, which then stand behind the unit gate. A register of a lane stage can
so stand behind three gates in series.

Each enable ``unit_enable`` is the OR of terms of three kinds:

* reset: the unit's core reset is asserted. Both clocks run during a
  reset, and a simulation that starts in reset sees no reset edge, so the
  gate is open while the reset lasts;
* busy: the unit's own registers say that it has work, work pending or a
  pipeline not yet drained (a state machine not idle, valid bits, an
  outstanding request);
* wake: a register of another unit, or a register of the unit on ``clk``,
  presents a request, a start, a result or an event that loads a register
  of the unit at the next edge.

A closed gate stops only registers that would hold their value: in a cycle
in which the enable is low, no register behind the gate loads a new value.
The terms read registers through a few levels of logic and no port, since
the clock-gating setup check at a unit gate is early by the depth of the
unit's whole tree. Registers that sample a port or an asynchronous input in
every cycle, and whose load could only be foreseen from the port, stay on
``clk`` (section 8.8.8).

The units are described below in the order of the data flow.

8.8.1 Input writer
~~~~~~~~~~~~~~~~~~

The writer's clock branch stands behind ``u_writer.u_unit_clkgate``, whose
gated clock ``unit_clk`` drives every register of the writer except its
input register. The input register samples the Viterbi link in every cycle
and stays on ``clk``, so ``vit_ready`` and the acceptance of a byte keep
their timing exactly. The gate wakes from the captured byte (``in_valid``)
in the cycle after the acceptance, which is the cycle in which the writer
first looks at the byte, and stays open while the writer pads or writes.
With no traffic on the link, the gate is closed.

The enable ``unit_enable`` is the OR of the terms below. Every term is read
from a register, and none passes through a port.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Term
     - Signal
     - True when
   * - Reset
     - ``in_reset`` (``~rst_n``)
     - The core reset is asserted
   * - Wake
     - ``wake_byte`` (``in_valid``)
     - The input register holds a byte, data or CIF strobe, that the writer
       has not yet written or dropped
   * - Wake
     - ``wake_restart`` (OR of ``cfg_restart``)
     - A subchannel switches to new applied values, for one cycle
   * - Busy
     - ``busy_state`` (``state`` not ``IDLE``)
     - The writer pads frames after a CIF strobe, or holds a bank write
       until its grant
   * - Busy
     - ``busy_frame_done`` (``frame_done_valid``)
     - A completed frame has not yet been taken by the search
   * - Busy
     - ``busy_dropped`` (``ev_dropped``)
     - The dropped byte strobe is high and must fall at the next edge

The wake-up cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - First byte on the link after an idle period
     - ``vit_ready`` is high through the idle period, because it is on
       ``clk``. The byte is accepted at edge E and ``in_valid`` rises. The
       gate opens for edge E + 1, at which the writer registers its bank
       write, or the padding state after a CIF strobe, exactly as without
       the gate. ``vit_ready`` falls at E and rises again when the byte is
       consumed, as before, because the state that it reads has held its
       value while the gate was closed.
   * - Bank write of the writer
     - The request is registered (E0) and held until its grant with the
       gate open, so the writer's bank timing is unchanged.
   * - Frame event
     - ``frame_done_valid`` keeps the gate open until the search takes the
       event or the subchannel restarts, and while the event waits the
       writer holds its next write.
   * - Subchannel restart
     - A restart clears the subchannel's flags even while the writer is
       idle, so its one-cycle strobe is a wake term.
   * - Core reset
     - The gate is open while the reset is asserted, and the asynchronous
       clears act as before. The edge at which the synchronizer releases
       the reset still clocks the writer, whose registers stay cleared.
       From the next edge the gate is closed until a term rises.
   * - First cycle after the core reset
     - ``vit_ready`` rises at the first edge after the release, as before.
       A byte presented in the first cycle after ``rst_n`` rises is held by
       the source, accepted once ``vit_ready`` is high, and wakes the gate
       one cycle later.
   * - Ring reset alone
     - No input of the writer changes, so the gate follows its terms and
       traffic goes on.
   * - Scan shift
     - ``scan_en`` on ``SCE`` holds the gate open, and every register
       shifts in every cycle.

The registers that stay on ``clk`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Registers
     - Flip-flops
     - Reason
   * - ``in_valid``, ``vit_ready``
     - 2
     - Sample ``vit_valid`` in every cycle. ``vit_ready`` keeps its timing
       and ``in_valid`` is the writer's wake term.
   * - ``in_data``, ``in_erasure``, ``in_subch``, ``in_cif``
     - 13
     - Load at the acceptance, which depends on ``vit_valid`` in the same
       cycle. A wake term for them would put the port on the enable path.

The other 246 of the writer's 261 flip-flops are behind the gate.

8.8.2 Superframe search
~~~~~~~~~~~~~~~~~~~~~~~

The search's clock branch stands behind ``u_search.u_unit_clkgate``, and
all 220 of its flip-flops take ``unit_clk``. None stays on ``clk``, because
every register of the search loads only on a frame event, a check request,
a restart, its own sequence or its own bank responses. The gate opens when
the writer completes a frame or the scheduler asks for a header check, and
stays open for the test or check, which takes about 30 cycles. Between
frames the search holds its locks, counters and miss counts with the gate
closed.

The enable ``unit_enable`` is the OR of the terms below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Term
     - Signal
     - True when
   * - Reset
     - ``in_reset`` (``~rst_n``)
     - The core reset is asserted
   * - Wake
     - ``wake_frame_done`` (``frame_done_valid``)
     - The writer presents a completed frame
   * - Wake
     - ``wake_check`` (``chk_valid``)
     - The scheduler asks for the header check of a decoded superframe
   * - Wake
     - ``wake_restart`` (OR of ``cfg_restart``)
     - A subchannel switches to new applied values, for one cycle
   * - Busy
     - ``busy_sequence`` (``state`` not ``IDLE``)
     - A test or check is in set-up, header reads or result
   * - Busy
     - ``busy_pending`` (OR of ``pending``)
     - A frame event waits to be tested or counted
   * - Busy
     - ``busy_start`` (``sf_start_valid``)
     - The superframe start strobe is high and must fall
   * - Busy
     - ``busy_check_done`` (``chk_done``)
     - The check result strobe is high and must fall

The wake-up cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Completed frame
     - ``frame_done_valid`` opens the gate for the edge at which the event
       is taken into ``pending``. ``frame_done_ready`` comes from
       ``pending``, which holds its value while the gate is closed, so the
       handshake is unchanged.
   * - Header check
     - ``chk_valid`` opens the gate for the edge at which the check is
       taken, and ``chk_ready`` is unchanged for the same reason.
   * - Header reads
     - The search's bank requests are issued and their data registered
       (E0 and E4) in the read state with the gate open, so a read
       still returns in four cycles.
   * - Subchannel restart
     - A restart clears a locked subchannel's lock, frame count and miss
       count while the search is idle, so its strobe is a wake term.
   * - Formed superframe
     - ``sf_formed`` is decoded from ``lock``, ``frame_count``,
       ``pending`` and the start register, which hold while the gate is
       closed, and from the writer's frame event, so the configuration
       reads a waiting fifth frame with the gate closed (section 8.8.7).
   * - Core reset, first cycle after it
     - As for the writer. After the release every register is at its
       reset value and the gate is closed until a frame completes.
   * - Ring reset alone
     - No input of the search changes. Locks and counts are kept.
   * - Scan shift
     - ``scan_en`` on ``SCE`` holds the gate open.

8.8.3 Bank scheduler
~~~~~~~~~~~~~~~~~~~~

All registers of the bank scheduler, those of the hub, of its eight
arbiters and of the job queue (204 flip-flops with two lanes), are clocked
through the unit gate ``u_sched.u_unit_clkgate``. The hub and the job queue
each form the part of the enable that covers their own registers, and the
scheduler adds the reset term. The command multiplexer and the return
crossbar hold no register, so commands and read data pass through the unit
whether its gate is open or closed. The gate is open while a requester
waits for a grant, while a grant is registered, and in the cycles in which
a superframe is started, dispatched, checked, read out or reported. In the
idle window after configuration no requester requests and no superframe is
owned, so the gate stays closed.

The terms of the enable are listed below. Each term is a signal of the
hub or of the job queue, formed from registers of the scheduler or of the
unit that drives the input.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Term
     - Signal
     - True when
   * - reset
     - ``reset_active``
     - The scheduler's reset (the synchronized core reset) is asserted
   * - busy
     - ``grant_busy``
     - A grant was registered at the last edge and must clear at the next
   * - wake
     - ``request_new``
     - A requester presents a request that was not granted at the last
       edge
   * - wake
     - ``start_offered``
     - The search offers a new superframe (``sf_start_valid``)
   * - wake
     - ``done_reported``
     - A lane reports a codeword done
   * - busy
     - ``event_pending``
     - The corrected or uncorrectable event count to the registers is not
       zero
   * - busy
     - ``dispatch_ready``
     - A queued codeword waits and a lane's job register is free
   * - wake
     - ``job_taken``
     - A lane takes the codeword in its job register
   * - busy
     - ``check_start``
     - No header check is open, and the oldest dispatched superframe has
       no codeword left to decode
   * - wake
     - ``check_taken``
     - The search takes the offered header check
   * - wake
     - ``check_finished``
     - The search reports the header check done
   * - busy
     - ``read_start``
     - No readout is open, and a checked superframe waits for readout
   * - wake
     - ``read_taken``
     - The reader takes the offered superframe
   * - wake
     - ``read_finished``
     - The reader reports the superframe sent

Some registers need no term of their own. The reader's wait count moves
only while the reader's request waits without a grant, and an arbiter's
round-robin pointer only when a lane wins, so ``request_new`` covers both.
A held offer (``chk_valid``, ``rd_start_valid`` and the job registers)
changes only when the other side takes it, so the term is that handshake
and not the valid bit, and the gate stays closed while an offer waits. The
configuration needs no term either. ``cfg_size`` and ``cfg_base`` are read
only when a start, a dispatch or a readout loads a register, and
``cfg_restart`` never meets a start or an owned superframe (section 13.1).

The deepest term is ``check_start``: two 8:1 multiplexers (the queue entry
and its remaining codeword count), a zero test and a pointer comparison,
about eight levels from the scheduler's own registers. ``request_new`` has
three levels, but its inputs come from the registers of the five
requesters over the long wires into the centre of the logic band. No term
reads a port.

The wake-up cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the gate does
   * - First byte on the Viterbi link after an idle period
     - The writer registers its write request (E0), and ``request_new``
       opens the gate for E1, at which the hub registers the grant as
       before. ``grant_busy`` clears the grant at E2. The writer's
       ``vit_ready`` timing depends on the grant only, which keeps its
       cycle.
   * - A lane's uncontended request
     - ``request_new`` opens the gate for E1 (arbitration and grant), and
       ``grant_busy`` for E2. The read data returns at E4 through the
       return crossbar, which has no register, so the four cycles are
       kept.
   * - A ring write reaching the core-side registers
     - An apply changes ``cfg_*`` and may raise ``cfg_restart``. No
       register of the scheduler loads from these alone, so the gate
       stays closed.
   * - The reader's stream
     - The readout is offered under ``read_start``, taken under
       ``read_taken`` and closed under ``read_finished``. The reader's bank
       reads wake the hub as any request does.
   * - Core reset
     - ``reset_active`` holds the gate open while the reset is asserted.
       The registers clear asynchronously; the open gate also clears them
       in a simulation that starts in reset, which sees no reset edge.
   * - First cycle after the core reset
     - Every busy term reads a cleared register and every input comes
       from a unit just out of reset, so the gate closes at the first edge
       after the release and no register would load there. The first
       request or start after the reset opens it as usual.
   * - Ring reset alone
     - No term reads the ring domain. Decoding goes on with the applied
       configuration and the gate follows it. After the ring reset nothing
       changes for the scheduler.
   * - Scan shift
     - ``scan_en`` on ``SCE`` holds the gate open, so every flip-flop of
       the unit shifts.

No register of the scheduler stays on the trunk. None samples a port, none
is a synchronizer, and every register that samples another unit's signal
loads under a term of that signal.

8.8.4 Bank ports
~~~~~~~~~~~~~~~~

Each bank port's registers (command register, read tag and read register,
60 flip-flops) and the SRAM's own gate ``u_bank[i].u_clkgate`` are clocked
through the unit gate ``u_bank[i].u_unit_clkgate``. The SRAM's gate keeps
its enable, the command's valid bit, and takes its clock from the unit
gate, so the SRAM is clocked only at an edge that both gates pass. The
unit gate follows one access through the pipeline from E1 to E4 and is
otherwise closed, in the idle window too.

The terms of the enable are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Term
     - Signal
     - True when
   * - reset
     - ``reset_active``
     - The bank port's reset (the synchronized core reset) is asserted
   * - busy
     - ``command_busy``
     - A command stands in the command register (``command_valid``), for
       the SRAM at the next edge
   * - busy
     - ``access_busy``
     - A read is in the SRAM (``access_read``), and its data are
       registered at the next edge
   * - busy
     - ``return_busy``
     - Read data stand on the return crossbar (``rd_valid``), and the
       valid bit must clear at the next edge
   * - wake
     - ``command_arrives``
     - The hub presents a command for this bank (``cmd_valid``)

``command_arrives`` is the hub's ``bank_cmd_valid``, the OR of the
requests decoded to the bank: the requesters' registers, the bank decode
(a three-bit sum of address bits), the OR over the requesters and the wire
from the hub to the bank's strip. The command register's other inputs take
the same path plus the arbitration and the 5:1 multiplexer, so the enable
settles ahead of them, less the depth of the bank's tree behind the unit
gate, by which the clock-gating check is earlier. The other terms are
single register bits of the bank port.

The wake-up cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the gate does
   * - A lane's uncontended request
     - ``command_arrives`` opens the gate for E1, at which the command
       register loads. ``command_busy`` passes E2 to the SRAM's gate and
       the SRAM, and to the read tag. ``access_busy`` passes E3, at which
       the read register loads, and ``return_busy`` passes E4, at which
       the valid bit clears while the requester registers the data. The
       data return within four cycles, as before.
   * - First byte on the Viterbi link after an idle period
     - The writer's one-byte write opens the gate for E1 and E2. The SRAM
       writes at E2, no read follows, and the gate closes after E3.
   * - The reader's stream
     - Each of the reader's reads passes the pipeline as a lane's read.
   * - A ring write reaching the core-side registers
     - No term reads the configuration, and the gate stays closed.
   * - Core reset
     - ``reset_active`` holds the gate open while the reset is asserted.
       The valid bits clear asynchronously, and the SRAM's gate follows
       the cleared ``command_valid``, so the memory sees no access.
   * - First cycle after the core reset
     - The valid bits are clear and the hub presents no command, so the
       gate closes at the first edge after the release.
   * - Ring reset alone
     - No term reads the ring domain, and the gate follows the accesses.
   * - Scan shift
     - ``scan_en`` holds the unit gate and the SRAM's gate open, so every
       flip-flop shifts. The SRAM's enable is held low by ``scan_en``, so
       the memory is not disturbed.

No register of a bank port stays on the trunk. The command register
samples the hub's command only when ``cmd_valid`` is high, and the
pipeline registers load only behind a valid bit that is a term.

8.8.5 RS lanes
~~~~~~~~~~~~~~

Each lane ``u_lane[i]`` has one unit gate, ``u_lane[i].u_unit_clkgate``,
on ``clk``. Its gated clock ``unit_clk`` drives the lane port ``u_port``
and the clock inputs of the four stage gates (``u_syndrome_clkgate``,
``u_keyeq_clkgate``, ``u_chien_clkgate`` and ``u_writeback_clkgate``),
so every register of the lane, every gate that synthesis infers in it and
the lane's share of the clock tree stop while the lane has no codeword.
The stage gates keep their enables and their reset terms, and a register
of a stage can then sit behind three gates in series: the unit gate, its
stage gate and an inferred gate. A lane works only on a job from the
scheduler, and every request that it makes to the banks and every word
returned to it falls within the work of a stage. The enable therefore reads
the lane's own stage states and the scheduler's job register, and nothing
of the hub.

The flip-flops behind the unit gate are listed below, counted per lane in
the netlist of release 1.8 (run release_1_8d).

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Group
     - Clock
     - Flip-flops
   * - ``u_port``
     - ``unit_clk``
     - 59
   * - ``u_syndrome``
     - ``u_syndrome_clkgate``
     - 221
   * - ``u_keyeq``
     - ``u_keyeq_clkgate``
     - 474
   * - ``u_chien``
     - ``u_chien_clkgate``
     - 606
   * - ``u_writeback``
     - ``u_writeback_clkgate``
     - 242
   * - Lane
     -
     - 1,602

No register of a lane stays on the free clock. The lane samples the
scheduler's job only on a job offer, and the hub's grant and returned word
only while one of its stages has a request outstanding, so every input
that loads a lane register is covered by a term below.

The enable is the OR of the terms listed below. Each stage reports
``busy`` while its state is not idle.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Term
     - Signal
     - True when
   * - reset
     - ``in_reset``
     - The lane's core reset (``rst_n`` of the lane, the synchronized core
       reset) is asserted
   * - wake
     - ``job_valid``
     - The scheduler holds a job for the lane in its job register
       (``u_sched.u_jobs``)
   * - busy
     - ``syndrome_busy``
     - Stage A sets up, reads its column, or holds its result for stage B
   * - busy
     - ``keyeq_busy``
     - Stage B solves, evaluates, or holds its result for stage C
   * - busy
     - ``chien_busy``
     - Stage C searches, drains the Forney pipeline, or holds its
       corrections for stage D
   * - busy
     - ``writeback_busy``
     - Stage D issues a request, waits for a word read back, or waits for
       the grant of its last write
   * - busy
     - ``done_valid``
     - The done report is high, for the one cycle before it falls

The load conditions of the lane's registers and the terms that cover them
are given below. A handover between two stages happens while the sending
stage is busy, and a stage that holds a result waits only for a stage that
is busy itself.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Registers
     - Load
     - Term
   * - Stage A state, column walk, syndromes, erasure list
     - Job taken, set-up, a word returned, result taken by stage B
     - ``job_valid``, ``syndrome_busy``
   * - Stage B
     - Load from stage A, iterations, evaluation, result taken
     - ``syndrome_busy``, ``keyeq_busy``
   * - Stage C, with the Forney pipeline's valid bits
     - Load from stage B, search, drain, result taken
     - ``keyeq_busy``, ``chien_busy``
   * - Stage D and the done fields
     - Load from stage C, each pop or read-back, last grant
     - ``chien_busy``, ``writeback_busy``
   * - ``done_valid``
     - Falls in the cycle after the report
     - ``done_valid``
   * - Port request register
     - A take by stage A (reading) or stage D (issuing), cleared at the
       grant
     - ``syndrome_busy``, ``writeback_busy``
   * - Owner queue, returned word register (E4)
     - A granted read, a returned word
     - ``syndrome_busy``, ``writeback_busy``

Stage A leaves its reading state only after its last word has been folded,
one cycle after that word returned, and stage D leaves its read-back state
only when its word has returned. The port's request, owner and returned word
registers therefore change only while one of these two terms is true. A
lane assertion on the free clock flags a grant or a returned word in a cycle
in which the enable is low.

The enable is formed from registers through about three levels of logic:
a compare of the two or three state bits of each stage and an OR of seven
inputs. ``job_valid`` comes from the scheduler's job register, ``done_valid``
from stage D and ``in_reset`` from the core reset synchronizer, which
``test_mode`` bypasses only in shift. No port reaches the enable in func.
The clock-gating setup check at the unit gate is early by the depth of the
lane's whole subtree, stage gates and inferred gates included, which the
paths from the lane's state registers lose.

The wake-up cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Behaviour
   * - Job after an idle period
     - ``job_valid`` rises at an edge, the gate's latch passes the enable
       in the low phase of that cycle, and the next edge clocks stage A,
       which takes the job exactly as without the gate. ``job_ready``
       stays high while the gate is closed, because stage A holds its idle
       state. No cycle is lost.
   * - Uncontended request of a lane
     - A lane requests only while stage A reads or stage D issues, and the
       gate stays open from the take of the job until the last word has
       returned. The request register (E0) and the returned word register
       (E4) are clocked in every cycle of a transfer, so the data arrives
       four cycles after the request, and the hub sees the same requests
       in the same cycles. The codeword and correction cycles of section 7
       are unchanged.
   * - Done report
     - ``done_valid`` keeps the gate open for the edge at which it falls,
       also for a codeword without corrections, whose report stage D
       raises without leaving its idle state.
   * - Core reset
     - While the reset is asserted, ``in_reset`` holds the gate open and
       the stage gates open, so the registers clear even in a simulation
       that starts in reset. The synchronized reset rises at a ``clk``
       edge, so the enable changes only while the latch holds. After the
       release every stage is idle and the scheduler's job registers are
       cleared, so the gate is closed from the first cycle after the reset
       ends until the first job, which wakes the lane as above.
   * - Ring reset alone
     - The lanes are on the core reset only. During a ring reset, after it
       and in the first cycle after it ends, the gate follows its busy and
       wake terms as in normal operation, and decoding goes on.
   * - Scan shift
     - ``scan_en`` on ``SCE`` opens the unit gate and the four stage gates,
       and the scan stage ties the inferred gates' ``SCE`` to ``scan_en``,
       so every lane flip-flop shifts. In capture the gates follow their
       enables, and ``in_reset`` follows the ``rst_n`` pin through the
       bypass.

The lane's registers and stage gates are one gate deeper in the tree than
before. A lane's request register launches later and its returned word
register captures later, so the path from the lane to the bank command
register (E0 to E1) loses the unit gate's delay and the return path from the
bank read register (E3 to E4) gains it.

8.8.6 Output reader
~~~~~~~~~~~~~~~~~~~

All registers of the output reader (178 flip-flops) are clocked through
the unit gate ``u_reader.u_unit_clkgate``. The gate is open from the
scheduler's offer of a superframe until the cycle after its last beat is
taken, and closed between superframes and in the idle window.

The terms of the enable are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Term
     - Signal
     - True when
   * - reset
     - ``reset_active``
     - The reader's reset (the synchronized core reset) is asserted
   * - busy
     - ``superframe_busy``
     - The reader's state is SETUP or RUN
   * - busy
     - ``done_pending``
     - The one-cycle done strobe to the scheduler (``rd_done``) is high
       and must clear at the next edge
   * - wake
     - ``start_offered``
     - The scheduler offers a superframe (``rd_start_valid``)

``m_axis_tready`` is a port, so no term reads it. Every register that
samples it (the output valid bit, the credit count and the state through
the last beat) loads only in RUN. A beat waiting for ``m_axis_tready`` is
held in RUN only, because the state returns to IDLE at the edge at which
the last beat is taken, so ``superframe_busy`` keeps the gate open while a
beat is pending. An assertion in the reader checks that an output beat,
an assembled beat, a byte, a bank request or a read in flight occur only
in RUN. The terms have one or two levels from registers.

The wake-up cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the gate does
   * - The reader's stream
     - ``start_offered`` opens the gate for the edge at which the reader
       takes the superframe, and ``superframe_busy`` keeps it open through
       SETUP and RUN. At the edge at which the last beat is taken, the
       state returns to IDLE and ``rd_done`` rises, and ``done_pending``
       passes the next edge, at which it falls.
   * - Back-pressure by ``m_axis_tready``
     - The beat stays in the output registers in RUN with the gate open,
       and the valid bit clears or the next beat loads at the first edge
       with ``m_axis_tready`` high, in the same cycle as before.
   * - First byte on the Viterbi link after an idle period, a lane's
       uncontended request
     - The reader takes no part, and its gate stays as it is.
   * - A ring write reaching the core-side registers
     - No term reads the configuration, and the gate stays closed.
   * - Core reset
     - ``reset_active`` holds the gate open while the reset is asserted.
       ``m_axis_tvalid`` clears asynchronously at the assertion, so a
       superframe being sent ends without ``m_axis_tlast``, as before.
   * - First cycle after the core reset
     - The state is IDLE and the scheduler offers nothing, so the gate
       closes at the first edge after the release.
   * - Ring reset alone
     - No term reads the ring domain. A superframe being sent goes on.
   * - Scan shift
     - ``scan_en`` holds the gate open, so every flip-flop shifts.

No register of the reader stays on the trunk. The output registers sample
``m_axis_tready`` only in RUN, under ``superframe_busy``.

8.8.7 Core-side registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The core-side registers of ``u_regs`` (``u_regs.u_core_side``, 575
flip-flops on ``clk``) hold the applied configuration, check and decide each
apply, count the core's events and send status snapshots to the ring. Their
whole clock branch stands behind one unit gate,
``u_regs.u_core_side.u_unit_clkgate``. Behind it run 571 flip-flops: the
registers of ``sfdec_regs_core``, the apply check ``u_check``, and every
register of the apply receiver ``u_apply_rx`` and the status sender
``u_status_tx`` except their synchronizers, together with the gates that
synthesis infers for their load enables. The four flip-flops of the two
synchronizers stay on the trunk.

The handshake blocks are shared with the ring side. They take the unit clock
through their parameter ``UNIT_CLOCK``, which only the core side sets. With
it, a block keeps its synchronizer on ``clk``, runs its other registers on
the unit clock and reports on its output ``active`` the cycles in which they
load. The ring side sets ``CLOCK_GATE`` as before, so its registers, gates
and enables do not change.

The enable is the OR of the terms listed below. A term of a handshake block
is itself the OR of the conditions given in its row.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 48

   * - Term
     - Kind
     - Signal
     - True when
   * - reset
     - reset
     - ``~rst_n``
     - The core reset is asserted, from the assertion of ``rst_n`` until
       two or three ``clk`` edges after its release
   * - apply
     - wake, busy
     - ``u_apply_rx.active``
     - The synchronized apply request differs from the acknowledge (a new
       request, or a fallen request whose acknowledge must fall), the
       receiver holds a committed bundle until its decision is done, or its
       commit count is not 0
   * - status
     - busy
     - ``u_status_tx.active``
     - The sender loads a snapshot, raises its request after the previous
       acknowledge has fallen, counts the acknowledge, or clears a count
       that a falling acknowledge cut short
   * - release
     - wake
     - ``|(deferred & ~sf_owned)``
     - A subchannel with a deferred change owns no superframe, so the
       change switches at this edge
   * - restart
     - busy
     - ``|cfg_restart``
     - A restart strobe is high and must end at this edge
   * - dropped
     - wake
     - ``ev_dropped``
     - The writer dropped a byte
   * - corrected
     - wake
     - ``|ev_corrected``
     - A lane finished a corrected codeword
   * - uncorrectable
     - wake
     - ``|ev_uncorrectable``
     - A lane left a codeword as received
   * - superframe
     - wake
     - ``ev_superframe``
     - The reader's last beat of a superframe was accepted

The receiver's hold bit is set by the commit and cleared in the cycle after
the decision. It therefore spans the check's 64 steps, its ready strobe, the
result, the switch or deferral of each subchannel, the miss count,
CONFIGURED and the first cycle of a restart strobe, and none of these needs
a term of its own. Each event counter loads in the cycle of its event. The
snapshot samples the counters, DEFERRED, CONFIGURED and ``lock`` only when
the sender loads, which the status term covers, so ``lock`` needs no term.
``sf_owned`` loads a register only at a decision, under hold, and at the
release of a deferred change, under the release term.

The enable comes from registers through a few levels of logic: the unit's
own registers, the outputs of its two synchronizers, the core reset
synchronizer, and registers of ``u_writer`` (``ev_dropped`` and the frame
event), ``u_search`` (``lock``, ``frame_count``, ``pending`` and the start
register), ``u_sched`` (``ev_corrected``, ``ev_uncorrectable`` and the
owned bits) and ``u_reader`` (the last-beat strobe behind
``ev_superframe``). The frame event and the search's registers reach
``sf_owned`` through ``sf_formed`` (section 13.1). No port reaches it in
func, since ``rst_n`` arrives through the reset synchronizer, whose test
bypass the case analysis holds off. A trial synthesis of release 1.9's
gated RTL gave five cell levels from these registers to the gate's
``GATE`` pin. In release run release_1_11b the gate's enable has
+2.976 ns of setup slack at the slow corner.

The status transfer runs continuously, because the core starts a new
snapshot as soon as the last one is acknowledged. While a transfer waits for
the ring side, no register of the unit changes and the gate stays closed. It
opens for six cycles of each snapshot: the load, the rise of the request,
and the four cycles of the acknowledge count. A snapshot takes about 51
``clk`` cycles, set by the ring side's synchronizer and commit window, so in
an idle window the gate is open in about 12% of the cycles and for the
status transfer alone. A simulation of the power bench's idle mode on the
RTL (40,000 cycles from 50 µs) counted 4,743 open cycles (11.9%), all of
them status steps. The locked testbench's workload run counted 12,877 open
cycles in 107,385 after the core reset (12.0%), of which 12,740 were status
steps, 86 events and 71 the apply.

A trial synthesis of the gated RTL puts all 571 flip-flops behind the unit
gate, 107 of them directly and 464 behind 87 inferred gates in series, and
leaves the four synchronizer flip-flops on the root. The unit's sinks on
the root fall from 198 (87 inferred gates and 111 flip-flops in release
1.8's synthesis) to five. The design then has 922 clock gates against 921
and 28,824 cells against 28,759.

The wake-up and reset cases are listed below, normal operation first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Gate
   * - Ring write reaching the core-side registers
     - The CONTROL write makes the ring side latch the bundle and raise its
       apply request. The synchronizer on the trunk passes the request in
       two edges. In the first cycle in which the synchronized request is
       high, the apply term opens the gate, so the bundle is captured at
       the same edge as without the gate. The request stays unacknowledged
       through the four cycles of the commit window, and hold then keeps
       the gate open through the check, the decision, the switch of the
       changed subchannels and the rise of the acknowledge, 70 cycles in
       all. The gate closes while the ring side takes the acknowledge, and
       opens for one edge when the request falls, to drop the acknowledge.
   * - Deferred change
     - The change waits with the gate closed. In the cycle in which its
       subchannel's ``sf_owned`` falls, the release term opens the gate and
       the subchannel switches at that edge. In the next cycle the restart
       term opens it again to end the restart strobe.
   * - Event from another unit
     - The event's term opens the gate in the cycle of the event, and its
       counter loads at that edge. Several events in one cycle share the
       edge.
   * - Status transfer
     - Six edges a snapshot, as described above.
   * - Core reset
     - The reset term holds the gate open for the whole reset. The clears
       act in any case, and the open gate lets a simulation that starts in
       reset, with no falling reset edge, clear the registers at the clock
       edges.
   * - First cycle after the core reset
     - The status sender is idle, so the status term opens the gate at the
       first edge after the release, which loads the first snapshot with
       CONFIGURED 0 and zero counters. An apply request that the ring side
       held during the reset passes the synchronizer two edges after the
       release and wakes the gate as for a ring write.
   * - Ring reset alone
     - The core side keeps its configuration and counts on. The ring
       side's request and acknowledge fall, and the synchronizers pass the
       falls two edges later. An apply acknowledge that is up falls at one
       open edge. A request cut off in the commit window has its count
       cleared at one edge. A decision in progress finishes under hold and
       keeps the apply without an acknowledge. A status acknowledge count
       that is cut short is cleared at one edge, and a snapshot waiting to
       be requested raises its request at one edge. The status transfer
       then waits for the ring side, so for the rest of the ring reset the
       gate opens only for events and deferred changes.
   * - First cycle after the ring reset
     - Nothing changes on the core side in that cycle. The ring side takes
       the standing status request after its synchronizer and commit
       window, and the gate opens again for the acknowledge count and the
       next load.
   * - Scan shift
     - ``scan_en`` on the gate's ``SCE`` input opens it, so every register
       behind it shifts in every cycle. The synchronizers shift on the
       trunk.

8.8.8 Registers on the trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that stay on ``clk`` are listed below, with the clock and
reset cells of ``u_clkrst`` that stay on the trunk with them.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Registers
     - Flip-flops
     - Reason
   * - ``u_writer``: ``in_valid``, ``vit_ready``
     - 2
     - Sample ``vit_valid`` in every cycle. ``vit_ready`` keeps its timing,
       and ``in_valid`` wakes the writer's gate.
   * - ``u_writer``: ``in_data``, ``in_erasure``, ``in_subch``, ``in_cif``
     - 13
     - Load at the acceptance, which depends on ``vit_valid`` in the same
       cycle. A wake term for them would put the port on the enable path.
   * - ``u_regs.u_core_side.u_apply_rx.u_req_sync``
     - 2
     - Synchronizer of the ring side's apply request. It samples an
       asynchronous input in every cycle, and its output wakes the gate.
   * - ``u_regs.u_core_side.u_status_tx.u_ack_sync``
     - 2
     - Synchronizer of the ring side's status acknowledge, for the same
       reasons
   * - ``u_clkrst.u_core_rst``
     - 2
     - Core reset synchronizer. It releases the reset that every enable
       reads, and in shift ``test_mode`` bypasses it.
   * - ``u_clkrst.u_ring_rst``
     - 2
     - Ring reset synchronizer, on ``ring_clk`` through the test clock mux.
       The ``ring_clk`` domain is unchanged (section 8.5).
   * - ``u_clkrst.u_ring_clk_mux``
     - 0
     - Test clock mux. Its ``clk`` input is a sink of the top of the tree,
       which clocks the ring domain in shift.

Of the 352 ungated registers and 158 inferred gates on release 1.8's trunk,
21 flip-flops on ``clk`` and the gates that synthesis infers for the
writer's input register remain. The trunk's other sinks are the 15 unit
gates and the test clock mux.

8.8.9 Enable timing and open shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is timed as a clock-gating setup check at its gate's ``CLK``
pin, which the gate's tree makes early by the depth of the tree behind it,
up to about 1.2 ns at the slow corner for a lane. The enables read
registers through three to eight levels of logic, the deepest being the
scheduler's ``check_start`` (section 8.8.3). The sign-off setup target of
at least +1.00 ns at the slow corner covers these checks with the gate's
own clock arrival.

The share of ``clk`` cycles in which each gate was open, counted in RTL
simulations of the locked testbench's workload run and of the power
measurement's windows (section 8.7) after the core reset, is given below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Gate
     - Workload
     - Idle window
     - Rest window
     - Use window (five CIFs)
   * - ``u_writer``
     - 91.8%
     - 0
     - 0
     - 21.6%
   * - ``u_search``
     - 1.79%
     - 0
     - 0
     - 0.28%
   * - ``u_lane[0]``, ``u_lane[1]``
     - 14.7%, 14.2%
     - 0
     - 0
     - 3.8%
   * - ``u_regs.u_core_side``
     - 12.0%
     - 11.9%
     - 11.9%
     - about 12%

The benches send bytes far faster than the broadcast, so the writer has
work in most of their cycles. At the broadcast's rate of one byte every
1,584 cycles a byte keeps the writer's gate open for about three cycles.

8.8.10 Checks of the unit gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks of the unit gates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it shows
   * - Locked testbench
     - A gate that stops a clock while work is pending loses a byte, a
       word, a grant or a report. Each busy and wake term was taken out
       once on a copy of release 1.9's RTL and the locked testbench run,
       which caught the removal of every term of the writer, search,
       banks, reader and lanes but the reset terms, and of the scheduler
       but ``dispatch_ready`` and ``queue_fresh`` (since removed with the
       queue's take-back, section 13.1). Of the core-side registers'
       terms it caught the status, event and sender terms. The others slow
       a unit down or need a rare case, and a mutant of one of them can
       pass the locked testbench, which this release does not change.
   * - Second testbench
     - At the ports, the case that the locked testbench leaves to timing:
       a deferred change whose subchannel gets a CIF strobe at every offset
       from 4 to 60 cycles after its last beat, with no byte dropped (the
       release and restart terms, *sfdec design review*, R43).
   * - Idle window of the second testbench
     - After its traffic has drained, both runs of the second testbench
       hold the link and the stream idle for 4,000 cycles and count the
       edges of every unit gate, bound to the gate cell by its instance
       name, which sign-off's flattened mutant model keeps (*sfdec design
       review*, R44). The six unit kinds without work at rest must show
       none, and the core-side registers at most six edges for each
       status snapshot that fits in the window (660). A mutant of an
       enable that only keeps a clock running fails there, in sign-off's
       mutant check as well.
   * - Idle and rest windows of the power measurement
     - ``make measure-unit-gates`` runs the power measurement's bench on the
       RTL in its idle and rest windows of 40,000 cycles and counts the
       same edges. ``scripts/unit_gate_windows.py`` fails on any edge of the
       six kinds and on a core-side share over 12.5% (6 of about 51
       cycles).
   * - Audit of the enables
     - ``make unit-gate-audit`` builds a copy of the RTL in which every unit
       gate is held open and every unit flags a register that loads while
       its enable is low, and runs both testbenches on it. A term that the
       testbenches cannot see at the ports, such as ``dispatch_ready``,
       shows there.
   * - Assertions
     - The lane asserts that no grant or returned word arrives while its
       enable is low, and the reader that no beat, request or read is in
       flight outside its RUN state.
   * - Equivalence
     - The netlist against the RTL with the unit gates in both, as for
       every gate (section 8.5).
   * - Power
     - The idle power, the power in use at 576 kbps and the workload power
       with the branch table before and after (section 8.7).

8.9 Top of the clock tree
-------------------------

Since release 1.9 the flow builds the top of ``clk``'s tree itself, from
the clock port to the unit gates, and the tree builder builds the tree
below each unit gate. Up to release 1.8 the builder decided the whole tree,
and on one placement its settings moved the clock group's estimate from 4.7
to 7.1 mW and the spread of register latencies from 0.17 to 0.40 ns, with
no setting that held both (release record 1.8, section 5.4).

The loads of the ``clk`` port at the clock tree stage fall into three
groups: the 15 unit gates, the test clock mux, and the free registers and
gates that no unit gate clocks (section 8.8). The top is built from them as
described below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - Unit gate placement
     - After the timing-driven placement each unit gate moves to the median
       point of every register and bank clock pin behind it, found by a
       query through its leaf gates and buffers.
   * - Root
     - An ``sg13g2_buf_16`` by the clock pin, on the port's net alone. Its
       net runs to the centre buffer and is repeated by ``sg13g2_buf_8``
       every 800 µm (section 8.6, root).
   * - Centre
     - An ``sg13g2_buf_16`` at the mean of the branch buffers, which drives
       them and nothing else, at most eight.
   * - Branches
     - The top's loads are grouped by place, at most six to a group and
       each group within 700 µm of half perimeter, from as few groups as
       meet both up to the fanout limit of eight. Each group gets an
       ``sg13g2_buf_8`` at the mean of its loads.
   * - Free registers
     - An ``sg13g2_buf_8`` at the median point of the free registers and
       gates takes them all, and the builder builds their tree below it.
   * - Builder
     - The builder leaves the port's net and the top's nets as they are and
       builds the tree below every unit gate, through the leaf gates there,
       below the free registers' buffer and the whole tree of ``ring_clk``.
       Its settings stay as in section 8.6 (leaf gates, cluster of six,
       skew bound 0.10 ns).
   * - Balance of the units
     - The units' trees differ in depth, from a bank's few registers to a
       lane's thousands. For each unit gate and the free registers' buffer
       the flow reads the mean arrival of the registers behind it at the
       slow corner in func, and brings every unit to the latest one by
       ``sg13g2_buf_2`` padding buffers between the gate's output and its
       loads, so that they run only while the unit is clocked. The first
       of them, which drives the unit's tree, is an ``sg13g2_buf_8``. A
       first round pads every unit that lies more than 0.08 ns early, which
       gives the stage's delay, and later rounds fill each unit up to the
       target at its own measured stage delay.
   * - Balance of the leaves
     - The builder counts a clock gate's own delay short: inside one bank
       unit of trial t1 the registers on the gate's net came 0.41 ns before
       those behind a leaf gate at the slow corner, with the builder's
       delay buffers on the shorter branch. After the units, each leaf net
       whose registers' mean arrival lies more than half a stage under the
       95th percentile of all of ``clk``'s register arrivals gets
       ``sg13g2_buf_2`` padding buffers before its registers, and two more
       rounds add or take away one where a leaf still lies more than half
       its own measured step off. A second pass over the units follows.
   * - Input capture
     - The registers that capture an input port through buffers alone (the
       writer's input register), and with them the free registers' buffer,
       stay 0.25 ns ahead of the leaf target at the slow corner. A port's
       minimum delay counts from the reference register's early arrival,
       and with the input register clocked as late as the reference, hold
       repair put a 0.66 ns delay cell on each of the twelve link inputs of
       release run release_1_9a, whose placement then lost 1.04 ns of setup
       on them.
   * - Order
     - The balance comes after the builder, the root repeaters, the bank
       clocks, the second drivers, the routing rule and the slew rounds, on
       the tree as routing will take it, and one more slew round follows
       it. Padding nets that reach no register take the trunk's rule before
       they are estimated.
   * - Bank clocks
     - Each bank's clock gate takes its clock up to three buffer levels
       higher inside its unit, as in section 8.6, from a net that a tree
       buffer drives, so the bank stays clocked ahead of its command
       registers. On the unit gate's own net the bank's gate read 0.341 ns
       of slew in trial t1. A leaf buffer that clocked the bank's gate alone
       goes with the move, with each buffer above it left without a load.
   * - Sizing and rules
     - The top's nets reach no register, so they take the trunk's routing
       rule, and the tree stage's slew rounds size the top's buffers to the
       trunk's aim of 177 ps like any other tree buffer. A net that spans
       over 1,250 µm gets a second driver (section 8.6).
   * - Reports
     - ``7_cts_clock_top.rpt`` lists each branch buffer with its place and
       loads, and each unit's mean register arrival before and after the
       balance with its padding buffers. The stage's log gives the leaf
       balance's target and padding.

9 Test
======

The design has full scan. Every flip-flop is a scan flip-flop in one of six
chains, whose lengths differ by at most 5% of the longest chain. Scan
flip-flops are swapped in and the chains stitched in the layout, ordered by
placement, so the RTL ties ``scan_out[5:0]`` to 0. The clock gates of the RTL and those
that synthesis infers take ``scan_en`` on their SCE input, so every gated
clock runs during shift.
The bank memory enables are held low while ``scan_en`` is high, so shift
never writes or reads a bank. The ring domain shifts on ``clk`` through the
test clock mux. In func the scan outputs carry no function. They are either
gated by ``scan_en`` or given a false path with its written reason, so
that no endpoint is left unconstrained. Which of the two is used is
settled with the scan stitching.

10 Floorplan
============

10.1 Outline
------------

The outline is 1.4:1, wider than high, because data flows from west to
east. The starting utilization of 53% counts standard cells and banks over
the core area less the keep-out. The first estimate is derived below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells (31,000 at about 19 µm², with 15% scan flip-flops at
       63.5 µm²), estimate
     - 590,000 µm²
   * - Banks (eight of 416.64 × 191.34 µm)
     - 637,760 µm²
   * - Core less keep-out at 53%
     - 2,316,500 µm²
   * - Outline (the keep-out is a twelfth of it)
     - 2.53 mm²
   * - Width × height at 1.4:1
     - About 1,881 × 1,344 µm

The outline was recomputed from every synthesis until RTL freeze and is now
fixed. At freeze the cells take 653,511 µm² (scan flip-flops included) and
the banks 637,759 µm², which at 53% of the core less the keep-out gives
the outline below. The floorplan script keeps this die height and derives
the rest from it.

With the clock gates of release 1.3 (section 8.5) the enable multiplexers
go, and the cells and banks fill the frozen outline to 51.4% of the core
less the keep-out (620,527 + 637,759 µm² over 2,446,481 µm², at scan
stitching, release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value at RTL freeze
   * - Die
     - 1,942.08 × 1,387.26 µm (2.694 mm²)
   * - Core (die less 4.80 µm and 3.78 µm margins)
     - 1,932.48 × 1,379.70 µm, 365 rows of 4,026 sites
   * - Keep-out, north-east
     - from (1,456.80, 926.10) µm to the die corner
   * - Utilization (cells and banks over the core less the keep-out)
     - 52.78% at the floorplan

10.2 Keep-out
-------------

The north-east corner, one quarter of the width by one third of the height
(about 470 × 448 µm, a twelfth of the outline), is kept free for the SoC's
process monitor. It holds no cell, wire or strap of the block.

10.3 Banks
----------

The banks block Metal1 to Metal4 and carry their pins on one long edge, so
every bank faces its pins to one central logic band. The placement is given
below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Banks
     - Place
     - Orientation
     - Pins
   * - 0 to 3
     - South edge, west to east, with a gap of about 100 µm between banks 1
       and 2 for the ring and test pins
     - MX
     - Up
   * - 4 to 6
     - North edge, west of the keep-out
     - R0
     - Down
   * - 7
     - Directly below the keep-out
     - R0
     - Down

The south row is 4 × 416.64 + 100 = 1,767 µm wide and the three northern
banks 1,250 µm, which fits west of the keep-out at 1,411 µm. Each bank port
(``u_bank[i]``) is placed in a strip about 40 µm deep along its bank's pin
edge, which keeps the read register within 50 µm of the data pins.

10.4 Logic
----------

The band between the bank rows holds the logic in data-flow order. The
writer and the search sit at the west end by the Viterbi link pins, the hub
of ``u_sched`` in the centre, lane 0 west and lane 1 east of it, and the
reader at the east end by the stream pins. The ring node sits by the gap in
the south row. The pin sides are west for ``clk``, ``rst_n`` and the
Viterbi link, east for the stream, and south for the ring and test ports.

10.5 Power grid
---------------

Signals use Metal1 to Metal5. The grid is built from Metal1 rails under the
cells, Metal5 straps over the banks that reach the banks' Metal4 supply
pins, and TopMetal1 straps that are the block's supply pins. TopMetal2
belongs to the SoC and carries nothing of the block. The TopMetal1 straps
are fed from the SoC's TopMetal2 grid at their crossings. The static IR
drop of the block is at most 2.5% per rail.

10.6 Spare cells
----------------

The block carries spare cells, so that a logic change after tape-out can
be made in the metal layers alone. They are placed with the logic in sets,
take no part in the function and are kept out of the scan chains. A change
connects the cells of a set to the logic by new wires and leaves every
other cell where it is.

Each set holds the cells below, each input tied low through a tie cell of
the set. A set is 66.24 µm of one row (250.39 µm²).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use in a change
   * - ``sg13g2_nand2_1``
     - 2
     - An added or changed term of an enable, a select or a decode
   * - ``sg13g2_nor2_1``
     - 2
     - As above, in the other polarity
   * - ``sg13g2_nand4_1``
     - 1
     - A wider term, such as a state decode
   * - ``sg13g2_a21oi_1``
     - 1
     - An AND-OR term, such as a load enable with a clear
   * - ``sg13g2_inv_1``
     - 2
     - A corrected polarity
   * - ``sg13g2_buf_2``
     - 1
     - The driver of a long added wire, or a hold delay
   * - ``sg13g2_mux2_1``
     - 1
     - A select, or a load enable held by feedback
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - An added register bit with its asynchronous clear and scan inputs,
       as the design's registers have
   * - ``sg13g2_tielo``
     - 5
     - Holds the inputs of the set low, at most eight each (the kit's
       fanout limit)

Every input is held low, so each gate output is constant and each spare
flip-flop is held in reset with its clock pin low. A spare flip-flop is
therefore no sink of the clock tree and reads 0 in a four-state simulation.
The outputs are left open. The spare flip-flop is the design's scan
flip-flop with its scan data and scan enable tied low, so that a change
that takes one into use can link it into a chain and keep the block full
scan; the project's chain check leaves the cells named with the spare
prefix out until then. A spare flip-flop taken into use gets its clock
from a leaf net of its clock group within the leaf diameter of 60 µm
(section 8.6), which adds one clock pin to that leaf, and the change is
timed for clock slew and hold like any other.

The sets hold no clock gate. A change that adds register bits with a
common load enable builds the enable from multiplexers or gates, as the
netlist had it before gating (section 8.5). A spare gate would also have to join the
clock tree by a metal change, and the layout scripts take every clock gate
to drive a gated clock when they move the gates and write the clock latency
table.

The sets are placed in a pattern derived from the longest wire that a
change may add at 115 MHz. A change adds a wire into a spare cell and one
out of it, and may spend 10% of the period on the two, 0.435 ns each.
That is the largest stage margin that section 11 allows, and a change on
the worst path of release 1.3 (+1.256 ns of setup at sign-off) still meets
setup with a spare gate of up to 0.38 ns in it. The wire is driven by the
set's inverter, multiplexer or flip-flop, whose delay grows by about
4.4 ns per pF at the slow corner, the weakest drivers that a set offers for
a far load (its buffer grows by 2.2 ns per pF). The gates grow faster
(``sg13g2_nor2_1`` 9.1 and ``sg13g2_nand4_1`` 13.0 ns per pF), so a gate
drives a far load through the set's buffer. The wire into a spare cell is
driven by a cell of the design: from a ``sg13g2_nand2_1`` it reaches
419 µm, from a ``sg13g2_nor2_1`` 323 µm and from a ``sg13g2_nand4_1``
229 µm within the same 0.435 ns, so a change whose source is such a gate
farther from the set takes a spare buffer of a set near the source first,
or spends the slack that the longer wire costs. The derivation is given
below.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Quantity
     - Value
   * - Delay budget of one added wire, 5% of 8.70 ns
     - 0.435 ns
   * - Wire resistance r, long signal nets with their vias (*sfdec layout
       flow and technology set-up*, section 6.1)
     - 1.805 Ω/µm
   * - Wire capacitance c at the slow corner, the table's 0.1278 fF/µm
       times 1.12
     - 0.1432 fF/µm
   * - Driver R, the set's weakest far-load driver (``sg13g2_mux2_1``;
       ``sg13g2_inv_1`` and the flip-flop alike) at 1.08 V and 125 °C,
       rising output, 0.33 ns input slew, 39 to 108 fF
     - 4.35 kΩ (4.35 ns per pF)
   * - Load C, one input (``sg13g2_nand2_1``, 2.8 fF)
     - 3 fF
   * - Longest added wire L, from R·c·L + r·C·L + r·c·L²/2 = 0.435 ns
     - 615 µm, taken as a reach of 610 µm
   * - Largest tile side, the reach over 1.5
     - 400 µm
   * - Tiles over the core of 1,932.48 × 1,379.70 µm
     - 5 × 4 of 386.50 × 344.93 µm
   * - Farthest point of a tile from a set in its middle half,
       0.75 × (386.50 + 344.93) µm, Manhattan
     - 548.6 µm

Each tile that holds rows gets a set for every unit with at least 100
registers in the tile, at the median point of those registers. A tile
without such a unit gets one set at the registers of its largest unit.
The units and registers are found by a query of the placed database (the
first part of each scan flip-flop's instance name), and each set's point is
held within the middle half of its tile, so no point of a tile lies
farther than the reach from a set. A set goes whole into the nearest free
place of a row, on the site grid. Where the middle half of a tile holds no
row (beside a bank), the set goes to the nearest row outside it, and the
placement report gives the farthest cell from any set. In the layout of
release 1.4 the 19 tiles that hold rows take 23 sets, because lane 0 and
the writer each hold over 100 registers in one tile west of the hub, the
scheduler, lane 1 and ``u_regs`` in the tile of the hub, and lane 1 and
``u_regs`` in the tile east of it. The north-east tile lies in the
keep-out.

The 23 sets hold 276 logic cells, 1.0% of the 28,716 cells after
synthesis, and 115 tie cells, 5,758.91 µm² in all, which raises the
utilization by about 0.24 points. A metal change to a frozen block mostly mends
an enable, a select, a polarity or a missing register bit, which takes a
few gates and at most two flip-flops. One set within the reach of every
point covers one such change anywhere, and a unit that holds many
registers in a tile has a set of its own there.

The sets are inserted at placement, after the timing-driven global
placement and before the legalization, so after the scan chains are
stitched. The spare cells are named with the prefix ``spare_`` and the set
number, and their tie nets likewise. They are fixed in place, so that
legalization moves the other cells around them, and they and their tie nets
are marked dont_touch, so that no repair resizes, buffers or removes them.
The placement stage writes a report of the sets and of every spare cell's
master and place, against which the project's spare cell check holds any
later layout. It fails where a spare cell is missing, resized, off its tie
net, driving a net or moved by more than one row (3.78 µm).

The rows hold decap cells, placed before detailed routing, and fill cells
in the gaps, and the GDS gets metal and active fill to the kit's density
rules. A metal change needs no new site, since the spare cells stand
placed, so the decap and fill cells stay. The change's GDS is filled again
by the release's fill step, and its DRC run includes the density rules.

The figures below are from run spares_a, the placement and clock tree
stages of commit f577f87 with and without the spare cells, with the first
plan's 24 sets of plain flip-flops (384 cells) on release 1.3's tree; the
release run of release 1.4 gives the figures of its own tree. The clock tree
figures are given for three placements: the flow's, placement seed 2, and a
placement density of 0.66.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Without spares
     - With spares
   * - Farthest cell from its nearest set
     -
     - 353.0 µm
   * - Utilization at placement
     - 51.61%
     - 51.83%
   * - Setup slack at placement, slow corner
     - +1.376 ns
     - +1.374 ns
   * - Setup slack at the clock tree stage, slow corner, three placements
     - +1.289, +1.276, +1.244 ns
     - +1.296, +1.254, +1.345 ns
   * - Hold cells of the clock tree stage, three placements
     - 535, 583, 594
     - 594, 568, 560
   * - Spare cells changed or moved from placement to the clock tree stage
     -
     - none

The clock tree stage added 571 hold cells on average without the spare
cells and 574 with them, so the spare cells move the hold repair no more
than any other change of the placement does. On the clock tree stage's
database the repair of design rules, setup and hold, buffer removal,
removal of unused logic and legalization each left all 384 spare cells as
they were. With the fixed status and dont_touch taken off, buffer removal
took the 24 spare buffers and the removal of unused logic took all 384
cells. With the spare cells in, the clock tree stage's netlist is proved
equal to the RTL, and the scan shift simulation through the six chains and
the four-state reset simulation pass.

Since release 1.7 the block also carries revision cells, so that a
metal-only change can set the revision bits of the ID register (*sfdec
interface*, section 3.1) without a spare cell. Each of the bits 7:0 is
driven through the wrapper ``sfdec_revision`` by two kit cells of its own.
The eight instances of the wrapper (``g_revision[i].u_revision``, one for
each bit) sit in the ring-side registers (``sfdec_regs_ring``). Their cells
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use
   * - ``sg13g2_tiehi``
     - 8
     - Drives its bit where the bit's value is 1
   * - ``sg13g2_tielo``
     - 8
     - Drives its bit where the bit's value is 0

The value of each bit is a parameter of the RTL. The bit takes the output
of the cell of that value, and the other cell's output is left open.
Synthesis and layout keep all 16 cells as dont_touch, so neither removes a
cell with an open output or lets bits share a tie cell. The layout flow
places each bit's pair next to the cell of the read path that the bit's
net drives, so that moving that input to the other cell of the pair needs
only a short wire. The revision cells take part in the function and are
not spare cells. Section 10.7 gives the change that rewires them.

In release run release_1_7a each chosen net reaches one input of an
``sg13g2_a22oi_1`` of the ID's read multiplexer, four gates ahead of
``u_ring.read_data[i]``, and every pair stands within 10 µm of that cell.
Synthesis names these read-path cells anew in every build (bit 0 reaches
``_25601_`` in run release_1_7b), so a metal change finds them by a query of
the layout (section 10.7).
The same run placed 22 spare sets by the rule above, 264 logic cells
(0.92% of the 28,770 cells after synthesis) and 110 tie cells, with the
farthest cell 354 µm from a set, inside the reach of 610 µm.

10.7 Metal-only changes
-----------------------

A metal-only change corrects a released layout in the metal layers alone,
with the spare cells and the revision cells of section 10.6. It starts
from the routed database of the release, which the flow rebuilds from that
release's RTL, constraints and layout scripts, all left as they are. The
rebuilt final DEF must carry the release's SHA-256, so that the change is
made on the released layout (``eco/release_1_11_def.sha256``; release 1.6
started from release 1.5's 0e9544ca32d8adc7). The patch, digest and except
list of an earlier release's change stand in a folder of that release under
``eco/``, outside the build. Each
metal-only change raises the revision of the ID register by one (*sfdec
interface*, section 3.1).

Up to release 1.6 bits 7:0 of the ID formed one layout revision, and a
change set it with spare cells, as release 1.6 did. Since release 1.7 bits
7:4 give the all-layer revision and bits 3:0 the metal revision, and a
change sets the metal revision by rewiring the revision cells of
section 10.6, as described at the end of this section. Spare cells then
serve only a correction of the logic.

Release 1.6 is the layout of release 1.5 with one metal-only change. It
raises the layout revision from 0x00 to 0x01, so its ID reads 0x5FDEC101,
and changes nothing else in the function. Under the split of release 1.7 this
value reads as all-layer revision 0 with metal revision 1. The RTL change
and the value of the ID that the testbenches expect are kept as patches,
which are applied to a copy of the sources in the build folder, so the
sources of release 1.5 stay as they are. The patched RTL is synthesized
only as the reference of the equivalence check. The layout keeps its own
netlist, which the change edits as listed below.

1. The ID select term is found by query. Bits 25 to 31 of the ring's read
   value belong to the ID alone. Where the ID holds a 1, the read register
   of such a bit is loaded through an AND-OR gate (D = hold AND Q OR
   select), and where it holds a 0, through an AND gate (D = hold AND Q).
   The select inputs of the 1 bits must come from one term, which in
   release 1.5's layout is one AND gate with a copy and a buffer. The
   change stops on any other structure.
2. A spare NOR gate takes the old D net of the read register of bit 0
   (``u_ring.read_data[0]``) and the select term, and a spare inverter of
   the same set drives the register's D input from the NOR gate. Bit 0
   then reads 1 at the ID and as before at every other address.
3. The taken inputs are freed from their tie nets. The wires of the six
   touched nets are destroyed: the old D net, the select term's copy, the
   two tie nets, and the new nets ``eco_id_revision_0_n`` and
   ``eco_id_revision_0``. The global routes are then updated for them and
   the six nets are routed in detail. Antennas are cured by the routing
   alone, since a diode would be an added cell.
4. The GDS is streamed and filled as release 1.5's flow does, and the
   parasitics are extracted as sign-off extracts them.

No cell is added, removed, moved or resized, and the decap and fill cells
stay where they are.

The set is chosen by the wire that the change adds. For each set the three
added wires are measured as Manhattan distances: from the driver of the old
D net and from the nearest copy of the select term to the set's NOR gate,
and from the set's inverter to the register. The set with the least sum is taken, and the change
stops if one of its wires is longer than the reach of 610 µm
(section 10.6).

The change is checked as listed below. ``make eco`` runs every check on
the change, and a check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it holds
   * - Sign-off
     - The change's own configuration, with the same locked limits. Its
       frozen table starts from the rebuilt final DEF of release 1.5 and
       keeps the netlist, the base layers, the placement, the pins and
       their order, the outline, the ports and the clock tree, and holds
       TopVia1 and TopMetal1. It excepts the two spare cells and the
       rewired register. Its goals allow no cell added, removed, moved or
       resized, and it reports the number of rerouted nets.
   * - Equivalence
     - The change's netlist against the patched RTL. Against the RTL of
       release 1.5 the same check failed at ``ring_out_data[0]`` in run
       eco_trial.
   * - Testbench on the netlist
     - The twelve runs of section 12.1 on the change's netlist with the
       kit's cell models. The patched testbench must pass, and the
       testbench of release 1.5 must fail on ID reads alone. On the netlist
       of release 1.5 both verdicts must refuse.
   * - GDS comparison
     - The change's GDS against that of release 1.5, layer by layer.
       Shapes may differ on Metal1 to Metal5 and Via1 to Via4 alone, so
       nothing below Metal1 (Cont included) and nothing on TopVia1 and
       TopMetal1 changes, and no cell is placed, removed or altered. A
       second comparison moves one Activ fill shape in a copy of the
       change's GDS and must fail on it.
   * - Paths into the changed register
     - Setup and hold into ``u_ring.read_data[0]`` on both layouts, in
       each mode at each corner, each timed in a session of its own on the
       layout's own extraction
   * - Spare cells
     - The spare cell check with the cells taken into use. The taken cells
       must be spare cells of the placement report, unmoved, off the tie
       nets and loaded, and every other spare cell must stay as
       section 10.6 requires.
   * - Measurements
     - Those that a layout without stages of its own can take: clock slew
       at every pin of the tree, the TopMetal2 check, the decap report, the
       scan shift simulation, the four-state reset simulation, spare cells,
       power and the clock network by branch. The RC correlation, the
       stage margins, the hold margins and the spread between the stages
       and sign-off measure release 1.5's stages and are not repeated.

The change takes two of the 252 spare logic cells, a NOR gate and an
inverter of one set. That set keeps the other ten of its logic cells, and
the other sets stay whole. The figures of release run release_1_6b are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Figure
     - Value
   * - Final DEF of the rebuilt release 1.5 (SHA-256, first 16 digits)
     - 0e9544ca32d8adc7
   * - ID select term, its nets
     - the AND gate of ``_03297_``, with the buffered copy ``net5290``
   * - Set taken, and the places of its NOR gate and inverter
     - spare_08, NOR gate at (938.88, 260.82) µm and inverter at (949.92, 260.82) µm
   * - Added wires from the old D driver, from the select term and to the
       register
     - 165.7, 45.9 and 178.4 µm
   * - Sets left whole
     - 20 of 21
   * - Cells added, removed, moved and resized
     - 0, 0, 0 and 0
   * - Nets rerouted
     - 6
   * - Routing violations and antenna violations after the route
     - 0 and 0
   * - Layers that differ in the GDS
     - Metal1 to Metal5, Via1 to Via4, and the fill of Metal2 to Metal5
   * - Sign-off verdict of the change
     - SIGNOFF OPEN, drc open on TM2.c alone
   * - Equivalence against the patched RTL
     - equivalent
   * - Testbench runs on the change's netlist, patched and release 1.5
       testbench
     - patched 12 of 12 pass, release 1.5's 12 of 12 fail on ID reads alone
   * - Worst setup and hold slack into ``u_ring.read_data[0]``, release 1.5
       and release 1.6
     - +32.260 and +0.257 ns, +31.564 and +0.420 ns
   * - Final DEF and filled GDS of release 1.6 (SHA-256, first 16 digits)
     - a4f9b09740116580, 99e68ab8b326e36d

Release 1.7 is a new layout on all layers, and its ID reads 0x5FDEC110
(all-layer revision 1, metal revision 0). Releases 1.8 to 1.11 are again
new layouts on all layers, with all-layer revisions 2 to 5, and the ID of
release 1.11 reads 0x5FDEC150. Later metal-only changes are made on the
layout of the current release, and each raises the metal revision by one,
so the first on release 1.11 reads 0x5FDEC151. Such a change sets its
revision in the steps below.

1. Its patch in ``eco/`` sets the metal revision in the RTL. The patch is
   applied to a copy of the RTL, as those of release 1.6 are, so the
   sources of the release stay as they are. The testbenches are not
   patched, because they take bits 7:0 of the ID from the run, as
   described below.
2. The metal change stage of the flow (*sfdec layout flow and technology
   set-up*, section 18) starts from the release's routed database, rebuilt
   by the flow, whose final DEF must carry the SHA-256 that ``eco/`` names
   for the release.
3. The stage takes the release's byte and the change's, and stops unless
   the release layout's revision cells give the release's byte. For every
   bit that differs between the two bytes, it moves the bit's net from the
   output of one of the bit's revision cells to the output of the other.
   The net keeps its name and its load in the read path, and the cell that
   drove it takes the other cell's net without loads, so that neither cell
   is left without a connection. Every change starts from the release
   layout, so the first change on release 1.11 (0x50 to 0x51) moves bit 0
   from its ``sg13g2_tielo`` to its ``sg13g2_tiehi``, and a change to
   metal revision 2 (0x50 to 0x52) moves bit 1 alone.
4. The wires of each moved bit's net are destroyed, and the net is routed
   again in detail on Metal1 to Metal5. Antennas are cured by the routing
   alone.
5. The GDS is streamed and filled, and the parasitics are extracted, as
   for the release.

No spare cell is taken, and no cell is added, removed, moved or resized.
The change touches the outputs of the two revision cells of each moved bit,
the bit's net, and the metal and via layers along that net. A
change that also corrects the logic takes spare cells for that part, as in
release 1.6.

Since release 1.8 the testbenches hold bits 31:8 of the ID (0x5FDEC1)
themselves and take the expected bits 7:0 from the plusarg
``+id_revision=HH`` of each run, as two hex digits. The plusarg has no
default, so a run without it, or with a value that is not two hex digits,
fails at its start with ``BENCH FAIL``. A run with another byte than the
design's fails at its first ID read. The byte is set once for the release
and once for the metal change, as listed below. The project's make targets
pass the release's byte to every run of the two testbenches, and the design
description carries it in each of its twelve bench runs, from which the
sign-off command runs the testbench on the RTL and the netlists, coverage
and mutants. ``make design-check`` fails where those runs differ from the
project's runs with the release's byte. The change's design description is
written from the release's with the change's byte in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Setting
     - File
     - Release 1.11
   * - ``ID_REVISION``, the release's bits 7:0
     - ``release.mk``
     - 50
   * - ``ECO_ID_REVISION``, the change's bits 7:0
     - ``tools/eco.mk``
     - 51

The revision part of the change is checked as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it holds
   * - Sign-off
     - The change's own configuration, with the same locked limits. Its
       frozen table starts from the final DEF of the release and keeps the
       netlist, the base layers, the placement, the pins and their order,
       the outline, the ports and the clock tree. It excepts, for each
       moved bit, the read-path cell whose input the bit's net reaches,
       since the comparison counts a cell by the drivers of its inputs. Its
       goals allow no cell added, removed, moved or resized.
   * - Excepted cells
     - Found by a query of the release's final database in every run of
       the change (``make eco-except``), since synthesis names them anew in
       every build, and written with their reason to a fragment that the
       configuration includes. The fragment names the SHA-256 of the final
       DEF that it was found on. The query stops where that digest differs
       from the one that ``eco/`` names, where the revision cells do not
       give the release's byte, or where a moved bit's net does not reach
       the read-path cell of the placement report.
   * - Testbench on the netlist
     - The twelve runs of section 12.1 on the change's netlist with the
       kit's cell models. With the change's byte every run must pass, and
       with the release's byte every run must fail on ID reads alone. On
       the release's netlist both verdicts must refuse.
   * - GDS comparison
     - The change's GDS against that of the release, layer by layer.
       Shapes may differ on the metal and via layers alone (Metal1 to
       Metal5 and Via1 to Via4, with their fill), and no cell is placed,
       removed or altered.
   * - Spare cells
     - The spare cell check of section 10.6. The revision part takes no
       spare cell.

The first such change, metal revision 1 on release 1.7, was tried and not
released (*sfdec release 1.7*, section 9): one net rerouted with 9 µm of
added wire, no cell added, removed, moved or resized, only Metal1 to
Metal3, Via1, Via2 and Metal2 fill changed in the GDS, and the change's
netlist equal to the patched RTL. On release 1.7's final database (run
release_1_7b) the query of the excepted cells gives ``_25601_`` for bit 0,
the cell that the configuration of that trial named by hand.

11 Timing budgets
=================

Setup is closed at the slow corner (1.08 V, 125 °C) with 5% OCV and 260 ps
of setup uncertainty, and hold at both the slow and the fast corner with
50 ps. Since release 1.8 both modes hold every data transition to 0.35 ns,
beside the clock path limit of 0.205 ns: up to 0.35 ns of output slew the
layout tool's delay calculation and sign-off's agree (an output slew more
than 2 ps apart on 0.1 to 0.2 % of arcs on release 1.7's layout, and on
2.8 to 11 % from 0.35 to 0.50 ns), so that every stage's timing can stand
within 0.005 ns of sign-off, and a long net's estimate error costs little
delay. Nets held constant by case analysis are outside the limit. The
binding paths and their budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Budget
   * - Bank ``A_CLK`` to read register
     - The slow-corner access of 6.55 ns, times 1.05 for OCV, with the
       uncertainty and the read register's setup leaves about 1.2 ns for
       wire and clock skew
   * - Command register to bank inputs
     - SRAM setup up to 0.85 ns. SRAM input hold of 0.42 ns at the fast
       corner and 0.94 ns at the slow corner, met with delay cells in the
       bank port.
   * - Requester to hub to command register
     - Two long wires, arbitration and a 5:1 mux in one cycle (about 4 ns
       spare over 2.2 mm, estimate)
   * - Read register to hub to requester
     - Two long wires and an 8:1 mux in one cycle
   * - Key-equation iteration
     - One GF(256) multiply and one XOR level (about 3.5 ns spare,
       estimate)
   * - Viterbi link inputs
     - Registered at the pins, 8.70 − 3.5 − 0.26 = 4.94 ns inside
   * - Stream outputs
     - Registered at the pins, 8.70 − 3.9 − 0.26 = 4.54 ns inside
   * - Ring ports
     - 40 − 20 − 0.26 = 19.74 ns inside

The port budgets and the assumed drivers and loads are listed in *sfdec
integration notes*, section 4.

Long paths are fixed in the RTL until placed timing at the slow corner,
with scan flip-flops, clock gates, OCV and uncertainty included, comes
within about 5% of the period. The RTL is frozen after the first full
pass, once every path that still fails can be closed by the flow within the
recorded stage margins. Each stage's margin (placement, clock tree and
global route, each against sign-off) is recorded and is at most 0.87 ns,
10% of the period.

12 Verification
===============

12.1 Reference model and testbench
----------------------------------

A reference model in Python turns an input stream and a configuration into
the expected output stream and status, including lock, uncorrectable
codewords and refused applies. The self-checking top-level testbench is
written from this specification and *sfdec interface* by an engineer other
than the RTL's author. It generates encoded superframes, injects errors and
erasures, drives the ring, and checks the stream and the registers against
the model.

Every run starts with both resets together at their minimum length from a
random start state, checks the registers' reset values, and tests the ring
node with forwarded, served and cut packets and with writes to read-only
and unmapped addresses. Throughout a run the bench checks the ports in and
after each reset, the AXI4-Stream rules, every stream beat against the
model, and every ring byte two ``ring_clk`` cycles after it arrived.
Whenever the link and the stream are idle, it reads STATUS and the four
counters and compares them with the model. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - Sustained traffic on eight subchannels of sizes 24, 2, 8, 16, 6, 4,
       7 and 5 (Σs = 72), three superframes each with light correctable
       faults. The last superframes of sizes 24 and 2 start after the
       stream has drained. Prints the figures below and gives the activity
       for power.
   * - sizes
     - Sizes 1, 8, 16 and 24 side by side, their bytes interleaved at
       random within each CIF, with random and burst back-pressure on the
       stream
   * - full_load
     - Subchannels of sizes 24 and 2 with 2e + f = 10 in every codeword,
       errors and erasures mixed. Prints the figures below with the prefix
       ``full_load_``, held to the same limits.
   * - conflicts
     - Sizes 24, 16 and four of 8, the multiples of the bank count, in
       adjacent regions that all start on the same bank, with interleaved
       bytes and back-pressure
   * - padding
     - A subchannel enabled with no traffic, empty frames, a header whose
       Fire code matches with byte 5 erased, one with bytes 3 and 4 zero,
       an all-zero frame and a padded short frame. No lock before the true
       boundary, then lock and decode at it.
   * - applies
     - Each refuse reason from reset, then applies during decode and during
       readout: a region over an owned one refused, a size change and a
       disable deferred until readout ends, the freed region taken by
       another subchannel, and a change of the miss count alone
   * - resets
     - Ring reset alone, core reset alone and both together in mid-traffic,
       with an ID read and a link byte waiting for the first cycle after
       each reset ends. Ring access during a long core reset, in which an
       apply waits for its end and a second request is ignored. A ring
       reset inside an apply decision, at eight points across the release
       of a held readout.
   * - reset_sweep
     - Core, ring and both resets at the minimum length, started in each of
       112 ``clk`` cycles after an apply request and after a dropped byte,
       across a configuration and a status transfer. Checks the apply
       result, that a stale count never follows a fresh one, and the next
       apply.
   * - uncorrectable
     - Codewords beyond 2e + f ≤ 10 and with more than 10 erasures on sizes
       3 and 12, with back-pressure on the stream. Checks the mark in
       ``m_axis_tuser[3]`` and the counters.
   * - frames
     - Bytes before the first strobe, a short and a long frame, a frame
       left empty in its CIF, and bytes for a disabled subchannel
   * - vectors
     - The reference model's vectors (``tests/cases``): its configuration
       and link bytes in, every stream beat compared with its output, and
       the bench's own model compared with the vectors
   * - lock_loss
     - A header byte corrected in lock, failing headers until the third in
       a row drops the lock (miss count 3), lock regained, and a miss count
       of 0 acting as 1

A second testbench, written from this specification apart from the RTL
units, puts uncorrectable codewords into every subchannel and checks the
uncorrectable mark, bit 3 of ``m_axis_tuser``, on every beat, and the stream
and counters besides. Most of its marked superframes carry a single
uncorrectable codeword, at positions and times spread so that each lane
decodes a lone bad codeword of each subchannel. It counts for the coverage
and mutant runs, where it catches the mutant that holds one lane's part of
one subchannel's ``done_failed`` at 0, which the first testbench leaves
since it marks codewords uncorrectable on subchannels 0 and 1 alone. A
third testbench decides an apply that changes a locked subchannel close to
the completion of its fifth frame, with the search busy or idle, and sweeps
the offset between the CONTROL write and the last byte across the decision.
At the ports it checks that the change is deferred or the apply refused as
busy up to the byte's write, and that at most the three cycles between the
byte and its write lose the superframe (*sfdec interface*, sections 4.2,
6.2 and 7.4). Both count for the coverage and mutant runs, and a release
run of the sign-off counts the first testbench alone.

The workload run prints two figures, which are held to the limits below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Meaning
     - Limit
   * - ``correction_cycles``
     - Cycles from acceptance of the last byte of a 24-codeword superframe
       to its first output beat, with ``m_axis_tready`` high and no other
       superframe queued, ``LANES`` = 2
     - ≤ 2,000
   * - ``codeword_cycles``
     - Mean interval of a lane between codewords
     - ≤ 128

12.2 Protocol models
--------------------

Two small Murphi models of the protocol are checked with ``make model``,
outside CI. The first covers
the messages of slot ownership between the writer, the search, the
scheduler, the lanes, the reader and the registers, and treats a message
that a state does not expect as an error. The second covers the bank
pipeline cycle by cycle with the grant mask, the priority and the edges E0
to E4 of section 6.2. Both run at the smallest size at which requests
collide and check ownership, data, order and deadlock.

12.3 Project scripts
--------------------

The targets that the sign-off command does not measure are measured by the
project's own scripts. These cover utilization and outline, the keep-out,
pin sides, bank orientation, scan chain balance, a scan shift simulation
through every chain, a four-state reset simulation, RC correlation (routed
nets over 100 µm, stage-estimated against extracted wire delay, median
within ±5% and 95th percentile within ±15%), stage margins and the
TopMetal2 spacing rule of *sfdec integration notes*, section 6.

13 Protocol model results
=========================

13.1 Decisions
--------------

The points below were decided in writing the protocol and are what the
models check.

* The hub masks a requester in the cycle after granting it, so a held
  request is never granted twice.
* Within a lane, stage D's requests go ahead of stage A's reads, so stage D
  finishes within the next codeword's stage C.
* The writer waits while its frame event for a subchannel has not been taken
  by the search (``frame_done_ready``). The search keeps one pending event
  per subchannel, and a short frame can complete while the search tests
  the frames of seven other subchannels padded at the same strobe.
* A subchannel owns its superframe from the completion of the fifth frame,
  which is the grant of its last write. ``sf_owned`` is set from the next
  cycle, first by ``sf_formed`` of the search, while the fifth frame's
  event waits at the writer or in ``pending`` or the start is in the start
  register, and then by the scheduler's ``own_valid``. The busy check, the
  switch or deferral and the release of a deferred change read it.
* The configuration registers decide a restart from ``sf_owned`` in one cycle
  and drive ``cfg_restart`` in the next. A superframe start in that next
  cycle comes from an event taken in the decision cycle, which
  ``sf_formed`` covers, so a restart never meets a start or a queued
  superframe.
* A superframe start is always accepted (``sf_start_ready`` is high),
  because a subchannel can never complete a second superframe while it
  owns one. The writer's view of ownership therefore covers every
  superframe that the search has handed over.
* A subchannel is restarted (``cfg_restart``) only in a cycle in which it
  owns no superframe, queued ones included. The restart clears everything
  held for the subchannel, the frame event waiting at the writer included,
  and takes priority over any other event for it in that cycle.
* A changed subchannel that owns a superframe defers its change until the
  readout of that superframe ends. A later accepted apply replaces the
  deferred value.

13.2 Findings
-------------

The slot model holds two subchannels (sizes 2 and 1), six slots, the
writer's one frame event register and the search's pending event per
subchannel, two lanes, a miss limit of two and restarts at any moment, and
explores 2,094,505 states. The pipeline model holds two lanes and the
reader on two banks of one word each, one rule per clock edge from E0 to
E4, and explores 1,065,600 states. Neither leaves anything out to meet the
five-minute limit. Frame contents, Fire results and check results are free
choices, and a lane holds one job at a time.

The findings and what followed from them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Outcome
   * - The writer can reach slot p of a superframe before the scheduler
       accepts its start.
     - The scheduler always accepts a start, so the writer's ownership
       view covers the superframe from the cycle it is handed over.
   * - With two superframes held, the order of their readout follows the
       order in which the search hands them over.
     - The order between subchannels is free (see the interface
       specification). Within a subchannel superframes leave in order.
   * - The frame event has no handshake, and a second event of one
       subchannel could overwrite the first.
     - ``frame_done_ready`` added, the writer waits.
   * - An apply that reads the scheduler's ownership alone restarts a
       subchannel whose fifth frame is complete but not yet handed over,
       and the superframe is lost.
     - The decision reads ``sf_formed`` as well.
   * - A restart clears the search's pending event but not the frame event
       held at the writer behind it. The held event enters ``pending`` in
       the next cycle with its old slot, the search tests that slot at the
       new values, and the subchannel can lock on a frame that it never
       received under them.
     - The writer drops a held event whose subchannel is restarted.
   * - Two lanes alternating on one bank hold the reader off without limit.
     - The reader goes ahead of the lanes after three lost cycles.
   * - The grant mask prevents a second grant of a held request, and a write
       granted before a read of the same word is seen by the read.
     - Confirmed, no change.

14 RTL freeze
=============

The RTL was frozen at commit 815531c, after the first full passes had
closed setup at sign-off with every stage inside its recorded margin. The
frozen design is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Lanes (``LANES``)
     - 2
   * - Cells after synthesis
     - 36,906 (34,587 without buffers and tie cells); 28,716 (27,352)
       since release 1.3, whose synthesis gates load enables
       (section 8.5)
   * - Spare cells, added at placement
     - 276 logic cells and 115 tie cells in 23 sets in release 1.4, 252
       and 105 in 21 sets since release 1.5 (section 10.6)
   * - Revision cells of the ID
     - 8 ``sg13g2_tiehi`` and 8 ``sg13g2_tielo`` since release 1.7
       (section 10.6)
   * - Die
     - 1,942.08 × 1,387.26 µm
   * - Core
     - 1,932.48 × 1,379.70 µm

From then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.
