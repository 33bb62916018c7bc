# Fill, final database and DEF, then timing on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "9_detail_route"}]
set report_dir $out_dir/reports

# Plain fillers only, since decap cells placed after routing can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_stage_timing $report_dir final
report_clock_skew -digits 1 > $report_dir/final_skew.txt
