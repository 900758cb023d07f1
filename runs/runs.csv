run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_note
pxb_source-queue-depth,pxb_source,synth,5,,,,,7677,"QUEUE_DEPTH 6: 32281 cells, slack by synthesis's estimate, area with register files"
pxb_source-queue-depth,pxb_source,synth,1,,,,,8137,"QUEUE_DEPTH 7: 34288 cells, chosen"
pxb_source-first-place,pxb_source,place,45.1,0,19.3,,,8958,"depth 6, core 158.76 x 88.56, worst slack at SS with ideal clocks"
pxb_source-first-place,pxb_source,place,6.4,0,8.4,,,,"depth 6, sign-off reading of timing"
pxb_source-first-place,pxb_source,place,16.3,0,9.5,,,9649,"depth 7, core 148.39 x 83.16, sign-off reading"
merida_pxb-grid-drop,merida_pxb,floorplan,,,,,,,"die 509.3 x 254.1, first grid: drop 1.29% VDD, 1.19% VSS at the virus estimate"
merida_pxb-grid-drop,merida_pxb,floorplan,,,,,,,"die 509.3 x 254.1, M8 pairs every 5.28 um: 0.93% VDD, 0.96% VSS"
merida_pxb-grid-drop,merida_pxb,floorplan,,,,,,,"die 480.8 x 244.6, rows touching the partitions cut: 0.58% VDD, 0.64% VSS"
merida_pxb-first-place,merida_pxb,place,-715.7,,,,,,"fences for the spine stages, port buffers pushed to the strips"
merida_pxb-first-place,merida_pxb,grt,,,,3205,,,"held registers, column registers at the clock pin by mistake"
merida_pxb-first-place,merida_pxb,grt,78.2,0,52.7,32,,87559,"estimated die 509.3 x 254.1, provisional partition view without arcs"
merida_pxb-first-place,merida_pxb,grt,-54.2,-471.8,30.7,69,,78212,"die 480.8 x 244.6 from the partition's placed outline, view without arcs"
merida_pxb-clock-tree,merida_pxb,cts,,,,,,,"provisional partition view (2.7 pF clock pin): top registers at 1720 to 1786 ps, 5106 hold buffers"
merida_pxb-clock-tree,merida_pxb,cts,-258.2,,-13.9,,,,"views from the partition's first tree: skew over both levels 216 ps, 4198 hold buffers"
merida_pxb-clock-tree,merida_pxb,groute,-170.8,-70701.9,4.1,159,,,"views from the partition's second tree: skew over both levels 61 ps early, 33 ps late"
merida_pxb-route,merida_pxb,route,,,,1317,1289,,"link pins in half the west edge; detailed route stopped at iteration 4"
merida_pxb-route,merida_pxb,route,,,,246,850,,"pins off their M4 and M6 tracks: RightWayOnGridOnly"
merida_pxb-route,merida_pxb,final,-86.9,-7570,-2.5,164,0,,"sign-off reading, views from the partition's clock tree stage"
merida_pxb-route,merida_pxb,final,-35.5,-8283,-17.4,147,0,,"sign-off reading, partition's routed views"
merida_pxb-route,merida_pxb,final,-53.8,-6669,-4.7,120,0,79540,"sign-off reading, serpentine chains, credit registers at their pins; misses only at the geometry ports"
pxb_source-route,pxb_source,route,,,,0,879,,"depth 6, kit abstract of the 128x64 register file: M4 end-to-end spacing at its pins"
pxb_source-route,pxb_source,final,56.0,0,9.2,0,0,10208,"depth 6, run-time abstract, chains stitched by location: 11150 hold buffers, sign-off reading"
pxb_source-route,pxb_source,final,54.7,0,10.7,0,0,10374,"depth 7, chains restitched along the clock tree: 5520 hold buffers; drop 1.11% at the tag register files"
pxb_source-route,pxb_source,final,67.7,0,9.0,0,0,10293,"depth 7, M5 straps every 0.54 um over the register files, their clock buffers 5 um out: 4232 hold buffers; drop 0.50% at a clock buffer beside a vertex register file"
merida_pxb-geometry-pins,merida_pxb,final,-2.2,-9.6,-4.5,,0,,"layout tool's reading, routed repair with 3 ps hold margin"
merida_pxb-geometry-pins,merida_pxb,final,-1.2,-9.0,-4.5,,0,,"layout tool's reading, 5 ps setup and 6 ps hold margin"
merida_pxb-geometry-pins,merida_pxb,final,2.0,0,-3.3,,0,,"OpenSTA's reading, delay cells chosen on the layout tool's slack"
merida_pxb-geometry-pins,merida_pxb,final,12.1,0,4.2,,0,,"OpenSTA's reading, delay cells chosen on OpenSTA's slack (861)"
pxb_source-supply-drop,pxb_source,final,73.5,0,11.0,0,0,10487,"sign-off, row-end M5 straps: drop 0.394% VDD, 0.384% VSS"
pxb_source-supply-drop,pxb_source,final,63.5,0,11.9,0,0,,"sign-off, register file clock buffers on VDD straps: drop 0.306% VDD, 0.324% VSS"
pxb_source-supply-drop,pxb_source,final,62.1,0,11.7,0,0,,"sign-off, M6 pair over the top rows: drop 0.280% VDD, 0.274% VSS"
merida_pxb-geometry-pins,merida_pxb,final,10.6,0,2.8,,0,,"sign-off, first whole run: V6 spacing markers in the grid's stacks (37902), crossings unlisted"
merida_pxb-drop-pin-pieces,merida_pxb,final,,,,,,,"sign-off drop check, partition pins as 280 pieces a rail: 1.12% VDD, 1.24% VSS (5.80% and 6.06% as 20 straps)"
pxb_source-signoff,pxb_source,final,62.1,0,11.7,,0,8381,"whole sign-off by make signoff from a clean clone on a new machine: SIGNOFF PASS, 27 passed"
merida_pxb-signoff,merida_pxb,final,3.7,0,2.3,,0,4063,"whole sign-off by make signoff from a clean clone on a new machine: SIGNOFF OPEN, 28 passed, ir open (5.80% VDD, 6.06% VSS, tool: row)"
merida_pxb-outline,merida_pxb,groute,-40.8,-2923.4,-11.7,79,,,"244.62 um tall die repeated on the pieces abstract (cts -50.8 ps)"
merida_pxb-outline,merida_pxb,groute,-94.6,-22823.2,,183,,,"2:1 die, height from the spine (55.6 um), M7 pairs off the routing grid (cts -56.7 ps)"
merida_pxb-outline,merida_pxb,groute,-101.9,-24140.2,,622,,,"2:1 die, height from the edge strips (spine 59.4 um), M7 pairs off the grid (cts -61.5 ps)"
merida_pxb-outline,merida_pxb,groute,-63.6,-9764.5,-18.3,160,,,"2:1 die, spine 59.4 um, M7 pairs on the grid (cts -44.9 ps); chosen"
merida_pxb-outline,merida_pxb,final,3.4,0,0.3,,,,"as above, flow's final report"
merida_pxb-outline,merida_pxb,groute,-93.8,-12231.6,-20.1,9,,,"as above with 11 spine pairs (cts -44.5 ps)"
merida_pxb-outline,merida_pxb,final,5.0,0,4.2,,,,"as above with 11 spine pairs, flow's final report"
pxb_source-abstract,merida_pxb,groute,-40.6,-1580.7,-11.3,1,,,"top on the partition's views from plain timing (cts -5.3 ps)"
pxb_source-abstract,merida_pxb,final,36.7,0,6.0,,,,"top on the views from plain timing, flow's final report; the release layout"
merida_pxb-spine-pairs,merida_pxb,final,41.5,0,6.0,,,,"no spine pairs (spine_strap_ratio 1000): sign-off drop check 1.15% VDD, 1.19% VSS"
merida_pxb-spine-pairs,merida_pxb,final,36.7,0,6.0,,,,"11 spine pairs, the flow: sign-off drop check 0.96% VDD, 0.90% VSS"
merida_pxb-signoff,merida_pxb,final,40.6,0,5.6,,1,3916,"whole sign-off of the release build: SIGNOFF FAIL, 27 passed, drc (one V0.M1.AUX.3 marker in u_source2) and levels (partition GDS time stamps) failed; power and drop run again with the partition's report: 536.3 mW, 0.96% VDD, 0.90% VSS"
pxb_source-signoff,pxb_source,final,62.1,0,11.7,,0,8381,"whole sign-off in a clean clone at eight threads: SIGNOFF PASS, 28 passed; release run on the rebuilt files: SIGNOFF PASS, 29 passed"
pxb_source-m1-free-routing,pxb_source,final,13.6,0,5.9,,0,,"router from M2 (release build), the flow's final report (setup SS, hold FF) with its margins: 0 um of routed M1, 312,095 um of wire"
pxb_source-signoff,pxb_source,final,58.7,0,9.4,,0,8402,"release build, one make signoff in a clean clone: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed"
merida_pxb-signoff,merida_pxb,final,30.9,0,2.6,,0,3905,"release build, the same make signoff: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed; drop 0.98% VDD, 1.04% VSS; 536.5 mW"
merida_pxb-outline-1.1,pxb_source,floorplan,,,,,,9507,"1.1 core 156.6 x 91.8 um: starting utilization 66.13% (floorplan check pass); 1.0 floorplan on the same check: 77.00%, fails"
merida_pxb-outline-1.1,pxb_source,final,33.3,0,8.1,,0,,"1.1 core, the flow's final report (setup SS, hold FF)"
merida_pxb-outline-1.1,pxb_source,final,16.5,0,7.7,,0,,"1.1 core with the east-edge M5 pair and the M7 pairs on tracks"
both-spare-cells,pxb_source,final,11.3,0,6.7,,0,,"1.1 core with 40 spare groups (640 cells, 76.98 um2, 0.98%); sign-off --only structure,equiv,rtl,crossings,placement,grid,lvs,routing,electrical,slack,clocks,constrained: all pass"
merida_pxb-outline-1.1,merida_pxb,groute,-27.0,-1498.0,21.6,366,,,"spine 55.08 um (edge strips 5.94 um): overflow over the crossbar; first routes 32,130 tracks; stopped"
merida_pxb-outline-1.1,merida_pxb,groute,-40.7,-682.3,16.9,13,,,"spine 59.4 um (edge strips 3.78 um); first routes 17,909 tracks"
merida_pxb-outline-1.1,merida_pxb,final,52.0,0,6.0,,0,,"spine 59.4 um on the first 1.1 partition, the flow's final report; chosen"
merida_pxb-outline-1.1,merida_pxb,floorplan,,,,,,,"grid-only drop at 536.5 mW: 1.0 floorplan 2.54% VDD 2.48% VSS; 1.1 with three M9 pairs a column 3.04% 2.92%; pair between columns 3.00% 2.87%; four pairs a column 2.74% 2.69% (chosen)"
pxb_source-leaf-buffers,pxb_source,final,11.3,0,6.7,,0,,"first release 1.1 build: whole sign-off SIGNOFF FAIL, 27 passed, ir failed (VSS 0.315%, 2.21 mV at clkbuf_leaf_74_clk)"
pxb_source-leaf-buffers,pxb_source,final,30.1,0,5.9,,0,,"leaf clock buffers centred on VDD straps, 4 sites padding: sign-off --only power,ir 0.280% VDD 0.274% VSS, 85.69 mW"
merida_pxb-clock-buffers,merida_pxb,final,37.1,0,4.3,,0,,"release 1.1 partition, leaf clock buffers where the tree builder put them: sign-off levels, power and drop 539.09 mW, 0.870% VDD at clkbuf_leaf_133, 0.917% VSS at clkbuf_leaf_130"
merida_pxb-clock-buffers,merida_pxb,final,57.2,0,6.0,,0,,"spread leaf buffers (the flow): 540.02 mW, 0.804% VDD at clkbuf_6_11__f, 0.932% VSS at clkbuf_6_6__f (not leaves)"
pxb_source-signoff,pxb_source,final,65.6,0,9.4,,0,8566,"first release 1.1 build (commit Partition: leaf clock buffers centred ...), one make signoff in a clean clone: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed; drop 0.280% VDD 0.274% VSS; 85.69 mW"
merida_pxb-signoff,merida_pxb,final,54.1,0,4.9,,0,4171,"first release 1.1 build, the same make signoff: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed; drop 0.80% VDD, 0.93% VSS; 540.0 mW; make check-top-drop fails at 2.33% VDD, 2.24% VSS"
both-drc-samples,pxb_source,final,,,,,0,,"drc --seed 1 to 4 on the release layout: 0 markers beyond the stock rules each; 102 of 160 windows with the whole run's draw"
both-drc-samples,merida_pxb,final,,,,,0,,"drc --seed 1 on the release layout: 0 markers beyond the stock rules; 403 of 1,326 windows with the whole run's draw"
merida_pxb-own-drop-check,merida_pxb,final,56.3,0,6.0,,,,"five M9 pairs a bump column: make check-top-drop 2.262% VDD 2.188% VSS, fails"
merida_pxb-own-drop-check,merida_pxb,final,56.4,0,6.0,,,,"five M9 pairs a column and one between columns: make check-top-drop 2.235% VDD 2.163% VSS, fails"
merida_pxb-own-drop-check,merida_pxb,final,,,,,,,"first 1.1 layout, sources only: fourth strap of each pad fed at three points 2.258% VDD 2.173% VSS; three straps along the pad 2.134% 2.079%; four straps along the pad 2.102% 2.042%"
merida_pxb-own-drop-check,merida_pxb,irgrid,,,,,,,"grid-only at 536.5 mW: four pairs a column 1.02 um apart, fed along the pad 2.50% VDD 2.42% VSS; M9 pairs every 5.0 um over the die, three points 2.15% 2.25%; the same fed along the pad 2.06% 2.16%"
merida_pxb-own-drop-check,merida_pxb,final,57.2,0,6.1,,,,"M9 pairs every 5.0 um over the die, each pad feeding four straps along its length: make check-top-drop 1.622% VDD 1.667% VSS, pass; sign-off drop 0.626% VDD 0.674% VSS (--only levels,power,ir)"
pxb_source-signoff,pxb_source,final,65.6,0,9.4,,0,8566,"release 1.1 build at the 1.1 commit, one make signoff in a clean clone: SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed; layout byte for byte the first 1.1 build's; drop 0.280% VDD 0.274% VSS; 85.69 mW"
merida_pxb-signoff,merida_pxb,final,53.1,0,5.7,,0,4172,"release 1.1 build, the same make signoff: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed; M9 pairs over the whole die; drop 0.626% VDD 0.674% VSS; 540.0 mW; make check-top-drop 1.622% VDD 1.667% VSS, pass; every own check passes"
both-drc-samples,merida_pxb,final,,,,,0,,"release 1.1 layout (M9 over the die): default draw and --seed 1, 266 windows each, 0 markers beyond the stock rules; 403 of 1,326 windows together"
revision-b-eco,pxb_source,eco,65.7,0,9.4,,0,8566,"release 1.2 build, revision B on the release 1.1 database: 19 spare gates of four groups, 45 nets rerouted as planned, no cell added, removed, resized or moved; SIGNOFF PASS 29 passed (pxb_source_eco), frozen 17 of 17; drop 0.280%; 85.69 mW; mutants 93.3% and 95.0%"
revision-b-eco,merida_pxb,eco,53.6,0,5.1,,0,4172,"release 1.2 build, revision B on the release 1.1 database: 3 spare gates of spare_g030, 7 nets rerouted as planned, no cell added, removed, resized or moved; SIGNOFF PASS 30 passed (merida_pxb_eco), frozen 23 of 23, levels on the partition's revision B run; drop 0.626% VDD 0.674% VSS; 540.0 mW; own checks pass (flat +6.7/+9.1 ps)"
revision-b-drc-windows,pxb_source,final,,,,,0,,"revision B layout: whole run's draw and --seed 1 to 6, 252 windows (116 of 160 different), clean; 27 of 45 changed nets wholly in checked windows"
revision-b-drc-windows,merida_pxb,final,,,,,0,,"revision B layout: whole run's draw, 266 of 1,326 windows, clean; all 7 changed nets wholly in checked windows"
ci-gate-faults,pxb_source,final,,,,,,,"make check-ci-faults on the release 1.1 partition: unconstrained endpoint and unmatched constraint caught by the early run, illegal macro by macros, unconnected supply by grid, unrouted net and short by routing, negative slack (600 ps clock) by slack"
revision-b-release,pxb_source,final,65.7,0,9.4,,0,8566,"release 1.2 build, signoff run signoff/pxb_source_eco.toml --release: SIGNOFF PASS, 30 passed, record 17 of 17"
revision-b-release,merida_pxb,final,53.6,0,5.1,,0,4172,"release 1.2 build, signoff run signoff/merida_pxb_eco.toml --release: SIGNOFF PASS, 31 passed, record 20 of 20"
ci-gate-faults,both,ci,,,,,,,".ci/run in a clean clone with an empty HOME, alone, at release 1.2: pass in 2,113 s (was 2,648 s at 1.1); layout gates 919 s and 596 s (were 1,752 s and 1,392 s)"
repairs-bench,both,rtl,,,,,,,"three directed cases in +test=idcode, +test=bist and +test=reset: on release 1.2's RTL BENCH FAIL with 5,420, 4 and 14 errors; on release 1.3's RTL all twelve runs BENCH PASS (13.7 s of simulation)"
release-1.3,pxb_source,final,78.3,0,12.0,,0,8550,"first release 1.3 build, clean clone of commit 'Documents: what the design does ...': SIGNOFF FAIL, 26 passed, failed ir only: VSS 0.307% (2.15 mV at clkbuf_macro_2, abutted by a flop and a repair buffer); VDD 0.299% (2.09 mV at clkbuf_leaf_69_clk)"
release-1.3,pxb_source,final,73.5,0,9.8,,0,8426,"release 1.3 build, make signoff in a clean clone of the 1.3 commit: SIGNOFF PASS, 28 passed; register file clock buffers padded; drop 0.285% VDD 0.274% VSS; 85.51 mW; mutants 93.3% and 95.0%; coverage 99.6% and 99.6%"
release-1.3,merida_pxb,final,57.1,0,3.6,,0,3957,"release 1.3 build, same make run: SIGNOFF PASS, 29 passed; drop 0.724% VDD 0.734% VSS; 538.1 mW; mutants 96.7% and 100%; own checks pass, flat +47.3/+11.7 ps, skew 66.5/46.7 ps, own drop 1.619%/1.663%"
ci-1.3,both,ci,,,,,,,".ci/run in a clean clone of commit 'Documents: what the design does ...' with an empty HOME, beside the first release 1.3 build's partition sign-off: pass in 2,053 s"
ci-1.3,both,ci,,,,,,,".ci/run in a clean clone of commit 'README: release 1.3 signed off, ...' with an empty HOME, a review's simulations beside it: pass in 1,791 s"
