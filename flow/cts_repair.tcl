# ============================================================================
# cts_repair.tcl : SRAM clocks, trunk rule and repair after the tree
# ============================================================================

# Hooks run inside a procedure, so what the procedures share is global.
set ::block [ord::get_db_block]
set block   $::block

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

# Clock pin of a register, a clock gate or an SRAM
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Nets of a clock below a net, through buffers, inverters and, if asked, clock gates
proc clock_nets_below {net through_gates} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $name]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
      }
    }
  }
  return $found
}

proc has_register_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_sink $iterm] && ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net feeding the buffer that drives a net, levels up, through buffers only.
# The last buffer passed is kept, as a new branch is placed beside it so that
# the feeding net gains no wire.
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set ::branch_point [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer that
# stands nearest the pins, fed from the same net, so that the SRAM is clocked
# with the registers that drive and take its data. Each pin loads 25 fF,
# which a leaf net could not take within the clock transition limit. Leaves
# behind clock gates are left out, as the SRAMs run every cycle. Feeding the
# write clock two levels higher (run R11) cut its hold buffers but took the
# core_clk skew to 90.2 ps and the write clock pin to 54.3 ps.
set clock_root [[$block findBTerm core_clk] getNet]
set leaves {}
foreach net [clock_nets_below $clock_root 0] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [has_register_load $net]} {
    lappend leaves [list [$driver getInst] {*}[center [$driver getInst]]]
  }
}
if {[llength $leaves] == 0} {
  error "core_clk has no ungated leaf net"
}

set ::branches [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }

  regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank
  lassign [center $best] leaf_x leaf_y
  set feed [[$best findITerm A] getNet]
  foreach name {rclk wclk} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_${name}_buffer_$bank]
    set output [odb::dbNet_create $block sram_${name}_$bank]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    [$inst findITerm $name] connect $output
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Clock: %s fed beside %s, %.1f um from its clock pins" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Input ports hold 0 ps from the mean clock arrival, which reaches the port
# registers early-derated through the reference pin and late-derated through
# their own branch, with no common path credited. The registers of each leaf
# that take request, credit or cell bus inputs therefore get a buffer of
# their own, fed one level above the leaf, which clocks them about one buffer
# delay early. Their input setup slack stays above 250 ps.
set port_registers {^g_input\\?\[[0-9]+\\?\]\.u_ingress\.port_|^u_cell_bus_west\.|^u_egress_credit\.credit_registered}
set port_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp $port_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend port_leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

# A feeding net takes at most CLOCK_BRANCH_LIMIT new branches, so that it
# keeps within the clock transition limit. The leaves with the most
# port registers go first, and the others keep their registers.
set ranked_leaves {}
dict for {leaf_name registers} $port_leaves {
  lappend ranked_leaves [list $leaf_name [llength $registers]]
}
set port_buffers 0
set moved 0
foreach entry [lsort -integer -decreasing -index 1 $ranked_leaves] {
  set leaf_name [lindex $entry 0]
  set registers [dict get $port_leaves $leaf_name]
  set leaf_driver [net_driver [$block findNet $leaf_name]]
  if {$leaf_driver eq "NULL" || ![regexp {^BUF} [[[$leaf_driver getInst] getMaster] getName]]} {
    continue
  }
  set feed [net_above [[[$leaf_driver getInst] findITerm A] getNet] 1]
  if {[dict exists $::branches [$feed getName]] && [dict get $::branches [$feed getName]] >= $::env(CLOCK_BRANCH_LIMIT)} {
    continue
  }
  dict incr ::branches [$feed getName]
  set buffer [odb::dbInst_create $block [[$leaf_driver getInst] getMaster] port_clock_buffer_$port_buffers]
  set output [odb::dbNet_create $block port_clock_$port_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach register $registers {
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $output
  }
  $buffer setLocation {*}[center $::branch_point]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  incr moved [llength $registers]
}
puts "Clock: $moved of [llength [join [dict values $port_leaves]]] port registers on $port_buffers buffers of their own"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# The new links load the flops that drive them, so drivers are sized again.
# What sizing cannot mend is buffered after global routing.
source [file join [file dirname [info script]] driver_sizing.tcl]

# SRAM inputs whose nets have other loads get a buffer of their own, so that
# their hold delay leaves the other loads' paths alone.
source [file join [file dirname [info script]] sram_inputs.tcl]

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# A trunk is every clock net above the last buffer level, of both clocks. The
# routing layers keep such nets on M5 to M7, and the rule doubles their
# spacing against crosstalk. The width stays single, because M6 and M7 allow
# only the widths of their width table.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_count 0
foreach port {core_clk apb_clk} {
  foreach net [clock_nets_below [[$block findBTerm $port] getNet] 1] {
    if {![has_register_load $net]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_count
    }
  }
}
puts "Clock: $trunk_count trunk nets on the trunk rule"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The project's constraints are read again with the tree built, so that port
# budgets count from the mean clock arrival and the scan exceptions, which
# match only once the chains are stitched, take effect. REPAIR_MODES_TCL
# names the file of modes (modes.tcl by default).
source $::env(REPAIR_MODES_TCL)

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The new branches and SRAM clock buffers load the nets that feed them, and
# the tree builder sized those nets' drivers without them: in run G25 the
# input of a tree buffer on such a net read 40.0 ps at sign-off, at the
# specification's limit. A clock buffer whose net reads slower than the limit
# less CLOCK_SLEW_MARGIN percent at any load is stepped to the next stronger
# buffer until it meets that, nets nearest the clock ports first. Two rounds
# catch the nets whose loads grew with the step below them.
set clock_slew_target [expr {40.0 * (1.0 - $::env(CLOCK_SLEW_MARGIN) / 100.0)}]
set clock_drivers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set stepped 0
set worst_before 0.0
set worst_after 0.0
for {set round 0} {$round < 2} {incr round} {
  foreach port {core_clk apb_clk} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet] 1] {
      set slew [clock_net_slew $net]
      if {$round == 0} {
        set worst_before [expr {max($worst_before, $slew)}]
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set step [lsearch $clock_drivers [[$inst getMaster] getName]]
      if {$step < 0} {
        continue
      }
      while {$slew > $clock_slew_target && $step < [llength $clock_drivers] - 1} {
        incr step
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_drivers $step]]
        set slew [clock_net_slew $net]
        incr stepped
        puts [format "Clock: %s stepped to %s, %.1f ps" [$inst getName] [lindex $clock_drivers $step] $slew]
      }
    }
  }
}
foreach port {core_clk apb_clk} {
  foreach net [clock_nets_below [[$block findBTerm $port] getNet] 1] {
    set worst_after [expr {max($worst_after, [clock_net_slew $net])}]
  }
}
puts [format "Clock: %d steps to stronger clock buffers, worst clock transition %.1f ps before and %.1f ps after, target %.1f ps" \
  $stepped $worst_before $worst_after $clock_slew_target]
detailed_placement
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Setup repair changes a few cells at a time. Left to its defaults it reached
# for slack beyond its margin, and added 1,000 to 14,300 buffers in runs
# whose worst path missed the margin by 40 ps or less, where ten resized cells
# met it. The place-and-route tool's option for this comes with its other
# settings (SETUP_REPAIR_OPTIONS).
repair_timing_helper -setup {*}$::env(SETUP_REPAIR_OPTIONS)

# Hold repair may take the delay cells, which the list of cells not to use bars
# with the other weak cells. One of them stands for two to four buffers, so
# the inputs of the SRAMs and the port registers get room enough.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
# Hold repair mends the ends under the margin alone. Left to pad the ends
# that met it narrowly as well, it added about 900 more buffers after global
# routing, where the margin was still met without them.
source [file join [file dirname [info script]] port_hold.tcl]
# The hold repair takes the setup repair's options too, as after global
# routing, for the setup repair that it runs where hold took setup slack.
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS) {*}$::env(SETUP_REPAIR_OPTIONS)
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
