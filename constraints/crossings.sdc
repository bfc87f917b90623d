# ============================================================================
# crossings.sdc : raw resets and the register handshake between clocks
# ============================================================================

# ============================================================================
# Raw resets
# ============================================================================

set reset_inputs [get_ports {core_rst_n apb_rst_n}]

# Both resets are asynchronous and reach only their own synchronizers, so one
# core_clk period bounds them.
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_inputs
# The synchronizer resolves a reset edge at any time, so there is no hold check.
set_false_path -hold -from $reset_inputs

# ============================================================================
# APB to core_clk
# ============================================================================

# Request, write flag, address and write data registers of the bridge
set apb_sources [get_cells {u_apb_bridge.access_*}]

# The request enters a two-stage synchronizer, and the address and data are
# held from before it rises until after the acknowledge, so one core_clk
# period bounds their skew to the request.
set_max_delay $crossing_delay -ignore_clock_latency -from $apb_sources -to [get_clocks core_clk]
# Held values and a synchronized request have no hold requirement.
set_false_path -hold -from $apb_sources -to [get_clocks core_clk]

# ============================================================================
# core_clk to APB
# ============================================================================

# Acknowledge, read data and error registers of the register file
set core_sources [get_cells {u_control_registers.access_*}]

# The acknowledge enters a two-stage synchronizer, and the read data and error
# are held until the request falls, so one core_clk period bounds their skew.
set_max_delay $crossing_delay -ignore_clock_latency -from $core_sources -to [get_clocks apb_clk]
# Held values and a synchronized acknowledge have no hold requirement.
set_false_path -hold -from $core_sources -to [get_clocks apb_clk]

# Last stage of the core reset synchronizer
set core_reset_status [get_cells {u_core_reset_sync.stage*2*}]

# The core reset status enters a two-stage synchronizer on apb_clk, so one
# core_clk period bounds it.
set_max_delay $crossing_delay -ignore_clock_latency -from $core_reset_status -to [get_clocks apb_clk]
# A synchronizer has no hold requirement on its input.
set_false_path -hold -from $core_reset_status -to [get_clocks apb_clk]
