source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/$::env(STAGE).def

# SPARE CELLS
# Spare groups are highlighted in cyan, which needs the viewer's window, so pictures run in its GUI mode.
set block [ord::get_db_block]
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]} {
  select -type Inst -name spare_* -highlight 2
}

# The supply straps would hide the cells, so they are left out of the picture.
set die [$block getDieArea]
set margin [expr {0.02 * [ord::dbu_to_microns [$die dx]]}]
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1800}]
save_image -area $area -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORT_DIR)/$::env(STAGE).png
exit
