# Routed ECO: wide wires for the nets that still break the slew limit after the routed repair

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir $out_dir/reports
file mkdir $report_dir
open_stage 9_detail_route

# Parasitics of the routed wires, as the final stage reads them
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    read_spef $::out_dir/$name.spef
}
read_extracted 9_eco_before

# These nets cross a partition between the hub and a channel, where M6 is the only
# horizontal layer. They go round full tracks for two to three times the distance,
# no repeater can stand over the partition, and the slew at the far end is set by the
# wire's resistance. Twice the width halves it.
# Sign-off's extraction reads slightly more slew than the flow's, so nets within
# 10% of the cells' 320 ps limit are taken too.
set_max_transition 288 [current_design]
set violators $report_dir/eco_slew_before.txt
report_check_types -max_slew -violators > $violators
set nets {}
set file [open $violators]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} { lappend nets [get_full_name $net] }
}
close $file
puts "eco: [llength $nets] nets over the slew limit get wide wires"

# Only M6 and M7, the layers over the partitions, are widened. The kit bars some widths
# that are even multiples of a layer's minimum (M4.W.3), which the lower layers would risk.
create_ndr -name wide_wire -width {M2:M5 *1 M6:M7 *2}
set block [ord::get_db_block]
global_route -start_incremental
foreach name $nets {
    assign_ndr -ndr wide_wire -net $name
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

read_extracted 9_eco_wide

# Setup repair on the extracted wires, to 15 ps. On long paths out of a partition,
# sign-off has read up to 7 ps less slack than this extraction (run 27: +0.9 ps where
# the flow read +7.0 ps), and the ECO revision's rerouted nets take a little more.
# Cells that it resizes or adds, and cells that legalization then moves, lose the
# wires of their nets, which are routed again.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]
global_route -start_incremental
repair_timing -setup -setup_margin 15 -skip_pin_swap
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed $net] < 0} { lappend changed $net }
    }
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: setup repair changed [llength $changed] nets"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc_setup.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

read_extracted 9_eco_after
report_check_types -max_slew -violators > $report_dir/eco_slew_after.txt
report_stage_timing $report_dir eco
save_stage 9_eco
