# Views of the routed partition, Liberty for the session's CORNER and the LEF from the slow one

source [file join [file dirname [info script]] setup.tcl]

# The views leave out the port drivers, which write_timing_model would count into every arc
set sdc_text [open $sdc_func]
set views_sdc $out_dir/views_[string tolower $corner].sdc
set stripped [open $views_sdc w]
foreach line [split [read $sdc_text] "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $stripped $line }
}
close $sdc_text
close $stripped
set sdc_func $views_sdc

set ::clock_tree_built 1
open_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $out_dir/${level}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
