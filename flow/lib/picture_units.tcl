# Instances, macro pins and signal nets of a stage, for the picture drawn by image_units.py

source [file join [file dirname [info script]] openroad.tcl]

set stage $::env(STAGE)
read_db [file join $flow::out $stage.odb]
set block [ord::get_db_block]

proc corners {object} {
    set box [$object getBBox]
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set handle [open [file join $flow::out ${stage}_units.txt] w]
set die [$block getDieArea]
puts $handle "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Macros with their origin and signal pins, and standard cells with the ids of their
# signal nets. A cell that drives a clock net, or hangs on one with its outputs open
# (a dummy load of the tree), is listed as clock, and clock nets are left out of the
# lists, so that image_units.py never follows a clock from one unit into another.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lassign [$inst getOrigin] x y
        puts $handle "macro [$inst getName] [$master getName] [$inst getOrient] $x $y [corners $inst]"
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            puts $handle "pin [$inst getName] [corners $iterm]"
        }
        continue
    }

    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        puts $handle "fill [corners $inst]"
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        puts $handle "tap [corners $inst]"
        continue
    }

    set nets {}
    set clock_out 0
    set clock_in 0
    set driving 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set signal [$net getSigType]
        if {$signal in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        if {$output} {
            set driving 1
        }
        if {$signal eq "CLOCK"} {
            if {$output} {
                set clock_out 1
            } else {
                set clock_in 1
            }
            continue
        }
        lappend nets [$net getId]
    }
    set kind [expr {$clock_out || ($clock_in && !$driving) ? "clock" : "logic"}]
    puts $handle "cell [$inst getName] $kind [corners $inst] $nets"
}
close $handle
