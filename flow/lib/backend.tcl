# Timing and clock reports shared by the clock tree, routing and final stages

# Setup and hold at each loaded corner, in ps
proc flow::corner_slack {step} {
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        lappend lines [format "%-14s %-8s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" \
            $step $name $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    puts [join $lines \n]
    return $lines
}

# Every pin of the clock network from the clock port through buffers, inverters and
# clock gates, as odb iterms
proc flow::clock_network {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set pins {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend pins $iterm
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# A cell placed on a slice is moved off it by the legalizer, in the top's global
# route mend of top-gr-7 by 49.9 um. A buffer meant for a point on the line from its
# driver (x0, y0) to its loads (x1, y1), at the share given, goes to the nearest
# point of that line that lies on no slice, in database units. Loads on a slice keep
# the plain point. An SRAM is narrow enough for the legalizer, and the slice's own
# stages are left as they are.
proc flow::off_blocks {x0 y0 x1 y1 share} {
    variable block_boxes
    if {![info exists block_boxes]} {
        set block_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[info exists ::slice_design] && [[$inst getMaster] getName] eq $::slice_design} {
                set box [$inst getBBox]
                lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set plain [list [expr {$x0 + int(floor($share * ($x1 - $x0)))}] [expr {$y0 + int(floor($share * ($y1 - $y0)))}]]
    foreach box $block_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x1 >= $x_min && $x1 <= $x_max && $y1 >= $y_min && $y1 <= $y_max} {
            return $plain
        }
    }
    for {set step 0} {$step <= 20} {incr step} {
        foreach candidate [list [expr {$share + 0.05 * $step}] [expr {$share - 0.05 * $step}]] {
            if {$candidate < 0.0 || $candidate > 1.0} continue
            set x [expr {round($x0 + $candidate * ($x1 - $x0))}]
            set y [expr {round($y0 + $candidate * ($y1 - $y0))}]
            set free 1
            foreach box $block_boxes {
                lassign $box x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $x $y]
            }
        }
    }
    return $plain
}

# Worst slew of a pin at one corner, in ps
proc flow::pin_slew {pin scene} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Skew, insertion delay and the slew at every clock network pin, for each corner. Flop
# clock pins, clock gates, SRAM clock pins and tree buffers are counted alike.
proc flow::clock_report {stage port slew_limit} {
    variable reports
    set network [flow::clock_network $port]
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set slews {}
        foreach iterm $network {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend slews [list [flow::pin_slew $pin $scene] [get_full_name $pin]]
        }
        set slews [lsort -real -decreasing -index 0 $slews]
        set over 0
        foreach item $slews {
            if {[lindex $item 0] > $slew_limit} {
                incr over
            }
        }
        lappend lines [format "%-8s clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
            $name [llength $slews] {*}[lindex $slews 0] $over $slew_limit]
        foreach item [lrange $slews 0 [expr {min($over, 20) - 1}]] {
            lappend lines [format "         %6.1f ps  %s" {*}$item]
        }
    }
    utl::teeStringBegin
    foreach name [sta::scenes] {
        report_clock_skew -setup -scenes $name -digits 1
        report_clock_skew -hold -scenes $name -digits 1
        report_clock_latency -scenes $name -digits 1
    }
    set details [utl::teeStringEnd]
    set handle [open [file join $reports ${stage}_clock.txt] w]
    puts $handle [join $lines \n]
    puts $handle ""
    puts $handle $details
    close $handle
    puts [join $lines \n]
}

# Incremental ECO route
# An ECO keeps the wires of every net that it leaves alone. The snapshot holds each
# instance's master, origin and orientation and each net's pins, taken before the
# repair.
proc flow::layout_snapshot {} {
    set block [ord::get_db_block]
    set placements {}
    foreach inst [$block getInsts] {
        dict set placements [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    set connections {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set connections [$net getName] [net_pins $net]
    }
    return [list $placements $connections]
}

proc flow::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc flow::instance_unchanged {inst placements} {
    set name [$inst getName]
    if {![dict exists $placements $name]} {
        return 0
    }
    return [expr {[dict get $placements $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]}]
}

# Every standard cell that the repair kept as it was is locked while the new and
# resized cells are legalized, so that no kept wire loses its pin.
proc flow::legalize_changed {snapshot args} {
    set placements [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[instance_unchanged $inst $placements]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set status [catch {detailed_placement {*}$args} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        error $message
    }
    return [llength $locked]
}

# Every signal wire taken up, for a new route of the whole block
proc flow::release_all_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A net whose pins changed, or that reaches a cell that moved or changed master, loses
# its wires. Returns those nets, which are the ones to be routed again.
proc flow::release_changed_nets {snapshot} {
    lassign $snapshot placements connections
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {![instance_unchanged [$iterm getInst] $placements]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $net
        }
    }
    return $changed
}

# Detailed route of the changed nets
# Only nets with guides are routed, so the guides of every other net are put aside
# and the router takes its wires as they are. Markers that a first pass leaves on
# wires it could not move (the router's patches of the routed database are not kept
# in it) are mended by a further pass over the nets that they name, each with its
# wires taken up and its guides back. Settings of detailed_route carry over to the
# next call in a session, so each call names its passes. The first pass stops after
# eight iterations, as the slice's detailed route does: markers on kept wires
# cannot go before their nets are freed, and in a trial on the slice 941 to 951 of
# them stood from the sixth iteration to the twelfth. Returns the markers left.
proc flow::route_changed {changed violations_file iterations signal_layers} {
    set block [ord::get_db_block]
    set unguided [unguided_nets $changed]
    foreach name $unguided {
        guide_by_box [$block findNet $name] $signal_layers
    }
    puts "eco: [llength $changed] nets to route again, [llength $unguided] of them guided over their pins' box"
    set guides {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        dict set guides [$net getName] $boxes
    }
    set routed [lmap net $changed {$net getName}]
    set retries 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set selected {}
        foreach name $routed {
            dict set selected $name 1
        }
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set name [$net getName]
            $net clearGuides
            if {![dict exists $selected $name]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            foreach item [dict get $guides $name] {
                lassign $item layer via_layer x0 y0 x1 y1 congested
                set box [odb::Rect]
                $box init $x0 $y0 $x1 $y1
                odb::dbGuide_create $net $layer $via_layer $box $congested
            }
        }
        utl::teeStringBegin
        set status [catch {detailed_route -output_drc $violations_file -drc_report_iter_step 10 -verbose 1 \
            -droute_end_iter [expr {$pass == 1 ? min(8, $iterations) : $iterations}]} message]
        set log [utl::teeStringEnd]
        if {$status} {
            # A pin without an access point stops the router (DRT-1231), on nets that
            # the pass did not change as well. The nets of that pin's cell are routed
            # again with the others in a new try of the pass.
            if {![regexp {Pin (\S+) does not have access point} $log -> pin_name] || $retries >= 20} {
                error $message
            }
            incr retries
            set inst [[$block findITerm $pin_name] getInst]
            set added 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $selected [$net getName]]} continue
                lappend routed [$net getName]
                incr added
            }
            if {$added == 0} {
                error "$message at $pin_name, whose nets this pass routes already"
            }
            puts "eco: route pass $pass stopped at $pin_name without access, $added nets of its cell are routed again"
            incr pass -1
            continue
        }
        lassign [marker_nets $violations_file] count names
        set routed [lmap name $names {expr {[dict exists $guides $name] ? $name : [continue]}}]
        set retries 0
        puts "eco: route pass $pass over [dict size $selected] nets, $count markers left on [llength $routed] nets"
        if {$count == 0 || [llength $routed] == 0} break
    }
    return $count
}

# Markers of a detailed route report and the signal nets that they name
proc flow::marker_nets {file} {
    set count 0
    set names {}
    if {![file exists $file]} {
        return [list 0 {}]
    }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*violation type} $line]} {
            incr count
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            if {$name in {VDD VSS}} continue
            dict set names $name 1
        }
    }
    close $handle
    return [list $count [dict keys $names]]
}

# A new net can come out of the global route without guides (2 of 1,410 in a trial of
# the slice's ECO with an incremental global route, both new scan enable branches).
# Each gets a guide in the pins' gcells on M1 and one over the pins' bounding box on
# every signal layer, which the detailed router can always connect.
proc flow::guide_by_box {net signal_layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lassign [gcell_box $xs $ys $x $y] x0 y0 x1 y1
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $m1 $m2 $box 0]
        $guide setIsConnectedToTerm 1
        set x_min [expr {min($x_min, $x0)}]
        set y_min [expr {min($y_min, $y0)}]
        set x_max [expr {max($x_max, $x1)}]
        set y_max [expr {max($y_max, $y1)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lassign [gcell_box $xs $ys [$box xCenter] [$box yCenter]] x0 y0 x1 y1
        set x_min [expr {min($x_min, $x0)}]
        set y_min [expr {min($y_min, $y0)}]
        set x_max [expr {max($x_max, $x1)}]
        set y_max [expr {max($y_max, $y1)}]
    }
    set names [lmap layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
            || [$layer getRoutingLevel] > [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]} continue
        $layer getName
    }]
    foreach name $names {
        set layer [$tech findLayer $name]
        set upper [expr {$name eq [lindex $names end] ? $layer : [$tech findLayer [lindex $names [expr {[lsearch $names $name] + 1}]]]}]
        set box [odb::Rect]
        $box init [expr {int($x_min)}] [expr {int($y_min)}] [expr {int($x_max)}] [expr {int($y_max)}]
        odb::dbGuide_create $net $layer $upper $box 0
    }
}

# The gcell that holds a point
proc flow::gcell_box {xs ys x y} {
    lassign [grid_span $xs $x] x0 x1
    lassign [grid_span $ys $y] y0 y1
    return [list $x0 $y0 $x1 $y1]
}

proc flow::grid_span {lines value} {
    set low [lindex $lines 0]
    set high [lindex $lines end]
    foreach line $lines {
        if {$line <= $value} {
            set low $line
        } else {
            set high $line
            break
        }
    }
    return [list $low $high]
}

# Changed nets with two or more pins that the global route gave no guide
proc flow::unguided_nets {changed} {
    set names {}
    foreach net $changed {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Signal nets with two or more pins and no wire
proc flow::unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# No vertical route on the top signal layer beside a macro's east and west edges
# A via from that layer down to the horizontal layer below lands within the macro's
# wide-metal spacing (72 nm on M4) on the first two tracks outside its edge. The
# detailed router could not move two such vias off when the global route had sent
# clock nets down the gcell column at the post data RAM's pin edge, where the pins'
# own nets held the tracks further out (release-1.4). The gcells that hold those two
# tracks get no capacity on that layer, so pins are reached on the horizontal layer
# and vertical runs keep one column away. The global router adjusts only the gcells
# that lie wholly inside a region, and its grid does not exist before the route, so
# each region reaches 0.6 um, more than one gcell (0.57 um), beyond the two tracks
# and beyond the macro's ends.
proc flow::macro_edge_adjustments {layer_name} {
    set strip 0.1
    set margin 0.6
    set die [[ord::get_db_block] getDieArea]
    set die_x [microns [$die xMax]]
    set die_y [microns [$die yMax]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set y0 [expr {[microns [$box yMin]] - $margin}]
        set y1 [expr {[microns [$box yMax]] + $margin}]
        set west [microns [$box xMin]]
        set east [microns [$box xMax]]
        foreach {x0 x1} [list [expr {$west - $strip - $margin}] [expr {$west + $margin}] \
            [expr {$east - $margin}] [expr {$east + $strip + $margin}]] {
            set region [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
                [expr {min($x1, $die_x)}] [expr {min($y1, $die_y)}]]
            set_global_routing_region_adjustment $region -layer $layer_name -adjustment 1.0
        }
        puts [format "route: no %s capacity beside the edges of %s at x %.3f and %.3f" \
            $layer_name [$inst getName] $west $east]
    }
}
