name,figure,value
splat_tile,bench_passes,9236
splat_tile,bench_stall_pct,0
splat_tile,bench_stalled_cycles,0
splat_tile,cell_area_um2,5091.58
splat_tile,core_area_um2,9980.01
splat_tile,die_area_um2,10416.2
splat_tile,excepted_endpoints,1244
splat_tile,exceptions,4
splat_tile,hold_slack_ns,-0.007565
splat_tile,max_delays_ns,0.943
splat_tile,period_ns,0.943
splat_tile,power_mw,5.13589
splat_tile,setup_slack_ns,-0.004907
splat_tile,synth_cells,35459
splat_tile,timed_endpoints,15192
splat_tile,wire_length_um,185210
