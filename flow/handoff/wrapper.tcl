#!/usr/bin/env tclsh
# ============================================================================
# wrapper.tcl : one-instance top around the block's ports
# ============================================================================

lassign $argv netlist output
set module scheduler

# Port list and declarations of the block's module, which stand ahead of its
# first wire
set channel [open $netlist r]
set header ""
set names {}
set declarations {}
set state search
while {[gets $channel line] >= 0} {
  if {$state eq "search"} {
    if {[regexp "^\\s*module\\s+$module\\s*\\((.*)$" $line -> rest]} {
      set header $rest
      set state header
    }
  } elseif {$state eq "header"} {
    append header $line
  } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> direction range name]} {
    lappend declarations "  [join [concat $direction [string trim $range] $name]];"
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
    break
  }
  if {$state eq "header" && [string first ";" $header] >= 0} {
    set state body
  }
}
close $channel

if {$state ne "body"} {
  error "wrapper: no module $module in $netlist"
}
set listed [lmap name [split [string range $header 0 [string first ")" $header]-1] ","] {string trim $name}]
if {![llength $names] || [lsort $names] ne [lsort $listed]} {
  error "wrapper: the port list of $module does not match its declarations in $netlist"
}

set lines [list "// Chip-level wrapper of the block, written by flow/handoff/wrapper.tcl"]
lappend lines "module ${module}_chip ([join $names {, }]);"
lappend lines {*}$declarations
lappend lines "  $module u_$module ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
lappend lines "endmodule"

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "wrapper: [llength $names] ports of $module in $output"
