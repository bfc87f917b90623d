# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains were stitched by location before the tree existed, so about a
# quarter of their links joined flops on different leaf nets and met hold
# only with a buffer. Each chain keeps its flops, its ports and the order in
# which it meets the leaves, but takes all the flops of one leaf in a row, so
# that a link leaves a leaf net only once per leaf.

set block $::block
# The chains are read as stitched at placement, from the copy that is kept
# for this step, and written back to the chain report in their new order.
set placed_path $::env(REPORTS_DIR)/scan_chains_placed.rpt
set report_path $::env(REPORTS_DIR)/scan_chains.rpt

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# A flop's output net and the nets of the buffers that repeat it
proc output_tree {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && $output ni $found} {
        lappend found $output
      }
    }
  }
  return $found
}

# The net of that tree with a pin nearest a point
proc nearest_net {net point} {
  set best $net
  set best_distance -1
  foreach candidate [output_tree $net] {
    foreach iterm [$candidate getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set distance [distance $point [list $x $y]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains {}
set stream [open $placed_path r]
while {[gets $stream line] >= 0} {
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
    error "Scan reorder: $name of chain $chain is not a scan flop"
  }
  if {$chain ni $chains} {
    lappend chains $chain
  }
  lappend order($chain) $inst
}
close $stream

# ----------------------------------------------------------------------------
# Units in leaf order
# ----------------------------------------------------------------------------

# The stages of one synchronizer bit stay together and in shift order, so
# that a chain never ends on a first stage.
proc sync_key {inst} {
  if {[regexp {^(.*sync[^.]*)\.stage\\?\[[0-9]+\\?\](.*?)\$} [$inst getName] -> path bit]} {
    return $path$bit
  }
  return ""
}

set links_before 0
set links_after  0
foreach chain $chains {
  set units {}
  set previous_key ""
  foreach inst $order($chain) {
    set key [sync_key $inst]
    if {$key ne "" && $key eq $previous_key} {
      lset units end end [list {*}[lindex $units end end] $inst]
    } else {
      lappend units [list [[$inst findITerm CLK] getNet] [list $inst]]
    }
    set previous_key $key
  }

  set leaf_rank [dict create]
  foreach unit $units {
    set leaf [lindex $unit 0]
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
  }
  set ranked {}
  foreach unit $units {
    lappend ranked [list [dict get $leaf_rank [lindex $unit 0]] $unit]
  }
  # Within a leaf, each unit is followed by the nearest one left.
  set reordered {}
  set last_point {}
  foreach rank [lsort -integer -unique [lmap entry $ranked {lindex $entry 0}]] {
    set left [lmap entry $ranked {expr {[lindex $entry 0] == $rank ? [lindex $entry 1 1] : [continue]}}]
    if {$last_point eq ""} {
      set last_point [center [lindex $left 0 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        set distance [distance $last_point [center [lindex $left $index 0]]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend reordered {*}$unit
      set last_point [center [lindex $unit end]]
    }
  }

  foreach list_name {before after} flops [list $order($chain) $reordered] {
    set count 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set launch  [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
      set capture [[[lindex $flops $index] findITerm CLK] getNet]
      if {$launch ne $capture} {
        incr count
      }
    }
    incr links_$list_name $count
  }
  set new_order($chain) $reordered
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# The first flop keeps the net from its scan input port. The port buffer of
# scan_out takes the new last flop's output. A repair buffer between the old
# last flop and the port may also drive functional loads, so it is left in
# place, and only goes below if nothing else is left on it.
set emptied {}
foreach chain $chains {
  set first_net [[[lindex $order($chain) 0] findITerm SI] getNet]

  set previous $first_net
  foreach inst $new_order($chain) {
    # A link joins the previous flop's output where its buffered net passes
    # nearest, so that a far link loads neither the flop nor its wire.
    set shift_in [$inst findITerm SI]
    set old_net [$shift_in getNet]
    if {$old_net ni [output_tree $previous]} {
      lassign [$shift_in getAvgXY] found x y
      $shift_in disconnect
      $shift_in connect [nearest_net $previous [list $x $y]]
      lappend emptied [$old_net getName]
    }
    set previous [[$inst findITerm QN] getNet]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$port_net eq $previous} {
    continue
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] \
        && [llength [$port_net getITerms]] == 1} {
    set port_input [[$driver getInst] findITerm A]
    if {[$port_input getNet] ne $previous} {
      lappend emptied [[$port_input getNet] getName]
      $port_input disconnect
      $port_input connect $previous
    }
    continue
  }

  # The port shares its net with functional loads: it gets a buffer of its
  # own beside its pin.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_${chain}_buffer"]
  set output [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend emptied [$port_net getName]
}
global_connect

# Buffers that were left driving nothing go, and the buffers before them.
set removed 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend emptied [$input_net getName]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $report_path w]
foreach chain $chains {
  foreach inst $new_order($chain) {
    puts $stream "$chain [$inst getName]"
  }
}
close $stream
puts "Scan: links between leaf nets $links_before before and $links_after after reordering, $removed idle buffers removed"
