# ============================================================================
# power_setup.tcl : libraries and layout of a power session
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A session that cannot read its inputs writes nothing and fails.
proc stop {message} {
  puts "$::power_script: FAIL $message"
  exit 1
}

proc read_constraints {files} {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  foreach sdc $files {
    if {[catch {uplevel #0 [list source $sdc]} message]} {
      stop "cannot read $sdc: $message"
    }
  }
}

# The activity file keeps its figures in the namespace of the sign-off
# scripts, which must exist before the file is read.
proc read_activity {path} {
  namespace eval ::so {}
  if {[catch {uplevel #0 [list source $path]} message]} {
    stop "cannot read $path: $message"
  }
}

# ============================================================================
# Inputs
# ============================================================================

set run_dir   [setting POWER_RUN]
set def_file  [setting POWER_DEF [file join $run_dir layout final.def]]
set activity  [setting POWER_ACTIVITY [file join $run_dir activity activity.tcl]]
set macro_lib [setting POWER_MACRO_LIB [file join $run_dir power macro0.lib]]
set port_sdc  [setting POWER_SDC [file join $run_dir power ports.sdc]]
set platform  [file join [setting FLOW_HOME] platforms asap7]

foreach path [list $def_file $activity $macro_lib {*}$port_sdc [file join $platform lef asap7_tech_1x_201209.lef]] {
  if {$path eq "" || ![file isfile $path]} {
    stop "missing file '$path' (POWER_RUN, POWER_DEF, POWER_ACTIVITY, POWER_SDC, FLOW_HOME)"
  }
}

# ============================================================================
# Libraries
# ============================================================================

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeregfile_64x64.lef]

# The kit's combinational cells carry timing groups on output pins, which the
# reader warns about once per group.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                     SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_$library]
  }
}
read_liberty $macro_lib

# ============================================================================
# Layout
# ============================================================================

if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
puts "$power_script: layout [file normalize $def_file]"
