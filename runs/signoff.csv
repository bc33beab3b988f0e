name,figure,value
globeflower_hbs,bench_passes,9236
globeflower_hbs,bench_passes_stress,672
globeflower_hbs,bench_stall_pct,0
globeflower_hbs,bench_stall_pct_stress,38.393
globeflower_hbs,bench_stalled_cycles,0
globeflower_hbs,bench_stalled_cycles_stress,258
globeflower_hbs,cell_area_um2,8261.58
globeflower_hbs,core_area_um2,199291
globeflower_hbs,die_area_um2,209792
globeflower_hbs,excepted_endpoints,224
globeflower_hbs,exceptions,9
globeflower_hbs,hold_slack_ns,0.003392
globeflower_hbs,max_delays_ns,24.2323
globeflower_hbs,period_ns,0.943
globeflower_hbs,power_mw,89.9849
globeflower_hbs,setup_slack_ns,0.012954
globeflower_hbs,synth_cells,45698
globeflower_hbs,timed_endpoints,68632
globeflower_hbs,wire_length_um,699851
splat_tile,bench_passes,9236
splat_tile,bench_passes_stress,672
splat_tile,bench_stall_pct,0
splat_tile,bench_stall_pct_stress,38.393
splat_tile,bench_stalled_cycles,0
splat_tile,bench_stalled_cycles_stress,258
splat_tile,cell_area_um2,5109.6
splat_tile,core_area_um2,8930.25
splat_tile,die_area_um2,9239.05
splat_tile,excepted_endpoints,1244
splat_tile,exceptions,3
splat_tile,hold_slack_ns,0.005411
splat_tile,max_delays_ns,0.943
splat_tile,period_ns,0.943
splat_tile,power_mw,5.15027
splat_tile,setup_slack_ns,0.011737
splat_tile,synth_cells,35459
splat_tile,timed_endpoints,18904
splat_tile,wire_length_um,176031
