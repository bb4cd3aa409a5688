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
