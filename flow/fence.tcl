# Clock gate cut fences

# Fence off the clock gates' own V1 cuts
# Each ASAP7 clock gate draws V1 cuts on its CLK pin, where an M2 bar joins
# the pin's M1 fingers. The DRC deck wants 23 nm corner to corner between V1
# cuts (V1.S.2), a rule that the tech LEF does not give the router, and in
# runs rel-f, rel-k and rel-n the router put a VIA12 on a finger 18 to 21 nm
# from such a cut. Each cut gets a V1 obstruction 5 nm larger on every side,
# so that a router cut that keeps the LEF's 18 nm spacing from it stands at
# least 23 nm from the cell's cut. The obstructions guide the router only
# and are destroyed before the database is written.
proc fence_clock_gate_cuts {} {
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
      error "fence: [$inst getName] has orientation $orient"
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
  if {![llength $fences]} {
    error "fence: no clock gate CLK cut found"
  }
  puts "fence: [llength $fences] clock gate CLK cuts fenced"
  return $fences
}
