# Macro placement, by master name

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# M4 pins of the SRAMs land on tracks and the macros on rows when y is a multiple of 2.16 um
set macro_y_step 2.16

if {$shape eq "bank"} {
    # Key SRAMs come first in name order, the metadata SRAM last
    set srams [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        $inst getName
    }]]
    lassign $srams key_west key_east meta
    set core_right [expr {double([$core xMax]) / $dbu}]
    set site_width 0.054
    set y [expr {round(($core_bottom + $core_top - $sram_height) / 2 / $macro_y_step) * $macro_y_step}]

    # The key pair faces across its channel, the west one mirrored so that both pin edges face in
    set x_east [expr {floor(($core_right - $sram_width) / $site_width + 1e-9) * $site_width}]
    set x_west [expr {$x_east - $sram_channel - $sram_width}]
    place_macro -macro_name $key_east -location [list $x_east $y] -orientation R0
    place_macro -macro_name $key_west -location [list $x_west $y] -orientation MY

    # The metadata SRAM stands back to back with the west key SRAM, pins facing the logic strip
    set x_meta [expr {$x_west - $sram_gap - $sram_width}]
    place_macro -macro_name $meta -location [list $x_meta $y] -orientation R0

    # Channel only partly filled, to leave room for hold buffers at the SRAM inputs.
    # The blockage stops short of the row ends, where the end caps go.
    set inset [expr {$sram_halo + 0.54}]
    set blockage [odb::dbBlockage_create $block [expr {round(($x_west + $sram_width + $inset) * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($x_east - $inset) * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
    $blockage setMaxDensity $channel_density

    # Bands along the row's north and south edges are kept from global placement, so that the
    # channel's nets can fan out of its mouths. Without them global routing overflowed at the
    # SRAM corners. The blockage is soft because taps stand in the bands.
    set left [expr {round($x_meta * $dbu)}]
    set right [expr {round(($x_east + $sram_width) * $dbu)}]
    foreach {bottom top} [list [expr {$y - $mouth_band}] $y [expr {$y + $sram_height}] [expr {$y + $sram_height + $mouth_band}]] {
        set blockage [odb::dbBlockage_create $block $left [expr {round($bottom * $dbu)}] $right [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
} else {
    # Way 0 west of the hub from l3 to l0, way 1 east of it from l0 to l3
    set y [expr {ceil(($core_bottom + $bank_margin_y) / $macro_y_step) * $macro_y_step}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        if {![regexp {l(\d)_w(\d)} [$inst getName] -> bank_level way]} continue
        if {$way == 0} {
            set x [expr {$core_left + $ahb_width + $bank_channel + (3 - $bank_level) * ($bank_width + $bank_channel)}]
            set orientation MY
        } else {
            set x [expr {$hub_right + $bank_channel + $bank_level * ($bank_width + $bank_channel)}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }

    # The AHB slave and the hresetn synchronizer are fenced into the west region
    set region [odb::dbRegion_create $block ahb]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round(($core_left + $ahb_width) * $dbu)}] [expr {round($core_top * $dbu)}]
    set group [odb::dbGroup_create $region ahb]
    foreach inst [$block getInsts] {
        if {[ahb_member [$inst getName]]} { $group addInst $inst }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
