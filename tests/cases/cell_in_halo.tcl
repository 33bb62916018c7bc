# A buffer moved against the west side of the first SRAM
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} break
}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} break
}
set box [$macro getBBox]
$inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
