# ============================================================================
# scan.sdc : scan chain ports
# ============================================================================

# Chains 0 to 14 on core_clk, chain 15 on apb_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in   [get_ports {scan_in[15]}]
set apb_scan_out  [get_ports {scan_out[15]}]

# ============================================================================
# Shift
# ============================================================================

if {$mode eq "shift"} {
    set_input_delay  {*}$core_outside -max 4000 $core_scan_in
    set_input_delay  {*}$core_outside -min    0 $core_scan_in
    set_output_delay {*}$core_outside -max 4000 $core_scan_out
    set_output_delay {*}$core_outside -min    0 $core_scan_out
    set_input_delay  {*}$apb_outside  -max 4000 $apb_scan_in
    set_input_delay  {*}$apb_outside  -min    0 $apb_scan_in
    set_output_delay {*}$apb_outside  -max 4000 $apb_scan_out
    set_output_delay {*}$apb_outside  -min    0 $apb_scan_out

    # scan_en switches between shift and capture at the tester's period, so its
    # tree to every scan flop and clock gate is timed within the scan budget
    # from both clocks, whose flops it reaches.
    set_input_delay  {*}$core_outside -max 4000 [get_ports scan_en]
    set_input_delay  {*}$core_outside -min    0 [get_ports scan_en]
    set_input_delay  {*}$apb_outside  -max 4000 [get_ports scan_en] -add_delay
    set_input_delay  {*}$apb_outside  -min    0 [get_ports scan_en] -add_delay
}

# ============================================================================
# Functional mode
# ============================================================================

# The chains are stitched once scan_in drives a flop. Before that no path
# reaches the scan ports, and an exception must match a path.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter {direction == input}]

if {$mode ne "shift" && [llength $scan_loads]} {
    # scan_en deselects every scan input, so scan_in and scan_out carry nothing
    # and are only bounded like asynchronous ports.
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # No hold check, because no flop takes a scan input while scan_en is low.
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # The last flop of each chain drives scan_out, which nothing reads in functional mode.
    set_max_delay $crossing_delay -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # No hold check, because the tester reads scan_out only while shifting.
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
