# ============================================================================
# decap.tcl : decap cells where the supply drops most
# ============================================================================

# The drop analysis needs the grid layers' resistance, which the kit lacks.
source $::env(LONGLIFE_LAYERS)

analyze_power_grid -net VDD

# The kit gives its decap cells no capacitance, so each counts by its size in
# the cell name (DECAPx1 as 1). The target equals 400 of the largest, put
# where the analysis found the deepest drop.
insert_decap -target_cap 4000 -net VDD -cells {
  DECAPx10_ASAP7_75t_L 10
  DECAPx6_ASAP7_75t_L  6
  DECAPx4_ASAP7_75t_L  4
  DECAPx2_ASAP7_75t_L  2
  DECAPx1_ASAP7_75t_L  1
}
global_connect
