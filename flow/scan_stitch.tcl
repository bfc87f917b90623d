# ============================================================================
# scan_stitch.tcl : 16 scan chains by location, and the scan_en tree
# ============================================================================

# Hooks run inside a procedure, so what the procedures share is global.
set ::block       [ord::get_db_block]
set ::band_height 5.4
set block         $::block
set db            [ord::get_db]

set core_chains 15
set apb_chain   15

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "Clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      error "Clock net [$net getName] is driven by $master"
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over bands of the core: east in even bands, west in odd ones
proc serpentine {items} {
  set band [ord::microns_to_dbu $::band_height]
  set keyed {}
  foreach item $items {
    lassign [lindex $item 1] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  lmap entry $sorted {lindex $entry 2}
}

# Net that an input port reaches cells by, past its port buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      return [$output getNet]
    }
  }
  return $net
}

# The RTL leaves scan_in unread, so its ports got no buffer at the floorplan.
# Each gets one here, beside its pin, ahead of the first flop of its chain.
proc buffered_port_net {name} {
  set net [port_net $name]
  set bterm [$::block findBTerm $name]
  if {$net ne [$bterm getNet]} {
    return $net
  }
  set stem   [regsub -all {[][]} $name _]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $::block $master "${stem}buffer"]
  set output [odb::dbNet_create $::block "${stem}buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Scan flops by clock, synchronizer stages kept together
# ----------------------------------------------------------------------------

# A unit is one flop, or the stages of one synchronizer bit in shift order, so
# that a chain never ends on a first stage.
set units(core_clk) {}
set units(apb_clk)  {}
array set stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists units($clock)]} {
    error "Scan flop [$inst getName] is clocked by $clock"
  }
  set name [$inst getName]
  if {[regexp {^(.*sync[^.]*)\.stage\\?\[([0-9]+)\\?\](.*?)\$} $name -> path stage bit]} {
    lappend stages($clock,$path$bit) [list $stage $inst]
    continue
  }
  lappend units($clock) [list [list $inst] [center $inst]]
}
foreach key [array names stages] {
  set clock [lindex [split $key ,] 0]
  set group [lmap entry [lsort -integer -index 0 $stages($key)] {lindex $entry 1}]
  lappend units($clock) [list $group [center [lindex $group 0]]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 to 14 take equal shares of the core_clk flops along the serpentine;
# chain 15 takes the apb_clk flops.
set ordered [serpentine $units(core_clk)]
set total 0
foreach unit $ordered {
  incr total [llength [lindex $unit 0]]
}
set chain 0
set count 0
foreach unit $ordered {
  set flops [lindex $unit 0]
  if {$count >= ($chain + 1) * $total / double($core_chains) && $chain < $core_chains - 1} {
    incr chain
  }
  lappend members($chain) {*}$flops
  incr count [llength $flops]
}
foreach unit [serpentine $units(apb_clk)] {
  lappend members($apb_chain) {*}[lindex $unit 0]
}

# Each flop shifts from the one before it; SDFH has only QN, so every stage
# inverts the shifted data.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  if {![info exists members($chain)] || [llength $members($chain)] == 0} {
    error "Scan chain $chain has no flops"
  }
  set previous [buffered_port_net "scan_in\[$chain\]"]
  foreach inst $members($chain) {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low: the tie cell gives way to the last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver  [net_driver $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan: chain $chain has [llength $members($chain)] flops"
}
close $report
# The scan reorder after the tree reads the chains as stitched here from a
# copy of their own, so that the tree stage run again starts from this order.
file copy -force $::env(REPORTS_DIR)/scan_chains.rpt $::env(REPORTS_DIR)/scan_chains_placed.rpt

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in the functional mode, so repair leaves
# its net alone. Leaf buffers drive 32 nearby pins each, and a middle level
# drives 16 leaves each, all placed at the middle of their loads.
set leaf_master   [$db findMaster BUFx4_ASAP7_75t_L]
set middle_master [$db findMaster BUFx8_ASAP7_75t_L]
set scan_net      [port_net scan_en]

proc build_level {loads master fanout prefix} {
  set level {}
  set ordered [serpentine [lmap iterm $loads {list $iterm [center [$iterm getInst]]}]]
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set index [llength $level]
    set buffer [odb::dbInst_create $::block $master "${prefix}_$index"]
    set net    [odb::dbNet_create $::block "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
      lassign [lindex $entry 1] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend level [$buffer findITerm A]
  }
  return $level
}

# Buffers that placement put on scan_en give way to the tree.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[tree_sinks $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set loads [tree_sinks $scan_net]
foreach iterm $loads {
  $iterm connect $scan_net
}
set leaves  [build_level $loads $leaf_master 32 scan_enable_leaf]
set middles [build_level $leaves $middle_master 16 scan_enable_middle]
foreach iterm $middles {
  $iterm connect $scan_net
}
global_connect
puts "Scan: scan_en drives [llength $loads] pins through [llength $leaves] leaf and [llength $middles] middle buffers"
