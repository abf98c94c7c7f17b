# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the stage
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw it without the grid
# IMAGE_AREA, in microns, draws only that window, and IMAGE_LAYERS_OFF leaves those layers out.
set area_option {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area_option [list -area $::env(IMAGE_AREA)]
}
set layer_options {}
if {[info exists ::env(IMAGE_LAYERS_OFF)]} {
  foreach layer $::env(IMAGE_LAYERS_OFF) {
    lappend layer_options -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$area_option \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} {*}$layer_options \
  $::env(IMAGE_FILE)
