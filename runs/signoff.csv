name,figure,value
tical,bench_frame_cycles,256
tical,bench_samples_per_cycle,2
tical,cell_area_um2,14177.5
tical,core_area_um2,31674.2
tical,die_area_um2,33262.4
tical,excepted_endpoints,37639
tical,exceptions,15
tical,frame_rate,512
tical,hold_slack_ns,0.004533
tical,max_delays_ns,10.9
tical,period_ns,0.941
tical,power_mw,78.8545
tical,setup_slack_ns,0.009385
tical,synth_cells,97573
tical,timed_endpoints,63187
tical,wire_length_um,493670
tical_eco1,bench_frame_cycles,256
tical_eco1,bench_samples_per_cycle,2
tical_eco1,cell_area_um2,14144.9
tical_eco1,core_area_um2,31674.2
tical_eco1,die_area_um2,33262.4
tical_eco1,excepted_endpoints,520
tical_eco1,exceptions,14
tical_eco1,frame_rate,512
tical_eco1,hold_slack_ns,0.007656
tical_eco1,max_delays_ns,0.9
tical_eco1,period_ns,0.941
tical_eco1,power_mw,78.641
tical_eco1,setup_slack_ns,0.014391
tical_eco1,synth_cells,97541
tical_eco1,timed_endpoints,50670
tical_eco1,wire_length_um,492160
