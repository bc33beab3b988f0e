name,figure,value
globeflower_hbs,bench_passes,9236
globeflower_hbs,bench_stall_pct,0
globeflower_hbs,bench_stalled_cycles,0
globeflower_hbs,cell_area_um2,8315.37
globeflower_hbs,core_area_um2,228852
globeflower_hbs,die_area_um2,230923
globeflower_hbs,excepted_endpoints,226
globeflower_hbs,exceptions,10
globeflower_hbs,hold_slack_ns,-0.013658
globeflower_hbs,max_delays_ns,24.5762
globeflower_hbs,period_ns,0.943
globeflower_hbs,power_mw,8.49239
globeflower_hbs,setup_slack_ns,-0.041248
globeflower_hbs,synth_cells,44753
globeflower_hbs,timed_endpoints,55740
globeflower_hbs,wire_length_um,719251
splat_tile,bench_passes,9236
splat_tile,bench_stall_pct,0
splat_tile,bench_stalled_cycles,0
splat_tile,cell_area_um2,5102.15
splat_tile,core_area_um2,8828.48
splat_tile,die_area_um2,9239.05
splat_tile,excepted_endpoints,1244
splat_tile,exceptions,4
splat_tile,hold_slack_ns,0.003477
splat_tile,max_delays_ns,0.943
splat_tile,period_ns,0.943
splat_tile,power_mw,5.17487
splat_tile,setup_slack_ns,0.002842
splat_tile,synth_cells,35459
splat_tile,timed_endpoints,15192
splat_tile,wire_length_um,176462
