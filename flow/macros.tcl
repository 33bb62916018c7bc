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

    # Key SRAMs 0 and 1, which hold four of the five keys, stand one above the other at the
    # east edge with their pins west, facing the bands where the compare logic goes
    set x_keys [expr {floor(($core_right - $sram_width) / $site_width + 1e-9) * $site_width}]
    set y_south [expr {ceil($core_bottom / $macro_y_step - 1e-9) * $macro_y_step}]
    set y_north [expr {floor(($core_top - $sram_height) / $macro_y_step + 1e-9) * $macro_y_step}]
    place_macro -macro_name $key0 -location [list $x_keys $y_north] -orientation R0
    place_macro -macro_name $key1 -location [list $x_keys $y_south] -orientation R0

    # A row of three at mid-height: key SRAM 2 faces the key pair across the first channel,
    # back to back with metadata SRAM 0, which faces metadata SRAM 1 across the second one
    # at the west edge. The logic stands in the bands north and south of the row.
    set y_row [expr {round(($core_bottom + $core_top - $sram_height) / 2 / $macro_y_step) * $macro_y_step}]
    set x_meta1 [expr {ceil($core_left / $site_width - 1e-9) * $site_width}]
    set x_meta0 [expr {$x_meta1 + $sram_width + $sram_channel}]
    set x_key2 [expr {$x_meta0 + $sram_width}]
    place_macro -macro_name $key2 -location [list $x_key2 $y_row] -orientation MY
    place_macro -macro_name $meta0 -location [list $x_meta0 $y_row] -orientation R0
    place_macro -macro_name $meta1 -location [list $x_meta1 $y_row] -orientation MY
    set row_bottom $y_row
    set row_top [expr {$y_row + $sram_height}]

    # Channels only partly filled, to leave room for hold buffers at the SRAM inputs.
    # The blockages stop short of the row ends, where the end caps go.
    set inset [expr {$sram_halo + 0.54}]
    foreach {left right} [list [expr {$x_key2 + $sram_width}] $x_keys [expr {$x_meta1 + $sram_width}] $x_meta0] {
        set blockage [odb::dbBlockage_create $block [expr {round(($left + $inset) * $dbu)}] [expr {round($y_row * $dbu)}] \
            [expr {round(($right - $inset) * $dbu)}] [expr {round(($y_row + $sram_height) * $dbu)}]]
        $blockage setMaxDensity $channel_density
    }

    # Bands along the row's edges are kept from global placement, so that the channels' nets
    # can fan out of their mouths. The blockage is soft because taps stand in the bands.
    set mouth_bands [list [expr {$row_bottom - $mouth_band}] $row_bottom $row_top [expr {$row_top + $mouth_band}]]
    foreach {bottom top} $mouth_bands {
        set blockage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($x_keys * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
    puts [format "bank SRAMs: bands of %.2f and %.2f um, channels of %.2f and %.2f um" \
        [expr {$core_top - $row_top}] [expr {$row_bottom - $core_bottom}] [expr {$x_keys - $x_key2 - $sram_width}] $sram_channel]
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
