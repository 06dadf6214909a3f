.. ---------------------------------------------------------------------------
.. integration.rst
.. Alnair-ROB data for chip integration
.. ---------------------------------------------------------------------------

============================
Alnair-ROB Integration Notes
============================

Alnair-ROB (top module ``alnair_rob``) is the receive ordering and
reorder-buffer block of one port of a 400GbE RoCEv2 NIC, in ASAP7. It is one
flat level of 52,518 instances of the function and 2,724 spare cells as
routed in run 066, against the 48,000 of
the plan, with 14 SRAM macros. The receive path runs on clk_core at 1.1 GHz,
and the transmit path's 576-bit pass-through bus crosses the block from north
to south on its own clock, clk_tx, at 1.0 GHz. The layout of run 066 (release
1.9) is signed off on the current ASAP7 kit. Its die, pins and macro
placement are those of release 1.2, its cells are placed anew around the
spare cells of section 10, and its core is inset from the die, so that
nothing of the block lies outside its outline (section 2.2).

Release 1.9 lays every layout out again with the repeated FIFO read of the
Alnair-ROB Specification, section 10.5, and makes the metal-only change of
release 1.4 again on the new kit-update ECO layout, so every layout figure
below is that of run 066 unless the text names an older run.

The kit-update ECO of run 066 (xp33 cells and SLVT flip-flops banned, 10%
more routing-layer capacitance) passes every sign-off check on the updated
kit, the frozen check against the signed-off layout among them (section
9.2). It keeps the outline, pins, ports, clock trees and, but for one
resized buffer, the placement, and has a second set of views. Release 1.4
changes that updated-kit layout in metal only, through the spare cells, to
add the POOL_MODE register (section 11): the changed layout of run 066 is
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
021) and the layouts of run 066 keep pin for pin.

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
check found every pin on its edge and the bits in order on runs 013, 021 and
066.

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
   * - 066, current kit
     - VDD
     - 2.11%, 14.8 mV at (38.04, 2.43)
   * - 066, current kit
     - VSS
     - 1.96%, 13.7 mV at (1.05, 117.18)
   * - 066, updated kit
     - VDD
     - 2.13%, 14.9 mV at (38.04, 2.43)
   * - 066, updated kit
     - VSS
     - 2.03%, 14.2 mV at (1.05, 117.18)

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
     - 68.5 mW
     - 066
     - estimate, includes the macros
   * - Macros
     - 26.2 mW
     - 066
     - estimate, see below
   * - Clock network
     - 6.3 mW
     - 066
     - cells
   * - Registers
     - 12.5 mW
     - 066
     - cells, the spare flip-flops' clock pins among them
   * - Combinational logic
     - 23.5 mW
     - 066
     - cells
   * - Leakage
     - 0.044 mW
     - 066
     - standard cells only, spares included
   * - Energy over the window
     - 194 nJ in 2,835 ns
     - 066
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
sinks. clk_core has seven to nine levels from the pin to its registers
and clk_tx four. The final stage report of the run 066 layout gives the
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
     - 16,296
     - 258.0 to 292.3
     - 269.5
     - 34.3
     - 13.9
   * - SS
     - clk_tx
     - 2,303
     - 155.9 to 164.7
     - 159.9
     - 8.8
     - 4.8
   * - FF
     - clk_core
     - 16,296
     - 156.7 to 178.5
     - 165.1
     - 21.8
     - 11.6
   * - FF
     - clk_tx
     - 2,303
     - 92.6 to 101.9
     - 96.8
     - 9.2
     - 5.1

The sign-off clock check, with its own extraction, puts the mean arrival at
the port registers a little later, as below. The updated kit's figures come
from the ECO's sign-off (run 066). The current kit's port skew is at most
14.9 ps, and its clock slew at most 32.8 ps at TT. The clk_core tree's mean
arrival at SS is 23.4 ps later than in release 1.3 (run 033) and clk_tx's
7.1 ps later, so a top balanced to release 1.3 must be balanced again.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - Corner
     - clk_core mean, current kit (ps)
     - clk_tx mean, current kit (ps)
     - clk_core mean, updated kit (ps)
     - clk_tx mean, updated kit (ps)
   * - SS
     - 291.4
     - 172.6
     - 298.5
     - 177.7
   * - TT
     - 219.5
     - 128.9
     - 224.9
     - 132.7
   * - FF
     - 178.2
     - 104.0
     - 182.5
     - 107.0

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
``rx_tready`` in run 013, and sign-off's bench again in run 066. rst_core_n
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
below, from the own checks on run 066. No spare is in a chain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 50 22

   * - Chains
     - Flops each
     - Clock
     - Inverting
   * - 0
     - 585
     - clk_tx (pass-through flops only)
     - yes
   * - 1
     - 585
     - clk_tx, then clk_core through the lockup latch ``scan_lockup_1_0``
       (DLLx1, on the launching clock)
     - yes
   * - 2 to 12
     - 585
     - clk_core
     - yes
   * - 13 to 15
     - 584
     - clk_core
     - no

The chains hold 9,357 SDFH flops. An inverting chain has an odd number of
inversions, so its output is the complement of the bit shifted in a chain
length earlier. The four reset synchronizer flops are outside the chains.

In shift the tester must hold scan_en and scan_mode at 1, drive clk_core and
clk_tx at 100 MHz in phase, and keep both reset pins steady. Inputs and
outputs are timed at 30% of the 10 ns period. The shift simulation of the
routed netlist passed on all 16 chains in run 066. In func, scan_en and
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
     - +19.5 ps
     - 066
   * - func hold
     - FF
     - +10.5 ps
     - 066
   * - shift setup
     - SS
     - +3,583 ps
     - 066
   * - shift hold
     - FF
     - +10.5 ps
     - 066

9. Views
========

9.1 Current kit
---------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final layout of run 066. They are for the current ASAP7 kit.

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

Each Liberty model was built in a session of its own corner. The models
leave out the path exceptions given with ``-to`` (the scan bounds between
the two clocks and their hold false paths), so they can be tighter than the
block's SDC on those paths. ``make signoff`` builds the views and reads them
back at a small top level (``make readback``): the block is placed there
from its abstract, its pins equal the layout's, and every port's worst setup
and hold slack to or from registers at SS and FF lies within 10 ps of a flat
session on the layout. The read-back counts port delays from the clock
port, and it finds that the models fold the register's clock latency into
the bounds set with ``set_max_delay -ignore_clock_latency`` (the resets and
the scan crossings), so a top that bounds those ports must allow for about
150 to 270 ps of latency at SS.

Each SDC counts its clocks' port delays from the register nearest the mean
clock arrival at the corner at which it was written, so a top must use the
``_slow`` files at SS and the ``_fast`` files at FF, in both modes. In
release 1.3 one func SDC written at SS put ``scan_out[4]`` to
``scan_out[6]`` up to 15.9 ps off at FF, and one shift SDC up to 16 ps. The
read-back runs each SDC in flat timing with the hand-off netlist and SPEF at
its corner, and holds it to the layout with the project's own SDC of that
mode: it must read cleanly, its clocks and case analysis must be equal, and
every port's slack and each clock's worst register-to-register slack must
lie within 10 ps. The netlist must link with no cell that lacks a timing
view. The read-back reads the abstract, both models, the SDC of both modes
at both corners, the netlist and the SPEF. The GDS is a copy of the file
that sign-off reads, and the floorplan check holds it, with the abstract,
inside the die. Its SHA-256, with the DEF's, is listed in
``runs/layout_hashes.txt``.

9.2 Updated kit
---------------

``make handoff-eco`` writes the same set of views into
``build/handoff-eco/`` from the ECO database of run 066 and the kit that
``scripts/derive_kit.py`` derives (xp33 cells and SLVT flip-flops kept but
marked ``dont_use``, 10% more routing capacitance). The ECO's views are for
the updated kit, and the views of section 9.1 are for the current kit, so
the two sets must not be mixed. The ECO keeps the outline, the pins, the
ports, the clock trees, the fourteen macros and the place of every cell but
one buffer that its setup repair widened (``rebuffer18209``, one site west),
and adds 8 buffers to the scan_en tree, so sections 1, 2, 6 and 7 hold for
both kits, and the abstracts of the two sets have the same pins. The ECO's
netlist holds no banned cell. ``make signoff`` reads the updated kit's views
back in the same way as the current ones.

The figures that change with the kit are given below, from the sign-off
reports of run 066 on the current-kit layout and on the kit-update ECO.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Current kit
     - Updated kit
     - Unit
   * - Setup slack, func, SS
     - +19.5
     - +11.7
     - ps
   * - Hold slack, func and shift, FF
     - +10.5
     - +8.6
     - ps
   * - Static IR drop, VDD
     - 2.11
     - 2.13
     - %
   * - Static IR drop, VSS
     - 1.96
     - 2.03
     - %
   * - Total power at TT, workload window
     - 68.47
     - 69.83
     - mW
   * - Leakage power at TT
     - 0.044
     - 0.044
     - mW
   * - Mean clock arrival at SS, clk_core and clk_tx
     - 291.4 and 172.6
     - 298.5 and 177.7
     - ps
   * - SLVT share of instances
     - 3.3
     - 3.2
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
section 10, on the updated-kit layout of the kit-update ECO of run 066,
whose base layers are taken as released. In release 1.9 the change is made
again on that new layout, as the specification's section 18.3 gives it.
That layout, changed, is the one that goes forward, and
its views are those of ``make handoff-metal`` in ``build/handoff-metal/``.
The current-kit layout (section 9.1) and the kit-update ECO (section 9.2)
of run 066 keep the release 1.3 function and carry no POOL_MODE.

The change keeps the die, every pin and the pin order, the fourteen macros,
every cell and its place, and the clock trees of the ECO. Sections 1, 2, 5,
6 and 8 therefore hold for the changed layout as they stand, and its
abstract is pin for pin that of the ECO. In run 066 the changed layout
passed every check of the sign-off command on the updated kit but its
equivalence check, the frozen check against the ECO's DEF among them. That
check leaves two registers of the ICRC undecided against the changed RTL's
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
only routing layers differ. The layers that differ, from run 066's layouts,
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
     - 1,700,909
     - 1,700,934
     - 0.0000
   * - M2 drawing
     - 20/0
     - 703,296
     - 703,408
     - 1.1480
   * - V1 drawing
     - 21/0
     - 2,232,891
     - 2,232,916
     - 0.0593
   * - V2 drawing
     - 25/0
     - 289,856
     - 289,907
     - 0.0755
   * - M3 drawing
     - 30/0
     - 553,660
     - 553,827
     - 3.0470
   * - V3 drawing
     - 35/0
     - 138,490
     - 138,550
     - 0.0328
   * - M4 drawing
     - 40/0
     - 277,858
     - 277,986
     - 0.9828
   * - V4 drawing
     - 45/0
     - 111,874
     - 111,895
     - 0.0213
   * - M5 drawing
     - 50/0
     - 202,436
     - 202,500
     - 3.5998
   * - V5 drawing
     - 55/0
     - 41,227
     - 41,241
     - 0.0261
   * - M6 drawing
     - 60/0
     - 101,739
     - 101,751
     - 3.1373
   * - V6 drawing
     - 65/0
     - 29,887
     - 29,882
     - 0.0133
   * - M7 drawing
     - 70/0
     - 42,990
     - 42,982
     - 2.1894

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
five re-drive buffers, and no tie cell. They stand in clusters 021 to 118,
in header_channel_3, header_east and payload_middle. The changed layout's
spare list marks each with its function in the ``use`` column; every other
spare is ``free``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Master
     - At (um)
     - Function
   * - spare_071_nand2_0
     - NAND2x1
     - 143.37, 61.29
     - index3_n
   * - spare_068_inv_0
     - INVx1
     - 141.53, 58.05
     - index3
   * - spare_068_nand2_0
     - NAND2x1
     - 141.21, 58.05
     - write3_n
   * - spare_058_inv_0
     - INVx1
     - 138.13, 49.14
     - write3
   * - spare_049_mux2_0
     - AO22x1
     - 142.78, 41.04
     - mode_next_n
   * - spare_049_nor2_0
     - NOR2x1
     - 141.37, 41.04
     - mode_d
   * - spare_049_dff_0
     - DFFHQNx1
     - 143.26, 41.04
     - hard_share, the POOL_MODE register
   * - spare_033_inv_0
     - INVx1
     - 143.05, 26.73
     - hard_share_p
   * - spare_033_mux2_0
     - AO22x1
     - 144.94, 27.27
     - crowded_mode
   * - spare_068_nor2_0
     - NOR2x1
     - 141.37, 58.32
     - read3
   * - spare_021_mux2_0
     - AO22x1
     - 168.70, 14.31
     - body0
   * - spare_118_buf4_0
     - BUFx4
     - 152.50, 92.61
     - re-drive of class index bit 0
   * - spare_039_buf4_0
     - BUFx4
     - 138.89, 32.13
     - re-drive of class index bit 1
   * - spare_088_buf4_0
     - BUFx4
     - 143.05, 75.33
     - re-drive of the limit write decode
   * - spare_030_buf4_0
     - BUFx4
     - 143.05, 22.95
     - re-drive of limit data bit 0, inverted
   * - spare_084_buf4_0
     - BUFx4
     - 145.42, 73.98
     - re-drive of the LIM_READ decode, inverted

Left for later changes are 2,708 spares: 227 each of AOI21, BUFx2, OAI21,
TIELOx1, XNOR2 and XOR2, 226 DFFHQNx1, 225 each of NAND2x1 and NOR2x1, 224
each of AO22 and INVx1 and 222 BUFx4. Clusters 030, 033, 039, 049, 058, 068,
071, 084 and 088 in header_channel_3 have given up one to three cells each.
The floorplan check measures the spare reach to every spare, used ones
included (11.21 um at worst), and the reach that the free spares leave:
16.79 um at worst, from ``hold14859`` to its nearest free NAND2, against the
plan's 11.29 um.

11.5 Views
----------

``make handoff-metal`` writes the views of the changed layout into
``build/handoff-metal/``: the same files as sections 9.1 and 9.2 list, for
the updated kit, and the spare list with its ``use`` column. The views are
for the updated kit and must not be mixed with those of section 9.1. ``make
signoff`` reads them back as it reads the others (``make readback-metal``):
on the layout of run 066 the abstract's 2,825 pins with 5,225 shapes equal
the DEF's, both models lie within 6.8 ps of flat timing at SS and FF, and
the func and shift SDC of each corner read back with no difference in any of
their 5,567 and 5,572 checks.

11.6 Figures before and after
-----------------------------

The changed layout against the kit-update ECO's, from the sign-off reports
of both layouts in run 066, as ``scripts/compare_signoff.py`` writes them.
Setup and hold are the worst slack of each mode at each corner.

.. code-block:: text

   figure                unit  before  after   change
   setup WNS, func, SS   ps    11.7    11.7    +0.0
   setup TNS, func, SS   ps    0.0     0.0     +0.0
   hold WNS, func, SS    ps    32.6    32.6    +0.0
   hold TNS, func, SS    ps    0.0     0.0     +0.0
   setup WNS, func, TT   ps    180.4   180.0   -0.4
   setup TNS, func, TT   ps    0.0     0.0     +0.0
   hold WNS, func, TT    ps    20.9    20.9    +0.0
   hold TNS, func, TT    ps    0.0     0.0     +0.0
   setup WNS, func, FF   ps    242.9   242.9   +0.0
   setup TNS, func, FF   ps    0.0     0.0     +0.0
   hold WNS, func, FF    ps    8.6     8.6     +0.0
   hold TNS, func, FF    ps    0.0     0.0     +0.0
   setup WNS, shift, SS  ps    3573.0  3573.0  +0.0
   setup TNS, shift, SS  ps    0.0     0.0     +0.0
   hold WNS, shift, SS   ps    32.6    32.6    +0.0
   hold TNS, shift, SS   ps    0.0     0.0     +0.0
   setup WNS, shift, TT  ps    3693.9  3693.9  +0.0
   setup TNS, shift, TT  ps    0.0     0.0     +0.0
   hold WNS, shift, TT   ps    20.9    20.9    +0.0
   hold TNS, shift, TT   ps    0.0     0.0     +0.0
   setup WNS, shift, FF  ps    3762.3  3762.3  +0.0
   setup TNS, shift, FF  ps    0.0     0.0     +0.0
   hold WNS, shift, FF   ps    8.6     8.6     +0.0
   hold TNS, shift, FF   ps    0.0     0.0     +0.0
   IR drop, VDD          %     2.13    2.13    +0.00
   IR drop, VDD          mV    14.9    14.9    +0.0
   IR drop, VSS          %     2.03    2.03    +0.00
   IR drop, VSS          mV    14.2    14.2    +0.0
   total power           mW    69.83   69.83   +0.00
   leakage power         mW    0.044   0.044   -0.000
   macro power           mW    26.32   26.32   +0.00
   cell area             um2   7926.6  7926.6  +0.0
   placed cells                55250   55250   +0
   wire length           um    633439  633780  +341
   wire capacitance      pF    118.73  118.81  +0.08

The largest change of a worst slack is 0.4 ps (setup, func, TT, from +180.4
to +180.0 ps): the new paths keep their margins (section 11.7), the 341 um
of new wire add 0.08 pF, and the total power rises by 0.000 mW in the
workload window. The instances stay as they were, 55,250 placed cells:
52,526 of the function, 16 spares that the change used and 2,708 spares left
free. The power and IR figures rest on the SRAMs' typical-only views and the
specification's macro power, as before, and are estimates.

11.7 New paths
--------------

The slack through each pin that the change joins or adds, from the change's
record (``build/metal_eco/6_metal.record.txt``, run 066): before the change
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
     - 89.7 / 29.8
     - 152.1 / 190.8
     - 491.2 / 462.3
     - 69.9 / 85.0
   * - event body bit 0 (read of index 3)
     - 166.1 / 95.7
     - 119.4 / 151.4
     - 482.7 / 449.3
     - 43.8 / 56.0
   * - D of the POOL_MODE flip-flop
     - new / 93.8
     - new / 140.0
     - new / 456.6
     - new / 59.0
   * - limit data bit 0 (class_context[0])
     - 106.3 / 83.1
     - 67.0 / 89.2
     - 436.3 / 425.0
     - 26.1 / 36.1
   * - limit write decode (pool AND4)
     - 268.6 / 269.9
     - 230.5 / 229.1
     - 581.3 / 580.8
     - 111.6 / 112.2
   * - class index bit 1
     - 215.7 / 178.7
     - 294.0 / 309.0
     - 539.8 / 530.9
     - 141.4 / 148.8
   * - class index bit 0
     - 344.8 / 93.8
     - 356.0 / 365.4
     - 576.2 / 456.6
     - 201.0 / 206.6
   * - LIM_READ decode
     - 205.5 / 137.8
     - 191.7 / 202.8
     - 549.4 / 513.8
     - 81.0 / 84.3
   * - core reset into the new flip-flop
     - 139.9 / 130.7
     - 398.2 / 393.3
     - 500.7 / 495.7
     - 203.5 / 200.0
   * - limit-index decode (the AND5 pin that moves)
     - 254.3 / 264.7
     - 248.8 / 228.7
     - 564.2 / 565.6
     - 114.0 / 103.8

The new wire runs up to 71.0 um on a single net (``eco_read3``), against
the spare reach of 11.29 um, because the signals that the change joins come
from three units, over about 50 um by 85 um of the core. As in release 1.4,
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
Specification, section 20). Its layout is that of run 066, after its ECO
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
     - 298.5 ps (kit-update ECO)
     - 301.0 ps
   * - clk_tx mean arrival at SS, sign-off
     - 177.7 ps (kit-update ECO)
     - 164.7 ps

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
others: on the layout of run 066 the abstract's 2,825 pins with 5,225 shapes
equal the DEF's, both models lie within 0.6 ps of flat timing at SS and FF,
and the func and shift SDC of each corner read back with no difference in
any of their 5,567 and 5,572 checks.

12.4 Figures
------------

The grade against the updated-kit layout of the kit-update ECO at 1,100
MHz, from the sign-off reports of both in run 066, as
``scripts/compare_signoff.py`` writes them. Setup and hold are the worst
slack of each mode at each corner.

.. code-block:: text

   figure                unit  ECO     grade   change
   setup WNS, func, SS   ps    11.7    36.4    +24.7
   hold WNS, func, SS    ps    32.6    30.5    -2.1
   setup WNS, func, TT   ps    180.4   157.4   -23.0
   hold WNS, func, TT    ps    20.9    19.1    -1.8
   setup WNS, func, FF   ps    242.9   216.0   -26.8
   hold WNS, func, FF    ps    8.6     10.5    +1.9
   setup WNS, shift, SS  ps    3573.0  3565.0  -8.0
   hold WNS, shift, SS   ps    32.6    30.5    -2.1
   setup WNS, shift, TT  ps    3693.9  3689.8  -4.1
   hold WNS, shift, TT   ps    20.9    19.1    -1.8
   setup WNS, shift, FF  ps    3762.3  3757.3  -5.0
   hold WNS, shift, FF   ps    8.6     10.5    +1.9
   IR drop, VDD          %     2.13    2.75    +0.62
   IR drop, VDD          mV    14.9    19.3    +4.4
   IR drop, VSS          %     2.03    2.27    +0.25
   IR drop, VSS          mV    14.2    15.9    +1.7
   total power           mW    69.83   75.00   +5.18
   leakage power         mW    0.044   0.078   +0.034
   macro power           mW    26.32   28.86   +2.54
   cell area             um2   7926.6  7841.9  -84.7
   placed cells                55250   54229   -1021
   wire length           um    633439  629632  -3807
   wire capacitance      pF    118.73  118.36  -0.37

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
     - 1,100 MHz (run 066, kit-update ECO and release 1.4's change)
     - 1,200 MHz (run 066)
   * - instances of the function
     - 52,526
     - 51,649
   * - spare cells
     - 227 clusters, 2,724 cells; 16 used by release 1.4
     - 215 clusters, 2,580 cells, all free; a quarter of the clusters over
       the ICRC cone
   * - worst distance to a spare of each role
     - 11.21 um; 16.79 um to the free spares after release 1.4
     - 11.20 um
   * - POOL_MODE
     - a spare flip-flop, off the scan chains
     - an ordinary scan flip-flop (``u_pool.hard_share``) on a chain
   * - hold cells
     - 6,079, most of them HB delay cells
     - 5,893, most of them HB delay cells
   * - SLVT share
     - 3.2%
     - 10.1%
   * - clk_core tree
     - 7 to 9 levels, skew 38.0 ps at the ECO's sign-off
     - 7 to 8 levels, skew 37.1 ps at sign-off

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
after its ECO stage, lays release 1.8's settings out again with the
repeated FIFO read and replaces release 1.8's of run 062, which replaced
release 1.6's of run 047. Its views are those of ``make lp-handoff`` in
``build/handoff-lp/``. Release 1.6's layout builds from its release commit
e8a10ba, and release 1.8's from its release commit 8412ce2. The clocks,
port budgets and SDC are those of sections 7 and 8.

The recovery's layouts keep the die, the core, every pin with its shape,
edge, order and bit order, the fourteen macros in their places, the
register map of section 11.2 and the cycle behaviour of release 1.4, so
their abstracts are pin for pin that of release 1.4. Their cells, spares,
clock trees, scan order and wiring are their own. The recovery meets the
area goal of the specification and misses its power goal (41.80 mW in
release 1.9, 40.94 mW in release 1.8 and 42.47 mW in release 1.6, against
at most 40.8 mW), which stays open.

13.2 Views
----------

``build/handoff-lp/`` holds the files of section 9.2 for the recovery:
``alnair_rob.gds``, ``.lef``, ``.v``, ``.spef``, the timing models
``alnair_rob_slow.lib`` and ``alnair_rob_fast.lib``, the func and shift SDC
at SS and FF, and the spare list. ``make signoff`` reads them back as it
reads the others (``lp-readback``, on the layout of run 066): the
abstract's 2,825 pins with 5,225 shapes equal the DEF's, both models lie
within 0.7 ps of flat timing at SS and FF, and the func and shift SDC of
each corner read back with no difference in any of their 5,567 and 5,572
checks.

13.3 Power and drop
-------------------

Release 1.9's layout against the earlier recovery layouts of releases 1.8
and 1.6 (runs 062 and 047), which it replaces, and against release 1.4's
changed layout as it stood before release 1.9 (run 037), from the sign-off
reports of runs 037, 047, 062 and 066. These older columns are those of the
earlier releases' layouts, and section 11.6 gives release 1.4's changed
layout of run 066. Each column names the release and the run, and the last
gives the change from release 1.8 to release 1.9. Setup and hold are the
worst slack of each mode at each corner.

.. code-block:: text

   figure                unit   1.4/037  1.6/047  1.8/062  1.9/066  change
   setup WNS, func, SS   ps        12.5     37.2     55.4     42.4  -13.0
   hold WNS, func, SS    ps        27.3     36.4     37.1     35.6  -1.5
   setup WNS, func, TT   ps       183.8    182.8    203.6    171.2  -32.4
   hold WNS, func, TT    ps        16.1     20.2     22.0     23.0  +1.0
   setup WNS, func, FF   ps       249.6    239.7    254.1    229.0  -25.1
   hold WNS, func, FF    ps         7.4      9.9     10.4     11.8  +1.4
   setup WNS, shift, SS  ps      3528.4   3655.1   3680.4   3640.1  -40.3
   hold WNS, shift, SS   ps        27.3     36.4     37.1     35.6  -1.5
   setup WNS, shift, TT  ps      3668.5   3747.6   3765.6   3735.7  -29.9
   hold WNS, shift, TT   ps        16.1     20.2     22.0     23.0  +1.0
   setup WNS, shift, FF  ps      3743.9   3798.8   3813.0   3788.9  -24.1
   hold WNS, shift, FF   ps         7.4      9.9     10.4     11.8  +1.4
   total power           mW       71.69    68.78    67.22    68.03  +0.81
   standard-cell power   mW       45.40    42.47    40.94    41.73  +0.79
   leakage power         mW       0.069    0.047    0.051    0.048  -0.003
   macro power           mW       26.29    26.31    26.28    26.29  +0.01
   cell area             um2     8011.6   7521.0   7514.4   7575.0  +60.6
   placed cells                   55471    50457    49599    50523  +924
   wire length           um      627211   624568   617794   620709  +2915
   IR drop, VDD          %         2.19     2.35     2.07     2.11  +0.04
   IR drop, VSS          %         2.34     2.11     2.11     2.12  +0.01

All four runs take the same workload window (2,835 ns at 0.909 ns) at TT.
The macro power is the specification's 24.6 mW with the switching power of
the nets that the FIFO macros' read data drives. The power and drop rest on
the SRAMs' typical-only views and are estimates. The worst VDD drop of
release 1.8 lies in the FIFO row (2.07%), the worst VSS drop in the payload
band's west block (2.11%); those of release 1.9 lie in the FIFO row (2.11%)
and at the west edge beside the payload band (2.12%).

13.4 What differs for an integrator
-----------------------------------

The differences that integration sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Item
     - Release 1.4's change (run 066)
     - Release 1.6 (run 047)
     - Release 1.8 (run 062)
     - Release 1.9 (run 066)
   * - instances of the function
     - 52,526
     - 47,733
     - 46,875
     - 47,640
   * - spare cells
     - 227 clusters, 2,724 cells; 16 used by release 1.4
     - 227 clusters, 2,724 cells, all free, on the same lattice
     - as release 1.6
     - as release 1.6
   * - worst distance to a spare of each role
     - 11.21 um; 16.79 um to the free spares after release 1.4
     - 11.20 um
     - 11.10 um
     - 11.50 um, over the plan's 11.29 um
   * - POOL_MODE
     - a spare flip-flop, off the scan chains
     - an ordinary scan flip-flop (``u_pool.hard_share``) on a chain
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
   * - txp_out port buffers below the header macros
     - in the channels, up to 21.8 um from their pins
     - as release 1.4
     - 314 in the stage 2 fence above the macros, 88.7 to 88.9 um from
       their pins
     - 314 in the stage 2 fence above the macros, 88.7 to 88.9 um from
       their pins
   * - hold cells
     - 6,079, most of them HB delay cells
     - 2,976, most of them HB delay cells
     - 3,497, most of them HB delay cells
     - 3,802, most of them HB delay cells
   * - SLVT share
     - 3.2%
     - 4.4%
     - 5.7%
     - 4.6%
   * - clk_core tree
     - 7 to 9 levels, skew 38.0 ps at the ECO's sign-off
     - 7 to 8 levels, skew 36.0 ps at sign-off; gated branches rooted on
       BUFx8
     - 6 to 7 levels, 719 buffers, skew 39.6 ps at sign-off; gated
       branches rooted on BUFx8
     - 6 to 9 levels, 774 buffers, skew 39.3 ps at sign-off; gated
       branches rooted on BUFx8

The txp_out outputs of releases 1.8 and 1.9 leave their port buffers in the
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
section 7). Its layout is that of run 066, after its ECO stage, on the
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
run 066). The abstract's 2,825 pins with 4,956 shapes equal the DEF's, both
models lie within 8.4 ps of flat timing at SS and FF (``hdr_config``), and
the func and shift SDC of each corner read back with no difference in any of
their 5,561 and 5,568 checks. The spare list names 179 clusters, 2,148
cells, all free.

14.4 Timing at the ports
------------------------

The worst port slacks of the layout of run 066 in flat timing with the func
SDC, as the read-back reports them, are listed below. The port delays count
from the register nearest the mean clock arrival at each corner, as in
section 8.

.. code-block:: text

   group             corner  setup ps  hold ps
   clk_core inputs   SS         +35.9    +54.0   cp_ready
   clk_core outputs  SS         +39.3    +90.8   cp_count[0]
   clk_tx inputs     SS        +316.2    +53.6   rst_tx_n, txp_in_ctrl[0]
   clk_tx outputs    SS        +148.2   +154.8   txp_out_ctrl[0]
   clk_core inputs   FF        +245.9    +19.0   cp_ready
   clk_core outputs  FF        +223.0    +35.7   cp_count[0]
   clk_tx inputs     FF        +419.5    +15.5   rst_tx_n, txp_in_ctrl[0]
   clk_tx outputs    FF        +348.5    +72.7   txp_out_ctrl[0]

The 218 txp_out pins below the header macros are driven by port buffers in
the stage 2 fence, about 89 um above the pins, and the wire to each pin
runs on M7 over the macro. The output timing above includes that wire. The
pass-through keeps its two clk_tx cycles from pin to pin.

14.5 Power and drop
-------------------

The derivative draws 61.22 mW at TT on the workload window, 40.42 mW of it
in standard cells and 20.80 mW in the macros (run 066; release 1.7's figures
are in the specification, section 22.20). The static drop is 1.85% on VDD
and 2.10% on VSS, against 3%. The drop analysis feeds each rail at points on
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
Sign-off's setup margin of +34.2 ps at SS gives two hops of wire a reach of
12.3 um by the hop model of the specification, section 16.7 (section 22.19
gives release 1.7's margin). The chains follow the clock trees, so a test
program takes the chain order from the derivative's netlist; chains 0 and 1
hold only pass-through flip-flops and end on
``u_passthru.stage1_data[500]`` and ``[70]``.
