# Placed partition against its floorplan and scan settings

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {problems pass_text fail_text} {
    if {[llength $problems]} {
        puts "FAIL $fail_text: [llength $problems], [lrange $problems 0 4]"
        incr ::failed
    } else {
        puts "PASS $pass_text"
    }
}

proc microns {value} { expr {double($value) / $::dbu} }

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Halo around each SRAM kept free of cells
set halo [expr {round($sram_halo * $dbu)}]
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend problems "[$inst getName] by [$macro getName]"
        }
    }
}
verdict $problems "no cell within $sram_halo um of an SRAM" "cells in SRAM halos"

# Pin edge of each SRAM, and what lies across it
proc pin_side {macro} {
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$macro getBBox]
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}
set channel [expr {round($sram_channel * $dbu)}]
set core [$block getCoreArea]
set problems {}
set channels {}
foreach macro $macros {
    set side [pin_side $macro]
    set box [$macro getBBox]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set gap [expr {$side eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
    set facing {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        set distance [expr {$side eq "west" ? $edge - [$other_box xMax] : [$other_box xMin] - $edge}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set facing $other
        }
    }
    if {$gap < $channel} {
        lappend problems "[$macro getName] pins $side, [microns $gap] um free"
    } elseif {$facing ne "" && [pin_side $facing] eq $side} {
        lappend problems "[$macro getName] pins $side, facing the back of [$facing getName]"
    } elseif {$facing ne "" && $side eq "east"} {
        lappend channels [list $edge [[$facing getBBox] xMin] [$box yMin] [$box yMax]]
    }
}
verdict $problems "[llength $macros] SRAMs with their pins on a channel" "SRAM pins not on a channel"

# A partial blockage in every channel between facing SRAMs, at the set density.
# Soft blockages elsewhere keep only global placement away and are not judged.
set problems {}
foreach channel $channels {
    lassign $channel left right bottom top
    set found {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] || [$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} continue
        lappend found [$blockage getMaxDensity]
    }
    if {[llength $found] != 1 || [lindex $found 0] != $channel_density} {
        lappend problems "channel at [microns $left] um holds blockages of {$found}%"
    }
}
verdict $problems "[llength $channels] channels filled to at most $channel_density%" "channel blockages"

# Signal pins on the hub edge, on their layer
set die [$block getDieArea]
set problems {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on_edge [dict get [dict create \
                left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
                bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]] $pin_edge]
            if {!$on_edge || [[$box getTechLayer] getName] ne $pin_layer} {
                lappend problems "[$bterm getName] at [microns [$box xMin]],[microns [$box yMin]] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict $problems "$count signal pins on the $pin_edge edge on $pin_layer" "pins off the hub edge"

# Routing layers within the level's limit
set limits [open $project_dir/signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
lassign [split $signal_layers -] lowest highest
set level_of {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set level_of [$layer getName] [$layer getRoutingLevel] }
}
set top_level [dict get $level_of $top_layer]
set problems {}
if {$highest ne $top_layer} { lappend problems "settings route signals to $highest" }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict $problems "signals on $lowest to $highest, pins and grid up to $top_layer" "layers above $top_layer"

# Scan chains, each in one clock domain, together holding every flop
source [file join [file dirname [info script]] scan_trace.tcl]
set chained {}
set problems {}
set lengths {}
dict for {domain chains} $scan_chains {
    foreach chain $chains {
        set trace [trace_chain $block $chain]
        lappend problems {*}[dict get $trace problems]
        foreach flop [dict get $trace flops] {
            if {[dict exists $chained $flop]} { lappend problems "$flop in chains [dict get $chained $flop] and $chain" }
            dict set chained $flop $chain
        }
        set domains [dict keys [dict get $trace domains]]
        if {$domains ne [list $domain]} { lappend problems "chain $chain on clocks '$domains'" }
        lappend lengths "$chain:[dict get $trace length]/[dict get $trace inversions]"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $chained [$inst getName]]} { lappend problems "[$inst getName] in no chain" }
    }
}
verdict $problems "$flops flops in chains (chain:length/inversions) $lengths" "scan chains"

exit [expr {$failed > 0}]
