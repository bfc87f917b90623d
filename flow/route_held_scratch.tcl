# ============================================================================
# route_held_scratch.tcl : listed nets routed around held special wires
# ============================================================================

# Runs in a session of its own, started by route_held.tcl, on the DEF that
# the stage writes, and changes nothing but its own copy.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_HELD_DEF)

set block [ord::get_db_block]

set listed [dict create]
set channel [open $::env(ROUTE_HELD_NETS) r]
foreach name [split [read $channel] \n] {
  if {[string trim $name] ne ""} {
    dict set listed [string trim $name] 1
  }
}
close $channel

# ----------------------------------------------------------------------------
# Held nets as special nets
# ----------------------------------------------------------------------------

# Every net but the listed ones becomes special, with each of its wire's
# shapes as a special wire box. The router then keeps off them as it does
# off the grid, and moves none. A regular wire, even one marked FIXED, can
# be moved to make way.
set held 0
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Route held: $held nets held with $boxes special wire boxes, [dict size $listed] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -verbose

# Antennas are mended by metal alone: no cell can be added here.
set drc_report $::env(ROUTE_HELD_DRC)
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -no_timing -bridge_antennas -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set faults [check_wiring -verbose]
set antennas [check_antennas]

write_def $::env(ROUTE_HELD_ROUTED)

set channel [open $::env(ROUTE_HELD_SUMMARY) w]
puts $channel "violations $violations"
puts $channel "faults $faults"
puts $channel "antennas $antennas"
close $channel
puts "Route held: $violations routing violations, $faults wiring faults, $antennas antenna violations"
