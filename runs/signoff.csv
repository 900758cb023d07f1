name,figure,value
merida_pxb,bench_triangle_interval_cycles,3
merida_pxb,bench_virus_end_ns,2890.4
merida_pxb,bench_virus_start_ns,670.4
merida_pxb,cell_area_um2,3956.68
merida_pxb,core_area_um2,126102
merida_pxb,die_area_um2,127735
merida_pxb,die_aspect,2
merida_pxb,excepted_endpoints,8438
merida_pxb,exceptions,16
merida_pxb,hold_slack_ns,0.003618
merida_pxb,max_delays_ns,0.7407
merida_pxb,multicycles,3
merida_pxb,period_ns,0.7407
merida_pxb,power_mw,538.101
merida_pxb,setup_slack_ns,0.057073
merida_pxb,synth_cells,12905
merida_pxb,timed_endpoints,21856
merida_pxb,wire_length_um,482653
merida_pxb_eco,bench_triangle_interval_cycles,3
merida_pxb_eco,bench_virus_end_ns,2890.4
merida_pxb_eco,bench_virus_start_ns,670.4
merida_pxb_eco,cell_area_um2,4171.6
merida_pxb_eco,core_area_um2,126102
merida_pxb_eco,die_area_um2,127735
merida_pxb_eco,die_aspect,2
merida_pxb_eco,excepted_endpoints,8432
merida_pxb_eco,exceptions,18
merida_pxb_eco,hold_slack_ns,0.005136
merida_pxb_eco,max_delays_ns,0.7407
merida_pxb_eco,multicycles,3
merida_pxb_eco,period_ns,0.7407
merida_pxb_eco,power_mw,540.027
merida_pxb_eco,setup_slack_ns,0.053635
merida_pxb_eco,synth_cells,13045
merida_pxb_eco,timed_endpoints,21679
merida_pxb_eco,wire_length_um,482430
pxb_source,bench_triangle_interval_cycles,3
pxb_source,bench_virus_end_ns,2890.4
pxb_source,bench_virus_start_ns,670.4
pxb_source,cell_area_um2,8425.75
pxb_source,core_area_um2,14375.9
pxb_source,die_area_um2,14645.3
pxb_source,excepted_endpoints,0
pxb_source,exceptions,4
pxb_source,hold_slack_ns,0.009762
pxb_source,period_ns,0.7407
pxb_source,power_mw,85.5088
pxb_source,setup_slack_ns,0.073457
pxb_source,synth_cells,35792
pxb_source,timed_endpoints,101002
pxb_source,wire_length_um,340548
pxb_source_eco,bench_triangle_interval_cycles,3
pxb_source_eco,bench_virus_end_ns,2890.4
pxb_source_eco,bench_virus_start_ns,670.4
pxb_source_eco,cell_area_um2,8566.23
pxb_source_eco,core_area_um2,14375.9
pxb_source_eco,die_area_um2,14645.3
pxb_source_eco,excepted_endpoints,0
pxb_source_eco,exceptions,4
pxb_source_eco,hold_slack_ns,0.009416
pxb_source_eco,period_ns,0.7407
pxb_source_eco,power_mw,85.6944
pxb_source_eco,setup_slack_ns,0.065698
pxb_source_eco,synth_cells,35400
pxb_source_eco,timed_endpoints,101002
pxb_source_eco,wire_length_um,355980
