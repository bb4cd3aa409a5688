# iocu_slice clock groups, for the shared clock repairs

source [file join [file dirname [info script]] .. lib clock_repair.tcl]

# Groups of the whole tree, by the instance and pin where each is set. The ungated
# flops are set at the input of the buffer that drives the root of their own tree,
# or leaf by leaf, where routed wires and repeaters have made the leaves uneven.
proc slice_clock_groups {{leaves 1}} {
    set block [ord::get_db_block]
    set root [[[[$block findNet clk_core_regs] getFirstOutput] getInst] findITerm A]
    set groups {}
    dict for {pad pins} [clock_groups [[$block findBTerm clk_core] getNet] "" $leaves] {
        dict set groups [pin_name [expr {$pad eq "" ? $root : $pad}]] $pins
    }
    return $groups
}

# SRAM clock pins, by the buffer that drives each SRAM, through any repeater that
# the slew repair put below it
proc sram_clock_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_sram_* [$inst getName]]} continue
        set pins {}
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    lappend pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
                } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                }
            }
        }
        dict set groups [pin_name [$inst findITerm A]] $pins
    }
    return $groups
}

# SRAM latency
# An SRAM needs 50 ps of hold at every corner. Clocked with the registers that
# launch its inputs, the post data RAM took two hold buffers (304 ps at the slow
# corner) on its write data, which then missed setup by 8.4 ps. Each SRAM is
# therefore clocked a lead ahead of the earliest of its launching registers, by
# delay buffers in front of its own buffer, which the tree stage hangs one level
# above the register leaves. With a lead of 20 ps at the slow corner (about 12 ps
# at the fast one), a launch through one gate meets hold with at most one small
# delay cell, and the setup paths into the SRAMs give up no more than that.
proc sram_launch_registers {} {
    set launch {}
    foreach macro [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
        set inputs [get_pins -of_objects $macro -filter "direction == input"]
        set clocks {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            set name [get_full_name $start]
            if {[regsub {/[^/]+$} $name {/CLK} clock]} {
                lappend clocks $clock
            }
        }
        dict set launch [get_full_name $macro] [lsort -unique $clocks]
    }
    return $launch
}

# The launching registers are found before the session edits any net, since the
# fan-in search crashed (signal 11) after the slew repair's edits. An SRAM that is
# late with no delay buffer to take out is reported and left. Moving its buffer up a
# level is a net edit outside the resizer, after which the next estimate_parasitics
# stopped the tree stage (EST-0104).
proc balance_sram_clocks {launch lead step rounds refresh label} {
    global clock_vt
    set delay_cell [kit::cell BUFx2 $clock_vt]
    set groups [sram_clock_groups]
    set inserted [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkdelay*]]
    for {set round 0} {$round <= $rounds} {incr round} {
        set arrivals {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
            dict set arrivals [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
        }
        set added 0
        set late {}
        set removed {}
        set lines {}
        dict for {name pins} $groups {
            set starts {}
            foreach pin $pins {
                lappend starts {*}[dict get $launch [regsub {/[^/]+$} $pin {}]]
            }
            set registers [lmap pin [lsort -unique $starts] {if {![dict exists $arrivals $pin]} continue; dict get $arrivals $pin}]
            if {![llength $registers]} {
                error "$label: no launching register found for the SRAM behind [join $name /]"
            }
            set earliest [tcl::mathfunc::min {*}$registers]
            # The write clock of the two-port RAM has no clock-to-output arc in its
            # view, so the SRAM's latency is taken at the clock pins that have one.
            set measured [lmap pin $pins {if {![dict exists $arrivals $pin]} continue; dict get $arrivals $pin}]
            if {![llength $measured]} {
                error "$label: no clock latency found at [join $pins {, }]"
            }
            set latency [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
            set aim [expr {$earliest - $lead}]
            lappend lines [format "%s %.1f ps, aim %.1f ps" [lindex $name 0] $latency $aim]
            # The aim is the latest that the SRAM may be, so a step is added only where
            # it fits whole. Rounding to the nearest step added and took out one buffer
            # by turns on an SRAM 11 ps from its aim.
            set count [expr {$round < $rounds ? int(floor(($aim - $latency) / $step)) : 0}]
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
                set chain [delay_chain $pad]
                if {[llength $chain]} {
                    lappend removed {*}[lrange $chain 0 [expr {-$count - 1}]]
                } else {
                    lappend late [format "%s %.1f ps" [lindex $name 0] [expr {$latency - $aim}]]
                }
            }
        }
        if {[llength $removed]} {
            remove_buffers {*}$removed
        }
        puts "$label: SRAM round $round, [join $lines {; }], $added delay buffers added, [llength $removed] taken out"
        if {[llength $late]} {
            puts "$label: late with no delay buffer to take out: [join $late {, }]"
        }
        if {!$added && ![llength $removed]} break
        uplevel #0 $refresh
    }
}
