.. ---------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan, fixes and coverage
.. ---------------------------------------------------------------------------

========================
Alnair-ROB Design Review
========================

1. Design
=========

Alnair-ROB checks the ICRC of every received RoCEv2 packet, classifies it
against its QP's expected PSN, and writes its payload either to its placement
or to a staging ring in host memory. Runs of staged packets are copied to
their placement by the DMA copy engine once the missing packet arrives. The
block is specified in the Alnair-ROB specification and the Alnair-ROB
interface specification.

2. Method
=========

Before any design work the plan was reviewed against the requirements in
three independent readings, on ordinary operation, on limits, errors and mode
changes, and on budgets. The readers worked concrete cases through the plan
step by step and recomputed its budgets, and every finding comes with its
failing case. A second reading added five cases (A to E). Two more cases (F
and G) were found by reasoning while the specification and the RTL were
written. Two layout cases (H and I) came from the first whole sign-off run
and changed the floorplan and the reset synchronizer. The plan and the
specification carry every fix below, and the RTL carries the fixes of F, G
and I. Case J was found in release 1.0 when its hand-off views were read as
the chip team receives them, and changed the floorplan of release 1.1.
Cases K to M were left by release 1.1 and were traced to their causes for
release 1.2: K in the kit derivation, L in the clock trees and M in the
power grid.
The spare cells of release 1.3 (specification, section 16.7) were
reviewed the same way by a reader who had only the requirements and the
specification, and cases N to S are that reading's findings. The
hard-share change of release 1.4 (specification, section 18.3) and its plan
were given to one more reader with only the requirements, the specification
and the plan, and cases T to AE are that reading's findings. The plan of
the 1,200 MHz grade (specification, section 20) went to one more reader
with only the requirements and the specification, before the grade's first
routed layout and after the first placement that the plan cites, and cases
AF to AO are that reading's findings. The plan of the power and area
recovery of release 1.6 (specification, section 21) went to one more
reader with only the requirements, the specification and the plan, before
any layout of the recovery, and cases AP to AX are that reading's
findings. The window-128 derivative of release 1.7 (specification, section
22, and interface specification, section 7) went to one more reader with
only the requirements, the specification and the plan, before its RTL, and
cases BC to BG are that reading's findings. Cases AY to BB were found on
the plan before that reading. Case BH was found after release 1.8, when the
project's macro models were compared with the kit's, and changed the egress
and the FIFO wrapper of every layout.

3. Findings
===========

The findings and their coverage are listed below. A serious finding would
lose or corrupt data, hang the block, or let a target be missed or wrongly
passed. The runs named test=NAME are the testbench runs with that plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 34 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The head of a QP is lost and the 255 packets behind it are staged.
       When the head returns every bitmap bit is set, an 8-bit search for
       the first clear bit finds none, and the staged packets are never
       placed.
     - serious
     - The run length has nine bits and a full bitmap gives R = 256. The
       ePSN advances by 256 and the 255 staged slots are copied in one or
       two commands.
     - make model: ordering model, full-window case. test=reorder.
   * - 2
     - A 65-beat packet is staged and its one-beat head follows. The copy
       command leaves before the staged packet's data has left the block,
       and the placement receives stale ring contents.
     - serious
     - A drain job's copy commands are presented only after every write
       command issued before the run's in-order header has been accepted
       and has sent its last data beat.
     - test=backpressure, with long staged packets under ``wdat_ready``
       back-pressure and placement checked in the DMA model.
   * - 3
     - A full window drains while ``cp_ready`` is low. The next packet maps
       to a slot that the queued copy has yet to read, and its staging
       write overwrites it.
     - serious
     - A run's slots stay reserved until its last copy command is
       accepted, and a packet whose slot is reserved is dropped with
       NAK_RESERVED. Pool slots return one cycle after each copy transfer.
       The DMA engine must execute writes and copies in transfer order.
     - test=backpressure, with ``cp_ready`` held low across a drain. make
       model: ordering model, slow copy engine.
   * - 4
     - A context write in the slot after a header of the same QP is lost
       under the header's write-back, or is overwritten by a later header,
       and a context read returns the value from before the header. A
       configuration packet of several reads needs more event space than the
       pipeline can reserve.
     - serious
     - Every configuration command is an access of its QP in the slot grid,
       with the same-QP wait, the bypass on reads and writes through the
       update register. The configuration unit reserves each reply's event
       entry before issuing the command.
     - make model: slot-pipeline model with configuration accesses.
       test=config, interleaving commands with same-QP headers.
   * - 5
     - A QP with 60 staged packets is reloaded by a context write and a
       cleared bitmap. The pool count keeps the 60 slots, and after enough
       teardowns every out-of-order packet is refused.
     - serious
     - A context write moves the occupancy by the new staged count minus
       the old one.
     - test=pool, tearing down QPs with staged packets and staging again.
   * - 6
     - A core reset arrives in mid-traffic. The ready outputs are still high
       at the edge where the reset takes effect, so a beat and a header
       complete into logic that is being reset. The parser, not reset,
       then pairs old headers with new packets, and a write command loses
       its last beats.
     - serious
     - The ready and valid outputs fall with the pin. rst_core_n also resets
       the parser's outputs and the DMA engine's inputs, as the interface
       rules state.
     - test=reset, each reset alone in mid-traffic at several phases, with
       an access in the first cycle after release.
   * - 7
     - With one-beat packets the payload registers never toggle, and the
       power check averages the whole run with reset and init sweep, so the
       IR check does not see the activity that its limit names.
     - serious
     - The payload data is inverted on every accepted beat, and the power
       window is the long-packet phase of the workload, marked by the
       figures long_phase_start_ns and long_phase_end_ns.
     - Power window over the long-packet phase of test=workload. signoff
       power and ir checks, full run, not yet run.
   * - 8
     - Sign-off adds the locked macro power to each macro's Liberty power,
       about 3 mW per clock pin, so the IR check sees about 90 mW of macros
       against the 24.6 mW required.
     - serious
     - The sign-off configuration names run-time copies of both macros'
       Liberty without internal and leakage power, timing unchanged.
     - signoff power and ir checks, full run, where the macro power must
       equal 6 × 2.5 + 8 × 1.2 = 24.6 mW. Not yet run.
   * - 9
     - A header accepted at an odd edge behind a header of the same QP is
       read four cycles later, so the latency is 8 instead of 7. A one-cycle
       drop of ``hdr_ready`` lets a third header in while a waiting one still
       holds the register.
     - serious
     - Headers are accepted at even edges only, and ``hdr_ready`` is low for
       the next acceptance slot after a header that waits. The latency is 5
       cycles, 7 with the wait, counted to ``wcmd_valid`` rising. The
       workload has a phase of back-to-back headers of one QP.
     - make model: slot-pipeline model. write_latency_cycles of
       test=workload. test=sameqp.
   * - 10
     - Headers are taken only after the ICRC verdict. A parser that holds
       beats back until its header is taken deadlocks the block, and one
       with a single skid entry reaches about 333 headers per 1,000 cycles.
     - serious
     - The interface requires that the stream never waits for ``hdr_ready``
       and that the parser holds at least four descriptors. The block
       accepts at most four packets ahead of their headers, and the
       testbench's parser model has exactly four entries.
     - headers_per_kcycle of test=workload.
   * - 11
     - The cell ceiling of 96,000 lets the size check pass up to 1.5 times
       that figure, 144,000 cells against about 48,000.
     - serious
     - Not taken. The locked ceiling stays at twice the planned 48,000
       instances, because synthesis settings alone move the count by half.
       The block's size of 48,000 is an estimate, held by the project's
       own instance count and set by the window width.
     - The project's instance-count script.
   * - 12
     - Offset 2^23 falls into both the duplicate and the out-of-window
       class.
     - minor
     - Duplicate is 2^23 to 2^24 − 1 and out of window is 256 to 2^23 − 1.
     - test=reorder, at offsets 255, 256, 2^23 − 1 and 2^23 and across the
       PSN wrap at 2^24.
   * - 13
     - A 128-bit context cannot hold two 64-bit pointers beside the ePSN,
       size and staged count.
     - minor
     - Host addresses are 52 bits inside the block, with the ring base in
       4 KiB pages and port bits 63:52 zero. The context layout is fixed in
       the Alnair-ROB specification, section 4.
     - test=config, which writes contexts and reads them back.
   * - 14
     - The instance estimate leaves out the port buffers and the macro hold
       buffers.
     - minor
     - Both are separate lines of the estimate, 2,550 and 2,000 instances.
       The count at the first synthesis replaces the estimate.
     - The cell count of the first synthesis.
   * - 15
     - A pass-through stage cannot fit a single row. Its 576 SDFHx1 flops
       need 778 um of row against a die about 216 um wide.
     - minor
     - Each stage is a fenced band of six rows across the die.
     - The floorplan check script.
   * - A
     - A header of the same QP two slots behind a run's head is classified
       before the head's drain job is queued at write-back, so it can
       overwrite a staging slot that the copy has yet to read.
     - serious
     - The drain job is queued at the Update edge, so the classifier's
       reserved-slot comparison of the next access of the QP sees it.
     - make model: slot-pipeline model, which includes the drain queue.
       test=backpressure. test=sameqp.
   * - B
     - A packet longer than the payload FIFO hangs the port. Its header
       waits for a verdict that needs its last beat, which cannot enter the
       full FIFO.
     - serious
     - The maximum packet is 72 beats. Beats after the 72nd are accepted and
       discarded, and the verdict LENGTH drops the packet with LENGTH_ERROR.
     - test=icrc, with a packet of more than 72 beats followed by traffic.
   * - C
     - A QP that was never configured accepts packets and writes them to
       host address 0.
     - serious
     - Slot size code 0 disables a QP, and the init sweep writes zeros.
       Every packet of a disabled QP is dropped with QP_DISABLED before the
       order rule.
     - test=config, with packets to a QP that was never configured.
   * - D
     - Data headers accepted while a configuration packet's commands are
       issued can overtake them or split them.
     - serious
     - ``hdr_ready`` is held low from the acceptance of a configuration
       header until its last command is issued.
     - test=config, with a data header right behind a configuration packet
       that loads its QP.
   * - E
     - A core reset drops ``evt_valid`` asynchronously while the event
       receiver keeps running, so the receiver sees valid fall without a
       transfer.
     - serious
     - The event receiver's side of ``evt`` is reset by rst_core_n, as the
       interface rules state.
     - test=reset, whose event receiver model resets with the core.
   * - F
     - With ``wcmd_ready`` low and ``wdat_ready`` high, a staged packet's write
       data finishes and its head arrives. The run's copy command is accepted
       before the staged packet's write command, so the DMA engine, which
       executes in command order, copies the slot before the write lands.
     - serious
     - A write is done only when both its command and its last data beat
       have been accepted, and a copy command waits until every write
       issued before its run's head is done.
     - test=backpressure, with ``wcmd_ready`` held low while staged packets
       and then their head arrive and their data leaves.
   * - G
     - A drain job waits behind a copy engine that holds ``cp_ready`` low
       while more than 128 writes complete. The 8-bit modular comparison of
       the write counts then reads the job's writes as not done again, and
       if traffic stops the job never drains.
     - serious
     - Each job keeps its done result once it has been reached.
     - test=backpressure, with a copy held behind ``cp_ready`` low while 180
       writes complete, then released with no other traffic.
   * - H
     - With the bitmap macros paired by bank, all 1,024 read and write bits
       of the four macros cross the other macros to reach the loop logic,
       on M6 alone. Global routing overflowed there and the router left
       1,201 violations (run 010, run 011).
     - serious
     - Each bitmap pair holds one half of both banks, whose write data is
       shared and whose read data meets in one bank select, so a channel
       sends 256 bits on. The context channel is widened for the loop logic.
     - run 012: no router violation, LVS and DRC clean.
   * - I
     - Synthesis folded the scan bypass mux of the core reset synchronizer
       into the logic behind it with a redundant term, through which
       ``rst_core_n`` still reached about 370 core registers and the output
       gates in functional mode (crossings, run 011).
     - serious
     - The bypass is built from kept library cells (an inverter and an
       AO22), which case analysis cuts in functional mode.
     - run 012: crossings check.
   * - J
     - Die and core coincided, so the VSS rails of the first and last rows,
       the via landings of the M2 to M5 stacks on M3 to M5 and the M9 strap
       ends lay up to 0.023 um beyond the die, and the abstract's
       obstructions reached past its SIZE box to cover them (release 1.0).
     - serious
     - The core is inset from the die by eight rows at the south and one at
       the north, and the macros move up by the south inset. The die and
       every pin stay as released.
     - the floorplan check's boundary test (``check-floorplan-signoff``,
       ``check-floorplan-eco``) and runs 021 and 023.
   * - K
     - The derived kit deleted the banned cells, so the sign-off command,
       which reads the ECO's frozen start with the derived kit, could not
       read the signed-off DEF. The ECO was frozen against an edited start,
       the signed-off DEF with its 34 flip-flops swapped, which on the layout
       of release 1.1 is the ECO's own DEF, and the command refused it
       (runs 022 and 023).
     - serious
     - The derivation marks the banned cells dont_use and keeps their views,
       as a kit update does, and the ECO is frozen against the signed-off DEF
       itself (run 024).
     - the ECO configuration's frozen check in the release run (run 028),
       ``check-kit`` and ``check-kit-bad``.
   * - L
     - The clk_core tree had ten levels and about 60 ps more insertion than
       in release 1.0, which took the ECO's setup margin from +30.7 to
       +14.2 ps (run 021). The tree builder put a root buffer of its own in
       series with each clock port buffer, and built the first branches
       below a BUFx12 root through a stage of fanout one.
     - minor
     - The net from each clock pin to its port buffer is kept, the port
       buffer is a BUFx16f and the tree's root a BUFx24: seven levels for
       clk_core and four for clk_tx (run 025).
     - the tree builder's report and the level listing of run 025, and the
       clocks and slack checks of both configurations (runs 026 to 028).
   * - M
     - The port buffers of the west and east edge columns stood outside the
       first and last M5 straps and switched every cycle, and held the worst
       static drop (VSS 2.86% after the ECO, run 022, against a limit of 3%).
     - minor
     - A pair of M5 straps runs over each edge column, added when the grid
       is built again after placement (run 025).
     - the IR check of both configurations (runs 026 to 028).
   * - N
     - The reach spends the whole setup margin of the updated kit (31.2 ps,
       run 028) on wire, so nothing is left for the spare gates of a fix.
       One NAND2x1 inserted on the worst path adds 23.2 ps with OCV at no
       wire at all, and 66 ps at the full reach.
     - serious
     - None in the layout. The specification states that the reach covers
       the wire alone and that a fix's gates take their delay from the slack
       of the paths that it changes, about 23 ps a level, so a fix cannot
       add a level on the paths within about 54 ps of the updated kit's
       limit.
     - the specification, section 16.7. A fix is timed by its own sign-off
       run.
   * - O
     - The reach was derived from a slope of 6.5 ps/fF taken from the wrong
       segment of the table, and without the flip-flop's output slope
       (9.1 ps/fF), the spare's input pin, slew growth and the 5% OCV, so it
       was overstated at 12.2 um.
     - minor
     - The reach is derived from the Liberty tables at the added load, into
       a 0.92 fF load, with the 5% OCV: 11.29 um for two hops driven by
       NAND2x1, the weakest spare gate. A hop driven by a flip-flop reaches
       9.2 um, so a spare flip-flop's output goes further through the
       cluster's BUFx4. The tapped net's own driver is still taken at the x1
       gate's slope, and a register output tapped over the full reach costs
       about 5 ps more.
     - ``check-floorplan-signoff`` and ``check-floorplan-eco`` (worst
       11.21 um, runs 031 to 034).
   * - P
     - A fix of four flip-flops needs four clusters of one flip-flop each,
       but neighbouring lattice points stood 2P = 20.5 um apart. Within
       12.2 um of a place, two thirds of the core saw one cluster and 4% saw
       four.
     - serious
     - Clusters are smaller (12 cells) and closer (P = 8.64 um, 227
       clusters), and every unit has at least 20 clusters within reach of
       its cells. At one place one or two clusters are in reach, and a fix
       of four flip-flops takes some from clusters up to about 17 um away,
       through their BUFx4. Four clusters within reach of every place would
       need P of at most 5.6 um and about 600 clusters.
     - ``check-floorplan-signoff`` (clusters in reach of each unit, run 031).
   * - Q
     - The reach was measured to a cluster's centre, while the cell that a
       fix uses can stand 3.2 um from it.
     - minor
     - The floorplan check measures from every logic cell to the nearest
       spare of each role.
     - ``check-floorplan-signoff`` and ``check-spares-bad`` (runs 031 to 034).
   * - R
     - A spare DFFHQNx1 has no scan input, so a fix that uses one leaves it
       outside the chains, and its hold requirement at FF (10 to 14 ps at
       small slews in the Liberty tables) is well above the scan flop's at
       D (up to 7 ps).
     - minor
     - None. The plan takes no master on the layout's dont-use list, which
       bars the scan flops. A fix uses at most 4 of 9,354 flip-flops, which
       stay outside the scan test, and its hold is judged by its own
       sign-off run.
     - the specification, section 16.7.
   * - S
     - The plan did not state the spares as shares of the instances and of
       the standard-cell area.
     - minor
     - Stated in the specification, section 16.7, from the routed layout.
     - ``check-floorplan-signoff`` (the spares line, run 031).
   * - T
     - The plan named the occupancy arm that crowded_mode joins "high_water[15]
       and not occupancy[15]", the sense of occupancy below HIGH_WATER, so
       the gates as documented could not refuse at low occupancy.
     - serious
     - The arm is occupancy[15] and not high_water[15] (its inputs are the
       QN of high_water[15] and the inverted QN of occupancy[15]), and the
       name in the change and the specification is corrected. The gates
       were right.
     - ``equivalence-metal`` and sign-off's equiv and rtl checks on the
       changed layout, test=hardshare (runs 037 and 039).
   * - U
     - Tying the OR5 input changes its output for every load, and a bitmap
       decode that relied on it would accept index 3.
     - serious
     - The OR5 drives a single INV into the command-kind decode, and the
       bitmap commands take their index test from another OR5 (index bits
       7 to 1), as the specification now states.
     - ``equivalence-metal``, test=poolmode (bad indexes of both limit
       opcodes), runs 037 and 039.
   * - V
     - Synthesis may have used index 3 as a don't-care in the write enables
       of POOL_SIZE, HIGH_WATER and SHARE or in the event-body mux, so that
       LIM_WRITE 3 also writes SHARE or LIM_READ 3 returns SHARE's bits.
     - serious
     - None needed: both decode both index bits in full, which the
       equivalence of the whole netlist with the changed RTL proves.
     - ``equivalence-metal``, test=poolmode (the other limits unchanged by
       POOL_MODE writes, bits 15:1 read zero), runs 037 and 039.
   * - W
     - read3 takes its range from the LIM_READ decode, which might come
       from the opcode alone, so a LIM_READ of index 7 with HARD_SHARE set
       would put a one in a CFG_BAD body.
     - serious
     - None needed: the kind register holds CFG_BAD for that command, and
       the decode point is the kind (not LIM_READ in Classify).
     - ``equivalence-metal``, test=poolmode (LIM_READ at 4 to 7, 131 and
       255 with HARD_SHARE set), runs 037 and 039.
   * - X
     - The planner timed only the moved pins and the new gates, while a tap
       of up to 40 um lands on every other path of the tapped net. The tap
       on class_context[0] cost its other paths 71 ps and the tap on the
       pool's OR4 85 ps.
     - serious
     - A point whose driver stands further than the spare reach from its
       new load is re-driven by a spare BUFx4 beside the driver (five
       buffers), which brought the two costs to 26 and 19 ps. The planner
       and the record time every tapped net's driver before and after.
     - ``build/metal_eco/6_metal.record.txt`` and sign-off's slack check
       (runs 037 and 039).
   * - Y
     - The plan named no test of release 1.4, and the bench of release 1.3
       expects CFG_BAD at index 3.
     - serious
     - ``eco/hard_share_tb.patch`` gives the changed design's bench a model
       with limit register 3 and two runs, and the release 1.3 bench stays
       as it is. Five planted faults in the change are each caught.
     - test=hardshare, test=poolmode, sign-off's bench, gatesim and faults
       checks, ``gatesim-metal`` (runs 037 and 039).
   * - Z
     - The plan named no sign-off configuration or hand-off for the changed
       layout, and its record held no IR figure.
     - serious
     - ``signoff/alnair_rob_metal_eco.toml`` with the locked limits, the
       derived kit and a frozen table against run 034's DEF, and the views
       of ``make handoff-metal`` (integration notes, section 11). IR before
       and after stands in the README and the integration notes from the
       sign-off reports.
     - runs 037 and 039.
   * - AA
     - The flip-flop count was 24 pins where the listed pins add to 21, the
       pins of index3_n and read3 are untestable too, and the unknown
       register in capture hides faults of the occupancy arm.
     - minor
     - Recounted (38 pins with the re-drive buffers) and the masking
       stated in the specification, section 17. Holding the register clear
       in scan mode needs scan_mode in its reset, which the RTL lacks, so
       it is not done.
     - the specification, section 17.
   * - AB
     - The spare choice put body0 36 um from the event-body register, on the
       old path, and the flip-flop's QN net runs 11.7 um, past the 9.2 um
       that the spare plan allows a flip-flop's hop.
     - minor
     - A gate whose output takes a moved pin now stands beside that pin's
       cell (body0 2 um from the register), which gave 49 ps back on that
       path. The QN net is left: its paths keep over 290 ps of setup.
     - the record and sign-off's slack check (runs 037 and 039).
   * - AC
     - The floorplan check's spare rules did not say how used spares are
       judged, and a change leaves fewer free spares in reach.
     - minor
     - ``--eco-record`` holds used spares to the record and free ones to
       the plan. The reach is still measured to every spare, used ones
       included, so the free reach after the change is not reported.
     - ``check-floorplan-metal`` and ``check-used-spares-bad`` (runs 037
       and 039).
   * - AD
     - Texts left over: release 1.3 behaviour claimed with HARD_SHARE clear
       although index 3 now answers, HIGH_WATER's use, "no QP stages more
       than SHARE", POOL_MODE's width in LIM_WRITE, and how software tells
       the releases apart.
     - minor
     - Corrected in the specification (sections 7 and 8.2) and the
       interface specification (section 6.2), with SHARE 0 and SHARE of 256
       or more stated.
     - the specifications.
   * - AE
     - The requirements put an ECO's RTL or test change in eco/, and the
       points name objects of one netlist, so a rebuilt netlist that differs
       would stop the planner.
     - minor
     - Both patches stand in eco/. The planner stops with the point that
       differs, and the release holds run 034's layout to its hash, so a
       netlist that differs is seen before the change.
     - ``metal-plan-bad`` and ``check-layout-hashes`` (run 039).
   * - AF
     - The reach outside the ICRC box was to follow from the margin left
       after the spares are placed, but no pitch was given, and a margin
       like release 1.3's 12.5 ps would need a pitch near 2 um. Inside the
       box the doubled reach costs about 50 ps for two hops. Section 16.7
       gave 2.56 um where 11.29 − 8.64 is 2.65 um.
     - serious
     - The pitch stays 8.64 um outside the box and 17.28 um inside it. The
       grade keeps +32.6 ps at SS after the spares, +35.3 ps outside the
       box, which covers the 31.2 ps of two 11.29 um hops. A fix in the box
       takes its spares through the cluster's BUFx4. Section 16.7
       corrected.
     - ``grade-check-floorplan-signoff`` and sign-off's slack check (run
       041); the specification, section 20.5.
   * - AG
     - The kept cycle behaviour named only three figures, and an RTL change
       for timing (Update at r + 4, a further ICRC stage) would move the
       command and event latencies and the verdict budget while the bench's
       8-cycle goal still passed.
     - serious
     - Every cycle count of sections 2, 9, 10, 11 and 13 and of the
       interface specification is kept exactly. No RTL change for timing
       was made, and ``rtl1200/`` equals the release 1.4 change.
     - ``check-grade-rtl`` and the bench at 0.833 ns (run 041).
   * - AH
     - The macro power was given as 32.7 mW, but 6 x 2.73 + 8 x 1.31 is
       26.9 mW, and the grid's trigger scaled power by the clock alone.
     - serious
     - Corrected to 26.9 mW. The configuration keeps the Liberty copies
       without internal and leakage power, and the grid is judged on the
       grade's measured drop (2.22% and 2.19%).
     - sign-off's power and drop checks (run 041).
   * - AI
     - Nothing showed that the hand-kept units of ``rtl1200/`` equal the
       release 1.4 change, and the equivalence run's bad case was not
       defined.
     - serious
     - ``check-grade-rtl`` holds each unit equal to the frozen unit with
       the change applied, with a bad copy. ``equivalence-final-bad``
       swaps two flip-flops' D nets in the routed netlist, which must
       differ from the RTL.
     - ``check-grade-rtl-bad`` and ``grade-equivalence-final-bad`` (run
       041).
   * - AJ
     - No hand-off was planned: no views apart from release 1.4's, no
       integration notes, and no word that the neighbours must meet the
       tighter port budgets.
     - serious
     - The grade's views stand in ``build/handoff-1200/`` (``make
       grade-handoff``), and the integration notes' section 12 gives its
       clocks, budgets, power, drop and what differs from the 1,100 MHz
       layout.
     - ``grade-readback`` (run 041).
   * - AK
     - The tree was to be judged against run 034 with no figures and no
       target, and the smaller leaves that the plan chose add levels and
       insertion delay.
     - minor
     - The tree check holds spread, mean arrival and port spread to limits
       in the layout settings. The smaller leaves were tried and dropped
       for their 48 ps of insertion delay and 1,133 more hold cells, and
       the table of section 20.6 gives both trees against run 034.
     - ``grade-check-tree`` and ``check-tree-bad`` (runs 040 and 041).
   * - AL
     - The SRAM path figures rest on a typical-only view.
     - minor
     - Marked as estimates. The grade's SRAM read paths keep 42.5 ps at SS.
     - sign-off's slack check (run 041).
   * - AM
     - Utilization and congestion on the fixed die were not derived.
     - minor
     - Section 20.4 gives the grade's synthesized area, 52.3% of the die at
       freeze, 60.6% of the core placed, and the global route's overflow
       of 34 tracks on 32 gcell edges with no edge short.
     - ``grade-check-floorplan-signoff`` and sign-off's routing check (run
       041).
   * - AN
     - Section 20.8 was cited but missing, and the grade's targets had no
       table.
     - minor
     - Section 20.8 gives every target against run 041 and the list of RTL
       changes for timing (none).
     - the specification, section 20.8.
   * - AO
     - The line-rate claim holds only with headers spread over QPs, and
       the times that follow from cycle counts change.
     - minor
     - Section 20.1 gives one QP's rate (line rate from 147-byte frames),
       the FIFO's 32.5 ns and the reset release's 216 ns.
     - the specification, section 20.1.
   * - AP
     - The levers' expected gains summed to 4.4 mW, not the 4.6 mW that
       the power goal needs, and the grade's hold cells were counted at
       1,200 MHz. Booked at 1,100 MHz with the clk_tx part unscaled, the
       grade's layout gives 41.9 to 42.1 mW.
     - serious
     - Section 21.3 books the grade at 1,100 MHz, corrects each gain and
       holds the hold margin and the placement density in reserve. Each
       lever is measured on the recovery's layouts.
     - the booking of runs 044 to 047 (``scripts/power_book.py``). The
       power goal stays open after three attempts.
   * - AQ
     - The scan order's area gain was 150 um2, but 1,606 fewer hold cells
       at the grade's 0.066 um2 a cell give about 106 um2.
     - minor
     - Section 21.3 gives 106 um2.
     - the booking of run 044 (14 scan-link hold cells).
   * - AR
     - The 31.2 ps floor pays for the wire of a fix only. A spare gate adds
       about 23 ps a level, so a one-level fix on a path that the recovery
       brought to the floor fails by 12 to 20 ps.
     - serious
     - The recovery leaves the cells of the control units (pool,
       classifier, drain, bitmap, configuration and events), where the
       plan's fixes lie, as routing gave them (section 21.5). The ECO
       stage first repairs every path up to the floor.
     - the ECO stage's change list and sign-off's slack check (run 047).
   * - AS
     - Inside the grade's thinned box no margin was kept, and two hops of
       22.58 um cost 64 ps, not the 50 ps of section 20.5.
     - serious
     - The recovery keeps release 1.3's uniform lattice, reach 11.29 um
       everywhere, for 17.4 um2 more spare area.
     - ``lp-check-floorplan-signoff`` (run 047).
   * - AT
     - With the chains cut along the tree, chain 0 ends on another
       pass-through flip-flop, and the crossing entry that names release
       1.4's last flip-flop matches nothing.
     - minor
     - The tree stage writes each chain's ends, and the recovery's
       configuration names chain 0's last flip-flop in its entry.
     - sign-off's crossing check (run 047).
   * - AU
     - The cuts put chain ends anywhere on the die, far from the scan
       ports, and the walk's leaves also carry spare flip-flops and reset
       synchronizers, which must stay off the chains.
     - minor
     - The walk takes SDFH flip-flops only. The scan ports keep their
       budgets, which the flow's repair and sign-off time.
     - ``lp-scan-shift-final``, ``lp-check-floorplan-signoff`` and
       sign-off's slack check (run 047).
   * - AV
     - The gate-open and data-change shares could not both be shares of
       cycles: the data share counted transitions against the clock's two
       a cycle, and the ungated registers outside the pass-through stages
       were not examined.
     - minor
     - ``scripts/gate_activity.py`` counts data changes per cycle and
       lists every ungated group. Section 21.2 gives the corrected table.
     - the gate reports of runs 037 and 047.
   * - AW
     - Holding the tree to one figure dropped the mean arrival, port
       spread and fast-corner limits.
     - minor
     - The tree check keeps every limit of section 20.8, and the spread of
       clk_core at SS is the one figure that the specification names.
     - ``lp-check-tree`` (run 047).
   * - AX
     - The function's instance count against 48,000 and the check of the
       RTL in ``rtl1200/`` were missing from the recovery's checks.
     - minor
     - Section 21.8 lists both.
     - ``lp-check-design-final`` and ``check-grade-rtl`` (run 047).
   * - AY
     - In an outline near 180 x 138 um the full stack (insets, the 84 um
       header macros and their halo, two fences a row deeper each, the
       33.6 um FIFO row) leaves the payload band 43.5 um tall with 9.9 um
       of rows beside the FIFO row (27.7 um in release 1.4). Its logic
       would fill about two thirds of the band once routed, and 512 data
       bits would take more than half the M6 tracks through the row.
     - serious
     - The band split is derived from the full stack (specification,
       section 22.9). The egress's realignment, write data registers and
       ``wdat_`` pins move to the east end of the header band.
     - the densities by region and the FIFO row's global route of the
       derivative's placement and trial layout (run 052).
   * - AZ
     - Release 1.4's pass-through pitch of 0.32 um spans 184.6 um for the
       576 bits and the clock slot, more than the derivative's die, and
       0.31 um is not a whole number of tracks.
     - serious
     - The pitch is 0.256 um, four M7 tracks, bit i at the same x north
       and south in the neighbour's order, and the interface
       specification, section 7.5, gives every bit's x.
     - ``w128-check-floorplan`` (bit order and pitch), ``w128-pin-plan-bad``
       (run 052).
   * - BA
     - A release 1.4 driver that writes bitmap word index 1 would either
       be acknowledged with nothing stored or, with the index bit dropped,
       clear the word of a QP with staged packets, which are then never
       copied and leak their pool slots. A SHARE of 128 or more must never
       bind.
     - serious
     - Index 1 and above gets CFG_BAD and changes nothing (specification,
       section 22.3). A SHARE of 127 or more never refuses (section 22.5).
     - test=window of the derivative's bench: BMP_WRITE and BMP_READ of
       index 1 on a QP with staged packets, and SHARE 126, 127 and 128.
   * - BB
     - The planned size of the derivative was an estimate of about 40,000
       placed instances (section 13.4), from the bitmap unit alone.
     - minor
     - The planned size is 43,000 instances of the function in the routed
       layout with the recovery's recipe (run 047's 47,733 less about 3,566
       for half of the bitmap unit gives 44,167), held within 10% by the
       size check. The first synthesis confirms or corrects it, and sets
       the outline (sections 22.8 and 22.12).
     - the first synthesis (run 050) and ``w128-check-design-final`` on the
       trial layout, 42,723 instances (run 052).
   * - BC
     - The band averages hide two regions at the density that the plan
       rejected: the payload band west of a centred FIFO row (ingress and
       ICRC at about 70% once routed) and the header band's east end with
       the egress (about 65%), while the header band's west end and the
       rows beside the FIFO row stay nearly empty.
     - serious
     - The FIFO row closes up and moves east, the header macro row starts
       5.4 um from the west edge, and densities are read by region
       (section 22.9).
     - the region densities of the derivative's placement (run 052).
   * - BD
     - Moving the egress does not relieve the FIFO row: with the write
       data from the west and each pair's read data leaving eastward,
       every one of the eight macros carries 512 data bits on M6, against
       525 tracks.
     - serious
     - Each pair's read data leaves its channel southward into the
       egress below the row, so the row carries write data alone, 512
       bits over its westmost macro and 128 fewer over each later one
       (section 22.9).
     - the global route of the derivative's trial layout, with no edge
       over capacity along the FIFO row but one at its west edge (run
       052).
   * - BE
     - The egress's switching (about 11.6 mW in run 047) and all 1,028 east
       port buffers move into the header band's east end and 86 um of
       edge, where release 1.4's worst drop was, and the rx buffers into
       63 um instead of about 138 um. The plan said the drop would fall.
     - serious
     - The first placement's drop is read by region, and the grid takes
       M5 straps at half pitch there if it comes within 0.3 points of the
       limit (section 22.9).
     - sign-off's IR check on the routed trial layout, 1.77% and 2.08%
       (run 052), since it cannot read a placement (run 049).
   * - BF
     - The SHARE boundary was stated wrongly. At 127 staged every slot is
       set, so SHARE 127 never refuses either, while SHARE 126 binds; and
       a staged count above 127 that CTX_WRITE sets is still compared.
     - minor
     - Specification, section 22.5, and interface specification, section
       7.3, state it as found.
     - test=window of the derivative's bench, SHARE cases.
   * - BG
     - The pin plan was not derived: the x of the pass-through bits was
       left open, ``wdat_`` could not stand beside the FIFO row, and the
       per-layer pitches of 1,028 east pins in 84 um and 579 rx pins in
       43.5 um were not checked.
     - minor
     - Section 22.10 derives the pitches per layer, moves the rx pins to
       y = 72 to 135 um, and the interface specification gives x0 once the
       outline is frozen.
     - the derivative's pin table, its floorplan check and
       ``w128-pin-plan-bad``; the east pins later spread to y = 135 um (run
       051).
   * - BH
     - The kit's models of both macro families make the read output
       unknown after every edge without an access, and the Liberty has no
       condition on its read arc. The egress took a FIFO word into the
       coarse register only when the skid register drained, one or more
       edges after the read. With the output register held by
       ``wdat_ready`` or by the configuration unit, a long configuration
       packet gave CFG_BAD with pattern bytes, and write data carried
       them with no error event.
     - serious
     - Section 10.5: while the pipeline is held, the FIFO reads the same
       entry again on every cycle and frees it only when the coarse
       register takes it (section 13.3 counts the extra cycle). The
       models of section 12.2 drive unknown as the kit's do. The bitmap
       and context reads take their word in the cycle after the read.
     - test=workload, pool, icrc, config and backpressure with both seeds,
       which fail on the RTL without the change and pass with it (run
       064), and the four-state and gate-level runs on the same models.
   * - BI
     - While the pipeline was held with a FIFO word read, a dropped packet
       or one with L = 0 queued behind the held beat was still skipped,
       and its beats were freed at once although the held entry before
       them in the ring was not. As the FIFO filled, the next packet's
       beat was written into the held entry, and the repeated read sent
       another packet's bytes as write data with no error event.
     - serious
     - Section 10.5: beats skipped while a read entry is outstanding are
       freed together with it, so the free count never reaches past an
       entry that may be read again. Rates, latencies and the budget of
       section 13.3 are unchanged.
     - the held-beat case of test=backpressure, which fails with both
       seeds on the RTL without the change and passes with it in the
       benches of release 1.3, release 1.4 and the derivative (run 067).
