# Insertion delay, skew and the slew at every clock network pin, flat or of the slice alone

set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "3_place"}]
if {![regexp {^[4-6]_} $stage]} {
    puts "CLOCK-FAIL stage $stage has no clock tree, so its clocks are ideal"
    puts "clock figures: FAIL"
    exit 1
}

set fail_prefix CLOCK
set check_name "clock figures"
source [file join [file dirname [info script]] flat_design.tcl]
set reports [setting CLOCK_REPORTS [file join $kit::build sta clock ${level}_${stage}_${mode}_$corner]]
file mkdir $reports
check_annotation $reports
sta::worst_slack_cmd max

# Clock network pins
# Every pin that the timer puts on a clock network counts, from the clock port through
# buffers, clock gates and muxes to the clock pins of registers and SRAMs.
set network {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set pins [[$leaves next] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::is_clock $pin]} {
            lappend network $pin
        }
    }
    $pins finish
}
$leaves finish
foreach port [get_ports -quiet *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        lappend network $pin
    }
}
if {![llength $network]} {
    fail "no pin is on a clock network"
    stop_if_failed
}

# Slew against the SDC's limit
set slews {}
set over {}
set unlimited {}
foreach pin $network {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "slew of [get_full_name $pin] reads '$slew'"
        continue
    }
    set name [get_full_name $pin]
    set limits {}
    foreach clock [get_property $pin clocks] {
        set clock_name [get_full_name $clock]
        if {[dict exists $clock_slew_limits $clock_name]} {
            lappend limits [tcl::mathfunc::min {*}[dict get $clock_slew_limits $clock_name]] $clock_name
        } else {
            dict set unlimited $clock_name 1
        }
    }
    if {[llength $limits]} {
        lassign [lsort -real -stride 2 -index 0 $limits] limit clock_name
        if {$slew > $limit} {
            lappend over [list $slew $name $clock_name $limit]
        }
    }
    lappend slews [list $slew $name]
}
foreach clock_name [dict keys $unlimited] {
    fail "the SDC sets no set_max_transition -clock_path for $clock_name"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [lsort -real -decreasing -index 0 $over]
set handle [open [file join $reports slews.txt] w]
foreach item $slews {
    puts $handle [format "%7.1f  %s" {*}$item]
}
close $handle

# Insertion delay at the register clock pins
# Every register here takes the rising edge, so the rising arrivals give the latency.
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set part [expr {[regexp {^(u_slice\d+)/} $name] ? "slices" : "top"}]
    foreach clock [get_property $pin clocks] {
        set edge [$clock time rise]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "clock arrival at $name reads '$early' and '$late'"
            continue
        }
        set early [expr {$early - [sta::time_sta_ui $edge]}]
        set late [expr {$late - [sta::time_sta_ui $edge]}]
        set clock_name [get_full_name $clock]
        foreach group [list "$clock_name all" "$clock_name $part"] {
            dict lappend latencies $group [list $early $late $name]
        }
    }
}
if {![dict size $latencies]} {
    fail "no register clock pin has a clock arrival"
}
stop_if_failed

set lines {}
lappend lines "Clock figures of $design ($level), stage $stage, mode $mode, corner $corner"
lappend lines ""
lappend lines [format "%-22s %9s %10s %10s %12s  %s" "registers" "count" "min (ps)" "max (ps)" "spread (ps)" "latest"]
foreach group [lsort [dict keys $latencies]] {
    set items [dict get $latencies $group]
    if {$level ne "flat" && [lindex $group 1] ne "all"} continue
    set earliest [lindex [lsort -real -index 0 $items] 0]
    set latest [lindex [lsort -real -decreasing -index 1 $items] 0]
    lappend lines [format "%-22s %9d %10.1f %10.1f %12.1f  %s" $group [llength $items] \
        [lindex $earliest 0] [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 0]}] [lindex $latest 2]]
}
lappend lines ""
lappend lines [format "worst setup skew %.1f ps, worst hold skew %.1f ps (timed paths, with uncertainty and CRPR)" \
    [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]
lappend lines ""
set limit_text [expr {[dict size $clock_slew_limits] ? [join [lmap {clock limit} $clock_slew_limits {string cat "$clock $limit ps"}] ", "] : "none"}]
lappend lines [format "clock network pins %d, worst slew %.1f ps at %s" [llength $slews] {*}[lindex $slews 0]]
lappend lines "SDC limits: $limit_text, [llength $over] pins over"
foreach item [lrange $over 0 19] {
    lappend lines [format "  %7.1f ps  %s (%s, limit %s ps)" {*}$item]
}
set summary [join $lines \n]
puts $summary
set handle [open [file join $reports summary.txt] w]
puts $handle $summary
close $handle

# Verdict
if {[llength $over]} {
    fail "[llength $over] clock network pins are over the SDC's slew limit, worst [format %.1f [lindex $over 0 0]] ps at [lindex $over 0 1]"
}
stop_if_failed
puts "clock figures: PASS"
