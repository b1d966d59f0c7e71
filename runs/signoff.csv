name,figure,value
itx,bench_cycles_per_kilosample,1370
itx,bench_hevc420_cycles_per_kilosample,1148
itx,bench_mbist_cycles,5636
itx,bench_unit4_latency_cycles,30
itx,cell_area_um2,18254.3
itx,core_area_um2,49487.7
itx,die_area_um2,51469.7
itx,excepted_endpoints,488
itx,exceptions,19
itx,hold_slack_ns,0.008048
itx,max_delays_ns,0.941
itx,period_ns,0.941
itx,power_mw,124.755
itx,setup_slack_ns,0.021219
itx,synth_cells,109887
itx,timed_endpoints,98460
itx,wire_length_um,813027
itx-rev-b,bench_cycles_per_kilosample,1370
itx-rev-b,bench_hevc420_cycles_per_kilosample,1148
itx-rev-b,bench_mbist_cycles,5636
itx-rev-b,bench_unit4_latency_cycles,30
itx-rev-b,cell_area_um2,17898.4
itx-rev-b,core_area_um2,49487.7
itx-rev-b,die_area_um2,51469.7
itx-rev-b,excepted_endpoints,488
itx-rev-b,exceptions,19
itx-rev-b,hold_slack_ns,0.011055
itx-rev-b,max_delays_ns,0.941
itx-rev-b,period_ns,0.941
itx-rev-b,power_mw,124.667
itx-rev-b,setup_slack_ns,0.017762
itx-rev-b,synth_cells,109150
itx-rev-b,timed_endpoints,95382
itx-rev-b,wire_length_um,800866
