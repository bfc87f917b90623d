# ============================================================================
# eco2.tcl : spare cells rewired on a copy of the spare base
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)

set start_places [dict create]
foreach instance [$block getInsts] {
  dict set start_places [$instance getName] [list [$instance getMaster] {*}[$instance getLocation]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The spares (and their tie nets) are dont_touch in the base, which bars
# every connection change, so the flag is lifted for the edits alone.
set untouched_insts [lsearch -all -inline -not -exact [lmap instance [$block getInsts] {
  expr {[$instance isDoNotTouch] ? $instance : ""}}] {}]
set untouched_nets [lsearch -all -inline -not -exact [lmap net [$block getNets] {
  expr {[$net isDoNotTouch] ? $net : ""}}] {}]
foreach object [concat $untouched_insts $untouched_nets] {
  $object setDoNotTouch 0
}
source $::env(ECO2_EDITS)
foreach object [concat $untouched_insts $untouched_nets] {
  $object setDoNotTouch 1
}
puts "ECO2: dont_touch lifted for the edits on [llength $untouched_insts] cells and [llength $untouched_nets] nets"

# Connections alone: every cell keeps its master and place
if {[llength [$block getInsts]] != [dict size $start_places]} {
  error "ECO2: the edits changed the cell count"
}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $start_places $name] ||
      [dict get $start_places $name] ne [list [$instance getMaster] {*}[$instance getLocation]]} {
    error "ECO2: the edits changed cell $name"
  }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net left with fewer than two pins (a tie whose every load was taken, or
# an old register input without its register) keeps no wire and is not
# routed. Every other touched net is routed anew with the rest held.
set listed {}
set emptied {}
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO2: touched net $name is not in the database"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2} {
    lappend listed $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend emptied $name
}
puts "ECO2: [llength $eco_new_nets] nets created, [llength $listed] nets to route, [llength $emptied] left without wire"

set channel [open $results/5_1_eco2_nets.txt w]
puts $channel [join $listed \n]
close $channel
set channel [open $results/5_1_eco2_emptied.txt w]
puts $channel [join $emptied \n]
close $channel

# The held route compares every other net with this DEF, which is the base's
# wiring less the emptied nets' wires
write_def $results/5_1_eco2_start.def

orfs_write_db $results/5_1_eco2.odb
orfs_write_sdc $results/5_1_eco2.sdc
