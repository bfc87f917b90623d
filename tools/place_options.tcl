# ============================================================================
# place_options.tcl : layout tool settings for placement and repair
# ============================================================================

# Placement meets the clock with 60 ps or more to spare, so slack beyond the
# target is given back as area and power.
set_opt_config -spend_slack 1
