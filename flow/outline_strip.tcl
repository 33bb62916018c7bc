# Strip outline, with the height from the partitions and the hub and AHB widths
# from the top's own cells at the start utilization
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

proc ahb_member {name} {
    foreach pattern $::ahb_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set ahb_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![ahb_member [$inst getName]]} continue
    set ahb_area [expr {$ahb_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_height [expr {$bank_height + 2 * $bank_margin_y}]
set ahb_width [expr {max($ahb_least_width, $ahb_area / $start_utilization / $core_height)}]
set hub_width [expr {($cell_area - $ahb_area) / $start_utilization / $core_height}]
set ahb_width [snap $ahb_width 0.216]
set hub_width [snap $hub_width 0.216]
if {[info exists frozen_widths]} {
    lassign $frozen_widths ahb_width hub_width
}
set core_width [expr {$ahb_width + $hub_width + 8 * $bank_width + 9 * $bank_channel}]

set core_left $core_margin
set hub_left [expr {$core_left + $ahb_width + 4 * ($bank_width + $bank_channel) + $bank_channel}]
set hub_right [expr {$hub_left + $hub_width}]
set hub_center [expr {($hub_left + $hub_right) / 2}]
set macro_halo_x 0.54
set macro_halo_y 2.16
puts [format "strip: AHB %.1f um, hub %.1f um, partitions %.1f x %.1f um, outline %.1f:1" \
    $ahb_width $hub_width $bank_width $bank_height [expr {($core_width + 2 * $core_margin) / ($core_height + 2 * $core_margin)}]]
