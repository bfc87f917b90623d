# ============================================================================
# modes_corners.tcl : functional and shift modes at each corner
# ============================================================================

# Derates belong to a mode, so each mode is timed at each corner in a mode of
# its own, with that corner's derates as sign-off gives them. FF hold is then
# repaired with FF's late derate, not with SS's. Scan is handled as in
# modes.tcl.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1

# The scenes slow and fast that the flow defined at the start cannot be
# removed, and a scene defined again under one of their names is timed
# beside the old one. Their mode is taken over with its constraints dropped,
# so that they hold no clock and time nothing.
set_mode unused

# Modes and scenes by corner. A caller that has read parasitics under a name
# (read_spef -name) gives it in ::repair_modes_spef, and the scenes are timed
# with them from the start.
set scene_parasitics {}
if {[info exists ::repair_modes_spef]} {
  set scene_parasitics [list -spef $::repair_modes_spef]
}
foreach {mode constraints} [list func $::env(SCHEDULER_SDC) shift $::env(SCHEDULER_SHIFT_SDC)] {
  foreach {corner libraries derates} [list slow $::env(SLOW_LIB_FILES) SS fast $::env(FAST_LIB_FILES) FF] {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries {*}$scene_parasitics
    set ::longlife_corner $derates
    read_sdc $constraints
  }
}
unset ::longlife_corner

# The flow writes the current mode's constraints after each step, so the
# written file carries SS's derates.
set_mode func_slow
