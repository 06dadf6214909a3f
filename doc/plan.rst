.. ---------------------------------------------------------------------------
.. plan.rst
.. Alnair-ROB specification, floorplan and clocking
.. ---------------------------------------------------------------------------

========================
Alnair-ROB Specification
========================

1. Design
=========

Alnair-ROB is the receive ordering block of one port of a 400GbE RoCEv2 NIC,
in ASAP7 at 1.1 GHz. The NIC carries two instances, one per port. Its
transport has no selective repeat, so a packet that arrives out of order is
written into a staging ring in host memory that belongs to its queue pair
(QP), at the slot given by its PSN. When the missing packet arrives, the run
of staged packets behind it is handed to the DMA copy engine, which copies
the run to its final placement.

Packets enter at the west edge as a 512-bit stream, and the parser sends a
header descriptor for each of them. The ICRC is checked at one beat per cycle
while the beats are written into the payload FIFO. Once a packet's verdict is
known, its header is accepted and passes through the slot grid, which reads
the QP's context and bitmap, classifies the packet, updates the state and
writes it back. Write commands and their payload leave at the east edge,
together with copy commands for drained runs and events for drops and
configuration replies. The 576-bit pass-through bus of the transmit path
crosses the block from north to south through two flop stages on its own
clock.

The block is implemented flat as one level, top module ``alnair_rob``, with
about 48,000 instances and 14 SRAM macros. It is signed off on the current
kit and again on the updated kit after an ECO (section 18). The ports and
registers are specified in the Alnair-ROB interface specification.

2. Sizes and Rates
==================

The main sizes of the block are listed below. Section 13 derives them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Quantity
     - Value
   * - Queue pairs
     - 512 (QPN of 9 bits)
   * - PSN
     - 24 bits, all arithmetic modulo 2^24
   * - Window
     - 256 PSNs, one bitmap bit and one staging slot each
   * - Host address
     - 52 bits inside the block, 64 bits at the ports (bits 63:52 zero)
   * - Beat
     - 64 bytes (512 bits)
   * - Payload FIFO
     - 128 beats
   * - Maximum packet
     - 72 beats (4,608 bytes)
   * - Pending packets
     - 4, counted from a packet's first beat to its header's acceptance
   * - Header rate
     - one every two cycles, one every four cycles for a single QP
   * - Beat rate
     - one per cycle
   * - Header to write command
     - 5 cycles, 7 with the same-QP wait, bound 8

3. Packets and Descriptors
==========================

3.1 Stream format
-----------------

The stream carries each RoCEv2 packet from its IPv4 header on, without IP
options: IPv4 in bytes 0 to 19, UDP in bytes 20 to 27 and the BTH in bytes 28
to 39, followed by any extension headers, the payload and the ICRC in the last
four bytes. The block does not parse headers.

Packet byte k is carried in beat k / 64 (rounded down), in byte lane k mod 64.
Lane i is ``rx_tdata[8i+7:8i]`` with enable ``rx_tkeep[i]``. Every beat but the
last carries 64 bytes. The last carries 1 to 64 bytes from lane 0 upward, and
its byte count b is the index of its highest set ``rx_tkeep`` bit plus one. The
packet length is P = 64 × (beats − 1) + b.

The block takes b from the highest set bit alone. Bytes in holes below it
count as packet bytes, and a last beat with ``rx_tkeep`` zero counts as one
byte. ``rx_tkeep`` is ignored on every beat that is not the last.

3.2 Descriptor
--------------

The descriptor that belongs to each packet carries the fields below. The i-th
descriptor belongs to the i-th packet on the stream.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``hdr_qpn``
     - 9
     - QP of the packet
   * - ``hdr_psn``
     - 24
     - PSN of the packet
   * - ``hdr_hlen``
     - 6
     - header bytes ahead of the payload, which starts at this byte of beat 0
   * - ``hdr_config``
     - 1
     - set for a configuration packet (section 8)

The payload length is L = P − hlen − 4. L = 0 is legal.

3.3 ICRC and verdict
--------------------

The ICRC is a CRC-32 with the polynomial 0x04C11DB7 in reflected form
(0xEDB88320) and a register preset to all ones. The register runs over eight
bytes of 0xFF, then over packet bytes 0 to P − 5 with the variant fields
below replaced by 0xFF. The ICRC is the complement of the register, sent least
significant byte first in bytes P − 4 to P − 1. Running the register over all P
bytes instead leaves the residue 0xDEBB20E3 before the complement, and the RTL
may use either form.

The variant fields are masked at the packet bytes listed below, where they
lie inside bytes 0 to P − 5.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Field
   * - 1
     - IPv4 type of service
   * - 8
     - IPv4 time to live
   * - 10, 11
     - IPv4 header checksum
   * - 26, 27
     - UDP checksum
   * - 32
     - BTH resv8a

Each packet gets one of the verdicts below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Verdict
     - Condition
   * - GOOD
     - at most 72 beats, at least 4 bytes, ICRC matches
   * - ICRC
     - at most 72 beats, ICRC does not match or fewer than 4 bytes
   * - LENGTH
     - more than 72 beats, whatever the ICRC

Only the first 72 beats of a longer packet enter the FIFO, and its record
carries 72 beats. A packet of fewer than four bytes holds no complete ICRC, so
its verdict is always ICRC and it is dropped with ICRC_ERROR (section 5).

4. Context and Bitmap
=====================

Each QP has one 128-bit context word and one 256-bit bitmap word. The QPN bit
0 selects the bank and QPN bits 8:1 give the SRAM address. The context word is
laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - epsn
     - expected PSN
   * - 26:24
     - size
     - slot size code, where 0 disables the QP and 1 to 7 give slots of
       32 << size bytes (64 to 4,096)
   * - 35:27
     - staged
     - packets of this QP now staged (0 to 255)
   * - 75:36
     - ring
     - staging ring base as a 4 KiB page number (base address ring << 12)
   * - 127:76
     - place
     - placement pointer, the byte address for the packet of PSN epsn

Bit i of the bitmap is set while the packet whose PSN mod 256 equals i is
staged. The head bit is bit epsn mod 256. Bitmap macro 0 of a bank holds bits
127:0 and macro 1 holds bits 255:128.

The init sweep after a core reset writes zeros into both words of every QP, so
every QP is disabled until a configuration command writes its context.

5. Classification
=================

5.1 Classes
-----------

A data header (``hdr_config`` = 0) is classified by the first rule that
matches, in the order below. The offset is (psn − epsn) mod 2^24, and the slot
size is 32 << size bytes.

.. list-table::
   :header-rows: 1
   :widths: 7 53 14 26

   * - Rule
     - Condition
     - Class
     - Event
   * - 1
     - verdict ICRC
     - drop
     - ICRC_ERROR
   * - 2
     - verdict LENGTH
     - drop
     - LENGTH_ERROR
   * - 3
     - P < hlen + 4
     - drop
     - LENGTH_ERROR
   * - 4
     - size = 0
     - drop
     - QP_DISABLED
   * - 5
     - L > slot size
     - drop
     - LENGTH_ERROR
   * - 6
     - offset 0
     - in order
     - none
   * - 7
     - offset 1 to 255, bitmap bit psn mod 256 set
     - drop
     - DUPLICATE
   * - 8
     - offset 1 to 255, slot psn mod 256 reserved by a drain job of the QP
     - drop
     - NAK_RESERVED
   * - 9
     - offset 1 to 255, refused by the pool (section 7)
     - drop
     - NAK_POOL
   * - 10
     - offset 1 to 255, none of the above
     - staged
     - none
   * - 11
     - offset 256 to 2^23 − 1
     - drop
     - NAK_WINDOW
   * - 12
     - offset 2^23 to 2^24 − 1
     - drop
     - DUPLICATE

A dropped packet changes no context, bitmap or pool state, and its beats are
skipped in the FIFO. A packet with L = 0 is classified in the same way but
gets no write command and no write data.

5.2 In-order packet
-------------------

An in-order packet is written at the placement pointer. Its head bit is set,
and the run length R is the number of consecutive set bits from the head bit
upward, modulo 256, head included. R is therefore 1 to 256, and a bitmap with
every bit set gives R = 256. The R bits are cleared and the context changes as
below, with slot size S.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - New value
   * - epsn
     - epsn + R, modulo 2^24
   * - staged
     - staged − (R − 1)
   * - place
     - place + R × S, modulo 2^52
   * - size, ring
     - unchanged

When R > 1 the staged packets of the run are drained (section 6.3).

5.3 Staged packet
-----------------

A staged packet is written to its slot at (ring << 12) + (psn mod 256) × S,
modulo 2^52. Its bitmap bit is set, the QP's staged count rises by one and the
pool occupancy rises by one.

6. Commands and Data
====================

6.1 Write commands
------------------

Every in-order or staged data packet with L > 0 gets one write command, with
the fields below. Write commands leave in the order of their headers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``wcmd_addr``
     - place for an in-order packet, the slot address of section 5.3 for a
       staged packet
   * - ``wcmd_len``
     - L (1 to 4,096)
   * - ``wcmd_qpn``
     - QPN of the packet

6.2 Write data
--------------

The write data of a command has ceil(L / 64) beats. Beat j carries payload
bytes 64j to 64j + 63, which are packet bytes hlen + 64j onward, in lanes 0 to
63. ``wdat_keep`` is all ones except on the last beat, where it has
L − 64 × (beats − 1) ones from bit 0, and ``wdat_last`` marks the last beat.
The header bytes and the ICRC are not written. The lanes of ``wdat_data``
outside ``wdat_keep`` are not zeroed and can hold ICRC bytes or other data,
so the DMA engine must ignore them. Write data leaves in the order of the
write commands, and its timing against the commands is given in the
interface specification, section 3.4.

6.3 Drain jobs and copy commands
--------------------------------

A run of R > 1 makes one drain job. It covers count = R − 1 slots (1 to 255)
from slot first = (epsn + 1) mod 256, and it is queued at the head's Update
edge (section 10). The job gives one copy command, or two where
first + count > 256 and the ring wraps past slot 255. The commands carry the
values below, taken from the context before the update, with slot size S.

.. list-table::
   :header-rows: 1
   :widths: 16 32 32 20

   * - Command
     - ``cp_src``
     - ``cp_dst``
     - ``cp_count``
   * - only one
     - (ring << 12) + first × S
     - place + S
     - count
   * - first of two
     - (ring << 12) + first × S
     - place + S
     - 256 − first
   * - second of two
     - ring << 12
     - place + (257 − first) × S
     - count − 256 + first

``cp_size`` carries the size code and ``cp_qpn`` the QPN. A copy command moves
``cp_count`` × S bytes, whole slots, from ``cp_src`` to ``cp_dst``.

Copy commands leave in the order of their jobs, and the two commands of a job
in slot order. A job's commands wait until every write command issued before
the run's in-order header is done. A write is done when both its ``wcmd``
handshake and the handshake of its last data beat (``wdat_last``) have taken
place. Both are needed because the DMA engine executes writes in command
order, so a copy accepted ahead of a write's command would read the slot
before that write. The drain engine compares 8-bit counts of issued and done
writes, which wrap, and each job therefore keeps its done result once it has
been reached. A job's first copy command is presented at r + 5 of its head at
the earliest.

The job's slots stay reserved until its last copy command is accepted, and
rule 8 of section 5.1 refuses any packet of the QP whose slot is reserved.

7. Pool
=======

The pool occupancy is a 16-bit count of the port's staging slots in use. It
changes as listed below, with the edges counted from the read edge r of
section 10. Changes that fall on the same edge are summed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Change
   * - packet staged (rule 10)
     - + 1 at its Search edge (r + 2), so a staging write in flight counts
   * - copy command accepted
     - − ``cp_count`` one cycle after the handshake
   * - CTX_WRITE command
     - + new staged − old staged at its Update edge (r + 3)

The occupancy is therefore the sum of the staged counts plus the slots of copy
commands not yet returned. A packet that would be staged is refused with
NAK_POOL when the occupancy has reached POOL_SIZE, or when the QP's staged
count has reached SHARE and either the occupancy has reached HIGH_WATER or
HARD_SHARE (bit 0 of POOL_MODE) is set. With HARD_SHARE clear, the default, a
QP's share is enforced only in the crowded regime at or above HIGH_WATER, and
a few QPs that each stage most of their window can take the pool to the
high-water mark between them. With HARD_SHARE set, a QP whose staged count
has reached SHARE stages no further packet at any occupancy, and the
POOL_SIZE rule is unchanged. A QP that already holds more (staged before the
mode was set or SHARE lowered, or written by CTX_WRITE) keeps its packets
until they are copied. SHARE 0 with HARD_SHARE set refuses every out-of-order
packet, and a SHARE of 256 or more never binds. The mode is a choice of the
configuring software beyond the pool rule of the requirements, which refuses
only when the pool is nearly full, so it resets clear. POOL_MODE is new in
release 1.4, made in metal through spare cells (section 18.3), and the
release 1.3 layouts have no such register. In-order packets never take a slot
and are never refused by the pool. The pool decision of an access
sees the staging and context writes of every earlier access. A LIM_WRITE,
POOL_MODE included, lands at r + 2. The adjustment of a CTX_WRITE lands at r + 3, too late for
the pool decision of an access read in the next slot. Only a command can be
read there, because configuration holds ``hdr_ready`` low, and commands make
no pool decision. The limit registers and their reset values are given
in the interface specification, section 6.

The count is neither saturated nor checked. Configuration must not write
staged counts that take the occupancy to 65,536 or above, and it must keep
each staged count consistent with the QP's bitmap.

8. Configuration
================

8.1 Configuration packets
-------------------------

A packet with ``hdr_config`` = 1 is a configuration packet. One with a verdict
other than GOOD, or with P < hlen + 4, is dropped with ICRC_ERROR or
LENGTH_ERROR and runs no command. Otherwise its payload of L bytes, realigned
like any payload, holds 32-byte commands, two per beat, with command k in
payload bytes 32k to 32k + 31. A trailing part of fewer than 32 bytes is
ignored. Rules 4 to 12 of section 5.1 do not apply, and nothing of the packet
is written to the host.

``hdr_ready`` is held low from the acceptance of a configuration header until
the configuration unit reports the end of the packet, so configuration takes
effect in stream order. A dropped configuration packet does not hold
``hdr_ready``. The classifier issues a command's read at a read edge
and completes the command handshake (``cmd_ready``) one edge later. The end
of the packet (``cfg_done``) is registered. It pulses in the cycle after the
edge of the last command's handshake, or after the edge that takes a last
beat holding no command.

Every command other than NOP is an access of its QP in the slot grid. Context
and bitmap commands obey the same-QP wait, reads take the bypass and writes
pass through the update register. A command is issued only when the event
entry for its reply is reserved, and every command except NOP gets exactly
one reply.

8.2 Command format
------------------

A command is 256 bits, taken little-endian from its 32 bytes, so command bit
b is bit b mod 8 of byte b / 8. Its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - opcode
     - command, as in the table of opcodes
   * - 15:8
     - index
     - bitmap half or limit register number
   * - 24:16
     - qpn
     - QP of the command
   * - 63:25
     - reserved
     - written as zero, ignored
   * - 191:64
     - data
     - 128-bit value to write
   * - 255:192
     - reserved
     - written as zero, ignored

The opcodes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 50 24

   * - Opcode
     - Name
     - Action
     - Reply
   * - 0x00
     - NOP
     - none
     - none
   * - 0x01
     - CTX_WRITE
     - context := data, pool occupancy moves by new staged − old staged
     - CFG_ACK
   * - 0x02
     - CTX_READ
     - none
     - CFG_DATA with the context
   * - 0x03
     - BMP_WRITE
     - bitmap half index := data
     - CFG_ACK
   * - 0x04
     - BMP_READ
     - none
     - CFG_DATA with half index
   * - 0x05
     - LIM_WRITE
     - limit register index := data[15:0] (POOL_MODE keeps bit 0)
     - CFG_ACK
   * - 0x06
     - LIM_READ
     - none
     - CFG_DATA with the register in data[15:0]
   * - other
     -
     - none
     - CFG_BAD

Bitmap half 0 is bits 127:0 and half 1 is bits 255:128. A bitmap command with
an index above 1, or a limit command with an index above 3, gets CFG_BAD and
changes nothing. Limit register 3 is POOL_MODE, whose bits 15:1 read zero and
ignore writes (interface specification, section 6.2). Context commands and NOP ignore the index, and limit commands
ignore the QPN. BMP_WRITE changes neither the staged count nor the pool.

9. Events
=========

Events leave on ``evt_data`` in the order of their accesses in the slot grid.
Only dropped packets and configuration commands make events. An event is queued
at the Command edge (r + 4). When the event queue is empty and its output is
free, ``evt_valid`` rises at that edge, so a dropped header's event appears
five cycles after the header's handshake, or seven when the header waited. The 192-bit event
word is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 7:0
     - code
   * - 15:8
     - opcode of the command for a configuration reply, else zero
   * - 23:16
     - index of the command for a configuration reply, else zero
   * - 31:24
     - zero
   * - 40:32
     - QPN of the packet or command
   * - 63:41
     - zero
   * - 191:64
     - body

For a packet event the body holds the PSN in bits 87:64 and the epsn in bits
119:96, and its other bits are zero. The epsn is the context's value as the
access saw it for rules 4 to 12, and zero for rules 1 to 3 and for a dropped
configuration packet. The body of CFG_DATA holds the 128 bits read, with a
limit register in bits 79:64 and the rest zero. The body of CFG_ACK and CFG_BAD
is zero. The codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Code
     - Name
     - Cause
   * - 0x01
     - NAK_WINDOW
     - offset 256 to 2^23 − 1
   * - 0x02
     - NAK_RESERVED
     - slot reserved by a drain job
   * - 0x03
     - NAK_POOL
     - refused by the pool
   * - 0x04
     - DUPLICATE
     - bit already set, or offset 2^23 and above
   * - 0x05
     - ICRC_ERROR
     - verdict ICRC
   * - 0x06
     - LENGTH_ERROR
     - verdict LENGTH, P < hlen + 4 or L above the slot size
   * - 0x07
     - QP_DISABLED
     - size code 0
   * - 0x10
     - CFG_ACK
     - write done
   * - 0x11
     - CFG_DATA
     - read data
   * - 0x12
     - CFG_BAD
     - unknown opcode or index out of range

10. Slot Grid
=============

10.1 Stages
-----------

The context and bitmap macros are single-ported, so reads and writes
alternate on a fixed grid. Reads are made at odd edges and writes at even
edges, and one access takes one slot of two cycles. An access is a header or a
configuration command other than NOP. ``hdr_ready`` is a flop that allows
acceptance only at even edges, so a header accepted at edge e is read at
r = e + 1. The stages are counted from the read edge r as below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Stage
     - Work
   * - e
     - Accept
     - ``hdr`` handshake (even edges only)
   * - r
     - Read
     - context and bitmap of the QP's bank
   * - r + 1
     - Classify
     - SRAM data or the bypass, offset, class, reserved-slot comparison,
       pool decision
   * - r + 2
     - Search
     - set the bit, run length R, pool occupancy of a staged packet, limit
       register write
   * - r + 3
     - Update
     - clear the run, context arithmetic, update register, drain job queued,
       pool change of a context write
   * - r + 4
     - Command
     - egress job and event queued, ``wcmd_valid`` rises when the write
       command queue is empty
   * - r + 5
     - Write-back
     - context and bitmap written

10.2 Same-QP wait and bypass
----------------------------

An access whose QP was read in the previous slot waits one slot and is read at
e + 3, and ``hdr_ready`` is low for the next acceptance slot. An access whose
QP was read two slots earlier finds stale SRAM data, because that access writes
back at its own r + 5, after this read. Classify then takes the update
register, which holds the state left by that access. One entry is enough,
because the wait allows no other unwritten update of the same QP. Every access
therefore sees the effect of every earlier access of its QP, and two accesses
of one QP are at least four cycles apart.

Only an access that reads the context or bitmap takes part in the wait.
Configuration headers, headers with a verdict other than GOOD, limit commands
and bad commands read nothing, so they never wait and never make a later
access wait.

The same-QP loop is the three stages Classify, Search and Update. It has one
spare cycle, because the next access of the QP is read at r + 4 at the earliest
and uses the update register only in its Classify cycle, which ends at r + 5.
Update may therefore move to r + 4 if Search does not meet timing.

A drain job is queued at the Update edge, so the reserved-slot comparison of
the next access of that QP, read two slots later, already sees it.

10.3 Header acceptance
----------------------

``hdr_ready`` is high only when all of the following hold:

* the init sweep is done,
* the verdict of the oldest pending packet is known,
* no configuration packet is in progress,
* no same-QP wait is pending,
* the drain queue and the event queue each have a free entry for every access
  in flight and for this one,
* the fuller of the egress job queue and the write command queue has as many
  free entries.

Every queue that an access can fill reserves its entry before acceptance, so
the slot grid never stalls once an access is issued. Back-pressure from the
east edge acts only at acceptance.

10.4 Latency
------------

A header accepted at edge e is read at e + 1 and reaches Command at e + 5, so
``wcmd_valid`` for its write command rises 5 cycles after the handshake, or 7
cycles when the header waits. Both figures hold with the write command queue
empty. The bound is 8 cycles.

10.5 Payload path
-----------------

The payload path runs at one beat per cycle. The rx input register feeds the
ICRC pipeline and the FIFO write in parallel. The egress reads the FIFO in
packet order, one beat per cycle across packet boundaries, once the packet's
egress job is queued. It realigns the payload by hlen and sends it on
``wdat``. The beats of a dropped packet, or of one with L = 0, are skipped by
moving the read pointer, which takes one cycle and no FIFO read. The payload
of a configuration packet goes to the configuration unit instead of ``wdat``.
While the output and skid registers are both full, the realignment pipeline
is held. A beat that was read just before is then read again from the same
entry on every held cycle, because the macros keep a read word for one cycle
only, and its entry is freed when the pipeline takes it. Skips go on while
the pipeline is held, but the beats skipped after a read entry lie behind it
in the ring, so they are freed together with it, and no write reaches an
entry while its word can still be read again.
The conditions under which ``rx_tready`` falls are given in the interface
specification, section 3.2.

11. Resets
==========

11.1 Core reset
---------------

``rst_core_n`` is asynchronous and active low. It passes a two-stage
synchronizer with asynchronous assertion and synchronous release, which is
bypassed by the pin in scan_mode. The synchronizer output gates ``rx_tready``,
``hdr_ready``, ``wcmd_valid``, ``wdat_valid``, ``cp_valid`` and ``evt_valid``, so
they fall with the pin and no transfer completes into logic that is being
reset. Every other clk_core flop resets synchronously, since no ASAP7 scan
flop has an asynchronous reset. The pin must therefore stay low for at least
four clk_core edges with the clock running.

A core reset alone abandons every packet, command and job in flight and
clears the FIFO pointers, the pending count, the queues, the drain jobs and
the pool occupancy. The limit registers return to their reset values, and the
init sweep clears the contexts and bitmaps after release. The parser, the DMA
engine and the event receiver are reset by the same pin, so no framing
survives on either side. The pass-through keeps running.

After release the init sweep writes zeros into addresses 0 to 255 of all six
256x128 macros, one address per cycle. The sweep flag (``sweep_active``) is
high throughout the core reset and for the first 256 cycles after the
synchronizer releases. The ``rx_tready`` and ``hdr_ready`` registers are gated
by it, so each can rise one edge after it falls at the earliest. The designed
cycle counts are given below, with edge 1 the first clk_core edge at which the
pin is high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Designed count
   * - valid and ready outputs low after the pin falls
     - no edge, asynchronous
   * - other clk_core state reset after the pin falls
     - by the second edge
   * - synchronizer released
     - edge 2
   * - init sweep, addresses 0 to 255
     - edges 3 to 258
   * - sweep flag low
     - after edge 258
   * - ``rx_tready`` high
     - after edge N = 259
   * - ``hdr_ready`` high
     - after an odd edge from 259 on, once the first packet's verdict is
       known

The count N from the rising edge of ``rst_core_n`` to the edge that raises
``rx_tready`` is 2 + 256 + 1 = 259, which is two synchronizer edges, 256 sweep
cycles and the edge of the ``rx_tready`` register. The testbench run
test=reset measures N after every core reset, prints it as the figure
``core_reset_release_cycles`` and checks that it is at most 260. A transfer
offered in the first cycle after release waits until the sweep has ended and
is then accepted.

11.2 Transmit reset
-------------------

``rst_tx_n`` has its own synchronizer in clk_tx, of the same kind. While it is
held, both pass-through stages load zero at every clk_tx edge. The clk_core
logic is not affected by it, and a core reset does not affect the
pass-through. The designed counts are given below, with edge 1 the first
clk_tx edge at which the pin is high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Designed count
   * - ``txp_out`` zero after the pin falls
     - from the second clk_tx edge at the latest
   * - synchronizer released
     - edge 2
   * - first ``txp_in`` value taken
     - edge 3 (values at edges 1 and 2 are replaced by zero)
   * - ``txp_out`` equal to ``txp_in`` two edges earlier
     - from edge 4

The pin must stay low for at least four clk_tx edges with the clock running.

12. Units and Memories
======================

12.1 Units
----------

The RTL has one module per file, with the top ``alnair_rob`` and the units
below. The plan's figures are estimates of placed standard cells without fill,
decap or taps. The first synthesis of the full RTL (run 001) replaced them with
the counts of synthesized cells and flops in the last two columns, before port
buffers, hold buffers and the clock tree are added in layout.

.. list-table::
   :header-rows: 1
   :widths: 14 15 35 9 9 9 9

   * - Unit
     - Module
     - Function
     - Flops (plan)
     - Instances (plan)
     - Cells (run 001)
     - Flops (run 001)
   * - Ingress
     - rob_ingress
     - rx and hdr input registers, FIFO write, packet records, pending-packet rule
     - 1,300
     - 4,000
     - 6,453
     - 955
   * - ICRC
     - rob_icrc
     - ICRC-32 at 64 bytes per cycle, variant fields masked, partial last beat, verdict
     - 700
     - 9,000
     - in ingress
     - in ingress
   * - Payload FIFO
     - rob_payload_fifo
     - eight 128x64 macros, 128 beats of 512 bits
     - 100
     - 600
     - 339
     - 22
   * - Classifier
     - rob_classifier
     - slot grid, context read and bypass, classes, addresses, reservations, command accesses, event words
     - 700
     - 4,500
     - 3,319
     - 769
   * - Occupancy bitmap
     - rob_bitmap
     - set, run search from the head, clear, write-back
     - 1,300
     - 9,000
     - 7,131
     - 1,227
   * - Pool arbiter
     - rob_pool
     - occupancy, limit registers, high-water and share checks
     - 60
     - 400
     - 310
     - 90
   * - Drain engine
     - rob_drain
     - drain queue, reservations, runs to copy commands
     - 700
     - 2,500
     - 2,226
     - 676
   * - Egress
     - rob_egress
     - egress job and write command queues, realignment, write data
     - 1,800
     - 7,000
     - 9,733
     - 3,251
   * - Configuration
     - rob_config
     - init sweep, command beats to commands
     - 400
     - 2,500
     - 365
     - 319
   * - Events
     - rob_events
     - event queue
     - 500
     - 1,500
     - 1,517
     - 778
   * - Pass-through
     - rob_passthru
     - two clk_tx stages of 576 flops
     - 1,152
     - 2,400
     - 2,312
     - 1,152
   * - Top level
     - alnair_rob
     - reset synchronizers, handshake gating, output inverters of QN flops, tie cells
     -
     -
     - 2,405
     - 4
   * - Port buffers
     -
     - one at every switching port
     -
     - 2,550
     - placed
     -
   * - Macro input buffers
     -
     - hold buffers, one or two per macro input
     -
     - 2,000
     - placed
     -
   * - Clock tree and repair
     -
     -
     -
     - 3,000
     - placed
     -
   * - Total
     -
     -
     - 8,712
     - 50,950
     - 36,110
     - 9,243

The placement of run 008 holds 43,711 instances, port buffers and scan
lockup included, before the clock tree and hold repair. The egress is larger
than planned, because it holds two 512-bit realignment stages, a skid register
and two queues of eight entries, and the configuration unit smaller, because
command issue and the limit registers sit in the classifier and the pool.

SRAMs, clock gates and synchronizers are used only through the wrappers
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Wrapper
     - Contents
   * - rob_sram_sp256x128
     - fakeram_256x128
   * - rob_sram_1r1w128x64
     - fakeregfile_128x64, with a simulation model whose ports match its
       Liberty and LEF views
   * - rob_clock_gate
     - ICGx1_ASAP7_75t_R (pins ENA, SE, CLK, GCLK), SE on scan_en
   * - rob_sync
     - the two flops of a reset synchronizer

12.2 Memories
-------------

The fourteen macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 34 18

   * - Memory
     - Macro
     - Count
     - Organization
     - Size (um)
   * - Bitmap
     - fakeram_256x128
     - 4
     - two banks of 256 QPs, two macros per 256-bit word
     - 16.72 x 84.0
   * - Context
     - fakeram_256x128
     - 2
     - two banks of 256 QPs, one 128-bit word each
     - 16.72 x 84.0
   * - Payload FIFO
     - fakeregfile_128x64
     - 8
     - 128 beats, 64 bits of the 512-bit beat each
     - 8.36 x 33.6

Access time is 218 ps, 240 ps with the 10% derate that sign-off applies, and
setup is 50 ps. Every signal pin is on the left edge of the macro on M4. The
macros' Liberty is typical-only, so every figure that rests on it is an
estimate. A read word is defined only in the cycle after its read, and the
block takes it into a register in that cycle or reads it again. The
simulation models of both macros in ``models/``, like the kit's own, make
the read output unknown at every clock edge without an access.

For the IR check each 256x128 macro is taken at 2.5 mW and each 128x64 at
1.2 mW, 24.6 mW in all. Sign-off adds this figure to the power of the macro's
Liberty, which alone gives about 3 mW for each clock pin at 1.1 GHz. The
sign-off configuration therefore names run-time copies of both Liberty files
without internal and leakage power, timing unchanged, and the locked figure is
then the whole macro power.

13. Derivation of Sizes and Margins
===================================

13.1 Header and beat rate
-------------------------

One header every two cycles is 550 million headers per second. A 72-byte frame
takes 92 bytes of line time with preamble and gap, so 400 Gb/s carries at most
543 million of them per second, and the header rate covers line rate from 72
bytes up. The beat rate of 1.1 beats per ns is not the limit. The worst frame
is one of 83 bytes, whose 65-byte packet takes two beats in 2.06 ns of line
time, 0.97 beats per ns.

13.2 Pending packets
--------------------

A header is accepted only after its packet's verdict, so short packets
collect between their first beat and their header. With one-beat packets
every two cycles, packet k + 4 can enter only once header k has been
accepted. If header k is accepted D cycles after its beat, this needs D ≤ 7,
one cycle less than the eight cycles to packet k + 4, because ``rx_tready`` is
computed a cycle ahead. Acceptance waits up to one cycle for an even edge,
which leaves a budget of six cycles from the last beat until ``hdr_ready`` can
rise for the packet. The ICRC pipeline (input register, two or three XOR tree
stages, the partial last beat and the compare) fits this budget. Four pending
packets then keep the full header rate, and the parser never needs a fifth
descriptor.

13.3 Payload FIFO
-----------------

A header is accepted only after its packet's last beat, so the FIFO must hold
a whole packet of 72 beats. At the full beat rate it also fills while the
packet is decided, from its last beat to the first FIFO read of its payload.
That time is budgeted at 17 cycles: 6 for the verdict, 1 for the acceptance
edge, 7 to the Command stage with the wait, 2 to the first read, and 1 until
the realignment pipeline takes the beat and its entry is freed. The peak
is then 72 + 17 = 89 beats, and the remaining 39 beats absorb 39 cycles of
``wdat_ready`` low at the full beat rate before ``rx_tready`` falls. With 65-beat
packets, the largest that the workload sends, the margin is 46 beats.

13.4 Window and macros
----------------------

The bitmap holds 512 × 256 = 131,072 bits, which is four 256x128 macros in two
banks. The context holds 512 × 128 bits, two more macros. The FIFO holds
128 × 512 bits in eight 128x64 macros, so the block has fourteen macros. A
window of 128 would halve the bitmap to two macros and the run search to 128
bits, twelve macros in all.

The window width is the sizing parameter. At 256 the first synthesis gave
36,110 cells and the placement 43,711 instances, and the clock tree and hold
repair are expected to add about 3,000 to 5,000 (plan section 12.1), which
lands near the block's size of 48,000 instances. A window of 128 was not
synthesized for the first layouts, because the bitmap's search and the
slot fields are written for 256, and its count was estimated from the
bitmap unit alone at about 40,000 placed instances. The window is therefore
256 in releases 1.0 to 1.6, and their planned size of 48,000 instances
stands. The window-128 derivative of release 1.7 has since been
synthesized (section 22.12): 32,642 cells and 5,143.7 um2, with the bitmap
unit at 3,440 cells, and 38,861 placed and 42,723 routed instances of the
function in its trial layout, which replaces the estimate.

13.5 Pool
---------

POOL_SIZE resets to 4,096 slots, which is 16 MiB of host memory per port at the
largest slot of 4 KiB. HIGH_WATER resets to three quarters of it, 3,072. The
1,024 slots above the high-water mark let 16 QPs each stage their share of 64
packets while other QPs are refused. A 16-bit count covers every POOL_SIZE
that the register can hold.

13.6 Queues
-----------

An access reserves its entry in every queue that it can fill before it is
accepted. ``hdr_ready`` is computed a cycle ahead, and at that point up to three
earlier accesses are between acceptance and their queues. A queue therefore
needs one free entry for each of them and one for the new access, four in
all, and the depths below add room for entries that wait on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 10 36

   * - Queue
     - Entry
     - Entered at
     - Depth
     - Sizing
   * - Egress job
     - write, skip or configuration job
     - r + 4
     - 8
     - 4 reserved, 4 for jobs whose data waits on ``wdat_ready``
   * - Write command
     - one write command
     - r + 4
     - 8
     - 4 reserved, 4 for commands waiting on ``wcmd_ready``
   * - Drain
     - run of 1 to 255 slots
     - r + 3
     - 4, and the job whose last copy command is presented
     - 3 reserved, since the Update edge comes a cycle earlier, and 1 for a
       job waiting for its write data or ``cp_ready``
   * - Event
     - one event
     - r + 4
     - 4, with the output register
     - 4 reserved

Every access in flight holds one event entry, whether or not it makes an
event. The event space counts the output register, runs from 0 to 4 and counts
a handshake at its own edge. With ``evt_ready`` high, an entry reserved at the
decision edge before an acceptance is free again for the decision eight cycles
later, so the four entries keep one header every two cycles even when every
header makes an event. The event queue therefore needs no room beyond its
reservations. A drain job waits until the writes ahead of its head are done,
which can take as long as the FIFO needs to drain. Each run needs a lost
packet, so a second waiting job is rare, and it only delays acceptance.

13.7 Latency
------------

From the handshake at e, the read is at e + 1 and the Command stage at e + 5,
so the latency is 5 cycles. The same-QP wait adds one slot, 7 cycles. The bound
of 8 leaves one cycle, which is the spare cycle of the same-QP loop (section
10.2).

14. Clocks and Modes
====================

The block has two clocks, listed below with their periods in each mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - Clock
     - Port
     - func period
     - shift period
     - Domain
   * - clk_core
     - clk_core
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - everything but the pass-through
   * - clk_tx
     - clk_tx
     - 1.0 ns
     - 10 ns
     - the two pass-through stages

The two clocks are asynchronous in func, and no functional signal crosses
between them. In shift both are driven by the tester at 10 ns in phase and are
timed together. Clock uncertainty is 30 ps for setup and 8 ps for hold in both
modes. The two modes are set by the scan controls below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - scan_en
     - scan_mode
     - Use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift at 100 MHz, reset synchronizers bypassed

15. Timing Budgets
==================

All budgets hold at SS, 0.63 V and 100 C with 5% OCV and the uncertainty of
section 14, and hold is also checked at FF. Every data input and every output
is registered next to its pin, with no logic between pin and flop. The
handshake inputs (``rx_tvalid``, ``rx_tlast``, ``hdr_valid``, ``wcmd_ready``,
``wdat_ready``, ``cp_ready`` and ``evt_ready``) drive load enables, and
``rx_tvalid`` and ``rx_tlast`` also the pending-packet count, so they pass
through logic before their flops. They are timed against the same input delay
of 360 ps as the other inputs. Port budgets are counted
from the mean clock arrival at the port registers. The budgets are derived
below.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Path
     - Budget
     - Derivation
   * - clk_core input to its register
     - 519 ps
     - 909 − 360 input delay − 30
   * - register to clk_core output
     - 429 ps
     - 909 − 450 output delay − 30
   * - ``txp_in`` to stage 1, stage 2 to ``txp_out``
     - 520 ps
     - 1000 − 450 − 30
   * - stage 1 to stage 2
     - 970 ps
     - 1000 − 30
   * - SRAM read data to the Classify register
     - about 600 ps
     - 909 − 240 access − 30 − flop setup
   * - same-QP loop
     - 3 cycles, 4 at most
     - section 10.2
   * - reset pin to its synchronizer
     - 0.9 ns
     - maximum delay, without clock latency

The input delay of 360 ps and the output delay of 450 ps apply to every clk_core
port, and 450 ps to every pass-through port. In shift every port has 30% of the
10 ns period. Every port is driven by a BUFx2_ASAP7_75t_R and loaded with
10 fF. The ready outputs come from flops and are computed a cycle ahead.

The trial netlist must reach a placed worst setup slack of −45 ps (5% of the
period) or better at SS, with scan flops, clock gates, OCV and uncertainty in.
Long paths are cut in the RTL before the floorplan is tuned. The expected ones
are the ICRC XOR trees with the partial last beat, the realignment shifter,
the 52-bit address adders and the 256-bit run search.

16. Floorplan
=============

The routed layout of run 033 is shown below, with every signal wire on M1 to
M7 drawn faintly, so that brightness shows the wiring density. The macros,
the two pass-through fences and the channels between facing macros show
through. ``flow/picture.tcl`` draws it, and the README carries the same
layout with the cells coloured by unit.

.. figure:: images/alnair_rob_routed.png
   :width: 100%

   Routed layout of run 033 (201.10 x 155.52 um), signal wiring only.

16.1 Outline
------------

The outline is set from the first synthesis and frozen at RTL freeze, when it
joins the limits as a goal on die area. The die area is (cell area + macro
area) / 0.52 and the width is 1.3 times the height. With the estimate of about
8,000 um2 of cells and the 10,674 um2 of the fourteen macros this gives about
35,900 um2, or 216 x 166 um.

The RTL is frozen at commit 001d660. The first synthesis of the full RTL gave
5,590 um2 of cells, which set the die at 201.096 x 155.52 um, 31,274 um2. The
locked limits hold the die area between 31,250 and 31,300 um2, through the
kit-update ECO. A later RTL change needs a reason from a report, a review or
a failing test, recorded in ``runs/``. Two such changes were made, both to
the payload FIFO of section 10.5: the repeated read of a held word, which
rests on the bench runs that failed with the macro models of section 12.2
(run 064), and the freeing of skipped beats together with a held one, which
rests on the held-beat case of test=backpressure (run 067). Every layout
was laid out again after each.

The core spans the die's width and is inset by whole rows from its south and
north edges, so that no shape of the block lies outside the die. A row's rail
is centred on the row boundary, so with the core equal to the die the outer
half of the first and last rails, the via landings of their M2 to M5 stacks
and the M9 strap ends stood up to 0.023 um beyond it (release 1.0). The inset
is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Inset
     - Reason
   * - south
     - 2.16 um, 8 rows
     - The header-band macros sit flush with the core's south edge, and their
       y must stay on the macro grid of 2.16 um, the least common multiple of
       the row height (0.27 um) and the M4 pitch (0.048 um), to keep their M4
       pins on tracks.
   * - north
     - 0.27 um, 1 row
     - One row holds the last rail and its via landings inside the die.
   * - west, east
     - none
     - The rails and the M8 straps end flush with the core edge there, and
       no shape reaches past it.

The core is therefore 201.096 x 153.09 um from y = 2.16 um, 30,786 um2 in 567
rows. At freeze the synthesized cells take 5,648 um2, and with the 10,674 um2
of the macros they fill 52.2% of the die, which is the freeze target, and
53.0% of the core (``scripts/check_floorplan.py`` on run 033). The pins are
those of release 1.0, read from ``flow/pins.txt``.

The ports are distributed over the edges as below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Pitch at 216 x 166 um
   * - west
     - ``rx_``, ``hdr_``, clk_core, rst_core_n, scan_en, scan_mode, scan_in
     - 641
     - 0.26 um
   * - east
     - ``wcmd_``, ``wdat_``, ``cp_``, ``evt_``, scan_out
     - 1,028
     - 0.16 um
   * - north
     - ``txp_in_``, clk_tx, rst_tx_n
     - 578
     - 0.37 um
   * - south
     - ``txp_out_``
     - 576
     - 0.38 um

The east pitch of 0.16 um is the densest, three M4 tracks of 0.048 um per pin.
The clock and reset pins sit in the middle of their edges. Pass-through bit i
(data bits 0 to 511, then control bits 512 to 575) sits at the same x on the
north and south edges, bit 0 westmost, in the neighbour's order, so that every
bit runs straight down.

16.2 Bands
----------

The die is split into two bands along the data flow, both running west to
east, as below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Band
     - Contents
   * - Payload (north)
     - rx registers at the west edge, ICRC, the eight FIFO macros in a row as
       four facing pairs with a channel inside each pair, realignment, wdat
       registers at the east edge
   * - Header (south)
     - hdr registers at the west edge, the six 256x128 macros along the south
       edge as three facing pairs (low bitmap halves, context, high bitmap
       halves from west to east), the loop logic in and around the context
       channel, drain, pool, events and command registers at the east edge

Macros are placed in R0 or MY only, so that the pin edges of each pair face
the shared channel. No macro is rotated by 90 degrees, since the pins are on
M4. Macros sit flush with the core edge where they meet it, so that no short
row loses its taps. The header-band macros stand at y = 2.16 um on the core's
south edge, and the payload-band macros at y = 105.84 um, both 2.16 um above
their place in release 1.0. Halos and soft blockages keep logic out of the channel
mouths.

Each bitmap pair holds one half of both banks. The two macros of a half share
their write data and feed one bank select, so the half's channel sends only
its 128 selected read bits and 128 write bits on to the loop logic. Pairs by
bank would send all 1,024 read and write bits of the four macros across the
other macros, where M6 is the only horizontal signal layer. The context
channel is 21.6 um wide and holds the classifier and the bitmap's word logic,
and the two bitmap channels are 10.8 um wide. Adjacent pairs stand 0.216 um
apart, since the macros' M4 blockages reach their edges.

A channel must take the pins' escape and about five hold buffers per macro
input. A pair of 256x128 macros has 276 inputs besides the clocks. Five
BUFx2 cells of 0.073 um2 each per input come to 101 um2, which at 60% density
along the 84 um pin edge needs 2.0 um. A pair of 128x64 macros has 288 inputs
along a 33.6 um edge and needs 5.2 um. The escape comes on top, and signals
may cross the macros on M5 to M7 above their M4 blockage.

16.3 Pass-through fences
------------------------

The pass-through is placed in two fenced bands of at least six rows (1.62 um)
that span the core width. Stage 1 lies along the north edge and stage 2 along the top of
the south macro row. One stage of 576 SDFHx1 flops of 1.35 um needs 778 um of
row, which is 3.6 rows of a 216 um die, so six rows leave 40% for the clock
tree leaves and hold buffers. Stage 1 also holds the 576 txp_in port buffers
and takes 10 rows (y = 152.55 to 155.25 um). Stage 2 holds its own cells alone
in 10 rows (y = 88.56 to 91.26 um), since the txp_out buffers stand by their
pins on the south edge. The bus is routed on M5 and M7, so it crosses the
receive path and the ICRC fan-in, which use the horizontal layers and M3,
without turning. The last hop to the south pins runs over the macros on M7.

16.4 Power grid
---------------

The grid uses M1 and M2 rails, intermediate M5 straps, and a mesh of M8 and
M9 straps. The straps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Layer
     - Width
     - Pitch per net
     - Direction
     - Joined to
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rows
     - each other, and M5 at every crossing
   * - M5
     - 0.12 um
     - 2.7 um
     - vertical
     - M8, two rows of cuts at each crossing
   * - M8
     - 1.6 um
     - 10.8 um
     - horizontal
     - M9 at each crossing
   * - M9
     - 1.6 um
     - 5.4 um
     - vertical
     - the block's supply pins

The port buffers of the west and east edge columns stand outside the first and
last regular M5 straps (x = 2.58 and 199.87 um) and switch every cycle of the
workload window. A pair of M5 straps of the same width and spacing runs over
each edge column, its outer strap 0.222 um inside the die edge, which keeps
the strap stacks' M4 and M6 pads clear of the pins (at 0.102 um the router
left 206 violations at the west pins). The pairs are added when the grid is
built again at the start of the clock tree stage, because in the floorplan
they took routing room along the edges in the placer's estimate and moved
the whole placement (run 025). With the spare cells they were tried once
more in the floorplan's grid (run 032). That placement gave clk_core eight
levels against the seven of the clock tree stage's grid, and 2 ps less
setup slack in the flow, so the pairs stay in the clock tree stage.

The rails reach the mesh through the M5 straps, whose stacks need pads only on
M3 and M4. Stacks from every rail straight to M9 put a pad on every layer from
M3 to M8 at the M9 pitch, and took about half the M4 and M6 tracks across each
M9 strap. Over each macro, M5 straps of 0.216 um at a 4.32 um pitch take the
macro's M4 supply stripes and join the M8 straps. They stay at least 1.5 um
inside the pin edge, and the core grid keeps 1.08 um from the macro's sides,
so that no supply via stands beside a signal pin. An M5 obstruction 0.144 um
deep runs along each macro's pin edge, so that the router leaves every pin on
M4 before it climbs. Signals use M2 to M7, with M1 for pin access, and nothing
but power lies above M7.

The static IR drop must stay within 3% per rail with the pass-through and
payload flops toggling every cycle. The block is one level, so the whole limit
belongs to its own grid. With the package's bumps taken every 50 um for each
rail, the grid above drops 2.15% on VDD and 2.27% on VSS at worst (run 033),
and 2.19% and 2.34% after the kit-update ECO (run 034), near the east and
west edges. Without the edge pairs the worst points were port buffers
outside the first and last strap (2.40% and 2.77%, run 021). With the M5
straps at twice the pitch it dropped 3.45%, almost all of it in the payload
band, along the rails to the nearest M5 stack (run 012).

16.5 Port buffers
-----------------

Every port has a buffer on the free site nearest its pin, by the Manhattan
distance between the pin's centre and the cell's centre. The buffers are
fixed before global placement, the txp_in buffers inside the stage 1 fence
and all others outside both fences, and each clock port gets its buffer
beside its pin before its tree is built. The bar is 10 um. The worst
distances of run 033, to the first cell on the port's net, are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Edge
     - Worst
     - Port
   * - west
     - 1.52 um
     - ``rx_tdata[33]``
   * - east
     - 1.62 um
     - ``wdat_data[189]``
   * - north
     - 4.29 um
     - ``txp_in_data[207]``, whose first cell is a hold buffer
   * - south
     - 21.76 um
     - ``txp_out_data[171]``

The 196 txp_out pins that lie below a header-band macro, or below the
0.236 um gap between two of them, have no row within 10 um, and their buffers
stand up to 21.8 um away in the nearest channel or beside the macro row.
``flow/far_ports.txt`` names them, with the 36 address bits that are tied low
and ``rx_tkeep[0]``, which nothing reads, and which have no buffer.

16.6 Clock trees
----------------

Each clock pin drives a port buffer beside it (BUFx16f), and the net from the
pin to that buffer is kept as it is, since the tree builder would otherwise
put a root buffer of its own in series there. The port buffer drives a trunk
to the tree's root (BUFx24) near the centre of the sinks, and the tree is
built with BUFx4, BUFx8 and BUFx12 below it, at most 50 ps of slew at the
registers and 20 ps of skew. With BUFx12 cells at the port and the root, the
first branches came out with a stage of fanout one, and clk_core had ten
levels (run 025). The tree's leaves are clusters of up to 30 sinks within
100 um. Without them, the placement with the spare cells gave clk_core nine
levels, through an extra level of the tree's top whose first branches were
six buffers of fanout one below the root, and a level more at the leaves
(run 030). The SRAM clock pins are hung on the register tree after it
is built, each macro on a buffer of its own at the depth of the registers.
The registers on every port path are balanced to within 30 ps of their mean
arrival. The clk_tx tree feeds the two pass-through bands from the
north-edge pin.

The trees of the signed-off layout are listed below, from the tree builder's
report.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 14 14

   * - Clock
     - Sinks
     - Levels
     - Latency at SS (ps)
     - Skew (ps)
     - Run
   * - clk_core
     - 8,427
     - 7
     - 274.8 to 304.2
     - 29.5
     - 033
   * - clk_tx
     - 1,155
     - 4
     - 176.4 to 178.9
     - 2.5
     - 033

The clk_core sinks include the 227 spare flip-flops. The tree builder counts
its skew with the spares, and keeps back 47 ps of its limit for legalizing
and routing. Release 1.2 had 8,200 sinks, 293.1 to 306.7 ps and 13.6 ps of
skew on clk_core, and 180.0 to 185.2 ps on clk_tx (run 026).

Cells of all three Vt may be used, with SLVT at most 32% of the instances.

16.7 Spare Cells
----------------

The block carries clusters of spare cells in its base layers, so that a
functional fix found after the base layers are released can be made in
metal. The plan is sized for a fix of up to about 40 gates and 4 flip-flops
inside one unit's region, such as a changed drop rule in the pool arbiter or
a new configuration bit and the logic that it gates.

Each cluster holds one cell of each role below, all RVT, 12 instances and
1.44 um2. Every master is allowed in both kits: none has an xp33 drive, the
flip-flop is not SLVT, and none is on the layout's dont-use list (xp and x1p
drives, SDF, DHL, DLL and the larger ICG cells), so the kit-update ECO leaves
every spare as it is. The kit has no two-input mux cell, so a mux is an
AO22x1 with the cluster's inverter on its select. The design's registers
take their reset synchronously through their D logic, so the spare
flip-flop is a plain DFFHQNx1 and takes the reset through a spare gate.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Role
     - Master
     - Use
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - random logic
   * - inv
     - INVx1_ASAP7_75t_R
     - inversion, mux select
   * - aoi21, oai21
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - conditions of a rule
   * - xor2, xnor2
     - XOR2x1_ASAP7_75t_R, XNOR2x1_ASAP7_75t_R
     - compares and parity
   * - mux2
     - AO22x1_ASAP7_75t_R
     - two-input mux with an inverted select
   * - buf2, buf4
     - BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
     - a longer hop, and the output of a spare flip-flop
   * - dff
     - DFFHQNx1_ASAP7_75t_R
     - state, a sink of the clk_core tree
   * - tie
     - TIELOx1_ASAP7_75t_R
     - the cluster's 22 inputs

A cluster holds 10 gates and a flip-flop, so four clusters hold a fix of 40
gates and 4 flip-flops.

The reach of a cluster follows from the wire that a fix adds. A fix joins a
spare by a hop out from the net that it taps and a hop back to the load,
each up to the reach L. Each hop is taken as driven by an x1 gate at SS,
whose delay rises by 6.56 ps/fF over the added load (NAND2x1, the weakest
spare gate, at 20 ps input slew, from the Liberty tables), on wire with the
updated kit's signal estimate of 0.191 fF/um and 32.3 ohm/um, into a load of
0.92 fF, with the 5% OCV of sign-off. The two hops then add 31.2 ps at
L = 11.29 um, the updated kit's setup margin (run 028). Every logic cell must
have a spare of each role within 11.29 um (Manhattan). A hop driven by a
flip-flop (9.7 ps/fF) reaches only 9.2 um with a gate hop, so a spare
flip-flop's output that goes further is taken through the cluster's BUFx4
(1.9 ps/fF). The tapped net's own driver is taken at the x1 gate's slope. A
register output (9.7 ps/fF) tapped over the full reach costs about 5 ps
more.

The reach covers only the wire. The spare gates of a fix add their own
delay, about 23 ps a level at SS with OCV, which must come from the slack of
the paths that the fix changes. A level with the full reach of wire takes
about 54 ps, so a fix cannot add a level on the paths within that of the
updated kit's limit.

The spares themselves took the updated kit's setup margin from +31.2 ps to
+12.5 ps (run 034), since the logic moved around them. At that margin two
hops reach 4.6 um, so on a path within about 30 ps of the updated kit's
limit a fix must use a spare nearer than the reach, or re-drive through the
cluster's BUFx4.

The sites are derived from the floorplan alone (``scripts/spare_plan.py``).
A checkerboard lattice of pitch P covers every point of the rows within P.
A lattice point on a macro, in its halo or in a fence moves to the nearest
legal point within P/2, and clusters are then added, each where it covers the
most, until every row point outside the macros is within P. P = 8.64 um (32
rows) leaves 2.65 um of the reach for the cluster's own extent and its move
in legalization, and the floorplan check measures the reach on the final
layout (worst 11.21 um, run 033). The plan gives 227 clusters, 149 on the
lattice and 78 added along the macros and the die edges, by region as below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Region
     - Logic
     - Clusters
   * - header_west
     - hdr registers at the west edge
     - 21
   * - header_channel_1
     - between the low bitmap halves
     - 13
   * - header_channel_2
     - the context channel, classifier and bitmap word logic
     - 21
   * - header_channel_3
     - between the high bitmap halves
     - 16
   * - header_east
     - drain, pool, events and command registers at the east edge
     - 32
   * - payload_west
     - rx registers at the west edge
     - 24
   * - payload_middle
     - ICRC, FIFO channels and realignment, above and below the FIFO row
     - 77
   * - payload_east
     - wdat registers at the east edge
     - 23
   * - Total
     -
     - 227

The spares are 2,724 instances and 328 um2, 4.9% of the 55,471 instances
and 4.1% of the 8,012 um2 of standard cells of the routed layout with
spares (run 033), or 5.2% of the function's 52,747 instances and 5.8% of
the 5,648 um2 of its synthesized cells. Neighbouring lattice points stand
2P = 17.3 um apart, so one place in the rows has one or two clusters
within reach, and a fix that needs four flip-flops at one place draws them
from clusters up to about 2P away, through the BUFx4 of each. Within reach of
the cells of every unit stand far more than four clusters (the floorplan
check counts them).

No cluster stands in a pass-through fence. The fences are exclusive regions
of the pass-through pipeline, which has no logic between its register
stages. The ten rows of the stage 2 fence lie within reach of the clusters
on both sides, and those of the stage 1 fence, which runs along the north
edge, within reach of the clusters below it.

Every input of a spare is tied low through the cluster's tie cell and every
output is left open. The spares are ``dont_touch`` at every stage, so
repair and resizing leave them, and every spare is fixed in place once
legalized, so the tree builder, repair and the router's legalization do not
move it. The spare flip-flops are sinks of the clk_core tree, with D tied
low, so that a fix uses them without a new clock wire and with the skew of
the registers around them. They are free of ``dont_touch`` while the tree
builder runs, since it stops on a sink that carries it. No spare is in a
scan chain, which remain 16 balanced chains. The spare flip-flop has no
scan input, and the layout's dont-use list bars the scan flops, so a
flip-flop that a fix uses stays outside the chains and is not covered by the
scan test. No spare flip-flop is on clk_tx. A fix in that domain would take
its clock from a leaf of the clk_tx tree in the nearest fence.

The spares are inserted after global placement (``flow/spares.tcl``) and
legalized with the design. The final stage of both kits writes the spare
list (instance, master, x and y of the lower-left corner in um, region), and
``scripts/check_floorplan.py`` holds the final DEF to this plan: the
clusters by master and by region, every input tied, no output loaded, no
spare resized, moved off its region, removed or in a chain, every logic cell
within reach of a spare of each role, four clusters in reach of each unit's
cells, and the list equal to the layout.

17. Scan
========

The block has full scan in 16 chains whose lengths differ by at most one flop,
about 545 flops each for the estimate of section 12. Flops are swapped to SDFH
after the floorplan, and the chains are stitched by location after global
placement. Where a chain passes between clk_tx and clk_core flops it goes
through a DLLx1 lockup latch, which the sign-off configuration lists. The four
reset synchronizer flops stay outside the chains, and no chain ends on a
synchronizer's first stage. Clock gates (ICGx1) are inferred or instantiated
on every register group that has an enable, with SE on scan_en. The RTL ties
scan_out low, and the chains reach the scan ports in layout.

The HARD_SHARE register of release 1.4 (section 18.3) is a spare DFFHQNx1,
which has no scan twin, so it is on no chain, and shift and capture can
neither set nor read it. Its stuck-at faults are then not observed by scan,
and neither are those of the logic that only it reads or whose effect only it
passes on. These are the pins of write3, write3_n, mode_next_n, mode_d, the
flip-flop (CLK, D, QN), hard_share_p, index3_n, index3 and read3, the five
re-drive buffers, the HARD_SHARE inputs of crowded_mode (B1, B2) and both
inputs of body0's read arm (A1, A2), which the register gates. That is 40
pins, or 80 stuck-at faults. In capture the
register holds whatever it last loaded, so a test-pattern generator takes it
as unknown unless the core reset is held through the test. An unknown
HARD_SHARE also hides the stuck-at-1 faults of the occupancy arm that
crowded_mode joins (the AND2 of occupancy[15] and high_water[15]) whenever
that arm is low. Holding the register clear in scan mode would need
``scan_mode`` in its reset, which the RTL does not have, so the change leaves
it as is. No test-pattern generation was run on either release, so these
counts come from the netlist's structure alone, and the register's function
is covered by the testbench runs of section 19.2.

18. Kit Update and ECO
======================

After sign-off on the current kit, ``scripts/derive_kit.py`` derives the
updated kit from the installed one at build time, into the build folder.
Nothing of the kit is committed. The derived kit contains the following.

* Liberty at SS, TT and FF for the R, L and SL libraries, with every cell of
  drive xp33 in all three Vt and every SLVT flip-flop marked
  ``dont_use``. A flip-flop is a cell whose Liberty has an ``ff`` group, so
  latches (the scan lockup latches among them) and integrated clock gates
  are not banned. Every cell group is otherwise the kit's text unchanged.
* The three cell LEFs, unchanged. The banned cells keep their views, as in a
  kit update, so that a database built before the update still reads.
* The technology LEF, unchanged. The kit's technology LEF gives no area or
  edge capacitance for any routing layer, so there is no term to raise.
* The extraction rules with every routing layer's coupling and fringe
  capacitance multiplied by 1.1, and every resistance unchanged.
* The flow's per-layer RC estimates (``setRC.tcl``) with every layer and
  wire capacitance multiplied by 1.1.
* The ban list, one cell name a line.

The derivation bans 107 cells, counted by family and Vt in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Family
     - R
     - L
     - SL
     - Total
   * - 30 combinational families, xp33 only (INV, NAND2, NAND3, NOR2,
       NOR3, 11 AOI, 12 OAI, A2O1A1I, O2A1O1I)
     - 30
     - 30
     - 30
     - 90
   * - DFFHQN, DFFLQN
     - 0
     - 0
     - 6
     - 6
   * - SDFH, SDFL
     - 0
     - 0
     - 8
     - 8
   * - DFFHQ, DFFLQ, DFFASRHQN
     - 0
     - 0
     - 3
     - 3
   * - Total
     - 30
     - 30
     - 47
     - 107

``scripts/check_kit.py`` checks the derived views against the kit: every
cell of the kit present in every derived Liberty and LEF, every banned cell
``dont_use`` in every Liberty file, no other cell's mark changed, the cells
otherwise unchanged, every capacitance 1.1 times the kit's and every
resistance the kit's, and the ban list equal to the rule applied afresh.

18.1 Cells at Sign-off
----------------------

The dont-use lists of synthesis and layout bar every xp and x1p drive from
the start. This is the project's own choice: the fractional drives of this
library are weak and routed poorly at the block's density, so the signed-off
netlist holds no xp33 cell, and the update's xp33 ban swaps nothing. The
signed-off netlist of run 033 holds 62,055 instances, 6,570 of them tap
cells and 2,724 spares, by Vt as below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Vt
     - Instances
     - Share
   * - R
     - 53,764
     - 86.6%
   * - L
     - 4,379
     - 7.1%
   * - SL
     - 3,898
     - 6.3%
   * - Macros
     - 14
     - 0.0%

The largest families are below, all Vt together.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Family
     - Instances
     - Note
   * - BUF
     - 12,647
     - port, hold and repair buffers, the clock trees and 454 spares
   * - INV
     - 10,774
     - 227 spares among them
   * - SDFH
     - 9,350
     - every flip-flop of the scan chains
   * - AO32
     - 7,143
     -
   * - TAPCELL
     - 6,570
     -
   * - XOR2
     - 2,207
     - 227 spares among them
   * - ICG
     - 673
     - clock gates

Of the 9,581 flip-flops, 227 of them spare DFFHQNx1 of RVT, 34 are SLVT,
and the update bans them: 21 SDFHx1, 10 SDFHx2 and 2 SDFHx3, and one
DFFASRHQNx1 in the core reset synchronizer. The 379 SLVT clock gates
(ICGx1) are not flip-flops and stay. No spare is of a banned master. Synthesis and repair left no other cell that the update
bans. ``scripts/cell_mix.py`` computes these figures from the netlist.

18.2 ECO
--------

The ECO (``flow/eco.tcl``, ``make eco``) reads the signed-off database with
the derived Liberty and RC estimates. It swaps each banned instance to its
nearest allowed equivalent: a flip-flop keeps its function and drive and
takes LVT, or RVT where no LVT cell exists, and any other cell keeps its
function and Vt and takes the allowed drive nearest its own. It then times
the routed wires, extracted with the derived rules, in both modes at SS and
FF, and runs only the repair that a miss calls for: ``repair_design`` for
slew, capacitance and fanout, setup and hold repair for their own misses.
Only new and resized cells move, and only the nets whose pins changed are
routed again. Outline, pins and the fourteen macros stay as signed off.

The ECO leaves every spare as it is. No spare master is banned, so the swap
passes them by, the spares are ``dont_touch``, so repair neither resizes
nor removes them, and they are fixed, so legalization leaves them in place.
The ECO writes the spare list of the updated kit, and the floorplan check
holds the ECO's DEF to the spare plan in the same way as the signed-off one.

Its sign-off configuration ``signoff/alnair_rob_eco.toml`` includes the same
locked limits, names the derived views, and freezes ports, pins, pin order,
outline, logic, placement and the clock tree against the signed-off DEF
itself, which the sign-off command reads with the derived LEFs because they
keep the banned cells. The frozen check then counts the swapped cells as
resized, and any cell that the repair adds, removes or moves. Its
own target is zero banned instances, which ``scripts/check_banned.py``
checks against the ban list. ``scripts/check_macros.py`` holds the fourteen
macros' origins and orientations to the signed-off DEF.

18.3 Metal-Only Change
----------------------

Release 1.4 adds limit register 3, POOL_MODE (sections 7 and 8.2), in metal
only, on the updated-kit layout of the kit-update ECO, whose base layers are
taken as released. Cells, places, die, pins, pin order, macros and the clock
tree stay as the ECO left them. The changed RTL is the RTL of ``rtl/`` with
``eco/hard_share.patch``, which carries its reason, and the changed design's
testbench is the release 1.3 one with ``eco/hard_share_tb.patch``. ``make
metal-rtl`` applies both to copies under ``build/metal_eco``, and ``make
metal-synth`` synthesizes the changed RTL with the release 1.3 design's
script and settings. The change has its own sign-off configuration,
``signoff/alnair_rob_metal_eco.toml``, with the locked limits and the derived
kit of section 18.2, and its own hand-off views (integration notes, section
11). Since the FIFO changes of section 10.5 every layout was laid out again,
and the change was made again on each new ECO layout (runs 065 and 067). Its
points are found on a new netlist by ``scripts/find_points.py`` (``make
metal-points``), which matches each point's function of the registers on
the old and the new netlist. Its gate list against run 034's netlist is kept
as ``flow/hard_share_run034.eco``, which no build reads.

The change needs the gates below, written against the ECO's netlist in
``flow/hard_share.eco``. They form the write enable of index 3 from the
class registers, the new flip-flop with its synchronous reset, the OR of
HARD_SHARE into the occupancy side of the drop rule, and the read of bit 0
at index 3. The wider limit-index decode needs no gate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Gate
     - Role
     - Function
   * - index3_n
     - NAND2
     - not (class index bits 1 and 0)
   * - index3
     - INV
     - class index bits 1 and 0
   * - write3_n
     - NAND2
     - not (LIM_WRITE in Classify at index 3)
   * - write3
     - INV
     - LIM_WRITE in Classify at index 3
   * - mode_next_n
     - AO22
     - next HARD_SHARE, inverted: data bit 0 on a write, else the register
   * - mode_d
     - NOR2
     - the same, true, forced low by the core reset
   * - hard_share
     - DFF
     - the HARD_SHARE register on clk_core, its output inverted (QN)
   * - hard_share_p
     - INV
     - HARD_SHARE, true
   * - crowded_mode
     - AO22
     - (occupancy >= HIGH_WATER) or HARD_SHARE
   * - read3
     - NOR2
     - LIM_READ in Classify at index 3
   * - body0
     - AO22
     - event body bit 0 as before, or HARD_SHARE on a read of index 3

The points that the gates join are nets of the netlist, each checked by the
planner against its driving instance and master, so that the change cannot
land on another netlist. They were found by their meaning: a simulation of
the netlist's logic on random register values was compared with the RTL's
functions of the same registers. Synthesis folded the drop rule into the
classifier. The compare ``occupancy >= HIGH_WATER`` ends in an AO21 whose
one load is an arm of the AO331 that forms the drop, and the share compare,
which follows the context read, enters that gate on other pins, so
crowded_mode takes the AO21's place at that pin and the share compare gains
no gate. The index test of both limit opcodes is one AND5, whose inputs are
the opcode terms, ``index[7:2] == 0`` in two parts and a NAND2 of
``index[1]`` and ``index[0]``. The NAND2's pin takes another input of the
same AND5 (index bits 7 and 3 clear), which turns ``index <= 2`` into
``index <= 3`` without a gate or a tie; a simulation of the decode with
forced command words gave index 3 of both limit opcodes the command kind of
index 2, and left every other command kind as it was. The bitmap commands
take their index test from another net (index bits 7 to 1). The pool's
write enables and the event-body mux decode both index bits in full, so
none of them relied on index 3 never occurring. The equivalence runs below
prove all of this for the whole netlist.

``scripts/eco_plan.py`` takes each gate onto the free spare of its role
nearest the cells that it joins, the gates with most fixed neighbours first,
and moves each gate again towards the gates it shares nets with until no
spare is nearer. A gate whose output takes a moved pin stands beside that
pin's cell, so that the old path it joins keeps its wire. Where a point's
driver stands further from its new load than the spare reach of section
16.7, a spare BUFx4 beside that driver re-drives the point, and the net's
other paths see only a short stub. The plan then needs the fifteen gates and
one flip-flop below, of the spare plan's 40 gates and 4 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 12 32

   * - Gate
     - Spare
     - x (um)
     - y (um)
     - Region
   * - index3_n
     - spare_071_nand2_0
     - 143.37
     - 61.29
     - header_channel_3
   * - index3
     - spare_068_inv_0
     - 141.53
     - 58.05
     - header_channel_3
   * - write3_n
     - spare_068_nand2_0
     - 141.21
     - 58.05
     - header_channel_3
   * - write3
     - spare_058_inv_0
     - 138.13
     - 49.14
     - header_channel_3
   * - mode_next_n
     - spare_049_mux2_0
     - 142.78
     - 41.04
     - header_channel_3
   * - mode_d
     - spare_049_nor2_0
     - 141.37
     - 41.04
     - header_channel_3
   * - hard_share
     - spare_049_dff_0
     - 143.26
     - 41.04
     - header_channel_3
   * - hard_share_p
     - spare_033_inv_0
     - 143.05
     - 26.73
     - header_channel_3
   * - crowded_mode
     - spare_033_mux2_0
     - 144.94
     - 27.27
     - header_channel_3
   * - read3
     - spare_068_nor2_0
     - 141.37
     - 58.32
     - header_channel_3
   * - body0
     - spare_021_mux2_0
     - 168.70
     - 14.31
     - header_east
   * - re-drive of class_index[0]
     - spare_118_buf4_0
     - 152.50
     - 92.61
     - payload_middle
   * - re-drive of class_index[1]
     - spare_039_buf4_0
     - 138.89
     - 32.13
     - header_channel_3
   * - re-drive of limit_write
     - spare_088_buf4_0
     - 143.05
     - 75.33
     - header_channel_3
   * - re-drive of not limit_wdata[0]
     - spare_030_buf4_0
     - 143.05
     - 22.95
     - header_channel_3
   * - re-drive of not LIM_READ
     - spare_084_buf4_0
     - 145.42
     - 73.98
     - header_channel_3

The change touches 37 nets: 16 new ones, the ten points (five of them now
loaded by a re-drive buffer alone, and the NAND2's output left with only its
driver), and the tie nets of the eleven clusters whose spares it uses, which
lose those inputs. The control signals that the change joins lie between x
141 and 192 um and y 11 and 96 um, so several new nets run longer than the
spare reach, up to 71 um (``eco_read3``). The reach bounds the distance of
every logic cell to its nearest spare, not the span of a change whose
signals come from three units, and the re-drive buffers keep those lengths
off the existing paths.

The planner's timing is the slack through each moved pin, each point's
driver and each new gate, at SS and FF in both modes: before the joins on
the ECO's routed wires, after the joins on the placement estimate, and on
the routed and extracted change (the record of run 065). The functional
mode's figures for the changed paths are below, in ps, from the flow's own
timing, which has no OCV.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path through, SS setup / FF hold
     - before
     - planned
     - routed
   * - AO331 arm (drop rule)
     - 91.1 / 69.4
     - 29.6 / 89.8
     - 31.8 / 84.5
   * - D of event_body[0] (read of bit 0)
     - 157.3 / 44.0
     - 85.5 / 40.4
     - 85.2 / 56.6
   * - D of the new flip-flop
     - (none)
     - 69.2 / 51.7
     - 85.7 / 57.6
   * - class_context[0] (limit data bit 0)
     - 102.0 / 26.6
     - 82.0 / 25.5
     - 81.7 / 35.3
   * - limit_write (u_pool AND4)
     - 262.1 / 111.8
     - 253.1 / 112.1
     - 267.0 / 112.5
   * - class index bit 1 (INV)
     - 208.7 / 141.5
     - 120.5 / 177.5
     - 171.6 / 148.7
   * - class index bit 0 (INV)
     - 341.1 / 203.9
     - 69.2 / 219.8
     - 85.7 / 209.2
   * - not LIM_READ in Classify
     - 190.0 / 83.3
     - 172.5 / 81.5
     - 136.6 / 85.6
   * - core reset (buffer)
     - 140.3 / 205.1
     - 119.9 / 225.2
     - 131.5 / 201.6
   * - AND5 of the limit-index decode
     - 255.2 / 118.8
     - 235.2 / 106.9
     - 254.7 / 108.5

The drop rule loses 59 ps of its 91 ps margin once routed, since
HARD_SHARE reaches it from a register over 40 um of wire, and the read of
bit 0 loses 72 ps on the 71 um run of ``eco_read3``. The tap on
``class_context[0]`` costs its other paths 20 ps. Every path through the
change keeps over 31 ps of setup at SS and over 35 ps of hold at FF in the
flow's timing, and sign-off's slack check, with OCV, passes on the changed
layout (run 065), so no further buffer is needed.

The stage (``flow/metal_eco.tcl``, ``make metal-eco``) reads the ECO's
routed database, joins the spares' pins as the plan gives them, frees them
from their tie nets and destroys the wires of the touched nets. Because the
router also moves neighbouring wires and clock trunks when it repairs its
markers, every other net is then made a special net with its wires and vias
as special shapes (``scripts/hold_nets.py``), and the router routes only the
touched nets, on M1 to M7 with the signal layers of section 16. The routed
nets are spliced back into the joined DEF, so every other net keeps its
wiring byte for byte. The final session extracts the layout with the
derived rules and writes the DEF, GDS, netlist, parasitics, the spare list
with its use column and the record of the change
(``build/metal_eco/6_metal.record.txt``), which ``scripts/eco_record.py``
writes: each used spare with its function and pins, each touched net with
its wire before and after, the slack through every probe before, planned
and after, and the stage's setup and hold before and after. It fails if any
cell was added, removed, resized or moved. No cell is. A hold or setup
repair would use spares only, and none was needed.

``equivalence-metal`` proves the changed layout's netlist equal to the
changed RTL from reset in functional mode, with the spare flip-flop named
as its RTL register (``scripts/name_registers.py``), and its bad case
compares the same netlist with the RTL without the change, which must fail
at the new points. From the reset that comparison gives no answer: a
command reaches the classifier only after its packet passes the ICRC
(section 8.1), and no relation between the registers was found within
1200 s (release 1.4). The bad case therefore takes as reference the ECO's
netlist, which ``equivalence-eco`` proves equal to the RTL from reset, and
compares the registers one to one by name, the spare flip-flop with its
unused self. It must end with a difference, list every point that differs,
and each must be the change's: the spare flip-flop that holds POOL_MODE,
the command-kind register ``u_classifier.access_kind`` (index 3 is CFG_BAD
without the change), the drop rule's register ``class_pool_drop`` and the
two registers that a drop steers (``class_stage``, ``bitmap_op[0]``), and
bit 0 of the event body (the read of index 3). Run 065 found these nine
points and no other. With the ECO's netlist in place of the changed one,
the comparison finds them equal and the check fails, as it must.
``check-masks`` compares the GDS with the ECO's layer by layer
(``scripts/check_masks.py``), and any base layer or grid layer that differs
fails it. ``check-floorplan-metal`` holds the unused spares to the plan of
section 16.7 and the used ones to the record.

The new flip-flop is a spare DFFHQNx1, which has no scan twin, so it is not
on a scan chain (section 17).

19. Verification
================

19.1 Models
-----------

Two Murphi models check the ordering rules before the classifier and bitmap
RTL is written, and ``make model`` runs them outside CI. The ordering model
has packets of two QPs with a window of four in a PSN space of 16, with loss,
reordering, duplication, pool exhaustion and a slow copy engine. It checks
exactly-once placement in PSN order, ownership of the staging slots, the pool
count and freedom from deadlock, and it includes the full window. The
slot-pipeline model runs the stages of section 10 cycle by cycle, with the
SRAM, the update register, the bypass, the drain queue and configuration
accesses, and with only the stall at acceptance. It checks that every access
sees every earlier access of its QP, that no slot is overwritten before its
copy, and the latency bound. Neither model has the HARD_SHARE mode of
release 1.4, which the testbench alone checks.

19.2 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the interface specification. It has at most twelve runs, which take under
40 s together. The changed design of release 1.4 (section 18.3) takes the
same bench with ``eco/hard_share_tb.patch``, whose reference model has limit
register 3 and whose two added runs test HARD_SHARE clear and set, index 3
written and read, index 4 and above still bad, the reset value and the mode
changed in traffic. Its reference model predicts every write
command, copy command and event, and its DMA model checks at the end that host
memory holds every delivered payload at its placement. The parser model keeps
exactly four descriptors. The workload run offers four phases with every
output ready: one-beat packets over many QPs every two cycles, one QP every
four cycles, back-to-back headers of one QP, and long packets with
``rx_tvalid`` always high. The pass-through input is inverted every cycle and
the payload data on every accepted beat, so in the long-packet phase the
pass-through and payload flops toggle every cycle. That phase is the power
window, marked by the figures ``long_phase_start_ns`` and
``long_phase_end_ns``. The run prints the figures below, whose goals are
locked.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Goal
     - Meaning
   * - headers_per_kcycle
     - at least 500
     - headers accepted per 1,000 cycles, many QPs
   * - qp_headers_per_kcycle
     - at least 250
     - the same for one QP
   * - beats_per_kcycle
     - at least 1,000
     - rx beats accepted per 1,000 cycles, long packets
   * - write_latency_cycles
     - at most 8
     - longest time from a ``hdr`` handshake to ``wcmd_valid`` rising, over
       the whole run

19.3 Sign-off and own checks
----------------------------

The locked limits hold the periods, uncertainties and port budgets by mode,
the IR limit of 3%, M7 as top signal layer and M9 as top supply layer, the
macro power, the reset maximum delay and the four goals above. They set the
cell ceiling at 96,000, twice the planned 48,000 instances, because synthesis
settings alone move the count by half. The project's own scripts check the
rest: the instance count against 48,000, utilization at freeze, the SLVT
share, the pin edges and bit order, macro orientation and keep-outs, the scan
chains through a shift simulation, a four-state simulation in which no control
output is unknown after reset, the banned cells after the ECO, and the spare
cells against the plan of section 16.7 in both kits. The instance count
judges the function's cells alone, and the spares are counted apart.

20. The 1,200 MHz Grade
=======================

Release 1.5 adds a faster speed grade: the same block with clk_core at
1,200 MHz. It is a new layout on the updated kit (section 18.1), made from
the release 1.4 function, in the outline and with the pins of release 1.4.
The 1,100 MHz layouts of releases 1.3 and 1.4 stay as they are and still
rebuild byte for byte.

20.1 Clocks, budgets and rate
-----------------------------

The grade's clocks and port budgets are listed below. The input and output
delays keep the neighbours' share of the clk_core period at 1,100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Item
     - Grade
     - Derivation
   * - clk_core period, func
     - 0.833 ns
     - 1,200 MHz
   * - clk_tx period, func
     - 1.0 ns
     - unchanged, the pass-through bus stays on the transmit clock
   * - shift period, both clocks
     - 10 ns
     - unchanged
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - unchanged
   * - clk_core input delay
     - 330 ps
     - 360 / 909 of the period (39.6%)
   * - clk_core output delay
     - 412.5 ps
     - 450 / 909 of the period (49.5%)
   * - ``txp_*`` delays
     - 450 ps in and out
     - unchanged, on clk_tx
   * - maximum delays
     - 0.833 ns
     - the reset pins and the scan links between the clocks, one clk_core
       period
   * - clk_core input to its register
     - 473 ps
     - 833 − 330 − 30
   * - register to clk_core output
     - 390.5 ps
     - 833 − 412.5 − 30
   * - SRAM read data to the Classify register
     - about 530 ps (estimate)
     - 833 − 240 access − 30 − flop setup

The parser and the DMA engine must meet the tighter budgets at their side
(330 ps of the period in, 412.5 ps out), and the integration notes (section
12) say so. The SRAM figures rest on the macros' typical-only views with the
10% derate of section 12.2, so they are estimates. The grade's SRAM paths
keep 42.5 ps of setup at SS (read data into ``u_bitmap.word_rotated``, run
041).

One header every two cycles is 600 million headers a second. A 64-byte
frame takes 84 bytes on the line with its preamble and gap, so 400 Gb/s
carries 595 million of them a second, and the grade keeps line rate at the
smallest frame when the headers are spread over QPs. One QP takes a header
every four cycles (section 10.2), 300 million a second, which is line rate
for frames of 147 bytes and up. At 1,100 MHz the block keeps line rate from
72-byte frames. The times that follow from cycle counts shrink with the
period: the payload FIFO's 39 beats cover 32.5 ns of ``wdat_ready`` low
(35.5 ns at 1,100 MHz), and the 259 cycles of the reset release take 216 ns.
The bench goals per 1,000 cycles are unchanged (section 19.2), and the bench
runs at 0.833 ns so that its activity and power window are the grade's.

The macro power of section 12.2 scales with the clock: 2.73 mW for each
256x128 macro and 1.31 mW for each 128x64, 26.9 mW in all. The sign-off
configuration keeps the run-time Liberty copies without internal and
leakage power, so the locked figure is the whole macro power. The IR limit
stays at 3% per rail.

20.2 What the grade keeps and what is its own
---------------------------------------------

The grade keeps the die (201.096 x 155.52 um), the core and its inset,
every pin with its shape, edge, order and bit order, and the function with
every cycle count of sections 2, 9, 10, 11 and 13 and of the interface
specification. The same-QP loop keeps its spacing of section 10.2 (the next
access of a QP at r + 4 at the earliest), a write command follows its header
within 8 cycles (7 in the bench), and a header is accepted every two cycles.
It also keeps the register map with POOL_MODE (section 8.2), the sixteen
scan chains and the spare cells' function (section 16.7). The sign-off
configuration holds the ports, pins, pin order and outline to release 1.4's
DEF.

The grade's own, each decided from a report of the grade: the spare plan,
the clock trees, the hold cells, the Vt mix and the sizing. Macro places,
fences, channels and the supply grid were judged and kept (section 20.4).
Its kit is the updated kit from synthesis on: the derived views and
extraction, with the SLVT flip-flops and the xp33 cells barred.

20.3 RTL
--------

The grade implements the release 1.4 function: the frozen RTL with the
change of section 18.3. ``rtl1200/`` holds the units that the change
touches (the package, the classifier and the pool), one module per file,
and the grade's design description names them beside the frozen units.
``make check-grade-rtl`` holds each of them equal to the frozen unit with
the change applied, and fails if a unit that the change touches is missing.
POOL_MODE is an ordinary register there (``u_pool.hard_share``), so
synthesis maps it to a flip-flop with a scan twin, the layout puts it on a
chain, and the synchronous core reset clears it with the other limit
registers. Its D logic and its loads lie between scan flip-flops, so the 76
faults that release 1.4 leaves unobserved (section 17) are within reach of
the scan test. No ATPG is run here, so the grade's fault coverage is not
measured.

No RTL change for timing was needed. The grade closed with the physical
levers alone at +32.6 ps of setup at SS (run 041), so no path was found
whose logic cannot fit in 833 ps, and the cycle behaviour is that of release
1.4 exactly.

20.4 Floorplan
--------------

The grade's synthesis at 0.833 ns has 36,337 cells and 5,669 um2, against
5,648 um2 for the frozen RTL at 0.909 ns, so the utilization at freeze is
52.3% of the die, and 60.6% of the core is filled once placed. Its first
placement with the floorplan of release 1.4 came out at +26.5 ps of setup at
SS, and its worst twenty paths ran inside the ingress unit, from
``beat_keep`` and ``beat_data`` into the ICRC's ``stage1_partial``
registers, and from the core reset synchronizer to the control outputs. No
macro path was among them (run 040). The grade therefore keeps the two
bands, the macro rows and channels, and the pass-through fences of section
16.2. Global routing of the grade ends with 34 tracks of overflow on 32
gcell edges and no edge short of tracks, as the 1,100 MHz layout does, and
the router leaves no violation.

The supply grid is that of section 16.4, with the M5 pairs over the edge
columns. The grade drops 2.22% on VDD and 2.19% on VSS (run 041), under the
3% limit, so the grid is kept.

20.5 Spare cells
----------------

The grade keeps the function of section 16.7: 40 gates and 4 flip-flops
within reach of every unit, the same cluster of twelve cells, every input
tied, the flip-flops on the clk_core tree and off the scan chains. The
uniform lattice of release 1.3 spread the ICRC cone of the ingress unit and
cost 21.8 ps on the current kit and 18.7 ps on the updated kit (runs 033
and 034). The grade thins the lattice where the logic is timing-bound. Over
the ICRC cone, the box from x = 0 to 66 um and y = 91.8 to 134 um, the
lattice pitch is 17.28 um, which leaves a quarter of the clusters there, and
the reach in the box is 22.58 um. Elsewhere the pitch stays 8.64 um and the
reach 11.29 um. The plan gives 215 clusters, 2,580 cells, against 227 in
release 1.3.

The reach follows from the grade's own margin, taken once the spares are
placed. By the hop model of section 16.7, two hops of 11.29 um cost 31.2 ps
at SS with OCV. The grade's worst setup slack at SS is +32.6 ps, and +35.3
ps on the worst path outside the box (run 041), so a fix outside the box
can take the full reach on any path. Inside the box two hops of 22.58 um
would cost about 50 ps, more than the ICRC paths keep, so a fix there takes
its spares through the cluster's BUFx4 or from a cluster nearer than the
reach. The floorplan check measures the reach on the final layout: the
worst logic cell stands 11.02 um from its nearest spare of some role, and
every unit has at least 19 clusters in reach.

20.6 Clock trees
----------------

The trees are judged on skew, insertion delay and the hold and repair cells
that they cost, against run 034. Leaves of 20 sinks within 30 um were tried
first (run 040 and the layout before run 041): they cut the routed clk_core
spread at SS in the final stage's report from 37.3 to 28.4 ps, but took nine levels in place of seven,
48 ps more insertion delay, 408 more clock buffers and 1,133 more hold
cells, and put the function over its instance target. The grade therefore
keeps release 1.3's leaves of 30 sinks within 100 um, the BUFx16f port
buffers, the BUFx24 root, and the SRAM clock pins on leaves of the register
tree. The hold cells fall with the HB delay cells of section 20.7.

The table below gives the trees of run 034 and of the grade, from the
sign-off reports (skew and mean arrival at SS) and from the flow's own
reports (the tree builder, and the routed spread of the register arrivals
at SS).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Run 034
     - Grade, run 041
     - Change
   * - clk_core levels
     - 7
     - 7
     - 0
   * - clk_core builder latency at SS, ps
     - 274.8 to 304.2
     - 277.9 to 303.2
     -
   * - clk_core builder skew, ps
     - 29.5
     - 25.3
     - −4.2
   * - clk_core routed spread at SS, ps
     - 30.8
     - 40.1
     - +9.3
   * - clk_core skew at sign-off, ps
     - 37.3
     - 34.9
     - −2.4
   * - clk_core mean arrival at sign-off, SS, ps
     - 275.7
     - 268.4
     - −7.3
   * - clk_tx mean arrival at sign-off, SS, ps
     - 170.2
     - 168.6
     - −1.6
   * - clock buffers
     - 651
     - 664
     - +13
   * - hold cells
     - 7,511
     - 5,702
     - −1,809

The routed spread of the flow's report is wider than run 034's by 9.3 ps,
while sign-off's own skew figure is 2.4 ps smaller. Most of the registers
stand behind the synthesized clock gates, whose branches the tree builder
balances against the free ones only coarsely, and the two figures weigh
those branches differently. Both stay within the limits of the tree check
(section 20.8).

20.7 Hold cells and the ECO stage
---------------------------------

Hold repair strung two or three BUFx4 or BUFx2 on each scan link that needed
hold, and the function ended 11.8% over its instance target (run 040).
Hold repair alone may now take the HB delay cells, which the dont-use list
bars for every other step: one takes a link's hold. Freed for every step,
they also served as weak buffers on scan-enable nets, whose slew sign-off
then failed. Hold repair also put them between 50 ports and their port
buffers, so the stages after placement hold the nets between the ports and
their buffers. The function has 51,377 instances, 7.0% over 48,000.

The routed layout then passes through an ECO stage, the script of the
kit-update ECO (section 18.2) on the grade's routed database, which repairs
slew, load, setup and hold on the routed parasitics with a margin of 10% on
slew and load. On the layout of run 041 it found nothing to repair, and its
layout is the one signed off.

20.8 Closure and sign-off
-------------------------

The grade's targets and the figures of run 041 are listed below. Release
1.9 lays the grade out again with the repeated FIFO read of section 10.5
and an ECO hold margin of 5 ps (run 065). Release 1.10 lays it out again
with skipped beats freed together with a held one, and hold repair before
the ECO stage keeps 8 ps of margin in place of 10 ps, which holds the
function at 52,483 instances (+9.3%) where 10 ps gave 52,960 (+10.3%, run
067). The figures of both stand in the release document.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Target
     - Limit
     - Run 041
   * - setup slack, func, SS
     - at least 0
     - +32.6 ps
   * - hold slack, func and shift, FF
     - at least 0
     - +9.0 ps
   * - static IR drop per rail
     - at most 3%
     - 2.22% VDD, 2.19% VSS
   * - total power, TT, workload window
     - (estimate)
     - 74.2 mW, 28.8 mW of it in the macros
   * - instances of the function
     - 48,000 within 10%
     - 51,377 (+7.0%)
   * - cells in all
     - at most 96,000
     - 53,957 placed
   * - spare cells
     - section 16.7 with the thinned box
     - 215 clusters, 2,580 cells, worst reach 11.02 um
   * - SLVT share
     - at most 32%
     - 9.1%
   * - banned instances
     - 0
     - 0
   * - clk_core tree at SS, routed
     - spread 50 ps, mean 300 ps, port spread 30 ps
     - 40.1, 245.5 and 13.7 ps
   * - clk_core tree at FF, routed
     - spread 40 ps, mean 200 ps, port spread 30 ps
     - 25.8, 154.2 and 9.0 ps
   * - clk_tx tree at SS and FF, routed
     - spread 20 ps, mean 200 and 130 ps, port spread 30 ps
     - 9.3 and 6.0, 156.6 and 95.9, 5.5 and 3.1 ps
   * - bench per 1,000 cycles at 0.833 ns
     - 500, 250, 1,000 and 8 cycles
     - 500, 250, 1,000 and 7 cycles
   * - RTL changes for timing
     - each with its report
     - none

No target needed a second attempt. The worst setup paths run from
``u_ingress.beat_keep`` into the ICRC's ``stage1_partial`` registers (+32.6
to +42.1 ps), from the egress job pointer into the FIFO's free list (+35.3
ps), and from the bitmap's run length into the classifier's update register
(+36.9 ps). The worst hold endpoints are scan links in the egress unit
(+9.0 ps at FF).

The sign-off configuration ``signoff/alnair_rob_1200.toml`` includes the
grade's locked limits, takes the derived kit as platform and corners, and
names the grade's design description (period 0.833 ns, the release 1.4
bench). The project's own checks run on the grade as on the other layouts:
equivalence of the routed netlist with the grade's RTL and its bad case (two
pass-through flip-flops with their D nets swapped must differ), the grade's
RTL against the frozen RTL with the change, the scan shift through all 16
chains, the four-state reset run, the floorplan and scan check with the
spare plan, banned instances, SLVT share, utilization, the tree check, port
buffer distances, the layout hash list and the hand-off read-back.

21. Power and Area Recovery
===========================

Release 1.6 lays the release 1.4 function out again on the updated kit at
1,100 MHz, for less power and cell area, in the outline and with the pins of
release 1.4. The recovery's layout takes the place of release 1.4's changed
layout (run 037) as the 1,100 MHz layout that goes forward. Releases 1.3, 1.4
and 1.5 stay as they are and still rebuild byte for byte.

21.1 Goals and what is kept
---------------------------

The recovery keeps every bar of the 1,100 MHz limits and adds two goals,
measured by sign-off on the workload window of section 19.2 at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Goal
     - Limit
     - Run 037 (release 1.4)
   * - standard-cell power, power less macro power
     - at most 40.8 mW
     - 45.40 mW
   * - standard-cell area, spares included
     - at most 7,600 um2
     - 8,011.6 um2

The recovery keeps the die and core of release 1.4, every pin with its
shape, edge, order and bit order, the function of release 1.4 with every
cycle count of sections 2, 9, 10, 11 and 13, the register map with
POOL_MODE, the sixteen scan chains, and the spare cells' function of
section 16.7. Its RTL is the release 1.4 function's, kept once in
``rtl1200/`` beside the frozen units for both the 1,200 MHz grade and the
recovery (section 20.3), so POOL_MODE is a scan flip-flop on a chain here as
in the grade. The bench is release 1.4's, run at 0.909 ns, so that the
workload and its power window are those of run 037. The sign-off
configuration holds the ports, pins, pin order and outline to release 1.4's
DEF.

The recovery's own are the placement, the clock trees, the scan order, the
hold and repair cells, the sizing and Vt mix, and the spare plan's sites,
each decided from its own reports. The floorplan, the bands, the fences,
the channels and the supply grid are those of section 16.

21.2 Baseline by cause
----------------------

``scripts/power_book.py`` books sign-off's per-instance power report
(``power/instances.tsv``) by cause and unit, with the area of each cause
from the cell LEFs. A cell that repair added has no unit in its name, and
takes the unit of the cell that drives it. Hold cells are classed by the
end of their chain: a scan link (it ends on an SI pin), a macro pin, a port
path (it starts after an input port's buffer or ends at an output port's
buffer), or a functional path. The table below books run 037 and, for
reference, the 1,200 MHz grade (run 041, at 1,200 MHz). Both sum to
sign-off's figure of power less macro power exactly.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cause
     - Cells, 037
     - mW, 037
     - um2, 037
     - Cells, 041
     - mW, 041
     - um2, 041
   * - clock buffers
     - 649
     - 4.92
     - 148.2
     - 662
     - 5.33
     - 157.5
   * - clock gates
     - 673
     - 0.95
     - 176.6
     - 673
     - 1.03
     - 176.6
   * - registers
     - 9,355
     - 13.41
     - 3,410.1
     - 9,356
     - 13.45
     - 3,410.9
   * - combinational logic
     - 25,984
     - 12.71
     - 2,708.1
     - 26,312
     - 13.73
     - 2,769.9
   * - hold cells
     - 7,511
     - 4.48
     - 607.7
     - 5,702
     - 1.87
     - 377.1
   * - repair cells
     - 5,797
     - 3.88
     - 430.7
     - 5,888
     - 4.73
     - 394.5
   * - port buffers
     - 2,778
     - 4.75
     - 202.5
     - 2,784
     - 4.97
     - 203.0
   * - spare flip-flops
     - 227
     - 0.29
     - 66.2
     - 215
     - 0.30
     - 62.7
   * - spare gates
     - 2,497
     - 0.00
     - 261.5
     - 2,365
     - 0.00
     - 247.6
   * - total
     - 55,471
     - 45.40
     - 8,011.6
     - 53,957
     - 45.40
     - 7,799.8

The registers' power is almost all in four units: the egress unit (6.24 mW,
its three 512-bit data stages), the pass-through bus (3.50 mW on clk_tx),
the ingress unit (3.12 mW) and the payload FIFO. The kit's scan flip-flop
has no internal power on its clock pin, so a register whose data stands
still draws almost nothing, and the registers' power follows their data.
The hold cells of run 037, by class, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Class
     - Cells
     - mW
     - um2
     - Cause
   * - scan links
     - 2,481
     - 0.45
     - 189.8
     - chains stitched by place, across leaves of the tree
   * - port paths
     - 1,915
     - 1.52
     - 160.4
     - the inputs' minimum delay of 0 ps against the registers' clock
   * - macro pins
     - 1,233
     - 1.27
     - 97.5
     - the SRAMs' hold requirement of about 50 ps at every input
   * - functional paths
     - 1,882
     - 1.24
     - 160.1
     - skew between branches, gated against ungated in most cases

The clock gating and the data activity of the workload window come from
``scripts/gate_activity.py``, which reads the DEF and the pin activity that
sign-off annotates. In run 037, 7,949 of the 9,350 registers of the
function (85.0%) stand behind a clock gate. The table below gives, for the
register groups whose data moves most, the share of cycles in which their
gate is open and the share of cycles in which their output changes.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Register group
     - Bits
     - Gated
     - Open, % of cycles
     - Changes, % of cycles
   * - ``u_passthru.stage1_data``, ``out_data``
     - 1,024
     - no
     - 100
     - 100
   * - ``u_ingress.beat_data``
     - 512
     - yes
     - 100
     - 99.0
   * - ``u_egress.coarse_data``, ``fine_data``
     - 1,024
     - yes
     - 97.5
     - 96.5
   * - ``u_egress.output_data``
     - 512
     - yes
     - 96.0
     - 94.5
   * - ``u_ingress.u_icrc.stage1_partial``
     - 128
     - yes
     - 100
     - 55.3
   * - ``u_ingress.beat_keep``
     - 63
     - yes
     - 100
     - 1.0

The bench inverts the payload and the pass-through word on every beat, so
the wide data stages change in nearly every cycle in which they load, and
their gates are open only in the cycles that carry a beat. The keep
register shares its gate with the beat data and changes only on a packet's
last beat, and since the kit's scan flip-flop draws no power on its clock
pin, a register that loads an unchanged value costs nothing. The other
gated units open their gates in few cycles (bitmap 1.5%, drain 5.0%,
classifier 7.6%). The 249 ungated registers outside the pass-through stages
are single-bit valid flags, counters and pointers, which change in at most
28.3% of the cycles (the payload FIFO's write pointer). No register group
was found that loads in a cycle without need, so the recovery makes no RTL
change for power.

21.3 Levers
-----------

Each lever is judged by its measured gain on the same workload and is kept
only with it. The grade's layout of the same function, booked at 1,100 MHz,
is the first estimate. The clk_tx part of its power (the pass-through
registers, logic and repair cells, the txp port buffers and the clk_tx
tree, 3.5 to 6.3 mW) stays as it is, and the rest scales by 11/12, which
gives 41.9 to 42.1 mW, so levers beyond the grade's settings must give at
least 1.1 to 1.3 mW. The expected gains below come from the reports named
beside each. They are estimates until a layout measures them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Lever
     - Expected gain
     - Report and reasoning
   * - HB delay cells for hold repair alone (section 20.7)
     - 2.8 mW, 230 um2
     - hold rows of the booking: the grade's 5,702 hold cells drew 1.87 mW
       at 1,200 MHz (1.71 mW at 1,100 MHz) against run 037's 7,511 cells
       and 4.48 mW
   * - scan chains ordered on the clock tree (section 21.4)
     - 0.2 mW, 106 um2
     - the scan-link class of the booking; on the grade's placement the
       tree stage's hold repair inserted 1,667 cells in place of 3,273, at
       the grade's 0.066 um2 a hold cell
   * - recovery stage on the routed database (section 21.5)
     - 0.5 to 1.0 mW, 50 to 100 um2
     - downsizing of repair and logic cells on paths with slack, and LVT to
       RVT (4% less internal power, from the kit's tables, at most 0.15 mW
       on run 037's 3.73 mW of LVT internal power); the stage's change list
       and the booking
   * - hold margin of the flow, 10 ps
     - 0.3 mW at 5 ps (estimate)
     - held in reserve: the port and macro classes carry most hold cells,
       and a lower margin is tried only if the goals are missed, never
       below 5 ps, which a chip's flat timing may take from the block
   * - placement density
     - 0.3 mW (estimate)
     - held in reserve: shorter nets at a higher global placement density,
       judged at global route on overflow and setup
   * - clock trees (section 21.6)
     - none planned
     - the tree's buffers draw 4.92 mW; release 1.3's leaves are kept
   * - spare flip-flop clocks (section 21.7)
     - none, kept on the tree
     - 0.29 mW in the 227 spare flip-flops
   * - RTL change for power
     - none
     - section 21.2

The first three levers give 3.5 to 4.0 mW and about 390 to 440 um2 against
the 4.6 mW and 412 um2 that the goals need, so the two levers in reserve
may be needed. The area of the spare plan rises by 17.4 um2 with the
uniform lattice of section 21.5.

21.4 Scan order on the tree
---------------------------

Once the trees are built, the chains are stitched again along them
(``flow/scan_order.tcl``). The walk starts at each clock's port buffer,
clk_tx first, and at each net of the tree takes the branches behind clock
gates first, then the buffered branches, then the net's own scan
flip-flops, each nearest first from the last flip-flop. Only the scan
flip-flops (SDFH) are taken, so the spare flip-flops and the reset
synchronizers, which are sinks of the same leaves, stay off the chains. A
link then joins two flip-flops of one leaf, or the last of one leaf and the
first of a neighbouring one, and where it joins a gated and an ungated
flip-flop of one leaf it runs from the later clock to the earlier one. The
order is cut into 16 chains whose lengths differ by at most one, and a
lockup latch stands where a chain passes from clk_tx to clk_core, as
before. The chains keep their scan ports and port buffers, and repeaters
that drove only an SI pin of the old order are removed. On the grade's
placement, 8,403 of the 9,351 links joined flip-flops of one leaf net.

Chain 0 holds only pass-through flip-flops and ends on scan_out[0], and
chain 1 passes from clk_tx to clk_core through the lockup latch. The stage
writes each chain's first and last flip-flop, and the sign-off
configuration names chain 0's last flip-flop in its crossing entry for
scan_out[0], which sign-off's crossing check holds to the netlist. The scan
ports keep their budgets of section 15 in the functional mode, and the
flow's repair and sign-off time them wherever the cut puts a chain's end.

21.5 Recovery stage and the margin kept
---------------------------------------

The routed database passes through the ECO stage of section 20.7, which
repairs what the routed parasitics show, and then through a recovery step
in the same run. The step downsizes cells and raises their Vt where setup
at SS keeps the margin below, and hold is then mended again at FF with the
hold cells, and slew and load again where the step broke them. Cells whose
width changes are legalized in place and their nets routed again. A Vt
change keeps the footprint and needs no new routing.

The margin follows from the spare plan of section 16.7, applied to the
layout's own slack after the spares are placed. The recovery keeps release
1.3's uniform lattice (pitch 8.64 um, 227 clusters), so the reach is 11.29
um everywhere and no region is thinned: at 1,100 MHz the ICRC cone is not
the limit that it was at 1,200 MHz, and inside the grade's thinned box two
hops of 22.58 um would cost 64 ps. Two hops of 11.29 um cost 31.2 ps at SS
(run 041), so every path keeps at least 31.2 ps, and the recovery stops
there. The step holds that margin in the flow's own timing, which read
setup below sign-off on both routed layouts of the updated kit (24.8
against 32.6 ps in run 041, 1.6 against 12.5 ps in run 037), so sign-off's
slack stays above the hop cost. Its hold read within 0.2 ps of sign-off's
(9.2 against 9.0 ps in run 041).

The margin covers the wire of a fix only. Its spare gates add about 23 ps
a level (section 16.7), which must come from the slack that the path keeps
beyond the margin. The fixes that the spare plan is sized for lie in the
control units (a changed drop rule in the pool, a new configuration bit),
so the cells of the pool, classifier, drain, bitmap, configuration and
event units are left out of the step, and their paths keep the slack that
routing gave them. Those units draw about 0.1 mW of the 45.4 mW, so
leaving them out costs no measurable gain. Every sign-off bar holds: setup
at SS and hold at FF in both modes, slew, load, IR, no banned instance, and
SLVT at most 32%.

21.6 Clock trees
----------------

The trees keep release 1.3's settings (section 16.6): leaves of 30 sinks
within 100 um, the BUFx16f port buffers, the BUFx24 root and the SRAM clock
pins on leaves of the register tree. The clock gates are cells of the
netlist, placed by the placer beside their registers, and the tree builder
drives each gate as a sink and builds a tree of its own below it. The gated
branches below the bitmap, drain and classifier gates are open in under 8%
of the cycles, so their buffers draw little.

The tree is held to one figure: the spread of the clk_core register clock
arrivals at SS in the routed timing of the flow, gated branches included,
at most 50 ps. Sign-off's skew stands beside it in the figures. The two
differ because sign-off takes the skew of the clock pins at the ports'
registers and of the launching and capturing pairs, while the flow's spread
takes every register (run 041: 40.1 against 34.9 ps; run 034: 30.8 against
37.3 ps). The tree check still holds every limit of section 20.8: the
spread, the mean arrival and the port registers' spread of both clocks at
SS and FF.

21.7 Spare flip-flop clocks
---------------------------

The spare flip-flops stay on the clk_core tree. With its clock pin tied
low, a spare flip-flop saves its share of the 0.29 mW of the 227, and the
leaf load of its clock pin. But a register without a clock breaks
sign-off's constrained check: on the grade's layout, a spare flip-flop
whose clock pin was tied to its cluster's tie cell was reported as an
unclocked register pin by the timer's setup check, which must be clean.
A metal change would also have to route a new clock wire from the nearest
leaf net and remove the tie, and that leaf's arrival would move by the new
pin and wire (release 1.4's change took a spare flip-flop already on the
tree, section 18.3). On the tree, a fix takes the flip-flop as it stands,
with the skew of the registers around it.

21.8 Closure and sign-off
-------------------------

Each idea is judged at placement or global route, with the scan flops, the
clock gates, OCV and uncertainty in, and its power on the workload's
activity from a sign-off power run. Routing starts only with no overflow
and timing nearly met, and the last violations go by the ECO stage. If three
different, well-founded attempts still miss a goal, it stays open in the
pending list with its best figure and cause.

The sign-off configuration ``signoff/alnair_rob_lp.toml`` includes the
recovery's locked limits, takes the derived kit as platform and corners, and
names the recovery's design description (period 0.909 ns, the release 1.4
bench). The project's own checks run on the recovery as on the other
layouts: equivalence of the routed netlist with the RTL and its bad case,
the RTL of ``rtl1200/`` against the frozen RTL with the release 1.4 change,
the scan shift through all 16 chains, the four-state reset run, the
floorplan and scan check with the spare plan, the function's instances
against 48,000 within 10%, banned instances, SLVT share, utilization, the
tree, port buffer distances, the layout hash list and the hand-off
read-back.

21.9 Results
------------

The recovery's layout is that of run 047, built from the settings of
``flow/grade_lp.tcl``, and the whole sign-off command judged it with
``--record``. It meets the area goal with 7,521.0 um2 and misses the power
goal with 42.47 mW. The power goal stays open in the pending list after
three attempts, and the recovery is not signed off on it.

Each lever's measured gain is listed below, from sign-off's power and
placement checks on the same workload window (runs 044 to 047). A lever is
kept only where it gained.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - Lever
     - Power, mW
     - Area, um2
     - Kept
     - Run
   * - the grade's settings, chains on the tree, uniform lattice, ECO
       stage (against run 037)
     - −2.41
     - −356.8
     - yes
     - 044
   * - of which the chains on the tree (scan-link hold cells)
     - −0.45
     - −189.0
     - yes
     - 044
   * - timed placement keeps none of its buffers
     - −0.11
     - −71.7
     - yes
     - 045
   * - hold margin of 5 ps
     - +0.13
     - +48.4
     - no
     - 045
   * - BUFx8 roots of the gated branches
     - −0.41
     - −62.1
     - yes
     - 045
   * - recovery step of the ECO stage
     - −0.08
     - −28.6
     - yes
     - 047
   * - placement and repair priced on the port trace
     - −0.10
     - +71.7
     - no
     - 046
   * - the same at three times the price
     - +0.14
     - +117.3
     - no
     - 046
   * - SRAM clocks one level up
     - (stopped)
     - (stopped)
     - no
     - 046

The chains' gain is that of the scan-link class of the booking (2,481 cells
and 0.45 mW in run 037, 13 cells in run 047), and the recovery step's is
taken between the routed layout before the ECO stage and after it. The step
resized 1,828 cells, 1,299 of them to a smaller size, 387 to another Vt
and 142 to a larger size, and left the worst setup slack at 31.2 ps in the
flow's timing. At TT the leakage is 0.05 mW of the 42.5 mW, so a higher Vt
saves only the few percent of internal power that the kit's tables give.

The standard-cell power by cause is listed below against release 1.4 (run
037) and the 1,200 MHz grade (run 041, at 1,200 MHz).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cause, mW
     - Run 037
     - Run 041
     - Run 047
   * - clock buffers
     - 4.92
     - 5.33
     - 4.80
   * - clock gates
     - 0.95
     - 1.03
     - 0.96
   * - registers, egress / pass-through / ingress / rest
     - 6.24 / 3.50 / 3.12 / 0.55
     - 6.25 / 3.50 / 3.10 / 0.60
     - 6.03 / 3.39 / 2.95 / 0.55
   * - logic, egress / ingress / pass-through / FIFO / rest
     - 5.01 / 3.42 / 3.21 / 1.01 / 0.06
     - 5.84 / 3.77 / 3.12 / 0.92 / 0.08
     - 5.55 / 3.45 / 2.43 / 0.70 / 0.06
   * - hold cells, macro / port / functional / scan
     - 1.27 / 1.52 / 1.24 / 0.45
     - 0.75 / 0.44 / 0.36 / 0.31
     - 0.75 / 0.53 / 0.33 / 0.00
   * - repair cells
     - 3.88
     - 4.73
     - 4.92
   * - port buffers
     - 4.75
     - 4.97
     - 4.79
   * - spare flip-flops
     - 0.29
     - 0.30
     - 0.29
   * - total
     - 45.40
     - 45.40
     - 42.47

The layout's other figures against the same two runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 037
     - Run 041
     - Run 047
   * - standard-cell area, um2
     - 8,011.6
     - 7,799.8
     - 7,521.0
   * - instances of the function (against 48,000)
     - 52,747 (+9.9%)
     - 51,377 (+7.0%)
     - 47,733 (−0.6%)
   * - spare cells
     - 2,724
     - 2,580
     - 2,724
   * - hold cells
     - 7,511
     - 5,702
     - 2,976
   * - clk_core clock buffers (builder)
     - 651
     - 664
     - 760
   * - clk_core insertion at SS, sign-off mean
     - 275.7 ps
     - 268.4 ps
     - 288.5 ps
   * - clk_core skew at sign-off
     - 37.3 ps
     - 34.9 ps
     - 36.0 ps
   * - clk_core routed spread at SS, flow
     - 30.8 ps
     - 40.1 ps
     - 37.9 ps
   * - SLVT share
     - 7.0%
     - 9.1%
     - 4.4%
   * - worst distance to a spare of each role
     - 11.21 um (run 034)
     - 11.02 um
     - 11.20 um
   * - setup WNS, func, SS / TT / FF
     - +12.5 / +183.8 / +249.6 ps
     - +32.6 / +173.8 / +220.6 ps
     - +37.2 / +182.8 / +239.7 ps
   * - hold WNS, func, SS / TT / FF
     - +27.3 / +16.1 / +7.4 ps
     - +28.1 / +18.5 / +9.0 ps
     - +36.4 / +20.2 / +9.9 ps
   * - setup WNS, shift, SS / TT / FF
     - +3,528 / +3,669 / +3,744 ps
     - +3,584 / +3,703 / +3,766 ps
     - +3,655 / +3,748 / +3,799 ps
   * - hold WNS, shift, SS / TT / FF
     - +27.3 / +16.1 / +7.4 ps
     - +28.1 / +18.5 / +9.0 ps
     - +36.4 / +20.2 / +9.9 ps
   * - static IR drop, VDD / VSS
     - 2.19% / 2.34%
     - 2.22% / 2.19%
     - 2.35% / 2.11%
   * - total power at TT, macros included
     - 71.69 mW
     - 74.19 mW
     - 68.78 mW

The power goal is missed by 1.67 mW. Part of what remains lies in the data
paths: the 512-bit and 576-bit buses that change in every cycle of the
window across the die (registers 12.9 mW, their logic), the inverter that
follows every scan flip-flop's QN on the way to a port (the kit's scan
flip-flop has no Q output), and the 10 fF loads of the output ports, which
the specification fixes. The pins, the bench's data and the cell library
set these. Two more causes in the booking were not tried. The repair cells
drew 4.92 mW, more than in release 1.4 (3.88 mW, run 037) and in the
1,200 MHz grade (4.73 mW, run 041), although the recovery's placement kept
none of its own repair buffers. The clk_core tree grew to 760 buffers in
7 to 8 levels with 288.5 ps of insertion at SS, against 651 buffers and
275.7 ps in run 037, and drew 4.80 mW, and no lever on the tree's
structure (cluster size, buffer sizes, levels) was tried. The window-128
derivative (section 22) started its tree and repair settings from these
two causes, and release 1.8 took them back to the recovery (sections 21.10
and 21.11).

The tree's figure, the spread of the clk_core register arrivals at SS in
the flow's routed timing, is 37.9 ps against the limit of 50 ps, and
sign-off's skew is 36.0 ps. The flow takes every register's arrival,
gated branches included; sign-off takes the launching and capturing pairs
and the ports' registers.

The setup margin that the spare plan needs holds: sign-off's worst setup
slack at SS is +37.2 ps, above the 31.2 ps that two hops of 11.29 um cost,
so a fix can take the full reach on any path, and the floorplan check
measures 11.20 um as the worst distance from a logic cell to its nearest
spare of each role.

21.10 Release 1.8: causes and levers
------------------------------------

Release 1.8 lays the recovery out again from the same RTL, limits, bench,
outline and pins, as a fourth attempt at its power goal, and its layout
takes the place of run 047's. Release 1.6's layout still builds from its
release commit e8a10ba. Before any change, run 047's layout was rebuilt
and its repair and hold cells were listed with the path each one serves
(``flow/repair_cells.tcl``) and joined with sign-off's per-instance power
(``scripts/repair_book.py``, run 060). Four groups held most of the
repair cells' 4.92 mW:

- 1,152 INVx1 cells in pairs on the 576 runs of 38 um from the stage 1
  flip-flops to the stage 2 gates (1.81 mW). The placement's setup repair
  put them in, in the pass that buffered the design's 195 failing
  endpoints, on paths that had 695 ps of slack before it. They are not
  crosstalk cures, and they stayed with those cures left out.
- 181 buffers that drove the far txp_out port buffers in the channels from
  the stage 2 fence, over 92 um (0.90 mW). The 196 listed south pins had
  their buffers 10.1 to 12.8 um away.
- 171 buffers on the payload's write data, from the inverter after each
  ``beat_data`` flip-flop's QN to its FIFO slice's pin, 88 um on the
  median (1.12 mW, of which 0.99 mW is the switching of the runs). The
  register feeds both the ICRC cone and one of eight slices 180 um apart,
  which the RTL fixes. The ICRC cone's own setup repair and the
  ``beat_keep`` fan-out carried 0.15 mW.
- The tree's 760 clk_core buffers ended in 440 leaf buffers at level 7,
  with the registers at levels 7 and 8, behind 636 clock gates at level 6.

Each lever was measured alone on the same synthesized netlist, through the
ECO stage, by sign-off's power, electrical and slack checks, and kept only
for its gain. The levers and what each cost in setup and hold are listed
below (runs 060 and 061).

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 12 22

   * - Lever
     - Standard cells, mW
     - Setup SS, ps
     - Hold FF, ps
     - Kept
   * - none (run 047)
     - 42.47
     - +37.2
     - +9.9
     - (release 1.6)
   * - crosstalk cures left out
     - 42.48
     - +41.5
     - +9.2
     - no, slew failed on 4 pins
   * - far txp_out port buffers in the stage 2 fence
     - 41.88
     - +40.0
     - +11.9
     - yes
   * - setup repair kept off the stage 1 nets
     - 42.13
     - +42.8
     - +7.1
     - yes
   * - leaves of 40 sinks
     - 42.82
     - +30.1
     - +8.1
     - no, setup under 31.2 ps, area 7,620.4 um2
   * - both kept levers and leaves of 40
     - 41.35
     - +35.1
     - +12.4
     - no
   * - both kept levers
     - 40.94
     - +55.5
     - +10.4
     - yes, with the scan_en tree repaired

With both levers the scan_en tree carried an INVx1 over 53 um, whose
loads sign-off read at 0.373 ns of slew against 0.32. Both modes hold
scan_en constant, so no repair after placement saw it. The ECO stage of
the recovery repairs that tree with the case analysis lifted, on the
global routes' parasitics, with the stage's 10% margins (6 cells added and
7 resized). Its power recovery changed no cell. In run 047 it resized
1,828 cells only while the flow's setup slack came down from 32.7 ps to
the 31.2 ps margin; the new layout comes to it with 43.1 ps, and none of
its passes found a move within the margin.

The far port buffers stand 88.7 to 88.9 um from their pins, above the
header macros, so the 314 txp_out pins below the macros are listed as far
ports with that reason. The pass-through still takes two clk_tx cycles
from pin to pin, and sign-off's port budgets hold.

21.11 Release 1.8: results
--------------------------

Release 1.9 lays the recovery out again with the repeated FIFO read of
section 10.5 and the same settings (run 065). It draws 41.73 mW of
standard cells for 7,575.0 um2 (run 066). Release 1.10 lays it out again
with skipped beats freed together with a held one, and the gated branches'
roots take a BUFx12 in place of the BUFx8 of release 1.6, since the BUFx8
roots put the clk_core tree's mean latency at SS at 301.1 ps against the
300 ps of section 20.8 (297.9 ps with the BUFx12). It draws 41.42 mW for
7,574.6 um2 (run 067), so the power goal stays open, and its figures stand
in the release document. The figures below are release 1.8's.

The layout of run 062 is compared below with run 047 and with the
window-128 derivative's run 058 (section 22.20), on sign-off's figures on
the workload window at TT, booked by cause with ``scripts/power_book.py``.
Timing, skew, mean arrival and IR are sign-off's, the spread the flow's
routed report, and the densities and drops by region those of ``make
lp-regions``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Recovery, run 047
     - Recovery, run 062
     - Derivative, run 058
   * - total power, mW
     - 68.78
     - 67.22
     - 61.21
   * - macro power, mW
     - 26.31
     - 26.28
     - 20.76
   * - standard-cell power, mW (goal at most 40.8)
     - 42.47
     - 40.94
     - 40.46
   * - clock buffers, mW (cells)
     - 4.80 (832)
     - 4.77 (785)
     - 4.30 (593)
   * - clock gates, mW
     - 0.96
     - 0.88
     - 0.80
   * - registers, egress / pass-through / ingress / rest, mW
     - 6.03 / 3.39 / 2.95 / 0.55
     - 5.98 / 4.64 / 2.97 / 0.55
     - 5.72 / 4.37 / 2.90 / 0.54
   * - logic, egress / ingress / pass-through / FIFO / rest, mW
     - 5.55 / 3.45 / 2.43 / 0.70 / 0.06
     - 5.54 / 3.47 / 1.77 / 0.66 / 0.06
     - 5.32 / 3.55 / 2.13 / 0.77 / 0.05
   * - hold cells, macro / port / func / scan, mW
     - 0.75 / 0.53 / 0.33 / 0.00
     - 0.77 / 0.43 / 0.55 / 0.00
     - 1.01 / 0.57 / 0.27 / 0.00
   * - hold cells, macro / port / func / scan
     - 541 / 1,428 / 994 / 13
     - 746 / 1,063 / 1,674 / 14
     - 987 / 1,550 / 900 / 12
   * - repair cells, all, mW (cells)
     - 4.92 (4,580)
     - 2.19 (3,117)
     - 2.74
   * - repair cells on the stage 1 runs / far port drivers / FIFO write
       data, mW
     - 1.81 / 0.90 / 1.74
     - 0.00 / 0.01 / 1.80
     - (not read)
   * - port buffers, mW
     - 4.79
     - 5.42
     - 5.18
   * - spare flip-flops, mW
     - 0.29
     - 0.30
     - 0.23
   * - standard-cell area, um2 (goal at most 7,600)
     - 7,521.0
     - 7,514.4
     - 6,820.2
   * - instances of the function (plan)
     - 47,733 (48,000)
     - 46,875 (48,000)
     - 42,303 (43,000)
   * - spare cells, worst reach
     - 2,724, 11.20 um
     - 2,724, 11.10 um
     - 2,148, 11.15 um
   * - clk_core buffers, levels of the registers
     - 760, 7 to 8
     - 719, 6 to 7
     - 535
   * - clk_core spread at SS, flow
     - 37.9 ps
     - 40.2 ps
     - 28.4 ps
   * - clk_core skew at SS, sign-off
     - 36.0 ps
     - 39.6 ps
     - 30.7 ps
   * - clk_core mean arrival at SS, sign-off
     - 288.5 ps
     - 279.2 ps
     - 265.2 ps
   * - SLVT share
     - 4.4%
     - 5.7%
     - 3.3%
   * - setup at SS, func / shift
     - +37.2 / +3,655.1 ps
     - +55.4 / +3,680.4 ps
     - +47.7 / +3,661.0 ps
   * - setup at TT, func / shift
     - +182.8 / +3,747.6 ps
     - +203.6 / +3,765.6 ps
     - +198.0 / +3,752.6 ps
   * - setup at FF, func / shift
     - +239.7 / +3,798.8 ps
     - +254.1 / +3,813.0 ps
     - +242.0 / +3,803.4 ps
   * - hold at SS / TT / FF, func and shift
     - +36.4 / +20.2 / +9.9 ps
     - +37.1 / +22.0 / +10.4 ps
     - +37.8 / +20.8 / +9.7 ps
   * - static drop, VDD / VSS
     - 2.35% / 2.11%
     - 2.07% / 2.11%
     - 1.86% / 2.15%
   * - drop by region, VDD / VSS: payload west, FIFO row, header west and
       channels, header east end
     - (not read)
     - 2.02 / 2.11%, 2.07 / 1.53%, 1.53 / 0.95%, 1.42 / 0.85%
     - 1.40 / 1.80%, 1.16 / 2.15%, 1.55 / 1.90%, 1.35 / 1.88%
   * - density by region: payload west, FIFO row, header west and
       channels, header east end
     - (not read)
     - 51.1%, 37.4%, 28.6%, 41.5%
     - 46.6%, 22.5%, 32.8%, 48.1%
   * - gcell edges over adjusted capacity, before and after repair
     - 33
     - 10 and 10
     - 4 and 2

The standard cells come to 40.94 mW, 0.14 mW over the goal, so the goal
stays open in the pending list after this fourth attempt and the recovery
is not signed off on it. The repair cells that the levers took out left
the switching of their runs to the drivers: the stage 1 flip-flops now
drive the 38 um runs (pass-through registers 3.39 to 4.64 mW) and the far
port buffers the 89 um runs (port buffers 4.79 to 5.42 mW). What limits
the figure now is the data's own switching over the die: the pass-through's
576 bits from the north fence to the south pins, the payload's write data
over 88 um to the eight FIFO slices, the egress's 512-bit buses (11.5 mW of
registers and logic) and the clk_core tree. The setup margin that the
spare plan needs holds with +55.4 ps at SS against 31.2 ps, and the worst
distance from a logic cell to its nearest spare of each role is 11.10 um.

22. Window-128 Derivative
=========================

Release 1.7 is a derivative of the release 1.4 function with the window and
the reorder span at 128 PSNs, which the requirements allow after trial
synthesis. The bitmap halves to two macros, so the block has twelve. It is
laid out on the updated kit at 1,100 MHz, in an outline of its own set by
its first synthesis. Level, clock, mode and port names and every port's
width are those of release 1.4, so the parser, the DMA engine and the event
receiver connect to it unchanged. Releases 1.3 to 1.6 are not touched.

22.1 What changes and what stays
--------------------------------

The derivative differs from release 1.4 only as listed below. Every other
rule of sections 2 to 14 holds as written, with the window read as 128.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4
     - Derivative
   * - window and reorder span
     - 256 PSNs
     - 128 PSNs
   * - bitmap word per QP
     - 256 bits in two macros
     - 128 bits in one macro
   * - bitmap macros
     - four fakeram_256x128, two per bank
     - two fakeram_256x128, one per bank
   * - macros in all
     - 14
     - 12
   * - staging slot of a PSN
     - psn mod 256
     - psn mod 128
   * - staging ring
     - 256 slots of S bytes
     - 128 slots of S bytes
   * - run length R, copy slots
     - 1 to 256, 1 to 255
     - 1 to 128, 1 to 127
   * - bitmap command index
     - 0 or 1, above 1 CFG_BAD
     - 0, above 0 CFG_BAD
   * - init sweep
     - six 256x128 macros
     - four 256x128 macros, same 256 addresses and cycle counts
   * - outline and pins
     - 201.096 x 155.52 um, release 1.0 pins
     - section 22.9 and 22.10
   * - ports, widths, names, register map, POOL_MODE, latency, rates,
       queues, resets, clocks, modes, scan chains
     - as specified
     - unchanged

22.2 Classes
------------

A data header is classified by rules 1 to 12 of section 5.1 with the offset
ranges below. Rules 1 to 6 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 32

   * - Rule
     - Offset (psn − epsn) mod 2^24
     - Class
     - Event
   * - 6
     - 0
     - in order
     - none
   * - 7 to 10
     - 1 to 127, by bit and slot psn mod 128
     - duplicate, reserved, pool or staged
     - DUPLICATE, NAK_RESERVED, NAK_POOL or none
   * - 11
     - 128 to 2^23 − 1
     - drop
     - NAK_WINDOW
   * - 12
     - 2^23 to 2^24 − 1
     - drop
     - DUPLICATE

Offset 128 is out of window although release 1.4 would stage it, and the
event body carries the PSN and epsn as in section 9.

22.3 Bitmap
-----------

Each QP has one 128-bit bitmap word. QPN bit 0 selects the bank, QPN bits
8:1 the address, and each bank is one 256x128 macro. Bit i of the word is
set while the packet whose PSN mod 128 equals i is staged, and the head bit
is bit epsn mod 128.

The same-QP loop keeps its stages and cycles (section 10.2): read, rotate
the word to the head (seven stages), set, run search from the head (seven
levels), clear the run and write back. It is complete for a header of the
same QP four cycles later, because the next access of the QP is read at
r + 4 at the earliest and takes the update register in its Classify cycle.
The loop works on half the bits of release 1.4 at every stage, so its logic
depth drops by one level in the rotation and one in the search.

An in-order packet sets its head bit, and R is the number of consecutive
set bits from the head upward, modulo 128, head included. A word with every
bit set gives R = 128, so at most 127 slots are staged and copied. Offsets
1 to 127 can all be staged, so the full window, every bit set once the head
arrives, gives the longest run.

BMP_WRITE and BMP_READ take index 0, the whole word, in data[127:0] and in
the CFG_DATA body. A bitmap command with any other index, 1 included, gets
CFG_BAD and changes nothing. A release 1.4 driver that writes the high half
with index 1 is therefore told so. Storing nothing while acknowledging, or
dropping the index bit and overwriting the low word of a QP with staged
packets, would lose the staged bits, whose packets would never be copied
and whose pool slots would never return.

22.4 Runs and copy commands
---------------------------

A run of R > 1 makes one drain job of count = R − 1 slots (1 to 127) from
slot first = (epsn + 1) mod 128. The job gives one copy command, or two
where first + count > 128, with the values below. Order, reservation and
the wait for earlier writes are those of section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 16 32 32 20

   * - Command
     - ``cp_src``
     - ``cp_dst``
     - ``cp_count``
   * - only one
     - (ring << 12) + first × S
     - place + S
     - count
   * - first of two
     - (ring << 12) + first × S
     - place + S
     - 128 − first
   * - second of two
     - ring << 12
     - place + (129 − first) × S
     - count − 128 + first

22.5 Staging ring and pool
--------------------------

The staging ring of a QP is 128 slots of S bytes from ring << 12, at most
512 KiB for S = 4,096, and a staged packet is written at
(ring << 12) + (psn mod 128) × S, modulo 2^52. PSN 128 apart share a slot,
and the window keeps them from being staged at once. The ring wraps from
slot 127 to slot 0, which a run that crosses it sees as two copy commands.
The context has no ring size, so a ring that software allocates for more
slots (a release 1.4 driver's 256) works, and its slots 128 and up are
never written or read.

The pool rules of section 7 hold unchanged, with SHARE and the other limit
registers at their reset values. With staged counts that match the bitmap,
a QP has at most 127 packets staged, so a SHARE of 128 or more never binds,
with HARD_SHARE clear or set. A SHARE of 127 never refuses either, because
at 127 staged every slot of the window is set and a packet is a duplicate
(rule 7) before the pool is asked. A SHARE of 126 binds at 126 staged, for
the one free slot. A staged count that CTX_WRITE sets above 127 is compared
as in section 7. POOL_SIZE and HIGH_WATER are port-wide counts and are not
tied to the window.

22.6 Fields
-----------

Every field that the window narrows keeps its width, at the ports, in the
context word and in the event word, so that software and the neighbours
see the layout of release 1.4. The values that each can carry are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Field
     - Width
     - Values in the derivative
   * - ``cp_count``
     - 9
     - 1 to 127, bits 8:7 zero
   * - context staged (bits 35:27)
     - 9
     - 0 to 127 as the block writes it; CTX_WRITE may store any value, and
       configuration must keep it equal to the bitmap's staged bits
   * - command index (bits 15:8)
     - 8
     - 0 for a bitmap command, 0 to 3 for a limit command
   * - event index (bits 23:16)
     - 8
     - the command's index as received, CFG_BAD included
   * - CFG_DATA body of BMP_READ
     - 128
     - the whole bitmap word
   * - SHARE
     - 16
     - any value, refusing only at 126 and below while staged counts match
       the bitmap

22.7 Models
-----------

The ordering model (``model/ordering.m``) and the slot pipeline model
(``model/slot_pipeline.m``) do not change. They hold the window as a
parameter at 4, the smallest size at which a run, a reservation, a ring
wrap and a stale read collide, and none of their rules depends on the
window beyond its modulus. The testbench's reference model takes the window
from its package, and the derivative's bench sets it to 128.

22.8 Size
---------

The planned size of the derivative is 43,000 instances of the function in
the routed layout, held within 10% by the project's size check, as the
256 window is held to 48,000. The estimate starts from the recovery's
routed layout (run 047, 47,733 instances). Its bitmap unit synthesized to
7,143 cells, 1,235 of them flip-flops, and its search, rotation and word
registers scale with the window, so the derivative's bitmap unit takes
about half of them. Less about 3,566 instances the recovery's recipe gives
44,167, within 3% of the plan. The first synthesis confirms or corrects the
figure (section 22.12), and sign-off's cell ceiling is twice the plan,
86,000.

22.9 Outline and bands
----------------------

The outline follows from the first synthesis at 52% utilization, (cell area
+ macro area) / die area, 1.3 times as wide as tall, with the height on the
macro grid of 2.16 um. The twelve macros take 7,865.1 um2: four 256x128 of
1,404.48 um2 and eight 128x64 of 280.90 um2. Before synthesis the
release 1.4 function's 5,640.9 um2 less half its bitmap unit (503.0 um2)
gave about 5,138 um2 of cells, a die of about 25,000 um2 and 181 x 138 um.

The bands of section 16.2 stay, header band south and payload band north,
with the same data flow from west to east. Stacked from the south in a
die 138.24 um tall, the full height divides as below, with each fence at
the density of section 16.3 in the narrower die.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer of the stack
     - Height, um
     - From y, um
     - Release 1.4, um
   * - south inset
     - 2.16
     - 0
     - 2.16
   * - 256x128 macros (header band)
     - 84.00
     - 2.16
     - 84.00
   * - halo, rounded up to the macro grid
     - 2.40
     - 86.16
     - 2.40
   * - stage 2 fence, 11 rows (10 in release 1.4)
     - 2.97
     - 88.56
     - 2.70
   * - payload band between the fences
     - 43.47
     - 91.53
     - 61.29
   * - stage 1 fence, 11 rows
     - 2.97
     - 135.00
     - 2.70
   * - north inset
     - 0.27
     - 137.97
     - 0.27

The FIFO row is 33.6 um tall, so the payload band leaves about 9.9 um of
rows above and below it together, against 27.7 um in release 1.4. With
release 1.4's row of 133.9 um, 47 um of the band's width would be free
beside it, and the ingress and ICRC (1,076.7 um2 at synthesis), the egress
(1,628.6 um2) and the FIFO wrapper would not fit once the tree and repair
are added: run 047 grew its cells by 7,521.0 / 5,640.9 = 1.33 from
synthesis to routing.

The layout is therefore arranged by region rather than by band, as listed
below. The egress's realignment, write data registers and ``wdat_`` pins
move to the east end of the header band. The FIFO pairs close up to
0.216 um apart, since their wrapper logic is small, and the row of 102.1 um
moves east, 7.56 um from the core's east edge, above the egress. That
margin puts the row's west edge midway between two columns of the spare
lattice and leaves the strip east of the row room for spare sites (run
050). The header
macro row starts 5.4 um from the west edge, which leaves room for the hdr
port buffers within 10 um of their pins. Densities below are synthesized
area times 1.33 over each region's rows.

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - Region
     - Extent, um
     - Contents
     - Routed density
   * - payload band, west block
     - 71 x 43.5
     - rx registers, ingress, ICRC, FIFO write data
     - about 45%
   * - payload band, FIFO row
     - 102 x 43.5
     - eight FIFO macros in four facing pairs, 9.9 um of rows
     - FIFO wrapper only
   * - header band, west end and channels
     - 105 x 84
     - hdr registers, four 256x128 macros in two facing pairs, the loop
       logic in the context channel
     - about 40% of the rows beside the macros
   * - header band, east end
     - 76 x 84
     - egress with realignment and write data, drain, events, pool,
       configuration, every east pin
     - about 55%

Every pair of FIFO macros takes its write data from the west and gives its
read data to the egress below. Over the westmost macro the write data of
all four pairs pass, 512 bits, and over each later macro 128 fewer, so
512 bits are the most that any macro carries on M6 (525 tracks across the
row's 33.6 um), with 154 M6 and 206 M4 tracks in the rows beside the row.
Each pair's read data leaves its channel southward on M5 and M7, across the
stage 2 fence between the pass-through bits, into the header band's east
end. Global routing must show the row without overflow, and the densities
above are read per region at placement (section 22.13).

Within the header band the bitmap pair lies to the west and the context
pair to the east, both pin edges facing their channel. The loop logic
(the classifier and the bitmap's word logic) sits in and around the
context channel of 21.6 um, and the bitmap channel is 10.8 um wide.

The egress's move brings its switching, about 11.6 mW in run 047, to the
east end of the header band, and all 1,028 east port buffers into 86 um of
edge instead of about 153 um. Release 1.4's worst drop was in its edge
columns, and the recovery's grid dropped 2.35% against the limit of 3%.
The first placement's drop is read by sign-off's IR check on the placed
layout, by region, and the grid takes M5 straps at half the pitch over the
east end and the rx edge column if the drop there comes within 0.3 points
of the limit.

22.10 Pins
----------

The pins keep the edges of section 16.1 and are drawn from a table that
``scripts/pin_plan.py`` generates for the derivative's outline. Each edge's
pins stand at one pitch in the order below, alternately on M4 and M6, the
two horizontal layers, each centred on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 14 16

   * - Edge
     - Ports, south to north or west to east
     - Pins
     - Span, um
     - Pitch, um
   * - west
     - clk_core, rst_core_n, scan_en, scan_mode, scan_in, then ``hdr_``
       along the header band, and ``rx_`` along y = 72 to 135
     - 641
     - 63 for rx
     - 0.109
   * - east
     - scan_out, ``evt_``, ``cp_``, ``wcmd_``, ``wdat_``, from the south
       edge to the stage 1 fence, y = 2.5 to 135
     - 1,028
     - 132.5
     - 0.129
   * - north
     - pass-through slots, section 22.10
     - 578
     - 147.7
     - 0.256
   * - south
     - pass-through slots
     - 576
     - 147.7
     - 0.256

At an east pitch of 0.129 um each layer's pins stand 0.258 um apart, as on
the west edge (0.218 um). Snapped to their tracks, the M4 pins are at least
three M4 tracks (0.144 um) apart and the M6 pins at least two M6 tracks
(0.128 um), and the pin plan fails on any closer pair. The east pins were
first planned along the header band alone, 0.083 um apart. The first route
left 224 spacing violations on M4 there (run 051), which turned out to be
caused by a supply strap (section 22.13) rather than the pitch, and the
pins now use the whole edge, so that the ``wdat_`` pins beside the FIFO row
stand near its read data. Every port buffer stands within 10 um of its pin
(section 16.5).

The pass-through pins stand on M7 at a pitch of 0.256 um, four M7 tracks
of 0.064 um. Release 1.4's 0.32 um spans 184.6 um for the 576 bits and the
two clock-slot pins, more than the die is wide, and 0.31 um is no whole
number of tracks. At 0.256 um the 578 slots span 147.7 um, centred in the
die. Slot k from the west holds data bits 0 to 287 (k = 0 to 287), then
clk_tx and rst_tx_n (north only), then data bits 288 to 511 and control
bits 0 to 63, so bit i stands at the same x on both edges, in the
neighbour's order. Slot 0 stands at x = 16.576 um in the frozen outline,
and the interface specification gives every bit's x.

22.11 Flow
----------

The derivative takes the recovery's recipe (section 21) on the updated kit:
its repair and hold settings, the chains stitched along the tree, HB cells
for hold alone, the BUFx8 roots of gated branches, and placement that keeps
none of its own repair buffers. Two causes of the recovery's power were
not tried there (section 21.9): the repair cells drew 4.92 mW, more than
release 1.4's 3.88 mW, and clk_core's tree of 760 buffers in 7 to 8 levels
had 288.5 ps of insertion at SS against release 1.4's 275.7 ps. The
derivative therefore starts its tree and repair settings from the
recovery's booking, and its power is booked by cause as the recovery's was,
with no goal.

Both settings stay those of the recovery for part one, for the reasons
below, and the trial layout of run 052 books them (section 22.13).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cause
     - Recovery (run 047)
     - Derivative, part one
   * - clk_core tree
     - 760 buffers, 288.5 ps at SS, drawn over 201 x 156 um
     - Settings kept, since the insertion follows the die, which is 10%
       narrower and 11% lower. The trial tree has 551 buffers and 267.3 ps.
   * - repair cells
     - 4.92 mW, not booked by net
     - Settings kept. The trial books 4.71 mW, half of it (2.37 mW) on
       the pass-through bus, which crosses the die from stage 1 to stage 2
       and the south pins, so part two's repair settings start there.

22.12 First synthesis
---------------------

The first synthesis of the derivative's RTL (run 050) gave the counts below,
against the first synthesis of the 256 window (run 001) and the release 1.4
function's synthesis for the recovery. It replaces the estimate of section
13.4.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 001 (256)
     - Release 1.4 function (256)
     - Run 050 (128)
   * - synthesized cells
     - 36,110
     - 36,304
     - 32,642
   * - flip-flops
     - 9,243
     - 9,355
     - 8,813
   * - cell area, um2
     - 5,590.2
     - 5,640.9
     - 5,143.7
   * - bitmap unit, cells
     - 7,131 (19.7%)
     - 7,143 (19.7%)
     - 3,440 (10.5%)
   * - bitmap unit, um2
     - n/a
     - 1,006.0
     - 506.7
   * - macros
     - 14
     - 14
     - 12

The bitmap unit shrank by 3,703 cells, a little more than half, because the
search and rotation lose a level each besides halving. The drain lost 135
cells and the classifier 16, and the ingress gained 211 from the different
mapping of its ICRC cone. The planned size of 43,000 instances stands: the
routed trial layout holds 42,723 instances of the function (run 052), 0.6%
under it.

The outline follows at 52% utilization: (5,143.7 + 7,865.1) / 0.52 =
25,017 um2, 138.24 um tall on the macro grid, 180.954 um wide on the site
grid, 25,015.1 um2 and 1.309 times as wide as tall.

22.13 Placement and trial layout
--------------------------------

The placement at 0.909 ns, with the scan flip-flops, clock gates, OCV and
uncertainty in, meets setup at SS with +51.8 ps and hold at FF with
+17.7 ps (run 052). Its worst paths run from the bitmap's rotated word into
the pool's occupancy and inside the ICRC cone, as in every layout so far,
and no RTL change was needed for timing. The placement is shown below, with
the cells coloured by unit as in the README.

.. figure:: images/alnair_rob_w128_place.png
   :width: 100%

   Placement of run 052 (180.954 x 138.24 um), cells coloured by unit.

The egress (green) fills the header band's east end under the FIFO row,
the ingress (cyan) the payload band's west block, the bitmap's word logic
(yellow) the two channels, and the classifier (magenta) lies around the
context pair. Densities by region, taps included (``scripts/region_density.py``),
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Planned, routed
     - Placed
     - Routed trial
   * - payload band, west block
     - about 45%
     - 43.0%
     - 46.1%
   * - payload band, FIFO row
     - FIFO wrapper
     - 20.9%
     - 23.1%
   * - header band, west end and channels
     - about 40%
     - 30.9%
     - 32.7%
   * - header band, east end
     - about 55%
     - 47.2%
     - 48.2%

Global routing of the trial layout left 15 gcell edges one track over their
adjusted capacity, each with free tracks, so none over a layer's real
capacity (33 in the recovery's run 047). They lie in the south inset strip
at the header macros' edges, where the wires of the txp_out pins below the
macros run from their buffers in the channels to the pins, as in release
1.4 (section 16.5), and one lies at the FIFO row's west edge. Zero over the
adjusted capacity is not reached, and part two takes it up with the far
ports' buffers. Detailed routing
ended with no violation once the M5 grid's offset was moved from 2.58 um to
1.62 um: at 2.58 um the last regular strap stood 0.174 um from the east
edge, and its via pads broke the M4 spacing of every east pin (run 051).

The spare lattice keeps the pitch of 8.64 um and the reach of 11.29 um of
section 16.7, since the reach follows from the period, the updated kit's
wire capacitance and the x1 gates of a fix, which the derivative shares
with the recovery. The floorplan check finds 179 clusters and measures
11.10 um as the worst distance from a logic cell to its nearest spare of
each role (run 052).

Sign-off's IR check cannot read a placed layout (run 049), so the drop was
read on the routed trial, by region. The worst drop is 1.77% on VDD and
2.08% on VSS, the header band's east end reads 1.27% and 1.91%, the rx
edge column 1.38% and 1.88%, and no region comes within 0.3 points of the
limit, so the grid takes no extra straps. The trial's standard cells draw
42.10 mW of the 62.86 mW in all (run 052).

22.14 RTL freeze
----------------

The derivative's RTL is frozen at commit db642c2, which adds ``rtl128/``,
with the outline of its first synthesis:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die width x height
     - 180.954 x 138.24 um
   * - die area
     - 25,015.1 um2
   * - core
     - 180.954 x 135.81 um from y = 2.16 um
   * - synthesized cell area
     - 5,143.7 um2
   * - macro area
     - 7,865.1 um2, twelve macros
   * - utilization at freeze
     - 52.0% of the die, 52.9% of the core
   * - width over height
     - 1.309

The outline joins the derivative's locked limits as a goal on die area for
part two. A later change of the derivative's RTL needs a reason from a
report, a review or a failing test, recorded in ``runs/``.

22.15 Layout and sign-off
-------------------------

Releases 1.9 and 1.10 lay the derivative out again with the FIFO changes
of section 10.5 and the same settings (runs 065 and 067), and its figures
stand in the release document. Release 1.7's layout was that of run 058, built by ``make w128-eco-gds``
from the frozen RTL through synthesis, the floorplan of section 22.9, the
placement with the scan flip-flops, the clock trees, routing, the final
stage and the ECO stage, whose layout is the signed one
(``build/w128/eco/``). Sixteen scan chains of 550 to 551 flip-flops are
stitched along the clock trees, with one lockup latch where a chain passes
from clk_tx to clk_core, and the spare flip-flops stay off the chains. The
whole sign-off command on ``signoff/alnair_rob_w128.toml``, in the func and
shift modes at SS, TT and FF, ends in SIGNOFF PASS with 29 checks passed
(run 058, with ``--record``). The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 058
   * - setup at SS, func and shift
     - +47.7 ps and +3,661.0 ps
   * - hold at FF, func and shift
     - +9.7 ps and +9.7 ps
   * - instances of the function (plan 43,000)
     - 42,303 (−1.6%)
   * - standard-cell area, spares included
     - 6,820.2 um2
   * - SLVT share
     - 3.3%
   * - power at TT on the workload window, standard cells
     - 61.21 mW, 40.46 mW
   * - static drop, VDD and VSS
     - 1.86% and 2.15%
   * - die area (goal 24,990 to 25,040 um2)
     - 25,015.1 um2

The first whole run (run 055) took the trial layout of run 052 as it
stood. It passed 27 checks and failed the electrical check on 18 hold cells
that drove write data pins of the easternmost FIFO macro from 148 um away,
which the trial's lack of an ECO stage left unrepaired. The ECO stage
repairs slew and load with a margin of 10% on the routed parasitics, as
in the recovery, and run 058 has no electrical miss.

22.16 Pass-through repair and far ports
---------------------------------------

The trial's repair cells drew 4.71 mW, and half of that (2.37 mW) sat on the
pass-through bus. Traced cell by cell (run 055), it had two causes. The
setup repair of placement put 736 inverters in pairs on the 44 um runs from
the stage 1 flip-flops to the stage 2 reset gates, on paths with 701 ps of
slack at SS. They were the place-and-route tool's cures against crosstalk,
which no limit asks for and which sign-off does not time, and every bit of
the bus leaves stage 1 on the same clk_tx edge and settles long before the
next one. The other cause was 201 buffers that drove the 86 um runs from the
stage 2 fence to port buffers in the channels, for the 218 txp_out pins
below the header macros, whose wires then ran along the south inset to the
pins.

Both are fixed where they start. The derivative's floorplan turns the
crosstalk cures off for every later stage, and the buffers of the txp_out
pins below the macros stand in the stage 2 fence above their pins, so that
each drives its pin straight down on M7 over the macro. These 218 ports are
listed in ``flow/far_ports_w128.txt`` with their buffers about 89 um from
the pins, and every other port buffer stands within 10 um of its pin. The
bus keeps its two clk_tx cycles from pin to pin. The pass-through's repair
cells fell from 1,053 to 99 at placement and from 2.37 to 0.18 mW in the
routed layout. The flip-flops and port buffers now drive the long runs
themselves, so part of that power moved to the pass-through registers
(3.72 to 4.37 mW) and the port buffers (4.89 to 5.18 mW). The standard
cells drew 1.25 mW less (run 056), at a cost of 0.8 ps of setup margin at
SS (+42.3 ps against +43.1) and with 0.6 ps more hold margin at FF (+9.8 ps
against +9.2), while the hold cells rose from 2,844 to 3,580 where the
inverters had held the stage 1 to stage 2 paths apart at FF.

22.17 Clock trees
-----------------

The trees keep the recovery's port buffers, root and gated-branch roots
(section 21.6) with leaves of 40 sinks in place of 30. Most of a tree's
buffers drive its leaves, so the leaf size and the skew that the tree
builder aims at were tried on the same placement (run 057). The measured
gain of each is listed below, from sign-off's power, slack and clock
checks.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 11 11 11 11 10

   * - Tree
     - clk_core buffers
     - Mean at SS, ps
     - Power, mW
     - Setup at SS, ps
     - Hold at FF, ps
     - Skew, ps
     - Kept
   * - leaves of 30 (run 056)
     - 598
     - 260.3
     - 61.62
     - +42.3
     - +9.8
     - 27.3
     - no
   * - leaves of 40
     - 535
     - 247.1
     - 61.21
     - +47.7
     - +9.7
     - 30.7
     - yes
   * - skew bound of 30 ps
     - 521
     - 243.3
     - 61.06
     - +30.1
     - +10.4
     - 41.8
     - no
   * - leaves of 50
     - 582
     - 258.5
     - 61.50
     - +36.4
     - +11.5
     - n/a
     - no

The mean is the flow's routed report, setup, hold and skew are sign-off's. The
skew bound of 30 ps saved 0.15 mW more but failed the slew limit on 13
pins, left 30.1 ps of setup, below the 31.2 ps that the spare reach needs,
and spread the registers by 41.8 ps. With leaves of 40 the bound no longer
acts. Leaves of 50 took more buffers, since the builder splits clusters by
their reach.

The tree is held to one figure, the spread of the clk_core register clock
arrivals at SS in the routed timing of the flow, gated branches included,
at most 50 ps: 28.4 ps in run 058. Sign-off's skew is 30.7 ps. It takes the
launching and capturing pairs and the port registers rather than every
register, and its own extraction (section 21.6).

22.18 Global routing
--------------------

The far port buffers took the global route of the derivative from 15 gcell
edges over their adjusted capacity to 4, and after the repair's
incremental route, which is what detailed routing starts from, from 5 to 2.
Each is one or two tracks over the adjusted capacity with free tracks left,
so none is over a layer's real capacity, and detailed routing ends with no
violation. Zero is not reached.

The four edges of run 058 lie in the south inset at the south-west corner
of the context pair's east macro, on wires of the bitmap's word logic and
the classifier from the context channel's south end to the header band's
east end. The macro's read data pins begin at its south end, so the logic
that reads them sits there, and its partners in the east end stand low in
the band too. The two edges after repair lie over that macro's pin edge
(14.8 um) and in the ICRC cone of the payload band. Two more attempts at
the inset corner were measured and not kept (runs 056 and 057): a soft
blockage over the south 4.32 um of both RAM channels gave 11 edges and
cost 55 ps at placement, and a keep-out of 4.32 by 4.32 um at the east
macros' south corners gave 5 edges before and after repair, elsewhere.

22.19 Spare cells
-----------------

The derivative keeps the function of section 16.7 and the lattice of part
one: 179 clusters of the twelve-cell cluster on the uniform pitch of
8.64 um, 2,148 cells, 4.8% of the instances, every input tied, the
flip-flops on the clk_core tree and off the chains. No region is thinned.
The reach follows from the routed layout's own margin once the spares are
placed. By the hop model of section 16.7, two hops of 11.29 um cost 31.2
ps at SS with OCV. Sign-off's worst setup slack at SS is +47.7 ps (run
058), at which two hops reach 17.0 um, so a fix can take the full reach of
11.29 um on any path. The floorplan check measures the reach on the final
layout: the worst logic cell stands 11.15 um from its nearest spare of a
role, and every unit has at least 8 clusters within reach, 4 of which hold
a fix of 40 gates and 4 flip-flops. The hand-off's spare list
(``alnair_rob_spares.txt``) names every spare with its master, place and
region.

22.20 Figures against the recovery and the trial
------------------------------------------------

The derivative's layout is compared below with the recovery's layout
(run 047) and the derivative's trial layout (run 052, judged by sign-off in
run 055). Power is that of sign-off on the workload window at TT, booked
by cause with ``scripts/power_book.py``; the trial's booking is that of
run 055. Timing, skew, mean arrival, IR and area are sign-off's, the spread
the flow's routed report, and the densities and drops by region those of
``make regions-w128``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Recovery, run 047
     - Trial, run 052
     - Derivative, run 058
   * - total power, mW
     - 68.78
     - 62.86
     - 61.21
   * - macro power, mW
     - 26.31
     - 20.76
     - 20.76
   * - standard-cell power, mW
     - 42.47
     - 42.10
     - 40.46
   * - clock buffers, mW (cells)
     - 4.80 (832)
     - 4.33 (617)
     - 4.30 (593)
   * - clock gates, mW
     - 0.96
     - 0.88
     - 0.80
   * - registers, egress / pass-through / ingress / rest, mW
     - 6.03 / 3.39 / 2.95 / 0.55
     - 5.70 / 3.72 / 2.95 / 0.54
     - 5.72 / 4.37 / 2.90 / 0.54
   * - logic, egress / ingress / pass-through / FIFO / rest, mW
     - 5.55 / 3.45 / 2.43 / 0.70 / 0.06
     - 5.40 / 3.65 / 2.50 / 0.82 / 0.06
     - 5.32 / 3.55 / 2.13 / 0.77 / 0.05
   * - hold cells, macro / port / func / scan, mW
     - 0.75 / 0.53 / 0.33 / 0.00
     - 0.99 / 0.46 / 0.28 / 0.00
     - 1.01 / 0.57 / 0.27 / 0.00
   * - hold cells, macro / port / func / scan
     - 541 / 1,428 / 994 / 13
     - 799 / 1,246 / 790 / 9
     - 987 / 1,550 / 900 / 12
   * - repair cells, all / pass-through / ingress, mW
     - 4.92 / 2.73 / 1.98
     - 4.71 / 2.37 / 2.03
     - 2.74 / 0.18 / 2.23
   * - port buffers, mW
     - 4.79
     - 4.89
     - 5.18
   * - spare flip-flops, mW
     - 0.29
     - 0.23
     - 0.23
   * - standard-cell area, um2
     - 7,521.0
     - 6,851.4
     - 6,820.2
   * - instances of the function (plan)
     - 47,733 (48,000)
     - 42,723 (43,000)
     - 42,303 (43,000)
   * - spare cells
     - 2,724
     - 2,148
     - 2,148
   * - clk_core buffers, levels
     - 760, 7 to 8
     - 551
     - 535
   * - clk_core spread at SS, flow
     - 37.9 ps
     - 27.4 ps
     - 28.4 ps
   * - clk_core skew at SS, sign-off
     - 36.0 ps
     - 32.0 ps
     - 30.7 ps
   * - clk_core mean arrival at SS, sign-off
     - 288.5 ps
     - 277.2 ps
     - 265.2 ps
   * - SLVT share
     - 4.4%
     - 5.1%
     - 3.3%
   * - setup at SS, func / shift
     - +37.2 / +3,655.1 ps
     - +43.1 / +3,642.4 ps
     - +47.7 / +3,661.0 ps
   * - setup at TT, func / shift
     - +182.8 / +3,747.6 ps
     - +189.7 / +3,736.0 ps
     - +198.0 / +3,752.6 ps
   * - setup at FF, func / shift
     - +239.7 / +3,798.8 ps
     - +254.9 / +3,788.2 ps
     - +242.0 / +3,803.4 ps
   * - hold at SS / TT / FF, func and shift
     - +36.4 / +20.2 / +9.9 ps
     - +35.1 / +19.2 / +9.2 ps
     - +37.8 / +20.8 / +9.7 ps
   * - static drop, VDD / VSS
     - 2.35% / 2.11%
     - 1.77% / 2.08%
     - 1.86% / 2.15%
   * - drop by region, VDD / VSS: payload west, FIFO row, header west and
       channels, header east end
     - (not read)
     - 1.36 / 1.82%, 1.18 / 2.08%, 1.77 / 1.88%, 1.27 / 1.91%
     - 1.40 / 1.80%, 1.16 / 2.15%, 1.55 / 1.90%, 1.35 / 1.88%
   * - density by region: payload west, FIFO row, header west and
       channels, header east end
     - (other floorplan)
     - 46.1%, 23.1%, 32.7%, 48.2%
     - 46.6%, 22.5%, 32.8%, 48.1%
   * - gcell edges over adjusted capacity, before and after repair
     - 33
     - 15 and 5
     - 4 and 2
   * - worst reach to a spare of each role
     - 11.20 um
     - 11.10 um (placed)
     - 11.15 um

The derivative draws 1.65 mW less than its trial, 1.25 mW of it from the
pass-through's repair (section 22.16) and 0.41 mW from the tree (section
22.17). Against the recovery its standard cells draw 2.01 mW less, with
half the bitmap's logic and a smaller die. The repair's cures cost
the recovery's pass-through 2.73 mW, by the same cause; its released layout
is left as it is. The port hold cells grew with the far port buffers'
longer port nets, and the pass-through's registers with the wires that they
now drive. The VDD drop's worst point, 1.86%, lies outside the four regions,
at one of the far port buffers in the stage 2 fence (x = 43.8 um), which
drive the 89 um runs to the south pins.
