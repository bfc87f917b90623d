# ============================================================================
# clocks_900.sdc : core_clk and apb_clk of the 900 MHz speed grade,
# uncertainty and long-life set-up
# ============================================================================

# The 800 MHz grade's clocks.sdc is frozen with release 1.2, so this grade
# repeats it with its own period. Only the functional core_clk period and the
# crossing bound differ; uncertainties, the shift period and the long-life
# set-up are the same.

# ============================================================================
# Clocks
# ============================================================================

# The tester shifts both domains at 10 ns. core_clk runs at 900 MHz, 16 cycles
# to a 17.78 ns slot.
set core_clock_period [expr {$mode eq "shift" ? 10000 : 1111}]
set apb_clock_period  10000

# Crossings and asynchronous inputs get one functional core_clk period
set crossing_delay    1111

create_clock -name core_clk -period $core_clock_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_clock_period  [get_ports apb_clk]

set_clock_uncertainty -setup  38 [get_clocks core_clk]
set_clock_uncertainty -hold    8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold    8 [get_clocks apb_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Long-life set-up
# ============================================================================

# Derates and transition limits are generated from the installed kit.
set longlife_file [file join $constraints_dir .. build longlife longlife.tcl]
if {[info exists ::env(LONGLIFE_TCL)]} {
    set longlife_file $::env(LONGLIFE_TCL)
}
if {![file exists $longlife_file]} {
    error "$longlife_file is missing: run tclsh scripts/longlife_setup.tcl first"
}
source $longlife_file
