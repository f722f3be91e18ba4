# Mousebird-BCE at-speed capture mode (ps, fF)

# Clocks
# scan_clk reaches only the ring domain, through the ring test mux. The tester
# holds it low through the capture, so the ring domain takes no capture pulse
# and is timed here at the shift rate.
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_clock -name clk_mac -period 1250 [get_ports clk_mac]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -setup 25 [get_clocks clk_mac]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_mac scan_clk}]

# Capture
# test_mode high and scan_en low: each controller's mux passes its gated
# functional clock and the reset synchronizers are bypassed by their pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Controller select
# test_occ_select picks the controller that pulses. It is left free, so both
# fast domains are timed at speed in this one mode. A case value would stop
# the other controller's gate in the timer and leave its domain unclocked.
# As a static pin it gets a one-period bound into the gate enables and no
# hold check.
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
# The ring domain runs on scan_clk here.
set scan_arrival [at_mean_arrival scan_clk]
set south_inputs [get_ports {ring_in ring_shift ring_update}]
set south_outputs [get_ports ring_out]
set_input_delay {*}$scan_arrival -max 4000 $south_inputs
set_input_delay {*}$scan_arrival -min 0 $south_inputs
set_output_delay {*}$scan_arrival -max 4000 $south_outputs
set_output_delay {*}$scan_arrival -min 0 $south_outputs

# Scan ports
# The tester holds scan_in low through the capture (see the interface's test
# pins), and scan_en is low, so no scan flop selects SI. The stitch gates each
# scan_out with scan_en, so the outputs are constant here.
set_case_analysis 0 [get_ports scan_in[*]]

# Resets
# The synchronizers are bypassed, so each reset pin reaches its domain's
# registers directly. The pins are asynchronous and keep a one-period bound
# and no hold check.
set reset_pins [get_ports {rst_smp_n rst_mac_n rst_ring_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings
# Only one controller pulses in a capture, so nothing launched in one domain
# is captured in another. Crossings stay outside at-speed capture and keep
# the functional bound of one clk_smp period with no hold check. There is no
# path from clk_mac to the ring domain here, because test_mode selects the
# pin in lambda_reset_sync.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_mac]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_smp]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_mac]
