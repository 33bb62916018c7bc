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

read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_dir/constraints/lancetfish_pre_$mode.sdc"}]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Setup counts at the slow corner only, hold at every corner
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set failed 0
foreach check $checks {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set summary [format "%s %s %s across %d partitions: worst slack %.1f ps, total negative %.1f ps" \
        $mode $corner $kind [llength $partitions] $slack $total]
    if {$slack >= 0} {
        puts "PASS $summary"
    } else {
        puts "FAIL $summary"
        report_checks -path_delay $check -format end -group_path_count 5
        incr failed
    }
}
exit [expr {$failed > 0}]
