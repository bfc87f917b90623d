# ============================================================================
# closure_lp.tcl : closing repairs of the low-power part on its routed layout
# ============================================================================

# The part's routed layout (run L7) missed three figures at sign-off's
# extraction: one data pin at 72.2 ps (limit 70 ps), the inputs of leaf clock
# buffers behind one clock gate at 41.5 ps (limit 40 ps), and hold at FF at
# +3.5 ps (margin 10 ps). The repairs on the global routes never saw them: they
# read the far ends of long wires faster than extraction does. This stage
# reads the routed layout with the flow's own extraction, mends those figures
# with as few cells as it can, and routes only the nets that it touched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(FASTROUTE_TCL)
source $::env(LONGLIFE_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)

set start_status [dict create]
set start_master [dict create]
foreach instance [$block getInsts] {
  dict set start_status [$instance getName] [$instance getPlacementStatus]
  dict set start_master [$instance getName] [[$instance getMaster] getName]
}

# Filler cells only: the decap cells stay where they are
set fillers 0
foreach instance [$block getInsts] {
  if {[string match FILLER* [[$instance getMaster] getName]]} {
    dict unset start_status [$instance getName]
    dict unset start_master [$instance getName]
    odb::dbInst_destroy $instance
    incr fillers
  }
}
puts "Closure: $fillers filler cells removed"

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

# The estimates set the source from which the repairs price the nets that
# they change; every other net keeps its extracted parasitics. The modes are
# made once the extraction is read, since the port budgets count from the
# mean clock arrival that the constraints measure when read. Read before any
# parasitics, they counted from a register 2.2 ps later at FF than sign-off's
# (run C2), and hold at the ports read that much better than at sign-off.
global_route -start_incremental
estimate_parasitics -placement
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/5_closure_start.spef
read_spef -name routed $::env(RESULTS_DIR)/5_closure_start.spef
set ::repair_modes_spef routed
source $::env(REPAIR_MODES_TCL)

set data_limit  70.0
set clock_limit 40.0

proc pin_of {iterm} {
  return [get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Worst transition at the loads of a net
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
    error "Closure: no $delay path in scene $scene"
  }
  return $worst
}

proc hold_ends_under {scene margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $ends]
}

# Slack of each scene, hold ends under the margin, worst data and clock
# transitions, cells and area
proc report_figures {label} {
  puts "Closure: figures $label, ps"
  puts [format "Closure: %-12s %10s %10s %16s" Scene Setup Hold "Hold ends < 10"]
  set ::figures [dict create]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [worst_slack $scene max]
    set hold  [worst_slack $scene min]
    set ends  [hold_ends_under $scene $::env(HOLD_SLACK_MARGIN)]
    puts [format "Closure: %-12s %10.2f %10.2f %16d" $scene $setup $hold $ends]
    dict set ::figures $scene [list $setup $hold $ends]
  }
  set worst(data)  0.0
  set worst(clock) 0.0
  set where(data)  ""
  set where(clock) ""
  set over(data)   0
  set over(clock)  0
  foreach net [[ord::get_db_block] getNets] {
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "data"}]
    if {$kind eq "data" && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set limit [expr {$kind eq "clock" ? $::clock_limit : $::data_limit}]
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
    puts [format "Closure: worst %s transition %.1f ps at %s, %d pins over the limit" \
            $kind $worst($kind) $where($kind) $over($kind)]
    dict set ::figures over_$kind $over($kind)
  }
  set cells 0
  set area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
    }
  }
  puts [format "Closure: %d cells, cell area %.1f um2, %d hold buffers" $cells $area $hold_cells]
}

report_figures "on the routed layout, extracted"

# ----------------------------------------------------------------------------
# Rounds of repair and routing
# ----------------------------------------------------------------------------

# Each round repairs what the extraction shows, places the new and resized
# cells, and routes their nets again. Rerouted nets can move a figure back
# under its margin (run C1: hold at FF came out at 9.91 ps after the first
# round's 10.12), so a round follows while the routed result still misses.
set clock_slew_target [expr {$clock_limit * (1.0 - $::env(CLOCK_SLEW_MARGIN) / 100.0)}]
set clock_drivers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The flow's extraction reads far ends slower than sign-off's (77.5 against
# 72.2 ps on run L7's worst pin), so the design repair keeps half the flow's
# margin here, which reaches the 13 pins above 66.5 ps.
set data_slew_margin [expr {$::env(SLEW_MARGIN) / 2.0}]
set data_slew_target [expr {$data_limit * (1.0 - $data_slew_margin / 100.0)}]

# The flow's extraction reads some nets faster than sign-off's. On run C2,
# with the budgets counted as above, it read the hold ends at FF up to 2.2 ps
# better than sign-off's timing (median 1.0 ps over the 459 ends under
# 12 ps), so hold is repaired 2 ps past the flow's margin here.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}]

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                  -output_drc $reports/5_closure_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# A clock net whose far loads read slower than the limit less
# CLOCK_SLEW_MARGIN percent gets a stronger driver of the same kind, one step
# at a time. In run L7 one tree buffer behind the matcher's clock gate drives
# four leaf buffers spread over 51 um, and its far loads read 41.7 ps.
proc step_clock_drivers {} {
  set stepped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew [net_load_slew $net]
    if {$slew <= $::clock_slew_target} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts [format "Closure: clock net %s reads %.1f ps and has no cell driver" [$net getName] $slew]
      continue
    }
    set inst [$driver getInst]
    set step [lsearch $::clock_drivers [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $::clock_drivers] - 1} {
      puts [format "Closure: clock net %s reads %.1f ps behind %s, which has no stronger tree buffer" \
              [$net getName] $slew [[$inst getMaster] getName]]
      continue
    }
    set before $slew
    while {$slew > $::clock_slew_target && $step < [llength $::clock_drivers] - 1} {
      incr step
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_drivers $step]]
      set slew [net_load_slew $net]
    }
    incr stepped
    puts [format "Closure: clock net %s from %.1f to %.1f ps, %s now %s" [$net getName] $before $slew \
            [$inst getName] [lindex $::clock_drivers $step]]
  }
  return $stepped
}

# Whether the extracted figures still miss a target that a round can mend
proc misses {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    if {[worst_slack $scene min] < $::hold_margin} {
      return 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [net_load_slew $net] > $::data_slew_target} {
      return 1
    }
  }
  return 0
}

set placed_status [dict create]
proc repair_round {round kind} {
  set block [ord::get_db_block]
  # Placement status and size of every cell ahead of the round
  set status [dict create]
  set masters [dict create]
  foreach instance [$block getInsts] {
    dict set status [$instance getName] [$instance getPlacementStatus]
    dict set masters [$instance getName] [[$instance getMaster] getName]
  }
  if {$round > 1} {
    global_route -start_incremental
  }

  if {$kind eq "transitions"} {
    step_clock_drivers
  }
  repair_design -slew_margin $::data_slew_margin

  # Hold at every scene, with the delay cells allowed as in the flow's
  # repairs, and setup kept to its margin
  if {$kind eq "hold"} {
    set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::env(SETUP_SLACK_MARGIN) \
      {*}$::env(HOLD_REPAIR_OPTIONS) -verbose
    set_dont_use $delay_cells
  }

  report_figures "after the repairs of round $round, extracted but for the changed nets"

  # Cells that kept their size are locked, so that only new and resized
  # cells move.
  set changed [dict create]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $status $name]} {
      dict set changed $name new
    } elseif {[[$instance getMaster] getName] ne [dict get $masters $name]} {
      dict set changed $name resized
    } elseif {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
    }
  }
  set counts [dict create new 0 resized 0]
  dict for {name kind} $changed {
    dict incr counts $kind
  }
  puts "Closure: round $round, [dict get $counts new] cells added, [dict get $counts resized] resized"

  detailed_placement
  check_placement -verbose

  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $status $name] && ![dict exists $changed $name]} {
      $instance setPlacementStatus [dict get $status $name]
    }
  }

  # Every net on a new or resized cell is routed again
  set nets [dict create]
  dict for {name kind} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Closure: round $round, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::reports/congestion_closure_$round.rpt
  detailed_route {*}$::route_args

  extract_parasitics -for_timing
  report_figures "routed again in round $round, extracted"
}

# Transitions first, in a round of their own, so that the stronger clock
# drivers' nets are routed among few changes. With 740 hold buffers in the
# same round (run C3) the rerouted clock net read 41.8 ps, against 38.6 ps
# beside 45 new cells (run C2).
repair_round 1 transitions
set max_rounds 4
for {set round 2} {$round <= $max_rounds} {incr round} {
  repair_round $round hold
  if {![misses]} {
    break
  }
}
if {$round > $max_rounds} {
  puts "Closure: the figures still miss after $max_rounds rounds"
}

# ----------------------------------------------------------------------------
# Antennas, fill
# ----------------------------------------------------------------------------

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $reports/5_closure_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
  error "Closure: the design has unrouted nets"
}

# Figures of the routed result with every net extracted
extract_parasitics -for_timing
report_figures "final, extracted"

# The stage writes no database where its result misses: violations left by
# the last detailed route, setup under 0 or a hold end under the flow's
# margin in any scene, or a pin over its transition limit. Sign-off would
# find each of these too; here they stop the build at the stage that made
# them. A route blocked over one port's pin ended with 761 violations and
# three clock pins at up to 63.5 ps, and the stage had written its database
# (make lp-closure-case).
set problems {}
set drc_report $reports/5_closure_drc.rpt
if {![file exists $drc_report]} {
  error "Closure: the detailed route wrote no report $drc_report"
}
set channel [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  lappend problems "$violations routing violations ($drc_report)"
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  lassign [dict get $::figures $scene] setup hold ends
  if {$setup < 0.0} {
    lappend problems [format "setup %.2f ps in %s" $setup $scene]
  }
  if {$ends > 0} {
    lappend problems "$ends hold ends under $::env(HOLD_SLACK_MARGIN) ps in $scene"
  }
}
foreach kind {data clock} {
  if {[dict get $::figures over_$kind] > 0} {
    lappend problems "[dict get $::figures over_$kind] $kind pins over the transition limit"
  }
}
if {[llength $problems] > 0} {
  error "Closure: the result misses: [join $problems {; }]"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
