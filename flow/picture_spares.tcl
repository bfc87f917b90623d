# ============================================================================
# picture_spares.tcl : where the spare cells stand
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Outlines only, with every spare cell highlighted; the refilled sites are
# not spares
proc save_picture {} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_fill_* $name]} {
      gui::highlight_inst $name 0
      incr count
    }
  }
  puts "picture_spares: $count spare cells"
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show save_picture false
