# ============================================================================
# route_held.tcl : route listed nets, every other wire held
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set input  $::env(ROUTE_HELD_INPUT)
set output $::env(ROUTE_HELD_OUTPUT)
load_design $input.odb $input.sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set work    $::env(OBJECTS_DIR)/route_held_$output
file delete -force $work
file mkdir $work

set splice [list python3 [file join [file dirname [info script]] .. scripts def_splice.py]]

# ----------------------------------------------------------------------------
# Listed nets
# ----------------------------------------------------------------------------

set nets_file $::env(ROUTE_HELD_NETS)
set channel [open $nets_file r]
set listed {}
foreach name [split [read $channel] \n] {
  if {[string trim $name] ne ""} {
    lappend listed [string trim $name]
  }
}
close $channel
if {[llength $listed] == 0} {
  error "Route held: no nets listed in $nets_file"
}

# The listed nets lose whatever wire they had, so that an edited net is
# routed anew from its pins.
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Route held: listed net $name is not in $input.odb"
  }
  if {[$net isSpecial]} {
    error "Route held: listed net $name is a special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# What the DEF does not carry, to be set again on the database read back
set connects {}
foreach rule [$block getGlobalConnects] {
  lappend connects [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern] \
                      [[$rule getNet] getSigType]]
}
set untouched_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouched_insts [$inst getName]
  }
}
set untouched_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend untouched_nets [$net getName]
  }
}

write_def $work/patched.def

# ----------------------------------------------------------------------------
# Scratch route and splice
# ----------------------------------------------------------------------------

set problems {}
set ::env(ROUTE_HELD_DEF)     $work/patched.def
set ::env(ROUTE_HELD_ROUTED)  $work/routed.def
set ::env(ROUTE_HELD_SUMMARY) $work/routed.summary
set ::env(ROUTE_HELD_DRC)     $reports/${output}_held_drc.rpt
file delete -force $::env(ROUTE_HELD_DRC)
set scratch_log $::env(LOG_DIR)/${output}_held_scratch.log
if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash [file join [file dirname [info script]] route_held_scratch.tcl] \
              >& $scratch_log} message]} {
  error "Route held: the scratch route stopped ($scratch_log): $message"
}
if {![file exists $::env(ROUTE_HELD_SUMMARY)] || ![file exists $::env(ROUTE_HELD_DRC)]} {
  error "Route held: the scratch route wrote no summary or no violation report ($scratch_log)"
}

set channel [open $::env(ROUTE_HELD_SUMMARY) r]
set summary [dict create {*}[read $channel]]
close $channel
foreach {key what} {violations "routing violations" faults "wiring faults (opens, dead ends)" \
                    antennas "antenna violations"} {
  if {![dict exists $summary $key]} {
    error "Route held: no $key in $::env(ROUTE_HELD_SUMMARY)"
  }
  if {[dict get $summary $key] > 0} {
    lappend problems "[dict get $summary $key] $what left by the route ($scratch_log)"
  }
}

# A listed net that the router left without wire is a miss; the splice
# still writes what it has, so that the other checks run on it.
set splice_log $work/splice.log
if {[catch {exec {*}$splice splice --patched $work/patched.def --routed $work/routed.def \
              --nets $nets_file --out $work/spliced.def >& $splice_log}]} {
  set channel [open $splice_log r]
  set message [join [split [string trim [read $channel]] \n] "; "]
  close $channel
  if {![file exists $work/spliced.def]} {
    error "Route held: the splice failed: $message"
  }
  lappend problems $message
}

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

odb::dbChip_destroy [$db getChip]
read_def $work/spliced.def
set block [ord::get_db_block]
read_sdc $results/$input.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

foreach rule $connects {
  lassign $rule net inst_pattern pin_pattern type
  add_global_connection -net $net -inst_pattern $inst_pattern -pin_pattern $pin_pattern \
    [expr {$type eq "GROUND" ? "-ground" : "-power"}]
}
foreach name $untouched_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $untouched_nets {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every listed net routed, every net without an open or a dead end, and
# every held net's wiring as in the start's DEF
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend problems "listed net $name not routed"
  }
}
set faults [check_wiring]
if {$faults > 0} {
  lappend problems "$faults wiring faults in the layout read back"
}

write_def $work/result.def
set compare_log $work/compare.log
if {[catch {exec {*}$splice compare --start $::env(ROUTE_HELD_START) --result $work/result.def \
              --nets $nets_file >& $compare_log}]} {
  set channel [open $compare_log r]
  lappend problems [string trim [read $channel]]
  close $channel
}

if {[llength $problems] > 0} {
  error "Route held: the result misses: [join $problems {; }]"
}
puts "Route held: [llength $listed] nets routed, every other wire as in $::env(ROUTE_HELD_START)"

orfs_write_db $results/$output.odb
orfs_write_sdc $results/$output.sdc
