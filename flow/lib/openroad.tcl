# Shared set-up and checks for the OpenROAD stages

source [file join [file dirname [info script]] kit.tcl]

namespace eval flow {
    variable block $::env(BLOCK)
    variable out [file join $kit::build $block]
    variable reports [file join $out reports]
    variable threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
    variable failures {}
}

# Block settings, at global scope so that the block's own scripts see them
source [file join $kit::root flow $flow::block setup.tcl]
file mkdir $flow::reports
set_thread_count $flow::threads

# Libraries for the corners named, the slow one first
proc flow::read_libraries {corners} {
    global vt_list
    source [file join $kit::platform liberty_suppressions.tcl]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vt_list {
            foreach file [kit::liberty $vt $corner] {
                read_liberty {*}$corner_args $file
            }
        }
        foreach file [kit::macro_liberty] {
            read_liberty {*}$corner_args $file
        }
    }
}

proc flow::read_physical {} {
    global vt_list
    read_lef [kit::technology_lef]
    foreach vt $vt_list {
        read_lef [kit::cell_lef $vt]
    }
    foreach file [kit::macro_lef] {
        read_lef $file
    }
}

proc flow::set_rc {} {
    source [file join $kit::platform setRC.tcl]
}

proc flow::dont_use {} {
    set_dont_use $kit::dont_use
}

proc flow::load {stage corners} {
    variable out
    read_libraries $corners
    read_db [file join $out $stage.odb]
    set_rc
    dont_use
}

proc flow::save {stage} {
    variable out
    variable saved
    set saved [file join $out $stage.odb]
    write_db $saved
}

# Read the mode's SDC and fail on any object that it names and that does not exist.
proc flow::read_constraints {file} {
    utl::teeStringBegin
    set status [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$status} {
        fail "SDC $file: $message"
    }
    set unmatched {}
    foreach line [split $log \n] {
        if {[regexp {not found|matched no|no .* matched} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched]} {
        fail "SDC $file names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc flow::fail {message} {
    variable failures
    puts "FLOW-FAIL $message"
    lappend failures $message
}

# Stop the stage once its database and reports are written
proc flow::finish {} {
    variable failures
    variable saved
    if {[llength $failures]} {
        puts "[llength $failures] check(s) failed"
        if {[info exists saved]} {
            file copy -force $saved [file rootname $saved]-failed.odb
        }
        exit 1
    }
}

proc flow::report {name script} {
    variable reports
    utl::redirectFileBegin [file join $reports $name]
    set status [catch {uplevel 1 $script} message]
    utl::redirectFileEnd
    if {$status} {
        error $message
    }
}

# Every endpoint constrained and nothing unclocked
proc flow::check_constraints {stage} {
    variable reports
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set handle [open [file join $reports ${stage}_check_setup.txt] w]
    puts $handle $log
    close $handle
    if {[string trim $log] ne ""} {
        fail "check_setup reports problems, see reports/${stage}_check_setup.txt"
    }
}

# Every instance on both supplies, and each supply net a connected grid. Before
# placement only the fixed instances are held to the grid.
proc flow::check_supplies {{placed 1}} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] supply pins are unconnected, for example [lrange $loose 0 4]"
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "supply net $name is missing"
            continue
        }
        if {[llength [$net getBTerms]] == 0} {
            fail "supply net $name has no block pin"
        }
        set options [expr {$placed ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $name {*}$options} message]} {
            fail "supply net $name fails check_power_grid: $message"
        }
    }
}

# Macros inside the core, on the manufacturing grid and overlapping nothing
proc flow::check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
}

proc flow::microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell count, Vt share, outline and slack of a stage, for the run table
proc flow::summary {stage} {
    global slvt_limit
    variable reports
    set block [ord::get_db_block]
    set cells 0
    set logic 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *[kit::suffix SLVT] $name]} {
            incr slvt
        }
        if {![regexp {^(BUF|TIEHI|TIELO)} $name]} {
            incr logic
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set slvt_share [expr {double($slvt) / $cells}]
    set lines {}
    lappend lines [format "outline          %.3f x %.3f um (core %.3f x %.3f um)" \
        [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
    lappend lines [format "cells            %d (logic cells %d without buffers and ties)" $cells $logic]
    lappend lines [format "cell area        %.0f um2, macros %.0f um2" $cell_area $macro_area]
    lappend lines [format "utilization      %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    lappend lines [format "SLVT share       %.1f%% (%d cells)" [expr {100 * $slvt_share}] $slvt]
    lappend lines [format "setup WNS        %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    lappend lines [format "setup TNS        %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set handle [open [file join $reports ${stage}_summary.txt] w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    if {$slvt_share > $slvt_limit} {
        fail [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    }
}

proc flow::slack {step} {
    puts [format "slack after %s: WNS %.1f ps, TNS %.1f ps" $step \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
