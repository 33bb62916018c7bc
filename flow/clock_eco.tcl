# Routed ECO of the partition's clock: delay buffers in front of the early port registers
#
# The port registers (those that an input port reaches, or that reach an output port,
# through logic alone, scan ports included) sit beside the pins and the clock pin, so the tree clocks them
# first. Their inputs and outputs are budgeted from the mean arrival of all flops, and
# the specification (Clock structure) holds each of them within 5% of the period of that
# mean. On the routed wires the earliest stood about 64 ps before it in the flow's
# extraction. Each leaf net that drives early port registers gets one buffer in front
# of them, placed at their centre, and only those nets are routed again; a second round
# measures again and takes those still early. The routed repair then mends hold and
# setup on the extracted wires.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# In each round, registers more than this before the mean get a delay buffer, which
# adds some 15 to 25 ps at SS
set clock_eco_offsets {40 36}
set clock_eco_skew_offset 24
set clock_eco_buffer BUFx2_ASAP7_75t_R
set report_dir $out_dir/reports
file mkdir $report_dir
open_stage 9_detail_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    read_spef $::out_dir/$name.spef
}

proc is_flop {inst} { return [string match SDF* [[$inst getMaster] getName]] }

# Flops that an input port reaches through logic, and flops that reach an output port;
# the scan chains' first and last flops count too
proc port_registers {block} {
    set found [dict create]
    foreach direction {forward backward} {
        set seen [dict create]
        set queue {}
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            # scan_en and test_mode are held in both modes, so they start no path
            if {$direction eq "forward" && ([$bterm getIoType] ne "INPUT" || [$bterm getName] in {scan_en test_mode})} continue
            if {$direction eq "backward" && [$bterm getIoType] ne "OUTPUT"} continue
            lappend queue $net
        }
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "forward"} {
                    if {![$iterm isInputSignal]} continue
                    if {[is_flop $inst]} {
                        if {[[$iterm getMTerm] getName] in {D SI}} { dict set found [$inst getName] 1 }
                        continue
                    }
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
                    }
                } else {
                    if {![$iterm isOutputSignal]} continue
                    if {[is_flop $inst]} { dict set found [$inst getName] 1; continue }
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        set input_net [$other getNet]
                        if {[$other isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
                            lappend queue $input_net
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Clock arrival at every flop, their mean, and the port registers' spread about it
proc clock_spread {block registers label} {
    set arrivals [dict create]
    set sum 0.0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        dict set arrivals [$inst getName] $arrival
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set low 1e9
    set high -1e9
    foreach name $registers {
        set arrival [dict get $arrivals $name]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set worst [expr {max($mean - $low, $high - $mean)}]
    set values [dict values $arrivals]
    puts [format "clock_eco %s: %d flops %.1f to %.1f ps, mean %.1f ps; %d port registers %.1f to %.1f ps, at most %.1f ps from the mean" \
        $label [dict size $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        [llength $registers] $low $high $worst]
    return [list $arrivals $mean]
}

set registers [port_registers $block]
read_extracted 9_clock_eco_before
lassign [clock_spread $block $registers before] arrivals mean

# One round: REGISTERS more than OFFSET ps before the mean get a buffer in front of
# them, one for each leaf net that drives them; only the changed clock nets are routed again
proc eco_round {block round offset arrivals mean registers} {
    global clock_eco_buffer signal_layers routing_adjustment report_dir
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    foreach name $registers {
        if {[dict get $arrivals $name] >= $mean - $offset} continue
        set pin [[$block findInst $name] findITerm CLK]
        dict lappend groups [[$pin getNet] getName] $name
    }
    set touched {}
    set count 0
    dict for {net_name names} $groups {
        set x 0.0
        set y 0.0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] inst_x inst_y
            set x [expr {$x + double($inst_x) / $dbu}]
            set y [expr {$y + double($inst_y) / $dbu}]
        }
        set location [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
        set pins [get_pins [lmap name $names { string cat $name /CLK }]]
        insert_buffer -buffer_cell $clock_eco_buffer -load_pins $pins -location $location \
            -buffer_name clock_delay_${round}_$count -net_name clock_delay_${round}_$count
        # The buffer and its net get a number after the name given
        set delayed_net [[[[$block findInst [lindex $names 0]] findITerm CLK] getNet] getName]
        lappend touched $net_name $delayed_net
        puts [format "clock_eco round %d: %d registers on %s behind %s" $round [llength $names] $net_name $delayed_net]
        incr count
    }
    puts "clock_eco round $round: $count delay buffers"
    if {$count == 0} { return }

    # The new buffers are legalized among cells that stay where they are
    set kept {}
    foreach inst [$block getInsts] {
        if {[string match clock_delay_${round}_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $routing_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -start_incremental
    foreach net_name $touched {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $report_dir/clock_eco_drc_$round.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}

# The second round takes registers that one buffer left early
set round 0
foreach offset $clock_eco_offsets {
    incr round
    eco_round $block $round $offset $arrivals $mean $registers
    read_extracted 9_clock_eco_round_$round
    lassign [clock_spread $block $registers "round $round"] arrivals mean
}

# A last round over every flop brings the earliest within the skew target of the latest.
# On the routed wires of run 27 a slow level-4 branch of the tree put the side rows' chunk
# flops 31 ps after the mean and the victim-key flops 32 ps before it, 63 ps in all. A
# second such round made it worse, since the router moves neighbouring clock wires too.
incr round
eco_round $block $round $clock_eco_skew_offset $arrivals $mean [dict keys $arrivals]
read_extracted 9_clock_eco_round_$round
lassign [clock_spread $block $registers "round $round"] arrivals mean

# Repair on the extracted wires, as after detailed routing. The partition's inputs are
# repaired for hold against a minimum input delay 15 ps below the constraint's: sign-off's
# extraction put the clock of the command registers up to 14 ps later at FF than the flow's
# (run 27), and the input paths are only a buffer and a gate long.
set input_hold_margin 15
if {$routed_repair} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] [get_ports {rst_n cmd_data*}]
    source $::env(ROUTED_REPAIR)
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n cmd_data*}]
}

read_extracted 9_clock_eco_after
clock_spread $block $registers after
report_stage_timing $report_dir clock_eco
save_stage 9_clock_eco
