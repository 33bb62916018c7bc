# Timing-driven placement, global (STEP=global) or repair and legalization (STEP=detail)

source [file join [file dirname [info script]] setup.tcl]

if {$::env(STEP) eq "global"} {
    open_stage 3_scan_swap
    set routability [expr {[info exists place_routability] && $place_routability ? {-routability_driven} : {}}]
    global_placement -timing_driven {*}$routability -density $place_density -pad_left 1 -pad_right 1
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    save_stage 4_global_place
} else {
    open_stage 5_scan_stitch
    estimate_parasitics -placement

    # Port buffers and electrical repair, then setup against ideal clocks
    buffer_ports
    repair_electrical
    repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
    repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
    detailed_placement
    estimate_parasitics -placement
    reserve_eco_margin
    repair_timing -setup -setup_margin 0 -repair_tns 100

    # Timing repair can leave a few slews over the limit
    repair_electrical

    # Legal placement
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement

    set report_dir $out_dir/reports
    file mkdir $report_dir
    report_worst_slack -max -digits 1 > $report_dir/worst_slack.txt
    report_tns -digits 1 >> $report_dir/worst_slack.txt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $report_dir/setup_ends.txt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
    report_design_area > $report_dir/area.txt
    report_cell_usage > $report_dir/cells.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

    save_stage 6_detail_place
}
