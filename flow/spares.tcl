# Spare-cell pool of the top, placed before the clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

# Contents of a cluster, by master (RVT) and count. Each level controller has a cluster
# beside its decision registers and one beside each command register and the
# previous-decision pair. The clusters beside a place that the insert hold changed hold
# at least twice what it took there, function by function (the ECO stage checks it).
set control_pool {
    SDFHx1 6 SDFHx3 4 INVx1 6 INVx2 2 BUFx2 2 BUFx4 2 NAND2x1 6 NOR2x1 10 AND2x2 16 OR2x2 8
    AOI21x1 4 OAI21x1 4 AOI22x1 2 AND4x1 4 OR4x1 2 AO22x1 2
}
set command_pool {
    INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 8 OR2x2 2 AOI21x1 1 OAI21x1 1
}
set previous_pool {
    INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 4 AND2x2 4 OR2x2 2 AOI21x1 1 OAI21x1 1
}
set config_pool {
    SDFHx1 8 INVx1 6 INVx2 2 BUFx2 2 BUFx4 2 NAND2x1 4 NOR2x1 32 AND2x2 4 OR2x2 8
    AOI21x1 2 OAI21x1 2 AOI22x1 2 AND4x1 6 OR4x1 2 AO22x1 2
}
# The AHB cluster also holds the STATUS address decode of the insert hold, since the
# snapshot address bits are there
set ahb_pool {
    SDFHx1 4 INVx1 4 INVx2 2 BUFx2 2 BUFx4 2 NAND2x1 4 NOR2x1 4 AND2x2 4 OR2x2 4
    AOI21x1 2 OAI21x1 2 AOI22x1 2 AND4x1 6 OR4x1 2 AO22x1 2
}
set unit_pool {
    SDFHx1 4 INVx1 2 INVx2 2 BUFx2 2 BUFx4 2 NAND2x1 4 NOR2x1 4 AND2x2 4 OR2x2 4
    AOI21x1 2 OAI21x1 2 AOI22x1 2 AND4x1 2 OR4x1 2 AO22x1 2
}

# Clusters: name, clock, contents and the registers whose mean place it takes. A level
# controller's registers that a change touches stand up to 170 um apart (level 2's
# command_valid[0] at (381.0, 12.4) um, its decision registers near (525, 50) um), so
# each group of them has a cluster of its own: the decision group (decision, stash-valid
# and insert-count registers), each command-valid register, and the previous-decision pair.
set clusters {}
foreach level {0 1 2 3} {
    set controller "g_level\\\[$level\\\].u_level_ctrl"
    # Names as the database holds them, with escaped brackets
    foreach {suffix pool registers} {
        "" control {dec_valid$_DFFE_PP_ dec_victim$_DFFE_PP_ dec_write_key$_DFFE_PP_
            increment[4]$_DFF_P_ increment[6]$_DFF_P_ entry_valid[6]$_DFFE_PP_
            entry_valid[7]$_DFFE_PP_ entry_valid[8]$_DFFE_PP_ entry_valid[9]$_DFFE_PP_}
        cmd0 command {command_valid[0]$_DFF_P_}
        cmd1 command {command_valid[1]$_DFF_P_}
        prev previous {pre_prev_bucket[0]$_DFFE_PP_ pre_prev_bucket[1]$_DFFE_PP_}
    } {
        set anchors {}
        foreach register $registers {
            lappend anchors "$controller.[string map {[ \\[ ] \\]} $register]"
        }
        lappend clusters [list level$level$suffix clk [set ${pool}_pool] $anchors]
    }
}
set anchors {u_cfg_clk.clear_counters$_DFF_P_}
for {set bit 0} {$bit < 8} {incr bit} { lappend anchors "u_cfg_clk.snapshot_word\\\[$bit\\\]\$_DFFE_PP_" }
lappend clusters [list config clk $config_pool $anchors]
# The slave's state machine, address and request registers; its configuration and
# seed data registers stand in the hub
lappend clusters [list ahb hclk $ahb_pool {u_ahb_slave.state* u_ahb_slave.snapshot_address*
    u_ahb_slave.snapshot_request* u_ahb_slave.config_index*}]
lappend clusters [list ingress clk $unit_pool u_ingress.*]
lappend clusters [list merge clk $unit_pool u_merge.*]

proc cluster_target {anchors} {
    set x 0
    set y 0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set hit 0
        foreach anchor $anchors {
            if {[string index $anchor end] eq "*"} {
                set prefix [string range $anchor 0 end-1]
                if {[string equal -length [string length $prefix] $prefix $name]} { set hit 1 }
            } elseif {$anchor eq $name} {
                set hit 1
            }
        }
        if {!$hit} continue
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr count
    }
    set exact [llength [lsearch -all -not $anchors {*\*}]]
    if {$count == 0 || ($exact && $count != $exact)} { error "spares: $count registers match $anchors" }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# Free sites: each row's segments less the cells, macros and hard blockages on it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_origin [lindex [lsort -integer [dict keys $rows]] 0]
set occupied [dict create]
proc occupy {box} {
    set y_low [expr {[$box yMin] - ([$box yMin] - $::row_origin) % $::row_height}]
    for {set y $y_low} {$y < [$box yMax]} {incr y $::row_height} {
        dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { occupy [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] >= 100} { occupy [$blockage getBBox] }
}
foreach obstruction [$block getObstructions] { occupy [$obstruction getBBox] }
dict for {y spans} $occupied { dict set occupied $y [lsort -integer -index 0 $spans] }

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

# A cell on the free sites nearest its target
proc place_near {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $::rows] {
        set distance_y [expr {abs($y - $target_y)}]
        if {$distance_y > 40 * $::row_height} continue
        foreach span [free_spans $y] {
            lassign $span low high
            if {$high - $low < $width} continue
            set x [expr {min(max($target_x, $low), $high - $width)}]
            set x [expr {$x - ($x - $low) % $::site_width}]
            if {$x < $low} { set x [expr {$x + $::site_width}] }
            if {$x + $width > $high} continue
            set distance [expr {abs($x - $target_x) + $distance_y}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
    }
    if {$best eq ""} { error "spares: no room for [$inst getName]" }
    lassign $best distance x y
    foreach segment [dict get $::rows $y] {
        lassign $segment low high orient
        if {$x >= $low && $x < $high} { $inst setOrient $orient }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
    dict set ::occupied $y [lsort -integer -index 0 [dict get $::occupied $y]]
    return $distance
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        lappend pins $iterm
    }
    return $pins
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Scan neighbour of a spare flop: the nearest flop of its clock whose output feeds
# another flop's scan input, kept off synchronizer stages
set chain_flops [dict create]
proc scan_neighbour {flop clock_port} {
    lassign [$flop getLocation] x y
    set best {}
    set best_distance {}
    if {![dict exists $::chain_flops $clock_port]} {
        foreach inst [$::block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set name [$inst getName]
            if {[string match *sync* $name] || [string match *meta* $name]} continue
            dict lappend ::chain_flops [clock_root $inst] $inst
        }
    }
    foreach inst [dict get $::chain_flops $clock_port] {
        set qn [[$inst findITerm QN] getNet]
        if {$qn eq "NULL"} continue
        set next {}
        foreach iterm [$qn getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
        }
        if {$next eq ""} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $inst $next]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no scan neighbour for [$flop getName]" }
    return $best
}

# The pool. Names are spare_<cluster>_<master>_<index>; ties are spare_<cluster>_tie_<index>.
# Each tie holds the inputs of at most four spare cells beside it.
set report_dir $out_dir/reports
file mkdir $report_dir
set report [open $report_dir/spares.txt w]
puts $report [format "%-11s %-6s %10s %10s %6s %6s %6s" cluster clock x_um y_um anchors cells ties]
set dbu [$block getDbUnitsPerMicron]
set total_cells 0
set total_ties 0
set total_area 0
foreach cluster $clusters {
    lassign $cluster name clock pool anchors
    lassign [cluster_target $anchors] target_x target_y anchor_count

    # Interleaved by kind, so that every kind has members close to the target
    set order {}
    set remaining $pool
    while {[llength $remaining]} {
        set next {}
        foreach {master count} $remaining {
            lappend order $master
            if {$count > 1} { lappend next $master [expr {$count - 1}] }
        }
        set remaining $next
    }

    set index [dict create]
    set spares {}
    foreach master $order {
        dict incr index $master
        set cell_master [$db findMaster ${master}_ASAP7_75t_R]
        if {$cell_master eq "NULL"} { error "spares: no master $master" }
        set inst [odb::dbInst_create $block $cell_master \
            "spare_${name}_[string tolower $master]_[dict get $index $master]"]
        place_near $inst $target_x $target_y
        set total_area [expr {$total_area + [$cell_master getWidth] * [$cell_master getHeight]}]
        lappend spares $inst
    }

    set ties 0
    set tie_net {}
    set group 0
    foreach inst $spares {
        if {$group % 4 == 0} {
            incr ties
            set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${name}_tie_$ties"]
            lassign [$inst getLocation] x y
            place_near $tie $x $y
            set tie_net [odb::dbNet_create $block "spare_${name}_low_$ties"]
            [$tie findITerm L] connect $tie_net
            $tie setDoNotTouch 1
            set master [$tie getMaster]
            set total_area [expr {$total_area + [$master getWidth] * [$master getHeight]}]
        }
        incr group
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            lassign [scan_neighbour $inst $clock] previous next
            set chain_out [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
            [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
            $next disconnect
            $next connect $chain_out
            [$inst findITerm QN] connect $chain_out
            puts "spares: [$inst getName] scanned after [$previous getName]"
        } else {
            foreach pin [input_pins $inst] { $pin connect $tie_net }
            $inst setDoNotTouch 1
        }
    }
    set cells [llength $spares]
    incr total_cells $cells
    incr total_ties $ties
    puts $report [format "%-11s %-6s %10.2f %10.2f %6d %6d %6d" $name $clock \
        [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] $anchor_count $cells $ties]
}
puts $report [format "total: %d spare cells, %d ties, %.2f um2" $total_cells $total_ties \
    [expr {double($total_area) / $dbu / $dbu}]]
close $report
puts "spares: $total_cells spare cells and $total_ties ties placed"

global_connect
check_placement -verbose
save_stage 6_spares
