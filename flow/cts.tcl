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

# Size up the fast domains' clock gates
# Each gate of clk_smp and clk_mac starts as the strongest gate (ICGx8DC)
# at the middle of its registers. Copies for small groups are sized down
# when the gates are split below.
set flat_domains {smp mac}
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[LR]$} [master_of $inst] -> cell]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$inst in $controller_gates} {
      set cell ICGx4
    } elseif {[lindex $source 0] eq "root"} {
      set domain [dict get $clock_roots [lindex $source 1]]
      if {$domain in $flat_domains} {
        set cell ICGx8DC
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          lassign [center [$iterm getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        if {$count} {
          $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
      }
    }
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts: $swapped clock gates and [dict size $clock_roots] clock muxes on SLVT"

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Put each controller at the middle of its domain
# The tree builder moves each mux, the root of its tree, to the middle of
# the domain's registers, which left the gate that drives it at its pin
# with up to 115 um of unbuffered wire between them. The whole controller
# now moves to the registers' centre, so that the long wire is the clock
# port's net. The fast domains' controllers go to the centre of their
# registers' bounding box, where the tree builder roots the H-tree, which
# brought the registers of clk_smp 30 ps earlier.
set sums [dict create]
set bounds [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ne "root"} continue
  lassign [center $inst] x y
  dict update sums [lindex $source 1] sum {
    if {![info exists sum]} {
      set sum {0 0 0}
    }
    lassign $sum count sum_x sum_y
    set sum [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  dict update bounds [lindex $source 1] box {
    if {![info exists box]} {
      set box [list $x $y $x $y]
    }
    lassign $box left bottom right top
    set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
  }
}
dict for {root domain} $clock_roots {
  lassign [dict get $sums $root] count sum_x sum_y
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  if {$domain in $flat_domains} {
    lassign [dict get $bounds $root] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
  }
  set prefix "[lindex [split $root .] 0]."
  set moved 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "cts: %d cells of %s moved to the middle of clk_%s at %.1f um, %.1f um" $moved \
    [string trimright $prefix .] $domain [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
array unset source_of

# Buffer each clock port at its pin
# The SDC's port driver is weak, and the port's net now runs to the middle
# of the domain, so a strong buffer beside the pin takes that wire.
set port_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
dict for {root domain} $clock_roots {
  set bterm [$block findBTerm clk_$domain]
  set net [$bterm getNet]
  set far [odb::dbNet_create $block "clk_${domain}_buffered"]
  $far setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $far
  }
  set buffer [odb::dbInst_create $block $port_buffer "clk_${domain}_port_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row_height}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: clk_$domain buffered at its pin"

  # Repeat the port net on its way to the controller
  # The fast domains' port nets run over 100 um to the controller. Repeaters
  # about 70 um apart on an L-shaped path take that wire, ahead of the tree
  # builder's buffers beside the controller. Those buffers also delay the
  # controller's registers to near the domain's mean arrival, and the port
  # budgets take one of them as their reference pin. Clocked from the
  # repeaters' net instead, they arrived about 160 ps early at FF, and hold
  # repair inserted 17,797 buffers.
  if {$domain ni $flat_domains} continue
  lassign [center [$block findInst $root]] target_x target_y
  set rise [expr {$target_y - $y}]
  set run [expr {$target_x - $x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {int($length / [ord::microns_to_dbu 70])}]
  set driver_pin [$buffer findITerm Y]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($rise)} {
      set repeater_x $x
      set repeater_y [expr {$y + ($rise < 0 ? -$along : $along)}]
    } else {
      set repeater_x [expr {$x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set repeater_y $target_y
    }
    set segment [odb::dbNet_create $block "clk_${domain}_segment_$index"]
    $segment setSigType CLOCK
    $driver_pin disconnect
    $driver_pin connect $segment
    set repeater [odb::dbInst_create $block $port_buffer "clk_${domain}_repeater_$index"]
    [$repeater findITerm A] connect $segment
    [$repeater findITerm Y] connect $far
    $repeater setLocation [expr {int($repeater_x)}] [expr {int($repeater_y)}]
    $repeater setPlacementStatus PLACED
    set driver_pin [$repeater findITerm Y]
  }
  puts "cts: $count repeaters on the clk_$domain port net"
}

# Buffer the data ports and repair the test nets
# The routed layout had 89 ports wired straight to logic, and scan_clk and
# test_mode ran unbuffered from their pins to the ring domain's mux.
source flow/test_nets.tcl
buffer_data_ports
estimate_parasitics -placement
repair_test_nets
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

# Split each clock gate among compact groups of its registers
# A gate drives up to 32 registers, which placement spreads over several
# leaf clusters. Hidden from the tree builder and put in place of one leaf
# buffer, such a gate took up to 117 ps at SS from its feed to its
# registers, against about 30 ps for a leaf buffer, and its registers set
# the skew (run rel-b). Each group of at most GATE_REGISTERS registers within
# GATE_SPAN now gets its own copy of the gate, and the copies are sinks of
# the tree, so that the builder balances the ungated registers against
# them. The copies share the gate's enable and test enable.
proc register_groups {registers} {
  set box_x {}
  set box_y {}
  foreach entry $registers {
    lappend box_x [lindex $entry 1]
    lappend box_y [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$box_x] - [tcl::mathfunc::min {*}$box_x]}]
  set height [expr {[tcl::mathfunc::max {*}$box_y] - [tcl::mathfunc::min {*}$box_y]}]
  if {[llength $registers] <= $::env(GATE_REGISTERS)
      && $width + $height <= [ord::microns_to_dbu $::env(GATE_SPAN)]} {
    return [list $registers]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [register_groups [lrange $sorted $half end]]]
}

proc domain_gates {} {
  global block controller_gates clock_roots flat_domains
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [master_of $inst]] || $inst in $controller_gates} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] eq "root" && [dict get $clock_roots [lindex $source 1]] in $flat_domains} {
      lappend gates $inst
    }
  }
  return $gates
}

# Keep every gate on an origin of its own
# The tree builder drops one of two sinks at the same origin. In run rel-k
# two copies of small groups got the same centroid, and one of them was left
# with no clock net.
set split_gates [domain_gates]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [master_of $inst]] && $inst ni $split_gates} {
    dict set taken [$inst getLocation] 1
  }
}

set gate_count 0
set copies 0
foreach inst $split_gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [center [$iterm getInst]] x y
      lappend registers [list $iterm $x $y]
    }
  }
  if {![llength $registers]} continue
  set index 0
  foreach group [register_groups $registers] {
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    set count [llength $group]
    if {$count <= 4} {
      $copy swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    } elseif {$count <= 8} {
      $copy swapMaster [$db findMaster ICGx4DC_ASAP7_75t_SL]
    }
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    while {[dict exists $taken [list $x $y]]} {
      incr x $site_width
    }
    dict set taken [list $x $y] 1
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr gate_count
}
puts "cts: $gate_count clock gates split into [expr {$gate_count + $copies}] gates"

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

# Move branch buffers toward their loads
# The tree builder can legalize a branch buffer far from its loads. In run
# rel-k a clk_smp buffer landed in a register-file channel at the south edge,
# 60 to 120 um from the seven leaf buffers that it drove, and the registers
# below it arrived about 90 ps after the rest of the domain. From the leaves
# up, each buffer that drives only buffers moves to the centre of its loads'
# box when that shortens the longest wire path through it, parent to load, by
# more than TREE_MOVE_GAIN, unless the centre lies on a macro.
proc on_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc path_reach {x y parent loads} {
  lassign $parent parent_x parent_y
  set far 0
  foreach load $loads {
    lassign $load load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return [expr {abs($parent_x - $x) + abs($parent_y - $y) + $far}]
}

set gain [ord::microns_to_dbu $::env(TREE_MOVE_GAIN)]
set relocated 0
dict for {root domain} $clock_roots {
  set order {}
  set pending [list [output_net [$block findInst $root]]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
        lappend order [$iterm getInst]
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  foreach buffer [lreverse $order] {
    set loads {}
    set leaf 0
    foreach iterm [[output_net $buffer] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {![is_buffer [$iterm getInst]]} {
        set leaf 1
        break
      }
      lappend loads [center [$iterm getInst]]
    }
    if {$leaf || ![llength $loads]} continue
    set parent [center [[driver_of [[$buffer findITerm A] getNet]] getInst]]
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [center $buffer] old_x old_y
    set before [path_reach $old_x $old_y $parent $loads]
    set after [path_reach $x $y $parent $loads]
    if {$before - $after <= $gain || [on_macro $x $y]} continue
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s moved %.1f um, longest path through it %.1f to %.1f um" [$buffer getName] \
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [ord::dbu_to_microns $before] \
      [ord::dbu_to_microns $after]]
    incr relocated
  }
}
puts "cts: $relocated branch buffers moved toward their loads"

# Hang the SRAM clocks on the register tree
# Each SRAM gets a strong buffer of its own beside its clock pin, fed from
# the nearest net of the register tree above its leaves and ahead of every
# clock gate. The SRAMs then clock one or more tree levels ahead of the
# registers, which pays for most of the 50 ps hold that their inputs need at
# every corner and gives their read data the same time, at the cost of slack
# on their short input paths. A leaf net was tried first, and its nearest
# leaf for one SRAM lay 60 um away, which clocked it 83 ps late at FF.
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root
  dict lappend macro_pins [list [[$iterm getInst] getName] $root] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key name root
  lassign [[lindex $iterms 0] getAvgXY] - x y
  set feed {}
  set best_distance 1e18
  foreach entry [tree_nets $root] {
    lassign $entry net sinks registers
    if {$registers || [string match clknet_macro_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    lassign [center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set feed $net
      set best_distance $distance
    }
  }
  set label [string map {\\ {} . _ [ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$label"]
  set net [odb::dbNet_create $block "clknet_macro_$label"]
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

# Feed each controller's gate from the port net
# The tree builder gives the gate, the only sink of its net, two buffers of
# its own, about 40 ps at SS ahead of every register of the domain. Fed
# from the port net instead, both fast domains arrived 29 ps earlier at SS
# in a tree-stage trial on run rel-f's placement.
foreach gate $controller_gates {
  set clock_pin [$gate findITerm CLK]
  set removed 0
  while 1 {
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads != 1} break
    set above [[$inst findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $above
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "cts: [$gate getName] fed from [[$clock_pin getNet] getName], $removed tree buffers removed"
}

# Move registers off the trunk
# The tree builder leaves a few registers on nets that also drive tree
# buffers, up to 80 um from the driver, and their clock edge arrives slow
# (83 ps at TT in run rel-f against the 60 ps limit). Each one that lies
# farther than TRUNK_REGISTER_DISTANCE from its driver moves to the nearest
# leaf net below its branch, where its neighbours are clocked.
set limit [ord::microns_to_dbu $::env(TRUNK_REGISTER_DISTANCE)]
set moved 0
dict for {root domain} $clock_roots {
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    set children {}
    set stranded {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend children $inst
      } elseif {[is_register $inst]} {
        lappend stranded $iterm
      }
    }
    if {![llength $children] || ![llength $stranded]} continue

    # Collect the leaf nets below this branch
    set leaves {}
    set pending [lmap child $children {output_net $child}]
    while {[llength $pending]} {
      set pending [lassign $pending below]
      set has_register 0
      foreach iterm [$below getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend pending [output_net $inst]
        } elseif {[is_register $inst]} {
          set has_register 1
        }
      }
      if {$has_register} {
        lappend leaves $below
      }
    }
    if {![llength $leaves]} continue

    lassign [center [[driver_of $net] getInst]] driver_x driver_y
    foreach iterm $stranded {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $limit} continue
      set best {}
      set best_distance $distance
      foreach leaf $leaves {
        lassign [center [[driver_of $leaf] getInst]] leaf_x leaf_y
        set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
        [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
      incr moved
    }
  }
}
puts "cts: $moved registers moved off trunk nets"

# Drive each gate copy's registers directly
# The tree builder gives every gate copy a tree of its own, two buffers for
# as few as four registers (about 31 ps at SS in run rel-h), and then delays
# the rest of the domain to the depth of those trees. A copy holds at most
# GATE_REGISTERS registers within GATE_SPAN, which it drives without help.
set collapsed 0
set gates_collapsed 0
foreach inst [domain_gates] {
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set pending [list $gated_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
        lappend pending [output_net [$iterm getInst]]
      } elseif {$net ne $gated_net} {
        lappend sinks $iterm
      }
    }
  }
  if {![llength $buffers]} continue
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr collapsed
  }
  incr gates_collapsed
}
puts "cts: $collapsed buffers below $gates_collapsed gate copies removed"

# Trim the balancing buffers
# The tree builder's delay buffers pad each branch to the deepest one that it
# planned, and with the copies' trees gone they pad every register by about
# 50 ps on average and the latest ones by 47 (clk_smp) and 113 ps (clk_mac)
# in run rel-h. The deepest branch without padding sets the insertion. Each
# delay buffer, from the root down, is removed while every register below it
# stays within TREE_SKEW_TARGET of that branch, so the skew stays within the
# target and the latest register moves to the deepest branch.
proc late_arrival {pin} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Tell padding from the tree's branches
# Besides its delay buffers, the builder roots each register tree in a
# buffer (clkbuf_regs_*) that drives one tree buffer beside it. On run rel-m's
# routed layout that buffer added 19 ps at SS to every ungated clk_smp
# register, which ended 29 ps after the latest gated one. Trimming removes
# it as padding when the skew allows.
proc is_padding {inst} {
  set name [$inst getName]
  if {[string match delaybuf_* $name]} {
    return 1
  }
  if {![string match clkbuf_regs_* $name]} {
    return 0
  }
  set loads [lmap iterm [[output_net $inst] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
  }]
  return [expr {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]}]
}

proc trim_padding {pass} {
  global block clock_roots flat_domains feed_moves feed_kept latest_before
  set skew_target $::env(TREE_SKEW_TARGET)
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {root domain} $clock_roots {
    if {$domain ni $flat_domains} continue

    # Collect each register's arrival and the delay buffers above it
    set arrival [dict create]
    set below [dict create]
    set delay [dict create]
    set order {}
    set pending [list [list [output_net [$block findInst $root]] {}]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net above
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[is_buffer $inst]} {
          set path $above
          set output_time [late_arrival [get_pins $name/Y]]
          set input_time [late_arrival [get_pins $name/A]]
          if {[is_padding $inst] && $output_time ne "" && $input_time ne ""} {
            dict set delay $name [expr {$output_time - $input_time}]
            lappend order $name
            lappend path $name
          }
          lappend pending [list [output_net $inst] $path]
        } elseif {[regexp {^ICG} [master_of $inst]]} {
          lappend pending [list [[$inst findITerm GCLK] getNet] $above]
        } elseif {[is_register $inst]} {
          set time [late_arrival [get_pins $name/CLK]]
          if {$time eq ""} continue
          dict set arrival $name $time
          foreach buffer $above {
            dict lappend below $buffer $name
          }
        }
      }
    }

    # Find the deepest branch without padding
    set deepest 0.0
    set padded [dict create]
    dict for {buffer names} $below {
      foreach name $names {
        set before [expr {[dict exists $padded $name] ? [dict get $padded $name] : 0.0}]
        dict set padded $name [expr {$before + [dict get $delay $buffer]}]
      }
    }
    dict for {name time} $arrival {
      set natural [expr {$time - ([dict exists $padded $name] ? [dict get $padded $name] : 0.0)}]
      set deepest [expr {max($deepest, $natural)}]
    }

    set floor [expr {$deepest - $skew_target}]

    # Plan the padding to remove, from the root down
    set removable {}
    foreach buffer $order {
      if {![dict exists $below $buffer]} continue
      set step [dict get $delay $buffer]
      set lowest 1e9
      foreach name [dict get $below $buffer] {
        set lowest [expr {min($lowest, [dict get $arrival $name])}]
      }
      if {$lowest - $step < $floor} continue
      foreach name [dict get $below $buffer] {
        dict set arrival $name [expr {[dict get $arrival $name] - $step}]
      }
      lappend removable $buffer
    }

    # Take back a pass of feeds that made the latest register later
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    if {[dict exists $feed_moves $domain] && $latest > [dict get $latest_before $domain]} {
      foreach move [dict get $feed_moves $domain] {
        lassign $move node old_net
        set inst [$block findInst $node]
        set pin [expr {[is_buffer $inst] ? [$inst findITerm A] : [$inst findITerm CLK]}]
        $pin disconnect
        $pin connect $old_net
        dict set feed_kept $node 1
      }
      puts [format "cts: pass %d, clk_%s feeds taken back, latest register %.1f ps against %.1f once trimmed" $pass \
        $domain $latest [dict get $latest_before $domain]]
      continue
    }

    # Remove the padding
    foreach buffer $removable {
      set inst [$block findInst $buffer]
      set feed [[$inst findITerm A] getNet]
      set net [output_net $inst]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        $iterm disconnect
        $iterm connect $feed
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set removed [llength $removable]
    set times [dict values $arrival]
    dict set latest_before $domain [tcl::mathfunc::max {*}$times]
    puts [format "cts: pass %d, clk_%s deepest unpadded branch %.1f ps, %d of %d delay buffers removed, estimate %.1f to %.1f ps" \
      $pass $domain $deepest $removed [llength $order] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Feed late branches from earlier nets nearby
# Trimming stops at the deepest branch without padding. In run rel-k that was
# a gate branch at the north-east edge, fed over 191 um from the north-west,
# with east-zone leaves far from their branch buffer, and three delay buffers
# at the root padded every register to them. Times here leave out the padding
# above them. Each branch that ends later than the 95th percentile branch less
# FEED_MARGIN moves the input of its last driver, or of one of the two buffers
# above it, to the tree net within FEED_REACH whose estimate gains the most
# without overshooting and without taking a register below the earliest one of
# the domain. Trimming takes a pass back when it made the latest register later.
proc feed_late_branches {pass} {
  global block clock_roots flat_domains feed_moves feed_kept
  set feed_moves [dict create]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set reach [ord::microns_to_dbu $::env(FEED_REACH)]
  set wire_delay [expr {$::env(FEED_WIRE_DELAY) / [ord::microns_to_dbu 1]}]
  dict for {root domain} $clock_roots {
    if {$domain ni $flat_domains} continue

    # Walk the tree and time every driver
    set parent [dict create]
    set input_time [dict create]
    set output_time [dict create]
    set latest [dict create]
    set earliest [dict create]
    set padding [dict create "" 0.0]
    set order {}
    set root_net [output_net [$block findInst $root]]
    set pending [list [list $root_net ""]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net above
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[is_buffer $inst]} {
          set out [get_pins $name/Y]
          set in [get_pins $name/A]
        } elseif {[regexp {^ICG} [master_of $inst]]} {
          set out [get_pins $name/GCLK]
          set in [get_pins $name/CLK]
        } elseif {[is_register $inst]} {
          set time [late_arrival [get_pins $name/CLK]]
          if {$time eq ""} continue
          set time [expr {$time - [dict get $padding $above]}]
          for {set node $above} {$node ne ""} {set node [dict get $parent $node]} {
            if {![dict exists $latest $node] || $time > [dict get $latest $node]} {
              dict set latest $node $time
            }
            if {![dict exists $earliest $node] || $time < [dict get $earliest $node]} {
              dict set earliest $node $time
            }
          }
          continue
        } else {
          continue
        }
        set in_time [late_arrival $in]
        set out_time [late_arrival $out]
        if {$in_time eq "" || $out_time eq ""} continue
        set above_padding [dict get $padding $above]
        dict set parent $name $above
        dict set padding $name [expr {$above_padding + ([is_padding $inst] ? $out_time - $in_time : 0.0)}]
        dict set input_time $name [expr {$in_time - $above_padding}]
        dict set output_time $name [expr {$out_time - [dict get $padding $name]}]
        lappend order $name
        lappend pending [list [output_net $inst] $name]
      }
    }
    set leaf_times {}
    foreach name $order {
      if {[dict exists $latest $name]} {
        lappend leaf_times [dict get $latest $name]
      }
    }
    set floor [tcl::mathfunc::min {*}[dict values $earliest]]
    set top [tcl::mathfunc::max {*}$leaf_times]

    # Find the late branches, latest first
    set late {}
    foreach name $order {
      if {![dict exists $latest $name]} continue
      set has_child 0
      foreach iterm [[output_net [$block findInst $name]] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [dict exists $parent [[$iterm getInst] getName]]} {
          set has_child 1
        }
      }
      if {$has_child} continue
      lappend late [list $name [dict get $latest $name]]
    }
    set late [lsort -real -decreasing -index 1 $late]
    set goal [expr {[lindex $late [expr {min([llength $late] - 1, [llength $late] / 20)}] 1] - $::env(FEED_MARGIN)}]

    # Move each late branch to an earlier feed
    set moved_below [dict create]
    set fed [dict create]
    set moves 0
    foreach entry $late {
      lassign $entry leaf time
      if {$time <= $goal} break
      if {[dict exists $moved_below $leaf]} continue
      set best {}
      set best_gain 0
      set node $leaf
      for {set level 0} {$level < 3 && $node ne ""} {incr level} {
        if {[dict exists $moved_below $node] || [dict exists $feed_kept $node]} break
        set inst [$block findInst $node]
        lassign [center $inst] x y
        set current [dict get $input_time $node]
        set room [expr {[dict get $earliest $node] - $floor}]
        set own [[[lindex [list [$inst findITerm A] [$inst findITerm CLK]] [expr {[is_buffer $inst] ? 0 : 1}]] getNet] getName]
        foreach candidate $order {
          if {[dict exists $fed $candidate] && [dict get $fed $candidate] >= 2} continue
          set feed_inst [$block findInst $candidate]
          if {![is_buffer $feed_inst] || [is_padding $feed_inst]} continue
          if {[[output_net $feed_inst] getName] eq $own} continue
          lassign [center $feed_inst] feed_x feed_y
          set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
          if {$distance > $reach} continue
          set above_node $candidate
          set inside 0
          while {$above_node ne ""} {
            if {$above_node eq $node} {
              set inside 1
              break
            }
            set above_node [dict get $parent $above_node]
          }
          if {$inside} continue
          set estimate [expr {[dict get $output_time $candidate] + $distance * $wire_delay}]
          set gain [expr {$current - $estimate}]
          if {$gain > $room || $gain > $time - $goal + $::env(FEED_MARGIN)} continue
          if {$gain > $best_gain} {
            set best [list $node $candidate $distance]
            set best_gain $gain
          }
        }
        set node [dict get $parent $node]
      }
      if {$best_gain < $::env(FEED_MIN_GAIN)} continue
      lassign $best node candidate distance
      set inst [$block findInst $node]
      set pin [expr {[is_buffer $inst] ? [$inst findITerm A] : [$inst findITerm CLK]}]
      set old_net [$pin getNet]
      $pin disconnect
      $pin connect [output_net [$block findInst $candidate]]
      dict lappend feed_moves $domain [list $node $old_net]
      dict incr fed $candidate
      for {set below $leaf} {$below ne ""} {set below [dict get $parent $below]} {
        dict set moved_below $below 1
      }
      foreach name $order {
        for {set above_node $name} {$above_node ne ""} {set above_node [dict get $parent $above_node]} {
          if {$above_node eq $node} {
            dict set moved_below $name 1
            break
          }
        }
      }
      puts [format "cts: pass %d, %s fed from %s (%.1f um) in place of %s, about %.1f ps earlier" $pass $node \
        [[output_net [$block findInst $candidate]] getName] [ord::dbu_to_microns $distance] [$old_net getName] $best_gain]
      incr moves
    }
    puts [format "cts: pass %d, clk_%s latest branch %.1f ps, goal %.1f ps, %d branches fed earlier" $pass $domain \
      $top $goal $moves]
  }
}

set_propagated_clock [all_clocks]
set feed_moves [dict create]
set feed_kept [dict create]
set latest_before [dict create]
trim_padding 1
foreach pass {2 3 4 5} {
  feed_late_branches $pass
  trim_padding $pass
}

# Give the trunk a wide-spacing rule
# Nets that drive only tree buffers get double spacing on M5 to M7 at the
# minimum width. Double widths are even multiples of the minimum, which the
# DRC deck forbids (M5.W.3), and their jogs broke M5.AUX.3 and Rect_Only.
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk_count 0
dict for {root domain} $clock_roots {
  foreach entry [tree_nets $root] {
    lassign $entry net sinks registers
    if {$sinks} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk nets on the wide-spacing rule"

# Legalize the tree buffers
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
save_stage $build/5_2_tree.odb
