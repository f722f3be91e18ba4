name,figure,value
mousebird_bce,bench_burst_cycles,64
mousebird_bce,bench_stream_delay_cycles,96
mousebird_bce,bench_tap_latency_cycles,59
mousebird_bce,cell_area_um2,20067.1
mousebird_bce,core_area_um2,45396.9
mousebird_bce,die_area_um2,46707.9
mousebird_bce,excepted_endpoints,10988
mousebird_bce,exceptions,30
mousebird_bce,hold_slack_ns,0.006966
mousebird_bce,max_delays_ns,1
mousebird_bce,period_ns,1
mousebird_bce,power_mw,148.495
mousebird_bce,setup_slack_ns,0.009729
mousebird_bce,synth_cells,131066
mousebird_bce,timed_endpoints,113793
mousebird_bce,wire_length_um,1.05475e+06
