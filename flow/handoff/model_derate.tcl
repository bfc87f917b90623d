#!/usr/bin/env tclsh
# ============================================================================
# model_derate.tcl : long-life derates on clock-to-output arcs
# ============================================================================

# The layout tool's write_timing_model derates the setup, hold and clock tree
# arcs but leaves the long-life cell derates out of the clock-to-output arcs,
# and OpenSTA's own writer leaves them out as well. Their delay tables are
# scaled here: the late groups by the late cell derate and the early groups,
# which the writer marks with an sdf_cond, by the early one. The wire delays
# on those paths get the cell derate too, which leaves the arcs up to 3 ps
# pessimistic at SS. Transitions stay, as the derates apply to delays only.
lassign $argv raw output longlife corner

# ----------------------------------------------------------------------------
# Cell derates of the corner
# ----------------------------------------------------------------------------

# The long-life file runs in its own interpreter, where its timing commands
# only record the derates that it sets on the whole design.
set reader [interp create]
$reader eval [list set ::longlife_corner $corner]
$reader eval {
  set derates {}
  proc set_timing_derate {args} {
    set options [lsearch -all -inline -regexp $args {^-[a-z]}]
    set operands [lsearch -all -inline -not -regexp $args {^-[a-z]}]
    if {[llength $operands] == 1} {
      foreach side {-early -late} {
        foreach type {-cell_delay -net_delay} {
          if {$side in $options && $type in $options} {
            dict set ::derates $type $side [lindex $operands 0]
          }
        }
      }
    }
  }
  proc get_lib_cells {args} { return lib_cell }
  proc current_design {} { return design }
  proc all_clocks {} { return clocks }
  proc set_max_transition {args} {}
}
$reader eval [list source $longlife]
set derates [$reader eval {set derates}]
interp delete $reader

foreach side {-early -late} {
  if {![dict exists $derates -cell_delay $side]} {
    error "model_derate: $longlife sets no $side cell derate for $corner"
  }
  set value [dict get $derates -cell_delay $side]
  if {![string is double -strict $value] || $value < 0.5 || $value > 1.5} {
    error "model_derate: $side cell derate '$value' of $corner is out of range"
  }
}
set early [dict get $derates -cell_delay -early]
set late  [dict get $derates -cell_delay -late]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set channel [open $raw r]
set lines [split [read $channel] "\n"]
close $channel

if {[lsearch -regexp $lines {Early times stand in the groups with an sdf_cond}] < 0} {
  error "model_derate: $raw does not mark its early groups with an sdf_cond"
}

proc scale_values {line factor} {
  set result ""
  set start 0
  foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line] {
    lassign $range first last
    set number [format %.2f [expr {[string range $line $first $last] * $factor}]]
    set number [regsub {\.?0+$} $number ""]
    append result [string range $line $start [expr {$first - 1}]] $number
    set start [expr {$last + 1}]
  }
  append result [string range $line $start end]
  return $result
}

# A timing group is held until it closes, as its type and sdf_cond may follow
# its tables.
proc finish_group {group} {
  global early late counts
  set text [join $group "\n"]
  if {![regexp -line {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $text]} {
    return $group
  }
  if {[regexp -line {^\s*sdf_cond\s*:} $text]} {
    set side early
    set factor $early
  } else {
    set side late
    set factor $late
  }
  set tables 0
  set result {}
  set table ""
  set in_values 0
  foreach line $group {
    if {[regexp {^\s*([a-z_]+)\s*\([^)]*\)\s*\{} $line -> table]} {
      if {$table in {cell_rise cell_fall}} {
        incr tables
      } else {
        set table ""
      }
    }
    if {$table ne "" && [regexp {^\s*values\s*\(} $line]} {
      set in_values 1
    }
    if {$in_values} {
      lappend result [scale_values $line $factor]
      if {[string first ")" $line] >= 0} {
        set in_values 0
      }
    } else {
      lappend result $line
    }
  }
  if {$tables == 0} {
    error "model_derate: a clock-to-output group without delay tables"
  }
  dict incr counts $side
  return $result
}

set counts {early 0 late 0}
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      lappend kept {*}[finish_group $group]
    }
    continue
  }
  lappend kept $line
}
if {$depth != 0} {
  error "model_derate: $raw ends inside a timing group"
}

# Every clock-to-output arc has an early and a late group
if {[dict get $counts late] == 0 || [dict get $counts early] != [dict get $counts late]} {
  error "model_derate: $raw has [dict get $counts late] late and [dict get $counts early] early clock-to-output groups"
}

set channel [open $output w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts [format "model_derate: %s, %d clock-to-output arcs scaled by %s (late) and %s (early)" \
  $corner [dict get $counts late] $late $early]
