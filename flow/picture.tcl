# Picture of a routed level with its clock routing, from its final DEF

set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set project_dir [file dirname [file dirname [file normalize [info script]]]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level ne "pre_bank"} {
    read_lef $project_dir/build/flow/pre_bank/pre_bank.lef
}
read_def $out_dir/final.def

# The supply mesh hides the cells, so this throwaway copy loses it
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { $net destroySWires }
}
# Signal wires hide the cells too, so only the clock nets keep their routing
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Wide enough that the strip's cells show
set die [[ord::get_db_block] getDieArea]
set width [expr {min(1600, max(480, 200 * [$die dx] / [$die dy]))}]
save_image -width $width $::env(FIGURE)
