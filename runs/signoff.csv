name,figure,value
itx,bench_cycles_per_kilosample,1370
itx,bench_hevc420_cycles_per_kilosample,1148
itx,bench_mbist_cycles,5636
itx,bench_unit4_latency_cycles,30
itx,cell_area_um2,17682.3
itx,core_area_um2,49487.7
itx,die_area_um2,51469.7
itx,excepted_endpoints,488
itx,exceptions,19
itx,hold_slack_ns,0.012278
itx,max_delays_ns,0.941
itx,period_ns,0.941
itx,power_mw,124.341
itx,setup_slack_ns,0.038746
itx,synth_cells,107089
itx,timed_endpoints,95379
itx,wire_length_um,794728
