# Earliest arrival at every slice input, flat, against each copy's mean register arrival

set fail_prefix ARRIVAL
set check_name "slice input arrival"
source [file join [file dirname [info script]] flat_design.tcl]
if {$level ne "flat" || $slice_model ne "netlist"} {
    fail "the input arrival needs FLAT_LEVEL=flat and FLAT_SLICE=netlist"
    stop_if_failed
}
set reports [setting FLAT_REPORTS [file join $flat ${stage}_${mode}_${corner}_inputs]]
file mkdir $reports
check_annotation $reports

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Mean register arrival of each copy
# SRAMs are left out, as the slice's own views leave out its macros.
set latencies [dict get [::clock_arrival::latencies] clk_core]
set sums {}
set counts {}
dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {![regexp {^(u_slice\d+)/} $name -> copy]} continue
    if {[string match fake* [[[$pin instance] liberty_cell] name]]} continue
    set time [lindex [dict values $corners] 0]
    dict incr counts $copy
    dict set sums $copy [expr {[dict exists $sums $copy] ? [dict get $sums $copy] + $time : $time}]
}
set means {}
foreach copy $slice_instances {
    if {![dict exists $counts $copy]} {
        fail "$copy has no clocked register"
        continue
    }
    dict set means $copy [ps [expr {[dict get $sums $copy] / [dict get $counts $copy]}]]
}
stop_if_failed

# Groups of slice inputs
set groups {
    ingress       {ig_valid ig_last ig_data* ig_strb* ig_addr* ig_attr*}
    send          {snd_valid}
    notices       {nt_valid nt_core* nt_evict nt_addr*}
    answers       {irt_accept* ack_valid*}
    bd_valid      {bd_valid}
    static        {cfg_broadcast slice_id*}
    reset         {rst_core_n}
    scan_mode     {scan_en scan_mode}
    scan_in       {scan_in*}
}

# The earliest arrival at a slice pin is read at the cells that it drives inside the
# copy, since OpenSTA keeps no arrival at a hierarchical pin.
proc earliest {hierarchical_pin copy} {
    set best ""
    set pins [$hierarchical_pin connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] || ![$pin is_load]} continue
        if {![string match $copy/* [get_full_name $pin]]} continue
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
        if {$path eq "NULL" || [$path tag] eq ""} continue
        set time [$path arrival]
        # A pin that no clocked path reaches reads the largest time.
        if {$time > 1e-6} continue
        if {$best eq "" || $time < [lindex $best 0]} {
            set best [list $time $path $pin]
        }
    }
    $pins finish
    return $best
}

# Launching register or port, its clock arrival (early and midway), the arrival at its
# output, and the load reached. The path lists its pins from the end back to the clock
# source.
set register_clocks {}
dict for {pin corners} $latencies {
    dict set register_clocks [get_full_name $pin] [ps [lindex [dict values $corners] 0]]
}

proc arrival_at {pin} {
    return [ps [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min] arrival]]
}

proc split_path {path} {
    global register_clocks
    set pins [lreverse [$path pins]]
    set index [lsearch -exact [lmap pin $pins {dict exists $register_clocks [get_full_name $pin]}] 1]
    if {$index < 0} {
        set start [lindex $pins 0]
        set launch [ps [[$path start_path] arrival]]
        return [list [get_full_name $start] $launch $launch $launch]
    }
    set clock_pin [lindex $pins $index]
    set name [get_full_name $clock_pin]
    return [list $name [arrival_at $clock_pin] [dict get $register_clocks $name] [arrival_at [lindex $pins $index+1]]]
}

proc measure {label} {
    global groups slice_instances means reports
    set lines {}
    lappend lines [format "%-10s %-8s %9s %9s %9s %9s %9s  %s" group copy pin_ps mean_ps launch_ps output_ps relative start]
    set summary {}
    foreach {group patterns} $groups {
        set worst ""
        foreach copy $slice_instances {
            set copy_worst ""
            foreach pattern $patterns {
                foreach hierarchical_pin [get_pins -quiet $copy/$pattern] {
                    set found [earliest $hierarchical_pin $copy]
                    if {$found eq ""} continue
                    lassign $found time path load
                    set relative [expr {[ps $time] - [dict get $means $copy]}]
                    if {$copy_worst eq "" || $relative < [lindex $copy_worst 0]} {
                        set copy_worst [list $relative [get_full_name $hierarchical_pin] [ps $time] {*}[split_path $path] [get_full_name $load]]
                    }
                }
            }
            if {$copy_worst eq ""} {
                lappend lines [format "%-10s %-8s unclocked or constant" $group $copy]
                continue
            }
            lassign $copy_worst relative pin time start launch midway output_time load
            lappend lines [format "%-10s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s (%s)" \
                $group $copy $time [dict get $means $copy] $launch $output_time $relative $start $pin $load]
            if {$worst eq "" || $relative < [lindex $worst 0]} {
                set worst [list $relative $copy {*}[lrange $copy_worst 1 end]]
            }
        }
        if {$worst ne ""} {
            lassign $worst relative copy pin time start launch midway output_time load
            set mean [dict get $means $copy]
            dict set summary $group [list $relative $pin $start [expr {$output_time - $launch}] [expr {$time - $output_time}] \
                [expr {$launch - $mean}] [expr {$midway - $mean}]]
        }
    }
    lappend lines "" [format "%-10s %9s %9s %9s %9s %9s  %s" group minimum clk_to_q wire skew midway "pin, launched at"]
    dict for {group figures} $summary {
        lassign $figures relative pin start clock_to_output wire skew midway
        lappend lines [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f  %s, %s" $group $relative $clock_to_output $wire $skew $midway $pin $start]
    }
    set text [join $lines \n]
    puts "\n== $label\n$text"
    set handle [open [file join $reports $label.txt] w]
    puts $handle $text
    close $handle
}

puts "mean register arrival: $means"
measure $mode

# With the mode pins free, the scan ports and the paths of shift mode show too.
if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    sta::worst_slack_cmd min
    measure ${mode}_scan_free
}
stop_if_failed
puts "slice input arrival: done, reports in $reports"
