# Worst setup and hold path of each long bus, flat or through the slice's timing view

set fail_prefix BUS
set check_name "bus paths"
source [file join [file dirname [info script]] flat_design.tcl]
if {$level ne "flat"} {
    fail "bus paths need FLAT_LEVEL=flat"
    stop_if_failed
}
set model [expr {$slice_model eq "liberty" ? "views" : "flat"}]
set reports [setting BUS_REPORTS [file join $kit::build bus $stage ${mode}_${corner}_$model]]
file mkdir $reports
check_annotation $reports

# Buses of each mode
# The functional SDC holds the scan pins, so the scan bus is timed in shift mode.
set buses(func) {
    ingress          {ig_*}
    output           {ob_*}
    send             {snd_valid}
    head-ready       {rdy_head}
    notices          {nt_*}
    notice-done      {ntd_*}
    invalidates      {ir_*}
    accepts          {irt_accept*}
    acknowledgments  {ack_valid*}
    post-credits     {pc_credit}
    write-responses  {bd_valid}
}
set buses(shift) {
    scan             {scan_*}
}
if {![info exists buses($mode)]} {
    fail "no buses for mode $mode"
    stop_if_failed
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc slice_of {name} {
    global slice_instances
    if {[regexp {^(u_slice\d+)/} $name -> copy] && $copy in $slice_instances} {
        return $copy
    }
    return ""
}

# Report of one path as JSON
# report_checks writes one key or bracket a line. Any other line fails the session, so
# that a format change can't drop a figure unnoticed.
# A new search frees the path ends of the last one, so the timer's own path is found
# after the report, and used before the next search.
proc path_report {args} {
    sta::redirect_string_begin
    set status [catch {report_checks {*}$args -format json -fields {slew cap}} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "report_checks $args: $message"
        return {}
    }
    set stack {}
    set current {}
    set number 0
    foreach line [split [string map {"\{\"checks\": \[" "\{\n\"checks\": \["} $text] \n] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^"(\w+)": (\[|\{)$} $line -> key]} {
            lappend stack [list $key $current]
            set current {}
        } elseif {$line eq "\{"} {
            lappend stack [list "" $current]
            set current {}
        } elseif {[regexp {^(\}|\]),?$} $line]} {
            if {![llength $stack]} {
                fail "unbalanced line $number of the JSON report: $line"
                return {}
            }
            lassign [lindex $stack end] key parent
            set stack [lrange $stack 0 end-1]
            if {$key eq ""} {
                lappend parent $current
            } else {
                dict set parent $key $current
            }
            set current $parent
        } elseif {[regexp {^"((?:[^"\\]|\\.)*)",?$} $line -> value]} {
            lappend current [string map {\\\\ \\ \\\" \"} $value]
        } elseif {[regexp {^"(\w+)": \[\],?$} $line -> key]} {
            dict set current $key {}
        } elseif {[regexp {^"(\w+)": "((?:[^"\\]|\\.)*)",?$} $line -> key value]} {
            dict set current $key [string map {\\\\ \\ \\\" \"} $value]
        } elseif {[regexp {^"(\w+)": (-?[0-9.]+(?:e[-+]?[0-9]+)?),?$} $line -> key value]} {
            dict set current $key $value
        } else {
            fail "line $number of the JSON report is not read: $line"
            return {}
        }
    }
    if {[llength $stack] || [llength $current] != 1 || ![dict exists [lindex $current 0] checks]} {
        fail "the JSON report of report_checks $args is incomplete"
        return {}
    }
    set checks [dict get [lindex $current 0] checks]
    if {[llength $checks] != 1} {
        fail "report_checks $args gave [llength $checks] paths, not one"
        return {}
    }
    set check [lindex $checks 0]
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} {
        fail "find_timing_paths $args gave [llength $ends] paths, not one"
        return {}
    }
    set end [lindex $ends 0]
    if {[get_full_name [get_property $end endpoint]] ne [dict get $check endpoint]} {
        fail "report_checks and find_timing_paths $args end at different pins"
        return {}
    }
    dict set check end $end
    return $check
}

proc points {check key} {
    return [expr {[dict exists $check $key] ? [dict get $check $key] : {}}]
}

proc field {point key} {
    if {![dict exists $point $key]} {
        fail "path point [dict get $point pin] has no $key"
        return 0
    }
    return [dict get $point $key]
}

# Clock at the slice: the view's clock pin, or flat the first clock cell inside the copy
# The JSON report rounds to four digits, so arrivals are read from the timer.
proc clock_at {clock_path copy early_late} {
    foreach point $clock_path {
        set name [dict get $point pin]
        if {[slice_of $name] eq $copy} {
            return [format %.1f [get_property [get_pins $name] arrival_${early_late}_rise]]
        }
    }
    fail "the clock path reaches no pin of $copy"
    return 0
}

# Figures of one path, from the launch through the slice pin to the capture
proc record {bus side check crossing} {
    global model
    set end [dict get $check end]
    set slack [format %.1f [get_property $end slack]]
    set timing [list [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end margin]]]
    set arrivals {}
    foreach reference [get_property $end points] {
        dict set arrivals [get_full_name [get_property $reference pin]] [format %.1f [get_property $reference arrival]]
    }

    set copy [slice_of $crossing]
    set into [expr {[slice_of [dict get $check endpoint]] eq $copy}]
    set data [points $check source_path]
    set inside {}
    set index 0
    foreach point $data {
        if {[slice_of [dict get $point pin]] eq $copy} {
            lappend inside $index
        }
        incr index
    }
    if {![llength $inside]} {
        fail "$bus $side: no point of the path is in $copy"
        return {}
    }

    # The net that crosses the boundary counts to the slice on both sides of the pin,
    # so the slice's part runs from the top's driver of that net on the way in, and up
    # to the top's first load on it on the way out. Its slew is taken where the slice
    # meets it: at the first cell inside (or the view's pin) on the way in, at the
    # slice's driver on the way out.
    set late [expr {$side eq "setup" ? "max" : "min"}]
    set early [expr {$side eq "setup" ? "min" : "max"}]
    if {$into} {
        set load [lindex $inside 0]
        set driver [expr {$load - 1}]
        set at $driver
        set clock [clock_at [points $check target_clock_path] $copy $early]
    } else {
        set driver [lindex $inside end]
        set load $driver
        set at [expr {$driver + 1}]
        set clock [clock_at [points $check source_clock_path] $copy $late]
    }
    set name [expr {$at >= 0 && $at < [llength $data] ? [dict get [lindex $data $at] pin] : ""}]
    if {![dict exists $arrivals $name]} {
        fail "$bus $side: the net at $crossing has no driver or load on the timer's path"
        return {}
    }
    set driver [lindex $data $driver]
    return [list $bus $side $model $slack [expr {$into ? "in" : "out"}] $crossing $clock [dict get $arrivals $name] \
        [ps [field [lindex $data $load] slew]] [format %.2f [expr {[field $driver capacitance] * 1e15}]] \
        {*}$timing [ps [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0}]] \
        [dict get $check startpoint] [dict get $check endpoint]]
}

# Each path in full, clock trees expanded, for the reasons behind its figures
set full {}
proc full_report {title args} {
    global full
    sta::redirect_string_begin
    report_checks {*}$args -format full_clock_expanded -fields {slew cap input_pin} -digits 1
    lappend full "$title\n[sta::redirect_string_end]"
}

proc to_option {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return [list -to $port]
    }
    return [list -to [get_pins $name]]
}

proc from_option {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return [list -from $port]
    }
    set pin [get_pins $name]
    return [list -from [get_cells -of_objects $pin]]
}

set records {}
if {$model eq "flat"} {
    foreach {bus patterns} $buses($mode) {
        set pins [get_pins -quiet [concat {*}[lmap pattern $patterns {lmap copy $slice_instances {string cat $copy / $pattern}}]]]
        if {![llength $pins]} {
            fail "$bus: no slice pins match $patterns"
            continue
        }
        foreach {side delay} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                fail "$bus $side: no constrained path through the bus"
                continue
            }
            set end [lindex $ends 0]
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            set found [get_property $end slack]
            set check [path_report -path_delay $delay {*}[from_option $start] -through $pins {*}[to_option $finish]]
            if {$check eq ""} continue

            # The report names the hierarchical pins that each point's net passes.
            set names [lmap pin $pins {get_full_name $pin}]
            set crossing ""
            foreach point [points $check source_path] {
                foreach name [points $point hier_pins] {
                    if {$crossing eq "" && $name in $names} {
                        set crossing $name
                    }
                }
            }
            if {$crossing eq ""} {
                fail "$bus $side: the report of the worst path names no pin of the bus"
                continue
            }
            set again [get_property [dict get $check end] slack]
            if {abs($again - $found) > 0.05} {
                fail [format "%s %s: the path through %s reads %.1f ps, the worst of the bus %.1f ps" $bus $side $crossing $again $found]
                continue
            }
            lappend records [record $bus $side $check $crossing]
            full_report "$bus $side" -path_delay $delay {*}[from_option $start] -through [get_pins $crossing] {*}[to_option $finish]
        }
    }

    # Feedthroughs
    # Every input of a copy must end at registers of that copy. One copy stands for all,
    # since they share the netlist.
    set copy [lindex $slice_instances 0]
    set passing {}
    set inputs [get_pins -filter "direction == input" $copy/*]
    foreach pin $inputs {
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
            if {[slice_of [get_full_name $endpoint]] ne $copy} {
                lappend passing "[get_full_name $pin] to [get_full_name $endpoint]"
                break
            }
        }
    }
    set handle [open [file join $reports feedthroughs.txt] w]
    puts $handle "[llength $inputs] inputs of $copy, [llength $passing] reach an endpoint outside it"
    foreach line $passing {
        puts $handle $line
    }
    close $handle
} else {
    # Each path of the flat session again, with the slice as its timing view
    set flat_file [setting BUS_FLAT_PATHS [file join $kit::build bus $stage ${mode}_${corner}_flat paths.txt]]
    if {![file readable $flat_file]} {
        fail "missing input $flat_file"
        stop_if_failed
    }
    set handle [open $flat_file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set number 0
    foreach line $lines {
        incr number
        if {$number == 1} continue
        if {[llength $line] != 16 || [lindex $line 2] ne "flat"} {
            fail "line $number of $flat_file is not a flat path record"
            continue
        }
        lassign $line bus side - - direction crossing
        set start [lindex $line 14]
        set finish [lindex $line 15]
        set delay [dict get {setup max hold min} $side]
        if {$direction eq "in"} {
            set options [list {*}[from_option $start] -to [get_pins $crossing]]
        } else {
            set options [list -through [get_pins $crossing] {*}[to_option $finish]]
        }
        set check [path_report -path_delay $delay {*}$options]
        if {$check ne ""} {
            lappend records [record $bus $side $check $crossing]
            full_report "$bus $side" -path_delay $delay {*}$options
        }
    }
}

# Records
set header {bus check model slack direction pin clock_ps boundary_ps slew_ps cap_ff arrival_ps required_ps margin_ps crpr_ps startpoint endpoint}
set handle [open [file join $reports paths.txt] w]
puts $handle $header
foreach line $records {
    puts $handle $line
}
close $handle
set handle [open [file join $reports paths_full.txt] w]
puts $handle [join $full \n]
close $handle
foreach line $records {
    puts [format "%-16s %-5s %8s  %s" [lindex $line 0] [lindex $line 1] [lindex $line 3] [lindex $line 5]]
}
puts "[llength $records] paths, reports in $reports"
stop_if_failed
puts "bus paths: PASS"
