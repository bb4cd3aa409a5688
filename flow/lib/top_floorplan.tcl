# Floorplan procedures of the top level

namespace eval top {}

proc top::lcm {a b} {
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}

# Row pitch of the slice rows and pitch of the M8 mesh. The row pitch is a multiple of
# the slice grid step and the mesh pitch a whole number of M8 tracks that divides it,
# so every slice sits on the same mesh and sees its vias at the same local places.
# The widest mesh pitch within the limit wins, then the narrowest channel.
proc top::row_and_mesh_pitch {slice_height step channel_min channel_max track mesh_max} {
    set best {}
    set first [expr {int(ceil(($slice_height + $channel_min) / $step - 1e-9))}]
    set last [expr {int(floor(($slice_height + $channel_max) / $step + 1e-9))}]
    for {set m $first} {$m <= $last} {incr m} {
        set row_pitch [expr {$m * $step}]
        set tracks [expr {round($row_pitch / $track)}]
        for {set k [expr {int(ceil($row_pitch / $mesh_max - 1e-9))}]} {$k <= $tracks} {incr k} {
            if {$tracks % $k} continue
            set mesh [expr {$tracks / $k * $track}]
            if {$best eq "" || $mesh > [lindex $best 1] + 1e-9} {
                set best [list $row_pitch $mesh]
            }
            break
        }
    }
    if {$best eq ""} {
        error "no row pitch between [expr {$slice_height + $channel_min}] and [expr {$slice_height + $channel_max}] um takes a whole M8 mesh"
    }
    return $best
}

# Orientation and lower edge of the standard-cell row that holds a point, or "" off the rows
proc top::row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return [list [$row getOrient] [$box yMin]]
        }
    }
    return ""
}

proc top::placed_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc top::overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}

# Fix a cell at the first free site of its row from x (dbu), stepping away from the
# slice (direction +1 east, -1 west). Taps and end caps are already in the rows.
proc top::place_beside {inst x y direction} {
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set row [row_at $x $y]
    if {$row eq ""} {
        error "no row at ([flow::microns $x], [flow::microns $y]) for [$inst getName]"
    }
    lassign $row orient row_y
    set x [expr {($x / $site_width) * $site_width}]
    if {$direction < 0} {
        set x [expr {$x - $width}]
    }
    set boxes [placed_boxes]
    for {set step 0} {$step < 200} {incr step} {
        if {![overlaps $boxes $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            return [list $x $row_y]
        }
        set x [expr {$x + $direction * $site_width}]
    }
    error "no free site beside ([flow::microns $x], [flow::microns $y]) for [$inst getName]"
}

# A point of the die in a slice's own coordinates (dbu), for R0 and MY only
proc top::slice_local {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 {return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]]}
        MY {return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]]}
    }
    error "slice [$inst getName] has orientation [$inst getOrient]"
}


# Write the stacked supply vias that land on each slice's M5 pins, in the slice's
# coordinates, and fail unless every slice is fed at the same points.
proc top::record_slice_vias {file slices} {
    set block [ord::get_db_block]
    set handle [open $file w]
    puts $handle "# slice net layer x_um y_um (slice coordinates)"
    set patterns {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M5"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach slice $slices {
                    set inst [$block findInst $slice]
                    set outline [$inst getBBox]
                    if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
                    lassign [slice_local $inst $x $y] local_x local_y
                    set point [format "%s M5 %.3f %.3f" $net_name [flow::microns $local_x] [flow::microns $local_y]]
                    puts $handle "$slice $point"
                    dict lappend patterns $slice $point
                    break
                }
            }
        }
    }
    close $handle

    set first [lindex $slices 0]
    set reference [expr {[dict exists $patterns $first] ? [lsort [dict get $patterns $first]] : {}}]
    foreach slice $slices {
        if {![dict exists $patterns $slice]} {
            flow::fail "slice $slice has no supply via from the top"
            continue
        }
        puts "supply vias: $slice [llength [dict get $patterns $slice]]"
        if {[lsort [dict get $patterns $slice]] ne $reference} {
            flow::fail "slice $slice is fed at other points than $first"
        }
    }
}

# Logic cells driven from the slices' output pins that match a pattern, up to the first
# register or clock gate
proc top::slice_output_cone {slices pattern} {
    set block [ord::get_db_block]
    set queue {}
    foreach slice $slices {
        foreach iterm [[$block findInst $slice] getITerms] {
            if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set cone {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            if {[dict exists $cone $inst]} continue
            dict set cone $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $cone]
}

# The clock gate cell of a slice, inside its u_gateN wrapper
proc top::slice_gate {slice} {
    set prefix [string map {u_slice u_gate} $slice]/
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no clock gate under $prefix for $slice"
}
