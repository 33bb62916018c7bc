# The first command pin moved to the north edge
set bterm [$block findBTerm "cmd_data\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
set top [[$block getDieArea] yMax]
set x [expr {[[$block getDieArea] xMin] + round(20 * $dbu)}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {$top - $width}] [expr {$x + $height}] $top
