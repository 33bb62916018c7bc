# Power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$shape eq "bank"} {
    # Rails on M1 and M2, M5 straps that are also the partition's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3 -extend_to_core_ring
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # SRAM M4 rails meet the M5 straps
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
} else {
    # Rails on M1 and M2, M5 and M6 over the cells, M7 straps, M8 and M9 mesh
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Default via arrays above M6 break the kit's cut spacing, so the cuts are spread
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # M6 and M7 straps over the partitions reach their M5 supply pins. M7 there is twice
    # as dense as elsewhere, since the partitions draw nearly all of the current. Straps of
    # 1.2 um at this pitch left too few vertical tracks, and global routing overflowed.
    define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid bank -layers {M5 M6}
    add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid bank -layers {M7 M8}
}

pdngen

# The generated M4-M5 vias on the SRAMs' supply pins cover the whole 96 nm pin height,
# an even multiple of the M4 width, which the kit's M4.W.3 rule forbids (the SRAM itself
# is an empty cell in the GDS). Each is swapped for a single-bar via like the rails'
# one, whose M4 pad is 24 nm high and lies inside the pin.
if {$shape eq "bank"} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set half_width [expr {round(0.108 * $dbu)}]
    set half_height [expr {round(0.012 * $dbu)}]
    set bar_via [odb::dbVia_create $block sram_supply_via4_5]
    foreach layer {M4 V4 M5} {
        odb::dbBox_create $bar_via [$tech findLayer $layer] -$half_width -$half_height $half_width $half_height
    }
    set swapped 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![string match via4_5_216_96_* [$via getName]]} continue
                lassign [$box getViaXY] x y
                set shape_type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $bar_via $x $y $shape_type
                incr swapped
            }
        }
    }
    puts "SRAM supply vias swapped: $swapped"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
