# Shape of a level's clock trees on a stage database (the tree stage's or a later one), with
# wires estimated from the placement: see flow/tree_report.tcl

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow tree_report.tcl]
set ::clock_tree_built 1
read_db $::env(STAGE_DB)
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach port {clk hclk} { tree_report [ord::get_db_block] $port }
