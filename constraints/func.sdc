# Mousebird-BCE functional mode (ps, fF)

# Clocks
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_clock -name clk_mac -period 1250 [get_ports clk_mac]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -setup 25 [get_clocks clk_mac]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_mac clk_ring}]

# Test logic off
# Functional mode holds the test pins low: the controllers' gates stay open and
# every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Controller select
# test_occ_select is static: the tester sets it before shift and holds it
# through capture. It gets a one-period bound into the controllers' gate
# enables and no hold check, like an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_occ_select]
set_false_path -hold -from [get_ports test_occ_select]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# West samples
source /opt/signoff/sdc.tcl
set smp_arrival [at_mean_arrival clk_smp]
set west_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$smp_arrival -max 450 $west_inputs
set_input_delay {*}$smp_arrival -min 0 $west_inputs

# East stream and taps
set east_outputs [get_ports east_*]
set_output_delay {*}$smp_arrival -max 500 $east_outputs
set_output_delay {*}$smp_arrival -min 0 $east_outputs

# North MAC port
set mac_arrival [at_mean_arrival clk_mac]
set mac_inputs [get_ports {mac_grant_valid mac_grant_onu[*] mac_grant_start[*] mac_report_ready}]
set mac_outputs [get_ports {mac_grant_ready mac_report_valid mac_report_data[*] mac_time[*]}]
set_input_delay {*}$mac_arrival -max 550 $mac_inputs
set_input_delay {*}$mac_arrival -min 0 $mac_inputs
set_output_delay {*}$mac_arrival -max 550 $mac_outputs
set_output_delay {*}$mac_arrival -min 0 $mac_outputs

# South ring port
set ring_arrival [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out]

# Resets
# The reset pins are asynchronous and meet only reset synchronizers here, so
# they keep a one-period bound to the synchronizer pins and no hold check.
set reset_pins [get_ports {rst_smp_n rst_mac_n rst_ring_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings
# Every crossing is a synchronizer, a Gray pointer or held data qualified by
# a synchronized toggle, so each direction gets a bound of one clk_smp period
# and no hold check. The only path from clk_mac to clk_ring is the crossing
# reset request of lambda_reset_sync into the ring side's synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_mac]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_smp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mac]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_ring]
