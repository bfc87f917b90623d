# ============================================================================
# layout_views.tcl : abstract and netlists of the routed block
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# Every layer in use is blocked over the die. lef_finish.tcl keeps the
# obstructions of the signal layers and the grid's M8.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# Physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name in $physical} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
puts "layout_views: [llength $physical] physical-only masters: [lsort $physical]"

# Netlists
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# Die for the abstract's checks
set die [$block getDieArea]
puts [format "layout_views: die %.3f x %.3f um, %d ports" [ord::dbu_to_microns [$die dx]] \
  [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]
