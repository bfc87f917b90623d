# ============================================================================
# port_buffers.tcl : port buffers freed for repair
# ============================================================================

# The port buffers were held through timing-driven placement, which would
# have taken them out; repair may now size them and buffer their wires.
set block [ord::get_db_block]
set freed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match {BUF*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
}
puts "Port buffers: $freed freed for repair"
