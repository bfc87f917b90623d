#!/usr/bin/env tclsh
# ============================================================================
# stamp.tcl : header line of a handed-off view
# ============================================================================

# The writer's own stamp names the tool and its build, so it is replaced by a
# line that names the view and its make target.
lassign $argv raw output style text

set channel [open $raw r]
set lines [split [read $channel] "\n"]
close $channel

set kept [lsearch -all -inline -not -regexp $lines {generated-by:}]
if {[llength $kept] < 2} {
  error "stamp: $raw is empty"
}
switch $style {
  hash    { set header "# $text" }
  c       { set header "/* $text */" }
  default { error "stamp: unknown comment style $style" }
}

set channel [open $output w]
puts $channel $header
puts -nonewline $channel [join $kept "\n"]
close $channel
