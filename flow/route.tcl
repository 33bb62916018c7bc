# Global route with repair (STEP=global) or detailed route (STEP=detail)

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir $out_dir/reports
file mkdir $report_dir

if {$::env(STEP) eq "global"} {
    open_stage 7_cts
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $routing_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

    # No -allow_congestion, so overflow stops the stage
    global_route -congestion_report_file $report_dir/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage_timing $report_dir global_route_before_repair

    # Repair on global-route parasitics, with the routes updated where cells changed
    global_route -start_incremental
    reserve_eco_margin
    repair_electrical
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0

    # A buffer at every signal port that switches. Timing repair removes some of those that
    # buffer_ports put in, which leaves a port wired straight to logic. scan_en and test_mode
    # are held in both modes.
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} continue
        set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match BUF* [lindex $cells 0]])} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
        puts "port buffer on [$bterm getName]"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt

    check_antennas -report_file $report_dir/antenna_global_route.txt
    estimate_parasitics -global_routing
    report_stage_timing $report_dir global_route
    save_stage 8_global_route
} else {
    open_stage 8_global_route
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $routing_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
    lassign [split $signal_layers -] bottom_layer top_layer

    # Guides are rebuilt from the saved routes, which the database does not keep
    global_route
    detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1

    # Repair on extracted parasitics, where routed wires broke limits that the global routes met
    # The router's own step, named by ROUTED_REPAIR, since OpenROAD has no single command for it
    if {$routed_repair} {
        reserve_eco_margin
        source $::env(ROUTED_REPAIR)
    }

    # ASAP7's technology LEF has no antenna rules, so this count documents a clean zero
    check_antennas -report_file $report_dir/antenna.txt
    save_stage 9_detail_route
}
