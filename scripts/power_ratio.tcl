# Standard-cell power with the clock running and no traffic, against the sustained workload

if {![info exists ::env(FLAT_CORNER)]} {
    set ::env(FLAT_CORNER) typical
}
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "3_place"}]
set power [file join [file dirname [file normalize [info script]]] .. build sta power]
set windows [dict create \
    workload [expr {[info exists ::env(POWER_WORKLOAD)] ? $::env(POWER_WORKLOAD) : [file join $power $stage workload.txt]}] \
    idle [expr {[info exists ::env(POWER_IDLE)] ? $::env(POWER_IDLE) : [file join $power $stage idle.txt]}]]
dict for {window file} $windows {
    if {![file readable $file]} {
        puts "POWER-FAIL missing input $file"
        puts "power ratio: FAIL"
        exit 1
    }
}

set fail_prefix POWER
set check_name "power ratio"
source [file join [file dirname [info script]] flat_design.tcl]
set reports [setting POWER_REPORTS [file join $power ${stage}_$corner]]
file mkdir $reports
set idle_limit 0.15
if {$level ne "flat" || $mode ne "func"} {
    fail "power needs FLAT_LEVEL=flat and FLAT_MODE=func"
}
stop_if_failed
check_annotation $reports

# Pins to annotate
# Each leaf pin is named by the chain of instance names above it, as the simulation
# names it, since a top cell's own name holds the divider (u_axi/_10052_).
set pins {}
proc collect {parent chain} {
    global pins
    set children [$parent child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        set path [concat $chain [list [get_name $child]]]
        if {![$child is_leaf]} {
            collect $child $path
            continue
        }
        set iterator [$child pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin net] eq "NULL"} continue
            lappend pins [join [concat $path [list [[$pin liberty_port] name]]] " "] $pin
        }
        $iterator finish
    }
    $children finish
}
collect [sta::top_instance] {}
foreach port [get_ports *] {
    lappend pins [get_full_name $port] [sta::get_port_pin $port]
}
puts "[expr {[llength $pins] / 2}] pins to annotate"

# SRAMs
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
if {$level eq "flat" && [llength $srams] != 6 * [llength $slice_instances]} {
    fail "found [llength $srams] SRAM instances, not [expr {6 * [llength $slice_instances]}]"
}
stop_if_failed

# Power of each window
# Activity is set on every pin that the simulation traced, clock pins included, so a
# stopped clock counts as stopped. The few pins left, such as outputs that the tree's
# dummy loads drive, keep the activity that OpenSTA propagates.
set figures {}
dict for {window file} $windows {
    set handle [open $file]
    set header [gets $handle]
    if {![regexp {^duration (\d+) unit ([0-9.e+-]+)$} $header -> duration unit] || $duration <= 0} {
        fail "$file does not begin with its duration and unit: $header"
        close $handle
        continue
    }
    set seconds [expr {$duration * $unit}]
    set activity {}
    set number 1
    set readable 1
    while {[gets $handle line] >= 0} {
        incr number
        lassign $line toggles high
        if {[llength $line] < 3 || ![string is entier -strict $toggles] || ![string is entier -strict $high]} {
            fail "line $number of $file can't be read: $line"
            set readable 0
            break
        }
        dict set activity [join [lrange $line 2 end] " "] [list [expr {$toggles / $seconds}] [expr {double($high) / $duration}]]
    }
    close $handle
    if {!$readable} continue

    set annotated 0
    set missed {}
    foreach {name pin} $pins {
        if {[dict exists $activity $name]} {
            sta::set_power_pin_activity $pin {*}[dict get $activity $name]
            incr annotated
        } else {
            lappend missed $name
        }
    }
    set share [expr {100.0 * $annotated / ([llength $pins] / 2)}]
    set handle [open [file join $reports ${window}_unannotated.txt] w]
    puts $handle [join $missed \n]
    close $handle
    if {$share < 95.0} {
        fail [format "%s: only %.1f%% of the pins have activity from the simulation, for example %s" $window $share [lrange $missed 0 2]]
        continue
    }

    set scene [sta::cmd_scene]
    lassign [sta::design_power $scene] internal switching leakage total
    if {![string is double -strict $total] || $total <= 0} {
        fail "$window: design power reads '$total'"
        continue
    }
    set sram_total 0.0
    set sram_leakage 0.0
    foreach instance $srams {
        set sram_power [sta::instance_power $instance $scene]
        set sram_total [expr {$sram_total + [lindex $sram_power 3]}]
        set sram_leakage [expr {$sram_leakage + [lindex $sram_power 2]}]
    }
    set top_cells 0.0
    set children [[sta::top_instance] child_iterator]
    while {[$children has_next]} {
        set child [$children next]
        if {[$child is_leaf]} {
            set top_cells [expr {$top_cells + [lindex [sta::instance_power $child $scene] 3]}]
        }
    }
    $children finish
    dict set figures $window [dict create seconds $seconds share $share total $total srams $sram_total \
        cells [expr {$total - $sram_total}] leakage [expr {$leakage - $sram_leakage}] top $top_cells]
    sta::redirect_file_begin [file join $reports ${window}_power.txt]
    report_power -digits 4
    sta::redirect_file_end
}
stop_if_failed

# Verdict
set workload [dict get $figures workload cells]
set idle [dict get $figures idle cells]
set ratio [expr {$idle / $workload}]
set lines {}
lappend lines "Standard-cell power of $design, stage $stage, corner $corner, mode $mode"
lappend lines ""
lappend lines [format "%-10s %9s %7s %10s %10s %10s %10s %10s" window "length ns" "pins %" "total mW" "SRAMs mW" "cells mW" "top cells" "leakage"]
foreach window {workload idle} {
    set item [dict get $figures $window]
    lappend lines [format "%-10s %9.1f %7.1f %10.4f %10.4f %10.4f %10.4f %10.4f" $window [expr {[dict get $item seconds] * 1e9}] \
        [dict get $item share] [expr {[dict get $item total] * 1e3}] [expr {[dict get $item srams] * 1e3}] \
        [expr {[dict get $item cells] * 1e3}] [expr {[dict get $item top] * 1e3}] [expr {[dict get $item leakage] * 1e3}]]
}
lappend lines "Cells are the standard cells of both levels, top cells the top's own, and leakage that of the cells."
lappend lines ""
lappend lines [format "idle / workload %.1f%%, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $idle_limit}]]
lappend lines "Estimate: the SRAM views are typical only and their own power is left out, so the"
lappend lines "standard cells at their pins see the views' typical capacitances. Activity comes from"
lappend lines "a simulation without cell delays, so glitch power is left out."
set summary [join $lines \n]
puts $summary
set handle [open [file join $reports summary.txt] w]
puts $handle $summary
close $handle
if {$ratio > $idle_limit} {
    fail [format "idle standard-cell power is %.1f%% of the workload's, over %.0f%%" [expr {100 * $ratio}] [expr {100 * $idle_limit}]]
}
stop_if_failed
puts "power ratio: PASS"
