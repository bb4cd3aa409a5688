# Routed layers, repeaters and ends of each long bus of the top

source [file join [file dirname [info script]] .. flow lib openroad.tcl]

set stage [expr {[info exists ::env(BUS_STAGE)] ? $::env(BUS_STAGE) : "6_final"}]
set database [expr {[info exists ::env(BUS_DATABASE)] ? $::env(BUS_DATABASE) : [file join $flow::out $stage.odb]}]
set reports [expr {[info exists ::env(BUS_REPORTS)] ? $::env(BUS_REPORTS) : [file join $kit::build bus $stage]}]
set failures {}

proc fail {message} {
    global failures
    puts "BUS-FAIL $message"
    lappend failures $message
}

proc stop_if_failed {} {
    global failures
    if {[llength $failures]} {
        puts "bus figures: FAIL, [llength $failures] check(s)"
        exit 1
    }
}

foreach file [list $database $slice_lef] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
stop_if_failed

read_lef [kit::technology_lef]
foreach vt $vt_list {
    read_lef [kit::cell_lef $vt]
}
foreach file [kit::macro_lef] {
    read_lef $file
}
read_lef $slice_lef
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    fail "$database holds [$block getName], not $design"
    stop_if_failed
}
file mkdir $reports

# Slice pins of each bus
set buses {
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
    scan             {scan_*}
}

proc bus_of {pin} {
    global buses
    foreach {bus patterns} $buses {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $bus
            }
        }
    }
    return ""
}

set slices {}
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne $slice_design} continue
    dict set slices [$inst getName] [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set bus [bus_of [[$iterm getMTerm] getName]]
        if {$bus eq "" || [$iterm getNet] eq "NULL"} continue
        dict lappend pins $bus $iterm
    }
}
if {[lsort [dict keys $slices]] ne [lsort $slice_instances]} {
    fail "the slice copies are [lsort [dict keys $slices]], not $slice_instances"
}
foreach {bus patterns} $buses {
    if {![dict exists $pins $bus]} {
        fail "$bus: no connected slice pin matches $patterns"
    }
}
stop_if_failed

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# Nets between a slice pin and the first top cell that is not a repeater
# An input is followed back to its driver, an output forward to every load, so
# branches of a shared net toward other logic are not counted.
proc walk {iterm} {
    global nets repeaters ends
    set queue [list [$iterm getNet]]
    set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set io [$other getIoType]
            if {[[$inst getMaster] isBlock]} {
                if {$other ne $iterm && $io eq ($forward ? "INPUT" : "OUTPUT")} {
                    dict set ends "[$inst getName]/[[$other getMTerm] getName]" "slice pin"
                }
                continue
            }
            if {$io ne ($forward ? "INPUT" : "OUTPUT")} continue
            if {[is_repeater $inst]} {
                dict set repeaters [$inst getName] $inst
                foreach next [signal_iterms $inst [expr {$forward ? "OUTPUT" : "INPUT"}]] {
                    lappend queue [$next getNet]
                }
            } else {
                dict set ends "[$inst getName]/[[$other getMTerm] getName]" [cell_class $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            dict set ends [$bterm getName] port
        }
    }
}

proc cell_class {inst} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        return "clock gate"
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        return register
    }
    return gate
}

proc unit_of {name} {
    return [expr {[regexp {^(u_[a-z]+)/} $name -> unit] ? $unit : "top"}]
}

# Wire segments of a routed net, each as {layer x0 y0 x1 y1}
proc segments {net} {
    global stage
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "[$net getName] has no routed wire in $stage"
        return {}
    }
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {![$shape isSegment]} continue
            lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

# Routed length of one net by layer, and the part over a slice
# A segment's box is longer than its centre line by the wire width, which is its
# short side.
proc layer_lengths {segments} {
    global slices
    set lengths {}
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0) - $width}]
        dict for {name box} $slices {
            set cx0 [expr {max($x0, [$box xMin])}]
            set cy0 [expr {max($y0, [$box yMin])}]
            set cx1 [expr {min($x1, [$box xMax])}]
            set cy1 [expr {min($y1, [$box yMax])}]
            if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
            set inside [expr {max($cx1 - $cx0, $cy1 - $cy0) - min($cx1 - $cx0, $cy1 - $cy0, $width)}]
            dict incr lengths "$layer over" [expr {max($inside, 0)}]
        }
    }
    return $lengths
}

# Depth of a wire inside a slice outline, from the nearest edge
proc depth_inside {segment} {
    global slices
    lassign $segment layer sx0 sy0 sx1 sy1
    set deepest 0
    dict for {name box} $slices {
        set x0 [expr {max($sx0, [$box xMin])}]
        set y0 [expr {max($sy0, [$box yMin])}]
        set x1 [expr {min($sx1, [$box xMax])}]
        set y1 [expr {min($sy1, [$box yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
            set depth [expr {min($x - [$box xMin], [$box xMax] - $x, $y - [$box yMin], [$box yMax] - $y)}]
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    return $deepest
}

proc location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Distance from a net's driver to its farthest load
proc stage_length {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [location $iterm]
        } elseif {[$iterm getIoType] eq "INPUT"} {
            lappend loads [location $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [list $x $y]
            } else {
                lappend loads [list $x $y]
            }
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return 0
    }
    lassign $driver x0 y0
    set longest 0
    foreach load $loads {
        lassign $load x y
        set longest [expr {max($longest, abs($x - $x0) + abs($y - $y0))}]
    }
    return $longest
}

proc um {dbu} {
    return [format %.0f [flow::microns $dbu]]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return 0
    }
    return [lindex $sorted [expr {$count / 2}]]
}

set layers {M2 M3 M4 M5 M6 M7}
set slice_layers {M1 M2 M3 M4 M5}
set pin_reach 0.5
set lines {}
set details {}
lappend lines [format "%-16s %5s %5s %5s %6s %6s  %-35s %s" bus pins nets reps stage max "routed um by layer [join $layers /]" "over slices um [join $layers /]"]
foreach {bus patterns} $buses {
    set nets {}
    set repeaters {}
    set ends {}
    foreach iterm [dict get $pins $bus] {
        walk $iterm
    }

    set lengths {}
    set stages {}
    set deepest {}
    set alone {}
    dict for {name net} $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend alone $name
            continue
        }
        set pieces [segments $net]
        dict for {layer length} [layer_lengths $pieces] {
            dict incr lengths $layer $length
        }
        foreach segment $pieces {
            set layer [lindex $segment 0]
            if {$layer ni $slice_layers} continue
            set depth [depth_inside $segment]
            if {![dict exists $deepest $layer] || $depth > [dict get $deepest $layer]} {
                dict set deepest $layer $depth
            }
        }
        lappend stages [flow::microns [stage_length $net]]
    }
    foreach layer [dict keys $lengths] {
        if {[lindex $layer 0] ni $layers && [lindex $layer 0] ne "M1"} {
            fail "$bus: wire on [lindex $layer 0], which the top does not route on"
        }
    }
    set routed [lmap layer $layers {um [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]}]
    set over [lmap layer $layers {um [expr {[dict exists $lengths "$layer over"] ? [dict get $lengths "$layer over"] : 0}]}]
    if {[dict exists $lengths M1]} {
        lappend routed "M1 [um [dict get $lengths M1]]"
    }
    lappend lines [format "%-16s %5d %5d %5d %6.1f %6.1f  %-35s %s" $bus [llength [dict get $pins $bus]] [dict size $nets] \
        [dict size $repeaters] [median $stages] [tcl::mathfunc::max 0 {*}$stages] [join $routed /] [join $over /]]

    # Cell types of the repeaters, ends by unit and class, and the deepest wire inside a slice
    set types {}
    dict for {name inst} $repeaters {
        dict incr types [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    }
    set types [lsort -stride 2 -index 1 -integer -decreasing $types]
    lappend details "$bus repeaters: [join [lmap {type count} $types {string cat $type " " $count}] {, }]"
    set classes {}
    dict for {name class} $ends {
        dict incr classes "[unit_of $name] $class"
    }
    lappend details "$bus ends: [join [lmap {class count} [lsort -stride 2 $classes] {string cat $class " " $count}] {, }]"
    lappend details "$bus pins with nothing else on their net: [llength $alone] [lrange $alone 0 7]"
    lappend details "$bus deepest wire on M1 to M5 inside a slice, um: [join [lmap {layer depth} [lsort -stride 2 $deepest] {format "%s %.2f" $layer [flow::microns $depth]}] {, }]"
    dict for {layer depth} $deepest {
        if {[flow::microns $depth] > $pin_reach} {
            fail [format "%s: a wire on %s reaches %.2f um into a slice, more than the %.1f um of a pin's access" $bus $layer [flow::microns $depth] $pin_reach]
        }
    }
}

# Feedthroughs
# A top net that leaves a slice and enters the same slice again, through repeaters or
# not, runs through it.
set through {}
dict for {name box} $slices {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set nets {}
        set repeaters {}
        set ends {}
        walk $iterm
        foreach end [dict keys $ends] {
            if {[string match $name/* $end] && [dict get $ends $end] eq "slice pin"} {
                lappend through "[$iterm getName] to $end"
            }
        }
    }
}

set handle [open [file join $reports layout.txt] w]
puts $handle "Buses of $design, $database"
puts $handle ""
puts $handle [join $lines \n]
puts $handle ""
puts $handle [join $details \n]
puts $handle ""
puts $handle "feedthroughs: [llength $through]"
foreach line $through {
    puts $handle "  $line"
}
close $handle
puts [join $lines \n]
puts "feedthroughs: [llength $through]"
stop_if_failed
puts "bus figures: PASS"
