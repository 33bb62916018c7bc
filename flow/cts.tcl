# Clock tree, then timing and hold repair against it

source [file join [file dirname [info script]] setup.tcl]
# The top's spare pool joins between placement and the tree
open_stage [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "6_detail_place"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the clock net while the tree is built. The builder would put them on
# a macro tree of their own, clocked well before the flops, which costs hold buffers.
set detached {}
if {$shape eq "bank"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set pin [$inst findITerm clk]
        lappend detached $pin
        $pin disconnect
    }
}

# Leaves of at most twelve flops kept the routed clock pins under 50 ps at TT, against a
# limit of 60. The router's own options for each level (cts_options) come from the file
# that CLOCK_TREE names.
source $::env(CLOCK_TREE)
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_leaf_size -apply_ndr root_only {*}$cts_options
set_propagated_clock [all_clocks]

# Each SRAM clock pin gets a buffer of its own, driven by the net that feeds the nearest
# leaf buffer of a branch without clock gates. The SRAM is then clocked at the flops' depth.
# Its 25 fF clock pin on a shared leaf took that leaf's flops to 100 ps of slew at TT.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc leaf_buffers {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet* [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
        }
        if {$flops == 0 || ![ungated $net]} continue
        lassign [$driver getLocation] x y
        lappend leaves [list $driver $x $y]
    }
    return $leaves
}

set leaves [leaf_buffers $block]
set count 0
foreach pin $detached {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $driver; set best_distance $distance }
    }
    $pin connect [[$best findITerm A] getNet]
    set sram [$pin getInst]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins "[$sram getName]/clk"] \
        -location [list [expr {double([lindex [$best getLocation] 0]) / $dbu}] [expr {double([lindex [$best getLocation] 1]) / $dbu}]] \
        -buffer_name sram_clock_buffer_$count -net_name sram_clock_$count
    puts [format "cts: %s clock beside %s, %.1f um from the pin" [$sram getName] [$best getName] [expr {$best_distance / $dbu}]]
    incr count
}
if {$count} { detailed_placement }

# The top balances its own flops against the partitions' clock pins from their timing
# views. Those views give the clock tree paths at their earliest and latest sinks, the
# SRAMs included, and the builder left every partition's flops 26 to 59 ps after the mean
# of the top's own flops (run 13, routed, SS). A partition whose flops, its clock pin's
# arrival plus its mean insertion delay from the views stage, come more than
# partition_late ps after that mean loses the buffer that drives its clock pin alone, and
# takes the clock from the net above it.
if {$shape eq "strip"} {
    set file [open $bank_dir/${bank_master}_clock.txt]
    set partition_insertion [dict create {*}[read $file]]
    close $file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $partition_insertion $name]} continue
        set arrivals {}
        set partitions {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set master [[[$block findInst [get_full_name $cell]] getMaster] getName]
            if {$master eq $bank_master} {
                lappend partitions $pin
            } elseif {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set moved {}
        foreach pin $partitions {
            set leaves [expr {[get_property $pin arrival_max_rise] + [dict get $partition_insertion $name]}]
            set late [expr {$leaves - $mean}]
            puts [format "cts: %s flops at %.1f ps, %.1f ps from the mean of the top's %s flops (%.1f)" \
                [get_full_name $pin] $leaves $late $name $mean]
            if {$late <= $partition_late} continue
            set iterm [$block findITerm [get_full_name $pin]]
            set net [$iterm getNet]
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
                puts "cts: [get_full_name $pin] has no buffer of its own, and stays"
                continue
            }
            set upstream [[$driver findITerm A] getNet]
            $iterm disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $iterm connect $upstream
            lappend moved [get_full_name $pin]
        }
        if {[llength $moved]} {
            estimate_parasitics -placement
            foreach pin $moved {
                puts [format "cts: %s now clocked at %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
            }
        }
    }
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $out_dir/reports
file mkdir $report_dir
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_worst_slack -max -digits 1

# Repair after the tree
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $report_dir cts
save_stage 7_cts
