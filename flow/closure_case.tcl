# ============================================================================
# closure_case.tcl : bad inputs for the closing stage
# ============================================================================

# Reads the part's routed layout as the closing stage's start (6_0_base.odb,
# copied into the case's stage variant) and writes it back with one fault of
# the kind that CLOSURE_CASE_KIND names, pin if unset. Each fault is one that
# the stage's repairs cannot mend. Cells and nets that a repair could change
# are kept by dont_touch, which the repairs honour.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

# The constraints set globals such as kind and name when they are read, so
# the case's kind goes by a name of its own.
set case_kind pin
if {[info exists ::env(CLOSURE_CASE_KIND)]} {
  set case_kind $::env(CLOSURE_CASE_KIND)
}
if {$case_kind ni {pin setup hold transition scene}} {
  error "closure_case: unknown kind $case_kind"
}

# ----------------------------------------------------------------------------
# Timing as the stage reads it
# ----------------------------------------------------------------------------

if {$case_kind in {setup hold transition}} {
  source $::env(FASTROUTE_TCL)
  source $::env(LONGLIFE_LAYERS)
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
  write_spef $::env(RESULTS_DIR)/5_case_start.spef
  read_spef -name routed $::env(RESULTS_DIR)/5_case_start.spef
  set ::repair_modes_spef routed
  source $::env(REPAIR_MODES_TCL)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Cells and nets of the data pins on a path, clock pins left out
proc path_objects {path} {
  set instances {}
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_register_clock]} {
      continue
    }
    lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![get_property $pin is_port]} {
      lappend instances [sta::sta_to_db_inst [get_property $pin instance]]
    }
  }
  return [list [lsort -unique $instances] [lsort -unique $nets]]
}

# ----------------------------------------------------------------------------
# Blocked port pin
# ----------------------------------------------------------------------------

# With the wires taken off and no blockage, the stage routed the net again
# and ended with every figure met (run K1).
if {$case_kind eq "pin"} {
  set name $::env(CLOSURE_CASE_NET)
  set net  [$block findNet $name]
  if {$net eq "NULL"} {
    error "closure_case: no net $name in the routed layout"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "closure_case: net $name has no wires to take off"
  }
  odb::dbWire_destroy $wire

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "closure_case: net $name has no port"
  }
  set box    [$bterm getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set blocked 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 9} {
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr blocked
    }
  }
  puts "closure_case: wires of $name taken off, $blocked routing layers blocked over its pin"
}

# ----------------------------------------------------------------------------
# Setup miss
# ----------------------------------------------------------------------------

# The stage repairs no setup, but its hold repair may size cells, so the
# slowed cells are kept. The twins have the same footprint and pins, so the
# routed wires stay as they are. Further paths are slowed while the worst
# setup stays at 0 or above.
if {$case_kind eq "setup"} {
  set slowed 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set path  [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack < 0.0} {
      break
    }
    set swapped 0
    foreach instance [lindex [path_objects $path] 0] {
      set master [[$instance getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
        continue
      }
      $instance swapMaster [[ord::get_db] findMaster ${stem}L]
      $instance setDoNotTouch 1
      incr swapped
    }
    if {$swapped == 0} {
      error [format "closure_case: the worst setup path (%.2f ps, to %s) has no SLVT cell left" $slack \
               [get_full_name [get_property $path endpoint]]]
    }
    puts [format "closure_case: %d SLVT cells on the path to %s (setup %.2f ps) now LVT" $swapped \
            [get_full_name [get_property $path endpoint]] $slack]
    incr slowed $swapped
  }
  if {$slack >= 0.0} {
    error [format "closure_case: setup still %.2f ps after %d cells were slowed" $slack $slowed]
  }
  puts [format "closure_case: setup %.2f ps in func_slow, %d cells slowed and kept" $slack $slowed]
}

# ----------------------------------------------------------------------------
# Hold miss
# ----------------------------------------------------------------------------

# Hold repair pads a path by buffering one of its nets, so every net and cell
# of the worst path is kept.
if {$case_kind eq "hold"} {
  set path  [lindex [find_timing_paths -path_delay min -scenes func_fast -sort_by_slack] 0]
  set slack [get_property $path slack]
  set end   [get_full_name [get_property $path endpoint]]
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
    error [format "closure_case: the worst hold end %s meets the margin at %.2f ps" $end $slack]
  }
  lassign [path_objects $path] instances nets
  foreach object [concat $instances $nets] {
    $object setDoNotTouch 1
  }
  puts [format "closure_case: hold path from %s to %s (%.2f ps) kept, %d cells and %d nets" \
          [get_full_name [get_property $path startpoint]] $end $slack [llength $instances] [llength $nets]]
}

# ----------------------------------------------------------------------------
# Data transition over the limit
# ----------------------------------------------------------------------------

# Worst data pin as the stage finds it. Design repair mends it by a stronger
# driver or a buffer, so the driver and the net are kept.
if {$case_kind eq "transition"} {
  set data_limit 70.0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin  [get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst       $slew
        set worst_net   $net
        set worst_iterm $iterm
      }
    }
  }
  if {$worst <= $data_limit} {
    error [format "closure_case: the worst data pin reads %.1f ps, within the %.1f ps limit" $worst $data_limit]
  }
  $worst_net setDoNotTouch 1
  set driver ""
  foreach iterm [$worst_net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      set driver [[$iterm getInst] getName]
    }
  }
  puts [format "closure_case: net %s (%.1f ps at %s/%s) and its driver %s kept" [$worst_net getName] $worst \
          [[$worst_iterm getInst] getName] [[$worst_iterm getMTerm] getName] $driver]
}

# ----------------------------------------------------------------------------
# Scene without paths
# ----------------------------------------------------------------------------

# The shift mode file keeps the long-life derates and limits and defines no
# clock, so nothing is timed in shift_slow and shift_fast. The stage reads it
# as SCHEDULER_SHIFT_SDC.
if {$case_kind eq "scene"} {
  set longlife [file normalize [file join $::env(CONSTRAINTS_DIR) .. build longlife longlife.tcl]]
  if {[info exists ::env(LONGLIFE_TCL)]} {
    set longlife $::env(LONGLIFE_TCL)
  }
  set channel [open $::env(RESULTS_DIR)/6_0_shift.sdc w]
  puts $channel "set mode shift"
  puts $channel "source $longlife"
  close $channel
  puts "closure_case: shift mode without clocks in $::env(RESULTS_DIR)/6_0_shift.sdc"
}

write_db $::env(RESULTS_DIR)/6_0_base.odb
