.. ---------------------------------------------------------------------------
.. integration.rst
.. Alnair-ROB data for chip integration
.. ---------------------------------------------------------------------------

============================
Alnair-ROB Integration Notes
============================

Alnair-ROB (top module ``alnair_rob``) is the receive ordering and
reorder-buffer block of one port of a 400GbE RoCEv2 NIC, in ASAP7. It is one
flat level of 50,866 instances of the function and 2,724 spare cells as
routed in run 067, against the 48,000 of
the plan, with 14 SRAM macros. The receive path runs on clk_core at 1.1 GHz,
and the transmit path's 576-bit pass-through bus crosses the block from north
to south on its own clock, clk_tx, at 1.0 GHz. The layout of run 067 (release
1.10) is signed off on the current ASAP7 kit. Its die, pins and macro
placement are those of release 1.2, its cells are placed anew around the
spare cells of section 10, and its core is inset from the die, so that
nothing of the block lies outside its outline (section 2.2).

Release 1.9 laid every layout out again with the repeated FIFO read of the
Alnair-ROB Specification, section 10.5, and made the metal-only change of
release 1.4 again on the new kit-update ECO layout. In release 1.10 the
beats skipped while a read FIFO word is held are freed together with that
word (the same section), and every layout is laid out again, the metal-only
change included, so every layout figure below is that of run 067 unless the
text names an older run.

The kit-update ECO of run 067 (xp33 cells and SLVT flip-flops banned, 10%
more routing-layer capacitance) passes every sign-off check on the updated
kit, the frozen check against the signed-off layout among them (section
9.2). It keeps the outline, pins, ports, clock trees and placement, swaps
27 SLVT flip-flops for LVT ones, and has a second set of views. Release 1.4
changes that updated-kit layout in metal only, through the spare cells, to
add the POOL_MODE register (section 11): the changed layout of run 067 is
the one that goes forward, with a third set of views, and the current-kit
layout and the kit-update ECO keep the release 1.3 function. Release 1.5
adds a 1,200 MHz grade of the release 1.4 function, a layout of its own on
the updated kit with a fourth set of views (section 12). Release 1.6 lays
the release 1.4 function out again at 1,100 MHz for less power and area, in
place of release 1.4's layout (section 13), and release 1.7 adds the
window-128 derivative in an outline of its own, with twelve macros (section
14). The port formats and handshakes are given in the Alnair-ROB interface
specification, and the budgets are derived in the Alnair-ROB specification,
section 15.

Coordinates are in um from the south-west corner of the die, and each figure
carries the number of the run that measured it.

1. Outline and Pins
===================

1.1 Outline
-----------

The outline and the layers in use are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Die
     - (0, 0) to (201.096, 155.52), 31,274.4 um2
   * - Core
     - (0, 2.16) to (201.096, 155.25), inset by 8 rows at the south and 1
       row at the north
   * - Rows
     - 567 rows of 0.27 um on site asap7sc7p5t (0.054 um), row 0 in N at
       y = 2.16, row 566 in N at y = 154.98
   * - Header-band macros
     - six fakeram_256x128 (16.72 x 84.0 um) at y = 2.16, flush with the
       core's south edge, between x = 19.98 and 164.03
   * - Payload-band macros
     - eight fakeregfile_128x64 (8.36 x 33.6 um) at y = 105.84
   * - Signal layers
     - M2 to M7, with M1 for pin access
   * - Supply layers
     - M1, M2, M5, M8 and M9
   * - Abstract obstructions
     - M1 to M9 over the whole outline, inside the SIZE box

Since the abstract obstructs every metal layer, the top cannot route over
the block. The outline, pins and ports are frozen through the ECO.

1.2 Pin edges
-------------

Every pin lies on the die boundary. West and east pins alternate between M4
(0.084 x 0.024 um) and M6 (0.069 x 0.032 um). North and south pins are on
M7 (0.032 x 0.070 um). The bus groups sit on the edges below, with the span
of their pin centres in the final layout of run 013, which release 1.1 (run
021) and the layouts of run 067 keep pin for pin.

.. list-table::
   :header-rows: 1
   :widths: 10 46 12 32

   * - Edge
     - Ports
     - Layers
     - Span of pin centres
   * - west
     - ``hdr_*``
     - M4, M6
     - y = 66.73 to 77.97
   * - west
     - ``scan_in[15:0]``
     - M4, M6
     - y = 78.06 to 95.24
   * - west
     - ``rx_*``
     - M4, M6
     - y = 95.38 to 137.74
   * - east
     - ``wcmd_*``, ``cp_*``, ``evt_*``
     - M4, M6
     - y = 26.51 to 78.00
   * - east
     - ``scan_out[15:0]``
     - M4, M6
     - y = 80.84 to 83.92
   * - east
     - ``wdat_*``
     - M4, M6
     - y = 95.38 to 150.44
   * - north
     - ``txp_in_data[511:0]``, ``txp_in_ctrl[63:0]``
     - M7
     - x = 8.272 to 192.912
   * - south
     - ``txp_out_data[511:0]``, ``txp_out_ctrl[63:0]``
     - M7
     - x = 8.272 to 192.912

The clock, reset and scan control pins are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Port
     - Edge
     - Layer
     - Pin centre
   * - clk_core
     - west
     - M6
     - y = 78.992
   * - scan_en
     - west
     - M4
     - y = 84.588
   * - scan_mode
     - west
     - M6
     - y = 95.248
   * - rst_core_n
     - west
     - M4
     - y = 95.340
   * - clk_tx
     - north
     - M7
     - x = 100.432
   * - rst_tx_n
     - north
     - M7
     - x = 100.752

1.3 Pass-through bit order
--------------------------

Bus bit i is ``txp_*_data[i]`` for i below 512 and ``txp_*_ctrl[i − 512]``
above. The north pin and the south pin of a bit share one x, bit 0 westmost,
at a pitch of 0.320 um (five M7 tracks of 0.064 um), so that every bit runs
straight down. clk_tx and rst_tx_n take the two slots between bits 287 and
288. The positions are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Bus bits
     - x of bit i
     - Span
   * - 0 to 287 (data)
     - 8.272 + 0.32 i
     - 8.272 to 100.112
   * - 288 to 511 (data)
     - 8.912 + 0.32 i
     - 101.072 to 172.432
   * - 512 to 575 (ctrl 0 to 63)
     - 8.912 + 0.32 i
     - 172.752 to 192.912

The neighbours on the transmit path must use the same order. The floorplan
check found every pin on its edge and the bits in order on runs 013, 021,
066 and 067.

2. Supply
=========

2.1 Grid
--------

The block's grid is made of the layers below. Its supply nets are VDD and
VSS.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 12 46

   * - Layer
     - Width
     - Pitch per net
     - Direction
     - Position and joints
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - horizontal
     - rails on the row boundaries, VSS at y = 2.16 and VDD at y = 155.25,
       joined to each other and to M5 at every crossing
   * - M5
     - 0.120 um
     - 2.7 um
     - vertical
     - VDD and VSS straps 0.072 um apart, offset 2.58 um, joined to M8 with
       two rows of cuts
   * - M5 at the edges
     - 0.120 um
     - one pair an edge
     - vertical
     - VSS at x = 0.282 and 200.622 um, VDD at x = 0.474 and 200.814 um
       (centres), over the port buffers of the edge columns, joined like the
       straps above
   * - M8
     - 1.6 um
     - 10.8 um
     - horizontal
     - VSS at y = 4.86 + 10.8 k, VDD at y = 10.26 + 10.8 k, 14 of each,
       edge to edge
   * - M9
     - 1.6 um
     - 5.4 um
     - vertical
     - VSS at x = 1.35 + 5.4 k, VDD at x = 4.05 + 5.4 k, 37 of each, from
       y = 2.151 to 155.259
   * - M5 over macros
     - 0.216 um
     - 4.32 um
     - vertical
     - joined to the macros' M4 stripes and to M8, at least 1.5 um inside
       the pin edge

2.2 Edges
---------

The core is inset from the die by 2.16 um at the south and 0.27 um at the
north, and spans the die's width. No shape of the final DEF, with the LEF
geometry of its cells, and no shape of the GDS lies outside the die, and the
abstract's pins and obstructions lie inside its SIZE box, which equals the
die. The floorplan check holds all three on every sign-off run
(``check-floorplan-signoff`` and ``check-floorplan-eco``). What each edge holds is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Metal at or near the edge
   * - south
     - the txp_out pins on M7 at the die edge, and their wires up to the
       core. The first VSS rail is at y = 2.16 and the header-band macros'
       bottom edge at y = 2.16, so below y = 2.16 there is only signal wiring
       to the pins.
   * - north
     - the txp_in, clk_tx and rst_tx_n pins on M7 at the die edge, and the
       last VDD rail at y = 155.25, 0.27 um inside it. The M9 straps end at
       y = 155.259.
   * - west, east
     - the side pins on M4 and M6 at the die edge, the M1 and M2 rails and
       the M8 straps, which end flush with the edge, VSS on even row
       boundaries from y = 2.16 and VDD on odd ones, and a pair of M5
       straps whose outer strap ends 0.222 um inside the edge

A neighbour abutting the north or south edge needs only the kit's spacing
from the block's pins and wires there. On the west and east edges the rails
end flush, and a neighbour whose rows continue on the same 0.27 um grid and
orientation meets matching rails, with VSS on the row boundaries at
y = 2.16 + 0.54 k. Any other neighbour must keep its M1, M2 and M8 metal the
kit's spacing away.

2.3 Connection to the chip grid
-------------------------------

The chip grid connects on M9, from above the straps, and the IR figure of
section 3 feeds the block there only. The abstract also lists supply pin
shapes on M1 and M2 (rail ends, west and east) and on M8 (strap ends, west
and east). These are the grid's ends
at the boundary, and no analysis in the repository feeds the block through
them.

3. Bumps and IR Drop
====================

The static IR figure assumes the package bumps below. The sign-off
configuration takes a bump of each rail about every 50 um, with the VSS
bumps east of the VDD ones, each on a 16 um pad. A pad feeds the three M9
straps of its net beneath it at three points each (y = centre − 6, centre and
centre + 6 um), which gives nine feed points a pad and 108 a rail. The pad
centres are kept on the M9 strap grid, so in x the pitch is 48.6 um and VSS
sits 24.3 um east of VDD.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - Pad centres, x
     - Pad centres, y
   * - VDD
     - 14.85, 63.45, 112.05, 160.65
     - 27.76, 77.76, 127.76
   * - VSS
     - 39.15, 87.75, 136.35, 184.95
     - 27.76, 77.76, 127.76

The analysis is static, with ideal supplies of 0.7 V at the feed points and
the power of section 4. The limit is 3% per rail. Its results are given
below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Rail
     - Worst drop
   * - 067, current kit
     - VDD
     - 2.11%, 14.8 mV at (200.58, 133.65)
   * - 067, current kit
     - VSS
     - 2.00%, 14.0 mV at (4.00, 120.42)
   * - 067, updated kit
     - VDD
     - 2.14%, 15.0 mV at (200.58, 133.65)
   * - 067, updated kit
     - VSS
     - 2.05%, 14.4 mV at (4.00, 120.42)

The figure holds only for this bump pattern. A package with other bump
positions, pitch or pad size needs the analysis again, with the feed points
moved in the sign-off configuration.

4. Power
========

The power figures below come from the sign-off power check on the routed
layout, in func mode at the TT corner. They cover the long-packet phase of
the workload test, from 4,045 to 6,880 ns, in which the pass-through and
payload flops toggle every cycle. The activity comes from a simulation
without cell delays, so glitch power is not included.

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 34

   * - Figure
     - Value
     - Run
     - Basis
   * - Total
     - 68.3 mW
     - 067
     - estimate, includes the macros
   * - Macros
     - 26.2 mW
     - 067
     - estimate, see below
   * - Clock network
     - 6.2 mW
     - 067
     - cells
   * - Registers
     - 13.0 mW
     - 067
     - cells, the spare flip-flops' clock pins among them
   * - Combinational logic
     - 22.9 mW
     - 067
     - cells
   * - Leakage
     - 0.048 mW
     - 067
     - standard cells only, spares included
   * - Energy over the window
     - 194 nJ in 2,835 ns
     - 067
     - estimate, includes the macros

The four groups from the clock network to the macros add up to the total.
The SRAM Liberty views of the kit are typical only, and sign-off reads copies
of them without internal and leakage power. The macro power is therefore the
specification's figure of 2.5 mW per 256x128 macro and 1.2 mW per 128x64
macro, 24.6 mW in all, plus 1.6 mW of switching on the nets that the FIFO
macros' read data drives, which the report books to the macros. The total,
the macro figure, the energy and the IR drop of section 3 rest on that figure
and are estimates. The macros' own leakage is not known apart from it. Power
at the SS and FF corners is not in the repository.

5. Clocks
=========

The two clocks are listed below. In func they are asynchronous, and no
functional signal crosses between them. In shift the tester drives both at
100 MHz in phase.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 14 24

   * - Clock
     - Pin
     - func period
     - shift period
     - Domain
   * - clk_core
     - west, y = 78.992, M6
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - all but the pass-through
   * - clk_tx
     - north, x = 100.432, M7
     - 1.0 ns (1.0 GHz)
     - 10 ns
     - the two pass-through stages

The uncertainty is 30 ps for setup and 8 ps for hold in both modes. Each
clock pin drives a BUFx16f beside it, with nothing else on the pin's net, and
that buffer drives the trunk to the tree's root near the centre of the
sinks. clk_core has six to eight levels from the pin to its registers
and clk_tx four. The final stage report of the run 067 layout gives the
insertion delays below, from the clock pin to the register clock pins.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 12 12 16

   * - Corner
     - Clock
     - Clock pins
     - Latency (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers spread (ps)
   * - SS
     - clk_core
     - 16,314
     - 256.7 to 284.6
     - 268.8
     - 27.8
     - 12.1
   * - SS
     - clk_tx
     - 2,303
     - 166.0 to 181.5
     - 174.2
     - 15.5
     - 8.2
   * - FF
     - clk_core
     - 16,314
     - 156.1 to 175.1
     - 165.9
     - 19.0
     - 9.8
   * - FF
     - clk_tx
     - 2,303
     - 105.6 to 121.0
     - 113.3
     - 15.4
     - 7.7

The sign-off clock check, with its own extraction, puts the mean arrival at
the port registers a little later, as below. The updated kit's figures come
from the ECO's sign-off (run 067). The current kit's port skew is at most
12.7 ps, and its clock slew at most 39.7 ps at TT. At SS the clk_core tree's
mean arrival is 21.6 ps later than in release 1.3 (run 033) and 1.8 ps
earlier than in release 1.9 (run 066), and clk_tx's is 22.6 ps and 15.5 ps
later than in those releases, so a top balanced to either of them must be
balanced again.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - Corner
     - clk_core mean, current kit (ps)
     - clk_tx mean, current kit (ps)
     - clk_core mean, updated kit (ps)
     - clk_tx mean, updated kit (ps)
   * - SS
     - 289.6
     - 188.1
     - 298.7
     - 194.2
   * - TT
     - 218.8
     - 146.2
     - 225.7
     - 151.1
   * - FF
     - 178.1
     - 122.0
     - 183.8
     - 126.2

The port budgets of section 8 count from the mean clock arrival at the
block's port registers, not from the clock pin. The top's tree must
therefore clock the neighbours' port registers at that arrival, which means
balancing the block's insertion delay at each corner. An early or late
arrival at a neighbour moves directly into the budget of its interface. The
Liberty models of section 9 carry the insertion delay in their port arcs
(clk_core to ``wdat_data[0]`` takes about 490 ps at SS), so a top-level
analysis with propagated clocks accounts for it. In shift both clocks are
timed in phase at the block's pins, and the skew that the top may add
between the two pins is not given in the repository.

6. Resets
=========

Both resets are asynchronous and active low. Each enters a two-stage
synchronizer in its own clock domain, with asynchronous assertion and
synchronized release, and the release needs no timing relation from the top.
The steps are given below, with edge 1 the first edge of the domain's clock
at which the pin is high.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Step
     - rst_core_n (west, clk_core)
     - rst_tx_n (north, clk_tx)
   * - Assertion
     - ``rx_tready``, ``hdr_ready``, ``wcmd_valid``, ``wdat_valid``,
       ``cp_valid`` and ``evt_valid`` fall with the pin, other clk_core state
       is reset by the second edge
     - both stages load zero at every edge, ``txp_out`` is zero from the
       second edge at the latest
   * - Pin low
     - at least four clk_core edges with clk_core running
     - at least four clk_tx edges with clk_tx running
   * - Release
     - synchronizer released at edge 2
     - synchronizer released at edge 2
   * - After release
     - init sweep at edges 3 to 258, ``rx_tready`` high after edge 259,
       ``hdr_ready`` after an odd edge from 259 on
     - first ``txp_in`` value taken at edge 3, ``txp_out`` follows
       ``txp_in`` from edge 4
   * - Reset alone
     - abandons every packet, command and job in flight, pass-through keeps
       running
     - every clk_core port unaffected

The testbench measured 259 edges from the release of rst_core_n to
``rx_tready`` in run 013, and sign-off's bench again in run 067. rst_core_n
must also reset the parser's side of ``rx`` and ``hdr``, the DMA engine's
side of ``wcmd``, ``wdat`` and ``cp``, and the event receiver's side of
``evt`` (interface specification, section 4). Neither specification requires
an order between the two resets. Each may be asserted and released alone,
with its own clock running.

The path from each reset pin to its synchronizer is bounded to 0.9 ns in
func, without clock latency, and has no hold check. In shift, scan_mode
bypasses both synchronizers, so the pins reset the logic directly and the
tester must hold them steady (the project's shift test holds both high).

7. Scan
=======

The scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 22 44

   * - Port
     - Dir
     - Bits
     - Edge
     - Use
   * - scan_en
     - in
     - 1
     - west
     - shift enable, 0 in func, also the SE of the 675 clock gates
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
     - chain outputs, not defined in func

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains were stitched
by location after placement, with the clk_tx flops first, so that only one
chain passes between the domains. The chains of the routed layout are listed
below, from the own checks on run 067. No spare is in a chain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 50 22

   * - Chains
     - Flops each
     - Clock
     - Inverting
   * - 0
     - 586
     - clk_tx (pass-through flops only)
     - no
   * - 1
     - 586
     - clk_tx, then clk_core through the lockup latch ``scan_lockup_1_0``
       (DLLx1, on the launching clock)
     - no
   * - 2 to 5
     - 586
     - clk_core
     - no
   * - 6 to 15
     - 585
     - clk_core
     - yes

The chains hold 9,366 SDFH flops. An inverting chain has an odd number of
inversions, so its output is the complement of the bit shifted in a chain
length earlier. The four reset synchronizer flops are outside the chains.

In shift the tester must hold scan_en and scan_mode at 1, drive clk_core and
clk_tx at 100 MHz in phase, and keep both reset pins steady. Inputs and
outputs are timed at 30% of the 10 ns period. The shift simulation of the
routed netlist passed on all 16 chains in run 067. In func, scan_en and
scan_mode must be 0, and ``scan_out[i]`` follows the last register of chain
i, so it is unknown after reset and must not be used. A capture mode
(scan_en low with scan_mode high) is neither constrained nor checked, and
no test patterns or coverage figures exist in the repository.

8. Port Timing
==============

The constraints budget the ports as below. Delays count from the mean clock
arrival at the block's port registers (section 5). Every input, clocks
included, is taken as driven by a BUFx2_ASAP7_75t_R, and every output is
loaded with 10 fF. The derates are ±5% on cells and nets and ±10% on the SRAM
macros.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - clk_core inputs (``rx_*``, ``hdr_*``, ``wcmd_ready``, ``wdat_ready``,
       ``cp_ready``, ``evt_ready``, ``scan_in``)
     - clk_core
     - 360 ps, 0
     -
   * - clk_core outputs (``rx_tready``, ``hdr_ready``, ``wcmd_*``,
       ``wdat_*``, ``cp_*``, ``evt_*``, ``scan_out``)
     - clk_core
     -
     - 450 ps, 0
   * - ``txp_in_*``
     - clk_tx
     - 450 ps, 0
     -
   * - ``txp_out_*``
     - clk_tx
     -
     - 450 ps, 0
   * - rst_core_n, rst_tx_n
     - none
     - 0.9 ns maximum delay from the pin, no hold check
     -
   * - every port, shift mode
     - both
     - 3,000 ps, 0
     - 3,000 ps, 0

A neighbour that drives a clk_core input thus has 360 ps from its clock to
the block's pin, its clock-to-output and the wire included. One that
receives a clk_core output has 450 ps from the block's pin to its own
capture, setup included. The same holds with 450 ps both ways on the
pass-through. Note that the west edge carries the outputs ``rx_tready`` and
``hdr_ready``, and the east edge the ready inputs. With these budgets the
block signed off with the slacks below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Check
     - Corner
     - Worst slack
     - Run
   * - func setup
     - SS
     - +30.3 ps
     - 067
   * - func hold
     - FF
     - +8.9 ps
     - 067
   * - shift setup
     - SS
     - +3,512 ps
     - 067
   * - shift hold
     - FF
     - +8.9 ps
     - 067

9. Views
========

9.1 Current kit
---------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final layout of run 067. They are for the current ASAP7 kit.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - View
     - File
     - Content
   * - Layout
     - ``alnair_rob.gds``
     - the merged final GDS with the kit's standard cells, the 14 SRAM
       macros as empty cells, since the kit has no layout for them, written
       without time stamps
   * - Abstract
     - ``alnair_rob.lef``
     - size equal to the die, signal and supply pins, obstructions on M1 to
       M9, all inside the size
   * - Netlist
     - ``alnair_rob.v``
     - routed netlist with the scan chains, clock trees and port buffers,
       without the 6,570 tap cells and the fill and decap cells
   * - Parasitics
     - ``alnair_rob.spef``
     - extraction of the routed layout, one set of RC rules for every
       corner
   * - Timing at SS
     - ``alnair_rob_slow.lib``
     - SS, 0.63 V, 100 C, with the macros' typical views
   * - Timing at FF
     - ``alnair_rob_fast.lib``
     - FF, 0.77 V, 0 C, with the macros' typical views
   * - Constraints, func
     - ``alnair_rob_func_slow.sdc``, ``alnair_rob_func_fast.sdc``,
       ``model_func.sdc``
     - the func SDC without the port drivers, written back at SS and at FF
       with propagated clocks, and as read
   * - Constraints, shift
     - ``alnair_rob_shift_slow.sdc``, ``alnair_rob_shift_fast.sdc``,
       ``model_shift.sdc``
     - the shift SDC without the port drivers, written back at SS and at FF
       and as read

The netlist is a timing netlist. The tap, fill and decap cells carry no
logic and have no timing view, so they are left out of it, and the GDS,
the DEF of the layout and the abstract hold them. A top that needs the
block's physical cells (for its own LVS, for example) must take them from
the GDS.

Each Liberty model was built in a session of its own corner, which times the
inputs of a gate one by one, as sign-off does. The models leave out the path
exceptions given with ``-to`` (the scan bounds between the two clocks and
their hold false paths), so they can be tighter than the block's SDC on
those paths. ``make signoff`` builds the views and reads them back at a
small top level (``make readback``): the block is placed there from its
abstract, its pins equal the layout's, and every port's worst setup and hold
slack to or from registers at SS and FF lies within 10 ps of a flat session
on the layout. The read-back counts port delays from the clock port, and it
finds that the models fold the register's clock latency into the bounds set
with ``set_max_delay -ignore_clock_latency`` (the resets and the scan
crossings), so a top that bounds those ports must allow for about 170 to
270 ps of latency at SS.

Each SDC counts its clocks' port delays from the register nearest the mean
clock arrival at the corner at which it was written, so a top must use the
``_slow`` files at SS and the ``_fast`` files at FF, in both modes. That
register is picked in a session that reads the mode's whole SDC, as the
read-back picks its reference. In release 1.3 one func SDC written at SS put
``scan_out[4]`` to ``scan_out[6]`` up to 15.9 ps off at FF, and one shift
SDC up to 16 ps. The read-back runs each SDC in flat timing with the
hand-off netlist and SPEF at its corner, with the inputs of a gate timed one
by one, and holds it to the layout with the project's own SDC of that mode:
it must read cleanly, its clocks and case analysis must be equal, and every
port's slack and each clock's worst register-to-register slack must lie
within 10 ps. The netlist must link with no cell that lacks a timing view.
The read-back reads the abstract, both models, the SDC of both modes at both
corners, the netlist and the SPEF. The GDS is a copy of the file that
sign-off reads, and the floorplan check holds it, with the abstract, inside
the die. Its SHA-256, with the DEF's, is listed in
``runs/layout_hashes.txt``.

9.2 Updated kit
---------------

``make handoff-eco`` writes the same set of views into
``build/handoff-eco/`` from the ECO database of run 067 and the kit that
``scripts/derive_kit.py`` derives (xp33 cells and SLVT flip-flops kept but
marked ``dont_use``, 10% more routing capacitance). The ECO's views are for
the updated kit, and the views of section 9.1 are for the current kit, so
the two sets must not be mixed. The ECO keeps the outline, the pins, the
ports, the clock trees, the fourteen macros and the place of every cell, and
changes no cell but 27 SLVT flip-flops, which it swaps for their LVT
versions, so sections 1, 2, 6 and 7 hold for both kits, and the abstracts of
the two sets have the same pins. The ECO's netlist holds no banned cell.
``make signoff`` reads the updated kit's views back in the same way as the
current ones.

The figures that change with the kit are given below, from the sign-off
reports of run 067 on the current-kit layout and on the kit-update ECO.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Current kit
     - Updated kit
     - Unit
   * - Setup slack, func, SS
     - +30.3
     - +11.0
     - ps
   * - Hold slack, func and shift, FF
     - +8.9
     - +9.3
     - ps
   * - Static IR drop, VDD
     - 2.11
     - 2.14
     - %
   * - Static IR drop, VSS
     - 2.00
     - 2.05
     - %
   * - Total power at TT, workload window
     - 68.32
     - 69.66
     - mW
   * - Leakage power at TT
     - 0.048
     - 0.047
     - mW
   * - Mean clock arrival at SS, clk_core and clk_tx
     - 289.6 and 188.1
     - 298.7 and 194.2
     - ps
   * - SLVT share of instances
     - 4.5
     - 4.4
     - %

The power, IR and macro figures of both kits rest on the SRAMs' typical-only
views and the specification's macro power, and are estimates.

10. Spare Cells
===============

The block carries 227 clusters of spare cells in its base layers for a
metal-only functional change, placed as the specification's section 16.7
plans them. Each cluster holds one each of NAND2x1, NOR2x1, INVx1, AOI21x1,
OAI21x1, XOR2x1, XNOR2x1, AO22x1 (the mux), BUFx2, BUFx4 and DFFHQNx1, all
RVT, and one TIELOx1 that ties every input low. Every output is open, no
spare is in a scan chain, and the spare flip-flops are sinks of the clk_core
tree. Every logic cell has a spare of each kind within 11.29 um. The
clusters stand in every region of the core outside the macros and the two
pass-through fences, at the same places in both kits, since the kit-update
ECO leaves every spare as it is. The metal-only change of release 1.4 used
16 of them (section 11.4) and moved none.

``make handoff`` and ``make handoff-eco`` write the spare list of each kit,
``alnair_rob_spares.txt``, one line a cell, as below, and ``make
handoff-metal`` that of the changed layout of release 1.4, which marks the
spares that the change used (section 11). Coordinates are the
lower-left corner of the cell in um from the die's south-west corner, and
the cells are fixed there.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - instance
     - ``spare_NNN_ROLE_0``, where NNN is the cluster and ROLE one of nand2,
       nor2, inv, aoi21, oai21, xor2, xnor2, mux2, buf2, buf4, dff and tie
   * - master
     - the cell's master
   * - x, y
     - lower-left corner, um
   * - region
     - header_west, header_channel_1 to 3, header_east, payload_west,
       payload_middle or payload_east
   * - use
     - in the changed layout's list only (section 11): ``free``, or the
       function that the metal-only change gave the cell

A metal-only change may use the signal layers of the block, M2 to M7 with
the vias V1 to V6, and M1 only for access to the cells' pins, as the router
does. It cuts a spare input from its tie net and connects it, and
connects a spare output, which is open. A spare flip-flop takes its clock
from the tree already, and its reset goes through a spare gate, as the
registers take theirs. The base layers (wells, implants, Active, Gate and
V0), the cells' own M1, the M1 and M2 rails, the M5 straps and everything on
V7, M8, V8 and M9, which carry only the supply, stay as they are. The spares
add no pin, so the abstract and the pin list hold for a changed layout.

11. Release 1.4: Metal-Only Change
==================================

11.1 Layouts
------------

Release 1.4 adds limit register 3, POOL_MODE, whose bit 0 HARD_SHARE applies
the pool's share rule at every occupancy (Alnair-ROB Specification, sections
7, 8.2 and 18.3). It is made in metal only, through the spare cells of
section 10, on the updated-kit layout of the kit-update ECO of run 067,
whose base layers are taken as released. In release 1.9 the change was made
again on the new ECO layout, and in release 1.10 it is made again on that of
run 067, with its points found anew on the new netlist, as the
specification's section 18.3 gives it. That layout, changed, is the one that
goes forward, and its views are those of ``make handoff-metal`` in
``build/handoff-metal/``. The current-kit layout (section 9.1) and the
kit-update ECO (section 9.2) of run 067 keep the release 1.3 function and
carry no POOL_MODE.

The change keeps the die, every pin and the pin order, the fourteen macros,
every cell and its place, and the clock trees of the ECO. Sections 1, 2, 5,
6 and 8 therefore hold for the changed layout as they stand, and its
abstract is pin for pin that of the ECO. In run 067 the changed layout
passed every check of the sign-off command on the updated kit but its
equivalence check, the frozen check against the ECO's DEF among them. That
check leaves 113 registers of the ICRC undecided against the changed RTL's
own synthesis, a fault of the command that stands open, so the changed
layout is not signed off by the command. The project's own equivalence run
proves its whole netlist equal to the changed RTL from reset.

11.2 Register map
-----------------

The limit registers are reached by LIM_WRITE and LIM_READ (Alnair-ROB
Interface Specification, section 6.2). In the changed layout they are:

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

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
     - staged count at which a QP is refused above HIGH_WATER, and at any
       occupancy while HARD_SHARE is set
   * - 3
     - POOL_MODE
     - 1
     - 0
     - bit 0 HARD_SHARE; bits 15:1 read zero and ignore writes

Index 4 and above get CFG_BAD and change nothing, as index 3 does in release
1.3, so software tells the releases apart by a LIM_READ of index 3. With
HARD_SHARE clear, its reset value, the block behaves as release 1.3 apart
from the answer at index 3.

11.3 Masks
----------

``make check-masks`` compares the changed GDS with the ECO's, layer by
layer (``scripts/check_masks.py``): every cell placement is the same, and
only routing layers differ. The layers that differ, from run 067's layouts,
are:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layer
     - GDS
     - Shapes before
     - Shapes after
     - Area that differs, um2
   * - M1 drawing (pin access)
     - 19/0
     - 1,694,742
     - 1,694,763
     - 0.0000
   * - M2 drawing
     - 20/0
     - 688,489
     - 688,607
     - 1.0729
   * - V1 drawing
     - 21/0
     - 2,231,618
     - 2,231,639
     - 0.0561
   * - V2 drawing
     - 25/0
     - 283,862
     - 283,917
     - 0.0774
   * - M3 drawing
     - 30/0
     - 540,637
     - 540,802
     - 3.3056
   * - V3 drawing
     - 35/0
     - 135,663
     - 135,719
     - 0.0363
   * - M4 drawing
     - 40/0
     - 268,986
     - 269,146
     - 1.8666
   * - V4 drawing
     - 45/0
     - 109,453
     - 109,498
     - 0.0397
   * - M5 drawing
     - 50/0
     - 193,063
     - 193,224
     - 6.8473
   * - V5 drawing
     - 55/0
     - 39,010
     - 39,047
     - 0.0346
   * - M6 drawing
     - 60/0
     - 92,354
     - 92,429
     - 7.8642
   * - V6 drawing
     - 65/0
     - 26,141
     - 26,154
     - 0.0215
   * - M7 drawing
     - 70/0
     - 37,219
     - 37,239
     - 1.2645

No base layer differs: wells, fins, Gate, GCut, Active, the implants and
threshold layers, LIG, LISD, V0, SDT and the cell boundaries are equal shape
for shape, as are the pin and label layers and V7, M8, V8 and M9, which
carry the supply. The new M1 shapes are pin access on cells' own pins; they
cover no area that was not already M1. A mask set for release 1.4 therefore
takes the base masks of the updated-kit layout and new masks for M1 to M7
and V1 to V6.

11.4 Spares used and left
-------------------------

The change used 16 of the 2,724 spare cells: ten gates, one flip-flop and
five re-drive buffers, and no tie cell. They stand in clusters 004 to 121,
in header_channel_2, header_channel_3, header_east, payload_middle and
payload_east. The changed layout's spare list marks each with its function
in the ``use`` column; every other spare is ``free``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Master
     - At (um)
     - Function
   * - spare_084_nand2_0
     - NAND2x1
     - 143.37, 74.25
     - index3_n
   * - spare_088_inv_0
     - INVx1
     - 141.53, 75.06
     - index3
   * - spare_088_nand2_0
     - NAND2x1
     - 141.10, 75.33
     - write3_n
   * - spare_077_inv_0
     - INVx1
     - 138.08, 65.61
     - write3
   * - spare_068_mux2_0
     - AO22x1
     - 142.78, 58.32
     - mode_next_n
   * - spare_071_nor2_0
     - NOR2x1
     - 143.53, 61.29
     - mode_d
   * - spare_068_dff_0
     - DFFHQNx1
     - 143.26, 58.32
     - hard_share, the POOL_MODE register
   * - spare_052_inv_0
     - INVx1
     - 143.69, 44.01
     - hard_share_p
   * - spare_077_mux2_0
     - AO22x1
     - 138.46, 67.23
     - crowded_mode
   * - spare_068_nor2_0
     - NOR2x1
     - 141.37, 58.32
     - read3
   * - spare_004_mux2_0
     - AO22x1
     - 166.54, 3.78
     - body0
   * - spare_087_buf4_0
     - BUFx4
     - 91.21, 74.79
     - re-drive of class index bit 0
   * - spare_121_buf4_0
     - BUFx4
     - 194.89, 92.61
     - re-drive of class index bit 1
   * - spare_116_buf4_0
     - BUFx4
     - 143.05, 93.15
     - re-drive of the limit write decode
   * - spare_030_buf4_0
     - BUFx4
     - 143.42, 23.22
     - re-drive of limit data bit 0, inverted
   * - spare_102_buf4_0
     - BUFx4
     - 138.73, 87.21
     - re-drive of the LIM_READ decode, inverted

Left for later changes are 2,708 spares: 227 each of AOI21, BUFx2, OAI21,
TIELOx1, XNOR2 and XOR2, 226 DFFHQNx1, 225 each of NAND2x1 and NOR2x1, 224
each of AO22 and INVx1 and 222 BUFx4. Clusters 030, 052, 068, 071, 077, 084,
088 and 102 in header_channel_3 have given up one to three cells each, and
clusters 004, 087, 116 and 121 one cell each. The floorplan check measures
the spare reach to every spare, used ones included (11.20 um at worst), and
the reach that the free spares leave: 16.55 um at worst, from
``u_classifier._3820_`` to its nearest free NOR2, against the plan's
11.29 um.

11.5 Views
----------

``make handoff-metal`` writes the views of the changed layout into
``build/handoff-metal/``: the same files as sections 9.1 and 9.2 list, for
the updated kit, and the spare list with its ``use`` column. The views are
for the updated kit and must not be mixed with those of section 9.1. ``make
signoff`` reads them back as it reads the others (``make readback-metal``):
on the layout of run 067 the abstract's 2,825 pins with 5,225 shapes equal
the DEF's, both models lie within 0.8 ps of flat timing at SS and FF, and
the func and shift SDC of each corner read back with no difference in any of
their 5,567 and 5,572 checks.

11.6 Figures before and after
-----------------------------

The changed layout against the kit-update ECO's, from the sign-off reports
of both layouts in run 067, as ``scripts/compare_signoff.py`` writes them.
Setup and hold are the worst slack of each mode at each corner.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    11.0    11.1    +0.2
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   hold WNS, func, SS    ps    33.0    33.0    +0.0
   hold TNS, func, SS    ps    0.0     0.0     +0.0
   setup WNS, func, TT   ps    184.6   184.7   +0.1
   setup TNS, func, TT   ps    0.0     0.0     +0.0
   hold WNS, func, TT    ps    18.9    18.9    +0.0
   hold TNS, func, TT    ps    0.0     0.0     +0.0
   setup WNS, func, FF   ps    240.9   240.8   -0.0
   setup TNS, func, FF   ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    9.3     9.3     -0.0
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3497.4  3497.3  -0.0
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, shift, SS   ps    33.0    33.0    +0.0
   hold TNS, shift, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, TT  ps    3648.3  3648.3  -0.0
   setup TNS, shift, TT  ps    0.0     0.0     +0.0
   hold WNS, shift, TT   ps    18.9    18.9    +0.0
   hold TNS, shift, TT   ps    0.0     0.0     +0.0
   setup WNS, shift, FF  ps    3733.1  3733.1  -0.0
   setup TNS, shift, FF  ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    9.3     9.3     -0.0
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.14    2.14    +0.00
   IR drop, VDD          mV    15.0    15.0    +0.0
   IR drop, VSS          %     2.05    2.05    +0.00
   IR drop, VSS          mV    14.4    14.4    +0.0
   total power           mW    69.66   69.67   +0.00
   leakage power         mW    0.047   0.047   -0.000
   macro power           mW    26.30   26.30   +0.00
   cell area             um2   7778.9  7778.9  +0.0
   placed cells                53590   53590   +0
   wire length           um    609571  610070  +499
   wire capacitance      pF    114.70  114.82  +0.12

The largest change of a worst slack is 0.2 ps (setup, func, SS, from +11.0
to +11.1 ps): the new paths keep their margins (section 11.7), the 499 um
of new wire add 0.12 pF, and the total power rises by 0.002 mW in the
workload window. The instances stay as they were, 53,590 placed cells:
50,866 of the function, 16 spares that the change used and 2,708 spares left
free. The power and IR figures rest on the SRAMs' typical-only views and the
specification's macro power, as before, and are estimates.

11.7 New paths
--------------

The slack through each pin that the change joins or adds, from the change's
record (``build/metal_eco/6_metal.record.txt``, run 067): before the change
on the ECO's routed wires, and after it on the changed layout's extraction,
in the layout flow's timing in the functional mode, in ps. Sign-off's own
timing of the whole block is that of section 11.6.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Path through
     - SS setup, before / after
     - SS hold, before / after
     - FF setup, before / after
     - FF hold, before / after
   * - drop rule (occupancy arm with HARD_SHARE)
     - 115.0 / 53.9
     - 165.8 / 198.7
     - 498.5 / 469.3
     - 66.6 / 81.9
   * - event body bit 0 (read of index 3)
     - 134.4 / 59.1
     - 129.7 / 163.1
     - 447.9 / 412.1
     - 55.9 / 71.7
   * - D of the POOL_MODE flip-flop
     - new / 161.0
     - new / 127.3
     - new / 505.6
     - new / 53.8
   * - limit data bit 0 (class_context[0])
     - 54.1 / 43.6
     - 101.7 / 111.3
     - 432.5 / 427.1
     - 46.7 / 51.1
   * - limit write decode (pool AND4)
     - 202.5 / 180.4
     - 250.7 / 264.1
     - 542.5 / 533.2
     - 124.4 / 131.3
   * - class index bit 1
     - 202.8 / 139.5
     - 135.9 / 143.8
     - 525.0 / 495.2
     - 59.2 / 63.1
   * - class index bit 0
     - 164.9 / 99.8
     - 231.7 / 242.7
     - 495.3 / 460.6
     - 120.8 / 126.7
   * - LIM_READ decode
     - 108.9 / 65.7
     - 232.7 / 225.9
     - 479.5 / 459.6
     - 106.5 / 103.3
   * - core reset into the new flip-flop
     - 272.8 / 257.4
     - 391.2 / 392.0
     - 553.3 / 544.2
     - 209.4 / 207.1
   * - limit-index decode (the AND5 pin that moves)
     - 246.0 / 225.9
     - 242.0 / 228.0
     - 555.6 / 542.7
     - 106.6 / 103.3

The new wire runs up to 92.5 um on a single net (``eco_hard_share``),
against the spare reach of 11.29 um, because the cells that the change
joins lie over about 105 um by 95 um of the core. As in release 1.4,
a change across units needs re-drive buffers at its sources, and five spare
BUFx4 served here.

11.8 Scan
---------

The POOL_MODE flip-flop is a spare DFFHQNx1, which has no scan twin, so it
is on no chain, and the chains of section 7 are unchanged. Shift and capture
can neither set nor read it. The stuck-at faults of the 40 pins of the new
logic that only it reads or passes on, 80 faults, are not observed by scan,
and while it holds a one or is unknown it also hides the stuck-at-1 faults
of the occupancy arm that the drop rule joins (Alnair-ROB Specification,
section 17). In capture it holds its last value, so a test program must hold
the core reset through the test or take it as unknown. No test-pattern
generation was run on either release; the counts come from the netlist's
structure.

12. Release 1.5: 1,200 MHz Grade
================================

12.1 Layout
-----------

Release 1.5 adds a second speed grade, with clk_core at 1,200 MHz, laid out
anew on the updated kit from the release 1.4 function (Alnair-ROB
Specification, section 20). Its layout is that of run 067, after its ECO
stage, and its views are those of ``make grade-handoff`` in
``build/handoff-1200/``. The 1,100 MHz layouts (sections 9 and 11) stay as
they are, and the chip takes one grade or the other.

The grade keeps the die, the core, every pin with its shape, edge, order
and bit order, the fourteen macros in their places, the register map of
section 11.2 and the cycle behaviour of release 1.4. Its cells, spares,
clock trees and wiring are its own, so its abstract is pin for pin that of
release 1.4 and everything inside the core differs.

12.2 Clocks and budgets
-----------------------

The grade's clocks and port budgets are listed below. The neighbours keep
the share of the clk_core period that they take at 1,100 MHz, so the parser
and the DMA engine must meet 30 ps and 37.5 ps less at their side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - 1,100 MHz
     - 1,200 MHz
   * - clk_core period
     - 0.909 ns
     - 0.833 ns
   * - clk_tx period
     - 1.0 ns
     - 1.0 ns
   * - clk_core input delay (outside the block)
     - 360 ps
     - 330 ps
   * - clk_core output delay (outside the block)
     - 450 ps
     - 412.5 ps
   * - ``txp_*`` input and output delay
     - 450 ps
     - 450 ps
   * - maximum delays (resets, scan links between the clocks)
     - 0.9 ns
     - 0.833 ns
   * - clk_core mean arrival at SS, sign-off
     - 298.7 ps (kit-update ECO)
     - 302.6 ps
   * - clk_tx mean arrival at SS, sign-off
     - 194.2 ps (kit-update ECO)
     - 174.0 ps

The port delays of the grade's SDC count from the register nearest the mean
clock arrival at each corner, as section 8 describes for the 1,100 MHz
views, so each SDC is for its corner only.

12.3 Views
----------

``build/handoff-1200/`` holds the files of section 9.2 for the grade:
``alnair_rob.gds``, ``.lef``, ``.v``, ``.spef``, the timing models
``alnair_rob_slow.lib`` and ``alnair_rob_fast.lib``, the func and shift SDC
at SS and FF, and the spare list. The views must not be mixed with those of
the 1,100 MHz layouts. ``make signoff`` reads them back as it reads the
others: on the layout of run 067 the abstract's 2,825 pins with 5,225 shapes
equal the DEF's, both models lie within 0.6 ps of flat timing at SS and FF,
and the func and shift SDC of each corner read back with no difference in
any of their 5,567 and 5,572 checks.

12.4 Figures
------------

The grade against the updated-kit layout of the kit-update ECO at 1,100
MHz, from the sign-off reports of both in run 067, as
``scripts/compare_signoff.py`` writes them. Setup and hold are the worst
slack of each mode at each corner.

.. code-block:: text

   figure                unit  ECO     grade   change
   setup WNS, func, SS   ps    11.0    32.9    +22.0
   hold WNS, func, SS    ps    33.0    25.8    -7.3
   setup WNS, func, TT   ps    184.6   166.0   -18.6
   hold WNS, func, TT    ps    18.9    16.0    -2.9
   setup WNS, func, FF   ps    240.9   224.4   -16.5
   hold WNS, func, FF    ps    9.3     8.9     -0.4
   setup WNS, shift, SS  ps    3497.4  3508.3  +11.0
   hold WNS, shift, SS   ps    33.0    25.8    -7.3
   setup WNS, shift, TT  ps    3648.3  3653.7  +5.3
   hold WNS, shift, TT   ps    18.9    16.0    -2.9
   setup WNS, shift, FF  ps    3733.1  3732.7  -0.5
   hold WNS, shift, FF   ps    9.3     8.9     -0.4
   IR drop, VDD          %     2.14    2.25    +0.11
   IR drop, VDD          mV    15.0    15.8    +0.8
   IR drop, VSS          %     2.05    2.27    +0.21
   IR drop, VSS          mV    14.4    15.9    +1.5
   total power           mW    69.66   75.57   +5.90
   leakage power         mW    0.047   0.073   +0.025
   macro power           mW    26.30   28.74   +2.44
   cell area             um2   7778.9  7919.2  +140.4
   placed cells                53590   55063   +1473
   wire length           um    609571  615148  +5577
   wire capacitance      pF    114.70  116.70  +2.01

The total power is taken over each run's workload window at its own period
(2,835 ns at 1,100 MHz, 2,599 ns at 1,200 MHz), and the macro power is the
specification's figure at each clock (24.6 and 26.9 mW) with the switching
power of the nets that the FIFO macros' read data drives. The total TNS is 0
in every mode and corner of both layouts. The power and drop rest on the SRAMs'
typical-only views and are estimates.

12.5 What differs from the 1,100 MHz layout
-------------------------------------------

The differences that integration sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1,100 MHz (run 067, kit-update ECO and release 1.4's change)
     - 1,200 MHz (run 067)
   * - instances of the function
     - 50,866
     - 52,483
   * - spare cells
     - 227 clusters, 2,724 cells; 16 used by release 1.4
     - 215 clusters, 2,580 cells, all free; a quarter of the clusters over
       the ICRC cone
   * - worst distance to a spare of each role
     - 11.20 um; 16.55 um to the free spares after release 1.4
     - 11.15 um
   * - POOL_MODE
     - a spare flip-flop, off the scan chains
     - an ordinary scan flip-flop (``u_pool.hard_share``) on a chain
   * - hold cells
     - 5,687, most of them HB delay cells
     - 6,198, most of them HB delay cells
   * - SLVT share
     - 4.4%
     - 9.0%
   * - clk_core tree
     - 6 to 8 levels, skew 34.5 ps at the ECO's sign-off
     - 6 to 8 levels, skew 36.3 ps at sign-off

The spare list (``alnair_rob_spares.txt``) of the grade names its own 215
clusters. A metal change on the grade takes spares by the rules of section
10; over the ICRC cone the clusters stand 17.28 um apart instead of 8.64 um,
so a change there takes its spares through a cluster's BUFx4.

13. Releases 1.6 and 1.8: Power and Area Recovery
=================================================

13.1 Layout
-----------

The recovery lays the release 1.4 function out again on the updated kit at
1,100 MHz for less power and area (Alnair-ROB Specification, section 21).
It takes the place of release 1.4's changed layout (section 11) as the
1,100 MHz layout that goes forward. Release 1.9's layout, that of run 066
after its ECO stage, laid release 1.8's settings out again with the
repeated FIFO read and replaced release 1.8's of run 062, which replaced
release 1.6's of run 047. Release 1.10's layout, that of run 067 after its
ECO stage, lays the same settings out again with the skipped beats freed
together with a held word, roots the gated clock branches on BUFx12, and
replaces release 1.9's. Its views are those of ``make lp-handoff`` in
``build/handoff-lp/``. Release 1.6's layout builds from its release commit
e8a10ba, release 1.8's from 8412ce2 and release 1.9's from 178c779. The
clocks, port budgets and SDC are those of sections 7 and 8.

The recovery's layouts keep the die, the core, every pin with its shape,
edge, order and bit order, the fourteen macros in their places, the
register map of section 11.2 and the cycle behaviour of release 1.4, so
their abstracts are pin for pin that of release 1.4. Their cells, spares,
clock trees, scan order and wiring are their own. The recovery meets the
area goal of the specification and misses its power goal (41.42 mW in
release 1.10, 41.73 mW in release 1.9, 40.94 mW in release 1.8 and
42.47 mW in release 1.6, against at most 40.8 mW), which stays open.

13.2 Views
----------

``build/handoff-lp/`` holds the files of section 9.2 for the recovery:
``alnair_rob.gds``, ``.lef``, ``.v``, ``.spef``, the timing models
``alnair_rob_slow.lib`` and ``alnair_rob_fast.lib``, the func and shift SDC
at SS and FF, and the spare list. ``make signoff`` reads them back as it
reads the others (``lp-readback``, on the layout of run 067): the
abstract's 2,825 pins with 5,225 shapes equal the DEF's, both models lie
within 0.7 ps of flat timing at SS and FF, and the func and shift SDC of
each corner read back with no difference in any of their 5,567 and 5,572
checks.

13.3 Power and drop
-------------------

Release 1.10's layout against the earlier recovery layouts of releases 1.9,
1.8 and 1.6 (runs 066, 062 and 047), which it replaces, and against release
1.4's changed layout as it stood before release 1.9 (run 037), from the
sign-off reports of runs 037, 047, 062, 066 and 067. These older columns are
those of the earlier releases' layouts, and section 11.6 gives release
1.4's changed layout of run 067. Each column names the release and the run,
and the last gives the change from release 1.9 to release 1.10. Setup and
hold are the worst slack of each mode at each corner.

.. code-block:: text

   figure               unit  1.4/037  1.6/047  1.8/062  1.9/066 1.10/067  change
   setup WNS, func, SS  ps       12.5     37.2     55.4     42.4     37.5  -4.9
   hold WNS, func, SS   ps       27.3     36.4     37.1     35.6     34.9  -0.7
   setup WNS, func, TT  ps      183.8    182.8    203.6    171.2    176.7  +5.5
   hold WNS, func, TT   ps       16.1     20.2     22.0     23.0     22.0  -1.0
   setup WNS, func, FF  ps      249.6    239.7    254.1    229.0    243.4  +14.4
   hold WNS, func, FF   ps        7.4      9.9     10.4     11.8     12.4  +0.6
   setup WNS, shift, SS ps     3528.4   3655.1   3680.4   3640.1   3528.3  -111.8
   hold WNS, shift, SS  ps       27.3     36.4     37.1     35.6     34.9  -0.7
   setup WNS, shift, TT ps     3668.5   3747.6   3765.6   3735.7   3660.9  -74.8
   hold WNS, shift, TT  ps       16.1     20.2     22.0     23.0     22.0  -1.0
   setup WNS, shift, FF ps     3743.9   3798.8   3813.0   3788.9   3736.5  -52.4
   hold WNS, shift, FF  ps        7.4      9.9     10.4     11.8     12.4  +0.6
   total power          mW      71.69    68.78    67.22    68.03    67.72  -0.31
   standard-cell power  mW      45.40    42.47    40.94    41.73    41.42  -0.31
   leakage power        mW      0.069    0.047    0.051    0.048    0.045  -0.003
   macro power          mW      26.29    26.31    26.28    26.29    26.29  0.00
   cell area            um2    8011.6   7521.0   7514.4   7575.0   7574.6  -0.4
   placed cells                 55471    50457    49599    50523    50795  +272
   wire length          um     627211   624568   617794   620709   611027  -9682
   IR drop, VDD         %        2.19     2.35     2.07     2.11     2.13  +0.02
   IR drop, VSS         %        2.34     2.11     2.11     2.12     2.17  +0.05

All five runs take the same workload window (2,835 ns at 0.909 ns) at TT.
The macro power is the specification's 24.6 mW with the switching power of
the nets that the FIFO macros' read data drives. The power and drop rest on
the SRAMs' typical-only views and are estimates. The worst VDD drop of
release 1.8 lies in the FIFO row (2.07%), the worst VSS drop in the payload
band's west block (2.11%). Those of release 1.9 lie in the FIFO row (2.11%)
and at the west edge beside the payload band (2.12%), and those of release
1.10 in the FIFO row (2.13%) and at the west edge beside the payload band
(2.17%).

13.4 What differs for an integrator
-----------------------------------

The differences that integration sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Item
     - Release 1.4's change (run 067)
     - Release 1.6 (run 047)
     - Release 1.8 (run 062)
     - Release 1.9 (run 066)
     - Release 1.10 (run 067)
   * - instances of the function
     - 50,866
     - 47,733
     - 46,875
     - 47,799
     - 48,071
   * - spare cells
     - 227 clusters, 2,724 cells; 16 used by release 1.4
     - 227 clusters, 2,724 cells, all free, on the same lattice
     - as release 1.6
     - as release 1.6
     - as release 1.6
   * - worst distance to a spare of each role
     - 11.20 um; 16.55 um to the free spares after release 1.4
     - 11.20 um
     - 11.10 um
     - 11.50 um, over the plan's 11.29 um
     - 11.10 um
   * - POOL_MODE
     - a spare flip-flop, off the scan chains
     - an ordinary scan flip-flop (``u_pool.hard_share``) on a chain
     - as release 1.6
     - as release 1.6
     - as release 1.6
   * - scan chains
     - 16, stitched by place after global placement
     - 16, stitched along the clock trees; chain 0 ends on
       ``u_passthru.out_data[331]``
     - 16, stitched along the clock trees; chain 0 ends on
       ``u_passthru.out_data[251]``
     - 16, stitched along the clock trees; chain 0 ends on
       ``u_passthru.stage1_data[205]``
     - 16, stitched along the clock trees; chain 0 ends on
       ``u_passthru.out_data[288]``
   * - txp_out port buffers below the header macros
     - in the channels, up to 21.8 um from their pins
     - as release 1.4
     - 314 in the stage 2 fence above the macros, 88.7 to 88.9 um from
       their pins
     - 314 in the stage 2 fence above the macros, 88.7 to 88.9 um from
       their pins
     - 314 in the stage 2 fence above the macros, 88.7 to 88.9 um from
       their pins
   * - hold cells
     - 5,687, most of them HB delay cells
     - 2,976, most of them HB delay cells
     - 3,497, most of them HB delay cells
     - 3,802, most of them HB delay cells
     - 4,178, most of them HB delay cells
   * - SLVT share
     - 4.4%
     - 4.4%
     - 5.7%
     - 4.6%
     - 4.4%
   * - clk_core tree
     - 6 to 8 levels, skew 34.5 ps at the ECO's sign-off
     - 7 to 8 levels, skew 36.0 ps at sign-off; gated branches rooted on
       BUFx8
     - 6 to 7 levels, 719 buffers, skew 39.6 ps at sign-off; gated
       branches rooted on BUFx8
     - 6 to 9 levels, 774 buffers, skew 39.3 ps at sign-off; gated
       branches rooted on BUFx8
     - 7 to 8 levels, 634 buffers, skew 30.8 ps at sign-off; gated
       branches rooted on BUFx12

The txp_out outputs of releases 1.8 to 1.10 leave their port buffers in the
stage 2 fence and run over the header macros to the south pins, so their
clock-to-output delays differ from those of releases 1.4 and 1.6. The timing
models carry them, and the budgets of section 8 hold at both corners. A
metal change on the recovery takes spares by the rules of section 10. Its
spare list names the same 227 clusters as release 1.3's, and none is used.
Because the chains follow the clock tree, a test program takes the chain
order from the recovery's netlist of its release, and not from release 1.4's
or an earlier release's.

14. Release 1.7: Window-128 Derivative
======================================

14.1 Layout
-----------

Release 1.7 adds the window-128 derivative, the release 1.4 function with
the reorder window and span at 128 PSNs, which the NIC instantiates twice
(Alnair-ROB Specification, section 22; Alnair-ROB Interface Specification,
section 7). Its layout is that of run 067, after its ECO stage, on the
updated kit at 1,100 MHz, and its views are those of ``make w128-handoff``
in ``build/handoff-w128/``. The clocks, port budgets and SDC are those of
sections 7 and 8, unchanged. It is signed off on its own configuration,
``signoff/alnair_rob_w128.toml``.

14.2 What changes for an integrator of release 1.4
--------------------------------------------------

A top that instantiates release 1.4 takes the derivative with the changes
below. Every port, width, handshake, register index and reset value of
release 1.4 stays.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.4
     - Derivative
   * - macros
     - 14: six 256x128, eight 128x64
     - 12: four 256x128, eight 128x64
   * - die
     - 201.096 x 155.52 um
     - 180.954 x 138.24 um (25,015.1 um2), core from y = 2.16 to 137.97 um
   * - west pins
     - y = 66.73 to 137.74 um (section 1.2)
     - 0.109 um apart, ``rx_`` from y = 72 to 135 um, M4 and M6 by turns
   * - east pins
     - y = 26.51 to 150.44 um
     - 0.129 um apart from y = 2.5 to 135 um, M4 and M6 by turns
   * - pass-through pins
     - M7, 0.32 um apart, x = 8.272 to 192.912 um
     - M7, 0.256 um apart, slot k at x = 16.576 + 0.256 k um (left edge)
       on both edges; ``flow/pins_w128.txt`` holds every rectangle
   * - ``cp_count``
     - 1 to 255
     - 1 to 127, bits 8:7 zero
   * - BMP_WRITE, BMP_READ
     - indexes 0 and 1
     - index 0; an index of 1 or above gets CFG_BAD and changes nothing
   * - staging ring of a QP
     - 256 slots
     - 128 slots; slots 128 to 255 of a ring sized for 256 are never
       touched
   * - SHARE
     - binds up to 255
     - 128 and above never refuses, nor 127; 126 and below bind as before

A release 1.4 driver that writes or reads bitmap index 1 gets CFG_BAD, and
the QP's staged bits stay, so its packets are copied when the head arrives
(interface specification, section 7.4). The outline is held by sign-off's
frozen check against a DEF of the outline, rows, pins and macros written
at the RTL freeze (``signoff/alnair_rob_w128.frozen.def``).

14.3 Views
----------

``build/handoff-w128/`` holds the files of section 9.2 for the derivative,
and ``make signoff`` reads them back (``w128-readback``, on the layout of
run 067). The abstract's 2,825 pins with 4,956 shapes equal the DEF's, both
models lie within 0.6 ps of flat timing at SS and FF (``wdat_data[185]``),
and the func and shift SDC of each corner read back with no difference in
any of their 5,561 and 5,568 checks. The spare list names 179 clusters,
2,148 cells, all free.

14.4 Timing at the ports
------------------------

The worst port slacks of the layout of run 067 in flat timing with the func
SDC, as the read-back reports them, are listed below. The port delays count
from the register nearest the mean clock arrival at each corner, as in
section 8.

.. code-block:: text

   group             corner  setup ps  hold ps
   clk_core inputs   SS         +68.7    +43.9   cp_ready
   clk_core outputs  SS         +46.9   +102.3   cp_count[0]
   clk_tx inputs     SS        +335.3    +39.9   rst_tx_n, txp_in_ctrl[0]
   clk_tx outputs    SS        +192.2   +155.4   txp_out_ctrl[0]
   clk_core inputs   FF        +268.4    +12.1   cp_ready
   clk_core outputs  FF        +226.1    +38.3   cp_count[0]
   clk_tx inputs     FF        +427.2    +11.7   rst_tx_n, txp_in_ctrl[0]
   clk_tx outputs    FF        +364.8    +73.0   txp_out_ctrl[0]

The 218 txp_out pins below the header macros are driven by port buffers in
the stage 2 fence, about 89 um above the pins, and the wire to each pin
runs on M7 over the macro. The output timing above includes that wire. The
pass-through keeps its two clk_tx cycles from pin to pin.

14.5 Power and drop
-------------------

The derivative draws 61.32 mW at TT on the workload window, 40.54 mW of it
in standard cells and 20.78 mW in the macros (run 067; release 1.7's figures
are in the specification, section 22.20). The static drop is 1.93% on VDD
and 2.29% on VSS, against 3%. The drop analysis feeds each rail at points on
the M9 straps under the bumps of the 1,100 MHz layouts' package grid (a bump
of each rail every 50 um, VSS bumps 25 um east of VDD ones, three points
under each 16 um pad). The fourth column of VSS bumps of that grid, at
x = 184.95 um, lies off this die and is left out, so the derivative is fed
by four columns of VDD bumps and three of VSS. A top whose bumps stand
elsewhere must run the drop again. The power and drop rest on the SRAMs'
typical-only views and are estimates.

14.6 Spares and metal changes
-----------------------------

A metal change on the derivative takes spares by the rules of section 10.
The lattice has 179 clusters at a pitch of 8.64 um, none thinned, and
every logic cell has a spare of each role within 11.21 um (limit 11.29 um).
Sign-off's setup margin of +41.5 ps at SS gives two hops of wire a reach of
14.9 um by the hop model of the specification, section 16.7 (section 22.19
gives release 1.7's margin). The chains follow the clock trees, so a test
program takes the chain order from the derivative's netlist; chains 0 and 1
hold only pass-through flip-flops and end on
``u_passthru.out_data[230]`` and ``u_passthru.stage1_data[384]``.
