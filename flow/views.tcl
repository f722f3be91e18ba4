# Hand-off views

source flow/common.tcl

set views $::env(VIEWS)
set view $::env(VIEW)

set digest $::env(VIEW_LAYOUT_DIGEST)
if {![regexp {^[0-9a-f]{16}$} $digest]} {
  error "views: the layout's digest '$digest' is not a SHA-256 prefix"
}

# Head a view with its generator and the layout's digest
# The header is written here and not when the views are committed, because
# sign-off compares the committed LEF with the built one byte for byte. The
# digest of the final DEF names the layout, so a rebuild of the same layout
# from any later commit writes the same header.
proc stamp {path open_comment close_comment} {
  global digest
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file [string trim "$open_comment Written by flow/views.tcl from the final layout, DEF SHA-256 $digest $close_comment"]
  puts -nonewline $file $text
  close $file
}

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path is missing or empty"
  }
  puts [format "views: wrote %s, %d bytes" $path [file size $path]]
}

# Write the abstract and the netlists
if {$view eq "layout"} {
  read_db $build/6_final.odb
  progress "views: read $build/6_final.odb"

  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  stamp $views/$top.lef "#" ""
  written $views/$top.lef

  # Leave the taps and fillers out of the logical netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  written $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_physical.v
  written $views/${top}_physical.v
  exit
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# Read one corner
# Each corner has a session of its own, because with both corners loaded
# write_timing_model gives the fast view the slow clock-to-output delays.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
progress "views: read $build/6_final.odb and $build/6_final.spef at $corner"

# Read the mode's constraints without their drivers
# write_timing_model counts the driving cell of a clock port into every arc,
# so set_driving_cell is left out here and added back to the written SDC.
set model_sdc $::env(VIEWS_WORK)/$mode.sdc
set drivers {}
set output [open $model_sdc w]
foreach path $::env(VIEW_SDC) {
  set input [open $path]
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index $line end] eq "\\"} {
        error "$path: a set_driving_cell line continues on the next line"
      }
      lappend drivers $line
    } else {
      puts $output $line
    }
  }
  close $input
}
close $output
set ::clock_tree_built 1
set free_ports [dict get {func test_mode shift scan_en capture {}} $mode]
read_constraints $model_sdc $free_ports
set_propagated_clock [all_clocks]

# Write the mode's constraints
# write_sdc resolves the reference pins of the port delays, so the file
# needs no helper script.
if {$corner eq "ss"} {
  set sdc $views/${top}_$mode.sdc
  write_sdc -no_timestamp $sdc
  stamp $sdc "#" ""
  set output [open $sdc a]
  puts $output "\n# Drivers of the inputs, left out of the timing models"
  puts $output [join $drivers \n]
  puts $output "\n# Test pins, free in the timing models"
  foreach case $::freed_cases {
    lassign $case value port
    puts $output "set_case_analysis $value \[get_ports {$port}\]"
  }
  close $output
  written $sdc
}

# Cut the paths from the freed test pins
# OpenSTA passes no edge through a clock gate whose enable is held constant,
# which would leave the gated registers untimed, so the test pin was left
# free when the constraints were read. It is still constant in the mode, so
# paths from it are cut to keep it out of the model's arcs. In shift the functional clocks then pass the controllers'
# muxes too, and are cut, because they reach only the controllers.
switch $mode {
  func {
    set_false_path -from [get_ports test_mode]
  }
  shift {
    set_false_path -from [get_ports scan_en]
    set_false_path -from [get_clocks {clk_smp clk_mac}]
    set_false_path -to [get_clocks {clk_smp clk_mac}]
  }
}

# Write the timing model
set liberty $views/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $liberty
stamp $liberty "/*" "*/"
written $liberty
progress "views: $mode at $corner done"
