# ============================================================================
# route_held_case.tcl : bad inputs for the held-route stage
# ============================================================================

# Reads the spare set's database before its tie nets are routed, spoils it
# in the way that ROUTE_HELD_CASE names, and writes it as 5_1_CASE.odb with
# its net list (make spare-route-case).

set case   $::env(ROUTE_HELD_CASE)
set source $::env(ROUTE_HELD_CASE_SOURCE)
read_db $source
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set channel [open $::env(ROUTE_HELD_CASE_NETS) r]
set listed [split [string trim [read $channel]] \n]
close $channel
set tie_net [$block findNet [lindex $listed 0]]
if {$tie_net eq "NULL"} {
  error "route_held_case: no net [lindex $listed 0] in $source"
}

switch $case {
  held {
    # A held net that an earlier step damaged, so that its wiring differs
    # from the start's
    set net [$block findNet $::env(ROUTE_HELD_CASE_NET)]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "route_held_case: no routed net $::env(ROUTE_HELD_CASE_NET) in $source"
    }
    odb::dbWire_destroy [$net getWire]
    puts "route_held_case: wire of held net [$net getName] taken off"
  }
  blocked {
    # M2 and M3 blocked over a tie's output, which the router can reach
    # only through the blockage
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
      }
    }
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    foreach name {M2 M3} {
      odb::dbObstruction_create $block [$tech findLayer $name] [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
    puts "route_held_case: M2 and M3 blocked over the driver of [$tie_net getName]"
  }
  unrouted {
    # A tie net with its driver alone, which the router has nothing to join
    # to. A spare's don't-touch bars the disconnection, so it is lifted.
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        incr loads
      }
    }
    puts "route_held_case: $loads loads taken off [$tie_net getName]"
  }
  default {
    error "route_held_case: no case $case"
  }
}

write_db $::env(RESULTS_DIR)/5_1_$case.odb
file copy -force [file rootname $source].sdc $::env(RESULTS_DIR)/5_1_$case.sdc
file copy -force $::env(ROUTE_HELD_CASE_NETS) $::env(RESULTS_DIR)/5_1_${case}_nets.txt
