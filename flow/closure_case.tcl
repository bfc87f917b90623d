# ============================================================================
# closure_case.tcl : a bad input for the closing stage
# ============================================================================

# Reads a routed layout, takes the wires off one port's net, blocks every
# routing layer over that port's pin and writes the result as the closing
# stage's start (6_0_base.odb). The router can then reach the pin only
# through the blockage, and the stage must stop rather than write a database
# (make closure-case). With the wires taken off and no blockage, the stage
# routed the net again and ended with every figure met.

read_db $::env(CLOSURE_CASE_SOURCE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set name  $::env(CLOSURE_CASE_NET)
set net   [$block findNet $name]
if {$net eq "NULL"} {
  error "closure_case: no net $name in $::env(CLOSURE_CASE_SOURCE)"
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
write_db $::env(RESULTS_DIR)/6_0_base.odb
