# Floorplan from the synthesized area

source [file join [file dirname [info script]] setup.tcl]

read_verilog $out_dir/synth/$level.v
link_design $level
read_sdc $sdc_func
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Synthesized area of cells and of macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Core outline
source $flow_dir/outline_$shape.tcl
set core_width [snap $core_width $site_width]
set core_height [snap $core_height [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, start utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Taps, with rows kept clear around macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
source $flow_dir/channel_taps.tcl
if {$shape eq "strip"} {
    source $flow_dir/repeaters.tcl
}

save_stage 1_floorplan
