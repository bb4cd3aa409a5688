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
