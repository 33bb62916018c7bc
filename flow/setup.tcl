# Libraries, level settings and stage databases, shared by every stage

set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set_thread_count $::env(THREADS)

source $flow_dir/$level.tcl

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $extra_lefs { read_lef $lef }

# One corner a session, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
read_liberty $nldm/fakeram_256x128.lib
foreach lib $extra_libs { read_liberty [string map [list @CORNER@ [string tolower $corner]] $lib] }

set sdc_func $project_dir/constraints/${level}_func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *DC_ASAP7*}

proc open_stage {name} {
    read_db $::out_dir/$name.odb
    read_sdc $::sdc_func
    source $::platform/setRC.tcl
    foreach {layer resistance capacitance} $::extra_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    if {[llength $::signal_wire_layers]} {
        set_wire_rc -signal -layers $::signal_wire_layers
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
}
