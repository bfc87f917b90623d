# ============================================================================
# checks_misspelled_port.sdc : functional constraints with a misspelled port
# ============================================================================

source [file join $::env(CONSTRAINTS_DIR) scheduler_func.sdc]

# req_vaild matches no port
set_false_path -hold -from [get_ports {req_vaild[0]}]
