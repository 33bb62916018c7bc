# Macro placement, by master name

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# M4 pins of the SRAMs land on tracks and the macros on rows when y is a multiple of 2.16 um
set macro_y_step 2.16

if {$shape eq "bank"} {
    # Three facing pairs in name order, with the last pair (the metadata SRAMs) in the middle
    set srams [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        $inst getName
    }]]
    set pairs {}
    foreach {west east} $srams { lappend pairs [list $west $east] }
    set pairs [linsert [lrange $pairs 0 end-1] 1 [lindex $pairs end]]

    set y [expr {floor(($core_bottom + $core_top - $sram_height) / 2 / $macro_y_step) * $macro_y_step}]
    set x [expr {$core_left + $logic_strip}]
    foreach pair $pairs {
        # The west macro is mirrored so that both pin edges face the channel
        place_macro -macro_name [lindex $pair 0] -location [list $x $y] -orientation MY
        place_macro -macro_name [lindex $pair 1] -location [list [expr {$x + $sram_width + $sram_channel}] $y] -orientation R0
        set x [expr {$x + $pair_width}]
    }

    # Channels only partly filled, to leave room for hold buffers at the SRAM inputs.
    # The blockage stops short of the row ends, where the end caps go.
    set inset [expr {$sram_halo + 0.54}]
    set x [expr {$core_left + $logic_strip + $sram_width + $inset}]
    foreach pair $pairs {
        set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($x + $sram_channel - 2 * $inset) * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
        $blockage setMaxDensity $channel_density
        set x [expr {$x + $pair_width}]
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
