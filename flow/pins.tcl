# ============================================================================
# pins.tcl : ports placed by edge, interface and index
# ============================================================================

# Hooks run inside a procedure, so the edges that the procedures read are global.
set block        [ord::get_db_block]
set die          [$block getDieArea]
set die_left     [ord::dbu_to_microns [$die xMin]]
set die_bottom   [ord::dbu_to_microns [$die yMin]]
set die_width    [ord::dbu_to_microns [$die dx]]
set die_height   [ord::dbu_to_microns [$die dy]]
set ::die_left   $die_left
set ::die_bottom $die_bottom
set ::die_top    [expr {$die_bottom + $die_height}]
set ::die_right  [expr {$die_left + $die_width}]

# Ports of one bus, in bit order, as found in the design
proc bus_ports {name} {
  set ports [get_ports -quiet "${name}\[*\]"]
  set bits {}
  foreach port $ports {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
    lappend bits [list $bit [get_full_name $port]]
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc bus_bits {name first last} {
  lrange [bus_ports $name] $first $last
}

# Pins spread evenly over one stretch of an edge, layers taken in turn
proc place_spread {names edge from to layers} {
  global die_left die_bottom die_top die_right
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      top    { set location [list $along $die_top] }
      bottom { set location [list $along $die_bottom] }
      left   { set location [list $die_left $along] }
      right  { set location [list $die_right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North: requests and grants, input i in slice i
# ----------------------------------------------------------------------------

set slice [expr {$die_width / 32.0}]
for {set i 0} {$i < 32} {incr i} {
  set names [concat \
    [bus_bits req_valid $i $i] \
    [bus_bits req_data [expr {24 * $i}] [expr {24 * $i + 23}]] \
    [bus_bits req_ready $i $i] \
    [bus_bits grant_valid $i $i] \
    [bus_bits grant_data [expr {12 * $i}] [expr {12 * $i + 11}]]]
  set left [expr {$die_left + $i * $slice}]
  place_spread $names top $left [expr {$left + $slice}] {M5 M7}
}

# ----------------------------------------------------------------------------
# South: clocks, resets, scan and APB at the centre
# ----------------------------------------------------------------------------

# The centre group takes 0.1 um a pin; the credits of the outputs whose slice
# it covers move to its sides, in order.
set centre_names [concat \
  [bus_bits apb_pwdata 16 31] [bus_bits apb_prdata 16 31] [bus_bits apb_paddr 6 11] \
  [bus_bits scan_in 8 15] [bus_bits scan_out 8 15] \
  [get_full_name [get_ports apb_rst_n]] [get_full_name [get_ports apb_clk]] \
  [get_full_name [get_ports core_clk]] [get_full_name [get_ports core_rst_n]] \
  [get_full_name [get_ports scan_en]] \
  [bus_bits scan_out 0 7] [bus_bits scan_in 0 7] \
  [lmap port [get_ports {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}] {get_full_name $port}] \
  [bus_bits apb_paddr 0 5] [bus_bits apb_prdata 0 15] [bus_bits apb_pwdata 0 15]]

set centre_pitch 0.1
set centre_width [expr {[llength $centre_names] * $centre_pitch}]
set centre_left  [expr {$die_left + ($die_width - $centre_width) / 2.0}]
set centre_right [expr {$centre_left + $centre_width}]
place_spread $centre_names bottom $centre_left $centre_right {M5 M7}

# ----------------------------------------------------------------------------
# South: credits, output j in slice j
# ----------------------------------------------------------------------------

set credit_width 1.2
set credit_gap   0.2
set limit        $centre_left
for {set j 15} {$j >= 0} {incr j -1} {
  set right [expr {min($die_left + ($j + 0.5) * $slice + $credit_width / 2.0, $limit - $credit_gap)}]
  set left  [expr {$right - $credit_width}]
  place_spread [bus_bits credit_return [expr {4 * $j}] [expr {4 * $j + 3}]] bottom $left $right {M5 M7}
  set limit $left
}
set limit $centre_right
for {set j 16} {$j < 32} {incr j} {
  set left  [expr {max($die_left + ($j + 0.5) * $slice - $credit_width / 2.0, $limit + $credit_gap)}]
  set right [expr {$left + $credit_width}]
  place_spread [bus_bits credit_return [expr {4 * $j}] [expr {4 * $j + 3}]] bottom $left $right {M5 M7}
  set limit $right
}

# ----------------------------------------------------------------------------
# West and east: cell bus over the whole edge, bit k at the same height
# ----------------------------------------------------------------------------

set corner 1.0
place_spread [bus_ports cell_bus_in] left \
  [expr {$die_bottom + $corner}] [expr {$::die_top - $corner}] {M4 M6}
place_spread [bus_ports cell_bus_out] right \
  [expr {$die_bottom + $corner}] [expr {$::die_top - $corner}] {M4 M6}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports without a place: [lrange $unplaced 0 9]"
}
