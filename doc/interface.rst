.. ============================================================================
.. interface.rst : sfdec ports, registers and ordering rules
.. ============================================================================

=================
sfdec interface
=================

1 Ports
=======

The block has a Viterbi link on the west edge, a corrected stream on the
east edge, and the register ring and the test ports on the south edge. The
block stops the clock of each unit that has no work and starts it again in
time for the next byte, request or transfer, so no port's timing depends on
whether the block was at rest. The ports are listed below. A reset value is the value while the logic behind
the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 17 6 5 9 9 40 14

   * - Port
     - Dir
     - Width
     - Clock
     - Mode
     - Description
     - Reset value
   * - ``clk``
     - in
     - 1
     -
     - both
     - Core clock, 8.70 ns in func and 40 ns in shift
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - both
     - Core reset, active low, asserted asynchronously and released
       through a two-flop synchronizer (bypassed in shift)
     -
   * - ``vit_valid``
     - in
     - 1
     - ``clk``
     - func
     - A byte is presented
     -
   * - ``vit_data``
     - in
     - 8
     - ``clk``
     - func
     - The byte
     -
   * - ``vit_erasure``
     - in
     - 1
     - ``clk``
     - func
     - 1 marks the byte as erased (Viterbi reliability metric)
     -
   * - ``vit_subch``
     - in
     - 3
     - ``clk``
     - func
     - Subchannel of the byte, 0 to 7
     -
   * - ``vit_cif``
     - in
     - 1
     - ``clk``
     - func
     - 1 marks the first byte of a CIF
     -
   * - ``vit_ready``
     - out
     - 1
     - ``clk``
     - func
     - The writer can take a byte. Driven from a flip-flop.
     - 0
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - func
     - A beat is presented
     - 0
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - func
     - Four superframe bytes, lowest byte first
     - 0
   * - ``m_axis_tkeep``
     - out
     - 4
     - ``clk``
     - func
     - Valid bytes of the beat
     - 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - func
     - Last beat of a superframe
     - 0
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk``
     - func
     - Bits 2:0 subchannel, bit 3 uncorrectable codeword in the superframe
     - 0
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - func
     - The sink takes the beat
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - func
     - Ring clock, 40 ns, asynchronous to ``clk``. Unused in shift.
     -
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - both
     - Ring reset, active low, asserted asynchronously and released
       through a two-flop synchronizer (bypassed in shift)
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - func
     - A ring byte is presented
     -
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - func
     - The byte is a packet header
     -
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - func
     - Ring byte
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - func
     - A ring byte is sent
     - 0
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - func
     - The byte is a packet header
     - 0
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - func
     - Ring byte
     - 0
   * - ``test_mode``
     - in
     - 1
     -
     - both
     - 0 in func, 1 in shift. Static within a mode.
     -
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - both
     - 0 in func, 1 in shift
     -
   * - ``scan_in``
     - in
     - 6
     - ``clk``
     - shift
     - Scan chain inputs
     -
   * - ``scan_out``
     - out
     - 6
     - ``clk``
     - shift
     - Scan chain outputs. They carry no function in func.
     - not specified

Every functional transfer takes place at a rising edge of its clock at
which both the valid and the ready signal are high. The Viterbi link and
the stream have ready signals. The ring has none, because every node takes
a byte in every cycle.

2 Register ring
===============

2.1 Packets
-----------

A packet is six bytes long. The header byte is marked by ``first`` = 1 and
the other bytes by ``first`` = 0. Bytes of one packet may be separated by
idle cycles. The bytes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Header. Bit 7 is write (1) or read (0), bit 6 is served, bits 5:0
       are the hop count.
   * - 1
     - Register address
   * - 2
     - Data bits 31:24
   * - 3
     - Data bits 23:16
   * - 4
     - Data bits 15:8
   * - 5
     - Data bits 7:0

2.2 Node
--------

The node forwards every byte it receives exactly two ``ring_clk`` cycles
later, with ``valid`` and ``first`` as received. The bytes are changed only
as listed below. In a cycle with ``ring_in_valid`` low, ``ring_in_first``
and ``ring_in_data`` are forwarded in the same way while ``ring_out_valid``
is low two cycles later. Such a byte is never served, and with ``first`` = 1
its hop count or served bit is changed as in a header. An idle cycle with
``first`` = 1 does not cut a served packet short.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Packet at the node
     - Action
   * - Header with served = 1
     - The packet passes unchanged
   * - Header with served = 0 and hop count other than 0
     - The header is forwarded with the hop count less one, and the
       packet is otherwise unchanged
   * - Header with served = 0 and hop count 0
     - The node serves the packet and forwards the header with served = 1
   * - Served write
     - The register is written when the last data byte arrives. The data
       bytes pass unchanged.
   * - Served read
     - The register is sampled when the address byte arrives, and the four
       data bytes are replaced by its value on the way out
   * - Served packet cut short by a new header
     - The packet is dropped from service and nothing is written. Every
       byte is still forwarded, and bytes already sent stay as sent.

A packet that returns to the master with served = 0 had a hop count beyond
the last node.

3 Registers
===========

3.1 Register map
----------------

The registers are 32 bits wide and addressed by the address byte. The map
is given below. The reset values are those after a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x5FDEC150 (release 1.11)
     - Bits 31:8 constant 0x5FDEC1, bits 7:4 all-layer revision, bits 3:0
       metal revision. See below.
   * - 0x01
     - CONTROL
     - R/W
     - 0
     - Bit 0 APPLY. Writing 1 starts an apply. Reads 1 while the apply is
       in flight, until its result has arrived. A write of 1 while it is
       in flight is ignored, and a write of 0 has no effect.
   * - 0x02
     - LOCK_MISSES
     - R/W
     - 3
     - Bits 3:0, failed corrected headers in a row that drop a lock.
       0 acts as 1.
   * - 0x03
     - STATUS
     - R
     - 0
     - See below
   * - 0x04
     - DROPPED
     - R
     - 0
     - Bits 15:0, bytes dropped
   * - 0x05
     - CORRECTED
     - R
     - 0
     - Bits 15:0, corrected codewords with at least one located position
   * - 0x06
     - UNCORRECTABLE
     - R
     - 0
     - Bits 15:0, codewords left as received
   * - 0x07
     - SUPERFRAMES
     - R
     - 0
     - Bits 15:0, superframes whose last beat was accepted
   * - 0x10 + c
     - SUBCH0 to SUBCH7
     - R/W
     - 0
     - Configuration of subchannel c. Bit 0 ENABLE, bits 12:8 SIZE
       (s), bits 24:16 BASE (word address / 8).

The ID names the design and its layout. Bits 7:4 give the revision of the
layout on all layers, and bits 3:0 the metal-only changes made on that
layout. Since release 1.7 a new layout on all layers raises bits 7:4 by one
and clears bits 3:0, and a metal-only change raises bits 3:0 by one.
Software reads both fields to tell the releases apart. The ID fields are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - 31:8
     - DESIGN
     - 0x5FDEC1 in every release
   * - 7:4
     - ALL_LAYER_REVISION
     - Revision of the layout on all layers, 0x5 in release 1.11
   * - 3:0
     - METAL_REVISION
     - Metal-only changes made on that layout, 0x0 in release 1.11

Up to release 1.6 bits 7:0 formed one field, the layout revision, which
counted the metal-only changes. Release 1.6 is a metal-only change of
release 1.5, and its layout revision of 0x01 reads as all-layer revision 0
with metal revision 1 under the split of release 1.7. The IDs of the
releases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Release
     - Bits 7:4
     - Bits 3:0
     - ID
   * - 1.0 to 1.5
     - 0x0
     - 0x0
     - 0x5FDEC100
   * - 1.6 (metal-only change of 1.5)
     - 0x0
     - 0x1
     - 0x5FDEC101
   * - 1.7 (new layout on all layers)
     - 0x1
     - 0x0
     - 0x5FDEC110
   * - First metal-only change of 1.7 (tried, not released)
     - 0x1
     - 0x1
     - 0x5FDEC111
   * - 1.8 (new layout on all layers)
     - 0x2
     - 0x0
     - 0x5FDEC120
   * - First metal-only change of 1.8 (tried, not released)
     - 0x2
     - 0x1
     - 0x5FDEC121
   * - 1.9 (new layout on all layers)
     - 0x3
     - 0x0
     - 0x5FDEC130
   * - First metal-only change of 1.9 (tried, not released)
     - 0x3
     - 0x1
     - 0x5FDEC131
   * - 1.10 (new layout on all layers)
     - 0x4
     - 0x0
     - 0x5FDEC140
   * - First metal-only change of 1.10 (tried, not released)
     - 0x4
     - 0x1
     - 0x5FDEC141
   * - 1.11 (new layout on all layers)
     - 0x5
     - 0x0
     - 0x5FDEC150
   * - First metal-only change of 1.11
     - 0x5
     - 0x1
     - 0x5FDEC151

The STATUS fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - 0
     - CONFIGURED
     - The core has accepted an apply since its last reset
   * - 1
     - APPLY_BUSY
     - Same as CONTROL bit 0
   * - 2
     - LAST_REFUSED
     - The last apply was refused
   * - 3
     - LAST_ACCEPTED
     - The last apply was accepted
   * - 6:4
     - REFUSE_REASON
     - Reason of the last apply's refusal (section 6.2), 0 when it was
       accepted
   * - 15:8
     - LOCK
     - Bit c is 1 while subchannel c is locked
   * - 23:16
     - DEFERRED
     - Bit c is 1 while subchannel c has a deferred change

Unmapped addresses read 0. Writes to unmapped addresses and to read-only
registers are ignored. All other bits read 0.

3.2 Copies and snapshots
------------------------

SUBCH0 to SUBCH7 and LOCK_MISSES are copies on the ring side. Writing them
changes nothing in the core until the next apply. CONFIGURED, LOCK,
DEFERRED and the four counters are the latest snapshot sent by the core,
which sends snapshots continuously, so a value can lag the core by up to
two snapshot transfers. A transfer takes less than 10 ``ring_clk`` cycles
and 9 ``clk`` cycles, which is under 480 ns or 55 ``clk`` cycles at the
periods of *sfdec specification*, section 8.1. APPLY_BUSY, LAST_REFUSED,
LAST_ACCEPTED and REFUSE_REASON are kept on the ring side. They hold the
previous apply's result until the result of the apply in flight arrives.
The counters wrap at 2^16 and are cleared only by a core reset.

4 Viterbi link
==============

4.1 Transfers
-------------

A byte is transferred at a rising ``clk`` edge at which ``vit_valid`` and
``vit_ready`` are both high. While ``vit_valid`` is high and ``vit_ready``
is low, the source must hold the byte and its tags. ``vit_ready`` comes
from a flip-flop and does not depend on the inputs of the same cycle. The
writer issues at most one bank write every two cycles, so the link carries
at most one byte every two cycles on average. The writer also holds
``vit_ready`` low while it pads frames at a CIF strobe and while the slot
that it must write next is owned by decode or readout (section 7.3).

4.2 Frames
----------

Every enabled subchannel receives one logical frame of 24·s bytes per CIF,
stored in arrival order as frame bytes 0 to 24·s − 1. A byte with
``vit_cif`` = 1 starts a CIF and is handled in the order below.

1. Every enabled subchannel whose frame was started and is not complete is
   completed with erased zero bytes (data 0x00, erasure flag set), lowest
   subchannel first. This includes a subchannel that received no byte in
   the CIF, whose frame is padded in full.
2. Every enabled subchannel starts a new frame in its next slot. The slots
   of a subchannel are used in the order 0 to 5 and then 0 again.
3. The byte itself is the first byte of the new CIF.

A frame is complete when its last byte, received or padding, is written.
With the bank free, the write of a received byte is granted three cycles
after the cycle in which the byte is transferred.
The erasure flag of each received byte is stored with it and is cleared
only by a correction.

4.3 Dropped bytes
-----------------

Bytes are accepted but not stored in the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Counted in DROPPED
   * - Byte for an enabled subchannel before its first CIF strobe after a
       core reset or after its restart
     - Yes
   * - Byte beyond 24·s in one CIF
     - Yes
   * - Byte for a disabled subchannel
     - No

5 Corrected stream
==================

Each superframe is sent as the 110·s data bytes of its codewords,
superframe bytes 0 to 110·s − 1 in order, with the erasure flags left out.
The beat format is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Content
   * - ``m_axis_tdata``
     - Superframe byte n in bits 8·(n mod 4) + 7 to 8·(n mod 4)
   * - ``m_axis_tkeep``
     - 0xF on every beat except the last beat of a superframe, which has
       0x3 when 110·s mod 4 = 2 (odd s). Bytes with their keep bit low carry
       no data and their value is not specified.
   * - ``m_axis_tlast``
     - 1 on the last beat of a superframe
   * - ``m_axis_tuser``
     - Bits 2:0 are the subchannel. Bit 3 is 1 when the superframe has at
       least one uncorrectable codeword. Both are the same on every beat of
       a superframe.

A superframe takes 110·s / 4 beats, rounded up. Superframes are sent
whole, one after another and never interleaved. Once ``m_axis_tvalid`` is
high, the beat is held unchanged until ``m_axis_tready`` is high, except
when a core reset ends the superframe (section 8). The bytes of an
uncorrectable codeword are sent as received, and padding is sent as 0x00.
Superframes of one subchannel are sent in the order in which they were
formed. The order between superframes of different subchannels is free,
so the testbench compares the stream per subchannel.

6 Configuration and apply
=========================

6.1 Apply
---------

The master writes SUBCH0 to SUBCH7 and LOCK_MISSES, writes 1 to CONTROL
and then reads CONTROL or STATUS until APPLY_BUSY is 0. When the CONTROL
write is served, the ring side latches the eight SUBCH values and
LOCK_MISSES into one bundle and sends it to the core. Register writes made
while the apply is in flight do not change that apply. The core checks the
bundle as a whole and returns accepted or refused with a reason, which
sets LAST_ACCEPTED, LAST_REFUSED and REFUSE_REASON.

6.2 Refusal
-----------

A region is the words B to B + 48·s − 1. An apply is refused, and nothing
in the core changes, when one of the conditions below holds for an enabled
subchannel of the new configuration. If several hold, the lowest reason is
reported.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Reason
     - Name
     - Condition
   * - 1
     - size
     - s is outside 1 to 24
   * - 2
     - range
     - B + 48·s > 4,096
   * - 3
     - overlap
     - Its new region overlaps the new region of another enabled
       subchannel
   * - 4
     - busy
     - Its new region overlaps the applied region of a different
       subchannel that owns a superframe

A subchannel owns a superframe from the completion of the superframe's
fifth frame until its last beat is accepted, whether the superframe is
queued, in decode, in the header check or in readout. A subchannel owns at
most one superframe at a time.

6.3 Acceptance
--------------

An accepted apply sets CONFIGURED, and the miss count takes effect at
once. A subchannel whose count of failed headers already reaches the new
LOCK_MISSES drops its lock at its next failed corrected header, not at the
apply. A subchannel whose enable, size or base differs from its applied
value is changed. A changed subchannel that owns no superframe switches to
its new values in the same cycle. A changed subchannel that owns a
superframe is deferred. Its DEFERRED bit is set, it goes on with its old
values, and it switches in the first cycle in which it owns no superframe.
A change that overlaps the subchannel's own owned region is deferred in
the same way, not refused. A later accepted apply replaces a deferred
value, and one that gives the subchannel its applied values cancels the
deferred change. A subchannel that is not changed keeps its lock, slots
and miss count.

A switch restarts the subchannel. Everything held for it in every unit is
cleared, which includes its write position, slot, lock, miss count and any
pending request or frame event. Its bytes are then dropped until its first
CIF strobe, so it locks only on a frame received at its new values. The
restart takes priority over every other event of that subchannel in the
same cycle. A byte for it accepted in that cycle is dropped, and counted if
the subchannel is enabled under its new values. A CIF strobe in that cycle
does not start a frame of that subchannel. A bank write issued for it
before the switch still completes at its old position and moves nothing
on. It leaves nothing at the ports, because the writer issues its writes in
order and every frame is written whole before it is tested or decoded.

7 Requests that meet
====================

7.1 Banks
---------

The writer, the search, the lanes and the reader share the banks through
the hub (*sfdec specification*, section 6). Where requests meet, the
outcome is as listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more requests for one bank in one cycle
     - The bank grants one, in the order writer, search, lanes, reader.
       Every other requester holds its request and is arbitrated again in
       the next cycle.
   * - The reader has lost three cycles in a row
     - Its request goes ahead of the lanes in the next cycle (still after
       the writer and the search).
   * - Two lanes on one bank in one cycle
     - The bank grants the lanes in turn. Of the lanes requesting, it
       picks the first one after the lane it granted last.
   * - Requests for different banks in one cycle
     - All are granted in that cycle
   * - A requester in the cycle after its grant
     - It is masked, so its held request is not granted again. It issues at
       most one request every two cycles.
   * - A write and a later read of one word
     - The read returns the written data, because a bank performs its
       commands in grant order
   * - A lane's write-backs and its own next reads
     - Stage D's read-backs and writes go first. They address a different
       column, so the data read by stage A is not affected.
   * - Two lanes on one word
     - Cannot occur, because the lanes work on different columns and a word
       holds bytes of one column only

The reader waits at most three cycles behind the lanes on one bank, and
the writer and the search each issue at most one request every two cycles,
so every requester is granted within a bounded number of cycles.

7.2 Write-back and readout
--------------------------

A lane reports a codeword done only after its last write-back has been
granted. The header check of a superframe starts only after all its
codewords are reported done, and the reader starts only after the check.
Every read of the search and the reader on a superframe is therefore
granted after every write-back to it, and the stream carries the corrected
data. A write-back and a read of the same word never compete for one
cycle.

7.3 Writer and owned slots
--------------------------

The writer never writes a slot that is owned by decode or readout. When the
next write of a subchannel, data or padding, would go to an owned slot, the
writer stops and holds ``vit_ready`` low. This stops the whole link, not
only that subchannel. The writer goes on once the last beat of the owning
superframe has been accepted. Because the sixth slot takes the next frame,
the stall occurs only when a superframe is still owned as its subchannel's
next frame but one starts, for example while ``m_axis_tready`` is held low
or when a testbench sends CIFs much faster than the broadcast does.

The search tests a frame only after the writer has reported it complete,
which is after its last write was granted, so it reads the stored bytes. A
slot is written again only six frames later.

7.4 Configuration and traffic
-----------------------------

The outcomes of an apply during traffic are listed below. They hold for
each subchannel separately.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Apply refused (section 6.2)
     - Nothing in the core changes, including the miss count. Traffic
       goes on.
   * - Subchannel not changed
     - Unaffected, including its lock and any superframe in flight
   * - Subchannel changed, owning no superframe
     - Switches at once. A frame it was writing is abandoned.
   * - Subchannel changed, owning a superframe
     - The superframe is decoded and sent with the old values, then the
       subchannel switches. Until the switch it runs on its old values. It
       keeps its lock and counts frames, a failed corrected header can
       drop the lock, and the search can lock again. The switch clears
       all of it, and frames formed meanwhile are abandoned.
   * - Switch in the cycle in which the subchannel's fifth frame completes
     - The switch takes priority. The superframe is neither decoded nor
       sent.
   * - CONTROL written with 1 while an apply is in flight
     - Ignored. The apply in flight is not affected.
   * - Register read while a snapshot arrives
     - The read returns the old or the new snapshot. Either is correct.

7.5 Lanes finishing together
----------------------------

Two lanes can finish codewords in the same cycle. Both are counted in
CORRECTED or UNCORRECTABLE.

8 Resets
========

8.1 Lengths
-----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The minimum lengths are listed below. Both
clocks must run during a reset. The reason for the lengths is given in
*sfdec specification*, section 8.2.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Reset
     - Minimum length
     - Released inside after
   * - ``rst_n``
     - 40 ``clk`` cycles (348 ns)
     - Two or three ``clk`` edges
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (320 ns)
     - Two or three ``ring_clk`` edges

No port accepts a transfer while the logic behind it is in reset.
``vit_ready`` and ``m_axis_tvalid`` are low from the assertion of
``rst_n`` until the core's synchronized reset is released. The ring node
ignores ``ring_in_*`` and keeps ``ring_out_valid`` low from the assertion
of ``ring_rst_n`` until the ring's synchronized reset is released.

8.2 Outcomes
------------

What each reset does is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Core reset alone
     - Ring reset alone
     - Both
   * - Core state
     - Cleared. The applied configuration is cleared (nothing enabled),
       and so are every lock, owned superframe and counter.
     - Kept. Decoding goes on with the applied configuration.
     - Cleared
   * - Ring-side registers
     - Kept. The ring serves packets as usual.
     - Cleared to their reset values
     - Cleared
   * - Viterbi link
     - ``vit_ready`` low. Afterwards bytes are accepted and dropped
       until an apply enables a subchannel.
     - Unaffected
     - As core reset
   * - Stream
     - ``m_axis_tvalid`` low. A superframe being sent ends without
       ``m_axis_tlast``.
     - Unaffected
     - As core reset
   * - Ring traffic
     - Unaffected
     - Bytes in the node and bytes arriving are lost, so a packet passing
       through is cut short
     - As ring reset
   * - Status
     - The first snapshot after the reset shows CONFIGURED = 0 and zero
       counters. Until then the last snapshot stays.
     - STATUS and the counters read 0 until the next snapshot arrives
     - As ring reset, then as core reset

8.3 Transfers between the clocks
--------------------------------

A reset of either domain returns its half of both handshakes to idle. The
other side waits for the request to fall or to rise again. Captures made
while the other side is in reset are discarded, so a transfer is committed
at most once. The cases of an apply are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Apply written during a core reset
     - The ring serves the packet and APPLY_BUSY is set. The core takes
       the apply after its reset ends, checks it against the cleared state
       and returns the result.
   * - Core reset while an apply is in flight, before the ring has
       committed the result
     - The core takes the apply again after its reset ends, checks it
       against the cleared state, applies it if accepted and returns that
       result
   * - Core reset after the ring has committed the result
     - The apply is complete. The reset then clears it, and CONFIGURED
       reads 0 after the next snapshot, so the master must apply again.
   * - Ring reset while an apply is in flight
     - APPLY_BUSY and the result are cleared. The core keeps the apply if
       it had committed the bundle, and otherwise nothing changes. A kept
       apply takes effect, but its result never reaches the ring, so only
       CONFIGURED and DEFERRED show it. The master should apply again.
   * - Either reset during a status transfer
     - The snapshot in flight is either discarded or taken after the reset
       ends. A complete snapshot arrives once both sides are out of reset,
       and no mix of two snapshots is committed.

After a ring reset the SUBCH and LOCK_MISSES copies are at their reset
values, so the master must write them again before it applies.

8.4 First cycle after a reset
-----------------------------

A byte presented on the Viterbi link in the first cycle after ``rst_n``
rises is held by the source, because ``vit_ready`` is still low, and is
accepted once ``vit_ready`` rises. Ring bytes arriving before the ring's
synchronized reset is released, two or three ``ring_clk`` edges after
``ring_rst_n`` rises, are ignored. A packet whose header is ignored is not
served, and its later bytes are forwarded as they arrive. The master
should start the first packet no earlier than the fourth ``ring_clk``
edge after the release.

8.5 Shift
---------

In shift the synchronizers are bypassed and ``rst_n`` and ``ring_rst_n``
act directly on the flip-flops. They must be held high while the chains
shift. The ring domain shifts on ``clk``, and ``scan_en`` holds every clock
gate open, those of the ring domain included, so every flip-flop shifts in
every cycle. After shift, both resets must be asserted before the block
returns to func.
