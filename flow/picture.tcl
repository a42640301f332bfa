source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/$::env(STAGE).def

# The supply straps would hide the cells, so they are left out of the picture.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1800}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORT_DIR)/$::env(STAGE).png
