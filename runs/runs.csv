run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,notes
trial-synthesis,2026-12-25,"wfsa_tile, wfsa_top",synthesis,,,,,,2602.9 (tile),"15,743 tile; 21,035 top","LANES = 2 kept; LANES = 1 gave 10,614 tile cells; planned sizes corrected"
tile-trial-placement,2026-12-25,wfsa_tile,global placement,0.032,0.000,,,,2680.9,"15,743","no scan yet; 83.0 x 59.6 um, 57.94% utilization"
tile-first-pass,2026-12-25,wfsa_tile,GDS and whole sign-off,0.036,0.000,0.013,not kept,0,3442.2,21585,"SIGNOFF FAIL on structure (rgn_data[51] and [63] unread), electrical (scan_out unbuffered) and record; slack at SS and FF, clocks, IR 0.118% and drc passed"
tile-second-pass,2026-12-25,wfsa_tile,GDS and whole sign-off,0.041,0.000,0.014,5 tracks on 5 gcell edges over the derated capacity,0,3444.2,21462,"SIGNOFF PASS; scan_out buffered after stitching, unread scale bits listed; IR 0.128%, clock slew 24 ps at TT"
top-placed-run0,2026-12-25,wfsa_top,global placement,-0.138,-1.60,,"22,888",,,"21,035",scan stitched by bisection; long hops and die-crossing control paths
top-placed-run9,2026-12-25,wfsa_top,global placement,0.036,0.000,,"2,082",,,,"scan lanes, registered drain status, pair repeaters under the tiles; see top-placed-timing.rst"
top-first-pass,2026-12-25,wfsa_top,GDS and whole sign-off,0.024,0.000,-0.001,"1,558 tracks over the derated capacity on 1,245 gcell edges, all with free tracks",6866,9486.4,67930,"SIGNOFF FAIL; router leaves 6,866 violations (tile buffer pins, east block), DRC 312, LVS 78 shorts; hold FF -1.3 ps at 9 scan hops; clock slew 69.9 ps at TT; SE slew 0.414 ns; IR 1.944%; 17,726 hold buffers; register skew 85.7 ps"
top-first-pass-try2,2026-12-25,wfsa_top,"GDS and sign-off of slack, clocks and electrical",0.023,0.000,-0.017,"2,012 tracks over the derated capacity on 1,366 gcell edges, all with free tracks",7465 by the router,,,"not kept: leaves of 12 sinks, hold margin 15 ps, slew repair of scan_en after the tree; 18,719 hold buffers; hold FF missed at 133 endpoints, SE slew 0.425 ns"
top-first-pass-rerun,2026-12-25,wfsa_top,whole sign-off of the same layout,0.024,0.000,-0.001,as top-first-pass,6866,9486.4,67930,"SIGNOFF FAIL only on the stale pending rows of gatesim and levels, which now pass; unread span_data bits listed; all other failures open in signoff/pending"
top-macro-power,2026-12-25,wfsa_top,"sign-off of power and ir, same layout",,,,,,,,"macro views without power data: power 402.0 to 220.1 mW, IR 1.991% to 1.625% (limit 1.8%)"
top-route-lef-trial,2026-12-25,wfsa_top,detailed routing of the first pass's global routes without timing,,,,as top-first-pass,0 (6921 with the kit's LEF),,,"tile buffer LEF with M4 obstructed to its pin edge; see top-second-pass.rst"
top-second-pass-regions-kept,2026-12-25,wfsa_top,global routing and detailed routing,-0.321 (global routes),,-0.072 (global routes),"tightest area 132 to 405 %",,,,"not kept: placement regions kept every later buffer out of the east block; pix_data[219] setup -398 ps in the final report"
top-second-pass,2026-12-25,wfsa_top,GDS and whole sign-off,0.088,0.000,0.009,"tightest area 117 %",0,9477.0,65902,"SIGNOFF PASS; regions released after global placement, tile buffer LEF copy, routed ECO on extracted wires; flat timing setup +0.040 hold +0.009 skew 82.0 ps; IR 1.640%"
tile-second-pass-rerun,2026-12-25,wfsa_tile,whole sign-off of the same layout on the frozen RTL,0.041,0.000,0.014,as tile-second-pass,0,3444.2,21462,"SIGNOFF PASS after the RTL change of the top's reset synchronizer"
clean-rebuild,2026-12-25,"wfsa_tile, wfsa_top",make signoff from a clean checkout of 48c8e2d,0.088,0.000,0.009,as top-second-pass,0,9477.0,65902,"identical final netlists at both levels; SIGNOFF PASS wfsa_tile (27) and wfsa_top (30); stopped at the scan shift (placed top netlist missing), remaining steps passed after the scan and power make fixes"
top-row-end-straps-trial,2026-12-25,wfsa_top,detailed routing and routed ECO (trial clone),0.1047 (flow),,0.0094 (flow),"1,950 tracks in the last global route pass",8 (M5 shorts),,,"not kept: 96 M5 row-end straps in the bank bands and tile M7 straps; top worst drop 13.03 to 7.79 mV in the grid analysis, but the straps hem in pins at the row ends; see ir-maps.rst"
top-eco-barred-cells-trial,2026-12-25,wfsa_top,routed ECO and whole sign-off (trial clone),0.088,0.000,0.009,as top-second-pass,0,,,"ECO with the platform's barred list: first trial left one slew violator (scan flops barred too, 0.414 ns at a scan input); with the scan flops free, electrical, slack, IR, gatesim, mutants passed before the run was stopped"
handoff-views,2026-12-25,wfsa_top,timing views against routed timing,,,,,,,,"views from the flow's extraction missed by up to 20 ps (53 ps on scan_en); written from sign-off's SPEF all 142 arcs a corner within 5.0 ps"
release-1.0,2026-12-25,"wfsa_tile, wfsa_top",make signoff from a clean clone of f946fb6 (one call),0.088,0.000,0.009,as top-second-pass,0,9517.7,66155,"SIGNOFF PASS wfsa_tile (27) and wfsa_top (29); every own script passes; IR 1.692% over the steady virus window at 282.7 mW; power ratio 1.910; flat setup +0.040 hold +0.0085 skew 82.0 ps"
signoff-one-call-036ff0f,2026-12-25,"wfsa_tile, wfsa_top",make signoff from a clean clone of 036ff0f (one call),0.088,0.000,0.009,as top-second-pass,0,9477.0,65902,"ran through in 55 min: SIGNOFF PASS at both levels (power over the whole run) and every own script of that commit; superseded by release-1.0"
top-row-ends-floorplan-tracks,2026-12-25,wfsa_top,whole sign-off (trial clone),0.1087,0.000,0.0050,"7,443 tracks",0,,,"not kept: 82 row-end straps on M5 tracks and tiles' own M7 at the floorplan changed placement and the clock tree; clocks failed (port skew 54.1 ps against 50 at SS); hold trim first tried here"
top-row-ends-pre-grt-82,2026-12-25,wfsa_top,whole sign-off (trial clone),0.0831,0.000,0.0087,"7,108 tracks",0,,,"not kept: straps before global routing, placement and tree as release-1.0; a strap just past a row end was taken to serve the row, so IR stayed 12.3/13.0 mV"
top-row-ends-pre-grt-96,2026-12-25,wfsa_top,whole sign-off (trial clone),0.0927,0.000,0.0085,"6,633 tracks",0,9528.1,66296,"kept: SIGNOFF PASS wfsa_top (30); IR 9.09 mV VDD / 7.91 mV VSS; repeated by release-1.1"
release-1.1,2026-12-25,"wfsa_tile, wfsa_top",make signoff from a clean clone of 5b26df6 (one call),0.093,0.000,0.0085,"6,633 tracks",0,9528.1,66296,"SIGNOFF PASS wfsa_tile (27) and wfsa_top (29); every own script passes; IR 1.181% top, 0.175% tile, combined 1.695% at 1.25 x; ten release-1.0 hot spots 4.5 to 6.5 mV; power ratio 1.912; flat setup +0.040 hold +0.0085 skew 82.5 ps"
handoff-views-tile,2026-12-26,wfsa_tile,timing views against routed timing (make check-views-tile at 23bf815),,,,,,,,"release 1.1 views fail: 5 of 130 arcs at SS and 2 at FF, largest 6.3 ps (pair_pop setup); the flow's extraction in the views, and a 2.9 fF low early load on scan_out[3], whose buffer drives 25 inner loads; check-views unchanged"
top-barred-placement,2026-12-26,wfsa_top,"sign-off slack, electrical, clocks (trial clone)",0.0645,0.000,0.0072,,,,69989,"not kept: barred list before the scan enable's repair moved placement and tree; port skew 57.4 ps against 50 at SS; 6,191 hold buffers at global route"
top-barred-port-clocks,2026-12-26,wfsa_top,"sign-off slack, electrical, clocks (trial clone)",0.0320,0.000,0.0074,,,,71507,"not kept: as above with late port-register clock branches raised; port skew 32.4 ps; setup lost 60 ps on comp_in inputs"
top-barred-new-tile-views,2026-12-26,wfsa_top,"sign-off slack (trial clone)",-0.0043,,,,,,73511,"not kept: as above with tile views from sign-off parasitics; comp_in[198] into u_comp.south_stage misses by 4.3 ps behind 11 hold buffers"
top-eco-swap,2026-12-26,wfsa_top,whole sign-off (trial clone),0.0926,0.000,0.0085,"6,633 tracks",0,9528.6,66296,"kept: release 1.1 placement, 28 barred buffers swapped in the routed ECO; new virus: IR 9.09 / 7.91 mV, descriptor SRAM VSS spots 7.60 and 7.03 mV"
top-descriptor-row-ends,2026-12-26,wfsa_top,whole sign-off (trial clone),0.0981,0.000,0.0086,"7,148 tracks",0,9533.6,66520,"kept: 4 M5 straps at row ends beside the descriptor SRAMs; spots to 3.51 and 3.35 mV; IR 9.08 / 7.84 mV"
release-1.2,2026-12-26,"wfsa_tile, wfsa_top",make signoff from a clean clone of 473427a (one call),0.098,0.000,0.0086,"7,148 tracks",0,9533.6,66520,"SIGNOFF PASS wfsa_tile (27) and wfsa_top (29); every own script passes; IR 1.179% top, 0.185% tile, combined 1.705% at 1.25 x; power ratio 2.020; flat setup +0.040 hold +0.0086 skew 85.9 ps; 0 barred cells"
tile-order-bins,2026-12-26,wfsa_tile,global route (trial clone),,,,,,,,"not kept: chains by leaf-net arrival in 2 ps bins, windows of 300; 2,862 hold buffers at global route (4,282); 751 of 880 crossings still buffered"
tile-order-depth-first,2026-12-26,wfsa_tile,global route (trial clone),,,,,,,,"not kept: tree depth-first order, windows of 300; 2,576 hold buffers; 1,164 with a 5 ps margin; hop wire 17.7 mm"
tile-order-greedy,2026-12-26,wfsa_tile,global route (trial clone),,,,,,,,"kept: nearest net with hold loss priced at 4 um/ps, whole chain; 1,167 hold buffers at a 5 ps margin, hop wire 10.6 mm"
tile-margin-budget,2026-12-26,wfsa_tile,whole sign-off (trial clone),0.0406,0.000,0.0068,"5 tracks",0,3128.8,17737,"kept: margin 3 ps, bank_rdata minimum 80 ps; 553 hold buffers (4,282); record figures moved"
top-order-depth-first,2026-12-26,wfsa_top,global route (trial clone),,,,,,,,"not kept: depth-first, windows of 300 then 60; hop wire 108.5 / 94.3 mm; the setup repair rebuffered 8,800 cells and input hold buffers rose"
top-order-greedy-whole,2026-12-26,wfsa_top,global route (trial clone),,,,,,,,"not kept: greedy over whole chains; an SI hop 263 ps short of setup; 9,395 hold buffers at global route"
top-order-window-100,2026-12-26,wfsa_top,global route (trial clone),,,,,,,,"kept: windows of 100 flops and SKIP_BUFFER_REMOVAL; 8,296 hold buffers at global route (12,468)"
top-reference-reread,2026-12-26,wfsa_top,routed (trial clone),0.0733,,0.0017,,,,,"kept: constraints read again before each repair; 11,386 hold buffers routed; flow extraction"
top-barred-in-hook,2026-12-26,wfsa_top,routed (trial clone),0.0891,,0.0097,,,,,"kept: barred list set before the scan enable repair; 9,647 hold buffers, 0 swapped; setup repair added 11,152 buffers"
top-comp-in-early,2026-12-26,wfsa_top,routed (trial clone),0.0615,,0.0096,,,,,"not kept: comp_in registers 16-30 ps ahead at SS by tree surgery; 8,764 hold buffers (-883); setup -28 ps and clock driver input slew to 183 ps at SS"
release-1.3,2026-12-26,"wfsa_tile, wfsa_top",make signoff from a clean clone of af58062 (one call),0.0925,0.000,0.0069,"10,612 tracks",0,9169.6,73221,"SIGNOFF PASS wfsa_tile (27) and wfsa_top (29); every own script passes; hold buffers 14,071 over the die (47,665); IR 1.098% top, 0.186% tile, combined 1.61% at 1.25 x; power ratio 2.008; flat setup +0.0375 hold +0.0068 skew 64.1 ps"
top-sram-chains,2026-12-26,wfsa_top,routed (trial clone),0.1071,,0.0043,,0,,72258,"kept: SRAM clock chains with the head on the tree net; buffer lead 30.9-55.5 ps FF and 60.9-97.2 ps SS flat (-7.2-90.1 and 4.9-148.1); port skew 25.2 ps SS (36.9); 12,589 hold buffers over the die; sign-off slack and clocks only"
top-chains-grt-aim,2026-12-26,wfsa_top,global route (trial clone),,,,,,,,"not kept: chains aimed again on global-route parasitics; register mean 33 ps late there, lead 39.4-119.5 ps FF"
top-chains-ss85,2026-12-26,wfsa_top,tree (trial clone),,,,,,,,"not kept: SS bound 85 ps; 14 chains outside the window, one at 103.6 ps SS at the tree step"
top-port-regions-tile-pins,2026-12-26,wfsa_top,global route (trial clone),,,,"8,529 tracks",,,,"not kept: each tile's port registers in a region at its own pins; u_mbist.tile_clear[7] 430 um from the west block, -349.6 ps before the repair after the tree; 11,494 setup buffers; SLVT 12.17% at global route"
top-fill-regions-small,2026-12-26,wfsa_top,global route failed (trial clone),,,,"about 130,000 tracks",,,,"not kept: A with tiles 3 and 7 held with 2 and 6, two 7.5 um regions a fill stage; stage-0 region about 100% full, cells spilled over tile 0"
top-port-regions-pair-gap,2026-12-26,wfsa_top,routed (trial clone),0.1062,,-0.0149,"7,974 tracks",,,61101,"kept, then moved by top-port-regions-logic-band: port registers in the gap between the facing pairs, tiles 3 and 7 with 2 and 6 (ff4e999); 286 setup buffers (11,152); hold lost when the ECO upsized five scan-hop drivers; 5 scan SI slew violations; flow extraction"
top-tile-gap-blockages,2026-12-26,wfsa_top,detailed placement failed (trial clone),,,,,,,,not kept: C with hard blockages over the tile gaps in the bus span; fixed end caps under the blockage; C has no gap overflow
top-fill-region-band,2026-12-26,wfsa_top,global route failed (trial clone),,,,"254,000 tracks",,,,"not kept: C with one fill region a stage over the inner half of the logic band; -476.4 ps before repair, 13,620 setup buffers; the regions closed the logic band to other cells"
top-fill-regions-gap,2026-12-26,wfsa_top,global route failed (trial clone),,,,"62,000 tracks",,,,"not kept: C with fill stages 1-3 in the pair gap under the port region; the stage chains cross the bank band, where only M6 runs across"
top-port-regions-logic-band,2026-12-26,wfsa_top,routed (trial clone),0.0878,,0.0090,"4,028 tracks",,,60149,"kept (897cfdb): port regions in the inner half of the logic band west of the pair box; sizing met at the tree stage, no setup buffer; SLVT 3.20%; 7,461 hold buffers; 4 scan SI slew violations; flow extraction; congestion map drawn from it"
top-fill-strip,2026-12-26,wfsa_top,global route failed (trial clone),,,,"22,000 tracks",,,,"not kept: G with a 12-row strip for fill stages 1-3 under tiles 1-3; 14,000 tracks in the composition bus bands; fill regions dropped"
top-hop-slew-repair,2026-12-26,wfsa_top,routed (trial clone),0.0758,,0.00905,"3,692 tracks",,,59693,"kept (678d59c): G with slew repair and legalization right after the scan order; 338 cells added; no slew violation; SLVT 1.96%; 7,452 hold buffers; flow extraction"
top-pair-gap-wide,2026-12-26,wfsa_top,global route failed (trial clone),,,,"37,700 tracks",,,,"not kept: G with the second pair gap widened to 15.9 um; b1 and b2 4.5 um apart, a 21 um wall crossed on M6 only"
top-port-regions-18um,2026-12-26,wfsa_top,global route (trial clone),,,,"13,645 tracks",,,,not kept: G with port regions 18 um wide; more of the logic band closed to through traffic; repair at global route started at -91.3 ps
top-bank-clearance,2026-12-26,wfsa_top,global route (trial clone),,,,"10,667 tracks",,,,not kept: G with bank clearance 3.24 um and logic band 14.92 um in the same strip; the logic band is the binding resource
tile-scan-en-shift,2026-12-26,wfsa_tile,"sign-off slack, sdc, constrained, exceptions, electrical, clocks (trial clone)",0.0406,,0.0068,,,,,"kept: case analysis on scan_en removed in shift on the release-1.3 tile; scan_en setup +5.449 ns at SS; enable tree 117-424 ps at SS, 165 ps slew, left as is"
top-enable-tree-floating,2026-12-26,wfsa_top,GDS (trial clone),,,,,,,,"not kept: planned enable tree with its root off the port net, so scan_en drove nothing; sign-off slack (42 of 42) and electrical passed on it"
top-enable-tree-24,2026-12-26,wfsa_top,"sign-off slack, electrical, sdc, exceptions, clocks, constrained (trial clone)",0.1130,,0.0091,,,,59199 (core class),"not kept: planned enable tree, groups of 24; 1,021 ps and 98.7 ps slew at SS, 19 levels (4,033 ps, 85 levels); port skew 50.9 ps against 50; constrained failed on false paths through scan_en; 9,455 hold buffers"
top-enable-tree-48,2026-12-26,wfsa_top,"sign-off slack, sdc, constrained, exceptions, electrical, clocks (trial clone)",0.1038,,0.0090,,,,72109 (core class),"kept on the release-1.3 floorplan (5df69a0, 3f24550): groups of 48, max_delay of one shift period through scan_en between the clocks; 876-1,653 ps at SS, 30 levels; port skew 33.3 ps; 9,572 hold buffers; views 1.54-1.65 ns at SS"
top-enable-tree-24-x4f,2026-12-26,wfsa_top,sign-off slack (trial clone),0.0773,,0.0079,,,,,not kept: groups of 24 with BUFx4f leaves; port skew 53.8 ps by sign-off's measure
top-combined-old-tree,2026-12-26,wfsa_top,routed (trial clone),0.1001,,0.0094,"4,025 tracks",,,59665,"kept: port regions, SRAM clock chains and slew repair after the scan order together, old enable tree; sizing met at the tree stage; 7,344 hold buffers; SLVT 0.8%; flow extraction"
top-combined-tree-48,2026-12-26,wfsa_top,routed (trial clone),,,,"2,170 tracks",,,61408,"not kept: as above with the enable tree of 48; 10,000 hold buffers, composition south-stage clock 19 ps later at global route than at the tree stage; flow extraction"
top-combined-tree-24,2026-12-26,wfsa_top,routed (trial clone),0.0983,,0.0094,"2,313 tracks",,,60365,"kept (8dafb9e): as above with groups of 24; 8,604 hold buffers; SLVT 476 cells (0.8%); not signed off; flow extraction"
top-combined-clock-m5,2026-12-26,wfsa_top,routed (trial clone),,,,"1,859 tracks",,,68118,"not kept: as above with clock routes on M5-M6; setup buffering fired again (30,882 rebuffer cells); SLVT 5.8%; 8,374 hold buffers"
release-1.4,2026-12-26,"wfsa_tile, wfsa_top",make signoff from a clean clone of cfddf53 (one call),0.1097,0.000,0.0090,"2,313 tracks",0,8875.3,60323,"SIGNOFF PASS wfsa_tile (27) and wfsa_top (29), --release PASS (28, 30; record 19/19); every own script passes, 17 target checks; setup repair after the tree 0 buffers (11,152); top SLVT 0.79%, leakage 35.6 uW; hold buffers 13,028 over the die (top 8,604); buffer lead 34.8-59.2 ps FF, 60.0-86.4 ps SS; port skew 17.9 ps; enable tree 1.10 ns at SS; IR 1.217% top, 0.186% tile, combined 1.754% at 1.25 x; power ratio 2.029; flat setup +0.0375 hold +0.0068 skew 50.3 ps"
eco-cones-structural,2026-12-26,wfsa_tile,synthesis of the patched RTL,,,,,,,"15,686 synthesized","not kept: structural fan-in signatures flag 1,281 changed endpoints, 1,001 with buffers, inverter pairs, sizes and pin swaps made transparent; synthesis restructures logic far from the change"
eco-cones-functional,2026-12-26,wfsa_tile,synthesis of the patched RTL,,,,,,,"15,686 synthesized","kept: both netlists simulated on 16,384 random patterns; 4 changed endpoints (u_select.s1_weight bits 0 1 3 4), new cone 8 cells on 12 existing nets, 5 dead cells (13 before the dead set was taken as a fixed point)"
eco-tile-trial,2026-12-26,wfsa_tile,ECO stage and whole sign-off (trial checkout on release 1.4's build),0.0406,0.000,0.0068,,0,3129.1,17740,"SIGNOFF FAIL on record alone (no row yet); frozen passes with the 5 swept cells excepted; cells_added 8, removed 5, moved 0, nets_rerouted 30; new paths +102.2 ps setup and +37.8 ps hold at worst, no repair"
eco-tile-hold-margin,2026-12-26,wfsa_tile,ECO stage (scratch folder),,,,,,,,"repair branch exercised with an 80 ps hold margin on the new paths: 8 hold buffers on the ECO's nets alone, start cells and nets held, 35 nets routed in all; not kept"
eco-top-trial,2026-12-26,wfsa_top,whole sign-off of the ECO top (trial checkout),0.1097,0.000,0.0090,,0,8875.3,60323,"SIGNOFF FAIL: frozen cannot run (frozen.start is the final layout itself, the DEF being a byte copy), levels (the trial tile run had failed its record) and record; top DEF then rewritten against the ECO tile's abstract, frozen passes 25 items with 0 changes"
release-1.5,2026-12-26,"wfsa_tile_eco, wfsa_top_eco (with wfsa_tile, wfsa_top)",make signoff from a clean clone of 980a3e8 (one call),0.1097,0.000,0.0090,"2,313 tracks (release 1.4's top, unchanged)",0,8875.3,60323,"SIGNOFF PASS wfsa_tile (27), wfsa_top (29), wfsa_tile_eco (28), wfsa_top_eco (30) in 6,974 s; ECO tile: 8 cells added, 5 removed, 0 resized or moved, 30 nets rerouted, frozen held with the 5 swept cells excepted; ECO top frozen 25 items, 0 changes; tile setup +0.0406 hold +0.0068; IR top 1.218%, tile 0.186%, combined 1.755% at 1.25 x; power ratio 2.027; every own script passes on both releases; --release PASS wfsa_tile_eco (29, record 18/18) and wfsa_top_eco (31, record 19/19); DRC --seed 5 and 6 PASS, 470 of 1,152 windows over three draws"
top-1.6-trace-base,2026-12-26,wfsa_top,routed (dev build),,,,,,,,"release 1.5's top flow rebuilt with the ECO tile's layout views and databases kept before each repair; hold buffers 8,659 (tree 6,817, global 1,569, ECO 273; release 1.5: 8,604); before repair at FF: fill -59.1 ps, comp_in -65.5, span -43.5, scan_in -64.6, pix_ready -21.4, reg -8.7; comp_out +32.5 before the repair at global route"
top-hold-recovery-grt,2026-12-26,wfsa_top,routed (dev build),,,,,,,,"kept: hold buffers that global routes no longer need recovered with the repair's 10 ps margin (2,506 out); hold buffers 8,013, output ports 189 -> 65"
top-port-chains,2026-12-26,wfsa_top,clock tree stage (dev build),,,,,,,,"not kept: 108 tap chains on port register clusters with heads picked by predicted arrival (the memory chains' procs); 131 chains outside the window after a pass, register mean 9 ps later"
top-port-parent-net,2026-12-26,wfsa_top,clock tree stage (dev build),,,,,,,,"not kept: port registers moved onto their leaf buffer's input net; leads -17 to +21 ps at FF"
top-port-two-levels,2026-12-26,wfsa_top,clock tree stage (dev build),,,,,,,,"not kept: taps two levels up with heads sized to BUFx12f; register mean 26 ps later, leads -97 to +35 ps at FF"
top-port-small-heads-scan-arrival,2026-12-26,wfsa_top,routed (dev build),-0.0635,,,,,,,"not kept: heads BUFx2 to x4 with level moves (leads -38 to +35 ps at FF) and chains ordered from the latest leaf net to the earliest (hop wire 56,043 -> 150,520 um, setup -63.5 ps at global route); hold buffers 6,995"
top-port-best-net,2026-12-26,wfsa_top,clock tree stage (dev build),,,,,,,,"not kept: a tap per leaf cluster, head on the tree net of the measured arrival within 120 um; leads -24 to +56 ps at FF"
top-port-roots,2026-12-26,wfsa_top,routed and timed by sign-off (dev build),0.1148,,-0.0009,,,,,"kept: a root a group before the tree, fed after it by a head on the tree net that gives the lead; leads at FF fill 31.9, comp_in 26.0, span 22.4, pix_ready 16.7 ps; recovery on the routed top to 5 ps: hold buffers 2,299; sign-off timing: hold -0.9 ps on one scan hop, clocks PASS (port skew 15.0 ps); flat register skew 86.6 ps SS, 57.1 FF; hold across tile edges +4.6 ps"
top-scan-weight-10,2026-12-26,wfsa_top,routed (trial copy),,,,,,,,"not kept: hop loss priced at 10 um/ps instead of 4; scan-input hold buffers 527 -> 807, hold buffers 2,921"
top-port-lead-40,2026-12-26,wfsa_top,clock tree stage (dev build),,,,,,,,"not kept: aim 40 ps at FF, at most 66 at SS; leads at FF no higher (fill 30.6) and one composition root fell to 3.1 ps"
top-recovery-keep-8,2026-12-26,wfsa_top,routed (dev build),0.1091,,0.0077,"4,152 tracks",,,,"recovery on the routed top to 8 ps: hold buffers 3,165; overflow 4,152 tracks in the last pass, at the same spots over the third buffers of tiles 0 and 1 as release 1.4's"
top-recovery-repair-4,2026-12-26,wfsa_top,routed (dev build),,,,,,,,"not kept: recovery to 5 ps then a hold repair with a 4 ps margin: 2,303 out, 1,995 back (4,294); the repair prices wires worse than the timer"
top-recovery-repair-2.5,2026-12-26,wfsa_top,routed (dev build),0.1091,,0.0079,,,,,"not kept: recovery to 6 ps (worst 5.4 ps after the new routes) then a repair with a 2.5 ps margin: 1,996 out, 1,425 back (4,031)"
release-1.6-attempt-1,2026-12-26,"wfsa_tile, wfsa_tile_eco, wfsa_top",make signoff from a clean clone of 4e36c4f (one call),,,-0.0009,,0,8446.7,,"stopped at the top's sign-off: SIGNOFF PASS wfsa_tile (27) and wfsa_tile_eco (28), SIGNOFF FAIL wfsa_top on slack alone, hold -0.9 ps at FF and TT in both modes at one scan hop (u_fill.stage_data[1490] to [1552] SI), which the flow's extraction read at 2.5 ps or more after the recovery to 5 ps; top IR 1.308%, DRC 0 on its draw; the own checks did not run"
top-recovery-fix-2.5,2026-12-26,wfsa_top,routed and timed by sign-off (dev build),0.1148,,-0.0009,,,,,"not kept: recovery to 6 ps, one buffer at each endpoint under 3.5 ps (none): hold buffers 2,606, flow hold +5.4 ps; sign-off hold -0.9 ps at the scan hop of release-1.6-attempt-1, which the flow reads at +6.7 ps (capture clock 10.7 ps later at sign-off)"
top-recovery-fix-si-8,2026-12-26,wfsa_top,routed and timed by sign-off (dev build),0.1148,,-0.0008,,,,,"not kept: scan inputs under 8 ps buffered too (172): sign-off hold -0.8 ps at a hop out of the composition bus's first stage"
top-recovery-fix-groups-all,2026-12-26,wfsa_top,routed and timed by sign-off (dev build),,,,,,,,"not kept: every scan input after a leading port register under 20 ps buffered (1,043 endpoints), hops inside a group included; sign-off slack PASS"
top-recovery-fix-groups,2026-12-26,wfsa_top,routed and timed by sign-off (dev build),0.1148,,0.0002,,,,,"kept: only hops out of a leading group under 20 ps (215 endpoints in all): sign-off slack PASS, hold +1.8 ps at FF, +0.2 ps at SS; hold buffers 2,821 (inputs 1,455, scan 876, outputs 18)"
release-1.6,2026-12-26,"wfsa_tile, wfsa_tile_eco, wfsa_top",make signoff from a clean clone of 8a72b3c (one call),0.1148,0.000,0.0002,"4,152 tracks",0,8488.6,55178,"SIGNOFF PASS wfsa_tile (27), wfsa_tile_eco (28), wfsa_top (29) in 4,447 s, every own script passing, four hold-buffer targets open on the pending list; --release PASS wfsa_tile_eco (29, record 18/18, 1,248 s) and wfsa_top (30, record 19/19, 3,782 s); DRC seeds 7 to 11 PASS, 616 of 1,152 windows over six draws; top hold buffers 2,821 (inputs 1,455, outputs 18, scan 876), die 7,245; leads at FF 16.7 to 31.9 ps; flat skew 86.5 / 57.1 ps; IR top 1.308%, combined 1.867%; power ratio 2.000; leakage 42.9 uW"
release-1.6.1-attempt-1,2026-12-27,"wfsa_tile, wfsa_tile_eco, wfsa_top","make signoff from a clean clone of 9e309c0 (one call), stopped at check-floorplan",0.1148,0.000,0.0002,"4,152 tracks",0,8488.6,55178,"SIGNOFF PASS wfsa_tile (28), wfsa_tile_eco (29), wfsa_top (30), records 17/17, 18/18, 19/19, in 4,602 s; then check-floorplan failed: the top's placed DEF is not built by make signoff; the rest of the targets passed in the same clone on bcc27f2 (1,147 s); see release-1.6.1.rst"
release-1.6.1,2026-12-27,"wfsa_tile, wfsa_tile_eco, wfsa_top",make signoff from a clean clone of bcc27f2 (one call),0.1148,0.000,0.0002,"4,152 tracks",0,8488.6,55178,"SIGNOFF PASS wfsa_tile (28), wfsa_tile_eco (29), wfsa_top (30) in 5,532 s with release 1.6's recorded figures; every own script passing, top floorplan check passed; LANES fixed at 2 (tile netlist byte-identical); final DEFs and netlists identical to the first call's; four hold-buffer targets open on the pending list"
register-latency,2026-12-27,wfsa_regport (register port alone),scratch simulation of back-to-back register reads at 17 clock pairs,,,,,,,,"no layout; up to two reg_clk cycles over the latency formula with reg_req raised as soon as reg_ack falls and Tcore above 2/3 Treg (150 of 300 at 3.5 / 4.0 ns), none with reg_req low at the first edge after; documents mended; see register-latency.rst"
