# Taps in short rows, where tapcell leaves row pieces between facing macros untapped

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set has_tap 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set has_tap 1; break }
        }
    }
    if {$has_tap} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus LOCKED
}
puts "channel taps added: $added"
