# ============================================================================
# clock_tree.tcl : layers, SRAM clock pins and the tree builder
# ============================================================================

# Trunks route on M5 to M7 and are estimated as M5 wires.
source $::env(LONGLIFE_LAYERS)
set_wire_rc -clock -layer M5

# Hooks run inside a procedure, so what the procedures share is global.
set ::block [ord::get_db_block]
set block   $::block

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked apart from
# the registers that drive them. Their clock pins are taken off core_clk here
# and joined to the register tree next to them once it is built.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
    incr sram_pins
  }
}
puts "Clock: $sram_pins SRAM clock pins taken off core_clk"

set tree_args [list -root_buf BUFx12_ASAP7_75t_L \
                 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                 -apply_ndr none -sink_clustering_enable -repair_clock_nets]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

puts "Clock: the tree builder alone, from both clock ports"

set ::env(CTS_ARGS) $tree_args
if {[info exists ::env(CTS_TOOL_TCL)]} {
  source $::env(CTS_TOOL_TCL)
}
