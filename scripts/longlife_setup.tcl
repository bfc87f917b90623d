#!/usr/bin/env tclsh
# ============================================================================
# longlife_setup.tcl : long-life derates, limits and layers from the kit
# ============================================================================

# ============================================================================
# Long-life targets
# ============================================================================

# Derates in percent, transitions in ns
set ocv_percent            5.0
set aging_late_percent     6.0
set aging_early_percent    4.0
set typical_view_percent   10.0
set max_transition_data    0.070
set max_transition_clock   0.040

# Layers
set signal_top_layer       M7
set clock_trunk_layers     {M5 M7}
set grid_layers            {M8 M9}

# The base Vt's Liberty gives units and conditions
set base_vt                L

# Counter-bank SRAM
set macro_name             fakeregfile_64x64

# The platform gives M8 and M9 no resistance, which stops the flow's static
# drop analysis. Values in ohm per um.
set grid_resistance        {M8 8.4 M9 8.9}

# ============================================================================
# Kit
# ============================================================================

foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists env($name)]} {
        error "longlife_setup: $name is not set"
    }
}
set platform_dir [file join $env(FLOW_HOME) platforms asap7]
set pdk_dir      [file join $env(PDK_ROOT) asap7]
set project_dir  [file dirname [file dirname [file normalize [info script]]]]
set output       [file join $project_dir build longlife longlife.tcl]
if {$argc > 0} {
    set output [file normalize [lindex $argv 0]]
}
set layer_output [file join [file dirname $output] [file rootname [file tail $output]]_layers.tcl]
set sources {}

proc read_text {path} {
    global sources
    if {![file readable $path]} {
        error "longlife_setup: cannot read $path"
    }
    lappend sources $path
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Platform configuration
set make_vars [dict create PLATFORM_DIR $platform_dir]
set continued ""
foreach line [split [read_text [file join $platform_dir config.mk]] "\n"] {
    set line "$continued$line"
    if {[string index $line end] eq "\\"} {
        set continued "[string range $line 0 end-1] "
        continue
    }
    set continued ""
    if {![regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*([?+]?)=\s*(.*?)\s*$} $line -> name kind value]} {
        continue
    }
    if {$kind eq "?" && [dict exists $make_vars $name]} {
        continue
    }
    if {$kind eq "+" && [dict exists $make_vars $name]} {
        set value "[dict get $make_vars $name] $value"
    }
    dict set make_vars $name $value
}

proc make_value {name} {
    global make_vars
    if {![dict exists $make_vars $name]} {
        error "longlife_setup: the platform's config.mk does not set $name"
    }
    set value [dict get $make_vars $name]
    while {[regexp {\$\(([A-Z_][A-Z0-9_]*)\)} $value -> inner]} {
        set value [string map [list "\$($inner)" [make_value $inner]] $value]
    }
    return [string trim $value]
}

# Liberty header: units and nominal conditions
proc liberty_header {path} {
    set header [dict create]
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        }
        if {[regexp {^\s*library\s*\(\s*([^)\s]+)\s*\)} $line -> value]} {
            dict set header library $value
        } elseif {[regexp {^\s*(time_unit|pulling_resistance_unit)\s*:\s*"([0-9.]+)\s*([a-zA-Z]+)"} $line -> key scale unit]} {
            dict set header $key [list $scale [string tolower $unit]]
        } elseif {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
            dict set header $key $value
        }
    }
    foreach key {library time_unit pulling_resistance_unit nom_voltage nom_temperature} {
        if {![dict exists $header $key]} {
            error "longlife_setup: $path has no $key"
        }
    }
    return $header
}

proc unit_seconds {scale unit} {
    set factor [dict create s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15]
    if {![dict exists $factor $unit]} {
        error "longlife_setup: unknown time unit $unit"
    }
    return [expr {$scale * [dict get $factor $unit]}]
}

proc unit_ohms {scale unit} {
    set factor [dict create ohm 1.0 kohm 1e3 mohm 1e6]
    if {![dict exists $factor $unit]} {
        error "longlife_setup: unknown resistance unit $unit"
    }
    return [expr {$scale * [dict get $factor $unit]}]
}

# ============================================================================
# Corners
# ============================================================================

# Liberty, model and conditions of each corner
set lib_dir [make_value LIB_DIR]
set corners {}
foreach {prefix role} {WC slow TC typical BC fast} {
    set template [make_value ${prefix}_NLDM_DFF_LIB_FILE_T]
    if {![regexp {_(SS|TT|FF)_nldm} $template -> name]} {
        error "longlife_setup: no corner in $template"
    }
    set liberty [string map [list PLACEHOLDER $base_vt] $template]
    set header  [liberty_header $liberty]
    set voltage [make_value ${prefix}_VOLTAGE]
    if {abs([dict get $header nom_voltage] - $voltage) > 1e-6} {
        error "longlife_setup: $liberty is at [dict get $header nom_voltage] V, config.mk says $voltage V"
    }
    set model [file join $pdk_dir models ngspice 7nm_$name.pm]
    if {![file exists $model]} {
        error "longlife_setup: the kit has no device model $model"
    }
    lappend sources $model
    dict set corners $name [dict create role $role alias $prefix liberty $liberty header $header \
        voltage $voltage temperature [dict get $header nom_temperature]]
}

# The SDC takes the time unit of the standard cells
lassign [dict get $corners SS header time_unit] scale unit
set time_unit [unit_seconds $scale $unit]
lassign [dict get $corners SS header pulling_resistance_unit] scale unit
set resistance_unit [unit_ohms $scale $unit]
dict for {name corner} $corners {
    lassign [dict get $corner header time_unit] scale unit
    if {[unit_seconds $scale $unit] != $time_unit} {
        error "longlife_setup: [dict get $corner liberty] has another time unit"
    }
}

# ============================================================================
# Macro views
# ============================================================================

set macro_libs [lsort [glob -nocomplain -directory $lib_dir ${macro_name}*.lib*]]
if {![llength $macro_libs]} {
    error "longlife_setup: no Liberty for $macro_name in $lib_dir"
}
set macro_views {}
foreach path $macro_libs {
    if {![regexp "cell\\s*\\(\\s*$macro_name\\s*\\)" [read_text $path]]} {
        error "longlife_setup: $path has no cell $macro_name"
    }
    set header [liberty_header $path]
    set view ""
    dict for {name corner} $corners {
        if {abs([dict get $header nom_voltage] - [dict get $corner voltage]) < 1e-6} {
            set view $name
        }
    }
    if {$view eq ""} {
        error "longlife_setup: $path is at no corner's voltage"
    }
    lappend macro_views $view
}
set macro_library [dict get [liberty_header [lindex $macro_libs 0]] library]
set typical_only  [expr {$macro_views eq {TT}}]
set macro_lef     [file join $platform_dir lef $macro_name.lef]
if {![regexp "MACRO\\s+$macro_name\\s" [read_text $macro_lef]]} {
    error "longlife_setup: $macro_lef has no macro $macro_name"
}

# ============================================================================
# Derates
# ============================================================================

# OCV on every corner, aging on the late side at the slow corner and on the
# early side at the fast one. A view at only the typical corner takes the
# wider typical-view derate at every corner, with the same aging.
set ocv          [expr {$ocv_percent / 100.0}]
set typical_ocv  [expr {$typical_view_percent / 100.0}]
set aging_late   [expr {1.0 + $aging_late_percent / 100.0}]
set aging_early  [expr {1.0 - $aging_early_percent / 100.0}]
set derates {}
dict for {name corner} $corners {
    set late_aging  [expr {[dict get $corner role] eq "slow" ? $aging_late : 1.0}]
    set early_aging [expr {[dict get $corner role] eq "fast" ? $aging_early : 1.0}]
    dict set derates $name cell  [list [expr {(1.0 - $ocv) * $early_aging}] [expr {(1.0 + $ocv) * $late_aging}]]
    dict set derates $name net   [list [expr {1.0 - $ocv}] [expr {1.0 + $ocv}]]
    if {$typical_only} {
        dict set derates $name macro [list [expr {(1.0 - $typical_ocv) * $early_aging}] [expr {(1.0 + $typical_ocv) * $late_aging}]]
    } else {
        dict set derates $name macro [dict get $derates $name cell]
    }
}

# ============================================================================
# Layers
# ============================================================================

# Routing layers of the technology LEF, bottom up
set tech_lef [make_value TECH_LEF]
set routing_layers {}
set lef_resistance {}
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
        lappend routing_layers $layer
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ} $line]} {
        lappend lef_resistance $layer
    }
}
set signal_bottom_layer [make_value MIN_ROUTING_LAYER]
foreach name [list $signal_bottom_layer $signal_top_layer {*}$clock_trunk_layers {*}$grid_layers] {
    if {$name ni $routing_layers} {
        error "longlife_setup: $tech_lef has no routing layer $name"
    }
}
if {[lsearch $routing_layers [lindex $grid_layers 0]] <= [lsearch $routing_layers $signal_top_layer]} {
    error "longlife_setup: the grid layers must lie above $signal_top_layer"
}

# Resistance of the grid layers where the platform gives none
set platform_resistance {}
foreach line [split [read_text [make_value SET_RC_TCL]] "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+).*-resistance\s+(\S+)} $line -> name value]} {
        dict set platform_resistance $name $value
    }
}
set added_resistance {}
foreach name $grid_layers {
    if {[dict exists $platform_resistance $name] || $name in $lef_resistance} {
        continue
    }
    if {![dict exists $grid_resistance $name]} {
        error "longlife_setup: the kit gives $name no resistance, and no value is set here"
    }
    dict set added_resistance $name [expr {[dict get $grid_resistance $name] / $resistance_unit}]
}

# ============================================================================
# Generated timing file
# ============================================================================

set time_scale [expr {1e-9 / $time_unit}]
set transition_data  [expr {round($max_transition_data * $time_scale)}]
set transition_clock [expr {round($max_transition_clock * $time_scale)}]
set rule "# [string repeat = 76]"

set lines {}
lappend lines $rule "# [file tail $output] : long-life derates, limits and layers for asap7" $rule
lappend lines "" "# Read from the kit" 
foreach path [lsort -unique $sources] {
    lappend lines "#   $path"
}

lappend lines "" $rule "# Corners" $rule ""
lappend lines "# Corner  Role      Voltage  Temperature  Cell early/late  Net early/late  $macro_name early/late"
dict for {name corner} $corners {
    lassign [dict get $derates $name cell] cell_early cell_late
    lassign [dict get $derates $name net] net_early net_late
    lassign [dict get $derates $name macro] macro_early macro_late
    lappend lines [format "# %-7s %-9s %-8s %-12s %.4f / %.4f  %.4f / %.4f   %.4f / %.4f" $name [dict get $corner role] \
        "[dict get $corner voltage] V" "[dict get $corner temperature] C" $cell_early $cell_late $net_early $net_late \
        $macro_early $macro_late]
}
lappend lines "" "set longlife_derates \{"
dict for {name values} $derates {
    set fields {}
    foreach kind {cell net macro} {
        lappend fields [format "%s {%.4f %.4f}" $kind {*}[dict get $values $kind]]
    }
    lappend lines "    $name \{[join $fields { }]\}"
}
lappend lines "\}"
set names {}
dict for {name corner} $corners {
    lappend names [dict get $corner alias] $name [dict get $corner role] $name $name $name
}
lappend lines "set longlife_names \{$names\}"

lappend lines "" "# Corner of this session" [string trim {
# Sign-off names its corner; the flow may name one or several (LONGLIFE_CORNER,
# SS by default), and a session of several takes the widest derates.
set longlife_corners {}
foreach variable {::SIGNOFF_CORNER ::env(SIGNOFF_CORNER) ::SIGNOFF_ROLE ::env(SIGNOFF_ROLE)} {
    if {[info exists $variable] && [dict exists $longlife_names [set $variable]]} {
        set longlife_corners [dict get $longlife_names [set $variable]]
        break
    }
}
if {![llength $longlife_corners]} {
    if {[info exists ::SIGNOFF_CORNER] || [info exists ::env(SIGNOFF_CORNER)]} {
        error "longlife: the sign-off corner is none of [dict keys $longlife_names]"
    }
    set requested SS
    if {[info exists ::longlife_corner]} {
        set requested $::longlife_corner
    } elseif {[info exists ::env(LONGLIFE_CORNER)]} {
        set requested $::env(LONGLIFE_CORNER)
    }
    foreach name $requested {
        if {![dict exists $longlife_names $name]} {
            error "longlife: corner $name is none of [dict keys $longlife_names]"
        }
        lappend longlife_corners [dict get $longlife_names $name]
    }
}
set longlife_selected {}
foreach kind {cell net macro} {
    set early {}
    set late {}
    foreach name $longlife_corners {
        lappend early [lindex [dict get $longlife_derates $name $kind] 0]
        lappend late [lindex [dict get $longlife_derates $name $kind] 1]
    }
    dict set longlife_selected $kind [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
puts "longlife: corner [join $longlife_corners { and }], derates $longlife_selected"
}]

lappend lines "" "# Units" [string map [list UNIT [format %g $time_unit] NAME [lindex [dict get $corners SS header time_unit] 1]] {if {[info commands sta::time_ui_sta] ne "" && abs([sta::time_ui_sta 1] / UNIT - 1.0) > 1e-6} {
    error "longlife: the session's time unit is not NAME; read a standard-cell Liberty first"
}}]

lappend lines "" $rule "# Derates" $rule ""
lappend lines {lassign [dict get $longlife_selected cell] early late}
lappend lines {set_timing_derate -early -cell_delay $early}
lappend lines {set_timing_derate -late -cell_delay $late}
lappend lines "" {lassign [dict get $longlife_selected net] early late}
lappend lines {set_timing_derate -early -net_delay $early}
lappend lines {set_timing_derate -late -net_delay $late}
if {$typical_only} {
    lappend lines "" "# $macro_name has a typical view only" [string map [list CELL $macro_library/$macro_name] {set macro_cells [get_lib_cells -quiet CELL]
if {![llength $macro_cells]} {
    error "longlife: no lib cell CELL is loaded"
}
lassign [dict get $longlife_selected macro] early late
set_timing_derate -early -cell_delay $early $macro_cells
set_timing_derate -late -cell_delay $late $macro_cells}]
}

lappend lines "" $rule "# Transition limits" $rule ""
lappend lines [format "set_max_transition %-12s %4d \[current_design\]" "" $transition_data]
lappend lines [format "set_max_transition %-12s %4d \[all_clocks\]" -data_path $transition_data]
lappend lines [format "set_max_transition %-12s %4d \[all_clocks\]" -clock_path $transition_clock]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "longlife_setup: wrote $output"

# ============================================================================
# Generated layer file
# ============================================================================

# The flow sources it in its floorplan and routing steps; the SDC does not,
# because a timing session may have no tracks to route on.
set resistance_lines {}
dict for {name value} $added_resistance {
    lappend resistance_lines [format "set_layer_rc -layer %s -resistance %.4g" $name $value]
}
set layer_lines {}
lappend layer_lines $rule "# [file tail $layer_output] : long-life routing layers for asap7" $rule
lappend layer_lines "" "# Read from the kit"
foreach path [list [file join $platform_dir config.mk] $tech_lef [make_value SET_RC_TCL]] {
    lappend layer_lines "#   $path"
}
lappend layer_lines "" "# Signals up to $signal_top_layer, clock trunks on [join $clock_trunk_layers { to }]"
lappend layer_lines "set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock [join $clock_trunk_layers -]"
lappend layer_lines "" "# The kit gives the grid layers [join [dict keys $added_resistance] { and }] no resistance"
lappend layer_lines {*}$resistance_lines

file mkdir [file dirname $layer_output]
set channel [open $layer_output w]
puts $channel [join $layer_lines "\n"]
close $channel
puts "longlife_setup: wrote $layer_output"
