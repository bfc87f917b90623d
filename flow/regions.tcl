# ============================================================================
# regions.tcl : port buffers and fences of the cell bus columns
# ============================================================================

# Hooks run inside a procedure, so the block that the procedures read is global.
set ::block     [ord::get_db_block]
set block       $::block
set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set column_width 10.0
set band_height  12.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc insts_under {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Cells whose only load is one of the given cells, two levels back
proc with_private_fanin {insts} {
  set members {}
  foreach inst $insts {
    dict set members $inst 1
  }
  for {set level 0} {$level < 2} {incr level} {
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set loads   {}
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          } else {
            lappend loads [$other getInst]
          }
        }
        if {[llength $drivers] == 1 && [llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
          dict set members [lindex $drivers 0] 1
        }
      }
    }
  }
  dict keys $members
}

proc fence {name type box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Ports are buffered here rather than at placement, so that the buffers of the
# bus join their columns. They are kept as they are, or timing-driven
# placement would take them out again.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      dict lappend port_buffers [$bterm getName] $inst
    }
  }
}

proc bus_buffers {port_buffers bus} {
  set found {}
  dict for {port insts} $port_buffers {
    if {[string first "${bus}\[" $port] == 0} {
      lappend found {*}$insts
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Cell bus columns
# ----------------------------------------------------------------------------

# Each stage keeps its flops, their clear gates and its port buffers in a
# 10 um column between the north and south bands. The column is exclusive, so
# other logic stays out. The bands get no fence: the placer keeps all other
# cells out of any fence, which left four fifths of each band empty, while the
# ports in input and output order already draw the port registers to their
# edges.
set low  [expr {$core_bottom + $band_height}]
set high [expr {$core_top - $band_height}]
foreach {name side bus} {u_cell_bus_west west cell_bus_in u_cell_bus_east east cell_bus_out} {
  set flops [insts_under [list "$name.*"]]
  if {[llength $flops] == 0} {
    error "No cells of $name"
  }
  if {$side eq "west"} {
    set box [list $core_left $low [expr {$core_left + $column_width}] $high]
  } else {
    set box [list [expr {$core_right - $column_width}] $low $core_right $high]
  }
  set members [lsort -unique [concat [with_private_fanin $flops] [bus_buffers $port_buffers $bus]]]
  fence ${side}_column EXCLUSIVE $box $members
}
