# One result pin lifted to M6, above the partition's routing
set bterm [$block findBTerm "res_data\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set m6 [[[ord::get_db] getTech] findLayer M6]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $m6 {*}$shape
