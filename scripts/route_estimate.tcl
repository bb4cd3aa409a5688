# Slew and load of the top on a fresh global route against its extracted detailed route

source [file join [file dirname [info script]] .. flow lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

flow::load 5_global_route {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set slow_corner [sta::find_scene slow]

# Worst pins of a check at the slow corner, as {pin {limit value}}
proc check_values {check} {
    utl::redirectStringBegin
    report_check_types -$check -max_count 30000 -scenes slow -digits 2
    set text [utl::redirectStringEnd]
    set values {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin limit value]} {
            dict set values $pin [list $limit $value]
        }
    }
    return $values
}

proc clock_slews {} {
    global slow_corner
    set slews {}
    foreach port {clk_core clk_ring} {
        foreach iterm [flow::clock_network $port] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            dict set slews [get_full_name $pin] [flow::pin_slew $pin $slow_corner]
        }
    }
    return $slews
}

# Global route as in the stage
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route
estimate_parasitics -global_routing
set routed {}
foreach check {max_slew max_capacitance} {
    dict set routed $check [check_values $check]
}
set routed_clock [clock_slews]

# Extracted wires of the detailed route
foreach corner [sta::scenes] {
    read_spef -corner $corner [file join $flow::out 5_route.spef]
}
set extracted {}
foreach check {max_slew max_capacitance} {
    dict set extracted $check [check_values $check]
}
set extracted_clock [clock_slews]

# Growth from the global route to the extracted wires, in percent of the limit, for
# pins that the global route puts at half or at 70% of the limit or more, and the
# pins over the limit once extracted that a repair to each margin would have left
# under it
proc quantiles {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [lmap share {0.5 0.9 0.95 0.99 1.0} {lindex $values [expr {min($count - 1, int($share * $count))}]}]
}

set lines {}
foreach check {max_slew max_capacitance} {
    set growth {half {} most {}}
    set over {}
    dict for {pin pair} [dict get $routed $check] {
        lassign $pair limit estimate
        if {![dict exists $extracted $check $pin] || $limit <= 0} continue
        set value [lindex [dict get $extracted $check $pin] 1]
        foreach {band share} {half 0.5 most 0.7} {
            if {$estimate >= $share * $limit} {
                dict lappend growth $band [expr {100.0 * ($value - $estimate) / $limit}]
            }
        }
        if {$value > $limit} {
            lappend over [expr {100.0 * (1.0 - $estimate / $limit)}]
        }
    }
    foreach {band share} {half 50 most 70} {
        set values [dict get $growth $band]
        if {![llength $values]} continue
        lappend lines [format "%-16s %5d pins at %d%% of the limit or more on the global route, growth in %% of the limit: median %.1f, 90th %.1f, 95th %.1f, 99th %.1f, most %.1f" \
            $check [llength $values] $share {*}[quantiles $values]]
    }
    foreach margin {0 5 10 15 20 25 30 35 40} {
        set left [llength [lmap headroom $over {if {$headroom < $margin} continue; set headroom}]]
        lappend lines [format "%-16s margin %2d%%: %d of %d pins over the limit once extracted were under the margin on the global route" \
            $check $margin $left [llength $over]]
    }
}

# Tree pins over 30 ps on the route, and their growth in ps
set growth {}
dict for {pin estimate} $routed_clock {
    if {$estimate < 30.0 || ![dict exists $extracted_clock $pin]} continue
    lappend growth [list [expr {[dict get $extracted_clock $pin] - $estimate}] $pin $estimate]
}
set growth [lsort -real -decreasing -index 0 $growth]
lappend lines [format "clock pins       %d over 30 ps on the global route, slew growth in ps: median %.1f, 90th %.1f, 95th %.1f, 99th %.1f, most %.1f" \
    [llength $growth] {*}[quantiles [lmap item $growth {lindex $item 0}]]]
foreach item [lrange $growth 0 9] {
    lappend lines [format "                 %+.1f ps at %s (%.1f ps on the route)" {*}$item]
}
set handle [open [file join $flow::reports route_estimate.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
