# ============================================================================
# flop_downsizing.tcl : scan flops back to smaller sizes after global routing
# ============================================================================

# Driver sizing at placement takes a scan flop up to the size that its load
# needs on the placement's estimates. SDFHx4 has a clock pin of 0.65 fF and
# about half as much again of internal power on each clock edge as SDFHx1 to
# SDFHx3 (0.48 fF): in run G33 its 2,367 flops took 3.0 mW of the 19.7 mW of
# standard-cell power. With the wires of the global routes, each scan flop
# larger than x1 goes to the smallest size of its Vt that keeps its output
# within the sizing target after global routing and its setup slack 10 ps
# past the margin; the driver sizing that follows treats it as any driver.
set ::downsizing_target [expr {70.0 * (1.0 - $::env(DRIVER_SLEW_MARGIN) / 100.0)}]
set ::downsizing_setup  [expr {$::env(SETUP_SLACK_MARGIN) + 10.0}]

proc downsizing_slew {pin} {
  set worst [get_property $pin slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

proc downsizing_fits {pin} {
  set slack [get_property $pin slack_max]
  expr {[downsizing_slew $pin] <= $::downsizing_target && (![string is double -strict $slack] || $slack >= $::downsizing_setup)}
}

estimate_parasitics -global_routing
set downsized 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^SDFHx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size suffix] || $size == 1} {
    continue
  }
  incr flops
  set pin [get_pins [string map {\\ \\\\} [$inst getName]]/QN]
  if {![downsizing_fits $pin]} {
    continue
  }
  for {set smaller 1} {$smaller < $size} {incr smaller} {
    set candidate [[ord::get_db] findMaster SDFHx${smaller}_$suffix]
    if {$candidate eq "NULL"} {
      continue
    }
    $inst swapMaster $candidate
    if {[downsizing_fits $pin]} {
      incr downsized
      break
    }
    $inst swapMaster $master
  }
}
puts "Flop downsizing: $downsized of $flops scan flops above x1 taken to a smaller size"
