# Floorplan and scan check

set database $::env(PLACED)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

puts "checking $database"
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  verdict "outline $name" [expr {abs($ratio - $::env(ASPECT)) < 0.005 * $::env(ASPECT)}] \
    [format "%.2f x %.2f um, ratio %.3f" [microns [$box dx]] [microns [$box dy]] $ratio]
}

# Check utilization
# Cells, taps and macros over the core, as sign-off counts it. The start is
# the floorplan's target, and repair may add up to the stated ceiling.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {$utilization >= $::env(UTILIZATION) - 0.01 && $utilization <= $::env(MAX_UTILIZATION)}] \
  [format "%.1f%%, from %.0f%% up to %.0f%% allowed" [expr {100 * $utilization}] \
    [expr {100 * $::env(UTILIZATION)}] [expr {100 * $::env(MAX_UTILIZATION)}]]

# Check macro places and orientations
# Register files stand flush with the south edge with their pins facing a
# shared channel. History RAMs stand flush with the north edge, pins west.
set faults {}
set regfiles 0
set rams 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      incr regfiles
      set row_bottom [expr {[$box yMin] - [$core yMin]}]
      set height [[$inst getMaster] getHeight]
      if {$row_bottom > [ord::microns_to_dbu 0.1] && abs($row_bottom - $height) > [ord::microns_to_dbu 0.1]} {
        lappend faults "$name is not in the two south rows"
      }
      if {$orient ni {R0 MY}} {
        lappend faults "$name has orientation $orient"
      }
      set facing [expr {$orient eq "R0" ? [$box xMin] - $::env(REGFILE_CHANNEL) * 1000 : [$box xMax] + $::env(REGFILE_CHANNEL) * 1000}]
      set partner 0
      foreach other $macros {
        set other_box [$other getBBox]
        if {[[$other getMaster] getName] ne "fakeregfile_128x64" || [$other_box yMin] != [$box yMin]} continue
        set edge [expr {$orient eq "R0" ? [$other_box xMax] : [$other_box xMin]}]
        if {abs($edge - $facing) < [ord::microns_to_dbu 0.2] && [$other getOrient] ne $orient} {
          set partner 1
        }
      }
      if {!$partner} {
        lappend faults "$name has no mirrored partner across a pin channel"
      }
    }
    fakeram7_256x256 {
      incr rams
      if {[$core yMax] - [$box yMax] > [ord::microns_to_dbu 0.1]} {
        lappend faults "$name is not flush with the north edge"
      }
      if {$orient ne "R0"} {
        lappend faults "$name has orientation $orient, pins not facing west"
      }
    }
    default {
      lappend faults "$name is an unknown macro"
    }
  }
}
verdict macros [expr {![llength $faults] && $regfiles == 8 && $rams == 2}] \
  [expr {[llength $faults] ? [join $faults "; "] : "$regfiles register files, $rams RAMs in place"}]

# Check keep-outs
# Rows are cut back to the halo around every macro, and each channel mouth
# has a soft blockage. Once cells are legalized, none may lie in a halo.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set intruders {}
proc in_halo {box keep halo} {
  expr {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo}
}
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
  foreach macro $macros {
    if {[in_halo [$row getBBox] [$macro getBBox] [expr {$halo - 1}]]} {
      lappend intruders "row [$row getName] by [$macro getName]"
    }
  }
}
set legal 1
foreach inst $cells {
  if {![dict exists $row_heights [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach macro $macros {
    foreach inst $cells {
      if {[in_halo [$inst getBBox] [$macro getBBox] $halo]} {
        lappend intruders "[$inst getName] by [$macro getName]"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict keep-outs [expr {![llength $intruders] && $soft >= 3}] \
  [expr {[llength $intruders] ? "[llength $intruders] in halos: [lrange $intruders 0 4]" : "rows clear of $::env(MACRO_HALO) um halos, [expr {$legal ? "cells legalized and clear" : "cells not legalized yet"}], $soft soft blockages at channel mouths"}]

# Check pin sides and order
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc side_of {x0 y0 x1 y1} {
  global die
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

set sides {
  smp_* west east_* east mac_* north clk_mac north rst_mac_n north
  ring_* south test_* south scan_* south clk_smp south clk_ring south rst_smp_n south rst_ring_n south
}
set misplaced {}
set layers_wrong {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place x0 y0 x1 y1 layer
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side [side_of $x0 $y0 $x1 $y1]
  set wanted none
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, wanted $wanted"
  }
  if {[regexp {^(smp_data|east_data)\[(\d+)\]$} $name -> bus bit] && ($bit < 256) != ($y < $middle)} {
    lappend misplaced "$name in the wrong half"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    lappend layers_wrong "$name on $layer"
  }
  set position($name) [expr {$side in {west east} ? $y : $x}]
}
foreach bus {smp_data east_data east_tap_data mac_report_data} {
  set last -1
  for {set bit 0} {[info exists position($bus\[$bit\])]} {incr bit} {
    if {$position($bus\[$bit\]) <= $last} {
      lappend misplaced "$bus\[$bit\] out of bit order"
    }
    set last $position($bus\[$bit\])
  }
}
verdict "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults: [lrange $misplaced 0 5]" : "every port on its edge, buses in bit order, pol X south"}]

# Check routing layers
# Signals use M1 to M7, and only the supply pins stand on M9.
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M9"} {
            lappend layers_wrong "supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # Walk the routed wire's segments and vias
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
      lappend layers_wrong "net [$net getName] on $layer"
    }
  }
}
verdict "routing layers" [expr {![llength $layers_wrong] && $top_signal <= 7}] \
  [expr {[llength $layers_wrong] ? "[llength $layers_wrong] faults: [lrange $layers_wrong 0 5]" : "signals up to $::env(MAX_ROUTING_LAYER), supply pins on M9"}]

# Check scan flops
# Every register is an SDFH with SE on scan_en, through buffers at most,
# except those of the controllers and reset synchronizers.
proc source_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set kept_out {}
set file [open $::env(BUILD)/reports/modules.txt]
foreach module [split [string trim [read $file]] "\n"] {
  if {[regexp {^([^$]+)\$[^.]+\.(.*)$} $module -> kind path] && $kind in $::env(SCAN_EXCLUDE)} {
    lappend kept_out "$path."
  }
}
close $file
set scan 0
set exempt 0
set plain {}
set enables {}
set enable_sources {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [$inst getName]
  set outside 0
  foreach prefix $kept_out {
    if {[string first $prefix $name] == 0} {
      set outside 1
    }
  }
  if {$outside} {
    incr exempt
    continue
  }
  if {![string match SDF* $master]} {
    lappend plain "$name ($master)"
    continue
  }
  incr scan
  set enable [[$inst findITerm SE] getNet]
  if {![dict exists $enable_sources $enable]} {
    dict set enable_sources $enable [source_net $enable]
  }
  if {[dict get $enable_sources $enable] ne "scan_en"} {
    lappend enables $name
  }
}
verdict "scan flops" [expr {![llength $plain] && ![llength $enables] && $scan > 0}] \
  [expr {[llength $plain] || [llength $enables] ? "[llength $plain] plain flops [lrange $plain 0 4], [llength $enables] with SE off scan_en [lrange $enables 0 4]" : "$scan scan flops on scan_en, $exempt controller and reset synchronizer flops outside scan"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
