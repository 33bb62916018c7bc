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

    # Mean insertion delay of the flops from the clock pin, which the top's clock tree
    # stage balances against its own flops
    set file [open $out_dir/${level}_clock.txt w]
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {[llength $arrivals] == 0} { error "views: no flop on [get_name $clock]" }
        puts $file [format "%s %.1f" [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    close $file
}
