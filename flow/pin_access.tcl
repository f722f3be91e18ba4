# Clock gate pin access

source flow/backend.tcl
load_backend $build/5_4_eco.odb

# Keep the ECO database when rerouting is off
# On run rel-n's layout the router stopped three times on registers' SE
# pins (DRT-1231), and its fourth attempt left three M2 shorts on the nets
# whose wires had been destroyed, so that layout keeps the ECO database's
# accesses and sign-off's DRC judges the cuts beside the clock gates.
if {!$::env(PIN_ACCESS_ROUTE)} {
  puts "pin access: rerouting off, the ECO database's accesses are kept"
  save_stage $build/5_5_pin_access.odb
  exit
}

# Fence off the clock gates' own V1 cuts
# Each ASAP7 clock gate draws V1 cuts on its CLK pin, where an M2 bar joins
# the pin's M1 fingers. The DRC deck wants 23 nm corner to corner between V1
# cuts (V1.S.2), a rule that the tech LEF does not give the router, and in
# runs rel-f and rel-k the router put a VIA12 on a finger 20.6 nm from such
# a cut. Each cut now gets a V1 obstruction 5 nm larger on every side, so
# that a router cut that keeps the LEF's 18 nm spacing from it stands at
# least 23 nm from the cell's cut. The router then moves the accesses that
# break it.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V1]
set grow [ord::microns_to_dbu 0.005]
set fences {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "pin access: [$inst getName] has orientation $orient"
  }
  set sign_x [expr {$orient in {MY R180} ? -1 : 1}]
  set sign_y [expr {$orient in {MX R180} ? -1 : 1}]
  foreach mpin [[$master findMTerm CLK] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $cut_layer} continue
      set xs [lsort -integer [list [expr {$origin_x + $sign_x * [$box xMin]}] [expr {$origin_x + $sign_x * [$box xMax]}]]]
      set ys [lsort -integer [list [expr {$origin_y + $sign_y * [$box yMin]}] [expr {$origin_y + $sign_y * [$box yMax]}]]]
      lappend fences [odb::dbObstruction_create $block $cut_layer \
        [expr {[lindex $xs 0] - $grow}] [expr {[lindex $ys 0] - $grow}] \
        [expr {[lindex $xs 1] + $grow}] [expr {[lindex $ys 1] + $grow}]]
    }
  }
}
puts "pin access: [llength $fences] clock gate CLK cuts fenced"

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
