# Shared stage set-up

set build $::env(BUILD)
set top $::env(TOP)

proc read_libraries {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read constraints strictly
# Every object query in the SDC must match something, so the wrappers below
# turn an empty match into an error while the file is read.
#
# The case values on the ports named in free are left out, and listed in
# ::freed_cases. OpenSTA passes no rising edge through a clock gate whose
# enable or test enable is held at 1, and the port budgets take their
# reference register while the file is read, so with the case values in
# place they took it among the few registers ahead of the gates. In run rel-e
# that was occ_mac.scan_en_sync.stage_1_reg, 38.6 ps later at SS than the
# register near the mean that sign-off takes.
proc read_constraints {path {free {}}} {
  set ::free_ports $free
  set ::freed_cases {}
  rename ::set_case_analysis ::held_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] in $::free_ports} {
        lappend ::freed_cases [list $value [get_full_name $object]]
      } else {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      ::held_set_case_analysis $value $kept
    }
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  rename ::set_case_analysis {}
  rename ::held_set_case_analysis ::set_case_analysis
  if {$failed} {
    error "$path: $message"
  }
}

# Read the flow's constraints
# OpenSTA passes no rising edge through an ICG whose enable is held at 1, so
# with test_mode held low the controllers' gates would leave both fast
# domains unclocked. The flow leaves test_mode free: the gates then stay
# timed, and the shift mux still selects the functional clock because
# scan_en stays low.
proc read_flow_constraints {} {
  read_constraints $::env(FLOW_SDC) test_mode
}

# Print a progress line with the wall time
proc progress {message} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $message"
}

proc load_stage {database} {
  read_db $database
  read_libraries
  read_flow_constraints
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Check timing set-up
proc check_constraints {} {
  set errors [sta::check_timing_cmd 0 0 1 1 1 1 1]
  foreach error $errors {
    puts "ERROR: [lindex $error 0]"
    foreach object [lrange $error 1 20] {
      puts "  $object"
    }
  }
  if {[llength $errors]} {
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# Check supply pins
# Cells that are not legalized yet stand off the rails, so the grid check
# then looks at fixed instances only.
proc check_supplies {{legal 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every pin connected"
}

# Check macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "ERROR: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "ERROR: $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "ERROR: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} {
    error "$faults macro faults"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Report timing at the slow corner
proc report_stage_timing {name} {
  set reports $::env(BUILD)/reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/$name.setup.txt
  report_checks -path_delay min -group_path_count 5 > $reports/$name.hold.txt
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "timing: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  foreach clock {clk_smp clk_mac} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -to [all_registers -data_pins -clock $clock] -format end > $reports/$name.$clock.txt
  }
  report_design_area
}

proc save_stage {database {legal 1}} {
  check_macros
  check_supplies $legal
  check_constraints
  write_db $database
  puts "saved $database"
}
