# ============================================================================
# power_estimate.tcl : power of an unrouted layout, before extraction
# ============================================================================

set power_script power_estimate
source [file join [file dirname [file normalize [info script]]] power_setup.tcl]

set project [setting PROJECT_DIR [file dirname [file dirname [file normalize [info script]]]]]
set layers  [setting LONGLIFE_LAYERS [file join $project build longlife longlife_layers.tcl]]
set output  [setting POWER_TABLE instances.tsv]
if {![file isfile $layers]} {
  stop "missing file '$layers' (LONGLIFE_LAYERS, made by scripts/longlife_setup.tcl)"
}

# ============================================================================
# Wires
# ============================================================================

# The flow's estimates: the kit's layer and wire values, the long-life layers,
# and clock wires priced as M5, on which the tree routes its trunks.
source [file join $platform setRC.tcl]
if {[catch {source $layers} message]} {
  stop "cannot set the layers of $layers: $message"
}
set_wire_rc -clock -layer M5

# ============================================================================
# Constraints, parasitics and activity
# ============================================================================

read_constraints $port_sdc
estimate_parasitics -placement
read_activity $activity

# ============================================================================
# Table
# ============================================================================

set scene       [sta::cmd_scene]
set stream      [open $output w]
set unannotated [open [file join [file dirname $output] unannotated.txt] w]
set missing     0
set cells       0
set total       0.0
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  incr cells
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
      puts $unannotated [get_full_name $pin]
      incr missing
    }
  }
}
close $stream
close $unannotated

puts [format "%s: ESTIMATE before extraction, parasitics from placement: %d instances, %.4f mW without assumed macro power" \
  $power_script $cells [expr {$total * 1e3}]]

# Pins that the activity file misses toggle at the timer's default rate, so
# the file was made for another netlist and the table is refused.
if {$missing} {
  file delete $output
  stop "$missing connected pins have no activity from [file normalize $activity] (unannotated.txt)"
}
puts "$power_script: PASS, table in [file normalize $output]"
