# Clock gate pin access

source flow/backend.tcl
load_backend $build/5_4_eco.odb

# Fence off the clock gates' own V1 cuts
source flow/fence.tcl
set block [ord::get_db_block]
set fences [fence_clock_gate_cuts]

# Route the accesses again
# The routed wires stay, and the router's first pass marks only the cuts
# that break a fence, which its later passes reroute. On a routed database
# the router can find no access point for a pin that its own wires crowd
# (DRT-1231, run rel-n: a register's SE pin far from any fence), so the
# wires of each such pin's net are destroyed and the routing runs again.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
foreach attempt {1 2 3 4} {
  set route_log $build/reports/5_5_pin_access_$attempt.log
  set route [list detailed_route -output_drc $build/reports/5_5_pin_access.drc \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  if {![catch {tee -file $route_log $route} message]} {
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 4 || ![llength $blocked]} {
    error "pin access: $message"
  }
  foreach {line pin} $blocked {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "pin access: $pin has no access point, wires of [$net getName] destroyed"
  }
}
set violations [detailed_route_num_drvs]
puts "pin access: $violations violations after detailed routing"

# Remove the fences
# They guide the router only, and would otherwise reach the DEF.
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

check_placement
global_connect
save_stage $build/5_5_pin_access.odb
