# ============================================================================
# checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the constraints is counted when it finds nothing and
# was not asked to be quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checks_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checks_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Ports that a set_max_delay bounds, as asynchronous inputs are
set bounded_ports {}
rename set_max_delay ::checks_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[sta::object_type $object] eq "Port"} {
        lappend ::bounded_ports [get_full_name $object]
      }
    }
  }
  uplevel 1 [list ::checks_set_max_delay {*}$args]
}

read_sdc $::env(SCHEDULER_SDC)
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# An endpoint that only asynchronous inputs reach is bounded by their
# set_max_delay, which the timer does not count as a constraint.
set setup_file $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set stream [open $setup_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set bounded 0
foreach line [lrange $lines 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    lappend failures "unconstrained endpoint [string trim $line]"
    continue
  }
  set starts [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}]
  set others {}
  foreach start $starts {
    if {$start ni $bounded_ports} {
      lappend others $start
    }
  }
  if {[llength $starts] == 0 || [llength $others] > 0} {
    lappend failures "unconstrained endpoint [get_full_name $pin], reached from [lrange $others 0 2]"
  } else {
    incr bounded
  }
}
puts "Endpoints reached only from bounded asynchronous inputs: $bounded"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set site   [$row getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros, not 8"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# Cells are not yet on their rows, so the grid is checked by itself.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  puts "Checks after global placement: [llength $failures] failures"
  exit 1
}
puts "Checks after global placement: all passed"
