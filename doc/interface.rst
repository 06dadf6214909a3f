.. ---------------------------------------------------------------------------
.. interface.rst
.. Alnair-ROB ports, handshakes, ordering and registers
.. ---------------------------------------------------------------------------

==================================
Alnair-ROB Interface Specification
==================================

1. Design
=========

Alnair-ROB sits between the parser on its west edge and the DMA engine and
event receiver on its east edge. The parser sends each packet on a 512-bit
stream together with a header descriptor. The block returns write commands
with their write data, copy commands for drained runs and events. Every one of
these channels is a valid and ready handshake on clk_core. The transmit path's
pass-through bus crosses the block from the north edge to the south edge on
clk_tx, without a handshake.

The formats carried on the ports, the classes and the cycle counts of each
reset are given in the Alnair-ROB specification, sections 3 to 11. Port timing
is given in its section 15.

2. Ports
========

2.1 Interfaces
--------------

The interfaces are listed below with their edges, clocks and neighbours. Every
port name starts with the prefix of its interface.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 14 32

   * - Interface
     - Prefix
     - Edge
     - Clock
     - Neighbour
   * - Clocks and resets
     -
     - west and north, middle
     -
     - clock and reset network
   * - Ingress stream
     - ``rx_``
     - west
     - clk_core
     - parser
   * - Header descriptors
     - ``hdr_``
     - west
     - clk_core
     - parser
   * - Write commands
     - ``wcmd_``
     - east
     - clk_core
     - DMA engine
   * - Write data
     - ``wdat_``
     - east
     - clk_core
     - DMA engine
   * - Copy commands
     - ``cp_``
     - east
     - clk_core
     - DMA engine
   * - Events
     - ``evt_``
     - east
     - clk_core
     - event receiver
   * - Pass-through input
     - ``txp_in_``
     - north
     - clk_tx
     - transmit path
   * - Pass-through output
     - ``txp_out_``
     - south
     - clk_tx
     - transmit path
   * - Scan
     - ``scan_``
     - west in, east out
     - both
     - tester

2.2 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - clk_core
     - in
     - 1
     - west
     - core clock, 1.1 GHz
   * - rst_core_n
     - in
     - 1
     - west
     - core reset, asynchronous, active low
   * - clk_tx
     - in
     - 1
     - north
     - transmit clock, 1.0 GHz, asynchronous to clk_core
   * - rst_tx_n
     - in
     - 1
     - north
     - pass-through reset, asynchronous, active low
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable, 0 in func
   * - scan_mode
     - in
     - 1
     - west
     - test mode, 0 in func, bypasses the reset synchronizers
   * - scan_in
     - in
     - 16
     - west
     - chain inputs
   * - scan_out
     - out
     - 16
     - east
     - chain outputs, driven low by the RTL and not defined in func after
       stitching

2.3 Ingress stream
------------------

The ingress stream is a subset of AXI4-Stream on the west edge, in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - rx_tdata
     - in
     - 512
     - packet bytes, lane i in bits 8i+7:8i
   * - rx_tkeep
     - in
     - 64
     - lane enables, all ones except on the last beat, where they are
       contiguous from bit 0 with at least bit 0 set
   * - rx_tlast
     - in
     - 1
     - last beat of a packet
   * - rx_tvalid
     - in
     - 1
     - beat valid
   * - rx_tready
     - out
     - 1
     - beat accepted, from a flop

2.4 Header descriptors
----------------------

The header descriptor channel is on the west edge, in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - hdr_valid
     - in
     - 1
     - descriptor valid
   * - hdr_ready
     - out
     - 1
     - descriptor accepted, from a flop, high only in cycles that end at an even edge
   * - hdr_qpn
     - in
     - 9
     - QP of the packet
   * - hdr_psn
     - in
     - 24
     - PSN of the packet
   * - hdr_hlen
     - in
     - 6
     - header bytes ahead of the payload in beat 0
   * - hdr_config
     - in
     - 1
     - configuration packet

2.5 Write commands
------------------

The write command channel is on the east edge, in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - wcmd_valid
     - out
     - 1
     - command valid
   * - wcmd_ready
     - in
     - 1
     - command accepted
   * - wcmd_addr
     - out
     - 64
     - host byte address, bits 63:52 zero
   * - wcmd_len
     - out
     - 13
     - payload bytes, 1 to 4,096
   * - wcmd_qpn
     - out
     - 9
     - QP of the packet

2.6 Write data
--------------

The write data channel is on the east edge, in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - wdat_data
     - out
     - 512
     - payload bytes, lane i in bits 8i+7:8i
   * - wdat_keep
     - out
     - 64
     - lane enables, contiguous from bit 0
   * - wdat_last
     - out
     - 1
     - last beat of a command's data
   * - wdat_valid
     - out
     - 1
     - beat valid
   * - wdat_ready
     - in
     - 1
     - beat accepted

2.7 Copy commands
-----------------

The copy command channel is on the east edge, in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - cp_valid
     - out
     - 1
     - command valid
   * - cp_ready
     - in
     - 1
     - command accepted
   * - cp_src
     - out
     - 64
     - address of the first staging slot, bits 63:52 zero
   * - cp_dst
     - out
     - 64
     - placement address of the first copied slot, bits 63:52 zero
   * - cp_count
     - out
     - 9
     - slots to copy, 1 to 255
   * - cp_size
     - out
     - 3
     - slot size code of the QP, slot bytes 32 << cp_size
   * - cp_qpn
     - out
     - 9
     - QP of the run

2.8 Events
----------

The event channel is on the east edge, in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - evt_valid
     - out
     - 1
     - event valid
   * - evt_ready
     - in
     - 1
     - event accepted
   * - evt_data
     - out
     - 192
     - event word, laid out as in the Alnair-ROB specification, section 9

2.9 Pass-through
----------------

The pass-through ports are listed below. Bit i of the 576-bit bus is data bit
i for i below 512 and control bit i − 512 above. It sits at the same x on the
north and south edges, bit 0 westmost.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - txp_in_data
     - in
     - 512
     - north
     - transmit data from the neighbour's stage
   * - txp_in_ctrl
     - in
     - 64
     - north
     - parity and control bits
   * - txp_out_data
     - out
     - 512
     - south
     - txp_in_data delayed by two clk_tx cycles
   * - txp_out_ctrl
     - out
     - 64
     - south
     - txp_in_ctrl delayed by two clk_tx cycles

3. Handshakes
=============

3.1 Transfer rule
-----------------

A transfer takes place at a rising edge of clk_core at which valid and ready
are both high. Once a sender raises valid, it holds valid and the payload
steady until the transfer. The only exception is a core reset, at which the
block's valid outputs fall with the pin and the transfer is abandoned. The
block never derives a valid output from a ready input in the same cycle. Its
ready outputs come from flops, and they may rise and fall without a transfer.
The DMA engine and the event receiver may hold their ready inputs low for any
number of cycles.

3.2 Ingress stream
------------------

A packet is the sequence of beats up to and including the beat with
``rx_tlast`` set. ``rx_tvalid`` may fall between beats of a packet. The block
accepts at most four packets ahead of their headers, so the number of first
beats accepted minus the number of header transfers never exceeds four.
``rx_tready`` is low only in a core reset, during the init sweep and for one
cycle after it, when the FIFO cannot take another beat, and on a first beat
while four packets are pending. It comes from a flop and is computed one cycle
ahead. Beats after the 72nd of a packet are accepted and discarded. They are
not written to the FIFO, but they still count against its room when
``rx_tready`` is computed.

3.3 Header descriptors
----------------------

Header transfers take place only at the even edges of the slot grid, so two of
them are an even number of cycles apart, at least two. A header is accepted
only after its packet's last beat, once the packet's verdict is known. A data
header with the verdict GOOD whose QP was read in the slot before its own
waits one slot inside the block, and no header is accepted at the next
acceptance edge. This is the case for a header accepted two cycles after a
header of the same QP. From the
acceptance of a configuration header until its last command has been issued,
``hdr_ready`` stays low, so configuration takes effect in stream order. A
dropped configuration packet does not hold ``hdr_ready``.

3.4 Write commands and write data
---------------------------------

Every in-order or staged data packet with a payload gets one write command,
in the order of the headers. The write data of the commands leaves in the same
order, each command's data ending with ``wdat_last``. The two channels are
independent. The block presents each of them without waiting for the other,
so the data of a command may be accepted before or after the command, and the
DMA engine may accept either first. With every output ready and no earlier
payload still being read or skipped, where each skip takes one cycle,
``wdat_valid`` for a command's first beat rises 4 cycles after its
``wcmd_valid``.

3.5 Copy commands
-----------------

A copy command is presented only when the writes ahead of its run are done,
as section 5.1 states. Its fields and order are given in the Alnair-ROB
specification, section 6.3.

3.6 Events
----------

Events leave in the order of their accesses in the slot grid, which is the
order of the headers and configuration commands that made them. While
``evt_ready`` is low the event queue fills, and then no header is accepted and
no configuration command is issued until entries are free again.

3.7 Pass-through
----------------

The pass-through has no handshake. ``txp_out_data`` and ``txp_out_ctrl`` carry
the values of ``txp_in_data`` and ``txp_in_ctrl`` taken two clk_tx edges
earlier, through two flop stages.

3.8 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The outputs
behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Outputs
   * - rst_core_n low
     - rx_tready, hdr_ready, wcmd_valid, wdat_valid, cp_valid and evt_valid
       low, falling asynchronously with the pin, other clk_core outputs not
       defined
   * - init sweep after rst_core_n rises
     - the same outputs low, until rx_tready and hdr_ready rise after the
       sweep
   * - rst_tx_n low
     - txp_out_data and txp_out_ctrl zero by the second clk_tx edge after
       the pin falls at the latest (the RTL clears them at the first)
   * - rst_core_n alone
     - pass-through unaffected
   * - rst_tx_n alone
     - every clk_core port unaffected

4. Neighbour Rules
==================

The block relies on its neighbours to obey the three rules below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Neighbour
     - Rule
   * - Parser
     - The parser never makes the stream wait for ``hdr_ready``. It holds at
       least four descriptors, offers them in packet order, and offers each
       one no later than its packet's last beat. A header is accepted only
       after its packet's verdict, so a parser that held beats back until a
       header was taken would deadlock the block.
   * - DMA engine
     - The DMA engine executes write commands and copy commands in the order
       of their transfers. A write is executed once its command and its last
       data beat have both been accepted. A copy reads its source after every
       write whose command and last data beat were accepted before the copy
       has landed, and before any write whose command is accepted after the
       copy lands.
   * - Reset
     - rst_core_n is the reset of the receive path. It also resets the
       parser's side of ``rx`` and ``hdr``, the DMA engine's side of ``wcmd``,
       ``wdat`` and ``cp``, and the event receiver's side of ``evt``, so no
       packet, command or event framing survives a core reset on either side.

The header rate of the Alnair-ROB specification, section 13.2, assumes that
every descriptor is ready by the time its packet's verdict is known. A later
descriptor costs header rate but is never lost.

5. Requests on One Resource
===========================

5.1 Outcomes
------------

The outcome wherever two requests can meet on one address or resource is
listed below. Where the table says that the order is free, either outcome is
correct.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Requests
     - Resource
     - Outcome
   * - two headers of one QP
     - context, bitmap
     - The second sees every effect of the first, at any spacing. A header
       accepted two cycles after one of its QP waits one slot inside the
       block, and its latency is 7 cycles.
   * - a configuration command and a header of one QP
     - context, bitmap, limits
     - Stream order. A command sees every header accepted before its
       packet's header, and a header accepted after the configuration packet
       sees every command of that packet.
   * - a run's drain and a new out-of-order packet of the QP
     - staging slot
     - From the Update edge of the run's head until the transfer of the
       run's last copy command, a packet of the QP whose slot lies in the run
       is dropped with NAK_RESERVED. The next access of the QP, read two
       grid slots after the head at the earliest, already sees the
       reservation. The release follows the window of section 5.2.
   * - staging and a copy transfer at the same edge
     - pool occupancy
     - Both changes apply, at the edges given in the Alnair-ROB
       specification, section 7. Each pool decision sees every earlier
       access, and sees copy transfers as given in section 5.2.
   * - a configuration write and later pool decisions
     - pool occupancy, limits
     - Stream order. CTX_WRITE and LIM_WRITE take effect before the next
       access is decided.
   * - a write command and its write data
     - ``wcmd``, ``wdat``
     - Data in command order. Between a command and its own data the order
       is free.
   * - a copy command and the writes to its source slots
     - staging slots in host memory
     - The copy command is presented only after every write issued before
       the run's in-order header is done, which means that both its command
       and its last data beat have been accepted. A later write into a source
       slot is made only after the run's last copy transfer, and both its
       command and its data follow that transfer.
   * - a copy command and writes to its destination
     - placement in host memory
     - No overlap. With place taken before the head's update, the copy
       covers bytes place + S to place + R × S − 1, the head is written below
       it and the next in-order packet above it, so the order is free.
   * - an event and the other east channels
     - none
     - The order between ``evt`` and ``wcmd``, ``wdat`` or ``cp`` is free.
   * - two copy commands
     - ``cp``
     - In the order of their runs' heads, a wrapped run's commands in slot
       order.
   * - CTX_WRITE and drain jobs of the QP
     - drain queue
     - Queued jobs keep their source, destination and size, and their slots
       stay reserved until their last copy transfer. The pool moves only by
       the difference in staged count. Reservations cover slot numbers, so a
       CTX_WRITE must not give the QP a ring and size under which one of its
       slots overlaps a queued job's source slots. Packets staged before a
       CTX_WRITE are copied from the ring and size that it writes.
   * - the init sweep and the first header
     - context, bitmap
     - No header is accepted before the sweep ends.
   * - a core reset and transfers in flight
     - every clk_core channel
     - Every transfer not completed at the fall of the pin is abandoned on
       both sides.

5.2 Copy transfers seen by a header
-----------------------------------

A copy transfer changes the pool occupancy and can end a reservation. Take a
header accepted at edge e. A copy transfer at edge e or earlier is seen by its
pool decision and its reserved-slot comparison. One at edge e + 6 or later is
not seen. For a transfer at edges e + 1 to e + 5 the order is free. A
configuration command is treated in the same way, with e the edge before its
read.

6. Registers
============

6.1 Access
----------

The registers are reached only through configuration commands, whose format
and replies are given in the Alnair-ROB specification, section 8. A write
takes effect by the command's Update edge, and a read returns the value left
by every earlier access. The pool occupancy cannot be read.

6.2 Limit registers
-------------------

The limit registers of the pool are listed below. LIM_WRITE loads data bits
15:0 and LIM_READ returns the register in data bits 15:0 of its reply.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Index
     - Name
     - Bits
     - Reset
     - Use
   * - 0
     - POOL_SIZE
     - 16
     - 4,096
     - occupancy at which every packet that would be staged is refused
   * - 1
     - HIGH_WATER
     - 16
     - 3,072
     - occupancy from which the share rule applies while HARD_SHARE is clear
   * - 2
     - SHARE
     - 16
     - 64
     - staged count at which a QP is refused above the high-water mark, and
       at any occupancy while HARD_SHARE is set
   * - 3
     - POOL_MODE
     - 1
     - 0
     - bit 0 HARD_SHARE: the share rule applies at every occupancy, not only
       from HIGH_WATER; bits 15:1 read zero and ignore writes

A limit command with an index of 4 or above gets CFG_BAD and changes nothing.
POOL_MODE is new in release 1.4 and exists only in the layout that carries
that change (the updated-kit layout). In release 1.3, index 3 gets CFG_BAD,
so software can tell the releases apart by a LIM_READ of index 3. With
HARD_SHARE clear, its reset value, the block behaves as release 1.3, except
that limit commands at index 3 get CFG_ACK and CFG_DATA.

6.3 Per-QP words
----------------

Each QP has the three words below, selected by the command's qpn field. The
field layout of the context word and the meaning of the bitmap bits are given
in the Alnair-ROB specification, section 4.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 10 8 20

   * - Word
     - Bits
     - Write
     - Read
     - Index
     - Reset
     - Side effect of a write
   * - context
     - 128
     - CTX_WRITE
     - CTX_READ
     - ignored
     - 0
     - pool occupancy moves by new staged − old staged
   * - bitmap, bits 127:0
     - 128
     - BMP_WRITE
     - BMP_READ
     - 0
     - 0
     - none
   * - bitmap, bits 255:128
     - 128
     - BMP_WRITE
     - BMP_READ
     - 1
     - 0
     - none

The reset values are written by the init sweep after every core reset, so a
context of zero leaves the QP disabled. A BMP_WRITE changes neither the staged
count nor the pool, so configuration must write bitmaps and staged counts that
agree. Staging slots reserved by queued drain jobs are not part of either word.

7. Window-128 Derivative
========================

The window-128 derivative of release 1.7 has the ports, widths, handshakes,
neighbour rules and limit registers of the sections above, and POOL_MODE as
in the updated-kit layout. It differs only where the window of 128 PSNs
reaches the ports and registers, as below. The classes, runs and ring are
given in the Alnair-ROB specification, section 22.

7.1 Values at the ports
-----------------------

The ports below carry a narrower range of values. Each keeps its width, and
the other ports carry what the sections above give.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port or field
     - Bits
     - Values in the derivative
   * - ``cp_count``
     - 9
     - 1 to 127, so bits 8:7 are zero
   * - ``cp_src``
     - 64
     - (ring << 12) + slot × S for slot 0 to 127, bits 63:52 zero
   * - ``cp_dst``
     - 64
     - place + S for the first command of a run, place + (129 − first) × S
       for the second of two
   * - ``wcmd_addr`` of a staged packet
     - 64
     - (ring << 12) + (psn mod 128) × S, bits 63:52 zero
   * - ``evt_data`` code of a packet at offset 128 to 2^23 − 1
     - 8
     - NAK_WINDOW (0x01)
   * - ``evt_data`` index, bits 23:16
     - 8
     - the command's index as received, for CFG_BAD as for the other replies

A run of R > 1 gives one copy command, or two where first + count > 128 and
the ring wraps past slot 127. The first of two carries 128 − first slots and
the second count − 128 + first from slot 0. A full window, with 127 packets
staged behind the head, gives count 127.

7.2 Per-QP words
----------------

The bitmap is one 128-bit word per QP, at index 0. Its bit i is set while
the packet whose PSN mod 128 equals i is staged.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 10 8 20

   * - Word
     - Bits
     - Write
     - Read
     - Index
     - Reset
     - Side effect of a write
   * - context
     - 128
     - CTX_WRITE
     - CTX_READ
     - ignored
     - 0
     - pool occupancy moves by new staged − old staged
   * - bitmap
     - 128
     - BMP_WRITE
     - BMP_READ
     - 0
     - 0
     - none

A BMP_WRITE or BMP_READ with an index of 1 or above gets CFG_BAD and
changes no word, no staged count and no pool occupancy. The context word
keeps its layout, and the staged field, 9 bits wide, holds 0 to 127 as the
block writes it.

7.3 Limit registers
-------------------

The limit registers, their indices and reset values are those of section
6.2. While the staged counts match the bitmaps, a QP never has more than 127
packets staged, so a SHARE of 128 or more never refuses a packet, with
HARD_SHARE clear or set. A SHARE of 127 never refuses either, since at 127
staged every slot is set and a new packet is a DUPLICATE. A SHARE of 126 or
below binds as in section 6.2. A staged count above 127, which only
CTX_WRITE can set, is compared with SHARE as in section 6.2.

7.4 Requests on one resource
----------------------------

The outcomes of section 5 hold with slots counted modulo 128. The cases that
the window changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Requests
     - Resource
     - Outcome
   * - two packets of one QP whose PSNs differ by 128
     - staging slot
     - Never both staged. While the first is staged (offset 1 to 127), the
       second is at offset 128 or above, so it is dropped with NAK_WINDOW,
       or with DUPLICATE from 2^23.
   * - a run's drain and a new packet of the QP in the run's slots
     - staging slot
     - NAK_RESERVED from the head's Update edge until the last copy
       transfer, with the slot psn mod 128.
   * - a release 1.4 driver's BMP_WRITE of index 1 and the QP's staged
     - bitmap
     - CFG_BAD, and the word keeps its staged bits, so the packets are
       copied when the head arrives.
   * - a ring allocated for 256 slots
     - staging ring
     - Slots 0 to 127 are used. Slots 128 to 255 are never written or read.

7.5 Pins
--------

The derivative's die is 180.954 x 138.24 um, and its pins follow section 2
by edge, in the order and at the pitches listed below. West and east pins
alternate between M4 and M6, each centred on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports, in order from the south or the west
     - Place
   * - west
     - scan_in, scan_en, scan_mode, ``hdr_``, rst_core_n, clk_core, then
       rx_tvalid, rx_tready, rx_tlast and, for each byte b, rx_tkeep[b]
       and rx_tdata[8b+7:8b]
     - 0.109 um apart, ``rx_`` from y = 72 to 135 um
   * - east
     - scan_out, ``evt_``, ``cp_``, ``wcmd_``, then wdat_valid,
       wdat_ready, wdat_last and, for each byte, wdat_keep and wdat_data
     - 0.129 um apart, from y = 2.5 to 135 um
   * - north, south
     - pass-through slots, below
     - M7, 0.256 um apart

The pass-through pins stand on M7 at a pitch of 0.256 um, each 0.032 um
wide, with bit i at the same x on the north and south edges. Slot k (k = 0
to 577, from the west) has its left edge at x = 16.576 + 0.256 k um, where
slots 0 to 287 hold data bits 0 to 287, slots 288 and 289 clk_tx and
rst_tx_n on the north edge (no pin on the south edge), slots 290 to 513 data
bits 288 to 511 and slots 514 to 577 control bits 0 to 63. Data bit i
therefore stands at x = 16.576 + 0.256 i um for i up to 287 and at
x = 17.088 + 0.256 i um from 288, and control bit j at
x = 148.160 + 0.256 j um. ``flow/pins_w128.txt`` holds every rectangle.
