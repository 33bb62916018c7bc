# Clock skew and insertion delay of a level with its clock tree built

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set ::clock_tree_built 1
read_db $::env(STAGE_DB)
read_sdc $sdc_func
source $platform/setRC.tcl
if {$::env(SPEF) ne "none"} {
    read_spef $::env(SPEF)
} else {
    puts "note: no parasitics, wires estimated from the placement"
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set failed 0

# Partition insertion delays by clock, from the partition's own run
set partition_delay {}
if {[info exists ::env(PARTITION_CLOCKS)]} {
    set file [open $::env(PARTITION_CLOCKS)]
    foreach line [split [string trim [read $file]] "\n"] {
        dict set partition_delay [lindex $line 0] [lindex $line 1]
    }
    close $file
}

# Targets of the specification (Clock structure), in ps
foreach {target variable} {clock_skew_target SKEW_TARGET clock_insertion_target INSERTION_TARGET} {
    if {![info exists ::env($variable)]} {
        puts "FAIL $level: no $variable given"
        exit 1
    }
    set $target $::env($variable)
}

set table [open $::env(CLOCK_TABLE) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set partitions {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        set master [[[ord::get_db_block] findInst $instance] getMaster]
        set arrival [get_property $pin arrival_max_rise]
        if {[$master getName] eq "pre_bank"} {
            lappend partitions [list $instance $arrival]
        } elseif {![$master isBlock]} {
            lappend latencies $arrival
        }
    }
    if {[llength $latencies] == 0} continue

    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $table "$name $mean $low $high"
    set summary [format "%s %s: insertion delay %.1f to %.1f ps (mean %.1f, target %s) at %d flops, skew %.1f ps (target %s)" \
        $level $name $low $high $mean $clock_insertion_target [llength $latencies] [expr {$high - $low}] $clock_skew_target]
    if {$high - $low <= $clock_skew_target && $high <= $clock_insertion_target} {
        puts "PASS $summary"
    } else {
        puts "FAIL $summary"
        incr failed
    }

    # A partition's leaves are its clock pin's arrival plus its own insertion delay,
    # held within half the skew target of the mean of the top's leaves
    foreach partition $partitions {
        lassign $partition instance arrival
        if {![dict exists $partition_delay $name]} {
            puts "FAIL $instance: no insertion delay of the partition for $name"
            incr failed
            continue
        }
        set leaf [expr {$arrival + [dict get $partition_delay $name]}]
        set summary [format "%s %s: partition leaves at %.1f ps against the top's mean of %.1f ps (within %.1f)" \
            $instance $name $leaf $mean [expr {$clock_skew_target / 2.0}]]
        if {abs($leaf - $mean) <= $clock_skew_target / 2.0} {
            puts "PASS $summary"
        } else {
            puts "FAIL $summary"
            incr failed
        }
    }
}
close $table
exit [expr {$failed > 0}]
