name,figure,value
xae_slice,bench_tile_cycles,8192
xae_slice,cell_area_um2,6306.04
xae_slice,core_area_um2,20925.2
xae_slice,die_area_um2,21584.1
xae_slice,excepted_endpoints,0
xae_slice,exceptions,3
xae_slice,hold_slack_ns,0.003815
xae_slice,period_ns,1.25
xae_slice,power_mw,43.332
xae_slice,setup_slack_ns,0.014816
xae_slice,synth_cells,39689
xae_slice,timed_endpoints,29042
xae_slice,wire_length_um,492615
xae_top,bench_tile_cycles,8192
xae_top,cell_area_um2,4947.23
xae_top,core_area_um2,214274
xae_top,die_area_um2,216628
xae_top,die_aspect,2.37394
xae_top,excepted_endpoints,632
xae_top,exceptions,9
xae_top,hold_slack_ns,0.008793
xae_top,max_delays_ns,1.25
xae_top,period_ns,1.25
xae_top,power_mw,355.044
xae_top,setup_slack_ns,0.045198
xae_top,synth_cells,31559
xae_top,timed_endpoints,31797
xae_top,wire_length_um,386536
