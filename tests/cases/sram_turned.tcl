# The first SRAM turned so that its pins face away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
$inst setLocation $x $y
puts "fault: [$inst getName] now [$inst getOrient]"
