# Final views

source flow/backend.tcl
load_backend $build/5_4_eco.odb

# Write the layout and netlist
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_placement
global_connect
save_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract and time both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_corners 6_final
report_clock_skew > $build/reports/6_final.skew.txt
