# Functional ECO on the base top's routed database: the insert hold of the
# ECO revision (interface specification, ECO revision: insert hold), as gates
# added beside the level controllers and the clk-side configuration. Every
# object is found by its register name, and the new flops take the clock leaf
# of their neighbours and a place in the nearest scan chain.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set ::clock_tree_built 1
set base_dir $project_dir/build/flow/lancetfish_pre
set eco_dir $out_dir
set report_dir $eco_dir/reports
file mkdir $report_dir

# Base database, opened as a flow stage
set out_dir $base_dir
open_stage final
set out_dir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# Netlist edits
set new_cells {}
set touched_nets {}
set anchors [dict create]

proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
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

# add_cell NAME MASTER {PIN NET ...}: a new instance, placed later
proc add_cell {name master connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $inst
    return $inst
}

# gate_input FLOP PIN CELL MASTER INPUT_PIN {PIN NET ...}: the cell takes the net
# that drove the flop's pin on INPUT_PIN, and drives the pin through a new net
proc gate_input {flop pin name master input_pin connections} {
    set iterm [$flop findITerm $pin]
    set old_net [$iterm getNet]
    set out [new_net ${name}_y]
    $iterm disconnect
    $iterm connect $out
    touch $old_net
    add_cell $name $master [concat [list $input_pin $old_net Y $out] $connections]
    dict set ::anchors $name [$flop getLocation]
    return $out
}

# Like gate_input, for a flop input driven by a buffer that drives nothing else: the
# gate takes the buffer's place and its input, so the path gains no stage
proc gate_for_buffer {flop pin name master input_pin connections} {
    set net [[$flop findITerm $pin] getNet]
    set buffer {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} {
        return [gate_input $flop $pin $name $master $input_pin $connections]
    }
    set buffer_input [[$buffer findITerm A] getNet]
    set place [$buffer getLocation]
    puts "eco: $name replaces [$buffer getName] in front of [$flop getName]"
    odb::dbInst_destroy $buffer
    touch $net
    touch $buffer_input
    add_cell $name $master [concat [list $input_pin $buffer_input Y $net] $connections]
    dict set ::anchors $name $place
    return $net
}

# Gate output on a new net
proc gate {name master connections} {
    set out [new_net ${name}_y]
    add_cell $name $master [concat $connections [list Y $out]]
    return $out
}

# New scan flop on a clock net; D and scan are connected later
# New scan flop. With no clock net given, it takes the free-running leaf of the
# nearest flop once it is placed.
proc add_flop {name clock_net {master SDFHx1_ASAP7_75t_R}} {
    set inst [add_cell $name $master [expr {$clock_net eq "" ? {} : [list CLK $clock_net]}]]
    set qn [new_net "[string map {\\ {} $ {} . _ [ _ ] _} $name]_qn"]
    [$inst findITerm QN] connect $qn
    return $inst
}

# A signal that fans out through buffers and inverters is taken from the copy that
# passes nearest the cell that needs it, so that the new load is a short branch and
# not a long wire on some far driver. POLARITY 1 asks for the inverse of NET. An
# inverter is added only where no copy of that polarity passes near.
proc pin_distance {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

proc near_copy {net polarity place name} {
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
            return $copy
        }
    }
    lassign [dict get $best $other] copy distance
    puts "eco: $name inverts [$copy getName], [expr {$distance / 1000.0}] um away"
    return [gate $name INVx1_ASAP7_75t_R [list A $copy]]
}

set hold_of {}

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

    # Hold flag: set at four stash entries, kept from two, cleared at one or none
    set stash_n {}
    foreach entry {6 7 8 9} {
        lappend stash_n [pin_net [member $controller "entry_valid\\\[$entry\\\]\$_DFFE_PP_"] QN]
    }
    lassign $stash_n free6 free7 free8 free9
    set hold_flop [add_flop "$controller.hold\$_DFFE_PP_" {}]
    set hold_n [pin_net $hold_flop QN]
    set not_full [gate ${prefix}_not_full OR4x1_ASAP7_75t_R [list A $free6 B $free7 C $free8 D $free9]]
    set three [gate ${prefix}_three MAJx2_ASAP7_75t_R [list A $free6 B $free7 C $free8]]
    set all_three [gate ${prefix}_all_three AND3x1_ASAP7_75t_R [list A $free6 B $free7 C $free8]]
    set at_most_one [gate ${prefix}_at_most_one AO21x1_ASAP7_75t_R [list A1 $three A2 $free9 B $all_three]]
    set release [gate ${prefix}_release OA21x2_ASAP7_75t_R [list A1 $hold_n A2 $at_most_one B $not_full]]
    set hold_next [gate ${prefix}_hold_next NOR2x1_ASAP7_75t_R [list A $reset_active B $release]]
    [$hold_flop findITerm D] connect $hold_next
    set hold [gate ${prefix}_hold INVx1_ASAP7_75t_R [list A $hold_n]]
    dict set hold_of $level $hold

    # Held miss: no insert counted, no victim, no key write
    set held_n [gate ${prefix}_held_n NAND2x1_ASAP7_75t_R [list A $miss B $hold]]
    gate_input $inserts D ${prefix}_inserts AND2x2_ASAP7_75t_R A [list B $hold_n]
    gate_input [member $controller {increment\[6\]$_DFF_P_}] D ${prefix}_victims AND2x2_ASAP7_75t_R A [list B $held_n]
    gate_input [member $controller {dec_victim$_DFFE_PP_}] D ${prefix}_dec_victim AND2x2_ASAP7_75t_R A [list B $held_n]
    gate_input [member $controller {dec_write_key$_DFFE_PP_}] D ${prefix}_dec_write_key AND2x2_ASAP7_75t_R A [list B $held_n]

    # The decision registers share one gated clock leaf, enabled at phase 1 and at
    # reset and clear; dec_valid's input is already zero at reset and clear
    set decision [member $controller {dec_valid$_DFFE_PP_}]
    # Its output reaches the write and correction registers of both ways
    set skip_flop [add_flop "$controller.dec_skip\$_DFFE_PP_" [pin_net $decision CLK] SDFHx3_ASAP7_75t_R]
    set skip_n [pin_net $skip_flop QN]
    set skip_next [gate ${prefix}_skip_next AND3x1_ASAP7_75t_R [list A $miss B $hold C [pin_net $decision D]]]
    [$skip_flop findITerm D] connect $skip_next

    # A held decision sends no write command: skip_write is set in the cycle before the
    # write edge only, so it masks the command valid bits outright
    set write_flop [add_flop "$controller.skip_write\$_DFF_P_" {} SDFHx2_ASAP7_75t_R]
    set write_n [pin_net $write_flop QN]
    [$write_flop findITerm D] connect [gate ${prefix}_write_next AND2x2_ASAP7_75t_R [list A $miss B $hold]]

    # and the next decision is not corrected by it (phase 0)
    foreach way {0 1} {
        gate_input [member $controller "command_valid\\\[$way\\\]\$_DFF_P_"] D ${prefix}_write_valid$way AND2x2_ASAP7_75t_R A \
            [list B $write_n]
        gate_input [member $controller "pre_prev_bucket\\\[$way\\\]\$_DFFE_PP_"] D ${prefix}_previous$way AND2x2_ASAP7_75t_R A \
            [list B $skip_n]
    }
}

# HELD bits, cleared by CLEAR_COUNTERS only while the level does not hold
set here [[find_cell {u_cfg_clk.snapshot_word\[4\]$_DFFE_PP_}] getLocation]
set clear_counters [find_cell {u_cfg_clk.clear_counters$_DFF_P_}]
set counters_clear [near_copy [pin_net $clear_counters QN] 1 $here eco_counters_clear]
set config_reset_active [near_copy [pin_net [find_cell {rst_config_n$_DFF_P_}] QN] 0 $here eco_config_reset]
set held_n_of {}
foreach level {0 1 2 3} {
    set held_flop [add_flop [format {u_cfg_clk.held\[%d\]$_DFF_P_} $level] {}]
    set held_n [pin_net $held_flop QN]
    dict set held_n_of $level $held_n
    set kept [gate eco_held${level}_kept NOR2x1_ASAP7_75t_R [list A $held_n B $counters_clear]]
    set idle [gate eco_held${level}_idle NOR2x1_ASAP7_75t_R [list A [dict get $hold_of $level] B $kept]]
    set held_next [gate eco_held${level}_next NOR2x1_ASAP7_75t_R [list A $config_reset_active B $idle]]
    [$held_flop findITerm D] connect $held_next
}

# STATUS bits 7:4 of the snapshot word: address 0x001, outside either reset
set address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
    set address [pin_net [find_cell [format {u_ahb_slave.snapshot_address\[%d\]$_SDFFE_PP0P_} $bit]] QN]
    lappend address_n [near_copy $address 0 $here eco_address$bit]
}
set hreset_active [near_copy [pin_net [find_cell {u_hreset_sync.q$_DFF_P_}] QN] 0 $here eco_hreset]
set status_low [gate eco_status_low NOR3x2_ASAP7_75t_R [list A [lindex $address_n 0] B $config_reset_active C $hreset_active]]
set status_a [gate eco_status_a AND4x2_ASAP7_75t_R [list A [lindex $address_n 1] B [lindex $address_n 2] \
    C [lindex $address_n 3] D [lindex $address_n 4]]]
set status_b [gate eco_status_b AND4x2_ASAP7_75t_R [list A [lindex $address_n 5] B [lindex $address_n 6] \
    C [lindex $address_n 7] D [lindex $address_n 8]]]
set status_c [gate eco_status_c AND2x4_ASAP7_75t_R [list A [lindex $address_n 9] B $status_low]]
set status_n [gate eco_status_n NAND3x2_ASAP7_75t_R [list A $status_a B $status_b C $status_c]]
foreach level {0 1 2 3} {
    set bit [expr {4 + $level}]
    set word [find_cell [format {u_cfg_clk.snapshot_word\[%d\]$_DFFE_PP_} $bit]]
    set held_read [gate eco_status_held$level NOR2x1_ASAP7_75t_R [list A $status_n B [dict get $held_n_of $level]]]
    gate_for_buffer $word D eco_status_bit$bit OR2x4_ASAP7_75t_R A [list B $held_read]
}
puts "eco: [llength $new_cells] cells added before repair"

# Placement
# Each new cell goes to the mean place of the cells it connects to, in a few rounds so
# that cells joined only to new cells follow them. Fillers around those places make
# room, every start cell stays where it is, and the legalizer moves only new cells.
proc neighbour_mean {inst placed} {
    foreach fanout_limit {20 100000} {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
            set others [$net getITerms]
            if {[llength $others] > $fanout_limit} continue
            foreach other $others {
                set cell [$other getInst]
                if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
                lassign [dict get $placed [$cell getName]] cell_x cell_y
                incr x $cell_x
                incr y $cell_y
                incr count
            }
        }
        if {$count > 0} { return [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
    return {}
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} continue
    dict set placed [$inst getName] [$inst getLocation]
}
# A gate in front of a flop's input stands beside the flop, since the wire that fed
# the flop was already buffered to reach it
dict for {name place} $anchors { dict set placed $name $place }
for {set round 0} {$round < 3} {incr round} {
    set targets [dict create]
    foreach inst $new_cells {
        if {[dict exists $anchors [$inst getName]]} continue
        set target [neighbour_mean $inst $placed]
        if {[llength $target]} { dict set targets [$inst getName] $target }
    }
    dict for {name target} $targets { dict set placed $name $target }
}
# Room in the rows: spans of fillers and empty sites, kept per row as sorted
# {x_low x_high instance} entries of the cells that are not fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
set fills [dict create]
proc occupy {box} {
    set y_low [expr {[$box yMin] - ([$box yMin] - $::row_origin) % $::row_height}]
    for {set y $y_low} {$y < [$box yMax]} {incr y $::row_height} {
        dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
    }
}
set row_origin [lindex [lsort -integer [dict keys $rows]] 0]
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} continue
    set box [$inst getBBox]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
        occupy $box
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] >= 100} { occupy [$blockage getBBox] }
}
foreach blockage [$block getObstructions] { occupy [$blockage getBBox] }
dict for {y spans} $occupied { dict set occupied $y [lsort -integer -index 0 $spans] }

# Free spans of a row: its segments less the cells in it
proc free_spans {y} {
    set spans {}
    set cells [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    foreach segment [dict get $::rows $y] {
        lassign $segment low high
        set x $low
        foreach cell $cells {
            lassign $cell cell_low cell_high
            if {$cell_high <= $x || $cell_low >= $high} continue
            if {$cell_low > $x} { lappend spans [list $x $cell_low] }
            set x [expr {max($x, $cell_high)}]
        }
        if {$x < $high} { lappend spans [list $x $high] }
    }
    return $spans
}

# Places a cell on the free sites nearest its target, removing the fillers there
proc place_near {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $::rows] {
        set distance_y [expr {abs($y - $target_y)}]
        if {$distance_y > 20 * $::row_height} continue
        foreach span [free_spans $y] {
            lassign $span low high
            if {$high - $low < $width} continue
            set x [expr {min(max($target_x, $low), $high - $width)}]
            set x [expr {$x - ($x - $low) % $::site_width}]
            set distance [expr {abs($x - $target_x) + $distance_y}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
    }
    if {$best eq ""} { error "eco: no room for [$inst getName]" }
    lassign $best distance x y
    foreach segment [dict get $::rows $y] {
        lassign $segment low high orient
        if {$x >= $low && $x < $high} { $inst setOrient $orient }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
    dict set ::occupied $y [lsort -integer -index 0 [dict get $::occupied $y]]
    set removed 0
    set kept {}
    if {[dict exists $::fills $y]} {
        foreach fill [dict get $::fills $y] {
            lassign $fill low high filler
            if {$high <= $x || $low >= $x + $width} {
                lappend kept $fill
            } else {
                odb::dbInst_destroy $filler
                incr removed
            }
        }
        dict set ::fills $y $kept
    }
    incr ::removed_fill $removed
    return $distance
}

set removed_fill 0
set farthest 0
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    set farthest [expr {max($farthest, [place_near $inst $x $y])}]
}
puts "eco: [llength $new_cells] cells placed, at most [expr {$farthest / 1000.0}] um from their targets,\
    $removed_fill fillers removed"
# Clock leaves: a flop without one takes the free-running clk leaf of the nearest flop
foreach flop $new_cells {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} continue
    lassign [$flop getLocation] x y
    set best {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_places [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $clock] }
    }
    $clock_pin connect [lindex $best 1]
    puts "eco: [$flop getName] clocked by [[lindex $best 1] getName]"
}

# Scan: each new flop follows the nearest clk-domain flop of a chain
proc scan_neighbour {flop} {
    lassign [$flop getLocation] x y
    set own_clock [[$flop findITerm CLK] getNet]
    set best {}
    set best_distance {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::new_cells $inst] >= 0} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match *sync* $name] || [string match *meta* $name]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [string match *hclk* [$clock getName]]} continue
        set qn [[$inst findITerm QN] getNet]
        if {$qn eq "NULL"} continue
        set next {}
        foreach iterm [$qn getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
        }
        if {$next eq ""} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        # A neighbour on another leaf would need hold buffers on the scan path
        if {$clock ne $own_clock} { set distance [expr {$distance + 1000000}] }
        if {$best eq "" || $distance < $best_distance} {
            set best [list $inst $next]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan neighbour for [$flop getName]" }
    return $best
}

foreach flop $new_cells {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    lassign [scan_neighbour $flop] previous next
    set chain_net [pin_net $previous QN]
    $next disconnect
    $next connect [pin_net $flop QN]
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect [pin_net $previous SE]
    touch $chain_net
    touch [pin_net $previous SE]
    puts "eco: scan [$flop getName] after [$previous getName], before [[$next getInst] getName]"
}

global_connect

# Routing of the changed nets only
global_route -start_incremental
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
save_stage 1_edit

# Timing on extracted wires; repair of what the change broke, then routing again
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    foreach corner $::corners { read_spef -corner $corner $::out_dir/$name.spef }
}
read_extracted 1_edit
report_stage_timing $report_dir eco_edit

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]
global_route -start_incremental
# Hold repair may only add buffers: every start cell keeps its size
set start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend start_cells $inst
        $inst setDoNotTouch 1
    }
}
# A margin just under zero repairs only real misses, without the router's padding of
# narrow endpoints
repair_timing -hold -hold_margin -0.1 -skip_pin_swap -max_buffer_percent 0.02
foreach inst $start_cells { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
    lassign [$inst getLocation] x y
    lappend new_cells $inst
    place_near $inst $x $y
}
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
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: repair changed [llength $changed] nets"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc_repair.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Fill the room that repair left, and write the stage as the flow's final one
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
read_extracted final
report_stage_timing $report_dir final
report_clock_skew -digits 1 > $report_dir/final_skew.txt

# Cells added and moved against the base
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        incr added
    } elseif {[lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $added cells added, $moved cells moved, fill included"
