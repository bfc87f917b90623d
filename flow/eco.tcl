# ============================================================================
# eco.tcl : functional patch of the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] modes.tcl]
source $::env(LONGLIFE_LAYERS)

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_status [dict create]
foreach instance [$block getInsts] {
  dict set start_status [$instance getName] [$instance getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Filler cells only: the decap cells of release 1.1 stay where they are
foreach instance [$block getInsts] {
  if {[string match FILLER* [[$instance getMaster] getName]]} {
    odb::dbInst_destroy $instance
  }
}
global_route -start_incremental
source $::env(ECO_PATCH_TCL)

# A new register starts beside the register whose clock net it joins, so that
# the leaf net of the frozen tree stays short. The other new cells follow it.
foreach pair $eco_clock_references {
  lassign $pair instance reference
  lassign [$reference getLocation] x y
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
}
set registers [lmap pair $eco_clock_references {lindex $pair 0}]

# New cells start at the mean of the pins that they connect to, in four
# passes, so that a cell fed only by other new cells follows them.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach instance $eco_instances {
    if {$instance in $registers} {
      continue
    }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_instance [$other getInst]
        if {$other_instance eq $instance || ![$other_instance isPlaced]} {
          continue
        }
        set box [$other_instance getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $instance setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $instance setPlacementStatus PLACED
    }
  }
}
foreach instance $eco_instances {
  if {![$instance isPlaced]} {
    error "ECO: [$instance getName] has no placed neighbour"
  }
}
global_connect

# Start cells stay locked until the database is written, and are kept from
# every repair, so that none of them moves or changes size. The repairs
# legalize their own buffers and would shift unlocked neighbours.
proc lock_start_cells {block start_status} {
  foreach instance [$block getInsts] {
    if {[dict exists $start_status [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {block start_status} {
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $start_status $name]} {
      $instance setPlacementStatus [dict get $start_status $name]
    }
  }
}

lock_start_cells $block $start_status
detailed_placement

# Wires of every net whose pins changed are routed again
proc clear_touched_wires {block start_status touched} {
  set names [dict create]
  foreach name $touched {
    dict set names $name 1
  }
  foreach instance [$block getInsts] {
    if {![dict exists $start_status [$instance getName]]} {
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
  return $cleared
}

clear_touched_wires $block $start_status $eco_touched_nets
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair with the flow's margins
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach instance [$block getInsts] {
  if {[dict exists $start_status [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}

# Repairs reach only the signal nets of the patch. The rest of the block was
# repaired and signed off in release 1.1.
set patch_nets [dict create]
foreach name $eco_touched_nets {
  dict set patch_nets $name 1
}
foreach instance $eco_instances {
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  if {![dict exists $patch_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_OPTIONS)
# Hold repair may take the delay cells, as in the flow's repairs
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $delay_cells
detailed_placement
set cleared [clear_touched_wires $block $start_status {}]
global_route -end_incremental
puts "ECO: $cleared nets to route"

foreach instance [$block getInsts] {
  if {[dict exists $start_status [$instance getName]]} {
    $instance setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set patch_cells {}
foreach instance $eco_instances {
  lappend patch_cells [$instance getName]
}
report_checks -path_delay max -through [get_cells $patch_cells] -format full_clock_expanded
report_checks -path_delay min -through [get_cells $patch_cells] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Detailed route, antennas, fill
# ----------------------------------------------------------------------------

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

unlock_start_cells $block $start_status
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
