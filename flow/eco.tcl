# Timing ECO

source flow/backend.tcl

# Load the mode
# The setup pass loads the slow corner only, as sign-off does when it judges
# setup at SS. With both corners loaded, a port budget takes the register
# nearest the mean clock arrival at both corners at once, where sign-off
# takes the one nearest it at the corner that it judges. The functional pass
# then works with both corners on hold, and the shift pass mends only hold
# with the shift constraints, because in shift the crossings become scan_clk
# paths between trees that differ by up to 80 ps. It frees scan_en as the
# shift repair does.
set mode func
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}

# Take the routed parasitics
# Sign-off's own extraction is taken when it is given, else the routing
# stage's. Extraction in this session would drop the router's patches.
set spef $build/5_3_route.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
}

set corners {slow fast}
if {$mode eq "setup"} {
  set corners {slow}
  set source_db $build/5_3_route.odb
  set target_db $build/5_4_eco_setup.odb
  load_backend $source_db 1 $spef $corners
  set records $build/reports/eco_setup_changes.txt
} elseif {$mode eq "func"} {
  set source_db $build/5_4_eco_setup.odb
  set target_db $build/5_4_eco.odb
  load_backend $source_db 1 $spef
  set records $build/reports/eco_changes.txt
} elseif {$mode eq "shift"} {
  set source_db $build/5_4_eco.odb
  set target_db $build/5_4_eco.odb
  load_shift_mode $source_db $spef
  set records $build/reports/eco_shift_changes.txt
} else {
  error "eco: unknown mode $mode"
}
puts "eco: $mode pass on $source_db"

set block [ord::get_db_block]
report_corners 5_4_eco_${mode}_before $corners

# List the pins whose slew comes within a margin of its limit
# The design limit is lowered for the report and then set back to the kit's
# 320 ps. It also gives the SRAM pins a limit, which their views lack and
# sign-off does not judge, so they are left out.
proc slew_pins {limit margin} {
  set report $::env(BUILD)/reports/5_4_eco_slew.txt
  set_max_transition [expr {$limit - $margin}] [current_design]
  report_check_types -max_slew -violators -corner slow > $report
  set_max_transition $limit [current_design]
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins $name
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# Keep the database when there is nothing to do
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$mode eq "shift"} {
  set setup 0
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$mode eq "setup"} {
  set hold 0
}
set slew_near 0
if {$mode eq "setup"} {
  set slew_near [llength [slew_pins 320 $::env(ECO_SLEW_MARGIN)]]
}
set reason ""
if {$setup >= 0 && $hold >= 0 && $slew_near == 0} {
  set reason "no violation on the routed database, nothing to change"
} elseif {!$::env(ECO)} {
  set reason [format "skipped with ECO=0, setup %.1f ps, hold %.1f ps and %d pins near the slew limit stand" $setup $hold $slew_near]
}
if {$reason ne ""} {
  puts "eco: $reason"
  set channel [open $records w]
  puts $channel "# Cells changed by flow/eco.tcl: none, $reason"
  close $channel
  if {$source_db ne $target_db} {
    file copy -force $source_db $target_db
    file mtime $target_db [clock seconds]
  }
  exit
}

# Threshold-voltage flavours, slowest first
# The three flavours of an ASAP7 cell share their outline, pins and
# obstructions and differ only in the implant layers, so a swap keeps every
# routed wire and the parasitics stay valid.
set flavours {R L SL}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

proc next_flavour {flavour step} {
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0} {
    return ""
  }
  return [lindex $::flavours $index]
}

# Describe a master's footprint
# Size, site, symmetry, pin shapes and obstructions, with the implant layers
# left out.
proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "IMPLANT"} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90] [lsort $shapes]]
}

# Find a master's twin in another flavour
# The twin must have the same footprint and, unless it is a filler, Liberty
# views at every loaded corner, or NULL is returned. Every answer is kept,
# since the same few masters recur.
proc twin_of {master flavour} {
  global twins
  set name [regsub {_(R|L|SL)$} [$master getName] _$flavour]
  set key "[$master getName] $name"
  if {![info exists twins($key)]} {
    set twin [[ord::get_db] findMaster $name]
    set timed [expr {[$master getType] eq "CORE_SPACER" || [llength [get_lib_cells -quiet */$name]] >= [llength $::corners]}]
    if {$twin ne "NULL" && (!$timed || [footprint $twin] ne [footprint $master])} {
      puts "eco: $name differs from [$master getName] or lacks a corner, never swapped"
      set twin NULL
    }
    set twins($key) $twin
  }
  return $twins($key)
}

# Decide which cells may change
# Clock cells, macros, fill and taps stay. Registers stay out of the setup
# direction, since flops are kept LVT or RVT, and may only slow down for
# hold.
proc swappable {inst direction} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(ICG|DHL|DLL|TIE|DFFASR)} $name]} {
    return 0
  }
  if {[regexp {^(SDF|DFF)} $name] && $direction > 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Swap a cell, keeping the first master it had
proc swap_cell {inst flavour reason} {
  global changes slvt_cells
  set master [$inst getMaster]
  set twin [twin_of $master $flavour]
  if {$twin eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  if {![dict exists $changes $name]} {
    dict set changes $name [list [$master getName] $reason]
  }
  if {[$master getType] ne "CORE_SPACER"} {
    if {[flavour_of $master] eq "SL"} {
      incr slvt_cells -1
    }
    if {$flavour eq "SL"} {
      incr slvt_cells
    }
  }
  $inst swapMaster $twin
  return 1
}

# List the cells on a timing path
# Each cell comes with its stage delay, from its input pin on the path to
# its output. The launching register has no stage delay here.
proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        lappend stages [list $inst $delay]
      }
    }
    set previous $arrival
  }
  return $stages
}

# Find the cells that touch a path
# A cell on any net of the data path or of either clock path counts, because
# its input capacitance loads that net.
proc touching_cells {path_end} {
  set pins [[$path_end path] pins]
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} {
    lappend pins {*}[$clock_path pins]
  }
  set cells [dict create]
  foreach pin $pins {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach load [get_pins -of_objects $net] {
      set inst [sta::sta_to_db_inst [$load instance]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  return [dict keys $cells]
}

# Find the clock cell that drives a path's launching register
# Returns the gate or leaf buffer on the register's clock pin, or NULL.
proc launch_clock_driver {path_end} {
  set pin [get_property [lindex [get_property $path_end points] 0] pin]
  if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || ![is_register $inst]} {
    return NULL
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL" || ![regexp {^(ICG|BUF)} [master_of [$driver getInst]]]} {
    return NULL
  }
  return [$driver getInst]
}

# Collect the failing hold endpoints at both corners
proc hold_failures {{margin 0}} {
  set failures [dict create]
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      dict set failures [list $corner [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $failures
}

# Find the hold endpoints that a change made worse
# An endpoint counts when it passed before and fails now, or, unless worse
# is 0, failed before and fails by more now. Corner and pin are returned,
# because a path found here is freed by the next search.
proc hold_offenders {reference {worse 1}} {
  set offenders {}
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set key [list $corner [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $reference $key] || ($worse && $slack < [dict get $reference $key] - 0.01)} {
        lappend offenders $key
      }
    }
  }
  return $offenders
}

# Undo the swaps on hold paths that got worse
# A swap counts when its cell touches such a path. When none does, every
# swap in applied is undone. The names undone are returned.
proc undo_for_hold {applied reference} {
  set undone {}
  while {[llength [set offenders [hold_offenders $reference]]]} {
    set culprits {}
    foreach offender $offenders {
      lassign $offender corner pin
      set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to $pin \
                              -group_path_count 1 -endpoint_path_count 1] 0]
      foreach name [touching_cells $path_end] {
        if {[dict exists $applied $name]} {
          lappend culprits $name
        }
      }
    }
    if {![llength $culprits]} {
      set culprits [dict keys $applied]
    }
    if {![llength $culprits]} {
      error "hold got worse on [llength $offenders] endpoints with no swap left to undo"
    }
    foreach name [lsort -unique $culprits] {
      lassign [dict get $applied $name] inst previous
      puts "eco: undid [$inst getName] [flavour_of $previous]->[flavour_of [$inst getMaster]] for hold"
      swap_cell $inst [flavour_of $previous] setup
      dict unset applied $name
      lappend undone $name
    }
  }
  return $undone
}

proc hold_tns {} {
  set total 0.0
  foreach corner $::corners {
    set total [expr {$total + [total_negative_slack -min -corner $corner]}]
  }
  return $total
}

# Summarize timing at both corners
proc timing_figures {} {
  set figures {}
  foreach {check corner} {max slow max fast min fast min slow} {
    if {$corner ni $::corners} {
      lappend figures NaN NaN
      continue
    }
    lappend figures [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]
  }
  return $figures
}

# Count the SLVT share as the cell mix check does
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[flavour_of $master] eq "SL"} {
    incr slvt_cells
  }
}
set slvt_before $slvt_cells
set figures_before [timing_figures]
set hold_reference [hold_failures]
set changes [dict create]
set blocked [dict create]
puts [format "eco: SLVT share %.2f%% (%d of %d cells), %d failing hold endpoints" \
  [expr {100.0 * $slvt_cells / $cells}] $slvt_cells $cells [dict size $hold_reference]]

# Speed up the cells on the failing setup paths
# Each round moves a cell one flavour faster, RVT to LVT before LVT to SLVT,
# and picks the cells with the longest stages on each path until their
# estimated gain covers the path's miss. A fifth of the stage delay is the
# estimate for one step. Swaps that make a hold endpoint fail, or fail by
# more, are undone and never tried again. No cell turns SLVT once SLVT
# reaches half of the 32% cap, which leaves room for later tree changes.
set setup_target [expr {double($::env(ECO_SETUP_MARGIN))}]
set step_gain 0.2
set slvt_ceiling 16.0
for {set round 1} {$mode ne "shift" && $round <= 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
                   -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} break
  set chosen [dict create]
  foreach path_end $path_ends {
    set need [expr {$setup_target - [sta::time_sta_ui [$path_end slack]]}]
    set options {}
    foreach stage [path_stages $path_end] {
      lassign $stage inst delay
      set name [$inst getName]
      if {[dict exists $chosen $name]} {
        set need [expr {$need - $step_gain * $delay}]
        continue
      }
      if {[dict exists $blocked $name] || ![swappable $inst 1]} continue
      set flavour [next_flavour [flavour_of [$inst getMaster]] 1]
      if {$flavour eq ""} continue
      lappend options [list $delay $inst $flavour]
    }
    foreach option [lsort -real -decreasing -index 0 $options] {
      if {$need <= 0} break
      lassign $option delay inst flavour
      dict set chosen [$inst getName] [list $inst $flavour]
      set need [expr {$need - $step_gain * $delay}]
    }
  }
  if {![dict size $chosen]} {
    puts "eco: round $round finds no cell left to speed up"
    break
  }

  # Apply the round
  set applied [dict create]
  dict for {name choice} $chosen {
    lassign $choice inst flavour
    if {$flavour eq "SL" && 100.0 * ($slvt_cells + 1) / $cells > $slvt_ceiling} continue
    set previous [$inst getMaster]
    if {[swap_cell $inst $flavour setup]} {
      dict set applied $name [list $inst $previous]
    } else {
      dict set blocked $name 1
    }
  }

  # Undo the swaps that hurt hold
  set undone [undo_for_hold $applied $hold_reference]
  foreach name $undone {
    dict unset applied $name
    dict set blocked $name 1
  }
  puts [format "eco: round %d, %d cells one flavour faster, %d undone for hold, setup WNS %.1f ps, TNS %.1f ps" \
    $round [dict size $applied] [llength $undone] [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
}

# Speed up the drivers of slow edges
# Routed slews ended up to 0.5 ps over the 320 ps limit at SS on two data
# pins in run rel-e. The driver of each pin within ECO_SLEW_MARGIN of the
# limit moves one flavour faster, which sharpens its edge without moving a
# wire. Swaps that make hold worse are undone.
for {set round 1} {$mode eq "setup" && $round <= 3} {incr round} {
  set applied [dict create]
  set near [slew_pins 320 $::env(ECO_SLEW_MARGIN)]
  foreach name $near {
    set pin [get_pins $name]
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$other instance]]
      if {$inst eq "NULL" || [dict exists $applied [$inst getName]] || ![swappable $inst 1]} continue
      set flavour [next_flavour [flavour_of [$inst getMaster]] 1]
      if {$flavour eq "" || ($flavour eq "SL" && 100.0 * ($slvt_cells + 1) / $cells > $slvt_ceiling)} continue
      set previous [$inst getMaster]
      if {[swap_cell $inst $flavour slew]} {
        dict set applied [$inst getName] [list $inst $previous]
      }
    }
  }
  set undone [undo_for_hold $applied $hold_reference]
  puts [format "eco: slew round %d, %d pins within %s ps of the limit, %d drivers one flavour faster, %d undone for hold" \
    $round [llength $near] $::env(ECO_SLEW_MARGIN) [expr {[dict size $applied] - [llength $undone]}] [llength $undone]]
  if {[dict size $applied] == [llength $undone]} break
}
if {$mode eq "setup"} {
  puts "eco: [llength [slew_pins 320 0]] pins over the slew limit at SS"
}

# Slow down cells on the failing hold paths
# Each cell on the worst path to a failing endpoint, the capturing register
# and last the clock cell of the launching register are tried one flavour
# slower. The clock cell is there because a register behind a gate on a
# lightly loaded tree net can launch 80 ps ahead of one behind a gate on a
# crowded net, with every data cell between them already RVT. Endpoints
# within ECO_HOLD_MARGIN of failing are taken too, because the margin covers
# the small differences between this session's timing and sign-off's. A swap
# is kept only when the endpoint improves, the hold TNS of both corners gets
# no worse, setup at the slow corner stays met or gets no worse, and no
# passing hold endpoint fails. Other failing endpoints may lose a little, because a register's
# clock pin load moves the clock arrival of its neighbours.
set hold_target $::env(ECO_HOLD_MARGIN)
set hold_tried [dict create]
set hold_keys {}
if {$mode ne "setup"} {
  set hold_keys [dict keys [hold_failures $hold_target]]
}
foreach key $hold_keys {
  lassign $key corner endpoint
  while {1} {
    set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $hold_target} break
    set candidates {}
    foreach stage [lreverse [path_stages $path_end]] {
      lappend candidates [lindex $stage 0]
    }
    lappend candidates [sta::sta_to_db_inst [$endpoint instance]]
    set launch_clock [launch_clock_driver $path_end]
    lappend candidates $launch_clock
    set trial ""
    foreach inst $candidates {
      if {$inst eq "NULL" || [dict exists $hold_tried [$inst getName]]} continue
      if {$inst ne $launch_clock && ![swappable $inst -1]} continue
      set flavour [next_flavour [flavour_of [$inst getMaster]] -1]
      if {$flavour ne ""} {
        set trial $inst
        break
      }
    }
    if {$trial eq ""} break
    set endpoint_slack [get_property $endpoint slack_min]
    set setup_floor [expr {min($setup_target, [worst_slack -max -corner slow]) - 0.01}]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold_total [hold_tns]
    set reference [hold_failures]
    set previous [$trial getMaster]
    if {![swap_cell $trial $flavour hold]} {
      dict set hold_tried [$trial getName] 1
      continue
    }
    set change "[$trial getName] [flavour_of $previous]->$flavour"
    if {[get_property $endpoint slack_min] <= $endpoint_slack + 0.01 ||
        [hold_tns] < $hold_total - 0.01 ||
        [worst_slack -max -corner slow] < $setup_floor ||
        [total_negative_slack -max -corner slow] < $setup_tns - 0.01 ||
        [llength [hold_offenders $reference 0]]} {
      swap_cell $trial [flavour_of $previous] hold
      dict set hold_tried [$trial getName] 1
      puts "eco: undid $change, it did not help or cost setup or other hold"
    } else {
      puts [format "eco: kept %s, hold at the endpoint %.1f ps" $change [get_property $endpoint slack_min]]
    }
  }
  puts [format "eco: hold at %s: %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_min]]
}

# Drop the swaps that ended where they started
dict for {name change} $changes {
  if {[[[$block findInst $name] getMaster] getName] eq [lindex $change 0]} {
    dict unset changes $name
  }
}

# Match the fillers to the changed cells
# The filler step gives a gap the implant of the cell on its left, or of the
# cell on its right at the start of a row, so those fillers take the new
# flavour. The kit's deck only forbids overlapping VT layers, and each
# cell's VT layer covers exactly its outline, so this is not needed for DRC,
# but it leaves no one-site implant islands.
set rows [dict create]
dict for {name change} $changes {
  dict set rows [[[$block findInst $name] getBBox] yMin] 1
}
set fillers_by_start [dict create]
set fillers_by_end [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  dict set fillers_by_start "[$box xMin] [$box yMin]" $inst
  dict set fillers_by_end "[$box xMax] [$box yMin]" $inst
}
set core_left [[$block getCoreArea] xMin]
set fillers {}
dict for {name change} $changes {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set y [$box yMin]
  set x [$box xMax]
  while {[dict exists $fillers_by_start "$x $y"]} {
    set filler [dict get $fillers_by_start "$x $y"]
    lappend fillers [list $filler [flavour_of [$inst getMaster]]]
    set x [[$filler getBBox] xMax]
  }
  set x [$box xMin]
  set run {}
  while {[dict exists $fillers_by_end "$x $y"]} {
    set filler [dict get $fillers_by_end "$x $y"]
    lappend run [list $filler [flavour_of [$inst getMaster]]]
    set x [[$filler getBBox] xMin]
  }
  if {$x == $core_left} {
    lappend fillers {*}$run
  }
}
set matched 0
foreach item $fillers {
  lassign $item filler flavour
  if {[flavour_of [$filler getMaster]] ne $flavour && [swap_cell $filler $flavour filler]} {
    incr matched
  }
}

# Record every changed instance
set counts [dict create]
set channel [open $records w]
puts $channel "# Cells changed by flow/eco.tcl in its $mode pass on $source_db: instance, master before, master after, reason"
dict for {name change} $changes {
  lassign $change original reason
  set master [[$block findInst $name] getMaster]
  puts $channel "$name [lindex $change 0] [$master getName] $reason"
  if {$reason ne "filler"} {
    regexp {_(R|L|SL)$} $original -> from
    dict incr counts "$from->[flavour_of $master]"
  }
}
close $channel
set swapped [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "eco: $swapped cells swapped, $matched fillers matched, listed in $records"
dict for {pair count} $counts {
  puts "eco:   $pair $count"
}
puts [format "eco: SLVT share %.2f%% before, %.2f%% after (%d and %d of %d cells)" \
  [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_cells / $cells}] $slvt_before $slvt_cells $cells]
set names {"setup slow WNS" "setup slow TNS" "setup fast WNS" "setup fast TNS"
  "hold fast WNS" "hold fast TNS" "hold slow WNS" "hold slow TNS"}
foreach name $names before $figures_before after [timing_figures] {
  if {$before eq "NaN"} continue
  puts [format "eco: %-15s %9.1f ps before, %9.1f ps after" $name $before $after]
}
report_parasitic_annotation

# Save the swapped database
# The shift constraints leave the functional clocks' registers with two
# clocks and free scan_en, so the constraint check runs in the functional
# pass only.
check_placement
global_connect
if {$mode eq "func"} {
  save_stage $target_db
} else {
  write_db $target_db
  puts "saved $target_db"
}
report_corners 5_4_eco_$mode $corners
