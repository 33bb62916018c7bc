# Half of the standard cells removed from the floorplan
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[incr count] % 2 == 0} { odb::dbInst_destroy $inst }
}
