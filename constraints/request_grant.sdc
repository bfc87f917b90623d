# ============================================================================
# request_grant.sdc : request ingress and grant egress on core_clk
# ============================================================================

set request_inputs [get_ports {req_valid[*] req_data[*]}]
set request_ready  [get_ports {req_ready[*]}]
set grant_outputs  [get_ports {grant_valid[*] grant_data[*]}]

# Request ingress
set_input_delay  {*}$core_outside -max 500 $request_inputs
set_input_delay  {*}$core_outside -min   0 $request_inputs
set_output_delay {*}$core_outside -max 500 $request_ready
set_output_delay {*}$core_outside -min   0 $request_ready

# Grant egress
set_output_delay {*}$core_outside -max 550 $grant_outputs
set_output_delay {*}$core_outside -min   0 $grant_outputs
