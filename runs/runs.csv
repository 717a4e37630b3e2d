run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
001,tc_bank,detailed placement,-2.32,-10.78,-9.79,,,8095.9,20233,001-bank-first-placement.rst
002,tc_tag,synthesis,,,,,,11589.4,72201,002-tag-first-synthesis.rst
003,tc_bank,detailed placement,-23.72,-11204.6,-10.59,,,8182.1,20809,003-bank-port-budgets.rst
004,tc_tag,detailed placement,-12.12,-1905.2,-7.24,,,10249.9,52438,004-tag-placement.rst
005,tc_bank,floorplan check on a perturbed copy,,,,,,,,005-floorplan-check-on-a-bad-copy.rst
006,mardan_tc,detailed placement,-415.21,-1008570,0.87,,,86051.8,43282,006-top-first-placement.rst
007,tc_tag,global placement (ci variant),,,,,,10266.0,53131,007-ci-tag-global-placement.rst
008,mardan_tc,detailed placement,-407.63,-1108710,0.86,,,88442.4,43391,008-top-second-placement.rst
009,mardan_tc,detailed placement,-324.1,-82179,,,,88702,44891,009-top-local-resets.rst
010,tc_bank,detailed placement,-19.99,-6114.6,,,,,17772,010-bank-current-rtl.rst
011,tc_tag,detailed placement,-1.74,-1.74,,,,,51153,011-tag-current-rtl.rst
012,all levels,mutants (CI),,,,,,,,012-mutants-first-draw.rst
013,mardan_tc,detailed placement,-63.3,-107,,,,88762,45487,013-top-fill-schedule.rst
014,mardan_tc,detailed placement,-18.1,-48.2,,,,88775,,014-top-edge-gates.rst
015,tc_bank and tc_tag,clock tree,-54.9,-8919,,0,,,,015-first-clock-trees.rst
016,all levels,mutants,,,,,,,,016-mutant-tests.rst
017,tc_bank,GDS and whole signoff,-34.8,-881,0.8,0,0,15480,19153,017-bank-first-signoff.rst
018,tc_bank (closed) and tc_tag,ECO; tag detailed route stopped,-26.8,-827,8.5,0,0,,,018-bank-eco-and-tag-route.rst
019,mardan_tc,clock tree (stopped in global route),-388.2,-256114,,,,,,019-top-clock-tree.rst
020,mardan_tc,clock tree trials and global route probe,-298.7,,,293828,,,,020-top-tree-and-channels.rst
021,tc_bank (closed),third ECO and whole signoff,6.8,0,7.1,0,0,15480,19282,021-bank-third-eco.rst
022,mardan_tc,clock tree; global route stopped in overflow,-73.3,-37465,-279.5,253642,,,,022-top-route-attempt.rst
023,mardan_tc,global route (M7 open over partitions); stopped at write_guides,,,,68689,,,,023-top-global-route.rst
024,tc_tag,global route; detailed route stopped (router violations in drc),-5.8,,,0,3851,11057,,024-tag-route.rst
025,tc_tag,GDS and whole signoff (FAIL: slack ir electrical record),-25.42,-732.46,-6.7,0,0,11005,,025-rebuild-tag-corridors.rst
025,tc_bank,ECO (closed) and whole signoff (FAIL: clocks electrical; slack open),-11.7,-501.66,8.9,0,0,7817,,025-rebuild-tag-corridors.rst
025,mardan_tc,global route trials on early views,,,,8550,,,33998,025-rebuild-tag-corridors.rst
026,tc_bank,ECO (closed) and whole signoff (FAIL: record; slack clocks electrical open),-11.7,-501.66,8.9,0,0,7817,,026-top-waypoints.rst
026,mardan_tc,clock tree (setup only) and global route (30 iterations; flow's stage stopped at GRT-0116),-1306.58,-2306790.75,-871.35,822,,,42350,026-top-waypoints.rst
026,mardan_tc,detailed route (4 passes) and GDS; sign-off run (FAIL: slack electrical structure crossings grid; not ended),-998.23,-970300,-618.04,822,1194,,42350,026-top-waypoints.rst
027,tc_bank,ECO (closed; leaf split; buffer twins; 8% slew margin) and whole signoff (PASS),0.47,0,8.85,0,0,7829.9,17843,027-bank-pass-top-signoff.rst
027,tc_tag,ECO (1688 nets changed; stopped in the detailed route's second pass at 5652 violations),,,,,5652,,,027-bank-pass-top-signoff.rst
027,mardan_tc,whole signoff on run 026's layout (FAIL: slack electrical clocks ir routing drc lvs levels record),-998.23,-970300,-627.0,822,1208,,42350,027-bank-pass-top-signoff.rst
027,mardan_tc,clock tree (gate balance) and global route (30 iterations; clocks on M5 to M7; repair stopped),-1774.70,-2121405.00,-746.06,920,,,,027-bank-pass-top-signoff.rst
027,mardan_tc,global route trial (3 iterations) and setup repair on its parasitics,-24.36,,-357.00,9276,,,,027-bank-pass-top-signoff.rst
027,mardan_tc,rebuilt grid (halo 0.54 um); placement; tree; global route (10 iterations) and repair of slew and setup,-625.36,-589840.94,-637.58,2635,,,41261,027-bank-pass-top-signoff.rst
027,tc_tag,second ECO (pin geometry; hold margin 3 ps; 322 nets); stopped in the detailed route's third pass at 1976 violations,,,,,1976,,,027-bank-pass-top-signoff.rst
028,tc_tag,routed-level ECO (FIFO-macro grid; 311 nets routed again) to GDS; sign-off setup and hold,-20.37,-257.46,5.12,,0,7365.4,57660,028-tag-fifo-grid-eco.rst
028,mardan_tc,global route trial on run 027's tree (clocks on M5 to M7; 10 iterations; no repair),-1050.58,-1459753.50,,2783,,,,028-tag-fifo-grid-eco.rst
029,tc_bank,rebuild on a new machine: layout (4 threads) and ECO (6 threads); whole signoff (PASS; every figure as in run 027),0.47,0,8.85,0,0,7829.9,17843,029-rebuild-eco-twins-top-routes.rst
029,tc_tag,rebuild on a new machine to GDS (8 threads; the figures of run 025),-25.42,-732.46,,0,0,,,029-rebuild-eco-twins-top-routes.rst
029,tc_tag,ECO with twins read as the step went (11 twins; 771 nets routed again; flow final report),-39.70,-837.03,-1.16,,0,,,029-rebuild-eco-twins-top-routes.rst
029,mardan_tc,global route on early views: scan-enable tree (before repair; repair not run),-827.95,-800054.00,,2643,,,,029-rebuild-eco-twins-top-routes.rst
029,mardan_tc,global route on early views: tag crossings; bank 2 bundle over 60 um; M4-M7 adjustment 0.10 (after repair),-268.13,-5217.04,-541.05,1465,,,,029-rebuild-eco-twins-top-routes.rst
029,mardan_tc,global route on early views: bank 2 bundle over 96 um (after repair); detailed route stopped at an 18 GB cap,-147.14,-30149.14,-452.08,762,,,,029-rebuild-eco-twins-top-routes.rst
029,mardan_tc,global route on early views: M7 kept whole (after repair),-147.81,-3127.39,-412.98,359,,,,029-rebuild-eco-twins-top-routes.rst
029,tc_tag,ECO with twins from slacks read first (17 twins; 900 nets routed again) to GDS; whole signoff (OPEN: slack electrical),-26.17,-271.90,1.83,,0,7373.5,57770,029-rebuild-eco-twins-top-routes.rst
029,mardan_tc,global route on the final views of run 029 (commit cdfaeb9; after repair; hold not repaired),-184.65,-327.87,-391.53,1088,,,,029-rebuild-eco-twins-top-routes.rst
030,mardan_tc,detailed route of run 029's final-view global route (3 passes; 8 threads) to GDS; signoff --only placement grid parasitics timing ir routing layout (no verdict),-131.7,,-177.5,1088,2156,,,030-top-corner-clock-root-tag-twins.rst
030,tc_tag,ECO with twins within 5 ps (40 twins; 1218 nets routed again) to GDS; whole signoff (OPEN: slack electrical),-32.0,,,,0,,,030-top-corner-clock-root-tag-twins.rst
030,mardan_tc,se variant: soft blockage at the south margin's east end; register-tree rebalance; global route (10 iterations) and repair (hold not repaired); detailed route cut off in its second pass,-84.24,-178.36,-413.7,262,,,,030-top-corner-clock-root-tag-twins.rst
030,tc_tag,ECO with twins within 30 ps (120 twins; 2148 nets); cut off in the detailed route's third pass at 2259 violations,,,,,2259,,,030-top-corner-clock-root-tag-twins.rst
031,tc_bank,rebuild on a new machine: layout (4 threads) and ECO (6 threads); whole signoff (PASS; every figure as in runs 027 and 029),0.47,0,8.85,0,0,7829.9,17843,031-rebuild-late-leaves.rst
031,tc_tag,rebuild on a new machine to GDS (8 threads; the figures of runs 025 and 029),-25.42,-732.46,,0,0,,,031-rebuild-late-leaves.rst
031,mardan_tc,late leaves' branch; global route (10 iterations) and repair on the bank's routed views and the tag's early views (hold not repaired); detailed route stopped by the out-of-memory killer in its first pass at 7932 violations,-54.78,-371.40,-303.15,823,,,,031-rebuild-late-leaves.rst
032,tc_tag,ECO with twins within 30 ps (120 twins; 2148 nets; detailed route clean after its sixth pass); whole signoff (OPEN: setup and slew),-45.13,-1338.0,3.56,,0,,,032-tag-crossings-scan-order-held-select.rst
032,mardan_tc,nets across the tag routed round it; global route (10 iterations) and repair (hold not repaired); detailed route of ten passes; whole signoff on the tag's views of run 032,-105.16,-123.74,-310.44,369,119,,,032-tag-crossings-scan-order-held-select.rst
033,tc_tag,one-hot held-entry select to GDS (8 threads; detailed route clean); whole signoff of the flow's layout before any ECO (FAIL: ir without the FIFO grid; setup and slew open),-34.19,-481.09,-0.50,,0,7282.3,50285,033-top-grid-clock-rebalance-port-hold.rst
033,mardan_tc,new grid above M6; pin strips; clock rebalance stage; global route (10 iterations) and repair; hold stage with port delay chains (5063 buffers); detailed route of ten passes (9 threads); on the tag's views of run 032,-102.43,-7837.19,-262.59,360,104,,,033-top-grid-clock-rebalance-port-hold.rst
034,tc_bank,rebuild on a new machine on the fixed outline: layout (4 threads) and ECO (5 threads); whole signoff (PASS; every figure as in runs 027 to 031),0.47,0,8.85,0,0,7829.9,17843,034-frozen-outlines-handoff-invalidate.rst
034,mardan_tc,fixed outline; global route (10 iterations) and repair and hold stage (4256 port buffers) on the tag's early views; path report func (setup SS and hold FF),-450.61,-73973.16,-251.07,0,,,,034-frozen-outlines-handoff-invalidate.rst
034,tc_tag,fixed outline to GDS (10 threads; detailed route clean); whole signoff of the flow's layout before any ECO (OPEN: slack electrical ir); ECO stopped by the out-of-memory killer,-40.71,-732.63,-2.76,0,0,7279.9,50285,034-frozen-outlines-handoff-invalidate.rst
035,tc_tag,ECO on run 034's layout stopped twice in its detailed route (DRT-1231 on untouched nets: a scan enable; then with the nets beside new or moved cells routed again a register D pin),,,,,,,,035-tag-eco-neighbours-top-route.rst
035,mardan_tc,final RTL to GDS on the tag's views of its flow layout (12 threads; ten route passes); signoff --only slack clocks electrical (setup func SS and hold FF),-243.06,-89830,-130.92,535,310,,,035-tag-eco-neighbours-top-route.rst
036,tc_tag,ECO routed whole again from its checkpoint (14 threads; 7 passes to no violation); whole signoff (FAIL: clocks; OPEN: slack electrical),-21.57,-427.8,5.00,0,0,7288.4,50285,036-tag-eco-routed-whole-top-signoff.rst
036,tc_tag,further ECO round (closed2; unchanged cells locked; 126 nets changed) stopped in its first route pass (DRT-1231 on an untouched scan enable),,,,,,,,036-tag-eco-routed-whole-top-signoff.rst
036,mardan_tc,run 035's layout with the tag's ECO views; whole signoff (FAIL: drc record; OPEN: routing lvs slack clocks electrical levels),-243.06,-89820,-130.92,535,310,7500.6,34018,036-tag-eco-routed-whole-top-signoff.rst
037,tc_bank,rebuild on a new machine: layout (4 threads) and ECO (4 threads); whole signoff with the metal-gap deck (PASS; every figure as in runs 027 to 036),0.47,0,8.85,0,0,7829.9,17843,037-top-slot-metal-gaps.rst
037,mardan_tc,slot without rows; global route and repair (flow's figures at SS) on the bank's ECO views and the tag's early views,-119.36,-11596.79,,0,,,,037-top-slot-metal-gaps.rst
037,mardan_tc,hold stage and register hold repair (hold by the repair's table); detailed route to its end (12 threads); signoff --only routing (1 violation),-179.12,-112181.12,-15.96,0,1,,,037-top-slot-metal-gaps.rst
038,mardan_tc,route ECO of run 037's one violation against bank 1 (8 threads; stopped after 21 passes at 3 violations; not used),,,,,3,,,038-top-edge-bars-tag-route.rst
038,tc_tag,route from the clock-tree database of run 037 to GDS (10 threads; 7 passes to no violation); flow's final report; no ECO and no signoff,-40.71,-732.63,,0,0,,,038-top-edge-bars-tag-route.rst
038,mardan_tc,edge: M5 bars beside the partitions' east and west edges; global route and repair (flow's figures at SS) from run 037's rebalance database,-177.18,-99914.50,,0,,,,038-top-edge-bars-tag-route.rst
038,mardan_tc,edge: hold stage and register hold repair (hold by the repair's table); detailed route to its end (12 threads); signoff --only routing (2 violations); --only drc --seed 1 and --only lvs pass,-171.58,-89897.98,-15.94,0,2,,,038-top-edge-bars-tag-route.rst
038,mardan_tc,edge2: bars on M5 and M6; global route and repair (flow's figures at SS); not routed in detail,-194.06,-76654.27,,0,,,,038-top-edge-bars-tag-route.rst
