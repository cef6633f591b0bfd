name,figure,value
histogram_tile,bench_batch_cycles,8192
histogram_tile,cell_area_um2,3065.31
histogram_tile,core_area_um2,5022.05
histogram_tile,die_area_um2,5352.38
histogram_tile,excepted_endpoints,0
histogram_tile,exceptions,2
histogram_tile,hold_slack_ns,0.012087
histogram_tile,period_ns,0.941176
histogram_tile,power_mw,7.74504
histogram_tile,setup_slack_ns,0.161628
histogram_tile,synth_cells,16647
histogram_tile,timed_endpoints,19956
histogram_tile,wire_length_um,59914.9
rasterizer,bench_batch_cycles,8192
rasterizer,cell_area_um2,5515.91
rasterizer,core_area_um2,156007
rasterizer,die_area_um2,159487
rasterizer,excepted_endpoints,2958
rasterizer,exceptions,16
rasterizer,hold_slack_ns,0.003501
rasterizer,max_delays_ns,0.9
rasterizer,period_ns,0.941176
rasterizer,power_mw,94.1384
rasterizer,setup_slack_ns,0.054514
rasterizer,synth_cells,20313
rasterizer,timed_endpoints,54677
rasterizer,wire_length_um,613725
rasterizer_eco1,bench_batch_cycles,8192
rasterizer_eco1,cell_area_um2,5532.86
rasterizer_eco1,core_area_um2,156007
rasterizer_eco1,die_area_um2,159487
rasterizer_eco1,excepted_endpoints,2974
rasterizer_eco1,exceptions,16
rasterizer_eco1,hold_slack_ns,0.007475
rasterizer_eco1,max_delays_ns,0.9
rasterizer_eco1,period_ns,0.941176
rasterizer_eco1,power_mw,94.1419
rasterizer_eco1,setup_slack_ns,0.043548
rasterizer_eco1,synth_cells,20345
rasterizer_eco1,timed_endpoints,54695
rasterizer_eco1,wire_length_um,614429
