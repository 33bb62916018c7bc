# Repeaters for the buses of the far partitions, in the channels between partitions
#
# The partitions' pins face the hub, so the buses of levels 2 and 3 run over the nearer
# partitions, where no cell can stand. Each such net gets one repeater in every channel that
# it crosses on the way, so that no wire runs unbuffered over more than one partition. A
# partition's pins stand in two groups of about 40 um, so the repeaters are spread over the
# channel's height in the order of their pins, and the wires between them use the M6 tracks
# over the whole partition. The repeaters are locked, and timing repair may still resize them.

set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeater_width [$repeater_master getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]

# Partitions by way and level
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {![regexp {l(\d)_w(\d)} [$inst getName] -> bank_level way]} continue
    dict set banks $way $bank_level $inst
}

# Channel between two partitions of one way, as {x_min x_max}, inside their halos
proc channel_span {near far} {
    set near_box [$near getBBox]
    set far_box [$far getBBox]
    if {[$near_box xMax] <= [$far_box xMin]} {
        set left [$near_box xMax]
        set right [$far_box xMin]
    } else {
        set left [$far_box xMax]
        set right [$near_box xMin]
    }
    set halo [expr {round($::macro_halo_x * $::dbu)}]
    return [list [expr {$left + $halo}] [expr {$right - $halo}]]
}

# Sites taken in a channel, by row bottom: the taps and earlier repeaters
set taken [dict create]
proc take {y x_min x_max} {
    dict lappend ::taken $y [list $x_min $x_max]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
}

# A free place for one repeater in a channel, in the row nearest to y and then in rows
# further up and down, one site of space on each side
proc free_place {span y} {
    lassign $span x_min x_max
    set core [$::block getCoreArea]
    set row_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $::row_step) * $::row_step}]
    for {set step 0} {$step < 400} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::row_step}]
        set bottom [expr {$row_y + $offset}]
        if {$bottom < [$core yMin] || $bottom + $::row_step > [$core yMax]} continue
        set x [expr {$x_min + $::site_step}]
        while {$x + $::repeater_width + $::site_step <= $x_max} {
            set clash 0
            if {[dict exists $::taken $bottom]} {
                foreach range [dict get $::taken $bottom] {
                    lassign $range left right
                    if {$x < $right + $::site_step && $x + $::repeater_width + $::site_step > $left} {
                        set clash 1
                        set x [expr {$right + $::site_step}]
                        break
                    }
                }
            }
            if {!$clash} {
                take $bottom $x [expr {$x + $::repeater_width}]
                return [list $x $bottom]
            }
        }
    }
    error "no room for a repeater near y = $y"
}

# Orientation of a row, so that the cell's rails match it
proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
    }
    error "no row at y = $y"
}

set added 0
dict for {way levels} $banks {
    dict for {bank_level bank} $levels {
        if {$bank_level < 2} continue

        set added_here 0

        # Channels from the hub outwards, between levels 0 and 1, 1 and 2, and so on
        set spans {}
        for {set near 0} {$near < $bank_level - 1} {incr near} {
            lappend spans [channel_span [dict get $levels $near] [dict get $levels [expr {$near + 1}]]]
        }

        # Bus pins in the order of their height
        set bus {}
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isInputSignal] == [$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match clk* $pin] || [string match scan_* $pin]} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} { error "no shape for pin $pin of [$bank getName]" }
            lappend bus [list $pin_y $iterm]
        }
        set bus [lsort -integer -index 0 $bus]
        set core [$block getCoreArea]
        set bank_box [$bank getBBox]
        set bottom [expr {max([$core yMin], [$bank_box yMin])}]
        set height [expr {min([$core yMax], [$bank_box yMax]) - $bottom}]

        foreach entry $bus {
            set iterm [lindex $entry 1]
            set net [$iterm getNet]
            set target_y [expr {$bottom + round(($added_here + 0.5) * $height / [llength $bus])}]
            incr added_here

            # Repeater chain, hub side first
            set chain {}
            foreach span $spans {
                lassign [free_place $span $target_y] x y
                set name [format "repeater_l%d_w%d_%d" $bank_level $way [incr added]]
                set repeater [odb::dbInst_create $block $repeater_master $name]
                $repeater setOrient [row_orient $y]
                $repeater setLocation $x $y
                $repeater setPlacementStatus LOCKED
                lappend chain $repeater
            }

            # The partition's pin moves to the far end of the chain
            $iterm disconnect
            set input_pin A
            set output_pin Y
            if {[$iterm isInputSignal]} {
                set previous $net
                foreach repeater $chain {
                    [$repeater findITerm $input_pin] connect $previous
                    set previous [odb::dbNet_create $block "[$repeater getName]_out"]
                    [$repeater findITerm $output_pin] connect $previous
                }
                $iterm connect $previous
            } else {
                set previous $net
                foreach repeater $chain {
                    [$repeater findITerm $output_pin] connect $previous
                    set previous [odb::dbNet_create $block "[$repeater getName]_in"]
                    [$repeater findITerm $input_pin] connect $previous
                }
                $iterm connect $previous
            }
        }
    }
}
puts "bus repeaters in the channels: $added"
