run,rtl,stage_reached,clk_core_wns_ps,clk_cfg_wns_ps,clk_tx_wns_ps,setup_tns_ps,hold_wns_ps,route_overflow,drc,utilization_pct,note
synth-d8,3dd87e0,synthesis,-250,-287,,,,,,,"estimate of the synthesis; 90,463 cells, 19,896 um2 with macros"
place-fenced,3dd87e0,detailed placement,-350.0,-278.5,587.1,-164743.0,30.6,"44% of the die over capacity",,62.5,"every unit fenced; column guides overlapped the north guide"
place-free,3dd87e0,detailed placement,18.6,-170.4,334.3,-508.3,30.2,not recorded,,,"only the channels and the egress strip fenced"
place-west,3dd87e0,detailed placement,-48.8,-253.5,707.7,-1714.0,27.8,not recorded,,,"AXI4-Lite slave and clock entry fenced at the west edge"
place-routable,3dd87e0,detailed placement,-34.9,-251.9,603.2,-1449.3,29.8,0 (7586 tracks at first),check_placement clean,62.1,"routability-driven global placement"
place-r2,3dd87e0 and later scoreboard,detailed placement,-4.95,-200.8,601.5,-607.4,16.6,0 (9613 tracks at first),check_placement clean,61.7,"same flow on the updated scoreboard RTL"
route-r2-a,3dd87e0 and later scoreboard,GDS,0.07,-233.8,600.1,-789.9,7.1,0,0 (router),64.1,"clock trees without a leaf slew limit, clk_core skew 75.0 ps routed"
route-r2-b,3dd87e0 and later scoreboard,GDS,-39.4,-248.9,641.8,-1822.8,7.0,0,0 (router),63.8,"tree leaves held to 60 ps, root delay before the offsets (clk_core mean 347 ps placed)"
route-r2-c,3dd87e0 and later scoreboard,GDS,-37.4,-246.1,675.4,-1196.7,2.5,0,0 (router),63.7,"root delay after the offsets; clk_core mean 326.5 ps and skew 52.5 ps routed"
route-r2-d,3dd87e0 and later scoreboard,GDS,2.2,-246.1,675.4,-809.0,6.6,0,0 (router),63.7,"ECO takes hold buffers off paths that miss setup and repairs hold again"
route-r2-e,3dd87e0 and later scoreboard,GDS,-43.8,-254.0,612.4,-2440.5,6.8,0,0 (router),63.6,"offset buffers held to the 60 ps leaf slew; divider gate -140.0 ps and scoreboard timers +13 ps at SS, off schedule"
route-r2-f,3dd87e0 and later scoreboard,GDS,0.42,-273.3,529.1,-899.9,3.4,0,0 (router),63.6,"two delay buffers allowed on scoreboard leaves, divider gate on its own buffer (-198.6 ps at SS, off schedule)"
route-r2-g,3dd87e0 and later scoreboard,GDS,-10.0,-273.3,329.2,-934.7,7.7,0,0 (router),63.5,"scan_clk delayed into the cfg mux for shift mode; five gated FIFO registers left 67 ps late, clk_core skew 94.7 ps"
route-r2-h,3dd87e0 and later scoreboard,GDS,-0.21,-266.6,419.4,-846.2,6.8,0,0 (router),63.8,"scan_en buffer tree repaired with its case analysis lifted; clk_core skew 82.2 ps, divider gate -129.2 ps at FF"
place-l1,654f4d0,detailed placement,-0.7,362.8,98.8,-1.4,-6.4,0,check_placement clean,,"placement of route-l1, the first layout of the corrected RTL at depth 4"
route-l1,654f4d0,GDS,-0.3,,,-0.3,0.9,0,0 (router),60.2,"first layout of the corrected RTL at depth 4; sign-off run signoff-l1 read -17.7 ps on vd_mask into the scoreboard state registers"
signoff-l1,654f4d0,sign-off of route-l1,-17.7,,,-564.5,-116.9,0,346,60.1,"verdict path through hold buffers; shift-mode reset checks; M6 width and V7 enclosure from the power grid"
place-l3,adf7627,detailed placement,-122.3,269.0,528.8,-2173.9,-6.4,0,check_placement clean,,"placement of route-l3 with the M6 and M7 straps; a Gray pointer bound missed by 91.7 ps; repair after the tree and the ECO brought setup to -9.1 ps in signoff-l2"
route-l3,adf7627,GDS,-8.9,,,-16.6,7.4,0,0 (router),60.0,"scoreboard group at the mean, M6 and M7 straps, ECO setup margin 20 ps; own clock checks pass: clk_core mean 326.4 ps and skew 55.3 ps at SS"
signoff-l2,adf7627,sign-off of route-l3,-9.1,,,-39.2,6.2,0,0,59.9,"DRC clean; setup misses only on vd_valid into u_sb.ignore_q; shift-mode hold met"
place-l4,5d93680,detailed placement,-191.6,328.8,585.6,,,0,check_placement clean,,"outline from the depth-4 netlist at 54%; before any timing repair, the SEQ advance adder in the scoreboard at -191.6 ps and a Gray pointer bound at -86.2 ps"
route-l4a,5d93680,GDS,-1.5,253.9,548.3,-38.9,6.2,0,0 (router),62.9,"scan flops held at SDFHx1 after the tree; a Gray pointer register (SDFHx1, 134 ps clock to QN) missed its 150 ps crossing bound by 25.3 ps, four such endpoints"
route-l4b,5d93680,GDS,24.9,258.6,541.4,0.0,6.0,0,0 (router),62.9,"scan flops sized by repair after the tree and by the ECO; Gray pointer bounds +23.2 ps; own checks pass: utilization 54.0%, clk_core mean 326.6 ps and skew 69.8 ps at SS"
signoff-l3,5d93680,sign-off of route-l4b,24.1,,,0.0,5.7,0,0,,"all measured items met except gate-level simulation of three bench runs; static drop 1.19%, power 85.76 mW at TT"
signoff-l4,5d93680,sign-off of route-l4b,24.1,,,0.0,5.7,0,0,,"SIGNOFF PASS with --record on the sources of f357ddb"
signoff-l5,5d93680,GDS and sign-off of route-l5,24.1,,,0.0,5.7,0,0,62.8,"make signoff from a clean checkout of cbf8fd8 on a new machine; SIGNOFF PASS, 29 passed, record equal to signoff-l4; own checks, scan shift and four-state simulations pass"
synth-l6,5d93680,synthesis,9,,,,,,,,"trial: constraints named at synthesis as it names cells in kept modules; clock met by the estimate; 85,990 cells, 18,953 um2"
place-l6,5d93680,detailed placement,-20.4,,,-155.0,30.0,0,check_placement clean,,"trial of synth-l6; worst -28.8 ps on a Gray pointer bound; utilization 54.3% at the floorplan"
route-l6,5d93680,GDS,26.4,,,0.0,7.3,0,0 (router),63.0,"trial of synth-l6; own check: clk_core skew 81.8 ps at SS over 80, from the FIFO's gated branches; not adopted"
signoff-l6,5d93680,sign-off of route-l6,28.8,,,0.0,4.7,0,0,63.0,"SIGNOFF FAIL on the record check alone (wire length +3.0%); static drop 1.59%"
cts-l6b,5d93680,clock tree,,,,,,,,,"trial: gates more than 25 ps off the mean hung again; clk_core skew 157.1 ps after the tree; stopped"
cts-l6c,5d93680,clock tree,,,,,,,,,"trial: delay ahead of gates more than 20 ps early; skew 86.4 ps after the tree; stopped"
cts-l6d,5d93680,clock tree,,,,,,,,,"trial: 34 gates later than every free register hung again; skew 86.7 ps after the tree; stopped"
synth-l7,5d93680,synthesis,9,,,,,,,,"constraint queries resolve in the hierarchical and the flat netlist; no constraint line left unapplied; 85,990 cells, 18,953 um2, the netlist of synth-l6"
place-l7,5d93680,detailed placement,-20.4,319.0,461.2,-155.0,30.0,0,check_placement clean,54.3,"before any repair after the tree: worst -28.8 ps on a Gray pointer bound, 8 clk_core endpoints miss (SEQ advance, port 1 template address)"
cts-l7a,5d93680,clock tree,,,,,,,,,"tree with skew on purpose bounded and gated branches rebuilt (buffers at the registers only); clk_core skew 57.3 ps after the tree, 75.1 ps routed (route-l7a)"
route-l7a,5d93680,GDS,19.7,,,0.0,5.4,0,0 (router),,"gated branches far from their gate left late (373.6 ps); clk_core skew 75.1 ps at SS; superseded"
cts-l7,5d93680,clock tree,,,,,,,,,"buffers of a gated branch also tried beside the gate; clk_core skew 57.3 ps after the tree, 58.6 ps after the offsets"
route-l7,5d93680,GDS,24.7,233.3,453.8,0.0,0.3,0,0 (router),62.8,"clk_core skew 63.2 ps, mean 337.8 ps at SS; every own check passes; hold buffers 1.66%, SLVT 6.10%"
signoff-l7a,5d93680,sign-off of route-l7,4.7,,,0.0,5.7,0,0,,"logic, layout, decks and timing checks only: all pass; power and IR stopped on a bench being edited; record fails on setup (4.7 ps against 24.1 recorded)"
signoff-l7p,5d93680,sign-off of route-l7,,,,,,,,,"power and IR only, with the committed bench: 84.92 mW at TT, static drop 1.19% on VDD and 1.25% on VSS"
signoff-l7,5d93680,sign-off of route-l7,4.7,,,0.0,5.7,0,0,,"whole run with --record in a clean checkout of c55aad6: SIGNOFF PASS, 28 passed; runs/signoff.csv written"
signoff-l8,5d93680,GDS and sign-off of route-l7,4.7,,,0.0,5.7,0,0,62.8,"closing run: make signoff from a clean checkout of e525c01; every stage rebuilt byte for byte; SIGNOFF PASS, 29 passed, record equal; every own script passes"
signoff-rel1,5d93680,release sign-off of route-l7,4.7,,,0.0,5.7,0,0,,"signoff run --release on the build of signoff-l8: SIGNOFF PASS, 29 passed; the release bars found nothing open"
eco1-synth,5d93680+eco,synthesis of the patched copy,,,,,,,,,"86,174 cells against 85,990 for release 1.0 (184 more), 14.3 um2 more cell area"
eco1-t0,5d93680+eco,ECO route and sign-off slack,-398,,,,,0,0,,"clk_tx reset pins moved to reset-or-kill, kill on one trunk: 515 endpoints miss, 19 pins over the slew limit; equivalence fails on 59 state bits"
eco1-t2,5d93680+eco,ECO route and sign-off slack,-534,,,,5.7,0,0,,"held verdict-gate inputs, equivalence passes; the decode read the core reset at a far branch of its tree, 300 ps late"
eco1-t3,5d93680+eco,ECO route and sign-off slack,-80,,,,5.7,0,0,,"the reset register's own output; data bit from its tree near the session arrives at 0.98 ns; 83 endpoints miss"
eco1-t4,5d93680+eco,ECO route and sign-off slack,-136,,,,5.7,0,0,,"kill select beside each data register, one buffer to the session: 510 ps slew at the far sessions"
eco1-t5,5d93680+eco,ECO route and sign-off slack,-58,,,,5.7,0,0,,"repeaters every 70 um; 77 timer endpoints miss through a hold six gates before the registers"
eco1-t6,5d93680+eco,ECO route and sign-off slack,-89,,,,5.7,0,0,,"decode through OR2 drivers for each eight sessions, timer held at its last shared control"
eco1-t7,5d93680+eco,ECO route and sign-off slack,-78,,,,5.7,0,0,,"buffered decode halves and a NOR3 select, RVT cells: 124 endpoints miss"
eco1-t8,5d93680+eco,ECO edit and route,,,,,,,38,,"three-input holds taking the kill directly: the route did not close in six rounds at the scoreboard's north edge"
eco1-t1,5d93680+eco,ECO to GDS and whole sign-off,5.2,,,0.0,5.7,0,0,,"SLVT kill cells: 592 cells added, none moved, 1,081 nets rerouted; every check passes but the goals and frozen exceptions, which came from the first script, and the record, which has no row yet; the goals are set from this run"
signoff-r11a,5d93680,GDS and sign-off of route-l7,4.7,,,0.0,5.7,0,0,62.8,"release 1.0 part of make signoff from a clean checkout of 6853ca3: every stage rebuilt byte for byte; SIGNOFF PASS, 29 passed, record equal; own checks pass, the model comparison open as signoff/pending says"
signoff-e1,5d93680+eco,ECO 1 to GDS and sign-off,5.2,,,0.0,5.7,0,0,,"ECO part of the same run with --record: SIGNOFF PASS, 29 passed; own checks pass but the ECO's model comparison (five shift arcs, not yet in the pending list), so make signoff ended with exit 1 after 129 minutes"
signoff-rel11,5d93680+eco,release sign-off of ECO 1,5.2,,,0.0,5.7,0,0,,"signoff run --release on the ECO configuration and the build of signoff-e1: SIGNOFF PASS, 30 passed, record equal; the release bars found nothing open"
synth-g1,5d93680+eco,synthesis,2,,,,,,,,"release 2.0 at 909.091 ps: 86,335 cells, 22,009 registers, 18,963.1 um2; every constraint line applied at both grades"
place-g1,5d93680+eco,detailed placement,8.6,290.0,421.9,0.0,-5.0,,check_placement clean,54.3,"1100 MHz, ideal clocks, before any repair after the tree: worst vd_kill into u_sb.state_q[17]; Gray pointer bound +4.3 ps; floorplan check fails: a scan enable net with 65 loads"
route-g1,5d93680+eco,GDS,21.3,,,0.0,3.5,0,0 (router),54.3,"closure ECO hold margin 0; clk_core mean 325.4 ps, skew 56.5 ps at SS"
try-g1,5d93680+eco,sign-off slack and electrical of route-g1,22.7,,,0.0,-2.0,,,,"1100 MHz: setup met, worst vd_valid into u_sb.state_q[38]; hold at FF -2.0 ps (func) and -3.5 ps (shift) on trig_data[122]"
route-g2,5d93680+eco,GDS,21.4,,,0.0,10.5,0,0 (router),54.3,"closure ECO repairs hold to 10 ps: 1,155 hold buffers; hold buffers 2.06%, SLVT 7.57%"
try-g2,5d93680+eco,whole sign-off of route-g2 at 1100 MHz,22.9,,,0.0,8.8,0,0,,"every check passes but the record, which has no row yet; power 88.87 mW, static drop 1.67%"
place-g2,5d93680+eco,detailed placement,8.6,290.0,421.9,0.0,-5.0,,check_placement clean,54.3,"scan enable nets over 64 loads split after setup repair (two); floorplan check passes"
route-g3,5d93680+eco,GDS,18.6,,,0.0,10.1,0,0 (router),54.3,"route-g2's flow on place-g2: 1,302 hold buffers in the ECO, 2.11% in all, SLVT 7.81%; clk_core mean 326.6 ps, skew 60.1 ps at SS"
views-g3,5d93680+eco,hand-off views of route-g3 at both grades,,,,,,,,,"11 of 11 reads pass at each grade; model comparison fails on ten shift arcs (up to 12.2 ps), the model writer's fault on u_axil._2680_"
signoff-g1100,5d93680+eco,GDS and sign-off of route-g3 at 1100 MHz,23.6,,,0.0,9.4,0,0,54.3,"closing run: make signoff from a clean checkout of 5eb4d39 with --record; rebuilt byte for byte; SIGNOFF PASS, 28 passed; 88.90 mW, static drop 1.33%"
signoff-g1062,5d93680+eco,sign-off of route-g3 at 1062.5 MHz,32.1,,,0.0,9.4,0,0,,"same run and build with the specification's limits: SIGNOFF PASS, 28 passed; worst a Gray pointer bound, verdict +33.8 ps; 85.99 mW, static drop 1.28%"
signoff-rel20-g1100,5d93680+eco,release sign-off of route-g3 at 1100 MHz,23.6,,,0.0,9.4,0,0,,"signoff run --release on the build of signoff-g1100: SIGNOFF PASS, 29 passed, record equal; nothing open"
signoff-rel20-g1062,5d93680+eco,release sign-off of route-g3 at 1062.5 MHz,32.1,,,0.0,9.4,0,0,,"signoff run --release on the same build: SIGNOFF PASS, 29 passed, record equal; nothing open"
views-retry,5d93680+eco,shift-mode timing models written again one corner a session,,,,,,,,,"release 2.0 at both grades, release 1.0 and 1.1: the same arcs above the bound to 0.01 ps (10, 10, 4, 5); eg_tready[6] hold traced to g_port[6].u_tx._0341_ (AO32x1, B1 and B2 on one net): model and flat agree with B1 and B2 floated (189.77 ps) or scan_en case lifted (190.88 ps)"
place-s1,5d93680+eco,detailed placement,-27.6,350.4,678.4,-402.4,29.8,,check_placement clean,54.3,"release 2.1: 132 spare groups (2,194 cells, 346 flip-flops, 276.2 um2) fixed before global placement; 55.1% with the spares; worst a checksum sum register; Gray pointer bound -36.5 ps; spare-cell and floorplan checks pass"
route-t1,5d93680+eco,routed and ECO (flow only),15.0,,,0.0,-0.9,,0 (router),54.3,"fabric before its ties were kept from repair (2,326 extra tie cells); verdict nets dont-touch during hold repair: buffers came back each round, flow hold -1.1 ps at SS and -0.9 ps at FF"
try-s1,5d93680+eco,sign-off slack and electrical of a routed trial,21.0,,,0.0,-1.0,0,0 (router),54.3,"hold buffers off vd_* paths within 30 ps, hold repair at the window's top: vd_mask[28] into u_sb.verdict_q[28] -1.0 ps at FF"
try-s2,5d93680+eco,sign-off slack and electrical of a routed trial,25.2,,,0.0,-0.2,0,0 (router),54.3,"short arcs padded on their own inputs: vd_mask[16] into u_sb.state_q[50] -0.2 ps at FF in shift mode"
route-s1,5d93680+eco,GDS,25.7,,,0.0,3.0,0,0 (router),54.3,"try-s2's closure and 8 hold buffers where no other place was found; sign-off slack +26.2/+3.4 ps (try-s3); 16 hold buffers on vd_* paths within 30 ps of the worst; hold buffers 1.87%, SLVT 7.19% (8.31% with spares)"
checks-s1,5d93680+eco,own checks on route-s1,,,,,,,,54.3,"closing run: clk_core mean 329.6 ps, skew 70.3 ps at SS; hold buffers 1.87%, SLVT 7.19% (8.31% with spares), 55.1% with spares; spare-cell check passes on the routed database; views 11 of 11 at each grade; model comparison one shift arc (eg_tready[1], 10.81 ps)"
signoff-s1100,5d93680+eco,GDS and sign-off of route-s1 at 1100 MHz,26.2,,,0.0,3.4,0,0,54.3,"closing run: make signoff from a clean checkout of 42edf48 with --record; route-s1 rebuilt byte for byte; SIGNOFF PASS, 27 passed (lock not yet beside the checkout); 88.39 mW, static drop 1.44%"
signoff-s1062,5d93680+eco,sign-off of route-s1 at 1062.5 MHz,36.5,,,0.0,3.4,0,0,,"same run and build with the specification's limits: SIGNOFF PASS, 28 passed; 85.51 mW, static drop 1.39%"
signoff-rel21-g1100,5d93680+eco,release sign-off of route-s1 at 1100 MHz,26.2,,,0.0,3.4,0,0,,"signoff run --release on the build of signoff-s1100: SIGNOFF PASS, 29 passed, record equal; nothing open"
signoff-rel21-g1062,5d93680+eco,release sign-off of route-s1 at 1062.5 MHz,36.5,,,0.0,3.4,0,0,,"signoff run --release on the same build: SIGNOFF PASS, 29 passed, record equal; nothing open"
eco2-synth,5d93680+eco+eco2,synthesis of ECO 2's patched copy at 1100 MHz,0,,,,,,,,"86,009 cells, 18,954.2 um2; the reference of equivalence only, the layout keeps release 2.1's cells"
eco2-t1,5d93680+eco+eco2,ECO 2 route on route-s1,,,,,,0,3,,"9 spares, 21 nets; 3 M2 end-of-line violations between the AO21's A2 net and its tied B, left after three router calls; dropped"
eco2-t2,5d93680+eco+eco2,ECO 2 route on route-s1,,,,,,0,3,,"AO21 inputs swapped; the same 3 violations; dropped"
eco2-t3,5d93680+eco+eco2,ECO 2 route on route-s1,26.2,,,0.0,3.8,0,0,,"no used cell keeps a tied input; 10 spares, 22 nets, clean route; signoff-r22-try1 (timing and frozen): new arcs' hold at FF 56.8 ps or more, port_buffers failed on axil_wstrb[3:0]"
eco2-r1,5d93680+eco+eco2,ECO 2 route on route-s1 and GDS,26.2,,,0.0,3.4,0,0,54.3,"14 spares with an input buffer on each strobe pin, 27 nets, clean route; signoff-r22-try2 (logic, layout, decks, timing) passed, frozen 0 cells changed, 27 nets rerouted, 88.41 mW; 13 mask layers M1 to M7 and V1 to V6"
signoff-e1100,5d93680+eco+eco2,GDS and sign-off of eco2-r1 at 1100 MHz,26.2,,,0.0,3.4,0,0,54.3,"closing run: make signoff from a clean checkout of 69cf752 with --record; release 2.1 rebuilt and start check passed; eco2-r1 rebuilt byte for byte; SIGNOFF PASS, 29 passed; 0 cells changed, 27 nets rerouted; 88.41 mW (87.92 without the unused spares), static drop 1.44%"
signoff-e1062,5d93680+eco+eco2,sign-off of eco2-r1 at 1062.5 MHz,36.5,,,0.0,3.4,0,0,,"same run and build with the specification's limits: SIGNOFF PASS, 29 passed; 85.52 mW (85.04 without the unused spares), static drop 1.39%"
checks-e1,5d93680+eco+eco2,own checks on eco2-r1,,,,,,,,54.3,"every own check passed but the timing-model comparison (pending tool rows); clk_core mean 335.2 ps, skew 72.0 ps at SS by the layout's own extraction; spare-cell check with the mapping: 14 in use, 11 cells without an unused NAND2, NOR2, buffer or hold buffer in reach"
signoff-rel22-g1100,5d93680+eco+eco2,release sign-off of eco2-r1 at 1100 MHz,26.2,,,0.0,3.4,0,0,,"signoff run --release on the build of signoff-e1100: SIGNOFF PASS, 30 passed, record equal; nothing open"
signoff-rel22-g1062,5d93680+eco+eco2,release sign-off of eco2-r1 at 1062.5 MHz,36.5,,,0.0,3.4,0,0,,"signoff run --release on the same build: SIGNOFF PASS, 30 passed, record equal; nothing open"
synth-v1,5d93680+eco+eco2+eco3,synthesis of release 2.3 at 1100 MHz,,,,,,,,,"first RTL (advance free of the reset): 87,178 cells, 22,537 registers, 19,191.3 um2; 1,169 cells and 237.1 um2 over ECO 2's synthesis, mostly the banks' hold registers and multiplexers"
route-v1,5d93680+eco+eco2+eco3,GDS,26.2,,,0.0,2.9,0,0 (router),55.0,"8.3 minutes from synthesis to GDS; layout tool's timing after its ECO stage; 44 hold buffers on vd_* paths within 30 ps of the worst (27 with no other place)"
signoff-r23-try1,5d93680+eco+eco2+eco3,slack and electrical of route-v1 at 1100 MHz,20.1,,,0.0,7.8,,,,"--only slack,electrical: both pass"
signoff-r23-try2,5d93680+eco+eco2+eco3,every sign-off check of route-v1 at 1100 MHz,20.1,,,0.0,7.8,0,0,55.0,"before the bench patch: 28 passed, record failed (no row yet); 90.58 mW, static drop 1.74% on VDD; mutant 98 of the new logic survived"
signoff-r23-mut,5d93680+eco+eco2+eco3,coverage and mutants with the patched bench at 1100 MHz,,,,,,,,,"mutant 98 caught; survivors 20 and 24 (scoreboard kill logic) and 95 and 106 (fire unit, proved equivalent) as in earlier releases"
closing-v1,5d93680+eco+eco2+eco3,make signoff on route-v1 from a clean checkout of c845c22,20.1,,,0.0,7.8,0,0,55.0,"both sign-offs SIGNOFF PASS (28 each; +30.4 ps at 1062.5 MHz) and every own check; control mutant 109 (ofe_tx beat count) survived at 1062.5 MHz; later the locked all_resets run failed in the simulator at 1062.5 MHz (advance at the reset's first edge), so the RTL changed"
route-v2,5d93680+eco+eco2+eco3,GDS,18.5,,,0.0,4.8,0,0 (router),55.2,"advance gated by the reset's register in each session: 88,114 cells; floorplan utilization 55.2% and divider gate offset -129.0 ps at FF (plan -102) missed; dropped before sign-off ended"
synth-v3,5d93680+eco+eco2+eco3,synthesis of release 2.3 at 1100 MHz,,,,,,,,,"final RTL (the reset's register gates the advance once a port): 87,328 cells, 22,538 registers, 19,199.4 um2"
route-v3,5d93680+eco+eco2+eco3,GDS,18.7,,,0.0,2.5,0,0 (router),55.0,"final layout; 18 hold buffers on vd_* paths within 30 ps of the worst (12 with no other place); clock-tree and floorplan checks pass"
signoff-v1100,5d93680+eco+eco2+eco3,GDS and sign-off of route-v3 at 1100 MHz,10.3,,,0.0,7.0,0,0,55.0,"closing run: make signoff from a clean checkout of 37f0831 with --record; SIGNOFF PASS, 28 passed; 90.97 mW, leakage 1.462 mW, static drop 1.35% on VDD; coverage 98.2/96.7%; mutants 28/30, 18/20"
signoff-v1062,5d93680+eco+eco2+eco3,sign-off of route-v3 at 1062.5 MHz,20.6,,,0.0,7.0,0,0,,"same run and build with the specification's limits: SIGNOFF PASS, 28 passed; 88.00 mW, static drop 1.31% on VDD; mutants 30/30, 18/20 (mutant 109 caught)"
checks-v3,5d93680+eco+eco2+eco3,own checks on route-v3,,,,,,,,55.0,"every own check passed but the model comparison (tool rows) and the proofs' miter, which lacked the reset register (fixed in 519ba08, passed on a clean checkout); clk_core mean 335.4 ps, skew 57.3 ps at SS; hold buffers 2.48%, SLVT 8.17%"
synth-v4,536fe7e+eco+eco2+eco3+eco4,synthesis,,,,,,,,,"release 2.4's first RTL, fire units with their own reset registers; 87,535 cells, 19,214.8 um2; utilization 55.02% at the floorplan, over 54 +- 1"
route-v4,536fe7e+eco+eco2+eco3+eco4,GDS and sign-off slack at 1100 MHz,24.8,,,0.0,-1.3,0,0 (router),55.0,"release 2.1's settings; hold at FF fails on vd_mask[13] into u_sb.state_q[40] (-1.3 ps in shift); flow read +3.6 ps"
route-v5,536fe7e+eco+eco2+eco3+eco4,GDS and sign-off slack at both grades,25.5,,,0.0,-0.9,0,0 (router),55.0,"ECO floor 7 ps; hold at FF fails on vd_mask[16] into u_sb.verdict_q[16]; sign-off's input reference 3.1 ps earlier and capture 3.2 ps later than the flow's"
route-v6,536fe7e+eco+eco2+eco3+eco4,hold stage,,,,,,0,0 (router),55.0,"hold stage with the fast corner alone at a 4 ps floor read +6.2 ps and added nothing; same layout as route-v5"
route-v7,536fe7e+eco+eco2+eco3+eco4,GDS and sign-off slack at both grades,25.5,,,0.0,3.2,0,0 (router),55.0,"hold stage at a 10 ps floor, 12 buffers; slack passes; its closing run (7923b7a) failed the floorplan check on utilization and the design check on the bench's inside reads; stopped"
synth-v5,dfea478,synthesis,,,,,,,,55.0,"fire units take the bank's reset registers; 87,437 cells, 22,544 registers, 19,200.9 um2; 54.98% at the floorplan"
route-v8,dfea478,GDS,0.2,,,0.0,9.3,0,0 (router),55.0,"release 2.4's layout before the clock ECO of route-v9; hold stage added 136 buffers (fast corner alone read -4.8 ps before); 67 hold buffers on vd_* paths within 30 ps of the worst (64 pads)"
signoff-w1100,10bb0ad,GDS and sign-off of route-v8 at 1100 MHz,0.2,,,0.0,9.3,0,0,55.0,"closing run: make signoff from a clean checkout of 10bb0ad with --record; SIGNOFF PASS, 27 passed; 89.06 mW, leakage 1.445 mW, static drop 1.64%; coverage 98.2/96.8%; mutants 28/30, 18/20"
signoff-w1062,10bb0ad,sign-off of route-v8 at 1062.5 MHz,10.5,,,0.0,9.3,0,0,,"same run and build: SIGNOFF PASS, 27 passed; 86.15 mW, static drop 1.58%; mutants 30/30, 18/20"
checks-v8,10bb0ad,own checks on route-v8,,,,,,,,55.0,"every own check passed but the model comparison (two arcs, tool rows) and the clock-tree check's divider gate at FF (-127.4 ps against -102 +- 25); clk_core mean 333.4 ps, skew 70.9 ps at SS; hold buffers 2.08%, SLVT 7.49%"
schedule-trials,459bbd7,clock-tree check on route-v8 with edits,,,,,,,,,"delay ahead of the divider gate and the last clk_cfg root pad out, new nets without parasitics: BUFx2 LVT -171.9/-116.1 ps, BUFx4 LVT -167.7/-113.1, BUFx2 LVT+SLVT -157.7/-107.6, BUFx4+BUFx2 RVT -141.6 (outside at SS); BUFx4 chosen"
route-v9,ceec817,GDS,2.3,,,0.0,9.3,0,0 (router),55.0,"route-v8 with the clock ECO stage: divider gate -168.0 ps at SS, -113.1 ps at FF; 8 nets rerouted; AO32 on the worst vd_* path RVT to LVT; verdict window 114 hold buffers (108 pads), route-v8 120 by the same count"
signoff-x1100,ceec817,GDS and sign-off of route-v9 at 1100 MHz,2.3,,,0.0,9.3,0,0,55.0,"closing run: make signoff from a clean checkout of ceec817 with --record; SIGNOFF PASS, 27 passed; 89.06 mW, leakage 1.445 mW, static drop 1.64%; coverage 98.2/96.8%; mutants 28/30, 18/20"
signoff-x1062,ceec817,sign-off of route-v9 at 1062.5 MHz,12.6,,,0.0,9.3,0,0,,"same run and build: SIGNOFF PASS, 27 passed; 86.15 mW, static drop 1.58%; mutants 30/30, 18/20"
checks-v9,ceec817,own checks on route-v9,,,,,,,,55.0,"every own check passed but the model comparison (two arcs, tool rows, traced to two OA33 gates); divider gate -168.0/-113.1 ps; clk_core mean 333.4 ps, skew 70.9 ps at SS; hold buffers 2.08%, SLVT 7.49%"
