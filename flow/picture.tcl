# Layout picture from a DEF, drawn by OpenROAD's viewer without a display

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(GCCD_PICTURE_STAGE)] ? $::env(GCCD_PICTURE_STAGE) : "4_place"}]
foreach lef [lef_files] {
  require_file $lef
  read_lef $lef
}
require_file $build_dir/$stage.def
read_def $build_dir/$stage.def

# Supply straps would hide the cells
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/${design}_$stage.png
