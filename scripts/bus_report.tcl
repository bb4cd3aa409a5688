# Bus figures of one stage: layout, flat slack and the slice's views against flat

set build [lindex $argv 0]
set stage [lindex $argv 1]
set run [lindex $argv 2]
set bus_folder [expr {[info exists ::env(BUS_REPORTS)] ? $::env(BUS_REPORTS) : [file join $build bus $stage]}]
set flat_folder [expr {[info exists ::env(BUS_FLAT_REPORTS)] ? $::env(BUS_FLAT_REPORTS) : [file join $build flat]}]
set limit 10.0
set failures {}

proc fail {message} {
    global failures
    puts "BUS-FAIL $message"
    lappend failures $message
}

proc stop_if_failed {} {
    global failures
    if {[llength $failures]} {
        puts "bus report: FAIL, [llength $failures] check(s)"
        exit 1
    }
}

proc lines_of {file} {
    if {![file readable $file]} {
        fail "missing input $file"
        return {}
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return [split [string trimright $text \n] \n]
}

set buses {
    ingress          func  {ingress ig_*}
    output           func  {output ob_*}
    send             func  {send snd_valid}
    head-ready       func  {head-ready rdy_head}
    notices          func  {notices nt_*}
    notice-done      func  {notice done ntd_*}
    invalidates      func  {invalidates ir_*}
    accepts          func  {accepts irt_accept}
    acknowledgments  func  {acknowledgments ack_valid}
    post-credits     func  {post credits pc_credit}
    write-responses  func  {write responses bd_valid}
    scan             shift {scan scan_*}
}
set sessions {func_slow func_fast shift_slow shift_fast}
set number {-?[0-9]+(\.[0-9]+)?}

# Layout
set layout [lines_of [file join $bus_folder layout.txt]]
set layout_rows {}
set layout_header ""
set layout_details {}
foreach line $layout {
    if {[regexp {^bus } $line]} {
        set layout_header $line
    } elseif {[regexp {^([a-z-]+) +(\d+) +(\d+) +(\d+) +([0-9.]+) +([0-9.]+) +([0-9/]+)( M1 \d+)? +([0-9/]+)$} $line -> bus]} {
        dict set layout_rows $bus $line
    } elseif {[regexp {^([a-z-]+) (repeaters|ends|pins with nothing else on their net|deepest wire on M1 to M5 inside a slice, um): } $line]} {
        lappend layout_details $line
    } elseif {[regexp {^Buses of |^feedthroughs: \d+$|^  \S+ to \S+$|^$} $line]} {
        continue
    } else {
        fail "line of layout.txt not read: $line"
    }
}
foreach {bus mode label} $buses {
    if {![dict exists $layout_rows $bus]} {
        fail "layout.txt has no row for $bus"
    }
}
if {![regexp -line {^feedthroughs: (\d+)$} [join $layout \n] -> routed_through]} {
    fail "layout.txt gives no feedthrough count"
}

# Path records of each session
proc read_paths {file model} {
    global number
    set records {}
    set index 0
    foreach line [lines_of $file] {
        incr index
        if {$index == 1} {
            if {![string match "bus check model slack *" $line]} {
                fail "$file does not start with the record header"
            }
            continue
        }
        if {[catch {llength $line} count] || $count != 16} {
            fail "line $index of $file is not a path record: $line"
            continue
        }
        lassign $line bus side kind slack direction pin clock boundary slew cap arrival required margin crpr start end
        set values [list $slack $clock $boundary $slew $cap $arrival $required $margin $crpr]
        if {$kind ne $model || $side ni {setup hold} || $direction ni {in out}
                || [llength [lsearch -all -not -regexp $values "^$number\$"]]} {
            fail "line $index of $file is not a $model path record: $line"
            continue
        }
        dict set records "$bus $side" [dict create slack $slack direction $direction pin $pin clock $clock \
            boundary $boundary slew $slew cap $cap arrival $arrival required $required start $start end $end]
    }
    return $records
}

set paths {}
set logic_through {}
foreach session $sessions {
    foreach model {flat views} {
        dict set paths $session $model [read_paths [file join $bus_folder ${session}_$model paths.txt] $model]
    }
    set through_file [file join $bus_folder ${session}_flat feedthroughs.txt]
    set through_lines [lines_of $through_file]
    if {[llength $through_lines] && ![regexp {^(\d+) inputs of (\S+), (\d+) reach an endpoint outside it$} [lindex $through_lines 0] -> inputs copy reaching]} {
        fail "first line of $through_file not read"
    } elseif {[llength $through_lines]} {
        dict set logic_through $session [list $inputs $reaching]
    }
}

# Flat timing summaries, which the bus paths must match
proc read_summary {file} {
    global number
    set rows {}
    set section ""
    foreach line [lines_of $file] {
        if {[regexp {^Flat timing of |^  (setup|hold) WNS |^$} $line]} {
            continue
        } elseif {[regexp {^(paths|slice port bus) +setup +hold +worst setup path$} $line -> section]} {
            continue
        } elseif {[string length $line] >= 54 && [regexp "^ *($number)?\$" [string range $line 35 43]]
                && [regexp "^ *($number)\$" [string range $line 45 53]]} {
            if {$section eq "slice port bus"} {
                dict set rows [string trim [string range $line 0 34]] \
                    [list [string trim [string range $line 35 43]] [string trim [string range $line 45 53]]]
            }
        } else {
            fail "line of $file not read: $line"
        }
    }
    return $rows
}

foreach session $sessions {
    lassign [split $session _] mode corner
    set summary [read_summary [file join $flat_folder ${stage}_$session summary.txt]]
    foreach {bus bus_mode label} $buses {
        if {$bus_mode ne $mode} continue
        foreach side {setup hold} column {0 1} {
            set records [dict get $paths $session flat]
            if {![dict exists $records "$bus $side"]} {
                fail "$session: no flat $side path of $bus"
                continue
            }
            if {![dict exists $summary $label]} {
                fail "$session: the flat summary has no row '$label'"
                continue
            }
            set expected [lindex [dict get $summary $label] $column]
            set found [dict get $records "$bus $side" slack]
            if {$expected eq "" || abs($expected - $found) > 0.15} {
                fail "$session $bus $side: the bus path reads $found ps, the flat summary '$expected'"
            }
            if {![dict exists [dict get $paths $session views] "$bus $side"]} {
                fail "$session: no $side path of $bus through the views"
            }
        }
    }
}
stop_if_failed

# Report
set out {}
lappend out "Bus figures of $run, stage $stage"
lappend out "  layout $bus_folder/layout.txt, paths $bus_folder/SESSION_{flat,views}/paths.txt, flat $flat_folder/${stage}_SESSION/summary.txt"
lappend out "" "Layout (um, stage = driver to farthest load of a net)" $layout_header
foreach {bus mode label} $buses {
    lappend out [dict get $layout_rows $bus]
}
lappend out {*}$layout_details
lappend out "feedthroughs on the routed top: $routed_through"
dict for {session counts} $logic_through {
    lappend out "feedthroughs in the netlist, $session: [lindex $counts 1] of [lindex $counts 0] inputs of a copy reach an endpoint outside it"
}

lappend out "" "Flat worst slack (ps), functional buses in func mode and scan in shift mode"
lappend out [format "%-16s %9s %9s %9s %9s  %s" bus "setup SS" "hold SS" "setup FF" "hold FF" "worst setup path, slow corner"]
foreach {bus mode label} $buses {
    set row [list $bus]
    foreach corner {slow fast} {
        foreach side {setup hold} {
            lappend row [dict get $paths ${mode}_$corner flat "$bus $side" slack]
        }
    }
    set worst [dict get $paths ${mode}_slow flat "$bus setup"]
    lappend out [format "%-16s %9s %9s %9s %9s  %s -> %s" {*}$row [dict get $worst start] [dict get $worst end]]
}

# Slack through the views against flat
# The difference is split in three parts that add up to it: the clock at the slice's
# clock pin; the slice, which includes the net that crosses the pin, from its top
# driver on the way in and up to its first top load on the way out; and the top, which
# is the rest (the top's driver with the slice's load on it, or the top's path from
# that first load to the capture).
lappend out "" "Worst path of each bus through the slice's views against flat (ps)"
lappend out "  parts of the difference: clock at the slice's clock pin, the slice with the crossing net, the top"
lappend out "  slew at the first cell inside (in) or at the slice's driver (out), cap of the crossing net, flat/views"
lappend out [format "%-16s %-5s %-4s %8s %8s %7s  %7s %7s %7s  %11s %11s  %s" bus check corner flat views diff clock slice top "slew f/v" "cap f/v" pin]
set large 0
foreach {bus mode label} $buses {
    foreach corner {slow fast} {
        foreach side {setup hold} {
            set flat [dict get $paths ${mode}_$corner flat "$bus $side"]
            set views [dict get $paths ${mode}_$corner views "$bus $side"]
            set sign [expr {$side eq "setup" ? 1 : -1}]
            foreach model {flat views} {
                set record [set $model]
                set clock($model) [dict get $record clock]
                set boundary($model) [dict get $record boundary]
                set end($model) [dict get $record arrival]
                set required($model) [dict get $record required]
                set slack($model) [dict get $record slack]
            }
            set difference [expr {$slack(views) - $slack(flat)}]
            if {[dict get $flat direction] eq "in"} {
                set window(flat) [expr {$boundary(flat) + $sign * $slack(flat) - $clock(flat)}]
                set window(views) [expr {$boundary(views) + $sign * $slack(views) - $clock(views)}]
                set by_clock [expr {$sign * ($clock(views) - $clock(flat))}]
                set by_slice [expr {$sign * ($window(views) - $window(flat))}]
                set by_top [expr {-$sign * ($boundary(views) - $boundary(flat))}]
            } else {
                set by_clock [expr {-$sign * ($clock(views) - $clock(flat))}]
                set by_slice [expr {-$sign * (($boundary(views) - $clock(views)) - ($boundary(flat) - $clock(flat)))}]
                set by_top [expr {$sign * (($required(views) - $required(flat)) - (($end(views) - $boundary(views)) - ($end(flat) - $boundary(flat))))}]
            }
            if {abs($by_clock + $by_slice + $by_top - $difference) > 0.3} {
                fail [format "%s %s %s: the parts add up to %.1f ps, not %.1f ps" $bus $side $corner [expr {$by_clock + $by_slice + $by_top}] $difference]
            }
            if {[dict get $flat pin] ne [dict get $views pin]} {
                fail "$bus $side $corner: the views path crosses [dict get $views pin], flat [dict get $flat pin]"
            }
            set flag [expr {abs($difference) > $limit ? " *" : ""}]
            if {$flag ne ""} {
                incr large
            }
            lappend out [format "%-16s %-5s %-4s %8.1f %8.1f %7.1f  %7.1f %7.1f %7.1f  %5.1f/%5.1f %5.2f/%5.2f  %s%s" \
                $bus $side [string map {slow SS fast FF} $corner] $slack(flat) $slack(views) $difference \
                $by_clock $by_slice $by_top [dict get $flat slew] [dict get $views slew] \
                [dict get $flat cap] [dict get $views cap] [dict get $flat pin] $flag]
        }
    }
}
lappend out "  * differs by more than $limit ps: $large paths"

set handle [open [expr {[info exists ::env(BUS_FIGURES)] ? $::env(BUS_FIGURES) : [file join $bus_folder figures.txt]}] w]
puts $handle [join $out \n]
close $handle
puts [join $out \n]
stop_if_failed
puts "bus report: PASS"
