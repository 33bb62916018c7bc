# Start utilization of a level from its floorplan

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 100.0 * $start_utilization}]
set tolerance 2.0

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# The partition counts its SRAMs in. The top's partitions fill most of its
# core and the AHB region has a least width, so the top is held by its hub,
# which is the widest gap between partitions less the channels on both sides.
if {$shape eq "bank"} {
    set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
    set basis "cells and macros over the core"
} else {
    set ahb_cells 0.0
    foreach inst [[$block findGroup ahb] getInsts] {
        set master [$inst getMaster]
        set ahb_cells [expr {$ahb_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set spans [lsort -integer -index 0 [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }]]
    set widest 0
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set widest [expr {max($widest, [lindex $spans $i 0] - [lindex $spans $i-1 1])}]
    }
    set hub_width [expr {double($widest) / $dbu - 2 * $bank_channel}]
    set utilization [expr {100.0 * ($cells - $ahb_cells) / ($hub_width * [$core dy] / $dbu)}]
    set basis [format "hub cells over the hub, %.1f um wide" $hub_width]
}

set summary [format "%s start utilization %.1f%% (%s; cells %.0f, macros %.0f, core %.0f um2), target %.0f%% +-%.0f" \
    $level $utilization $basis $cells $macros $core_area $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
    puts "PASS $summary"
} else {
    puts "FAIL $summary"
    exit 1
}
