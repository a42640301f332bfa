source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_checkpoint eco

# FINAL VIEWS
save_checkpoint final
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# STREAM LIST
# The GDS merge takes its inputs from here, so the libraries are named in the settings alone.
set stream [open $layout_dir/final_stream.txt w]
puts $stream "top [[ord::get_db_block] getName]"
puts $stream "def $layout_dir/final.def"
puts $stream "map $platform_dir/sg13g2.map"
foreach lef $lef_files {
  puts $stream "lef $lef"
}
foreach gds $gds_files {
  puts $stream "gds $gds"
}
close $stream
