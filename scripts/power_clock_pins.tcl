# ============================================================================
# power_clock_pins.tcl : clock-pin internal power of every register
# ============================================================================

set power_script power_clock_pins
source [file join [file dirname [file normalize [info script]]] power_setup.tcl]

set spef_file [setting POWER_SPEF [file join $run_dir parasitics TT.spef]]
set mode_sdc  [setting POWER_MODE_SDC [file join $run_dir power mode.sdc]]
set output    [setting POWER_CLOCK_PINS clock_pins.tsv]
foreach path [list $spef_file $mode_sdc] {
  if {![file isfile $path]} {
    stop "missing file '$path' (POWER_SPEF, POWER_MODE_SDC)"
  }
}

# ============================================================================
# Parasitics, constraints and activity
# ============================================================================

if {[catch {read_spef $spef_file} message]} {
  stop "cannot read $spef_file: $message"
}

read_constraints [list {*}$port_sdc $mode_sdc]
read_activity $activity

# ============================================================================
# Registers
# ============================================================================

set scene     [sta::cmd_scene]
set registers [all_registers -cells]
if {![llength $registers]} {
  stop "no register in $def_file"
}
set unannotated 0
set full_power  [dict create]
set quiet_pins  {}
foreach inst $registers {
  dict set full_power [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set pin_activity [get_property $pin activity]
    if {[$pin net] ne "NULL" && [lindex $pin_activity 2] ni {user clock}} {
      incr unannotated
    }
    if {![get_property $pin is_register_clock]} {
      lappend quiet_pins $pin [lindex $pin_activity 1]
    }
  }
}

# Every pin but the clock stops toggling and keeps its duty, so the cell's
# state-dependent power is weighted as in the run. The duties are all read
# first, because a read after a change propagates the activities again.
foreach {pin duty} $quiet_pins {
  sta::set_power_pin_activity $pin 0 $duty
}

# ============================================================================
# Table
# ============================================================================

set stream [open $output w]
puts $stream "instance\tcell\tinternal_w\tclock_pin_internal_w"
set full_sum  0.0
set clock_sum 0.0
foreach inst $registers {
  set name      [get_full_name $inst]
  set full      [dict get $full_power $name]
  set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  puts $stream [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $full $clock_pin] \t]
  set full_sum  [expr {$full_sum + $full}]
  set clock_sum [expr {$clock_sum + $clock_pin}]
}
close $stream

puts [format "%s: %d registers, internal power %.4f mW, of which %.4f mW at the clock pins" \
  $power_script [llength $registers] [expr {$full_sum * 1e3}] [expr {$clock_sum * 1e3}]]
if {$unannotated} {
  file delete $output
  stop "$unannotated connected register pins have an activity from neither a clock nor [file normalize $activity]"
}
puts "$power_script: PASS, table in [file normalize $output]"
