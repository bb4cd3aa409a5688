# Floorplan and scan targets of a placed block and of its flow settings

source [file join [file dirname [info script]] .. flow lib kit.tcl]

if {![info exists ::env(BLOCK)]} {
    puts "FAIL input: BLOCK names no block"
    exit 1
}
set block_name $::env(BLOCK)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [file join $kit::build $block_name 3_place.odb]}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : [file join $kit::root flow $block_name setup.tcl]}]
# A bad case names the items that it must fail, and only those are judged.
set expected [expr {[info exists ::env(EXPECT_FAIL)] ? $::env(EXPECT_FAIL) : {}}]

# Targets
# Utilization is the start of 54% and the window that placement may reach.
set targets {
    iocu_slice {
        utilization {0.54 0.50 0.62}
        spine_edge east
        chains {0 1 2 3 4}
        signal_layer M5
        supply_layers {M5}
        supply_pin_layers {M5}
    }
    iocu_top {
        chains {40 41 42 43 44 45 46 47}
        ring_chain 47
        signal_layer M7
        supply_layers {M8 M9}
        supply_pin_layers {M8 M9}
        channel_max 10.0
    }
}
set row_beside_macro 14.0
set chain_limit 1000
set chain_allowance 1.10
if {![dict exists $targets $block_name]} {
    puts "FAIL block: $block_name is neither iocu_slice nor iocu_top"
    exit 1
}
set target [dict get $targets $block_name]

# Results
set results {}
proc result {item ok detail} {
    global results
    lappend results [list $item $ok $detail]
}

proc report_and_exit {} {
    global results expected block_name
    set open {}
    set pending [file join $::kit::root signoff pending]
    if {[file exists $pending] && ![llength $expected]} {
        set handle [open $pending]
        foreach line [split [read $handle] \n] {
            set key [lindex [string trim $line] 0]
            if {[string match "floorplan/$block_name/*" $key]} {
                dict set open [string range $key [string length "floorplan/$block_name/"] end] 1
            }
        }
        close $handle
    }
    set passed 0
    set still_open 0
    set failed 0
    foreach row $results {
        lassign $row item ok detail
        if {[llength $expected]} {
            if {$item ni $expected} {
                puts "---- $item: $detail"
                continue
            }
            set ok [expr {!$ok}]
            set detail "expected to fail, $detail"
        } elseif {!$ok && [dict exists $open $item]} {
            puts "OPEN $item: $detail"
            incr still_open
            continue
        } elseif {$ok && [dict exists $open $item]} {
            set ok 0
            set detail "$detail, but signoff/pending still lists floorplan/$block_name/$item"
        }
        puts "[expr {$ok ? "pass" : "FAIL"}] $item: $detail"
        incr [expr {$ok ? "passed" : "failed"}]
    }
    foreach item $expected {
        if {$item ni [lmap row $results {lindex $row 0}]} {
            puts "FAIL $item: the bad case expects this item, which was not judged"
            incr failed
        }
    }
    puts "check_floorplan $block_name: $passed passed, $still_open open, $failed failed"
    exit [expr {$failed > 0}]
}

# Inputs
foreach {what path} [list database $database settings $settings_file] {
    if {![file readable $path]} {
        result input 0 "no $what at $path"
        report_and_exit
    }
}

# Settings are read in an interpreter of their own, so that their names can't clash with the check's.
set settings [interp create]
$settings eval [list source [file join $kit::root flow lib kit.tcl]]
if {[catch {$settings eval [list source $settings_file]} message]} {
    result input 0 "$settings_file: $message"
    report_and_exit
}
proc setting {name {default ""}} {
    global settings
    if {[$settings eval [list info exists $name]]} {
        return [$settings eval [list set $name]]
    }
    return $default
}

if {[file extension $database] eq ".def"} {
    read_lef [kit::technology_lef]
    foreach vt {LVT RVT SLVT} {
        read_lef [kit::cell_lef $vt]
    }
    foreach file [kit::macro_lef] {
        read_lef $file
    }
    set slice_lef [file join $kit::build iocu_slice views iocu_slice.lef]
    if {$block_name eq "iocu_top" && [file exists $slice_lef]} {
        read_lef $slice_lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {dbu} {
    global unit
    return [expr {$dbu / $unit}]
}

proc level {layer_name} {
    global tech
    set layer [$tech findLayer $layer_name]
    return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}

proc corners {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box_of {object} {
    return [corners [$object getBBox]]
}

# Edge of a box that a point lies nearest to, or "inside" if it is more than 1 um from every edge
proc nearest_edge {box x y} {
    global unit
    lassign $box x0 y0 x1 y1
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return [expr {$best_distance > $unit ? "inside" : $best}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set macros [lmap name [lsort -dictionary [lmap inst $macros {$inst getName}]] {$block findInst $name}]

# Settings against the targets
if {[dict exists $target utilization]} {
    set start [lindex [dict get $target utilization] 0]
    set given [setting core_utilization]
    result settings/utilization [expr {$given ne "" && abs($given - $start) < 0.005}] "core_utilization $given, start [format %.2f $start]"
}
if {$block_name eq "iocu_slice"} {
    set given [setting min_row_beside_macro 0]
    result settings/macro_rows [expr {$given >= $row_beside_macro}] "min_row_beside_macro $given um, at least $row_beside_macro"
}
set given [setting scan_chain_limit]
result settings/chain_limit [expr {$given ne "" && $given <= $chain_limit}] "scan_chain_limit $given, at most $chain_limit"
if {$block_name eq "iocu_slice"} {
    set given [setting scan_chains]
    result settings/chains [expr {$given == [llength [dict get $target chains]]}] "scan_chains $given, [llength [dict get $target chains]] planned"
} else {
    set given [concat [setting scan_core_chains] [setting scan_ring_chain]]
    result settings/chains [expr {[lsort -integer $given] eq [dict get $target chains]}] "top chains {$given}, planned {[dict get $target chains]}"
    set given [setting channel_max]
    result settings/channels [expr {$given ne "" && $given <= [dict get $target channel_max]}] "channel_max $given um, at most [dict get $target channel_max]"
}

# Signal layers
# set_routing_layers keeps its range in the database; the settings may name it as
# signal_layers. Each that is given must end at the target layer.
set top_signal [dict get $target signal_layer]
set named {}
set highest [$block getMaxRoutingLayer]
if {$highest > 0} {
    lappend named "database [[$tech findRoutingLayer $highest] getName]"
}
if {[setting signal_layers] ne ""} {
    lappend named "settings [lindex [setting signal_layers] end]"
}
set wrong {}
foreach pair $named {
    if {[level [lindex $pair 1]] != [level $top_signal]} {
        lappend wrong $pair
    }
}
if {![llength $named]} {
    result layers/signal 0 "neither the database (set_routing_layers) nor the settings (signal_layers) give the signal layers"
} else {
    result layers/signal [expr {![llength $wrong]}] "top signal layer: [join $named {, }]; target $top_signal"
}

# Supply layers
set supply_levels {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                dict set supply_levels [$layer getRoutingLevel] [$layer getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
set wanted [dict get $target supply_layers]
set top_supply [expr {[dict size $supply_levels] ? [dict get $supply_levels [tcl::mathfunc::max {*}[dict keys $supply_levels]]] : "none"}]
set missing {}
foreach layer $wanted {
    if {$layer ni [dict values $supply_levels]} {
        lappend missing $layer
    }
}
result layers/supply [expr {$top_supply eq [lindex $wanted end] && ![llength $missing]}] \
    "grid layers [join [lsort -dictionary [dict values $supply_levels]] { }], target up to [lindex $wanted end] with [join $wanted { and }]"
set pin_layers [lsort -dictionary [dict keys $supply_pins]]
set allowed [dict get $target supply_pin_layers]
set stray {}
foreach layer $pin_layers {
    if {$layer ni $allowed} {
        lappend stray $layer
    }
}
result layers/supply_pins [expr {[llength $pin_layers] && ![llength $stray]}] \
    "supply pins on [expr {[llength $pin_layers] ? [join $pin_layers { }] : {no layer}}], allowed [join $allowed { }]"

# Utilization
if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] start low high
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0} {
        result utilization 0 "the design has no core rows"
    } else {
        set share [expr {$area / $core_area}]
        result utilization [expr {$share >= $low && $share <= $high}] \
            [format "%.1f%% of %.0f um2, window %.0f%% to %.0f%%" [expr {100 * $share}] $core_area [expr {100 * $low}] [expr {100 * $high}]]
    }
}

# Macro keep-outs
# Rows run east to west, so a macro's east and west sides decide how short the rows
# beside it are. Each side is flush with the core edge or another macro (halos
# aside), or has at least 14 um of rows between the halos.
set halo [setting macro_halo [setting slice_halo 0.0]]
set tolerance 0.3
set short {}
lassign [corners $core] core_x0 core_y0 core_x1 core_y1
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach side {west east} {
        set gap [expr {$side eq "west" ? [um [expr {$x0 - $core_x0}]] : [um [expr {$core_x1 - $x1}]]}]
        set halos $halo
        foreach other $macros {
            if {$other eq $inst} continue
            lassign [box_of $other] ox0 oy0 ox1 oy1
            if {$oy0 >= $y1 || $oy1 <= $y0} continue
            set distance [expr {$side eq "west" ? [um [expr {$x0 - $ox1}]] : [um [expr {$ox0 - $x1}]]}]
            if {$distance >= -$tolerance && $distance < $gap} {
                set gap $distance
                set halos [expr {2 * $halo}]
            }
        }
        set rows [expr {$gap - $halos}]
        if {$gap > $halos + $tolerance && $rows < $row_beside_macro} {
            lappend short [format "%s %s %.2f um" [$inst getName] $side $rows]
        }
    }
}
result macros/keepout [expr {[llength $macros] && ![llength $short]}] \
    [expr {[llength $short] ? "rows under $row_beside_macro um beside: [join [lrange $short 0 5] {; }]" : "[llength $macros] macros, each side flush or with $row_beside_macro um of rows"}]

# Pin sides of a macro, from its placed signal pins
proc pin_side {inst} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        lassign [box_of $iterm] x0 y0 x1 y1
        set xs [expr {$xs + ($x0 + $x1) / 2.0}]
        set ys [expr {$ys + ($y0 + $y1) / 2.0}]
        incr count
    }
    if {!$count} {
        return none
    }
    return [nearest_edge [box_of $inst] [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Macro orientation
if {$block_name eq "iocu_slice"} {
    # Post RAMs face the spine. The filter ways stand in two columns whose pins face each other.
    set wrong {}
    set ways {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master in {fakeram7_64x256 fakeregfile_64x64} && [pin_side $inst] ne [dict get $target spine_edge]} {
            lappend wrong "[$inst getName] [$inst getOrient] has its pins [pin_side $inst]"
        }
        if {$master eq "fakeram7_256x34"} {
            lappend ways $inst
        }
    }
    set centres [lsort -real [lmap inst $ways {lindex [$inst getLocation] 0}]]
    set middle [expr {[llength $centres] ? ([lindex $centres 0] + [lindex $centres end]) / 2.0 : 0}]
    foreach inst $ways {
        set facing [expr {[lindex [$inst getLocation] 0] < $middle ? "east" : "west"}]
        if {[pin_side $inst] ne $facing} {
            lappend wrong "[$inst getName] [$inst getOrient] has its pins [pin_side $inst], not $facing"
        }
    }
    set counts [lmap master {fakeram7_256x34 fakeram7_64x256 fakeregfile_64x64} {llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]}]
    if {$counts ne {4 1 1}} {
        lappend wrong "macro counts $counts, planned 4 1 1"
    }
    result macros/orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "post RAMs face the spine, filter columns face each other"}]
} else {
    # Slice s stands in row s/2, even slices west in R0 and odd slices east in MY.
    set wrong {}
    set slices {}
    foreach inst $macros {
        if {[regexp {^u_slice([0-7])$} [$inst getName] -> number]} {
            dict set slices $number $inst
        }
    }
    set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set rows_y [lsort -unique -integer [lmap {number inst} $slices {lindex [box_of $inst] 1}]]
    foreach number {0 1 2 3 4 5 6 7} {
        if {![dict exists $slices $number]} {
            lappend wrong "u_slice$number is missing"
            continue
        }
        set inst [dict get $slices $number]
        lassign [box_of $inst] x0 y0 x1 y1
        set column [expr {($x0 + $x1) / 2.0 < $die_middle ? "west" : "east"}]
        set orient [expr {$number % 2 ? "MY" : "R0"}]
        if {$column ne [expr {$number % 2 ? "east" : "west"}] || [$inst getOrient] ne $orient} {
            lappend wrong "u_slice$number stands $column in [$inst getOrient]"
        }
        if {[lsearch $rows_y $y0] != $number / 2} {
            lappend wrong "u_slice$number is in row [lsearch $rows_y $y0], not [expr {$number / 2}]"
        }
    }
    result macros/orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "eight slices in four mirrored rows"}]

    # Channels between the slice rows of one column
    set wide {}
    foreach first {0 1 2 3 4 5} {
        set second [expr {$first + 2}]
        if {![dict exists $slices $first] || ![dict exists $slices $second]} continue
        set gap [um [expr {[lindex [box_of [dict get $slices $second]] 1] - [lindex [box_of [dict get $slices $first]] 3]}]]
        if {$gap > [dict get $target channel_max] + 0.001} {
            lappend wide [format "u_slice%d to u_slice%d %.2f um" $first $second $gap]
        }
    }
    result macros/channels [expr {[dict size $slices] == 8 && ![llength $wide]}] \
        [expr {[llength $wide] ? [join $wide {; }] : "every channel at most [dict get $target channel_max] um"}]
}

# Signal pins
set edges {}
set bad_edge {}
set bad_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend bad_edge "$name unplaced"
        continue
    }
    lassign [box_of $bterm] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set edge [nearest_edge [corners $die] $x $y]
    dict set edges $name [list $edge $y]
    if {$block_name eq "iocu_slice"} {
        set wanted [dict get $target spine_edge]
    } elseif {[regexp {^(axi_|cpu_)} $name]} {
        set wanted north
    } else {
        set wanted south
    }
    if {$edge ne $wanted} {
        lappend bad_edge "$name on $edge, not $wanted"
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $top_signal]} {
                lappend bad_layer "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
result pins/edge [expr {[dict size $edges] && ![llength $bad_edge]}] \
    [expr {[llength $bad_edge] ? "[llength $bad_edge] pins off their edge: [join [lrange $bad_edge 0 5] {; }]" : "[dict size $edges] signal pins on their edges"}]
result pins/layers [expr {![llength $bad_layer]}] \
    [expr {[llength $bad_layer] ? "[join [lrange $bad_layer 0 5] {; }]" : "no signal pin above $top_signal"}]

# Pin order along the slice's spine edge
if {$block_name eq "iocu_slice"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set reach [expr {0.02 * [$die dy]}]
    set out_of_order {}
    dict for {name place} $edges {
        set y [lindex $place 1]
        if {[string match ig_* $name] && $y >= $middle} {
            lappend out_of_order "$name in the north half"
        } elseif {[string match ob_* $name] && $y <= $middle} {
            lappend out_of_order "$name in the south half"
        } elseif {$name eq "clk_core" && abs($y - $middle) > $reach} {
            lappend out_of_order [format "clk_core %.2f um from the middle" [um [expr {abs($y - $middle)}]]]
        }
    }
    if {![dict exists $edges clk_core]} {
        lappend out_of_order "clk_core missing"
    }
    result pins/order [expr {![llength $out_of_order]}] \
        [expr {[llength $out_of_order] ? "[llength $out_of_order] pins out of order: [join [lrange $out_of_order 0 5] {; }]" : "ingress south, output bus north, clock in the middle"}]
}

# Scan chains
# A chain is followed from its scan_in port through buffers and inverters to the scan
# input of each flop, and from the flop's output to the next, until scan_out. At the
# top, a slice's chain passes the AND gate that holds its scan_out low outside shift.
set scan_mode_nets {}
set mode_port [$block findBTerm scan_mode]
if {$mode_port ne "NULL" && [$mode_port getNet] ne "NULL"} {
    set queue [list [$mode_port getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $scan_mode_nets $current]} continue
        dict set scan_mode_nets $current 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

proc passes_on {inst} {
    global scan_mode_nets
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|DLL)} $master]} {
        return 1
    }
    if {![regexp {^AND2} $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $scan_mode_nets [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

proc reached {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[passes_on $inst]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list macro $iterm]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

# The clock port that reaches a register through buffers, inverters and clock gates
set roots {}
proc clock_root {net} {
    global roots
    if {$net eq "NULL"} {
        return none
    }
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set root unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$root eq "unknown" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[passes_on $inst]} {
            set root [clock_root [[$inst getFirstInput] getNet]]
        } else {
            set root "logic at [$inst getName]"
        }
    }
    dict set roots $net $root
    return $root
}

set limit [expr {$chain_limit * $chain_allowance}]
set broken {}
set long {}
set mixed {}
set lengths {}
set on_chain {}
foreach chain [dict get $target chains] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set count 0
    set domains {}
    while 1 {
        set hits [reached $net]
        set flops [lsearch -all -inline -index 0 $hits flop]
        set ends [lmap hit [lsearch -all -inline -index 0 $hits port] {lindex $hit 1}]
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            if {[dict exists $on_chain $inst]} {
                lappend broken "chain $chain meets [$inst getName] a second time"
                break
            }
            dict set on_chain $inst $chain
            incr count
            dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend broken "chain $chain stops at [$inst getName]"
                break
            }
        } elseif {[llength $flops] == 0 && "scan_out\[$chain\]" in $ends} {
            break
        } else {
            set where [expr {$count ? "after $count flops" : "at scan_in\[$chain\]"}]
            lappend broken "chain $chain $where reaches [llength $flops] scan inputs and [expr {[llength $ends] ? [join $ends { }] : {no scan_out}}]"
            break
        }
    }
    lappend lengths $count
    if {$count > $limit} {
        lappend long "chain $chain $count"
    }
    set wanted [expr {[dict exists $target ring_chain] && $chain == [dict get $target ring_chain] ? "clk_ring" : "clk_core"}]
    if {[dict keys $domains] ne [list $wanted] && $count} {
        lappend mixed "chain $chain on [join [dict keys $domains] {, }], not $wanted alone"
    }
}
set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|ASYNC)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set unstitched [expr {$scan_flops - [dict size $on_chain]}]
if {$unstitched || [llength $plain_flops]} {
    lappend broken "$unstitched scan flops on no chain, [llength $plain_flops] flops without scan"
}
result scan/chains [expr {![llength $broken]}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 5] {; }] : "[llength $lengths] chains hold every one of $scan_flops scan flops"}]
result scan/length [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0 && ![llength $long]}] \
    [format "longest %s flops, aim %d (up to %d)" [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] $chain_limit [expr {int($limit)}]]
result scan/domains [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0 && ![llength $mixed]}] \
    [expr {[llength $mixed] ? [join $mixed {; }] : "each chain in one clock domain"}]

# Slice chains at the top pass straight through to the slices' own ports.
if {$block_name eq "iocu_top"} {
    set wrong {}
    for {set chain 0} {$chain < 40} {incr chain} {
        set slice "u_slice[expr {$chain / 5}]"
        set bit [expr {$chain % 5}]
        set port [$block findBTerm "scan_in\[$chain\]"]
        set hits [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [reached [$port getNet]]}]
        set into [lmap hit [lsearch -all -inline -index 0 $hits macro] {[lindex $hit 1] getName}]
        if {$into ne [list "$slice/scan_in\[$bit\]"]} {
            lappend wrong "scan_in\[$chain\] reaches {$into}"
        }
        set inst [$block findInst $slice]
        set from [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$bit\]"]}]
        set ends [expr {$from eq "NULL" || [$from getNet] eq "NULL" ? {} : [lsearch -all -inline -index 0 [reached [$from getNet]] port]}]
        if {[lmap end $ends {lindex $end 1}] ne [list "scan_out\[$chain\]"]} {
            lappend wrong "$slice scan_out\[$bit\] reaches {[lmap end $ends {lindex $end 1}]}"
        }
    }
    result scan/slices [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {; }] : "40 slice chains wired through"}]
}

report_and_exit
