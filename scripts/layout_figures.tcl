# ============================================================================
# layout_figures.tcl : layout targets that sign-off does not measure
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

set trunk_share_min      90.0
set trunk_layers         {M5 M6 M7}
set insertion_max_ps     350.0
set skew_max_ps          80.0
set data_slew_max_ps     70.0
set clock_slew_max_ps    40.0
set slvt_share_max       32.0
set start_utilization    47.0
set utilization_band     2.0
set clocks               {core_clk apb_clk}

# Derates on the timed side of each corner. Cells take OCV and aging, and the
# typical-only SRAM takes its wider derate and aging.
set derate_side          {SS max FF min}
set derate_expected      {SS {cell 1.113 macro 1.166} FF {cell 0.912 macro 0.864}}
set derate_tolerance     0.002

# ============================================================================
# Session
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def_file   [setting FIGURES_DEF]
set start_def  [setting FIGURES_START_DEF]
set spef_file  [setting FIGURES_SPEF]
set corner     [setting FIGURES_CORNER]
set mode       [setting FIGURES_MODE func]
set project    [setting PROJECT_DIR [file dirname [file dirname [file normalize [info script]]]]]
set platform   [file join [setting FLOW_HOME] platforms asap7]
set session    [expr {$corner eq "" ? "physical" : "$corner $mode"}]
set failures   0
set figures    0

proc result {passed name figure} {
  incr ::figures
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  puts "layout_figures $::session: $verdict ($::failures of $::figures figures failed)"
  exit [expr {$::failures ? 1 : 0}]
}

# A session that cannot read its inputs measures nothing and fails.
proc stop {message} {
  incr ::figures
  incr ::failures
  puts "FAIL  $message"
  finish
}

foreach path [list $def_file [file join $platform lef asap7_tech_1x_201209.lef]] {
  if {$path eq "" || ![file isfile $path]} {
    stop "missing file '$path' (FIGURES_DEF, FLOW_HOME)"
  }
}
if {$corner ni {"" SS FF} || $mode ni {func shift}} {
  stop "unknown corner '$corner' or mode '$mode'"
}

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [file join $platform lef fakeregfile_64x64.lef]
if {$corner ne ""} {
  foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty [file join $platform lib NLDM asap7sc7p5t_$library]
    }
  }
  read_liberty [file join $platform lib NLDM fakeregfile_64x64.lib]
}
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
puts "layout_figures $session: [file normalize $def_file]"

# ============================================================================
# Clock network
# ============================================================================

# Walked from each clock port through buffers, inverters and clock gates. A
# net that drives at least one of them is a trunk; a net that drives only
# register and macro clock pins is a leaf. The sinks are those pins.
proc plain {name} {
  string map {\\ ""} $name
}

proc tree_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
    return Y
  }
  if {[regexp {^ICG} $master] && $pin eq "CLK"} {
    return GCLK
  }
  return ""
}

set trunk_nets  {}
set clock_nets  {}
set tree_cells  0
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no clock port $clock"
  }
  set sinks($clock) {}
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend clock_nets $net
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [tree_input $iterm]
      if {$output eq ""} {
        lappend sinks($clock) [plain [$iterm getName]]
        continue
      }
      set trunk 1
      if {![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        incr tree_cells
      }
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
}

# ============================================================================
# Physical figures
# ============================================================================

# Routed length of a net on each layer, in um, from its detailed wiring
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last  ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) \
                          / double($::dbu)}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer  [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return $lengths
}

proc physical_figures {} {
  global block dbu trunk_nets trunk_layers trunk_share_min slvt_share_max start_def start_utilization \
         utilization_band db

  # Trunk share on the upper layers
  set total 0.0
  set upper 0.0
  set by_layer [dict create]
  set unrouted 0
  foreach net $trunk_nets {
    set lengths [layer_lengths $net]
    if {[dict size $lengths] == 0} {
      incr unrouted
    }
    dict for {layer length} $lengths {
      if {![dict exists $by_layer $layer]} {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
      set total [expr {$total + $length}]
      if {$layer in $trunk_layers} {
        set upper [expr {$upper + $length}]
      }
    }
  }
  set trunks [llength $trunk_nets]
  if {$trunks == 0} {
    result 0 "clock trunk share on M5-M7" "no trunk net found"
  } elseif {$unrouted == $trunks} {
    result 0 "clock trunk share on M5-M7" "not routed ($trunks trunk nets without wires)"
  } else {
    set share [expr {100.0 * $upper / $total}]
    set layers [join [lmap {layer length} [lsort -stride 2 -index 0 $by_layer] {format "%s %.1f" $layer $length}] ", "]
    set note [expr {$unrouted ? ", $unrouted trunk nets without wires" : ""}]
    result [expr {$share >= $trunk_share_min && $unrouted == 0}] "clock trunk share on M5-M7" \
      [format "%.1f%% of %.1f um on %d trunk nets (%s um)%s, limit %.0f%%" $share $total $trunks $layers $note \
         $trunk_share_min]
  }

  # Vt share of the standard cells
  set cells 0
  set slvt  0
  set cell_area 0.0
  set size [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set size $name $area
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt] || [regexp {^TAPCELL} $name]} {
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    result 0 "SLVT share" "no standard cells"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    result [expr {$share <= $slvt_share_max}] "SLVT share" \
      [format "%.1f%% (%d of %d logic cells, taps, fill and decaps left out), limit %.0f%%" $share $slvt $cells \
         $slvt_share_max]
  }

  # Utilization: cells, taps and macros over the core
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  result 1 "final utilization" [format "%.1f%% (%.1f of %.1f um2 core, no limit)" \
    [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

  if {$start_def eq "" || ![file isfile $start_def]} {
    result 0 "starting utilization" "missing floorplan DEF '$start_def' (FIGURES_START_DEF)"
    return
  }
  set stream [open $start_def r]
  set text [read $stream]
  close $stream
  set die [$block getDieArea]
  if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    result 0 "starting utilization" "no DIEAREA in $start_def"
    return
  }
  if {[list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    result 0 "starting utilization" "the outline of $start_def differs from the final one"
    return
  }
  set inside 0
  set start_area 0.0
  set start_cells 0
  foreach line [split $text "\n"] {
    if {[regexp {^COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
      }
      if {![dict exists $size $name]} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
          result 0 "starting utilization" "no LEF size for $name"
          return
        }
        dict set size $name [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
      set start_area [expr {$start_area + [dict get $size $name]}]
      incr start_cells
    }
  }
  if {$start_cells == 0} {
    result 0 "starting utilization" "no components in $start_def"
    return
  }
  set figure [expr {100.0 * $start_area / $core_area}]
  result [expr {abs($figure - $start_utilization) <= $utilization_band}] "starting utilization" \
    [format "%.1f%% (%d cells, taps and macros, %.1f um2), target %.0f%% within %.0f points" $figure $start_cells \
       $start_area $start_utilization $utilization_band]
}

# ============================================================================
# Timing figures
# ============================================================================

proc timing_figures {} {
  global corner mode spef_file project platform tree_cells clock_nets clocks sinks data_slew_max_ps \
         clock_slew_max_ps insertion_max_ps skew_max_ps derate_side derate_expected derate_tolerance

  # Constraints with the long-life derates of this corner
  set ::longlife_corner $corner
  set ::env(CONSTRAINTS_DIR) [file join $project constraints]
  if {$tree_cells > 0} {
    set ::clock_tree_built 1
  }
  set stem scheduler_
  if {[info exists ::env(FIGURES_SDC_STEM)]} {
    set stem $::env(FIGURES_SDC_STEM)
  }
  if {[catch {read_sdc [file join $project constraints $stem$mode.sdc]} message]} {
    stop "cannot read the $mode constraints: $message"
  }
  source [file join $platform setRC.tcl]
  if {$spef_file ne ""} {
    if {![file isfile $spef_file] || [catch {read_spef $spef_file} message]} {
      stop "cannot read SPEF '$spef_file'"
    }
    puts "note: parasitics from [file normalize $spef_file]"
  } else {
    estimate_parasitics -placement
    puts "note: no extracted SPEF, so parasitics are estimated from placement"
  }
  if {$tree_cells == 0} {
    puts "note: no clock tree yet, so slack is taken with ideal clocks"
  }

  # Derated slack
  foreach {side name} {max "setup slack" min "hold slack"} {
    set slack [worst_slack -$side]
    result [expr {$slack >= 0}] $name [format "%.1f ps, derated, at %s in %s mode" $slack $corner $mode]
  }

  # Aging derate as the timing applies it, on an SRAM read path
  set side [dict get $derate_side $corner]
  set sram [lindex [get_cells -hierarchical *u_sram.memory] 0]
  if {$sram eq ""} {
    result 0 "derate in effect" "no SRAM to time through"
  } else {
    set report [file join [setting FIGURES_WORK [pwd]] derate_${corner}_$mode.rpt]
    report_checks -path_delay $side -through [get_pins [get_full_name $sram]/rdata_out*] -fields {input_pin} \
      -digits 4 > $report
    set stream [open $report r]
    set rows {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay time edge inst pin cell]} {
        lappend rows [list $delay $edge $inst $pin $cell [string trim $line]]
      }
    }
    close $stream
    set measured [dict create]
    foreach from [lrange $rows 0 end-1] to [lrange $rows 1 end] {
      lassign $from - - from_inst from_pin
      lassign $to delay edge inst pin cell line
      if {$from_inst ne $inst} {
        continue
      }
      set kind [expr {$cell eq "fakeregfile_64x64" ? "macro" : "cell"}]
      if {[dict exists $measured $kind]} {
        continue
      }
      # A cell with conditional arcs has one edge per condition, and the
      # path takes the slowest of them on the late side.
      set library ""
      foreach arc [get_timing_edges -from [get_pins $inst/$from_pin] -to [get_pins $inst/$pin]] {
        set value [get_property $arc delay_${side}_[expr {$edge eq "^" ? "rise" : "fall"}]]
        if {$library eq "" || ($side eq "max" ? $value > $library : $value < $library)} {
          set library $value
        }
      }
      if {$library ne "" && $library > 0} {
        dict set measured $kind [list [expr {$delay / $library}] $delay $library $cell $from_pin $pin $line]
      }
    }
    foreach kind {cell macro} {
      set expected [dict get $derate_expected $corner $kind]
      set what [expr {$side eq "max" ? "late" : "early"}]
      if {![dict exists $measured $kind]} {
        result 0 "$what $kind derate at $corner" "no $kind arc on the SRAM path in $report"
        continue
      }
      lassign [dict get $measured $kind] ratio delay library cell from_pin pin line
      result [expr {abs($ratio - $expected) <= $derate_tolerance}] "$what $kind derate at $corner" \
        [format "x%.4f (%s %s to %s timed at %.2f ps, %.2f ps in the library), specification x%.3f" $ratio $cell \
           $from_pin $pin $delay $library $expected]
      puts "      report: $line"
    }
  }

  # Clocks are propagated for the tree figures; before the tree this goes
  # through the unbuffered nets.
  if {$tree_cells == 0} {
    set_propagated_clock [all_clocks]
  }

  # Worst transition on data and clock pins
  set clock_pins [dict create]
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      dict set clock_pins [plain [$iterm getName]] 1
    }
  }
  set worst(data)  0.0
  set worst(clock) 0.0
  set where(data)  ""
  set where(clock) ""
  set by_name [dict create]
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $clock_pins $name] ? "clock" : "data"}]
    if {$kind eq "clock"} {
      dict set by_name $name $pin
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst($kind)} {
      set worst($kind) $slew
      set where($kind) $name
    }
  }
  foreach {kind limit} [list data $data_slew_max_ps clock $clock_slew_max_ps] {
    result [expr {$worst($kind) <= $limit && $where($kind) ne ""}] "worst $kind transition" \
      [format "%.1f ps at %s, limit %.0f ps" $worst($kind) $where($kind) $limit]
  }

  # Insertion delay and skew of each clock, judged in the functional mode.
  # Skew is the spread of the late latencies over all sinks, so that OCV does
  # not count as skew.
  if {$mode ne "func"} {
    return
  }
  if {$tree_cells == 0} {
    puts "note: no clock tree yet, so latency runs through the unbuffered clock nets"
  }
  foreach clock $clocks {
    set latest  ""
    set earliest ""
    set reached 0
    set arrivals {}
    foreach name $sinks($clock) {
      if {![dict exists $by_name $name]} {
        continue
      }
      set arrival [get_property [dict get $by_name $name] arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} {
        continue
      }
      incr reached
      lappend arrivals [list $arrival $name]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set late_pin $name
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set early_pin $name
      }
    }
    set count [llength $sinks($clock)]
    if {$reached == 0} {
      result 0 "$clock insertion delay" "no sink of $count reached"
      result 0 "$clock skew" "no sink of $count reached"
      continue
    }
    set note [expr {$reached < $count ? ", [expr {$count - $reached}] sinks not reached" : ""}]
    result [expr {$latest <= $insertion_max_ps && $reached == $count}] "$clock insertion delay" \
      [format "%.1f ps at %s over %d sinks%s, limit %.0f ps" $latest $late_pin $reached $note $insertion_max_ps]
    result [expr {$latest - $earliest <= $skew_max_ps && $reached == $count}] "$clock skew" \
      [format "%.1f ps (%.1f ps at %s to %.1f ps at %s), limit %.0f ps" [expr {$latest - $earliest}] \
         $earliest $early_pin $latest $late_pin $skew_max_ps]
    set early_sinks {}
    foreach pair [lrange [lsort -real -index 0 $arrivals] 0 7] {
      lappend early_sinks [format "%s %.1f" [lindex $pair 1] [lindex $pair 0]]
    }
    puts "note: $clock earliest sinks: [join $early_sinks {, }]"
  }
}

# ============================================================================
# Run
# ============================================================================

# A figure that cannot be measured fails with the error.
if {$corner eq ""} {
  set status [catch {physical_figures} message]
} else {
  set status [catch {timing_figures} message]
}
if {$status} {
  stop "figures could not be measured: $message"
}
finish
