# ============================================================================
# port_hold.tcl : input port buffers sized to delay cells for hold
# ============================================================================

# Input port registers miss hold by 30 to 60 ps at the slow corner, where the
# port's reference register is timed early and the port register late, with
# no common path. Each one took about two hold buffers behind its port buffer.
# The port buffer is changed instead to the smallest delay cell that meets
# hold, as long as setup and the transition limit still hold through it.
# The buffers that drive SRAM inputs alone (sram_inputs.tcl) are stepped the
# same way, as the SRAM inputs hold 50 ps after their clock.
set ::hold_target  [expr {$::env(HOLD_SLACK_MARGIN) + 0.0}]
set ::setup_target [expr {$::env(SETUP_SLACK_MARGIN) + 0.0}]
set ::port_slew_target  [expr {70.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set delay_cells  {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

if {[info exists ::env(SIZING_WIRES)]} {
  estimate_parasitics -$::env(SIZING_WIRES)
} else {
  estimate_parasitics -placement
}

proc port_buffer_fits {pin} {
  expr {[get_property $pin slack_max] >= $::setup_target && [get_property $pin slew_max] <= $::port_slew_target}
}

# The input port buffers, and the buffers that drive SRAM inputs alone
set candidates {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]]} {
      lappend candidates [$iterm getInst]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sram_input_[0-9]+$} [$inst getName]]} {
    lappend candidates $inst
  }
}

set changed 0
set met 0
foreach inst $candidates {
  set step [lsearch $delay_cells [[$inst getMaster] getName]]
  if {$step < 0} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slack_min] >= $::hold_target} {
    continue
  }
  set kept [$inst getMaster]
  foreach cell [lrange $delay_cells [expr {$step + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {![port_buffer_fits $pin]} {
      break
    }
    set kept [$inst getMaster]
    if {[get_property $pin slack_min] >= $::hold_target} {
      incr met
      break
    }
  }
  $inst swapMaster $kept
  if {[lsearch $delay_cells [$kept getName]] > $step} {
    incr changed
  }
}
puts "Port hold: $changed input port and SRAM input buffers changed to slower cells, $met of them meet hold"
