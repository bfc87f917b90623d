# ============================================================================
# depth_figures.sed : bench logs with changed and missing figures
# ============================================================================

# Figures of every depth
s/^FIGURE grants_per_slot .*/FIGURE grants_per_slot 31.97/
/^FIGURE uncontended_latency_cycles /d

# Update queues left at four entries in the runs at depth 8
s/^\(INFO design queue depth 8, update queue of bank 0 with\) 8 entries/\1 4 entries/
