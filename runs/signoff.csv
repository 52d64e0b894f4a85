name,figure,value
busselton_vbs,bench_conflict_tile_cycles,196
busselton_vbs,bench_first_warp_cycles,110
busselton_vbs,bench_tile_cycles,98
busselton_vbs,cell_area_um2,15902.7
busselton_vbs,core_area_um2,31933.1
busselton_vbs,die_area_um2,32757.8
busselton_vbs,excepted_endpoints,54
busselton_vbs,exceptions,10
busselton_vbs,hold_slack_ns,0.006367
busselton_vbs,max_delays_ns,10.714
busselton_vbs,period_ns,0.714
busselton_vbs,power_mw,257.393
busselton_vbs,setup_slack_ns,0.021429
busselton_vbs,synth_cells,72862
busselton_vbs,timed_endpoints,93251
busselton_vbs,wire_length_um,780269
busselton_vbs_eco1,bench_conflict_tile_cycles,206
busselton_vbs_eco1,bench_first_warp_cycles,108
busselton_vbs_eco1,bench_mixed_tile_cycles,92
busselton_vbs_eco1,bench_tile_cycles,91
busselton_vbs_eco1,cell_area_um2,16425.7
busselton_vbs_eco1,core_area_um2,31933.1
busselton_vbs_eco1,die_area_um2,32757.8
busselton_vbs_eco1,excepted_endpoints,54
busselton_vbs_eco1,exceptions,10
busselton_vbs_eco1,hold_slack_ns,0.006531
busselton_vbs_eco1,max_delays_ns,10.714
busselton_vbs_eco1,period_ns,0.714
busselton_vbs_eco1,power_mw,257.501
busselton_vbs_eco1,setup_slack_ns,0.024948
busselton_vbs_eco1,synth_cells,74594
busselton_vbs_eco1,timed_endpoints,97091
busselton_vbs_eco1,wire_length_um,820277
