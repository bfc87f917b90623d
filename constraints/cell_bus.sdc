# ============================================================================
# cell_bus.sdc : cell bus pass-through on core_clk
# ============================================================================

set cell_bus_inputs  [get_ports {cell_bus_in[*]}]
set cell_bus_outputs [get_ports {cell_bus_out[*]}]

set_input_delay  {*}$core_outside -max 625 $cell_bus_inputs
set_input_delay  {*}$core_outside -min   0 $cell_bus_inputs
set_output_delay {*}$core_outside -max 625 $cell_bus_outputs
set_output_delay {*}$core_outside -min   0 $cell_bus_outputs
