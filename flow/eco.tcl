# Routed ECO: delay cells for partitions clocked too early, wide wires for the nets that
# still break the slew limit after the routed repair, and setup repair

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

# Places and masters of every cell, to find those that a repair and legalization changed
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Signal nets of the cells whose master or place differs from before
proc changed_nets {block before} {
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
    return $changed
}

# Partitions placed again against the mean, judged on the extracted wires. The tree stage places each
# partition against the mean of the top's own flops from placement estimates, and the
# routed wires then move it by up to some 50 ps either way. A partition whose flops (its
# clock pin's arrival plus its mean insertion delay from the views stage) stand more
# than partition_routed_aim ps before that mean gets one more delay cell at its clock pin
# in each round, and one more than partition_routed_aim ps after it loses the delay cell
# that drives its pin alone, with the wires of the nets that changed routed again and
# extracted, for at most partition_delay_cells rounds; then the route stage's repair runs. The cells are named partition_clock_delay_<partition>_<round>,
# with a number appended, as the tree stage names its own.
if {$shape eq "strip"} {
    set file [open $bank_dir/${bank_master}_clock.txt]
    set partition_insertion [dict create {*}[read $file]]
    close $file
    proc partition_places {block} {
        global bank_master partition_insertion
        set places {}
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
            foreach pin $partitions {
                lappend places [get_full_name $pin] \
                    [expr {[get_property $pin arrival_max_rise] + [dict get $partition_insertion $name] - $mean}]
            }
        }
        return $places
    }
    set partition_cells 0
    for {set round 0} {$round < $partition_delay_cells} {incr round} {
        set early {}
        set late_pins {}
        foreach {pin_name late} [partition_places $block] {
            puts [format "eco: %s flops %.1f ps from the mean of the top's flops" $pin_name $late]
            if {$late < -$partition_routed_aim} { lappend early $pin_name }
            if {$late > $partition_routed_aim} { lappend late_pins $pin_name }
        }
        if {[llength $early] == 0 && [llength $late_pins] == 0} break
        set before [cell_places $block]
        global_route -start_incremental
        set touched {}
        foreach pin_name $early {
            set iterm [$block findITerm $pin_name]
            lappend touched [$iterm getNet]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set instance [[$iterm getInst] getName]
            set cell_name partition_clock_delay_${instance}_$round
            insert_buffer -buffer_cell $partition_delay_cell -load_pins [get_pins $pin_name] \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name $cell_name -net_name $cell_name
            set own [$iterm getNet]
            lappend touched $own
            incr partition_cells
            # the new cell's name, which gets a number appended
            foreach load [$own getITerms] {
                if {[$load isOutputSignal]} { set cell_name [[$load getInst] getName] }
            }
            puts "eco: $pin_name delayed by $cell_name ($partition_delay_cell)"
        }
        foreach pin_name $late_pins {
            set iterm [$block findITerm $pin_name]
            set own [$iterm getNet]
            set cell {}
            foreach load [$own getITerms] {
                if {[$load isOutputSignal]} { set cell [$load getInst] }
            }
            if {$cell eq "" || ![string match partition_clock_delay_* [$cell getName]] || [llength [$own getITerms]] != 2} {
                puts "eco: $pin_name is late and has no delay cell of its own to lose"
                continue
            }
            set upstream [[$cell findITerm A] getNet]
            set cell_name [$cell getName]
            $iterm disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $own
            $iterm connect $upstream
            lappend touched $upstream
            incr partition_cells
            puts "eco: $pin_name loses $cell_name"
        }
        detailed_placement
        foreach net [changed_nets $block $before] {
            if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
        }
        foreach net $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $report_dir/eco_route_drc_clock_$round.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1
        read_extracted 9_eco_clock_$round
    }
}

# The route stage's repair on extracted wires runs once more, setup and hold, with the
# ECO revision's margins held: changed clock cells move the partitions' paths by tens of
# ps, and sign-off's extraction read long hub paths up to 62 ps slower than the flow's
# (run 29: the hresetn synchronizer into the seed words, the snapshot crossing), so this
# round repairs setup to 60 ps
if {$routed_repair} {
    reserve_eco_margin
    set ::routed_setup_margin 60
    source $::env(ROUTED_REPAIR)
    read_extracted 9_eco_repaired
}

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
global_route -start_incremental
foreach name $nets {
    assign_ndr -ndr wide_wire -net $name
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

read_extracted 9_eco_wide

# Setup repair on the extracted wires, to 15 ps. On long paths out of a partition,
# sign-off has read up to 7 ps less slack than this extraction (run 27: +0.9 ps where
# the flow read +7.0 ps), and the ECO revision's rerouted nets take a little more.
# Cells that it resizes or adds, and cells that legalization then moves, lose the
# wires of their nets, which are routed again.
set before [cell_places $block]
global_route -start_incremental
reserve_eco_margin
repair_timing -setup -setup_margin 15 -skip_pin_swap
detailed_placement
set changed [changed_nets $block $before]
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
