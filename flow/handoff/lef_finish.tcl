#!/usr/bin/env tclsh
# ============================================================================
# lef_finish.tcl : obstructions, power pins and header of the abstract
# ============================================================================

lassign $argv raw output header obstruction_layers power_layer

set channel [open $raw r]
set lines [split [read $channel] "\n"]
close $channel

# Size of the macro
set size ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    set size [list $width $height]
    break
  }
}
if {$size eq ""} {
  error "lef_finish: no SIZE in $raw"
}

# Power pins: every shape of a pin with USE POWER or GROUND on the grid's top
# layer
set pin ""
set use ""
set pin_layers {}
set power_pins {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set use ""
    set pin_layers {}
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend pin_layers $layer
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
    if {$use in {POWER GROUND}} {
      if {[lsort -unique $pin_layers] ne [list $power_layer]} {
        error "lef_finish: power pin $pin is on [lsort -unique $pin_layers], not on $power_layer alone"
      }
      lappend power_pins "$pin $use"
    }
    set pin ""
  }
}
if {[llength $power_pins] < 2} {
  error "lef_finish: $raw has power pins '$power_pins', not one of each use"
}

# Obstructions of the kept layers, each over the die where the abstract has
# none. Implant layers and the power pins' layer are left free: the pins give
# that layer's shapes, and an obstruction over them would keep the chip's
# grid off them.
set kept {}
set dropped {}
set result {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^#\s*generated-by} $line]} {
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
    lappend result $line
    continue
  }
  if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    foreach name $obstruction_layers {
      if {$name ni $kept} {
        lappend result "    LAYER $name ;" [format "     RECT  0 0 %s %s ;" {*}$size]
        puts "lef_finish: $name blocked over the die, as the abstract had no obstruction there"
      }
    }
    set section done
    lappend result $line
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in $obstruction_layers} {
        lappend kept $layer
      } else {
        lappend dropped $layer
      }
    }
    if {$layer in $obstruction_layers} {
      lappend result $line
    }
    continue
  }
  lappend result $line
}
if {$section ne "done"} {
  error "lef_finish: no obstruction section in $raw"
}

set channel [open $output w]
puts $channel "# $header"
puts -nonewline $channel [join $result "\n"]
close $channel
puts "lef_finish: size [join $size { x }] um, power pins [join $power_pins {, }]"
puts "lef_finish: obstructions on [join $obstruction_layers { }], dropped on [join [lsort -unique $dropped] { }]"
