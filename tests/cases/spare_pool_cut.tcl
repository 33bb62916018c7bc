# Fault case for the ECO stage's pool rule: level 0's decision cluster loses half of its
# AOI21x1 spares, so that the insert hold, which takes two AOI21 there, leaves fewer than
# it took. The ECO stage must stop with a FAIL line of its pool table.
set cut 0
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_level0_aoi21x1_* [$inst getName]]} { lappend names [$inst getName] }
}
set names [lsort -dictionary $names]
foreach name [lrange $names 0 [expr {[llength $names] / 2 - 1}]] {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cut
}
puts "fault: $cut of [llength $names] AOI21x1 spares of level0 removed"
if {$cut == 0} { error "fault: no AOI21x1 spare in level0" }
