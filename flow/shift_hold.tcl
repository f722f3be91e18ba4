# Shift-mode hold repair

source flow/backend.tcl
load_shift_mode $build/5_2_cts.odb
restrict_cells
estimate_parasitics -placement

# Take the scan and reset inputs earlier
# An input reaches its first register with almost no delay, so its hold
# slack is that register's clock arrival against the mean one, which moved
# by up to 35 ps from this estimate to the routed layout (scan_in[14] at
# -24.7 ps in run full-2, ring_update at -4.0 ps in run rel-b, whose
# repair left it out). The repair here sees every data and reset input
# SHIFT_PORT_MARGIN earlier than the constraints give it.
set early_ports [get_ports {smp_valid smp_data[*] mac_grant_valid mac_grant_onu[*] mac_grant_start[*]
  mac_report_ready ring_in ring_shift ring_update scan_in[*] rst_smp_n rst_mac_n rst_ring_n}]
set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(SHIFT_PORT_MARGIN) $early_ports
report_corners 5_2_shift_before

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corners 5_2_shift

check_macros
check_supplies
write_db $build/5_2_shift.odb
puts "saved $build/5_2_shift.odb"
