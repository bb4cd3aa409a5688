# Clock slew and latency repairs on a measured tree, shared by the slice and the top

# Flop clock pins below a net, grouped by the pin where their latency is set: the
# clock gate's CLK for gated flops, and for flops that no gate separates from the
# net either the given pin or, with leaves set, the input of the buffer that drives
# them
proc clock_groups {net pad {leaves 0}} {
    set groups {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set groups [dict merge $groups [clock_groups [[$inst findITerm GCLK] getNet] $iterm]]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                set key $pad
                if {$leaves && $pad eq ""} {
                    set key [[[$net getFirstOutput] getInst] findITerm A]
                }
                dict lappend groups $key [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $groups
}

# Names of an odb pin that hold across sessions, and the pin again
proc pin_name {iterm} {
    return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc named_pin {name} {
    return [[[ord::get_db_block] findInst [lindex $name 0]] findITerm [lindex $name 1]]
}

# Clock arrival at every register at the slow corner, in ps. Sign-off takes the
# middle of the early and late arrival and leaves the SRAMs out, and so does this.
proc clock_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        dict set arrivals [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
    }
    return $arrivals
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Delay buffers in a chain right in front of a pin, nearest first
proc delay_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
        set inst [$driver getInst]
        if {![string match clkdelay* [$inst getName]]} break
        lappend chain [$inst getName]
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Median latency of each group and the mean of all registers
proc group_latencies {groups} {
    set arrivals [clock_arrivals]
    set latencies [dict map {pad pins} $groups {median [lmap pin $pins {dict get $arrivals $pin}]}]
    dict set latencies mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    return $latencies
}

# Move each group's median latency towards a target by adding delay buffers of
# about one step in front of its pin, or taking them out. The target is either
# fixed or the mean of all registers, taken again in each round, since the groups
# that can't come earlier hold it up. The refresh script updates the parasitics.
# Offsets, by pad and for the mean, are added to what the parasitics give, so that
# the latencies of the global route can be moved on estimated wires. The slew repair
# in between can set a group at a new pad, and such a group takes the mean's offset.
proc balance_clock_groups {groups target step rounds refresh label {offsets {}}} {
    global clock_vt
    set delay_cell [kit::cell BUFx2 $clock_vt]
    set inserted [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkdelay*]]
    set default_offset [expr {[dict exists $offsets mean] ? [dict get $offsets mean] : 0.0}]
    set unmeasured [llength [lmap key [dict keys $groups] {if {[dict exists $offsets $key]} continue; set key}]]
    if {[dict size $offsets] && $unmeasured} {
        puts "$label: $unmeasured groups without a measured offset take the mean's, [format %.1f $default_offset] ps"
    }
    for {set round 0} {$round <= $rounds} {incr round} {
        set latencies [group_latencies $groups]
        dict for {key latency} $latencies {
            set offset [expr {[dict exists $offsets $key] ? [dict get $offsets $key] : $default_offset}]
            dict set latencies $key [expr {$latency + $offset}]
        }
        set mean [dict get $latencies mean]
        set aim [expr {$target eq "mean" ? $mean : $target}]
        set added 0
        set removed {}
        set medians {}
        dict for {name pins} $groups {
            set latency [dict get $latencies $name]
            lappend medians $latency $name
            set count [expr {$round < $rounds ? int(round(($aim - $latency) / $step)) : 0}]
            set pad [named_pin $name]
            set inst [$pad getInst]
            lassign [$inst getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $delay_cell \
                    -load_pins [get_pins [$inst getName]/[[$pad getMTerm] getName]] \
                    -location [list [flow::microns $x] [flow::microns $y]] \
                    -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted
                incr inserted
                incr added
            }
            if {$count < 0} {
                lappend removed {*}[lrange [delay_chain $pad] 0 [expr {-$count - 1}]]
            }
        }
        if {[llength $removed]} {
            remove_buffers {*}$removed
        }
        set medians [lsort -real -stride 2 -index 0 $medians]
        puts [format "%s: round %d, aim %.1f ps, mean %.1f ps, groups from %.1f (%s) to %.1f ps (%s), %d delay buffers added, %d taken out" \
            $label $round $aim $mean {*}[lrange $medians 0 1] {*}[lrange $medians end-1 end] $added [llength $removed]]
        if {!$added && ![llength $removed]} break
        uplevel #0 $refresh
    }
}

# Spread of the registers on port paths about the mean of all registers, the
# figure that sign-off holds to 5% of the period
proc port_register_spread {label} {
    set arrivals [clock_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
    set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
    set ends [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
    set starts [get_fanin -to [get_ports $outputs] -startpoints_only -flat]
    set ports {}
    foreach pin [concat $ends $starts] {
        set name [get_full_name $pin]
        if {![regsub {/[^/]+$} $name {/CLK} name]} continue
        if {[dict exists $arrivals $name]} {
            dict set ports $name [expr {[dict get $arrivals $name] - $mean}]
        }
    }
    set early [tcl::mathfunc::min {*}[dict values $ports]]
    set late [tcl::mathfunc::max {*}[dict values $ports]]
    set over [llength [lmap offset [dict values $ports] {if {abs($offset) <= 35.0} continue; set offset}]]
    set ranked [lsort -real -stride 2 -index 1 $ports]
    set line [format "%s: mean register arrival %.1f ps, %d port registers from %+.1f (%s) to %+.1f ps (%s), %d beyond 35 ps" \
        $label $mean [dict size $ports] $early [lindex $ranked 0] $late [lindex $ranked end-1] $over]
    puts $line
    return $line
}

# Clock pins over a slew limit at the slow corner, by net, with the slew at the
# net's driver
proc far_clock_loads {limit {ports clk_core}} {
    set slow_corner [sta::find_scene slow]
    set loads {}
    set drivers {}
    foreach iterm [concat {*}[lmap port $ports {flow::clock_network $port}]] {
        if {[flow::pin_slew [clock_pin $iterm] $slow_corner] <= $limit} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend loads [$net getName] [pin_name $iterm]
        dict set drivers [$net getName] [flow::pin_slew [clock_pin $driver] $slow_corner]
    }
    return [dict map {name iterms} $loads {dict create driver [dict get $drivers $name] loads $iterms}]
}

# Clock slew on long wires
# The far loads of a net are grouped within 10 um of each other, and each group gets
# a buffer of its own halfway between the driver and the group, which cuts the wire
# delay of each half to a quarter. The buffer is the driver's own size, since a
# BUFx4 in front of the BUFx24 leaves of the gate tree gave them 80 ps. A driver
# whose own output is over 40 ps is sized up one step instead.
proc repair_clock_slew {far label} {
    global clock_vt
    set block [ord::get_db_block]
    set next_size {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
    set resized 0
    set split [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_repeat_*]]
    set added 0
    dict for {net_name measured} $far {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        set iterms [lmap name [dict get $measured loads] {named_pin $name}]
        set master [[$driver getInst] getMaster]
        if {[dict get $measured driver] > 40.0} {
            if {[regexp {^((?:BUF|ICG)\w+?)(_ASAP7.*)$} [$master getName] -> size suffix] && [dict exists $next_size $size]} {
                replace_cell [[$driver getInst] getName] [dict get $next_size $size]$suffix
                incr resized
            }
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set groups {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] first_x first_y members
                if {abs($x - $first_x) + abs($y - $first_y) <= [flow::dbu 10.0]} {
                    lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list $iterm]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $members]
            lassign [flow::off_blocks $driver_x $driver_y [expr {$sum_x / $count}] [expr {$sum_y / $count}] 0.5] buffer_x buffer_y
            if {![regexp {^BUF} [$master getName]]} {
                set master [odb::dbDatabase_findMaster [ord::get_db] [kit::cell BUFx12f $clock_vt]]
            }
            insert_buffer -buffer_cell [$master getName] \
                -load_pins [lmap iterm $members {clock_pin $iterm}] \
                -location [list [flow::microns $buffer_x] [flow::microns $buffer_y]] \
                -buffer_name clkbuf_repeat_$split -net_name clknet_repeat_$split
            incr split
            incr added
        }
    }
    puts "$label: clock slew too high on [dict size $far] nets, $added buffers added beside far loads, $resized drivers sized up"
}

# Buffers and inverters of the clock tree, which the timing repairs must leave alone:
# at global route, setup repair once swapped eleven of them, the root and the port
# buffer among them, to SLVT and moved whole branches 25 ps earlier. The clock gates
# are left out, because electrical repair stops with RSZ-3006 where the scan enable
# net meets a gate that must not be touched.
proc clock_cells {} {
    set names {}
    foreach iterm [flow::clock_network clk_core] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return [get_cells [dict keys $names]]
}

proc clock_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst clock pin slew at the slow corner and the count over a limit
proc worst_clock_slew {label limit {port clk_core}} {
    set slow_corner [sta::find_scene slow]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach iterm [flow::clock_network $port] {
        set pin [clock_pin $iterm]
        set slew [flow::pin_slew $pin $slow_corner]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set line [format "%s: worst clock slew %.1f ps at %s, %d pins over %.0f ps" $label $worst $worst_pin $over $limit]
    puts $line
    return $line
}

# Global route guides of every clock net below a port, by net name, with layer names
proc clock_net_guides {port} {
    set guides {}
    foreach iterm [flow::clock_network $port] {
        set net [$iterm getNet]
        if {[dict exists $guides [$net getName]]} continue
        dict set guides [$net getName] [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]
        }]
    }
    return $guides
}

# Routing level of the lowest layer that a pin has shapes on
proc pin_level {iterm} {
    set level 99
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set level [expr {min($level, [$layer getRoutingLevel])}]
            }
        }
    }
    return $level
}

# Guides of a routed stage put back on the clock nets that they still connect. A net
# takes its old guides only if every pin overlaps a guide on the pin's own layer, so
# a net whose cell moved to another gcell or that gained a pin elsewhere keeps the
# new route's guides. Returns the number of nets that took their old guides.
proc keep_clock_guides {guides} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set kept 0
    dict for {name boxes} $guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength $boxes]} continue
        set connected 1
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set level [pin_level $iterm]
            set covered 0
            foreach item $boxes {
                lassign $item layer via_layer x0 y0 x1 y1
                if {[[$tech findLayer $layer] getRoutingLevel] == $level
                    && [$pin xMin] < $x1 && [$pin xMax] > $x0 && [$pin yMin] < $y1 && [$pin yMax] > $y0} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set connected 0
                break
            }
        }
        if {!$connected} continue
        $net clearGuides
        foreach item $boxes {
            lassign $item layer via_layer x0 y0 x1 y1 congested term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
            $guide setIsConnectedToTerm $term
        }
        incr kept
    }
    return $kept
}
