run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
001,2026-12-22,69dd1f4,synth,-2,n/a,n/a,n/a,n/a,5590.2,36110,first synthesis of the full RTL from the working tree; outline 201.10 x 155.52 um; the estimate misses 909 ps by 2 ps
002,2026-12-22,69dd1f4,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,stopped in global placement: fences 67% and 70% full against a density of 0.62
003,2026-12-22,69dd1f4,place,66.3,0.0,16.5,0.099,n/a,6811.7,43083,first placement; fences sized with the port buffers; SLVT 11.3%
004,2026-12-22,2454eb2,equivalence,n/a,n/a,n/a,n/a,n/a,n/a,n/a,no answer without a named reset; equivalent from the reset with x free and clock gates as enables
005,2026-12-22,2454eb2,place,56.7,0.0,16.3,0.099,n/a,6901.3,43719,signoff --early fails exceptions: the clock groups match no path while the chains are unstitched
006,2026-12-22,2454eb2,place,50.4,0.0,17.0,0.099,n/a,6848.1,43387,chains stitched; signoff --early fails constrained: scan crossings unbounded under the clock groups
007,2026-12-22,189fe63,place,52.3,0.0,17.4,0.099,n/a,6856.6,43514,scan crossings bounded; signoff --early partial; rx_tready and hdr_ready lost their port buffers
008,2026-12-22,189fe63,place,35.3,0.0,16.9,0.100,n/a,6871.6,43711,port buffers kept; equivalence proved; check_floorplan passes; signoff --early partial
009,2026-12-22,1164ef6,cts,18.3,0.0,10.0,n/a,n/a,7441.0,49482,SRAM clock pins on own buffers below the register tree; clk_core skew 19.1 ps and port spread 8.7 ps at SS (86.2 and 70.1 on leaf nets); hold at FF
010,2026-12-22,1164ef6,route,-43.7,-3029.6,10.8,225,1178,7750.8,52756,M6 adjustment 0.1 from the congestion map (2840 to 248 tracks over adjusted capacity); setup at global route after repair; bitmap read into the rotation fails; router stops after 3 rounds
011,2026-12-22,03d3511,signoff,26.2,0.0,8.8,n/a,103,7779.9,53421,"first whole sign-off run: function, timing and clocks pass; routing 1201 violations, IR 27.9%, LVS 120 shorts, shift removal -16 ps"
012,2026-12-22,b99d7f5,signoff,47.9,0.0,9.0,8,0,7558.4,51501,bitmap pairs by half; rails to M9 through M5 straps; M5 kept off macro pin edges; reset bypass from kept cells; shift-mode hold repair; router and DRC clean; IR 3.45% VDD and 3.42% VSS
013,2026-12-22,9275067,signoff,47.4,0.0,9.6,0,0,7543.3,51250,M5 strap pitch 2.7 um; IR 2.44%; every check passes but the stale pending rows; recorded in runs/signoff.csv
014,2026-12-22,99d71b9,signoff,47.4,0.0,9.6,0,0,7543.3,51250,make signoff: SIGNOFF PASS with an empty pending list; own checks pass on the routed layout
015,2026-12-22,fb08eb1,signoff,47.4,0.0,9.6,0,0,7543.3,51250,"make signoff from a clean checkout: layout rebuilt bit for bit, SIGNOFF PASS (lock not applicable there), own checks pass"
016,2026-12-22,1fe1db1,signoff --release,47.4,0.0,9.6,0,0,7543.3,51250,release bars on the layout of run 013: SIGNOFF PASS with nothing open; worst paths and hold window recorded as the ECO baseline
017,2026-12-22,5d58167,equivalence,n/a,n/a,n/a,n/a,n/a,n/a,n/a,drain mutant 102 against the RTL from reset: no answer in 1200 s (control equivalent in 55 s); stays a listed survivor
018,2026-12-22,054568c,eco signoff,30.7,0.0,9.8,0,0,7543.3,51250,kit-update ECO: 34 SLVT flip-flops to LVT and one port buffer resized for slew; SIGNOFF PASS on the derived kit; IR 2.50%; recorded in runs/signoff.csv
019,2026-12-22,8112d85,make signoff --release,30.7,0.0,9.6,0,0,7543.3,51250,"release 1.0 from a clean checkout: both configurations SIGNOFF PASS with the release bars (current kit +47.4/+9.6 ps, ECO +30.7/+9.8 ps); both layouts rebuilt byte for byte; 18 own steps pass"
020,2026-12-22,0ed2c99,signoff --release,50.0,0.0,2.3,0,0,7558.4,n/a,core inset 2.16 um south and 0.27 um north with port buffers beside their pins (working tree before 1df527c); SIGNOFF PASS; clock roots 34 and 68 um from their pins; led to clock port buffers
021,2026-12-22,8e4f51b,signoff --record,40.0,0.0,7.4,0,0,7616.2,52300,layout of 1df527c with clock port buffers; --release failed on the record alone (power +2.1%); recorded run SIGNOFF PASS; IR 2.40/2.77%; clk_core insertion +61 ps at SS
022,2026-12-22,8e4f51b,eco signoff --record,14.2,0.0,8.2,0,0,7616.2,52300,kit-update ECO on run 021: 34 SLVT flip-flops swapped and nothing else; SIGNOFF OPEN on frozen alone (start equals final; tool row); check-eco-frozen passes
023,2026-12-22,3593908,make signoff --release,40.0,0.0,7.4,0,0,7616.2,52300,release 1.1 from a clean checkout: current kit SIGNOFF PASS with the release bars; ECO configuration SIGNOFF FAIL on frozen alone (tool row under the release bars) with check-eco-frozen passing; both layouts rebuilt byte for byte; 22 of 23 steps pass
024,2026-12-22,94fb9e1,eco signoff --release,14.2,0.0,8.2,0,0,7616.2,52300,derived kit keeps the banned cells as dont_use and the frozen start is the signed-off DEF; ECO of release 1.1 byte-identical to run 022; frozen passes (34 resized); SIGNOFF PASS with the release bars
025,2026-12-22,46f05eb,flow to final,38.2,0.0,10.3,0,0,n/a,51630,clock trees from the port buffers without a second root and BUFx16f/BUFx24: clk_core 7 levels 293-307 ps and clk_tx 4 levels; M5 pairs over the edge columns added after placement (in the floorplan they moved the placement: 53906 instances and check-design failed; at 0.102 um the router left 206 violations)
026,2026-12-22,beb30ab,signoff --record,57.7,0.0,9.0,0,0,7615.0,51630,current kit with the new trees and edge pairs: SIGNOFF PASS; IR 2.14/2.31%; recorded in runs/signoff.csv
027,2026-12-22,beb30ab,eco signoff --record,31.2,0.0,8.8,0,0,7615.0,51630,kit-update ECO on run 026: 34 SLVT flip-flops swapped and nothing else; frozen against the signed-off DEF passes; SIGNOFF PASS; IR 2.17/2.38%; recorded
028,2026-12-23,199bd11,make signoff --release,31.2,0.0,8.8,0,0,7615.0,51630,release 1.2 from a clean checkout: both configurations SIGNOFF PASS with the release bars (current kit +57.7/+9.0 ps; ECO +31.2/+8.8 ps with frozen passing); DEF and GDS of both layouts equal to runs/layout_hashes.txt; 22 of 22 steps pass
029,2026-12-23,fd27643,signoff,n/a,n/a,n/a,0,0,n/a,52801,"first spare plan: 16-cell clusters on a 10.8 um lattice (145 then 154 clusters); clk_core 7 levels; function instances 52801, one over the 10% target (hold buffers 6364 to 7862); legalization moved cluster centres up to 1.52 um; sign-off of the 145-cluster layout passed all but the record; working tree before 263c68f"
030,2026-12-23,fd27643,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"tree trials with spares: 9 clk_core levels at a 10.26 um lattice (extra top level of fanout-one buffers); max_skew, buffer distance, balance_levels and tied spare clocks did not help; sink clusters of 30 within 100 um gave 7 levels; working tree before 2e10544"
031,2026-12-23,591b59e,signoff,35.9,0.0,7.5,0,0,8011.7,52747,"reviewed spare plan: 227 clusters of 12 cells on an 8.64 um lattice, 2724 cells, 327.7 um2; reach 11.21 um worst against 11.29; clk_core 7 levels with sink clusters; all sign-off checks but the record pass; hold margin 6 ps trial gave 51786 instances but +16.8 ps setup in the flow and was not kept"
032,2026-12-23,591b59e,flow to final,24.4,0.0,7.8,0,0,n/a,52047,"edge M5 pairs in the floorplan's grid with spares: clk_core 8 levels and 2 ps less setup in the flow; pairs stay in the clock tree stage; not signed off"
033,2026-12-23,591b59e,signoff --record,35.9,0.0,7.5,0,0,8011.7,52747,"current kit with spares: SIGNOFF PASS; IR 2.15/2.27%; power 70.33 mW; clk_core 7 levels 274.8-304.2 ps, clk_tx 4; recorded in runs/signoff.csv"
034,2026-12-23,591b59e,eco signoff --record,12.5,0.0,7.5,0,0,8011.6,52747,"kit-update ECO on run 033: 34 SLVT flip-flops swapped, 1 cell resized for setup, spares unchanged; frozen passes; SIGNOFF PASS; IR 2.19/2.34%; recorded"
035,2026-12-23,04b0ea6,make signoff --release,12.5,0.0,7.5,0,0,8011.6,52747,"release 1.3 from a clean checkout: both configurations SIGNOFF PASS with the release bars (current kit +35.9/+7.5 ps; ECO +12.5/+7.5 ps with frozen passing); 227 spare clusters; DEF and GDS of both layouts equal to runs/layout_hashes.txt; 23 of 23 steps pass"
036,2026-12-23,39de087,metal signoff,n/a,n/a,n/a,0,0,n/a,52747,"first plan of the hard-share change in metal on run 034 (10 gates and the spare flip-flop, no re-drive): every sign-off check but the record passed; the taps cost their nets' other paths 71 and 85 ps; re-drive buffers decided; reports not kept"
037,2026-12-23,d322400,metal signoff --record,12.5,0.0,7.4,0,0,8011.6,52747,"hard share in metal through 16 spares (5 re-drive BUFx4) on run 034: no cell added, removed, resized or moved, 36 nets routed; frozen, equiv and rtl pass; SIGNOFF PASS; IR 2.19/2.34%; 71.69 mW; 13 routing layers differ from run 034, no base layer; recorded"
038,2026-12-23,7812f0b,make signoff --release,12.5,0.0,7.4,0,0,8011.6,52747,"release 1.4 attempt from a clean checkout: all three configurations SIGNOFF PASS with the release bars, all six layout files equal to the list; check-layout-hashes-bad failed on its own expectation (cut line 7 with four files, 9 with six); 37 of 38 steps; fixed and run again as 039"
039,2026-12-23,119ad32,make signoff --release,12.5,0.0,7.4,0,0,8011.6,52747,"release 1.4 from a clean checkout: all three configurations SIGNOFF PASS with the release bars (current kit +35.9/+7.5 ps, ECO +12.5/+7.5 ps, metal change +12.5/+7.4 ps with frozen passing); DEF and GDS of the three layouts equal to runs/layout_hashes.txt; 39 of 39 steps pass; frozen suite on the changed RTL repeats release 1.3's figures"
040,2026-12-23,0288557,grade signoff (partial),31.7,0.0,10.1,34,0,8096.1,53669,"first layouts of the 1,200 MHz grade from the working tree before commit 0288557: release 1.3's floorplan kept (placed +26.5 ps); lattice thinned over the ICRC cone and tree leaves of 20 within 30 um; sign-off's logic, timing, layout, decks and project groups passed (setup +31.7, hold +10.1 ps), but the function had 53,669 instances (+11.8%); trials with HB cells for hold: 50,967 instances, and 50 ports left without their port buffer"
041,2026-12-23,0288557,grade signoff --record,32.6,0.0,9.0,34,0,7799.8,51377,"1,200 MHz grade: HB cells for hold repair alone, port nets held, tree leaves of 30 within 100 um, ECO stage on the routed database (nothing to repair); SIGNOFF PASS (29 passed) with frozen against release 1.4's DEF; IR 2.22/2.19%; 74.19 mW; 215 spare clusters; every own check passes; recorded"
042,2026-12-23,586e6c3,make signoff --release,32.6,0.0,9.0,34,0,7799.8,51377,"release 1.5 from a clean checkout in 85 minutes: all four configurations SIGNOFF PASS with the release bars (current kit +35.9/+7.5 ps, ECO +12.5/+7.5 ps, metal change +12.5/+7.4 ps, 1,200 MHz grade +32.6/+9.0 ps); DEF and GDS of the four layouts equal to runs/layout_hashes.txt; 54 of 54 steps pass"
043,2026-12-24,d7aa0a7,lp signoff (partial),31.6,0.0,12.2,n/a,0,7654.8,51532,"first layout of the recovery from the working tree before commit d7aa0a7: grade settings, uniform spare lattice, chains stitched again along the trees, ECO stage to 31.2 ps with recovery; the chain cut moved repeaters shared with functional loads: sign-off's equiv and rtl failed (307 registers), the workload did not run on the netlist; fixed in 5323ca6"
044,2026-12-24,d7aa0a7,lp signoff,43.8,0.0,12.5,n/a,0,7654.8,51532,"first clean layout of the recovery: every check passed but the two goals (42.996 mW against 40.8, 7,654.8 um2 against 7,600) and the record; hold cells 3,569 (scan links 14); repair cells 4.66 mW after the timed placement kept 4,906 buffers of its own repair; IR 2.13%"
045,2026-12-24,1ad9ab0,lp levers (placement power slack),37.2,0.0,9.9,n/a,0,7521.0,50457,"levers one by one, each to the ECO stage: timed placement without its own buffers 42.883 mW 7,583.1 um2; with a 5 ps hold margin 43.010 mW (not kept); with BUFx8 roots of the gated branches 42.470 mW 7,521.0 um2 (kept); area goal met"
046,2026-12-24,1ad9ab0,lp power pricing (placement power slack),51.2,0.0,10.4,n/a,0,7592.7,50765,"placement and repair priced on the workload's port trace (2,048 cycles): 42.375 mW for 72 um2 more; at three times the price 42.610 mW and 7,638.3 um2; not kept; SRAM clocks one level up stopped at the tree stage on 14 unclocked SRAM clock pins"
047,2026-12-24,1ad9ab0,lp signoff --record,37.2,0.0,9.9,33,0,7521.0,50457,"the recovery's layout (layout C of run 045, rebuilt byte for byte): SIGNOFF OPEN with 28 passed and the power goal open (42.47 mW against 40.8 after three attempts); area goal met (7,521.0 um2); IR 2.35/2.11%; 68.78 mW; every own check passes; recorded"
048,2026-12-24,e8a10ba,make signoff --release,37.2,0.0,9.9,33,0,7521.0,50457,"release 1.6 from a clean checkout beside the locked limits in 110 minutes: lock compared and passing in all five configurations; releases 1.3 to 1.5 SIGNOFF PASS with the release bars; the recovery SIGNOFF FAIL on its open power goal alone (42.47 mW against 40.8, 29 passed, figures repeat run 047); DEF and GDS of the five layouts equal to runs/layout_hashes.txt; 64 of 65 steps pass"
049,2026-12-24,3f5d9a3,ir probe on a placed DEF,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"sign-off's power and IR checks on the recovery's placed DEF: both fail, extraction finds no routed net; the derivative's drop is read on a routed trial (run 052)"
050,2026-12-24,db642c2,w128 synth and place,28.3,0.0,17.4,n/a,n/a,5143.7,38018,"settings in the working tree on db642c2; first synthesis of the derivative: 32,642 cells, 5,143.7 um2, bitmap 3,440 cells; outline 180.954 x 138.24 um (52.0%); FIFO row 5.4 um from the east edge put two spare clusters across its edge, 3.24 um left no spare site, 7.56 um passes"
051,2026-12-24,db642c2,w128 route,n/a,n/a,n/a,n/a,252,n/a,n/a,"settings in the working tree on db642c2; 224 then 252 violations on M4 at the east pins, against the via pads of the regular M5 strap at x = 180.78 um (offset 2.58 um); spreading the pins did not help; M5 offset 1.62 um"
052,2026-12-24,a121326,w128 trial layout,40.8,0.0,10.5,15,0,6814.3,42723,"placement +51.8 ps; global route 15 edges over adjusted capacity, all with free tracks; no DRC; 42,723 instances (-0.6% of 43,000); IR 1.77/2.08%; 62.86 mW, 42.10 mW of standard cells; equivalence and early check pass"
053,2026-12-24,a121326,w128 gatesim and logic checks,n/a,n/a,n/a,n/a,n/a,n/a,32586,"gatesim 24 of 24, size, structure, equiv and rtl pass on the derivative's netlists; crossings failed on the chain ends at scan_out[0] and [1], listed with their reason, then passed"
054,2026-12-24,db642c2,w128 bench on the release 1.4 RTL,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"bench patch before its commit (without the run-lengths case); the derivative's bench on the 256-window RTL: 10 of 12 runs fail at the first staged write, CFG_BAD of index 1 or copy command; pool and poolmode pass"
055,2026-12-24,645a4f2,w128 first signoff (trial),43.1,0.0,9.2,15,0,6851.4,42723,"the whole command on the trial layout of run 052: 27 passed; electrical failed on 18 hold cells driving FIFO slice 7 from 148 um (no ECO stage), record on the missing row; pass-through repair traced: 736 crosstalk cures on paths with 701 ps of slack, 201 buffers on the 86 um runs"
056,2026-12-24,7dbd0a6,w128 pass-through repair and far ports,42.3,0.0,9.8,2,0,6814.0,n/a,"settings in the working tree on 7dbd0a6; crosstalk cures off and the 218 far txp_out buffers in the stage 2 fence: pass-through repair cells 1,053 to 99 at placement, 2.37 to 0.15 mW; standard cells 42.10 to 40.85 mW; global route 15 to 2 edges (7 after repair); a soft blockage over the RAM channels' south ends gave 11 edges and -3.5 ps at placement, taken out"
057,2026-12-24,7dbd0a6,w128 clock tree trials,47.7,0.0,9.7,4,0,6820.2,42303,"settings in the working tree on 7dbd0a6, trial settings in files of their own; on the placement of run 056: leaves of 40 (kept) 535 clk_core buffers, 61.21 mW, +47.7 ps; skew bound 30 ps 61.06 mW but slew failed on 13 pins and +30.1 ps; leaves of 50 61.50 mW; corner keep-out at the east macros' south ends 5 edges before and after repair, taken out"
058,2026-12-24,fec5cbe,w128 signoff --record,47.7,0.0,9.7,4,0,6820.2,42303,"the derivative's layout: SIGNOFF PASS with 29 passed; 61.21 mW, 40.46 mW of standard cells; IR 1.86/2.15%; 42,303 instances (-1.6% of 43,000); 2 edges over adjusted capacity after repair (not zero); every own check passes; recorded and hashed"
059,2026-12-24,6c837e7,release 1.7,47.7,0.0,9.7,4,0,6820.2,42303,"make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock, empty build and home folders, 148 minutes: lock passed in all six; releases 1.3 to 1.5 and the derivative SIGNOFF PASS with the release bars; the recovery SIGNOFF FAIL on its power goal alone (figures of run 047); 80 of 81 steps, 12 layout files equal their hashes; CI 55 of 55 in 21 minutes"
060,2026-12-24,8a66c8d,recovery read and levers (trials),n/a,n/a,n/a,n/a,n/a,n/a,n/a,"run 047's layout rebuilt byte for byte and read: pass-through 1,152 INVx1 pairs from the placement's setup repair on paths with 665 ps median slack (1.81 mW), 181 far txp_out drivers (0.90 mW), ingress repair mostly FIFO write data runs of 88 um (1.12 mW, 0.99 of it the runs' switching); levers alone, standard cells against 42.47 mW: crosstalk cures off 42.48 and slew failed on 4 pins (not kept), far txp_out buffers in the stage 2 fence 41.88 (kept), setup repair off the stage 1 nets 42.13 (kept), leaves of 40 42.82 with +30.1 ps and 7620.4 um2 (not kept)"
061,2026-12-24,8a66c8d,recovery levers together,55.4,0.0,10.4,10,0,7514.4,n/a,"settings in the working tree on 8a66c8d; F (both kept levers and leaves of 40) 41.35 mW and +35.1 ps, not kept; G (both kept levers) 40.94 mW and +55.5 ps, electrical failed on 16 pins of the scan_en tree (0.373 ns); the ECO stage repairs that tree with the case analysis lifted (6 added, 7 resized): electrical passes, 40.941 mW, 0.141 mW over the goal; 10 gcell edges over adjusted capacity before and after repair (33 in run 047)"
062,2026-12-24,7558a82,recovery signoff --record,55.4,0.0,10.4,10,0,7514.4,46875,"the recovery's release 1.8 layout: 27 passed, goals open on 40.941 mW (0.141 over the goal after four attempts), crossings failed on chain 0's entry naming release 1.6's last flop, renamed to the new chain end and passed alone; every own check passes; recorded and hashed"
063,2026-12-25,8412ce2,release 1.8,55.4,0.0,10.4,10,0,7514.4,46875,"make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock, empty build and home folders, 159 minutes: lock passed in all six; releases 1.3 to 1.5 and the derivative SIGNOFF PASS with the release bars; the recovery SIGNOFF FAIL on its power goal alone (40.941 mW, figures of run 062); 80 of 81 steps, 12 layout files equal their hashes; CI 55 of 55 in 23 minutes"
064,2026-12-25,c0cd020,bench on the RTL before and after the FIFO mend,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"macro models that make the read word unknown after an edge without an access; sign-off's bench on release 1.8's RTL: 6 of 12 runs fail (workload, pool, icrc, config, backpressure with both seeds) on configuration replies and write data; with the repeated FIFO read 12 of 12 pass with release 1.8's figures; coverage and mutants pass"
065,2026-12-25,9096197,six layouts signoff --record,20.3,0.0,10.4,24,0,7926.0,52519,"figures of the current-kit layout; every layout laid out again with the repeated FIFO read; scan_en tree repaired with the case analysis lifted (route and ECO stages), HB hold cells and 45 ps clock trees in the current-kit layout, ECO hold margin 5 ps in the grade, metal change on new points; kit-update ECO +9.0 ps, grade +36.4 ps, recovery +45.4 ps and 41.80 mW (goal open), derivative +34.2 ps; three runs killed for lack of memory and run again"
066,2026-12-25,178c779,release 1.9,19.5,0.0,10.5,24,0,7925.9,52518,"make signoff's targets and steps with --release from a clean checkout beside the lock, empty build and home folders, layouts by make -j3 and the steps in two parallel groups, 97 minutes: lock passed in all six; current kit, ECO, grade and derivative SIGNOFF PASS; metal change SIGNOFF FAIL on its equivalence alone (two ICRC registers undecided, tool row); recovery SIGNOFF FAIL on its power goal alone (41.73 mW); 79 of 81 steps, 12 layout files equal their hashes; CI 55 of 55 in 28 minutes"
067,2026-12-25,f140469,skipped beats freed with a held one; six layouts signoff --record,30.3,0.0,8.9,17,0,7778.9,50866,"figures of the current-kit layout; the held-beat case of test=backpressure fails with both seeds on release 1.9's RTL in the benches of releases 1.3 and 1.4 and the derivative and passes with the mend; every layout laid out again: metal change points found again by scripts/find_points.py, chain-end crossing entries renewed, ECO frozen exception taken out, grade hold margin 8 ps before its ECO stage (52,960 to 52,483 instances), recovery gated roots BUFx12 (mean latency 301.1 to 297.9 ps), hand-off reference registers picked from the whole SDC and gate inputs timed one by one in views and read-back; kit-update ECO +11.0 ps, grade +32.9 ps, recovery +37.5 ps and 41.42 mW (goal open), derivative +41.5 ps; metal change equivalence 113 registers undecided (tool row)"
068,2026-12-25,a1a4766,release 1.10,30.3,0.0,8.9,17,0,7778.9,50866,"make signoff's targets and steps with --release from a clean checkout beside the lock, empty build and home folders, layouts by make -j3 and the steps in two parallel groups, 80 minutes: lock passed in all six; current kit, ECO, grade and derivative SIGNOFF PASS; metal change SIGNOFF FAIL on its equivalence alone (5 ICRC registers undecided, tool row); recovery SIGNOFF FAIL on its power goal alone (41.42 mW); 79 of 81 steps, 12 layout files equal their hashes; figures equal run 067's"
