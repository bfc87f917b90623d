# ============================================================================
# clock_spine.tcl : core_clk spine to one tap per bank slice
# ============================================================================

# Sourced by clock_tree.tcl, whose variables it uses. The tree
# builder then works below the taps, on the gated nets and on apb_clk.

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc microns {value} {
  ord::dbu_to_microns $value
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer at a place on the rows; detailed placement legalizes it after the tree.
proc spine_buffer {name x y input} {
  set master [[ord::get_db] findMaster $::spine_master]
  set inst   [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x [expr {$x - [microns [$master getWidth]] / 2.0}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::spine_cells $inst
  return $output
}

set clock_net [[$block findBTerm core_clk] getNet]
set apb_net   [[$block findBTerm apb_clk] getNet]

# Gated branches get a tree each below their clock gate.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# ----------------------------------------------------------------------------
# Bank slices
# ----------------------------------------------------------------------------

# Bank b owns slice b of the width between the cell bus columns, as the
# macros were placed. Each slice is checked against the SRAM of its bank.
set column_width 10.0
set core         [$block getCoreArea]
set core_left    [microns [$core xMin]]
set core_right   [microns [$core xMax]]
set core_bottom  [microns [$core yMin]]
set slice_left   [expr {$core_left + $column_width}]
set slice_width  [expr {($core_right - $core_left - 2 * $column_width) / 8.0}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank
  set box   [$inst getBBox]
  set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {int(floor(($x - $slice_left) / $slice_width)) != $bank} {
    error "SRAM of bank $bank stands outside its slice"
  }
}

# Sinks of core_clk by slice; the bus columns join the slices beside them.
set sinks {}
set y_sum 0.0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [iterm_center $iterm] x y
  set slice [expr {max(0, min(7, int(floor(($x - $slice_left) / $slice_width))))}]
  dict lappend sinks $slice $iterm
  set y_sum [expr {$y_sum + $y}]
}
set sink_count [llength [concat {*}[dict values $sinks]]]
if {[dict size $sinks] != 8} {
  error "core_clk has sinks in [dict size $sinks] slices, not 8"
}

# The taps stand at the middle height of all sinks, on a row.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set spine_y    [expr {$core_bottom + round(($y_sum / $sink_count - $core_bottom) / $row_height) * $row_height}]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# A buffer beside the pin drives the rise to the spine, which then splits in
# halves, quarters and eighths, so that every tap sees the same length of
# wire and the same three levels of BUFx12.
set ::spine_master BUFx12_ASAP7_75t_L
set ::spine_cells  {}

set pin_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x     [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set spine_x   [expr {$slice_left + 4 * $slice_width}]

set root      [spine_buffer core_clk_spine_root $pin_x $core_bottom $clock_net]
set centre    [spine_buffer core_clk_spine_centre $spine_x $spine_y $root]

foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $::spine_cells} {
    $iterm disconnect
  }
}

set taps {}
foreach half {0 1} {
  set half_x   [expr {$slice_left + (2 + 4 * $half) * $slice_width}]
  set half_net [spine_buffer core_clk_spine_half_$half $half_x $spine_y $centre]
  foreach quarter {0 1} {
    set index       [expr {2 * $half + $quarter}]
    set quarter_x   [expr {$slice_left + (1 + 2 * $index) * $slice_width}]
    set quarter_net [spine_buffer core_clk_spine_quarter_$index $quarter_x $spine_y $half_net]
    foreach eighth {0 1} {
      set slice   [expr {2 * $index + $eighth}]
      set tap_x   [expr {$slice_left + ($slice + 0.5) * $slice_width}]
      set tap_net [spine_buffer core_clk_tap_$slice $tap_x $spine_y $quarter_net]
      foreach iterm [dict get $sinks $slice] {
        $iterm connect $tap_net
      }
      lappend taps $tap_net
      puts [format "Clock: tap %d at %.2f %.2f drives %d sinks" $slice $tap_x $spine_y \
        [llength [dict get $sinks $slice]]]
    }
  }
}

# The spine stays as placed: repairs leave its cells and the nets above the taps.
foreach inst $::spine_cells {
  $inst setDoNotTouch 1
  set output [[$inst findITerm Y] getNet]
  if {$output ni $taps} {
    $output setDoNotTouch 1
  }
}
puts "Clock: spine of [llength $::spine_cells] cells from the pin at $pin_x um, taps at $spine_y um"

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

set tree_args [concat [list -clk_nets [lmap net [concat $taps $gated_nets $apb_net] {$net getName}]] $tree_args]
