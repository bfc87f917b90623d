# ============================================================================
# driver_sizing.tcl : drivers sized for the data transition limit
# ============================================================================

# The repair at placement buffers a slow net rather than size its driver, and
# never sizes a register, so a scan flop left at x1 by synthesis took about
# two buffers for a few loads. Each driver whose output is slower than the
# limit less the margin goes to the smallest size of its own kind and Vt that
# meets it. A larger scan flop costs one to six sites, a buffer four to six.
set ::slew_target [expr {70.0 * (1.0 - $::env(DRIVER_SLEW_MARGIN) / 100.0)}]
set db [ord::get_db]

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc larger_masters {master} {
  if {![regexp {^(.*)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind size suffix]} {
    return {}
  }
  set found {}
  for {set larger [expr {$size + 1}]} {$larger <= 16} {incr larger} {
    set candidate [[ord::get_db] findMaster ${kind}x${larger}_${suffix}]
    if {$candidate ne "NULL" && ![barred [$candidate getName]]} {
      lappend found $candidate
    }
  }
  return $found
}

# Worst transition on a driver's net, at the driver or at a load, as a long
# wire slows the far loads
proc net_slew {pin} {
  set worst [get_property $pin slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# A gate whose inputs are already too slow is left to the repair, which
# buffers the slow net before it. A register's output follows its clock alone.
proc inherits_slew {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::slew_target} {
        return 1
      }
    }
  }
  return 0
}

if {[info exists ::env(SIZING_WIRES)]} {
  estimate_parasitics -$::env(SIZING_WIRES)
} else {
  estimate_parasitics -placement
}

set sized 0
for {set pass 1} {$pass <= $::env(DRIVER_SIZING_PASSES)} {incr pass} {
  set sized_in_pass 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} {
      continue
    }
    if {[inherits_slew $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins [string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[net_slew $pin] <= $::slew_target} {
        continue
      }
      foreach larger [larger_masters $master] {
        $inst swapMaster $larger
        if {[net_slew $pin] <= $::slew_target} {
          break
        }
      }
      incr sized_in_pass
    }
  }
  puts "Driver sizing: pass $pass sized $sized_in_pass drivers to $::slew_target ps"
  incr sized $sized_in_pass
}
