# Pin placement, by port name

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]

if {$shape eq "bank"} {
    # One edge, in name order, so that every copy lines up with the hub's buses
    set_io_pin_constraint -region $pin_edge:* -pin_names $ports
    set_io_pin_constraint -group -order -pin_names $ports

    # Not beside the row of SRAMs, which stands close to the edge
    set pin_exclude [list -exclude [format "%s:%.3f-%.3f" $pin_edge [expr {$row_bottom - 1}] [expr {$row_top + 1}]]]
} else {
    set pin_exclude {}
    set hub_span [format "%.3f-%.3f" $hub_left $hub_right]
    set clock_span [format "%.3f-%.3f" [expr {$hub_center - 2}] [expr {$hub_center + 2}]]
    set west_ports [lsearch -all -inline -regexp $ports {^(h[a-z]+|scan_.*|test_mode)(\[|$)}]

    # Parser and reset north, policer south, over the hub
    set_io_pin_constraint -region top:$hub_span -pin_names [concat [lsearch -all -inline -glob $ports pkt_*] rst_n]
    set_io_pin_constraint -region bottom:$hub_span -pin_names [lsearch -all -inline -glob $ports score_*]

    # Engine clock in the middle of the hub's north edge
    set_io_pin_constraint -region top:$clock_span -pin_names clk

    # AHB, its clock and reset, and the test ports west
    set_io_pin_constraint -region left:* -pin_names $west_ports
}

place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks {*}$pin_exclude
