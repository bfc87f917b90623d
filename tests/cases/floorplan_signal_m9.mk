# ============================================================================
# floorplan_signal_m9.mk : settings that let signals onto the grid's M9
# ============================================================================

export DIE_AREA              = 0 0 210.060 106.110
export CORE_AREA             = 1.080 1.080 208.980 105.030
export FLOORPLAN_UTILIZATION = 0.47
export FLOORPLAN_ASPECT      = 2.0
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M9
