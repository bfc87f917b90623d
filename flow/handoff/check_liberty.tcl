# ============================================================================
# check_liberty.tcl : boundary paths of the model against flat timing
# ============================================================================

set side   $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set input  $::env(HANDOFF_CHECK_INPUT)
set output $::env(HANDOFF_CHECK_OUTPUT)

# Flat: the routed netlist with its parasitics and the long-life derates.
# Model: the chip-level wrapper around the Liberty cell alone, whose arcs
# already carry the derates.
if {$side eq "flat"} {
  foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design scheduler
  read_spef $::env(HANDOFF_SPEF)
  source $::env(LONGLIFE_TCL)
} elseif {$side eq "model"} {
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design scheduler_chip
  if {[get_lib_cells -quiet */scheduler] eq ""} {
    error "check_liberty: $::env(HANDOFF_LIB) has no cell scheduler"
  }
} else {
  error "check_liberty: unknown side $side"
}

# Boundary constraints, the same on both sides
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 500 -clock core_clk [get_ports $input]
set_output_delay 550 -clock core_clk [get_ports $output]
set_load 5 [get_ports $output]

# Input to its first register, setup and hold; register to output, setup
set results [dict create]
foreach {name from to delay} [list input_setup $input "" max input_hold $input "" min output_setup "" $output max] {
  set arguments [list -path_delay $delay]
  if {$from ne ""} {
    lappend arguments -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend arguments -to [get_ports $to]
  }
  report_checks {*}$arguments -format full_clock_expanded -digits 2
  set path [find_timing_paths {*}$arguments]
  if {[llength $path] != 1} {
    error "check_liberty: no $name path ($side, $corner)"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "check_liberty: unparsed $name slack '$slack' ($side, $corner)"
  }
  dict set results $name $slack
  puts [format "check_liberty: %s %s %-13s slack %8.2f ps" $side $corner $name $slack]
}

if {$side eq "flat"} {
  set channel [open $::env(HANDOFF_FLAT_RESULT) w]
  puts $channel $results
  close $channel
  puts "check_liberty: PASS, flat timing at $corner read"
  exit 0
}

# Comparison
set channel [open $::env(HANDOFF_FLAT_RESULT) r]
set flat [read $channel]
close $channel
set tolerance $::env(HANDOFF_MODEL_TOLERANCE)
set failures 0
foreach name [dict keys $results] {
  if {![dict exists $flat $name] || ![string is double -strict [dict get $flat $name]]} {
    error "check_liberty: the flat result has no $name slack"
  }
  set difference [expr {[dict get $results $name] - [dict get $flat $name]}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %s %-13s model %8.2f ps, flat %8.2f ps, difference %+6.2f ps, limit %.1f ps" $verdict $corner \
    $name [dict get $results $name] [dict get $flat $name] $difference $tolerance]
}
if {$failures} {
  puts "check_liberty: FAIL at $corner ($failures of [dict size $results] paths)"
  exit 1
}
puts "check_liberty: PASS at $corner"
