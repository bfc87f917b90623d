# ============================================================================
# picture_eco.tcl : picture of the nets that a metal-only ECO rewired
# ============================================================================

# Draws the routed layout over an area, with the nets listed in
# PICTURE_NETS (one a line) highlighted, and the supply straps hidden. The
# area is PICTURE_AREA, "x1 y1 x2 y2" in microns, and the resolution is in
# microns per pixel.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

set names {}
set handle [open $::env(PICTURE_NETS)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend names $line
  }
}
close $handle
if {[llength $names] == 0} {
  error "picture_eco: no net listed in $::env(PICTURE_NETS)"
}

proc save_picture {} {
  foreach layer {M8 M9 V8 V9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # The other signal and clock wires are hidden, so that the rewired nets
  # stand out over the cells
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  set block [ord::get_db_block]
  set found 0
  foreach name $::names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "picture_eco: no net $name in the layout"
    }
    select -type Net -name [string map {\\ \\\\ [ \\[ ] \\]} $name] -highlight 0
    incr found
  }
  puts "picture_eco: $found nets highlighted"
  save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
}
gui::show save_picture false
