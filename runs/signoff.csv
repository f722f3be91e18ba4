name,figure,value
mousebird_bce,bench_burst_cycles,64
mousebird_bce,bench_stream_delay_cycles,96
mousebird_bce,bench_tap_latency_cycles,60
mousebird_bce,cell_area_um2,19907.2
mousebird_bce,core_area_um2,45396.9
mousebird_bce,die_area_um2,46707.9
mousebird_bce,excepted_endpoints,11032
mousebird_bce,exceptions,32
mousebird_bce,hold_slack_ns,0.003243
mousebird_bce,max_delays_ns,1
mousebird_bce,period_ns,1
mousebird_bce,power_mw,148.15
mousebird_bce,setup_slack_ns,0.005082
mousebird_bce,synth_cells,130221
mousebird_bce,timed_endpoints,114030
mousebird_bce,wire_length_um,1.05617e+06
