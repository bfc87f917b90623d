# ============================================================================
# sram_inputs.tcl : SRAM inputs on nets of their own
# ============================================================================

# The SRAM inputs hold 50 ps after their clock at every corner, and the
# registers that drive them also start long paths: write_count feeds the
# stored codeword and the forwarding adder, whose sum the check encoder
# takes to write_check. Hold repair delayed such shared nets at their
# driver, which took setup slack from the long paths, and the tool's own
# setup repair that followed resized about 20,000 cells (runs G26 and G27).
# Each SRAM input net that has other loads therefore gets a buffer that
# drives this SRAM's pins alone, placed at them, so that hold delay goes
# between it and the SRAM. The port hold step then makes it a delay cell
# where that meets hold.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set split 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins_by_net [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend pins_by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $pins_by_net {
    set net [$block findNet $net_name]
    set other_loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        incr other_loads
      }
    }
    if {$other_loads == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_input_$split]
    set output [odb::dbNet_create $block sram_input_net_$split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "SRAM inputs: $split shared nets given a buffer of their own at the SRAM pins"
global_connect
detailed_placement
