# ============================================================================
# scan_insert.tcl : every DFFHQN flop replaced by its SDFH scan twin
# ============================================================================

# The flow's own scan replacement fails on this kit, so the swap is made in the
# database. The RTL has no asynchronous reset, so every flop has a scan twin.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

set swapped 0
set others  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_.*)$} $name -> size suffix]} {
    lappend others "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDFH${size}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "No scan twin for $name"
  }

  set inst_name [$inst getName]
  set orient    [$inst getOrient]
  set nets      {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  $scan_inst setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net

  # Until the chains are stitched, each flop shifts its own output.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${inst_name}_scan_out"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

if {[llength $others] > 0} {
  error "Flops without a scan twin: [lrange $others 0 9]"
}
puts "Scan: $swapped flops swapped to scan flops"

# Exceptions on the replaced flops went with them, so the constraints are
# read again for the new instances.
read_sdc $::env(SCHEDULER_SDC)
