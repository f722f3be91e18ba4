# Detailed routing

source flow/backend.tcl
load_backend $build/5_3_global_route.odb

# Route in detail
# The guides come from the global routing stage's database.
# The clock gates' CLK cuts are fenced first (flow/fence.tcl).
source flow/fence.tcl
set fences [fence_clock_gate_cuts]
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc $build/reports/5_3_route.drc -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

write_db $build/5_3_detail_route.odb

# Fill the rows
# Each threshold voltage has its own implant, so the rows take fillers of
# all three flavours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

save_stage $build/5_3_route.odb

# Extract and time both corners
# The database is written first, because extraction drops the router's
# patches.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_route.spef
}
report_corners 5_3_route
