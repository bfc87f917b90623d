# ============================================================================
# spare_insert.tcl : spare-cell set in the routed part's filler sites
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Set and grid
# ----------------------------------------------------------------------------

# Cells of one module, all LVT
set module_cells {
  SDFHx1   2
  INVx2    2
  BUFx4    1
  NAND2x1  2
  NOR2x1   2
  AOI21x1  1
  OAI21x1  1
  AO22x1   2
  AND2x2   1
  OR2x2    1
  AO21x1   1
  XOR2x2   1
  XNOR2x2  1
  HB1xp67  1
  HB4xp67  1
  TIELOx1  2
}
set flavour   _ASAP7_75t_L
set tie_type  TIELOx1
set columns   8
set grid_rows 4

set core   [$block getCoreArea]
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $grid_rows}]

# The flops go first, as they need the longest runs, then the ties, so that
# they stand in the middle of their loads, then the rest from wide to narrow.
set order {}
dict for {type count} $module_cells {
  set master [$db findMaster $type$flavour]
  if {$master eq "NULL"} {
    error "Spares: no master $type$flavour"
  }
  set width($type) [$master getWidth]
  set rank [expr {$type eq "SDFHx1" ? 0 : ($type eq $tie_type ? 1 : 2)}]
  for {set k 0} {$k < $count} {incr k} {
    lappend order [list $rank [expr {-$width($type)}] $type $k]
  }
}
set order [lmap cell [lsort -index 0 -integer [lsort -index 1 -integer $order]] {lrange $cell 2 3}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# A site is free where a FILLER or FILLERxp5 cell stands on it and it lies
# outside the fences and the macros' halos. Decap and tap cells are never
# taken.
set site_row  [lindex [$block getRows] 0]
set site_w    [[$site_row getSite] getWidth]
set row_h     [[$site_row getSite] getHeight]
set x_origin  [[$site_row getBBox] xMin]
set y_origin  [[$site_row getBBox] yMin]

foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

set keep_out {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc kept_out {x0 y0 x1 y1} {
  foreach box $::keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y   [$box yMin]
  if {([$box xMin] - $x_origin) % $site_w != 0 || ($y - $y_origin) % $row_h != 0} {
    error "Spares: filler [$inst getName] is off the site grid"
  }
  set first [expr {([$box xMin] - $x_origin) / $site_w}]
  set sites [expr {[$master getWidth] / $site_w}]
  for {set s $first} {$s < $first + $sites} {incr s} {
    set x [expr {$x_origin + $s * $site_w}]
    if {![kept_out $x $y [expr {$x + $site_w}] [expr {$y + $row_h}]]} {
      set free($y,$s) [$inst getName]
    }
  }
  incr fillers
}
puts "Spares: $fillers filler cells, [array size free] free sites"

# ----------------------------------------------------------------------------
# Wires over the free sites
# ----------------------------------------------------------------------------

# The held wires cannot make way for a cell or its tie wires, so a cell
# goes only where no held M1 lies over it, its own M2 and V1 keep clear of
# held metal, and each pin that will be wired has free access points, each
# an M2 pad with a turn up to a free M3 track beside it. Placed by sites
# alone, 32 pins had no access point, and the M2 inside SDFHx1 shorted to
# the wires above.
set tech   [$db getTech]
set m1     [$tech findLayer M1]
set m2     [$tech findLayer M2]
set m3     [$tech findLayer M3]
set v1     [$tech findLayer V1]
set v2     [$tech findLayer V2]
set bucket 1000

set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m3_tracks [[$block findTrackGrid $m3] getGridX]

proc note_metal {layer x0 y0 x1 y1} {
  if {$layer ni [list $::m1 $::m2 $::m3 $::v1 $::v2]} {
    return
  }
  set name [$layer getName]
  for {set r [expr {$y0 / $::row_h}]} {$r <= $y1 / $::row_h} {incr r} {
    for {set b [expr {$x0 / $::bucket}]} {$b <= $x1 / $::bucket} {incr b} {
      lappend ::metal($name,$r,$b) [list $x0 $y0 $x1 $y1]
    }
  }
}

# Whether held metal of a layer overlaps the box
proc metal_in {name x0 y0 x1 y1} {
  for {set r [expr {$y0 / $::row_h}]} {$r <= $y1 / $::row_h} {incr r} {
    for {set b [expr {$x0 / $::bucket}]} {$b <= $x1 / $::bucket} {incr b} {
      if {![info exists ::metal($name,$r,$b)]} {
        continue
      }
      foreach box $::metal($name,$r,$b) {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether held M2 in the box ends inside it
proc m2_end_beside {x0 y0 x1 y1} {
  for {set r [expr {$y0 / $::row_h}]} {$r <= $y1 / $::row_h} {incr r} {
    for {set b [expr {$x0 / $::bucket}]} {$b <= $x1 / $::bucket} {incr b} {
      if {![info exists ::metal(M2,$r,$b)]} {
        continue
      }
      foreach box $::metal(M2,$r,$b) {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 && ($bx0 > $x0 || $bx1 < $x1)} {
          return 1
        }
      }
    }
  }
  return 0
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        set dx [expr {[$shape xMin] - [$origin xMin]}]
        set dy [expr {[$shape yMin] - [$origin yMin]}]
        foreach box [$via getBoxes] {
          note_metal [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        }
      } else {
        note_metal [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  # Grid wires on M2 and M3
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] in [list $m2 $m3]} {
        note_metal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Shapes of a master by layer, and the M1 shapes of each pin that will be
# wired: every input, and the tie's output
foreach type [dict keys $module_cells] {
  set master [$db findMaster $type$flavour]
  set own($type) {}
  foreach box [$master getObstructions] {
    lappend own($type) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wired($type) {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend own($type) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq "M1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[$mterm getIoType] eq "INPUT" || $type eq $tie_type} {
      lappend wired($type) $boxes
    }
  }
}

proc tracks_between {tracks lo hi} {
  set found {}
  for {set i [expr {max([lsearch -sorted -integer -bisect $tracks $lo], 0)}]} {$i < [llength $tracks]} {incr i} {
    set t [lindex $tracks $i]
    if {$t >= $hi} {
      break
    }
    if {$t > $lo} {
      lappend found $t
    }
  }
  return $found
}

# A V1 on M2 track t at x, with its pad clear of held M2 by the end-of-line
# keep-out (31 nm) and spacing (18 nm), and a V2 up to an M3 track within
# two tracks of it
proc access_point {x t} {
  if {[metal_in M2 [expr {$x - 45}] [expr {$t - 26}] [expr {$x + 45}] [expr {$t + 26}]]} {
    return 0
  }
  if {[metal_in V1 [expr {$x - 45}] [expr {$t - 45}] [expr {$x + 45}] [expr {$t + 45}]]} {
    return 0
  }
  foreach x3 [tracks_between $::m3_tracks [expr {$x - 73}] [expr {$x + 73}]] {
    set lo [expr {min($x, $x3)}]
    set hi [expr {max($x, $x3)}]
    if {![metal_in M2 [expr {$lo - 45}] [expr {$t - 26}] [expr {$hi + 45}] [expr {$t + 26}]] &&
        ![metal_in M3 [expr {$x3 - 26}] [expr {$t - 60}] [expr {$x3 + 26}] [expr {$t + 60}]] &&
        ![metal_in V2 [expr {$x3 - 45}] [expr {$t - 45}] [expr {$x3 + 45}] [expr {$t + 45}]]} {
      return 1
    }
  }
  return 0
}

# Access points asked of each wired pin, and of a tie's output, which
# feeds some 22 pins
set pin_access 3
set tie_access 4

proc fits {type x y orient} {
  foreach shape $::own($type) {
    lassign $shape layer bx0 by0 bx1 by1
    if {$orient eq "MX"} {
      lassign [list [expr {$::row_h - $by1}] [expr {$::row_h - $by0}]] by0 by1
    }
    set bx0 [expr {$x + $bx0}]
    set bx1 [expr {$x + $bx1}]
    set by0 [expr {$y + $by0}]
    set by1 [expr {$y + $by1}]
    switch $layer {
      M1 { set grow 18 }
      M2 { set grow 36 }
      V1 { set grow 36 }
      default { continue }
    }
    if {[metal_in $layer [expr {$bx0 - $grow}] [expr {$by0 - 18}] [expr {$bx1 + $grow}] [expr {$by1 + 18}]]} {
      return 0
    }
    # On the tracks beside a cell's own M2, held metal may run along it but
    # not end beside it, where the end-of-line and corner rules reach.
    if {$layer eq "M2" && [m2_end_beside [expr {$bx0 - $grow}] [expr {$by0 - 27}] [expr {$bx1 + $grow}] \
                             [expr {$by1 + 27}]]} {
      return 0
    }
  }
  # A pin that crosses fewer tracks than asked needs every point it has
  set asked [expr {$type eq $::tie_type ? $::tie_access : $::pin_access}]
  foreach boxes $::wired($type) {
    set points 0
    set tracks 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$orient eq "MX"} {
        lassign [list [expr {$::row_h - $by1}] [expr {$::row_h - $by0}]] by0 by1
      }
      set px [expr {$x + ($bx0 + $bx1) / 2}]
      foreach t [tracks_between $::m2_tracks [expr {$y + $by0 + 10}] [expr {$y + $by1 - 10}]] {
        incr tracks
        incr points [access_point $px $t]
      }
    }
    if {$points < min($asked, $tracks)} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each cell takes the place in a free run that fits and puts its centre
# nearest the point, in x plus y. The search widens where the window holds
# no such place, as beside a macro.
proc best_place {type gx gy} {
  set sites [expr {$::width($type) / $::site_w}]
  set best ""
  set best_cost ""
  for {set reach 20} {$reach <= 400 && $best eq ""} {set reach [expr {$reach * 2}]} {
    set row0  [expr {int(($gy - $::y_origin) / $::row_h)}]
    set site0 [expr {int(($gx - $::x_origin) / $::site_w)}]
    set span  [expr {$reach * $::row_h / $::site_w}]
    for {set r [expr {$row0 - $reach}]} {$r <= $row0 + $reach} {incr r} {
      set y [expr {$::y_origin + $r * $::row_h}]
      if {![info exists ::row_orient($y)]} {
        continue
      }
      set dy [expr {abs($y + $::row_h / 2.0 - $gy)}]
      if {$best_cost ne "" && $dy >= $best_cost} {
        continue
      }
      set run_start ""
      for {set s [expr {$site0 - $span}]} {$s <= $site0 + $span + 1} {incr s} {
        if {[info exists ::free($y,$s)] && $s <= $site0 + $span} {
          if {$run_start eq ""} {
            set run_start $s
          }
          continue
        }
        if {$run_start ne "" && $s - $run_start >= $sites} {
          set last  [expr {$s - $sites}]
          set want  [expr {round(($gx - $::x_origin) / double($::site_w) - $sites / 2.0)}]
          set want  [expr {min(max($want, $run_start), $last)}]
          # Away from the nearest start the distance only grows, so the
          # first start that fits on either side is the run's best.
          for {set step 0} {$want - $step >= $run_start || $want + $step <= $last} {incr step} {
            set found 0
            set beaten 1
            foreach start [lsort -unique [list [expr {$want - $step}] [expr {$want + $step}]]] {
              if {$start < $run_start || $start > $last} {
                continue
              }
              set cx   [expr {$::x_origin + ($start + $sites / 2.0) * $::site_w}]
              set cost [expr {abs($cx - $gx) + $dy}]
              if {$best_cost ne "" && $cost >= $best_cost} {
                continue
              }
              set beaten 0
              set x [expr {$::x_origin + $start * $::site_w}]
              if {![info exists ::skip($y,$start)] && [fits $type $x $y $::row_orient($y)]} {
                set best_cost $cost
                set best [list $y $start]
                set found 1
              }
            }
            if {$found || $beaten} {
              break
            }
          }
        }
        set run_start ""
      }
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set removed [dict create]
set spare_insts {}
set report [open $reports/5_1_spare.rpt w]
puts $report [format "%-26s %-9s %9s %9s %6s" Instance Type X_um Y_um Orient]

proc take_sites {y start sites} {
  for {set s $start} {$s < $start + $sites} {incr s} {
    set ::taken($y,$s) $::free($y,$s)
    unset ::free($y,$s)
  }
}

proc give_back {y start sites} {
  for {set s $start} {$s < $start + $sites} {incr s} {
    set ::free($y,$s) $::taken($y,$s)
    unset ::taken($y,$s)
  }
}

proc place_centre {type place} {
  lassign $place y start
  return [list [expr {$::x_origin + ($start + $::width($type) / double($::site_w) / 2.0) * $::site_w}] \
            [expr {$y + $::row_h / 2.0}]]
}

# In the matcher core a place that takes a flop is rare: within 11 um of
# module 3,1's point, 4 of 276 runs of 25 free sites kept the flop's own M2
# clear of the held wires. The flops are therefore placed as a pair at the
# place nearest the point where two fit within pair_reach, and the module
# centres on them, so that no tie wire runs far. With the flops apart, 30 um
# of tie wire gave a tied clock pin 45 ps in the layout figures.
set pair_reach [expr {10 * $row_h}]
set pair_tries 200

for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set gy [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set flop_sites [expr {$width(SDFHx1) / $site_w}]
    array unset skip
    set pair ""
    for {set try 0} {$try < $pair_tries && $pair eq ""} {incr try} {
      set first [best_place SDFHx1 $gx $gy]
      if {$first eq ""} {
        break
      }
      take_sites {*}$first $flop_sites
      lassign [place_centre SDFHx1 $first] fx fy
      array set kept [array get skip]
      array unset skip
      set second [best_place SDFHx1 $fx $fy]
      array set skip [array get kept]
      array unset kept
      give_back {*}$first $flop_sites
      if {$second ne ""} {
        lassign [place_centre SDFHx1 $second] sx sy
        if {abs($sx - $fx) + abs($sy - $fy) <= $pair_reach} {
          set pair [list $first $second]
          break
        }
      }
      set skip([lindex $first 0],[lindex $first 1]) 1
    }
    array unset skip
    if {$pair eq ""} {
      error "Spares: no place for a pair of SDFHx1 in module $column,$row"
    }
    lassign [place_centre SDFHx1 [lindex $pair 0]] x0 y0
    lassign [place_centre SDFHx1 [lindex $pair 1]] x1 y1
    set ax [expr {($x0 + $x1) / 2.0}]
    set ay [expr {($y0 + $y1) / 2.0}]

    set module_insts {}
    foreach cell $order {
      lassign $cell type k
      set sites [expr {$width($type) / $site_w}]
      if {$type eq "SDFHx1"} {
        set place [lindex $pair $k]
      } else {
        set place [best_place $type $ax $ay]
      }
      if {$place eq ""} {
        error "Spares: no filler run of $sites sites for $type in module $column,$row"
      }
      lassign $place y start
      take_sites $y $start $sites
      for {set s $start} {$s < $start + $sites} {incr s} {
        dict set removed $taken($y,$s) 1
      }
      set name spare_${column}_${row}_${type}_$k
      set inst [odb::dbInst_create $block [$db findMaster $type$flavour] $name]
      $inst setOrient $row_orient($y)
      $inst setLocation [expr {$x_origin + $start * $site_w}] $y
      $inst setPlacementStatus PLACED
      lappend module_insts $inst
      puts $report [format "%-26s %-9s %9.3f %9.3f %6s" $name $type \
                      [expr {double($x_origin + $start * $site_w) / $dbu}] [expr {double($y) / $dbu}] \
                      $row_orient($y)]
    }
    set module($column,$row) $module_insts
    lappend spare_insts {*}$module_insts
  }
}
close $report

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The fillers under a spare cell go. A FILLER that a cell covers in part
# leaves a site, which gets a FILLERxp5 of the same flavour.
set refill 0
set channel [open $reports/5_1_spare_removed.txt w]
foreach name [lsort [dict keys $removed]] {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set y      [$box yMin]
  set first  [expr {([$box xMin] - $x_origin) / $site_w}]
  set last   [expr {([$box xMax] - $x_origin) / $site_w}]
  regsub {^FILLER(xp5)?} $master FILLERxp5 half_master
  puts $channel $name
  odb::dbInst_destroy $inst
  for {set s $first} {$s < $last} {incr s} {
    if {[info exists taken($y,$s)]} {
      continue
    }
    set fill [odb::dbInst_create $block [$db findMaster $half_master] spare_fill_$refill]
    $fill setOrient $row_orient($y)
    $fill setLocation [expr {$x_origin + $s * $site_w}] $y
    $fill setPlacementStatus PLACED
    incr refill
  }
}
close $channel
puts "Spares: [llength $spare_insts] cells placed, [dict size $removed] fillers removed, $refill filler cells added"

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

# Every input is tied low, the flops' clock, scan and data pins too. Each
# module's two tie cells take half of its inputs, those nearest to each.
set tie_nets {}
set inputs_tied 0
foreach key [lsort -dictionary [array names module]] {
  lassign [split $key ,] column row
  set ties {}
  set loads {}
  foreach inst $module($key) {
    if {[[$inst getMaster] getName] eq "$tie_type$flavour"} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $ties] != 2} {
    error "Spares: module $key has [llength $ties] tie cells"
  }
  lassign [centre [lindex $ties 0]] x0 y0
  lassign [centre [lindex $ties 1]] x1 y1
  set ranked {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set d0 [expr {abs($x - $x0) + abs($y - $y0)}]
    set d1 [expr {abs($x - $x1) + abs($y - $y1)}]
    lappend ranked [list [expr {$d0 - $d1}] $iterm]
  }
  set ranked [lsort -real -index 0 $ranked]
  set half [expr {([llength $ranked] + 1) / 2}]
  foreach k {0 1} {
    set net [odb::dbNet_create $block spare_${column}_${row}_tie_$k]
    [[lindex $ties $k] findITerm L] connect $net
    set part [expr {$k == 0 ? [lrange $ranked 0 [expr {$half - 1}]] : [lrange $ranked $half end]}]
    foreach entry $part {
      [lindex $entry 1] connect $net
      incr inputs_tied
    }
    lappend tie_nets [$net getName]
  }
}

set channel [open $results/5_1_spare_nets.txt w]
puts $channel [join $tie_nets \n]
close $channel
puts "Spares: $inputs_tied inputs tied on [llength $tie_nets] nets"

# ----------------------------------------------------------------------------
# Supplies and checks
# ----------------------------------------------------------------------------

global_connect

# Don't-touch keeps later repairs off the unloaded cells. It is set once the
# ties are wired, because a don't-touch cell takes no new connection.
set open_supplies 0
foreach inst $spare_insts {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "Spares: $open_supplies supply pins of spare cells left unconnected"
}

check_placement -verbose

orfs_write_db $results/5_1_spare.odb
orfs_write_sdc $results/5_1_spare.sdc
