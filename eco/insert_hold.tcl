# Metal-only ECO on the base top's routed database: the insert hold of the ECO
# revision (interface specification, ECO revision: insert hold), built from the
# spare pool. No cell is added, removed, moved or resized; spare cells are
# reconnected and only the changed nets are routed again.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set ::clock_tree_built 1
# ECO_BASE may name another base folder (the pool-cut case of the checks)
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$project_dir/build/flow/lancetfish_pre"}]
set eco_dir $out_dir
set report_dir $eco_dir/reports
file mkdir $report_dir
set spare_budget 150

# Base database, opened as a flow stage
set out_dir $base_dir
open_stage final
set out_dir $eco_dir
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The pool: every spare whose inputs are all still on a spare tie net
proc on_tie {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
}

# The pool left after the change, by cluster and master, against the rule of the
# specification (Spare cells): a cluster that the change took spares from keeps at
# least as many of each function as it took, so that a second change of the same
# shape finds its cells there too. A function is the master without its drive
# (AND2x2 and AND2x4 are AND2; SDFHx1 and SDFHx3 are SDFH).
proc spare_function {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} base
    regsub {x[0-9p]+$} $base {} function
    return $function
}
proc spare_cluster {name} {
    # The buffers that hang the spare flops on the clock tree belong to the tree
    if {[string match spare_clock_buffer_* $name]} { return "" }
    if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] || $kind eq "tie"} { return "" }
    return $cluster
}
set free_spares [dict create]
set cluster_pool [dict create]
set cluster_taken [dict create]
foreach inst [$block getInsts] {
    set cluster [spare_cluster [$inst getName]]
    if {$cluster ne ""} { dict incr cluster_pool [list $cluster [spare_function [[$inst getMaster] getName]]] }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} continue
    set master [[$inst getMaster] getName]
    set free 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[string match SDFH* $master] && [$mterm getName] ne "D"} continue
        if {![on_tie $iterm]} { set free 0 }
    }
    if {$free} { dict lappend free_spares $master $inst }
}
dict for {master cells} $free_spares { puts "eco: [llength $cells] free spares of $master" }

set touched_nets {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# claim NAME MASTER X Y: the free spare of MASTER nearest the place, with its inputs
# taken off their tie. Spares come first from clusters that still keep the pool rule
# once they give this one, so that a cluster near many changed gates does not give
# them all; the nearest spare is taken only where no cluster does.
set used {}
proc claim {name master x y} {
    set master ${master}_ASAP7_75t_R
    if {![dict exists $::free_spares $master] || ![llength [dict get $::free_spares $master]]} {
        error "eco: no free spare of $master for $name"
    }
    set best {}
    set best_kept {}
    foreach inst [dict get $::free_spares $master] {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        set key [list [spare_cluster [$inst getName]] [spare_function $master]]
        set taken [expr {[dict exists $::cluster_taken $key] ? [dict get $::cluster_taken $key] : 0}]
        set keeps [expr {2 * ($taken + 1) <= [dict get $::cluster_pool $key]}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
        if {$keeps && ($best_kept eq "" || $distance < [lindex $best_kept 0])} { set best_kept [list $distance $inst] }
    }
    if {$best_kept ne ""} { set best $best_kept }
    lassign $best distance inst
    dict incr ::cluster_taken [list [spare_cluster [$inst getName]] [spare_function $master]]
    dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $inst]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[on_tie $iterm]} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    lappend ::used [list $name [$inst getName] $master [expr {$distance / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {[llength $::used] > $::spare_budget} { error "eco: more than $::spare_budget spare cells used" }
    return $inst
}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc member {controller name} {
    return [find_cell "$controller.$name"]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    touch $net
    return $net
}

# Gates are listed first and take their spares once every place is known
set gates {}
set gate_master [dict create]
set gate_pins [dict create]
set anchors [dict create]
set net_gates [dict create]

proc add_gate {name master connections} {
    lappend ::gates $name
    dict set ::gate_master $name $master
    dict set ::gate_pins $name $connections
    foreach {pin net} $connections {
        dict lappend ::net_gates [$net getName] $name
        touch $net
    }
}

proc gate {name master connections} {
    set out [new_net ${name}_y]
    add_gate $name $master [concat $connections [list Y $out]]
    return $out
}

# A net that feeds one pin and no listed gate
proc exclusive {net} {
    if {[llength [$net getBTerms]] || [dict exists $::net_gates [$net getName]]} { return 0 }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads == 1}]
}

# Distance (dbu) from a place to the nearest free spare of MASTER, or {} if none is free
proc nearest_spare {master x y} {
    set master ${master}_ASAP7_75t_R
    set best {}
    if {![dict exists $::free_spares $master]} { return {} }
    foreach inst [dict get $::free_spares $master] {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# gate_input FLOP PIN NAME MASTER INPUT_PIN {PIN NET ...}: the gate takes the flop's
# input signal on INPUT_PIN and drives the flop through a new net. Where that signal
# reaches the flop through buffers that feed nothing else, the gate goes in at the
# start of that chain, beside the logic that drives it, and the chain carries the
# gated signal on, so that no spare far from the flop lengthens the wire; but it goes in
# no further up the chain than the last point with a free spare of its master within
# 30 um, and in front of the flop where the chain has none. The gate stands beside the
# logic that drives it where such a spare is there, else beside the flop.
set gated_nets [dict create]
proc gate_input {flop pin name master input_pin connections {walk 1} {near {}}} {
    check_enable $flop $name
    set sink [$flop findITerm $pin]
    set chain {}
    set choice [list $sink {}]
    if {[llength $near]} {
        lassign $near near_x near_y
        lassign [$flop getLocation] flop_x flop_y
        set choice_distance [expr {abs($flop_x - $near_x) + abs($flop_y - $near_y)}]
    }
    while {$walk && [exclusive [$sink getNet]]} {
        set driver {}
        foreach iterm [[$sink getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain [$sink getNet]
        set sink [$driver findITerm A]
        lassign [$driver getLocation] buffer_x buffer_y
        set distance [nearest_spare $master $buffer_x $buffer_y]
        if {$distance eq "" || $distance > 30000} continue
        if {![llength $near]} {
            set choice [list $sink $chain]
        } elseif {abs($buffer_x - $near_x) + abs($buffer_y - $near_y) < $choice_distance} {
            set choice [list $sink $chain]
            set choice_distance [expr {abs($buffer_x - $near_x) + abs($buffer_y - $near_y)}]
        }
    }
    lassign $choice sink chain
    set old_net [$sink getNet]
    set out [new_net ${name}_y]
    $sink disconnect
    $sink connect $out
    touch $old_net
    foreach net $chain { dict set ::gated_nets [$net getName] $name }
    add_gate $name $master [concat [list $input_pin $old_net Y $out] $connections]
    dict set ::anchors $name [[$sink getInst] getLocation]
    if {[llength $chain]} {
        puts "eco: $name goes in front of [[$sink getInst] getName], [llength $chain] buffers before [$flop getName]"
    }
    return $out
}

# For a flop input driven by a buffer that drives nothing else, the gate takes the
# buffer's input and drives the flop's net in its place, so the path gains no stage.
# The buffer stays where it is with its output open. Where no free spare of the gate's
# master stands within 30 um of that buffer, the gate goes in front of the flop instead.
proc gate_for_buffer {flop pin name master input_pin connections} {
    check_enable $flop $name
    set net [[$flop findITerm $pin] getNet]
    set buffer {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} {
        return [gate_input $flop $pin $name $master $input_pin $connections]
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [nearest_spare $master $buffer_x $buffer_y]
    if {$distance eq "" || $distance > 30000} {
        puts "eco: no free $master within 30 um of [$buffer getName], so $name goes in front of [$flop getName]"
        return [gate_input $flop $pin $name $master $input_pin $connections 0]
    }
    set buffer_input [[$buffer findITerm A] getNet]
    puts "eco: $name takes the place of [$buffer getName] in front of [$flop getName]"
    [$buffer findITerm Y] disconnect
    touch $net
    touch $buffer_input
    add_gate $name $master [concat [list $input_pin $buffer_input Y $net] $connections]
    dict set ::anchors $name [$buffer getLocation]
    return $net
}

# A spare flop near PLACE takes D from NET; its clock and scan links stay as they are
proc claim_flop {name master place} {
    lassign $place x y
    set flop [claim $name $master $x $y]
    return $flop
}

# A signal that fans out through buffers and inverters is taken from the copy that
# passes nearest the cell that needs it. POLARITY 1 asks for the inverse of NET. An
# inverter is taken from the pool only where no copy of that polarity passes near.
proc pin_distance {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# The pin of NET nearest the place: {distance x y}
proc pin_nearest {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $pin_x $pin_y] }
    }
    return $nearest
}

# A buffer master of the pool with a free spare within 20 um of the place: BUFx4, else BUFx2
proc near_buffer {x y} {
    foreach master {BUFx4 BUFx2} {
        set distance [nearest_spare $master $x $y]
        if {$distance ne "" && $distance <= 20000} { return $master }
    }
    return {}
}

# With BUFFER_FAR set, a copy that passes more than 20 um from the place is taken through
# a buffer of the pool (near_buffer) that stands at the copy's pin nearest the place
# (after the inverter, where one is needed, which then stands there too), so that the long
# wire loads the buffer rather than the copy's own driver; where no buffer stands near
# that pin, the copy is taken as it is.
proc near_copy {net polarity place name {buffer_far 0}} {
    lassign $place x y
    set best {}
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item copy inverted
        set distance [pin_distance $copy $x $y]
        if {![dict exists $best $inverted] || $distance < [lindex [dict get $best $inverted] 1]} {
            dict set best $inverted [list $copy $distance]
        }
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set kind [string range [$master getName] 0 2]
            if {$kind ni {BUF INV HB1 HB2 HB3 HB4}} continue
            if {[string match spare_* [[$iterm getInst] getName]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend queue [list $output [expr {$inverted ^ ($kind eq "INV")}]]
        }
    }
    set other [expr {!$polarity}]
    if {[dict exists $best $polarity]} {
        lassign [dict get $best $polarity] copy distance
        if {![dict exists $best $other] || $distance < 20000 || [lindex [dict get $best $other] 1] > 5000} {
            puts "eco: $name taps [$copy getName], [expr {$distance / 1000.0}] um away"
            if {!$buffer_far || $distance <= 20000} { return $copy }
            lassign [pin_nearest $copy $x $y] distance source_x source_y
            set buffer [near_buffer $source_x $source_y]
            if {$buffer eq ""} {
                puts "eco: no buffer of the pool stands within 20 um of that copy, so it is taken as it is"
                return $copy
            }
            set out [gate ${name}_drive $buffer [list A $copy]]
            dict set ::anchors ${name}_drive [list $source_x $source_y]
            puts "eco: ${name}_drive buffers it there"
            return $out
        }
    }
    lassign [dict get $best $other] copy distance
    puts "eco: $name inverts [$copy getName], [expr {$distance / 1000.0}] um away"
    set out [gate $name INVx1 [list A $copy]]
    if {!$buffer_far || $distance <= 20000} {
        dict set ::anchors $name $place
        return $out
    }
    lassign [pin_nearest $copy $x $y] distance source_x source_y
    set buffer [near_buffer $source_x $source_y]
    if {$buffer eq ""} {
        dict set ::anchors $name $place
        return $out
    }
    dict set ::anchors $name [list $source_x $source_y]
    set driven [gate ${name}_drive $buffer [list A $out]]
    dict set ::anchors ${name}_drive [list $source_x $source_y]
    puts "eco: $name and ${name}_drive stand at the copy, and the buffer drives the wire"
    return $driven
}

# For a register whose output drives buffers: the copy of the same polarity, driven by a
# buffer, that passes nearest the place, where one passes within 20 um; else the output
# itself. A register's own output is weak, and every load on it slows its paths.
proc buffered_copy_near {net place} {
    lassign $place x y
    set best {}
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item copy inverted
        if {$copy ne $net && !$inverted} {
            set distance [pin_distance $copy $x $y]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $copy $distance] }
        }
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [string range [[[$iterm getInst] getMaster] getName] 0 2]
            if {$kind ni {BUF INV}} continue
            if {[string match spare_* [[$iterm getInst] getName]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend queue [list $output [expr {$inverted ^ ($kind eq "INV")}]]
        }
    }
    if {$best ne "" && [lindex $best 1] <= 20000} {
        puts "eco: [$net getName] is taken from its copy [[lindex $best 0] getName], [expr {[lindex $best 1] / 1000.0}] um away"
        return [lindex $best 0]
    }
    return $net
}

# Enable of the clock gate in front of a flop, through the gated clock's buffers
proc clock_gate_enable {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [pin_net $driver ENA] }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
        set net [pin_net $driver A]
    }
    error "eco: no clock gate found in front of [$flop getName]"
}

# A gate in front of the D pin of a register with an enable is right only where a clock
# gate applies that enable. On the free clock, synthesis holds the register through logic
# in front of D that reads its own output, and a gate behind that logic would change the
# register between captures. There the gate's own term must be gated by the capture
# condition, and its name is listed in capture_gated.
set capture_gated {}
proc own_outputs {flop} {
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    for {set depth 0} {$depth < 3} {incr depth} {
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set kind [string range [[[$iterm getInst] getMaster] getName] 0 2]
                if {$kind ni {BUF INV HB1 HB2 HB3 HB4}} continue
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} { lappend nets $output }
            }
        }
    }
    return $nets
}

# The cell in front of D, within three cells of logic, that reads the register's own output
proc hold_logic {flop} {
    set own [own_outputs $flop]
    set nets [list [[$flop findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                if {[lsearch -exact $seen $cell] >= 0 || [[$cell getMaster] isSequential] || [$cell isBlock]} continue
                lappend seen $cell
                foreach input [$cell getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    if {[lsearch -exact $own [$input getNet]] >= 0} { return $cell }
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return {}
}

proc check_enable {flop name} {
    if {![string match {*$_*DFFE_*} [$flop getName]]} return
    set hold [hold_logic $flop]
    if {$hold eq ""} {
        if {[catch {clock_gate_enable $flop}]} {
            error "eco: neither a clock gate nor hold logic found in front of [$flop getName]"
        }
        puts "eco: $name is clock gated with [$flop getName]"
        return
    }
    if {[lsearch -exact $::capture_gated $name] < 0} {
        error "eco: $name would stand behind the hold logic [$hold getName] of [$flop getName]"
    }
    puts "eco: $name stands behind the hold logic [$hold getName] of [$flop getName], with its term gated by the capture"
}

# Logic values of nets with some pins held by case analysis: 0, 1 or X each
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc values_under {cases nets} {
    foreach {iterm value} $cases { set_case_analysis $value [sta_pin $iterm] }
    set values {}
    foreach net $nets {
        set value X
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set value [sta::pin_sim_logic_value [sta_pin $iterm]] }
        }
        lappend values $value
    }
    foreach {iterm value} $cases { unset_case_analysis [sta_pin $iterm] }
    return $values
}

# Capture condition of the snapshot word (request seen and not yet acknowledged), taken
# from the logic in front of the word's D pins. The STATUS term is gated by it, because the
# word may hold its value through that logic rather than a clock gate. With both resets
# off and the two registers set by case analysis in their four states, a net reads the
# condition where it is 1 exactly when they differ, and its inverse where it is 0 then.
# The earliest such net is taken, since the enable's own buffer tree to 32 flops is slow.
# The search runs before any edit.
set request [[$block findInst {u_cfg_clk.u_snapshot_request_sync.q$_SDFF_PP0_}] findITerm QN]
set acknowledge [[$block findInst {u_cfg_clk.snapshot_acknowledge$_DFFE_PP_}] findITerm QN]
set resets_inactive [list [[$block findInst {rst_config_n$_DFF_P_}] findITerm QN] 0 \
    [[$block findInst {u_hreset_sync.q$_DFF_P_}] findITerm QN] 0]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}
set candidates {}
for {set bit 4} {$bit < 8} {incr bit} {
    set word [$block findInst [format {u_cfg_clk.snapshot_word\[%d\]$_DFFE_PP_} $bit]]
    set nets [list [[$word findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach input [[$driver getInst] getITerms] {
                set input_net [$input getNet]
                if {![$input isInputSignal] || $input_net eq "NULL"} continue
                if {[lsearch -exact $candidates $input_net] < 0} { lappend candidates $input_net }
                lappend next $input_net
            }
        }
        set nets $next
    }
}

# and every net up the buffers and inverters in front of them
foreach net $candidates {
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set kind [string range [[[$driver getInst] getMaster] getName] 0 2]
        if {$kind ni {BUF INV HB1 HB2 HB3 HB4}} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[lsearch -exact $candidates $net] < 0} { lappend candidates $net }
    }
}
set capture_values [lrepeat [llength $candidates] {}]
foreach {request_n acknowledge_n} {0 0 0 1 1 0 1 1} {
    set values [values_under [concat $resets_inactive [list $request $request_n $acknowledge $acknowledge_n]] $candidates]
    set index 0
    foreach value $values {
        lset capture_values $index [concat [lindex $capture_values $index] $value]
        incr index
    }
}
set capture {}
foreach net $candidates values $capture_values {
    if {$values eq {0 1 1 0}} {
        set inverted 0
    } elseif {$values eq {1 0 0 1}} {
        set inverted 1
    } else {
        continue
    }
    set driver [sta_pin [driver_of $net]]
    set arrival [tcl::mathfunc::max [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
    if {$capture eq "" || $arrival < [lindex $capture 2]} { set capture [list $net $inverted $arrival] }
}
if {$capture eq ""} {
    error "eco: no net in front of the snapshot word reads as its capture condition ([llength $candidates] read)"
}
lassign $capture capture capture_inverted capture_arrival
puts [format "eco: the snapshot word's capture condition is %s%s, at %.1f ps" \
    [expr {$capture_inverted ? "the inverse of " : ""}] [$capture getName] $capture_arrival]

set flop_d [dict create]
set hold_of {}
set level_place {}

foreach level {0 1 2 3} {
    set controller [format {g_level\[%d\].u_level_ctrl} $level]
    set prefix eco_level${level}

    # INSERTS counts a decided packet with no bucket hit and no stash hit: the held miss
    # before the hold term
    set inserts [member $controller {increment\[4\]$_DFF_P_}]
    set miss [pin_net $inserts D]
    set here [[member $controller {entry_valid\[6\]$_DFFE_PP_}] getLocation]
    set reset_active [near_copy [pin_net [find_cell [format {rst_level_n\[%d\]$_DFF_P_} $level]] QN] 0 $here \
        ${prefix}_reset]

    # Hold flag: set at four stash entries, kept from two, cleared at one or none.
    # The pool has no three-input or majority gates, so they are built from two-input ones.
    set stash_n {}
    foreach entry {6 7 8 9} {
        lappend stash_n [pin_net [member $controller "entry_valid\\\[$entry\\\]\$_DFFE_PP_"] QN]
    }
    lassign $stash_n free6 free7 free8 free9
    set hold_flop [claim_flop "$controller.hold" SDFHx1 $here]
    dict set level_place $level $here
    set hold_n [pin_net $hold_flop QN]
    set not_full [gate ${prefix}_not_full OR4x1 [list A $free6 B $free7 C $free8 D $free9]]
    set full [gate ${prefix}_full INVx1 [list A $not_full]]
    set pair_n [gate ${prefix}_pair_n NAND2x1 [list A $free6 B $free7]]
    set third_n [gate ${prefix}_third_n OAI21x1 [list A1 $free6 A2 $free7 B $free8]]
    set three [gate ${prefix}_three NAND2x1 [list A $pair_n B $third_n]]
    set all_three [gate ${prefix}_all_three AND4x1 [list A $free6 B $free7 C $free8 D $free8]]
    set at_most_one_n [gate ${prefix}_at_most_one_n AOI21x1 [list A1 $three A2 $free9 B $all_three]]
    # hold reaches some ten gates spread over the level's clusters, so the pool's stronger
    # inverter drives it
    set hold [gate ${prefix}_hold INVx2 [list A $hold_n]]
    set release [gate ${prefix}_release AOI21x1 [list A1 $hold A2 $at_most_one_n B $full]]
    dict set flop_d [$hold_flop getName] [gate ${prefix}_hold_next NOR2x1 [list A $reset_active B $release]]
    dict set hold_of $level $hold

    # Held miss: no insert counted, no victim, no key write. The held miss is the path that
    # the change lengthens most, and its three flops stand up to 150 um apart: each of their
    # gates goes in where the flop's input chain passes nearest the miss signal's source, and
    # takes the held miss from a NAND of its own beside it. The NANDs are listed before the
    # INSERTS gate, so that the miss net they read stays in front of it.
    set miss_place {}
    foreach iterm [$miss getITerms] {
        if {[$iterm isOutputSignal]} { set miss_place [[$iterm getInst] getLocation] }
    }
    set held_registers [list {increment\[6\]$_DFF_P_} victims {dec_victim$_DFFE_PP_} dec_victim \
        {dec_write_key$_DFFE_PP_} dec_write_key]
    set held_n_of_gate {}
    foreach {register gate_name} $held_registers {
        dict set held_n_of_gate $gate_name [gate ${prefix}_${gate_name}_held_n NAND2x1 [list A $miss B $hold]]
    }
    gate_input $inserts D ${prefix}_inserts AND2x2 A [list B $hold_n]
    foreach {register gate_name} $held_registers {
        gate_input [member $controller $register] D ${prefix}_$gate_name AND2x2 A \
            [list B [dict get $held_n_of_gate $gate_name]] 1 $miss_place
        dict set anchors ${prefix}_${gate_name}_held_n [dict get $anchors ${prefix}_$gate_name]
    }

    # dec_skip follows the decision registers, whose clock gate is enabled at phase 1 and
    # at reset and clear. A spare flop is on the free-running clock, so it keeps its value
    # through an AND-OR on that gate's enable; dec_valid's input is zero at reset and clear.
    set decision [member $controller {dec_valid$_DFFE_PP_}]
    set enable [clock_gate_enable $decision]
    set skip_flop [claim_flop "$controller.dec_skip" SDFHx3 [$decision getLocation]]
    set skip_n [pin_net $skip_flop QN]
    set skip_load [gate ${prefix}_skip_load AND4x1 [list A $enable B $miss C $hold D [pin_net $decision D]]]
    set skip_keep [gate ${prefix}_skip_keep NOR2x1 [list A $enable B $skip_n]]
    dict set flop_d [$skip_flop getName] [gate ${prefix}_skip_next OR2x2 [list A $skip_load B $skip_keep]]

    # A held decision sends no write command: skip_write is set in the cycle before the
    # write edge only, so it masks the command valid bits outright
    set write_flop [claim_flop "$controller.skip_write" SDFHx1 [$decision getLocation]]
    set write_n [pin_net $write_flop QN]
    dict set flop_d [$write_flop getName] [gate ${prefix}_write_next AND2x2 [list A $miss B $hold]]

    # and the next decision is not corrected by it (phase 0)
    foreach way {0 1} {
        gate_input [member $controller "command_valid\\\[$way\\\]\$_DFF_P_"] D ${prefix}_write_valid$way AND2x2 A \
            [list B $write_n]
        gate_input [member $controller "pre_prev_bucket\\\[$way\\\]\$_DFFE_PP_"] D ${prefix}_previous$way AND2x2 A \
            [list B $skip_n]
    }
}

# HELD bits, cleared by CLEAR_COUNTERS only while the level does not hold. Each level's
# bit and its gates are kept beside its hold flag, from copies of the clear and reset
# signals that pass near there, since the configuration block may stand 300 um from the
# level controllers; one buffer from the level's own cluster drives the bit to the
# snapshot word.
set clear_counters [find_cell {u_cfg_clk.clear_counters$_DFF_P_}]
set held_place {0 0}
foreach level {0 1 2 3} {
    lassign [dict get $level_place $level] x y
    set held_place [list [expr {[lindex $held_place 0] + $x / 4}] [expr {[lindex $held_place 1] + $y / 4}]]
}
set counters_clear [near_copy [pin_net $clear_counters QN] 1 $held_place eco_held_counters_clear 1]
# The configuration reset's register drives a few loads near itself, and the HELD bits and
# the STATUS gates stand 100 to 300 um away, so one buffer beside the register drives both
set config_reset_register [find_cell {rst_config_n$_DFF_P_}]
set config_reset_active [gate eco_config_reset_drive BUFx4 [list A [pin_net $config_reset_register QN]]]
dict set anchors eco_config_reset_drive [$config_reset_register getLocation]
set held_n_of {}
foreach level {0 1 2 3} {
    set place [dict get $level_place $level]
    set held_flop [claim_flop [format {u_cfg_clk.held[%d]} $level] SDFHx1 $place]
    set held_n [pin_net $held_flop QN]
    set kept [gate eco_held${level}_kept NOR2x1 [list A $held_n B $counters_clear]]
    set idle [gate eco_held${level}_idle NOR2x1 [list A [dict get $hold_of $level] B $kept]]
    dict set flop_d [$held_flop getName] [gate eco_held${level}_next NOR2x1 [list A $config_reset_active B $idle]]
    foreach name [list eco_held${level}_kept eco_held${level}_idle eco_held${level}_next] {
        dict set anchors $name [$held_flop getLocation]
    }
    dict set held_n_of $level [gate eco_held${level}_drive BUFx4 [list A $held_n]]
    dict set anchors eco_held${level}_drive $place
}

# STATUS bits 7:4 of the snapshot word: address 0x001, outside either reset. The address
# is decoded beside the snapshot address register, so that its bits take no long branch,
# and one match signal runs to the configuration block.
set address_place {0 0}
set address_registers {}
for {set bit 0} {$bit < 10} {incr bit} {
    set register [find_cell [format {u_ahb_slave.snapshot_address\[%d\]$_SDFFE_PP0P_} $bit]]
    lappend address_registers $register
    if {$bit == 2} continue
    lassign [$register getLocation] x y
    set address_place [list [expr {[lindex $address_place 0] + $x / 9}] [expr {[lindex $address_place 1] + $y / 9}]]
}
# The decode takes each bit from a buffered copy near it where one passes there
set address_n {}
foreach register $address_registers {
    lappend address_n [buffered_copy_near [pin_net $register QN] $address_place]
}
# Bit 0's inverse is made here: its buffered copies run to the hub and back
set address0 [gate eco_address0 INVx1 [list A [lindex $address_n 0]]]
dict set anchors eco_address0 $address_place
set status_a [gate eco_status_a AND4x1 [list A [lindex $address_n 1] B [lindex $address_n 3] \
    C [lindex $address_n 4] D [lindex $address_n 5]]]
set status_b [gate eco_status_b AND4x1 [list A [lindex $address_n 6] B [lindex $address_n 7] \
    C [lindex $address_n 8] D [lindex $address_n 9]]]
set status_match [gate eco_status_match AND4x1 [list A $status_a B $status_b C $address0 D $address0]]
foreach name {eco_status_a eco_status_b eco_status_match} { dict set anchors $name $address_place }

# Bit 2 is taken from the copy that passes nearest the snapshot word, and joins the decode
# there, with the resets (the configuration reset from the buffer above)
set here [[find_cell {u_cfg_clk.snapshot_word\[4\]$_DFFE_PP_}] getLocation]
set address2 [near_copy [lindex $address_n 2] 0 $here eco_address2]
set hreset_active [near_copy [pin_net [find_cell {u_hreset_sync.q$_DFF_P_}] QN] 0 $here eco_hreset]

# Between captures the word holds, so the HELD terms are off then as in either reset
if {$capture_inverted} {
    set capture_n $capture
} else {
    set capture_n [gate eco_status_capture_n INVx1 [list A $capture]]
    dict set anchors eco_status_capture_n $here
}
set status_full_n [gate eco_status_full_n NAND2x1 [list A $status_match B $address2]]
set status_n [gate eco_status_n OR4x1 [list A $status_full_n B $config_reset_active C $hreset_active D $capture_n]]
foreach name {eco_status_full_n eco_status_n} { dict set anchors $name $here }

foreach level {0 1 2 3} {
    set bit [expr {4 + $level}]
    set word [find_cell [format {u_cfg_clk.snapshot_word\[%d\]$_DFFE_PP_} $bit]]
    set held_read [gate eco_status_held$level NOR2x1 [list A $status_n B [dict get $held_n_of $level]]]
    dict set anchors eco_status_held$level $here
    lappend capture_gated eco_status_bit$bit
    gate_for_buffer $word D eco_status_bit$bit OR2x2 A [list B $held_read]
}
puts "eco: [llength $gates] gates listed"

# No listed gate may read a net that now carries a gated signal
dict for {net_name gate_name} $gated_nets {
    if {[dict exists $net_gates $net_name]} {
        error "eco: $net_name carries the output of $gate_name but [dict get $net_gates $net_name] read it"
    }
}

# Places: a gate in front of a flop's input stands beside the flop; every other gate
# goes to the mean place of the cells it connects to, in a few rounds so that gates
# joined only to new gates follow them
set places [dict create]
dict for {name place} $anchors { dict set places $name $place }
proc neighbour_mean {name} {
    foreach fanout_limit {20 100000} {
        set x 0
        set y 0
        set count 0
        foreach {pin net} [dict get $::gate_pins $name] {
            set others [$net getITerms]
            if {[llength $others] > $fanout_limit} continue
            foreach other $others {
                lassign [[$other getInst] getLocation] cell_x cell_y
                incr x $cell_x
                incr y $cell_y
                incr count
            }
            foreach other [dict get $::net_gates [$net getName]] {
                if {$other eq $name || ![dict exists $::places $other]} continue
                lassign [dict get $::places $other] cell_x cell_y
                incr x $cell_x
                incr y $cell_y
                incr count
            }
        }
        if {$count > 0} { return [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
    return {}
}
for {set round 0} {$round < 3} {incr round} {
    foreach name $gates {
        if {[dict exists $anchors $name]} continue
        set target [neighbour_mean $name]
        if {[llength $target]} { dict set places $name $target }
    }
}

# Spares: gates beside flops first, then the rest in order
set order {}
foreach name $gates { if {[dict exists $anchors $name]} { lappend order $name } }
foreach name $gates { if {![dict exists $anchors $name]} { lappend order $name } }
foreach name $order {
    lassign [dict get $places $name] x y
    set inst [claim $name [dict get $gate_master $name] $x $y]
    foreach {pin net} [dict get $gate_pins $name] {
        [$inst findITerm $pin] connect $net
    }
}
dict for {flop_name net} $flop_d {
    [[find_cell $flop_name] findITerm D] connect $net
}

# A tie left without loads keeps its net, with its output the only pin on it, and
# loses the net's wires. A tie with no connection at all would read as a removed cell
# in the netlist, which a metal-only change may not have.
proc strip_empty_ties {} {
    foreach net $::touched_nets {
        if {![string match spare_*_low_* [$net getName]]} continue
        if {[llength [$net getITerms]] > 1} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $net]
        puts "eco: [$net getName] keeps only its tie"
    }
}

# Pool table after the change, by cluster and master, judged by that rule
proc check_pool {stage table_file} {
    set pool [dict create]
    foreach inst [$::block getInsts] {
        set cluster [spare_cluster [$inst getName]]
        if {$cluster eq ""} continue
        dict incr pool [list $cluster [[$inst getMaster] getName]]
    }
    set taken [dict create]
    foreach entry $::used {
        lassign $entry name spare master
        dict incr taken [list [spare_cluster $spare] $master]
    }
    set table [open $table_file w]
    puts $table "Spare pool after the insert hold ($stage): pool, used and left by cluster and master"
    puts $table [format "%-16s %-22s %5s %5s %5s" cluster master pool used left]
    set by_function [dict create]
    foreach key [lsort [dict keys $pool]] {
        lassign $key cluster master
        set count [dict get $pool $key]
        set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
        puts $table [format "%-16s %-22s %5d %5d %5d" $cluster $master $count $used [expr {$count - $used}]]
        set function_key [list $cluster [spare_function $master]]
        if {![dict exists $by_function $function_key]} { dict set by_function $function_key {0 0} }
        lassign [dict get $by_function $function_key] function_pool function_used
        dict set by_function $function_key [list [expr {$function_pool + $count}] [expr {$function_used + $used}]]
    }
    set failed 0
    set judged 0
    puts $table ""
    puts $table "Rule: where the change took a function, the cluster keeps at least as many of it"
    foreach key [lsort [dict keys $by_function]] {
        lassign $key cluster function
        lassign [dict get $by_function $key] function_pool function_used
        if {$function_used == 0} continue
        incr judged
        set left [expr {$function_pool - $function_used}]
        set verdict [expr {$left >= $function_used ? "PASS" : "FAIL"}]
        set line [format "%s pool %s: %s %s, %d in the pool, %d used, %d left (at least %d)" \
            $verdict $stage $cluster $function $function_pool $function_used $left $function_used]
        puts $table $line
        if {$verdict eq "FAIL"} {
            puts $line
            incr failed
        }
    }
    close $table
    if {$judged == 0} {
        puts "FAIL pool $stage: no spare was taken, so nothing was judged"
        error "eco: the pool table judged nothing"
    }
    if {$failed} { error "eco: $failed function(s) of a cluster left below the pool rule ($stage)" }
    puts "PASS pool $stage: $judged functions of the clusters used keep at least what was taken"
}
check_pool gates $report_dir/spare_pool_gates.txt
strip_empty_ties

# Routing of the changed nets only
proc route_touched {nets drc_report} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
route_touched $touched_nets $report_dir/eco_route_drc.rpt
save_stage 1_edit

# Timing on extracted wires
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    foreach corner $::corners { read_spef -corner $corner $::out_dir/$name.spef }
}
read_extracted 1_edit
report_stage_timing $report_dir eco_edit

# Hold misses are mended with spare buffers only, one in front of each missing endpoint
set touched_nets {}
set missing {}
foreach corner $corners {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
        -corner $corner]
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $missing $pin] < 0} { lappend missing $pin }
    }
}
foreach pin $missing {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "eco: hold miss at port $pin" }
    set inst [find_cell $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set index [llength $touched_nets]
    set buffer [claim "eco_hold_$index" BUFx2 $x $y]
    set delayed [new_net "eco_hold_${index}_y"]
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    touch $net
    puts "eco: hold at $pin takes [$buffer getName]"
}
if {[llength $missing]} {
    strip_empty_ties
    route_touched $touched_nets $report_dir/eco_route_drc_repair.rpt
}
puts "eco: [llength $missing] hold misses mended with spare buffers"

# Final views, written as the flow's final stage
global_connect
check_placement -verbose
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
read_extracted final
report_stage_timing $report_dir final
report_clock_skew -digits 1 > $report_dir/final_skew.txt

# No pin of a spare may stand over the slew limit on the extracted wires, at any loaded corner
set over {}
set electrical [open $report_dir/final_electrical.txt]
foreach line [split [read $electrical] "\n"] {
    if {[regexp {^(spare_\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && [lsearch -exact $over $pin] < 0} {
        lappend over $pin
    }
}
close $electrical
if {[llength $over]} { error "eco: [llength $over] spare pin(s) over a slew or load limit: $over" }
puts "eco: no spare pin over a slew or load limit"

# Spares used, and every cell as in the base: same master, place and orientation
set table [open $report_dir/spares_used.txt w]
puts $table [format "%-40s %-36s %-22s %8s %8s %8s" function spare master "x um" "y um" "um away"]
foreach entry $used {
    lassign $entry name spare master distance x y
    puts $table [format "%-40s %-36s %-22s %8.2f %8.2f %8.2f" $name $spare $master $x $y $distance]
}
puts $table "[llength $used] spare cells used, budget $spare_budget"
close $table
set added 0
set changed 0
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    incr cells
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
set removed [expr {[dict size $start_cells] - ($cells - $added)}]
check_pool final $report_dir/spare_pool.txt
puts "eco: [llength $used] spare cells used, $added cells added, $removed removed, $changed moved or resized"
if {$added || $removed || $changed} { error "eco: the change is not metal-only" }
