# Macro placement, by master name

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# M4 pins of the SRAMs land on tracks and the macros on rows when y is a multiple of 2.16 um
set macro_y_step 2.16

if {$shape eq "bank"} {
    # Key SRAMs first in name order, then the metadata SRAMs
    set srams [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        $inst getName
    }]]
    if {[llength $srams] != 5} {
        error "bank floorplan expects five SRAMs, found [llength $srams]"
    }
    lassign $srams key0 key1 key2 meta0 meta1
    set core_right [expr {double([$core xMax]) / $dbu}]
    set site_width 0.054
    set y_south [expr {ceil($core_bottom / $macro_y_step - 1e-9) * $macro_y_step}]
    set y_north [expr {floor(($core_top - $sram_height) / $macro_y_step + 1e-9) * $macro_y_step}]

    # Column A faces the logic strip: key SRAMs 0 and 1, which hold four of the five keys.
    # Column B stands back to back with it and faces the channel: metadata SRAM 0 and key
    # SRAM 2. Column C, at the east edge, holds metadata SRAM 1 facing the channel, whose
    # single used field has few pins. The slot north of it is left to logic.
    set x_c [expr {floor(($core_right - $sram_width) / $site_width + 1e-9) * $site_width}]
    set x_b [expr {$x_c - $sram_channel - $sram_width}]
    set x_a [expr {$x_b - $sram_width}]
    place_macro -macro_name $key0 -location [list $x_a $y_north] -orientation R0
    place_macro -macro_name $key1 -location [list $x_a $y_south] -orientation R0
    place_macro -macro_name $meta0 -location [list $x_b $y_north] -orientation MY
    place_macro -macro_name $key2 -location [list $x_b $y_south] -orientation MY
    place_macro -macro_name $meta1 -location [list $x_c $y_south] -orientation R0

    # Channel only partly filled, to leave room for hold buffers at the SRAM inputs.
    # The blockage stops short of the row ends, where the end caps go.
    # The band's rows run on through the channel with taps in them, so the band is left out.
    set inset [expr {$sram_halo + 0.54}]
    foreach y [list $y_south $y_north] {
        set blockage [odb::dbBlockage_create $block [expr {round(($x_b + $sram_width + $inset) * $dbu)}] \
            [expr {round($y * $dbu)}] [expr {round(($x_c - $inset) * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
        $blockage setMaxDensity $channel_density
    }

    # The band between the rows carries the channel's nets west to the strip, so global
    # placement leaves it to them. The blockage is soft because taps stand in the band.
    set blockage [odb::dbBlockage_create $block [expr {round($x_a * $dbu)}] [expr {round(($y_south + $sram_height) * $dbu)}] \
        [expr {round(($core_right - $inset) * $dbu)}] [expr {round($y_north * $dbu)}]]
    $blockage setSoft
    puts [format "bank SRAMs: logic strip %.2f um, band %.2f um, channel %.2f um" \
        [expr {$x_a - $core_left}] [expr {$y_north - $y_south - $sram_height}] $sram_channel]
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
