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
        lappend detached [list $pin [[$pin getNet] getName] sram]
        $pin disconnect
    }
}
# The top's spare flops leave their clock nets too. With the 40 spare flops of the first
# 1.1 pool on clk, the builder made the top's own tree three levels deeper (16 against 13,
# the flops 88 ps later at placement), while the same database with those pins off the net
# gave the tree of release 1.0 buffer for buffer (run record 25). A few sinks beside each
# control cluster reshaped the whole register tree. They hang on the built tree below, one
# buffer for each cluster, at the depth of the flops beside them.
if {$shape eq "strip"} {
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        lappend detached [list $pin [[$pin getNet] getName] spare]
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
# The top's spare flops are hung the same way, one buffer for the spare flops of a cluster
# that share the nearest leaf of their own clock, placed at their mean.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

# The clock port above a net through buffers and inverters alone, or "" behind a gate
proc ungated_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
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
        if {$flops == 0} continue
        set port [ungated_port $net]
        if {$port eq ""} continue
        lassign [$driver getLocation] x y
        lappend leaves [list $driver $x $y $port]
    }
    return $leaves
}

proc nearest_leaf {leaves pin port} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf driver x y leaf_port
        if {$port ne "" && $leaf_port ne $port} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $driver; set best_distance $distance }
    }
    if {$best eq ""} { error "cts: no ungated leaf of $port for [[$pin getInst] getName]" }
    return [list $best $best_distance]
}

set leaves [leaf_buffers $block]
set count 0
set spare_groups {}
foreach entry $detached {
    lassign $entry pin net_name kind
    if {$kind eq "spare"} {
        # Grouped by cluster and the clock port of the net the flop was on
        set port [[lindex [[$block findNet $net_name] getBTerms] 0] getName]
        regexp {^spare_([a-z0-9]+)_} [[$pin getInst] getName] -> cluster
        dict lappend spare_groups [list $cluster $port] $pin
        continue
    }
    lassign [nearest_leaf $leaves $pin ""] best best_distance
    $pin connect [[$best findITerm A] getNet]
    set sram [$pin getInst]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins "[$sram getName]/clk"] \
        -location [list [expr {double([lindex [$best getLocation] 0]) / $dbu}] [expr {double([lindex [$best getLocation] 1]) / $dbu}]] \
        -buffer_name sram_clock_buffer_$count -net_name sram_clock_$count
    puts [format "cts: %s clock beside %s, %.1f um from the pin" [$sram getName] [$best getName] [expr {$best_distance / $dbu}]]
    incr count
}
set spare_count 0
foreach key [dict keys $spare_groups] {
    lassign $key cluster port
    set pins [dict get $spare_groups $key]
    set x 0.0
    set y 0.0
    set names {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend names "[[$pin getInst] getName]/CLK"
    }
    # The leaf nearest the pin closest to the cluster's mean
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set central [lindex $pins 0]
    set central_distance 1e30
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $central_distance} { set central $pin; set central_distance $distance }
    }
    lassign [nearest_leaf $leaves $central $port] best best_distance
    set leaf_name [$best getName]
    foreach pin $pins { $pin connect [[$best findITerm A] getNet] }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name spare_clock_buffer_$spare_count -net_name spare_clock_$spare_count
    lassign [$best getLocation] leaf_x leaf_y
    puts [format "cts: %d spare flop(s) of cluster %s on spare_clock_buffer_%d at (%.1f, %.1f), fed beside %s, %.1f um away" \
        [llength $pins] $cluster $spare_count $x $y $leaf_name [expr {abs($leaf_x / $dbu - $x) + abs($leaf_y / $dbu - $y)}]]
    incr spare_count
}
if {$count || $spare_count} { detailed_placement }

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

        # A partition whose flops come more than partition_early ps before the mean gets
        # delay cells in front of its clock pin, one at a time, each placed at the pin and
        # judged by the timer, until its flops stand no more than partition_aim ps before
        # the mean. A cell that would take them past partition_late is taken out again.
        foreach pin $partitions {
            set pin_name [get_full_name $pin]
            set iterm [$block findITerm $pin_name]
            set late [expr {[get_property [get_pins $pin_name] arrival_max_rise] + [dict get $partition_insertion $name] - $mean}]
            if {$late >= -$partition_early} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set instance [[$iterm getInst] getName]
            set step 0
            while {$late < -$partition_aim && $step < $partition_delay_cells} {
                set cell_name partition_clock_delay_${instance}_$step
                set upstream [$iterm getNet]
                insert_buffer -buffer_cell $partition_delay_cell -load_pins [get_pins $pin_name] \
                    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                    -buffer_name $cell_name -net_name $cell_name
                estimate_parasitics -placement
                set next [expr {[get_property [get_pins $pin_name] arrival_max_rise] + [dict get $partition_insertion $name] - $mean}]
                if {$next > $partition_late} {
                    set own [$iterm getNet]
                    set cell [driver_of $own]
                    $iterm disconnect
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $own
                    $iterm connect $upstream
                    estimate_parasitics -placement
                    puts [format "cts: %s a %s would take its flops to %.1f ps from the mean; taken out" \
                        $pin_name $partition_delay_cell $next]
                    break
                }
                puts [format "cts: %s delayed by %s (%s), its flops now %.1f ps from the mean (%.1f before)" \
                    $pin_name $cell_name $partition_delay_cell $next $late]
                set late $next
                incr step
            }
        }
    }
}

# The tree's shape, for the stage log
source $flow_dir/tree_report.tcl
foreach port {clk hclk} {
    if {[$block findBTerm $port] ne "NULL"} { tree_report $block $port }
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
reserve_eco_margin
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing $report_dir cts
save_stage 7_cts
