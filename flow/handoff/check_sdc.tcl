# ============================================================================
# check_sdc.tcl : handed-off constraints on the netlist and parasitics
# ============================================================================

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# Warnings that name an object of the design or of a file read after the
# libraries
# with_output_to_variable drops errors, so the output is caught here.
proc read_quietly {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "check_sdc: $what: $message"
  }
  set warnings 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error|not found} $line]} {
      fail "$what: $line"
      incr warnings
    }
  }
  puts "check_sdc: $what with $warnings warnings"
}

foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_quietly "netlist" [list read_verilog $::env(HANDOFF_NETLIST)]
read_quietly "link" [list link_design scheduler]
read_quietly "parasitics" [list read_spef $::env(HANDOFF_SPEF)]
read_quietly "constraints" [list read_sdc $::env(HANDOFF_SDC)]

# Clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "check_sdc: clocks $clocks"
if {$clocks ne {apb_clk core_clk}} {
  fail "clocks are $clocks, not apb_clk and core_clk"
}

# Every driver of a net with a load annotated. Drivers without a load, such
# as an unread input port or an unused output of a cell, have no wire.
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} message]
set text [sta::redirect_string_end]
if {$failed} {
  error "check_sdc: annotation report: $message"
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "check_sdc: no annotation report"
}
set listed {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    lappend listed $name
  }
}
set dangling 0
foreach name $listed {
  set port [get_ports -quiet $name]
  set object [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
  if {$object eq ""} {
    fail "unannotated driver $name is neither a port nor a pin"
    continue
  }
  set net [expr {$port ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $object]}]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    fail "driver $name has [llength $loads] loads and no parasitics"
  } else {
    incr dangling
  }
}
puts "check_sdc: $unannotated drivers unannotated ($dangling without a load), $partial partially"
if {$unannotated != [llength $listed]} {
  fail "the annotation report lists [llength $listed] of $unannotated drivers"
}
if {$partial} {
  fail "$partial drivers partially annotated"
}

# The constraints time the design
foreach delay {max min} {
  set slack [sta::worst_slack_cmd $delay]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "no $delay slack"
  } else {
    puts [format "check_sdc: worst %s slack %.2f ps" $delay [sta::time_sta_ui $slack]]
  }
}

if {$failures} {
  puts "check_sdc: FAIL ($failures faults)"
  exit 1
}
puts "check_sdc: PASS"
