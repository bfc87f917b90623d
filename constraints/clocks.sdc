# ============================================================================
# clocks.sdc : core_clk and apb_clk, uncertainty and long-life set-up
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester shifts both domains at 10 ns
set core_clock_period [expr {$mode eq "shift" ? 10000 : 1250}]
set apb_clock_period  10000

# Crossings and asynchronous inputs get one functional core_clk period
set crossing_delay    1250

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
