# Plain SDC of one level and mode for the hand-off, from the project's SDC on the signed-off layout

source [file join [file dirname [info script]] .. flow lib openroad.tcl]

set mode $::env(MODE)
set handoff [file join $::env(HANDOFF) $design]
set layout $::env(HANDOFF_LAYOUT)
set corners {slow typical fast}
set source_sdc [file join $kit::root constraints ${design}_$mode.sdc]
set target [file join $handoff ${design}_$mode.sdc]

# Inputs
set inputs [list $layout $source_sdc]
foreach corner $corners {
    lappend inputs [file join $handoff ${design}_$corner.spef]
    if {[info exists slice_liberty]} {
        lappend inputs [file join $::env(HANDOFF) $slice_design [dict get $slice_liberty $corner]]
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        flow::fail "missing input $file"
    }
}
flow::finish

# Libraries of the three corners
# The kit's clock gates put the condition "ENA + !ENA * SE" on their falling CLK arc,
# and OpenSTA applies it to the default arc too, so with SE held at 1 in shift mode no
# register behind a gate is clocked and the mean arrival would leave them out. The
# sequential files are read from copies without the condition, as for flat timing.
set mended [file join $kit::build sta liberty]
file mkdir $mended
proc mended_copy {file} {
    global mended
    set copy [file join $mended [file tail $file]]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $file]} {
        return $copy
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        flow::fail "no clock gate arc with the SE condition in $file"
        flow::finish
    }
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
}

source [file join $kit::platform liberty_suppressions.tcl]
define_corners {*}$corners
foreach corner $corners {
    foreach vt $vt_list {
        foreach file [kit::liberty $vt $corner] {
            if {$file eq [kit::sequential_liberty $vt $corner]} {
                set file [mended_copy $file]
            }
            read_liberty -corner $corner $file
        }
    }
    foreach file [kit::macro_liberty] {
        read_liberty -corner $corner $file
    }
    if {[info exists slice_liberty]} {
        read_liberty -corner $corner [file join $::env(HANDOFF) $slice_design [dict get $slice_liberty $corner]]
    }
}

# Layout and parasitics
# Sign-off writes its SPEF with | as the divider when flat names hold a slash, and
# OpenROAD finds the top's nets only with that divider set while it reads.
read_db $layout
foreach corner $corners {
    set spef [file join $handoff ${design}_$corner.spef]
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    sta::set_path_divider $divider
    utl::teeStringBegin
    read_spef -corner $corner $spef
    set log [utl::teeStringEnd]
    sta::set_path_divider /
    if {[regexp -line {^\[(WARNING|ERROR) .*} $log first]} {
        flow::fail "$spef does not fit $layout: $first"
    }
}
flow::finish

# Constraints as sign-off reads them
# The clock tree is built, and neither iocu_scan_free nor iocu_writing_views is set, so
# the mode pins keep their case analysis and the clock port its driving cell.
set ::clock_tree_built 1
flow::read_constraints $source_sdc
flow::finish
set written $target.[pid]
write_sdc -no_timestamp $written

# Reference pins
# Each register that at_mean_arrival chose is listed with the mean register arrival and
# its own arrival at each corner, which the header of the written file keeps. The means
# are taken first, since they bring the timing up to date after the last constraint.
set handle [open $written]
set body [split [read $handle] \n]
close $handle
file delete $written
set references {}
foreach line $body {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references [list $clock $pin] 1
    }
}
set notes {}
dict for {key unused} $references {
    lassign $key clock name
    set means [lmap corner $corners {mean_clock_arrival $clock $corner}]
    set pin [get_pins $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} {
        flow::fail "$clock does not reach $name upright"
        continue
    }
    set words {}
    set worst 0.0
    foreach corner $corners mean $means {
        set arrival [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        set worst [expr {max($worst, abs($arrival - $mean))}]
        lappend words [format "%s %.1f (mean %.1f)" $corner $arrival $mean]
    }
    lappend notes "#   $clock from $name: [join $words {, }], at most [format %.1f $worst] ps off"
}
set handle [open $source_sdc]
set source_text [read $handle]
close $handle
if {![dict size $references] && [regexp {at_mean_arrival} $source_text]} {
    flow::fail "$source_sdc calls at_mean_arrival, but the written constraints have no reference pin"
}
flow::finish

# Written file
# write_sdc repeats the SRAM derates once for each corner's copy of their Liberty, so
# a command already written is left out. A command may run over several lines.
set mode_name [dict get {func functional shift "scan shift"} $mode]
set handle [open $target.part w]
puts $handle "# $design, $mode_name mode (ps, fF)"
puts $handle "# Generated by scripts/handoff_sdc.tcl from constraints/${design}_$mode.sdc, do not edit."
puts $handle "# Read on the signed-off layout with the SPEF of this folder at the slow, typical and"
puts $handle "# fast corners together, with the clock tree built and the mode pins held."
if {[llength $notes]} {
    puts $handle "# Port budgets count from the clock pin of the register nearest the mean register"
    puts $handle "# arrival at every corner (ps):"
    puts $handle [join $notes \n]
}
puts $handle "set_units -time ps -capacitance fF"
if {[string match "# Created by write_sdc*" [lindex $body 1]]} {
    set body [lrange $body 3 end]
}
set seen {}
set command ""
foreach line $body {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    if {[string index $command 0] ne "#" && [string trim $command] ne ""} {
        if {[dict exists $seen $command]} {
            set command ""
            continue
        }
        dict set seen $command 1
    }
    puts $handle $command
    set command ""
}
close $handle
file rename -force $target.part $target
puts "wrote $target, [dict size $seen] commands, [dict size $references] reference pins"
puts [join $notes \n]
