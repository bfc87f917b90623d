# ============================================================================
# synth.tcl : synthesis of the scheduler with gatesyn
# ============================================================================

set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out       $::env(SYNTH_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first: it sets the units and gives the flops and clock gates.
set libs {}
foreach vt {LVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The macro's view is in ns, so it comes after the cells, whose ps set the units.
lappend libs $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN, which layout
# swaps for SDFH. Clock gates are only those that the RTL instantiates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$libs
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L
set_design_rules -same_polarity -keep_tap_names

# Registers keep their names and count, so that the register check of sign-off can pair them.
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# A counting run keeps the units apart to report their cells; its netlist is not used.
if {[info exists ::env(SYNTH_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

read_rtl -top $top -ignore_assertions {*}$sources
link_design $top

# The constraints read the generated long-life set-up, whose folder is named
# by its real path because the SDC reader follows no link out of a folder.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(LONGLIFE_TCL)] $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# High effort builds at medium too and keeps the better netlist. It gave
# 1,000 fewer cells (56,494) and 1% less area than medium at the same clock.
synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
