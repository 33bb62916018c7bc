# Setup repair of the routed top on the stock extractor's parasitics
# (flow/stock_extract.tcl), with the ECO revision's margins held: the cells that it
# resizes or adds, and those that legalization then moves, lose the wires of their nets,
# which are routed again.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir $out_dir/reports
file mkdir $report_dir
open_stage 9_eco
read_spef $out_dir/9_eco_stock.spef
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

report_stage_timing $report_dir stock_before
set before [cell_places $block]
global_route -start_incremental
# (the ECO revision's margins are not held here: the repair then spent itself on them)
# Here every change costs a reroute and the misses are few, so the repair may spend more
# area for each ps than its default: with the default it took every step back (run 29)
set_opt_config -area_per_period 20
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
puts "stock repair: [llength $changed] nets changed"
global_route -end_incremental
detailed_route -output_drc $report_dir/stock_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing $report_dir stock_after
save_stage 9_stock_repair
