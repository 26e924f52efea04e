name,figure,value
pipirima,bench_bist_cycles,10250
pipirima,bench_channels,12
pipirima,bench_single_channel_symbol_cycles,68.04
pipirima,bench_symbol_cycles,47.49
pipirima,bench_update_cycles,9612
pipirima,cell_area_um2,2.26171e+06
pipirima,core_area_um2,6.92153e+06
pipirima,die_area_um2,1.1267e+07
pipirima,excepted_endpoints,29062
pipirima,exceptions,19
pipirima,hold_slack_ns,0.063965
pipirima,max_delays_ns,38
pipirima,period_ns,8.695
pipirima,power_mw,78.869
pipirima,probe_round_cycles,115344
pipirima,setup_slack_ns,0.02762
pipirima,synth_cells,104947
pipirima,timed_endpoints,72612
pipirima,wire_length_um,7.11259e+06
