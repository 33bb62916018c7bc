# The second SRAM pushed 2 um into the first
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set first [$block findInst [lindex $srams 0]]
set second [$block findInst [lindex $srams 1]]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + round(2 * $dbu)}] $y
