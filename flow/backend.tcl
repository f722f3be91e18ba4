# Back-end stage set-up

source flow/common.tcl

# Read both corners
# The SRAMs have a typical view only, which serves both corners with the
# derate that the SDC gives them.
proc read_corner_libraries {{corners {slow fast}}} {
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  if {"slow" in $corners} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(SLVT_SLOW_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner slow $lib
    }
  }
  if {"fast" in $corners} {
    foreach lib [concat $::env(FAST_LIBS) $::env(SLVT_FAST_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner fast $lib
    }
  }
}

# Keep SLVT to the clock tree
proc restrict_cells {args} {
  set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
  if {[llength $args]} {
    unset_dont_use $args
  }
}

# Free SLVT for setup repair
proc allow_slvt {} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE)
}

# Read the flow's constraints with the scan ports
# The stitched scan ports have their own file, which the stages before
# stitching never read.
proc read_backend_constraints {} {
  read_flow_constraints
  read_constraints $::env(FLOW_SCAN_SDC)
}

# Read routed parasitics
# They are read ahead of the constraints, so that the port budgets take their
# reference register from the routed clock arrivals.
proc read_routed_parasitics {spef {corners {slow fast}}} {
  if {$spef eq ""} {
    return
  }
  puts "parasitics from $spef"
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Load a back-end stage
# ASAP7 has one RC set, so both corners take the platform's layer values.
# Clock wires are estimated on M5, where the tree is routed.
proc load_backend {database {tree_built 1} {spef ""} {corners {slow fast}}} {
  read_db $database
  if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(SLVT_LEF)
  }
  read_corner_libraries $corners
  read_routed_parasitics $spef $corners
  set ::clock_tree_built $tree_built
  read_backend_constraints
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Limit the fanout that repair leaves
  # Routed nets of 50 to 78 loads ran as long chains, whose far pins saw
  # 1.8 times the wire delay of the global routes' estimate and slews up to
  # 386 ps against 320. The limit binds only the flow's repair.
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  set_wire_rc -clock -layer M5
  restrict_cells
}

# Load a stage in shift mode
# In shift every domain runs on scan_clk, so paths between domains are
# single-clock paths whose launch and capture trees differ by up to 190 ps
# (clk_ring against clk_mac). scan_en is freed here, because a clock gate
# whose test enable is held high passes no edge in OpenSTA, which would leave
# the gated registers untimed. The functional clocks then pass the
# controllers' muxes too, and are cut, since they reach only the
# controllers in shift.
proc load_shift_mode {database {spef ""}} {
  read_db $database
  if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(SLVT_LEF)
  }
  read_corner_libraries
  read_routed_parasitics $spef
  set ::clock_tree_built 1
  read_constraints $::env(SHIFT_SDC) scan_en
  set_false_path -from [get_clocks {clk_smp clk_mac}]
  set_false_path -to [get_clocks {clk_smp clk_mac}]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Report timing at both corners
proc report_corners {name {corners {slow fast}}} {
  set reports $::env(BUILD)/reports
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 \
      -fields {slew capacitance fanout} > $reports/$name.$corner.setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 \
      -fields {slew capacitance fanout} > $reports/$name.$corner.hold.txt
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.txt
  report_design_area
}

# Netlist queries
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [master_of $inst]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock muxes
# Every register clock passes a mux whose other input is scan_clk, so the
# first cells that scan_clk reaches through buffers are the tree roots. The
# result maps each mux to its domain, named after its functional clock port.
proc find_clock_roots {} {
  global clock_roots source_of
  set block [ord::get_db_block]
  array unset source_of
  set clock_roots [dict create]
  set scan_pins [dict create]
  set pending [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      } else {
        dict set clock_roots [$inst getName] {}
        dict set scan_pins [$inst getName] [$iterm getMTerm]
      }
    }
  }
  dict for {root scan_mterm} $scan_pins {
    set inst [$block findInst $root]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getMTerm] eq $scan_mterm} continue
      set source [clock_source [$iterm getNet]]
      if {[lindex $source 0] eq "port" && [regexp {^clk_(.+)$} [lindex $source 1] -> name]} {
        dict set clock_roots $root $name
      }
    }
    if {[dict get $clock_roots $root] eq ""} {
      error "clock mux $root has no functional clock port"
    }
    puts "clock mux $root roots domain [dict get $clock_roots $root]"
  }
  array unset source_of
  return $clock_roots
}

# Trace a clock net to its source
# Buffers, inverters and clock gates are passed. The result is a clock mux,
# a port, or nothing.
proc clock_source {net} {
  global clock_roots source_of
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set source {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [list port [[lindex $bterms 0] getName]]
    }
  } else {
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[dict exists $clock_roots [$inst getName]]} {
      set source [list root [$inst getName]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } elseif {[regexp {^ICG} $master]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    }
  }
  set source_of($name) $source
  return $source
}
