run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct
place-01,2026-12-24,uncommitted,place,0.0,0.0,-74.3,0.10,-,20988,56
place-02,2026-12-25,uncommitted,place,-125.5,-26078,-68.0,0.10,-,21045,57
place-03,2026-12-25,uncommitted,place,-0.2,-0.2,-79.9,0.10,-,21056,57
place-04,2026-12-25,uncommitted,place,-0.1,-0.1,-79.2,0.10,-,21048,57
place-05,2026-12-25,uncommitted,place,-7.9,-24.3,-78.7,0.10,-,21048,57
place-06,2026-12-25,uncommitted,place,0.0,0.0,-79.2,0.10,-,20386,57
place-07,2026-12-25,uncommitted,place,0.0,0.0,-79.2,0.10,-,20386,57
place-08,2026-12-25,f5c5fbb,place,0.0,0.0,-79.2,0.10,-,20386,57
cts-trial-01,2026-12-25,f5c5fbb,trial clock tree,-,-,-,-,-,-,-
cts-01,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-02,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-03,2026-12-25,25ec42c,clock tree (estimates),-,-,-,-,-,-,-
groute-01,2026-12-25,25ec42c,global route (stopped at GRT-0229),-81.3,-16522.8,-,0,-,-,-
groute-02,2026-12-25,25ec42c,global route and repair,-29.1,-105.8,2.8,0,-,21662,61
route-01,2026-12-25,9e510de to 8c8d0a8,signoff (routed and ECO),6.6,0.0,-81.0,0,0,21641,61.1
eco-02,2026-12-25,0097a9b,signoff slack and electrical (ECO on route-01's routed database),6.6,0.0,-81.0,0,-,21641,61.1
ir-01,2026-12-25,8c8d0a8 database,IR estimate on route-01's final database,-,-,-,-,-,-,-
ir-02,2026-12-25,1c6f998,global route and repair (new power grid),-72.4,-667.0,-16.5,0,-,21595,61
hold-01,2026-12-25,uncommitted,global route and repair,-23.6,-98.8,-3.9,0,-,21697,61
hold-02,2026-12-25,uncommitted,stopped in global routing,-,-,-,-,-,-,-
hold-03,2026-12-25,86dfa39,global route and repair,-24.8,-113.9,-4.9,0,-,21728,61
cts-04,2026-12-25,1b20494,clock tree (estimates),-,-,-,-,-,-,-
cts-05,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-06,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-07,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-08,2026-12-25,16edf33,clock tree (estimates),-,-,-,-,-,-,-
cts-09,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-10,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-11,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-12,2026-12-25,e67fe8f,clock tree (estimates),-,-,-,-,-,-,-
cts-13,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-14,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-15,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-16,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-17,2026-12-25,70bc808,clock tree (estimates),-,-,-,-,-,-,-
cts-18,2026-12-25,7c29efa,clock tree (estimates),-,-,-,-,-,-,-
cts-19,2026-12-25,70bc808,clock tree and repair,-2.6,-3.5,6.0,-,-,21306,60
cts-20,2026-12-25,uncommitted,clock tree (estimates; check stopped),-,-,-,-,-,-,-
cts-21,2026-12-25,uncommitted,clock tree (estimates),-,-,-,-,-,-,-
cts-22,2026-12-25,7c29efa,global route and repair (clock check on its SPEF),-41.5,-420.1,-6.2,0,-,21366,60
route-02,2026-12-25,ef97f49,signoff (full pass without a resume),8.4,0.0,-20.6,0,0,21465,61
release-1.0,2026-12-25,26e4d09 (database of ef97f49),signoff --release on route-02's database,8.4,0.0,-20.6,0,0,21465,61
groute-t1,2026-12-25,uncommitted,global route and repair from route-02's placement (hclk delay line),-23.2,-61.0,4.0,0,-,21413,60
groute-t2,2026-12-25,612a46d,global route and repair (and sign-off's M5-M7 capacitance; 20 ps setup margin),-9.5,-9.5,4.0,0,-,21442,61
route-03,2026-12-25,612a46d,final database from route-02's placement; signoff --only slack electrical clocks corners parasitics,11.3,0.0,-11.4,0,-,21442,61
route-04,2026-12-25,04c17e1,final database from route-02's placement; full signoff --record (SIGNOFF PASS),12.7,0.0,4.7,0,0,21666,61
route-05,2026-12-25,e406026,make signoff from a clean clone without a resume; signoff run (SIGNOFF PASS) and project checks pass,9.4,0.0,4.8,0,0,21666,61
mutants-01,2026-12-25,e406026,signoff --only bench coverage mutants; survivors 100 and 106 run in lockstep and proved at the injector under input assumptions,-,-,-,-,-,-,-
record-05,2026-12-26,e406026,signoff --record on route-05 database (SIGNOFF PASS); runs/signoff.csv renewed,9.4,0.0,4.8,0,0,21666,61
hold-eco-01,2026-12-26,47b06f7,hold ECO trial on route-05 database: 145 delay cells and incremental routing; signoff on the ECO configuration passed all but frozen (unused exceptions) and record (no rows),9.9,0.0,11.0,0,0,21674,61
record-eco-01,2026-12-26,d4f66b5,signoff --record on the ECO configuration over the hold-eco-01 database (SIGNOFF PASS); rows for rangeley_eia_eco added to runs/signoff.csv,9.9,0.0,11.0,0,0,21674,61
route-06,2026-12-26,215e791,make signoff from a clean clone: release 2.0 database rebuilt and signed off (SIGNOFF PASS),11.5,0.0,5.4,0,0,21666,61
route-06-eco,2026-12-26,9fc2e5c,hold ECO on the route-06 release database after two stops of its script: 146 delay cells and 307 nets rerouted; views-check fails,10.8,0.0,10.7,0,0,21674,61
release-2.1,2026-12-26,9fc2e5c,signoff --release on the ECO configuration over route-06's ECO database (SIGNOFF PASS),10.8,0.0,10.7,0,0,21674,61
views-check-02,2026-12-26,432563f,Liberty views with the block's derates and early views read back on route-06's ECO database: 144 group checks within 3 ps (largest 1.9 ps),10.8,0.0,10.7,0,0,21674,61
route-07,2026-12-26,432563f,one make signoff from a clean clone: release 2.0 database rebuilt and signed off (SIGNOFF PASS),7.8,0.0,5.3,0,0,21666,61
route-07-eco,2026-12-26,432563f,hold ECO in the same make signoff: 142 delay cells and 300 nets rerouted; ECO configuration SIGNOFF PASS; every project check passes,7.5,0.0,10.7,0,0,21674,61
release-2.1,2026-12-26,432563f,signoff --release on the ECO configuration over route-07's ECO database (SIGNOFF PASS); replaces the route-06 record,7.5,0.0,10.7,0,0,21674,61
spares-01,2026-12-26,ea98999,spares ECO on route-07's hold ECO database: 117 spare groups (1287 cells) and 12 delay cells; 1551 nets rerouted; spares configuration SIGNOFF PASS; every project check passes,7.8,0.0,11.6,0,0,21833,62
release-2.2,2026-12-26,ea98999,signoff --release on the spares configuration over spares-01's database (SIGNOFF PASS),7.8,0.0,11.6,0,0,21833,62
route-08,2026-12-27,a6bae4d,make signoff from a clean checkout: release 2.0 rebuilt (SIGNOFF PASS); hold ECO 147 delay cells (SIGNOFF PASS); spares ECO 117 groups (1287 cells) and 13 delay cells; 1565 nets rerouted; spares configuration SIGNOFF PASS; every project check passes,13.0,0.0,11.8,0,0,21833,62
release-2.2,2026-12-27,a6bae4d,signoff --release on the spares configuration over route-08's database (SIGNOFF PASS); replaces the spares-01 record,13.0,0.0,11.8,0,0,21833,62
route-09,2026-12-27,a5b4105,flow with mirror_cells from a clean checkout (identical to a second clean run up to the global route); hold ECO 142 delay cells; spares ECO 117 groups and 17 delay cells; no sign-off; change lists and base-layer record of release 2.2,9.2,0.0,11.8,0,0,-,-
revision-01,2026-12-27,1e66a87,metal revision 1 ECO: on route-08 spares database equiv and routing PASS (only M1-M4 and V1-V3 changed); on route-09 spares database 47 nets routed held; signoff run on rangeley_eia_rev1 --record SIGNOFF PASS (29 passed); revision-check PASS,9.2,0.0,11.8,0,0,-,-
route-10,2026-12-27,baa89d9 b23d20b 595f41f 8fd3f40,make signoff from a clean checkout with replayed lists and held ECO routing: flow identical to route-09 through final.odb; base layers equal to the record; stopped at the revision (DRT-0155; fixed); remaining stages by their targets; SIGNOFF PASS on release (28) eco (29) spares (29) rev1 (29) and make release on rev1 (30),8.2,0.0,10.6,0,0,-,-
route-11,2026-12-27,962628f,release 2.3: one make signoff from a clean checkout in 3 h 16 min (exit 0): every database equal to route-10's; base layers equal to the record; SIGNOFF PASS on release (28) eco (29) spares (29) rev1 (29); project checks passed on the revision database; make release on rev1 SIGNOFF PASS (30); masks M1-M4 V1-V3,8.2,0.0,10.6,0,0,-,-
route-12,2026-12-28,cd2ab3f 58dccef,release 3.0 first build (SRAM clock gates; lists timed): stage by stage to the release database and the hold ECO (55 cells); clock estimates after the tree skew 62.9 ps insertion 333.9 ps PHY match 3.8 ps SLVT 14.8%; 0 overflow; 0 router violations; signoff on the release database passed 13 checks incl. slack (54 of 54) before the session ended; power not yet read,8.5,0.0,2.1,0,0,21744,61
route-13,2026-12-29,042d5d6 98de146 f2ef418,release 3.0 with the aligner mend: rebuilt from synthesis stage by stage (lists timed then recorded by make lists-record); 0 overflow; 0 router violations; 0 flavour swaps; hold ECO 54 cells; spares 110 groups + 1 hold cell; revision ECO mended twice (a4 buffer; a3 on M6); SIGNOFF PASS on release (28) eco (29) spares (29) rev1 (29); power 91.5 mW (2.3: 161.2); base layers equal to the new record; project checks passed; make release not run,8.1,0.0,12.0,0,0,21701,61
release-3.0,2026-12-29,a9c4282 (databases of route-13),signoff --release on the revision configuration over route-13's revision database (SIGNOFF PASS 30; record 17 of 17 equal); nine more DRC draws passed (240 of 400 windows),8.1,0.0,12.0,0,0,21701,61
