# ============================================================================
# eco2_timing.tcl : timing and end checks of the rewired layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco2_routed.odb 5_2_eco2_routed.sdc
source $::env(LONGLIFE_LAYERS)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Parasitics and modes
# ----------------------------------------------------------------------------

# The modes are made once the extraction is read, as in the part's closing
# stage, so that the port budgets count from the clock arrival with wires.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
write_spef $results/5_3_eco2.spef
read_spef -name routed $results/5_3_eco2.spef
set ::repair_modes_spef routed
source $::env(REPAIR_MODES_TCL)

set scenes {func_slow func_fast shift_slow shift_fast}
set data_limit  70.0
set clock_limit 40.0

proc pin_of {iterm} {
  return [get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc worst_slack {scene delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ECO2: no $delay path in scene $scene"
  }
  return $worst
}

proc ends_under {scene delay margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $ends]
}

# ----------------------------------------------------------------------------
# Setup and hold by scene
# ----------------------------------------------------------------------------

set problems {}
puts "ECO2: slack by scene, ps"
puts [format "ECO2: %-12s %10s %10s %14s %16s" Scene Setup Hold "Setup ends < 0" "Hold ends < 10"]
foreach scene $scenes {
  set setup [worst_slack $scene max]
  set hold  [worst_slack $scene min]
  set setup_ends [ends_under $scene max 0.0]
  set hold_ends  [ends_under $scene min $::env(HOLD_SLACK_MARGIN)]
  puts [format "ECO2: %-12s %10.2f %10.2f %14d %16d" $scene $setup $hold $setup_ends $hold_ends]
  if {$setup < 0.0} {
    lappend problems [format "setup %.2f ps in %s" $setup $scene]
  }
  if {$hold < 0.0} {
    lappend problems [format "hold %.2f ps in %s" $hold $scene]
  }
}

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

set worst(data)  0.0
set worst(clock) 0.0
set where(data)  ""
set where(clock) ""
set over(data)   0
set over(clock)  0
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "data"}]
  if {$kind eq "data" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [pin_of $iterm] slew_max]
    if {$slew > $limit} {
      incr over($kind)
    }
    if {$slew > $worst($kind)} {
      set worst($kind) $slew
      set where($kind) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach kind {data clock} {
  puts [format "ECO2: worst %s transition %.1f ps at %s, %d pins over the limit" \
          $kind $worst($kind) $where($kind) $over($kind)]
  if {$over($kind) > 0} {
    lappend problems "$over($kind) $kind pins over the transition limit"
  }
}

# ----------------------------------------------------------------------------
# Paths through the rewired nets
# ----------------------------------------------------------------------------

set channel [open $results/5_1_eco2_nets.txt r]
set listed [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set through [get_nets -quiet [lmap name $listed {string map {\\ \\\\} $name}]]
report_checks -path_delay max -through $through -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/5_3_eco2_setup.rpt
report_checks -path_delay min -through $through -group_path_count 20 -endpoint_path_count 1 \
  > $reports/5_3_eco2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco2_electrical.rpt

# ----------------------------------------------------------------------------
# Wiring against the base
# ----------------------------------------------------------------------------

# Every net but the rewired and emptied ones must carry the base's wiring,
# and the rewired nets' wire is given by layer beside the base's.
set result_def $::env(OBJECTS_DIR)/route_held_5_2_eco2_routed/result.def
set nets_files [list $results/5_1_eco2_nets.txt $results/5_1_eco2_emptied.txt]
set changed_nets $results/5_3_eco2_changed_nets.txt
exec cat {*}$nets_files > $changed_nets
set scripts [file join [file dirname [info script]] .. scripts]
if {[catch {exec python3 $scripts/def_splice.py compare --start $::env(ECO2_BASE_DEF) --result $result_def \
              --nets $changed_nets} message]} {
  lappend problems "wiring outside the touched nets differs from the base: $message"
} else {
  puts "ECO2: $message"
}
if {[catch {exec python3 $scripts/def_layers.py --base $::env(ECO2_BASE_DEF) --result $result_def \
              --nets {*}$nets_files > $reports/5_3_eco2_layers.rpt} message]} {
  lappend problems "no wiring by layer: $message"
}
puts [exec cat $reports/5_3_eco2_layers.rpt]

# ----------------------------------------------------------------------------
# End check
# ----------------------------------------------------------------------------

# No database is written where the rewired layout misses: setup or hold
# under 0 in any scene, a pin over its transition limit, or wiring changed
# outside the touched nets. Ends between 0 and the flow's hold margin are
# reported above and left to sign-off.
if {[llength $problems] > 0} {
  error "ECO2: the result misses: [join $problems {; }]"
}

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
