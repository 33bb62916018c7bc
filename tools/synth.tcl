# Synthesis, run as gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
# SYNTH_BLACKBOX names modules kept as instances, SYNTH_EXTRA_LIBS adds their Liberty.

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Slow corner, RVT first so flops and clock buffers come from it
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
read_liberty $nldm/fakeram_256x128.lib
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]]] {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x128.lef

# Flops without a scan twin, latches, falling edges and the smallest drives
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *DC_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay by name, as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also the always-enabled ones
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Register groups of eight or more bits on one enable get an inferred ICG. Its SE pin is
# tied low here and moved to scan_en when the flops are swapped for scan ones. Registers
# behind an instantiated gate get none, because a second gate in series deepened those
# branches of the clock tree and the builder padded every other branch to match.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -not_behind_gates

# The inner stages and the hints guide the equivalence proof of the layout netlist;
# they leave the netlist as it was (compared byte for byte on both levels)
synthesize -effort medium -stages $out_dir/stages

file mkdir $out_dir
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 -format end > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
