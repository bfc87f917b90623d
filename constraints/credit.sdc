# ============================================================================
# credit.sdc : egress credit returns on core_clk
# ============================================================================

set credit_inputs [get_ports {credit_return[*]}]

set_input_delay {*}$core_outside -max 600 $credit_inputs
set_input_delay {*}$core_outside -min   0 $credit_inputs
