# ============================================================================
# check_lef.tcl : block abstract linked under a chip-level wrapper
# ============================================================================

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# Die of the routed layout
set die ""
set channel [open $::env(HANDOFF_DEF) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
  } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    break
  }
}
close $channel
if {$die eq ""} {
  error "check_lef: no DIEAREA in $::env(HANDOFF_DEF)"
}

foreach lef [list {*}$::env(HANDOFF_LEFS) $::env(HANDOFF_LEF)] {
  read_lef $lef
}
# with_output_to_variable drops errors, so the output is caught here.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design scheduler_chip
} message]
set link_log [sta::redirect_string_end]
puts $link_log
if {$failed} {
  error "check_lef: linking the wrapper: $message"
}
foreach line [split $link_log "\n"] {
  # The session reads no Liberty, so the block has no timing cell here.
  if {[regexp {WARNING|ERROR} $line] && ![regexp {ORD-2011\] LEF master scheduler has no liberty cell} $line]} {
    fail "linking the wrapper: $line"
  }
}

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set block  [ord::get_db_block]
set inst   [$block findInst u_scheduler]
if {$inst eq "NULL"} {
  error "check_lef: the wrapper has no instance u_scheduler"
}
set master [$inst getMaster]
puts "check_lef: u_scheduler is [$master getName], class [$master getType]"
if {[$master getName] ne "scheduler" || ![$master isBlock]} {
  fail "u_scheduler is no block macro named scheduler"
}

# Size
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "check_lef: size %.3f x %.3f um, die of the layout %.3f x %.3f um" $width $height {*}$die]
if {abs($width - [lindex $die 0]) > 1e-3 || abs($height - [lindex $die 1]) > 1e-3} {
  fail "size differs from the die"
}

# Ports of the wrapper against the pins of the abstract
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set signal_pins {}
set power_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend power_pins $mterm
  } else {
    lappend signal_pins [$mterm getName]
  }
}
foreach name $ports {
  if {$name ni $signal_pins} {
    fail "port $name of the netlist has no pin in the abstract"
  }
}
foreach name $signal_pins {
  if {$name ni $ports} {
    fail "pin $name of the abstract is no port of the netlist"
  }
}

# Every signal pin connected, with a shape on a routing layer at an edge
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set edges [dict create]
set layers [dict create]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name  [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    fail "pin $name is not connected in the wrapper"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  set on_edge ""
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    dict incr layers $layer
    if {$layer ni $signal_layers} {
      fail "pin $name has a shape on $layer"
    }
    if {[$box xMin] <= 0} {
      set on_edge W
    } elseif {[$box xMax] >= [$master getWidth]} {
      set on_edge E
    } elseif {[$box yMin] <= 0} {
      set on_edge S
    } elseif {[$box yMax] >= [$master getHeight]} {
      set on_edge N
    }
  }
  if {$on_edge eq ""} {
    fail "pin $name lies inside the block, on no edge"
  } else {
    dict incr edges $on_edge
  }
}
puts "check_lef: [llength $ports] ports, [llength $signal_pins] signal pins"
puts "check_lef: signal pins by edge [lsort -stride 2 $edges], shapes by layer [lsort -stride 2 $layers]"

# Power pins on the grid's top layer
set uses {}
foreach mterm $power_pins {
  set pin_layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  lappend uses [$mterm getSigType]
  puts "check_lef: power pin [$mterm getName] ([$mterm getSigType]), $shapes shapes on [lsort -unique $pin_layers]"
  if {!$shapes || [lsort -unique $pin_layers] ne {M9}} {
    fail "power pin [$mterm getName] is not on M9 alone"
  }
}
if {"POWER" ni $uses || "GROUND" ni $uses} {
  fail "the abstract lacks a power or a ground pin"
}

# Obstructions over the die on M1 to M8, none on M9
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict set blocked $layer [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] + $area : $area}]
}
set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set share [expr {[dict exists $blocked $layer] ? 100.0 * [dict get $blocked $layer] / $die_area : 0.0}]
  puts [format "check_lef: obstruction on %s over %.1f%% of the die" $layer $share]
  if {$share < 99.9} {
    fail "$layer is not obstructed over the die"
  }
}
if {[dict exists $blocked M9]} {
  fail "M9 carries an obstruction over the power pins"
}

if {$failures} {
  puts "check_lef: FAIL ($failures faults)"
  exit 1
}
puts "check_lef: PASS"
