# Clock tree

source flow/backend.tcl
load_backend $build/5_1_stitch.odb 0

set block [ord::get_db_block]
set db [ord::get_db]
set clock_roots [find_clock_roots]

# Move clock gates and muxes to SLVT
# Only cells on the tree change flavour. The registers keep LVT and RVT,
# because SLVT registers would use up the SLVT share. The controllers' gates
# drive the muxes across the controller, so they take a stronger cell.
set controller_gates {}
dict for {root domain} $clock_roots {
  set mux [$block findInst $root]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  foreach iterm [$mux getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [regexp {^ICG} [master_of [$driver getInst]]]} {
      lappend controller_gates [$driver getInst]
    }
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[LR]$} [master_of $inst] -> cell]} {
    if {$inst in $controller_gates} {
      set cell ICGx4
    }
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts: $swapped clock gates and [dict size $clock_roots] clock muxes on SLVT"

# Put each controller beside its clock pin
# The placer pulls the controllers toward scan_clk, which every mux shares,
# and had left the clk_mac controller on the south edge, 150 um from its
# pin on the north edge. Every cell of a controller moves to the row next
# to its pin, and the legalizer spreads them.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
dict for {root domain} $clock_roots {
  set prefix "[lindex [split $root .] 0]."
  set box [[lindex [[$block findBTerm clk_$domain] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row_height}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "cts: %d cells of %s moved beside clk_%s at %.1f um, %.1f um" $moved \
    [string trimright $prefix .] $domain [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their pins join a register branch afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set source [clock_source [$iterm getNet]]
    if {[lindex $source 0] eq "root"} {
      lappend macro_clocks [list $iterm [lindex $source 1]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held back"

# Build the trees
# Each domain's tree starts at its controller's mux. Tree buffers are SLVT,
# and the wire estimate follows M5.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
restrict_cells {*}$tree_buffers
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_OPTIONS) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
restrict_cells

# Walk a tree from its root
# Returns each net that buffers alone reach, with its count of sinks
# (registers and clock gates) and of registers.
proc tree_nets {root} {
  set nets {}
  set pending [list [output_net [[ord::get_db_block] findInst $root]]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      } else {
        incr sinks
        incr registers [is_register $inst]
      }
    }
    lappend nets [list $net $sinks $registers]
  }
  return $nets
}

# Hang the SRAM clocks on the register tree
# Each SRAM gets a buffer of its own beside its pins, fed from the same net
# as the nearest leaf buffer that no clock gate has passed, so it sees the
# registers' insertion without loading their leaf.
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root
  dict lappend macro_pins [list [[$iterm getInst] getName] $root] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key name root
  lassign [[lindex $iterms 0] getAvgXY] - x y
  set best {}
  set best_distance 1e18
  foreach entry [tree_nets $root] {
    lassign $entry net sinks registers
    if {!$registers} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    lassign [center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_[string map {\\ {} . _ [ _ ] {}} $name]"]
  set net [odb::dbNet_create $block "clknet_macro_[string map {\\ {} . _ [ _ ] {}} $name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by its own buffer from %s, %.1f um away" $name [$feed getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Give the trunk a wide rule
# Nets that drive only tree buffers get double width and spacing on M5 to M7.
create_ndr -name clock_trunk \
  -width {M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk_count 0
dict for {root domain} $clock_roots {
  foreach entry [tree_nets $root] {
    lassign $entry net sinks registers
    if {$sinks} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk nets on the wide rule"

# Legalize the tree buffers
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
save_stage $build/5_2_tree.odb
