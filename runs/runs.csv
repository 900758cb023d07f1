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
