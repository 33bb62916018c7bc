# Timing across the hierarchy, the top with each partition's netlist and parasitics

set platform $::env(PLATFORM_DIR)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Cells and SRAMs, with the partition as a netlist rather than its timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
read_liberty $nldm/fakeram_256x128.lib

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier lancetfish_pre

# Parasitics of the top, then of each partition at its instance
source $platform/setRC.tcl
set file [open $::env(TOP_NETLIST)]
set partitions [lmap {line name} [regexp -all -inline -line {^\s*pre_bank\s+(\S+)\s*\(} [read $file]] {set name}]
close $file
if {$::env(TOP_SPEF) ne "none"} {
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }
    set ::clock_tree_built 1
} else {
    puts "note: no parasitics and no clock trees, so wires are left out and clocks are ideal"
    set ::clock_tree_built 0
}

set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_dir/constraints/lancetfish_pre_$mode.sdc"}]
read_sdc $sdc_file
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# The top's ports are budgeted from the mean clock arrival of its own flops, as when the
# partitions stand as macros with their views (specification, Clock structure). Read
# flat, the constraints would take the register nearest the mean of all flops, the
# partitions' included. With REFERENCE_SDC set, this pass writes a copy of the
# constraints whose port delays refer to the top's own flop nearest its own mean, at
# this corner, for the timing pass to read as SDC.
if {[info exists ::env(REFERENCE_SDC)]} {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    foreach clock {clk hclk} {
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $text] < 0} {
            puts "FAIL $mode $corner: $sdc_file has no $call"
            exit 1
        }
        set arrivals {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell is_macro]} continue
            if {[string match ICG* [get_property $cell ref_name]]} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            lappend arrivals [list [get_full_name $pin] [expr {($late + $early) / 2.0}]]
        }
        if {[llength $arrivals] == 0} {
            puts "FAIL $mode $corner: no flop of the top on $clock"
            exit 1
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
        set ranked [lsort -real -index 1 [lmap item $arrivals { list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}] }]]
        set reference [lindex $ranked 0 0]
        if {[llength [get_pins -quiet $reference]] != 1} {
            puts "FAIL $mode $corner: the reference pin $reference is not found again by name"
            exit 1
        }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"] $text]
        puts [format "note: %s %s %s: port delays from %s, %d flops of the top, mean %.1f ps" \
            $mode $corner $clock $reference [llength $arrivals] $mean]
    }
    set file [open $::env(REFERENCE_SDC) w]
    puts -nonewline $file $text
    close $file
    exit 0
}

# Setup counts at the slow corner only, hold at every corner
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set failed 0
foreach check $checks {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set summary [format "%s %s %s across %d partitions: worst slack %.1f ps, total negative %.1f ps" \
        $mode $corner $kind [llength $partitions] $slack $total]
    # The worst path's ends, so that a thin margin can be traced from the log
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 1] {
        puts [format "note: worst %s path %s to %s, %.1f ps" $kind [get_full_name [$path_end startpoint]] \
            [get_full_name [$path_end endpoint]] [sta::time_sta_ui [$path_end slack]]]
    }
    if {$slack >= 0} {
        puts "PASS $summary"
    } else {
        puts "FAIL $summary"
        report_checks -path_delay $check -format end -group_path_count 5
        incr failed
    }
}
exit [expr {$failed > 0}]
