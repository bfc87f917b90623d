# ============================================================================
# cts_options.tcl : layout tool settings for the clock tree
# ============================================================================

# The tree builder spends skew on timing unless a limit bounds it. The limits
# leave a reserve under the specification's 80 ps of skew and 40 ps of clock
# transition for the routed wires, and the levels above the leaves are BUFx12.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -max_skew 50 -max_slew 32 -tree_buf BUFx12_ASAP7_75t_L]
