# Libraries, level settings and stage databases, shared by every stage

set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set_thread_count $::env(THREADS)

source $flow_dir/$level.tcl

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $extra_lefs { read_lef $lef }

# The slow corner, or the corners that CORNERS names (the first one leads)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} { define_corners {*}$corners }
set nldm $platform/lib/NLDM
foreach library_corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$scope [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty {*}$scope [glob $nldm/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_2*.lib]
    }
    # The SRAM has a typical view only, which every corner shares
    read_liberty {*}$scope $nldm/fakeram_256x128.lib
    foreach lib $extra_libs { read_liberty {*}$scope [string map [list @CORNER@ [string tolower $library_corner]] $lib] }
}

set sdc_func $project_dir/constraints/${level}_func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *DC_ASAP7*}

proc open_stage {name} {
    read_db $::out_dir/$name.odb
    read_sdc $::sdc_func
    source $::platform/setRC.tcl
    foreach {layer resistance capacitance} $::extra_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    if {[llength $::signal_wire_layers]} {
        set_wire_rc -signal -layers $::signal_wire_layers
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
}

# Electrical repair. scan_en and test_mode are constant in both modes, so the timer gives
# their nets no slew and repair would leave their loads unbuffered, while sign-off still
# judges those slews. Their case is lifted while the design is repaired.
proc repair_electrical {} {
    set held [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $held
    repair_design -slew_margin $::slew_margin -cap_margin 10
    set_case_analysis 0 $held
}

# The top's margin for the ECO revision (eco_reserve_* in the top's settings), as tighter
# limits on the paths that the insert hold lengthens, for the repair that follows. The
# finish and views stages read the functional constraints alone.
proc reserve_eco_margin {} {
    if {![info exists ::eco_reserve_crossing]} return
    set_max_delay [expr {$::eco_crossing_limit - $::eco_reserve_crossing}] -ignore_clock_latency \
        -from [get_clocks hclk] -to [get_clocks clk]
    # The snapshot address paths have a bound of their own, which the same margins tighten:
    # STATUS bits 7:4 by the status margin, the other bits of the word by the crossing margin
    set address [get_pins $::eco_snapshot_address]
    set status {}
    set status_names {}
    foreach name $::eco_status_registers {
        lappend status [get_pins $name/D]
        lappend status_names [get_full_name [get_pins $name/D]]
    }
    set word {}
    foreach pin [get_pins $::eco_snapshot_word] {
        if {[lsearch -exact $status_names [get_full_name $pin]] < 0} { lappend word $pin }
    }
    if {[llength $address] == 0 || [llength $word] == 0} { error "reserve: no snapshot address or word pins" }
    set_max_delay [expr {$::eco_snapshot_limit - $::eco_reserve_crossing}] -ignore_clock_latency \
        -from $address -to $word
    set_max_delay [expr {$::eco_snapshot_limit - $::eco_reserve_status}] -ignore_clock_latency \
        -from $address -to $status
    set level {}
    foreach name $::eco_level_registers { lappend level [get_pins $name/D] }
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $::eco_reserve_level}] -to $level
    puts "reserve: [llength $word] snapshot word, [llength $status] status and [llength $level] level-controller endpoints held to the ECO revision's margins"
}

# Figures of a stage, worst over the loaded corners and paths at each
proc report_stage_timing {report_dir stage} {
    set slack $report_dir/${stage}_slack.txt
    report_worst_slack -max -digits 1 > $slack
    report_tns -max -digits 1 >> $slack
    report_worst_slack -min -digits 1 >> $slack
    report_tns -min -digits 1 >> $slack
    foreach corner $::corners {
        set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        set name [string tolower $corner]
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 {*}$scope > $report_dir/${stage}_setup_$name.txt
        report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 {*}$scope > $report_dir/${stage}_hold_$name.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
    report_design_area > $report_dir/${stage}_area.txt
    report_cell_usage > $report_dir/${stage}_cells.txt
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
}
