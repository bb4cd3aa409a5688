# iocu_slice clock tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set clock_vt [lindex $vt_list 0]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, close to M1. The tree is routed on
# M4 and M5 at about 20 ohm/um, so the builder is given those layers' figures.
set_wire_rc -clock -layers {M4 M5}

# SRAM clock pins
# The tree builder would put the six SRAMs on a macro tree of their own and clock them
# well ahead of the flops. Their pins come off the net here and are hung on the
# register tree once it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# Tree
clock_tree_synthesis \
    -root_buf [kit::cell BUFx12f $clock_vt] \
    -buf_list [lmap size {BUFx4 BUFx8 BUFx12f} {kit::cell $size $clock_vt}] \
    -sink_clustering_enable \
    -repair_clock_nets

# Latency balance
# The builder clocks the 98 clock gates on a tree of their own and pads the register
# tree and some gate branches with delay buffers from its own estimate, which left the
# gated groups 60 ps apart at the slow corner. Its delay buffers are taken out, and each
# group (the flops under one clock gate, and the ungated flops) is padded by measured
# steps until its median latency is within half a step of the latest group as first
# measured. That target stays fixed, since the padding loads the tree above it.
set padding [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]
if {[llength $padding]} {
    remove_buffers {*}$padding
}

# Port buffer
# The clock pin sits on the east edge, about 55 um from the tree roots. A buffer beside
# the pin keeps the port net short, so the slew that the pin driver sets stays low.
set port_box [[$block findBTerm clk_core] getBBox]
insert_buffer -buffer_cell [kit::cell BUFx12f $clock_vt] -net clk_core \
    -location [list [expr {[flow::microns [$port_box xMin]] - 3.0}] [flow::microns [$port_box yMin]]] \
    -buffer_name clkbuf_port -net_name clk_core_port
set_propagated_clock [all_clocks]

# Clock slew
# Without the padding, the upper buffers of the gate tree drive their leaves over longer
# wires, and some leaves see more than 60 ps at the slow corner. Each buffer whose loads
# see more than 45 ps is sized up one step, because the routed tree reads up to 15 ps
# more than this estimate even with its wide wires.
set slew_target 45.0
set next_size {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24}
set slow_corner [sta::find_scene slow]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set drivers {}
    foreach iterm [flow::clock_network clk_core] {
        if {[flow::pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $slow_corner] <= $slew_target} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
        }
    }
    set resized 0
    dict for {name master} $drivers {
        if {![regexp {^(BUF\w+?)(_ASAP7.*)$} $master -> size suffix] || ![dict exists $next_size $size]} continue
        replace_cell $name [dict get $next_size $size]$suffix
        incr resized
    }
    puts "clock: slew round $round, $resized buffers sized up"
    if {!$resized} break
}

# Clock pins of the flops below a net, and the gates that a walk from it meets
proc clock_groups {net gate} {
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
                dict lappend groups $gate [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $groups
}

# Median late arrival of a group at the slow corner
proc group_latency {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Groups by the pin where they are padded, the ungated flops at the input of the
# buffer that the port net feeds
set groups {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict for {gate pins} [clock_groups [[[$iterm getInst] findITerm Y] getNet] ""] {
        dict set groups [expr {$gate eq "" ? $iterm : $gate}] $pins
    }
}
set delay_cell [kit::cell BUFx2 $clock_vt]
set step 20.0
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[dict values [dict map {gate pins} $groups {group_latency $pins}]]]
set inserted 0
for {set round 0} {$round < 4} {incr round} {
    set latencies [dict map {gate pins} $groups {group_latency $pins}]
    set padded 0
    dict for {gate latency} $latencies {
        set count [expr {int(($target - $latency) / $step + 0.5)}]
        set inst [$gate getInst]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_cell \
                -load_pins [get_pins [$inst getName]/[[$gate getMTerm] getName]] \
                -location [list [flow::microns $x] [flow::microns $y]] \
                -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted
            incr inserted
            incr padded
        }
    }
    set values [dict values $latencies]
    puts [format "clock: round %d, target %.1f ps, groups from %.1f to %.1f ps, %d delay buffers added" \
        $round $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $padded]
    if {!$padded} break
    estimate_parasitics -placement
}

# Leaf buffers of the ungated tree
# Clock gates end the walk, since an SRAM must not hang behind a gated branch. The
# builder's dummy loads drive nothing and are passed over.
proc ungated_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            set flops 0
            foreach load [[$output getNet] getITerms] {
                if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                    incr flops
                }
            }
            if {$flops} {
                lappend leaves $inst
            }
            lappend nets [$output getNet]
        }
    }
    return $leaves
}
set leaves [ungated_leaves $clock_net]
if {![llength $leaves]} {
    error "the clock tree has no ungated leaf buffer to hang the SRAMs on"
}

# SRAMs on the register tree
# Each SRAM gets a BUFx12f beside its clock pins, driven from the same net as the
# nearest ungated leaf buffer, so the SRAM takes its clock at the flops' level. A
# smaller buffer was about 30 ps slower than the leaves into the 25 fF clock pin.
set by_macro {}
foreach iterm $sram_clock_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro_name iterms} $by_macro {
    set macro [$block findInst $macro_name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set macro_box [$macro getBBox]
    set outside [flow::dbu [expr {$macro_halo + 1.0}]]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $outside - [flow::dbu 1.0]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $outside}]
    }

    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }

    set master [odb::dbDatabase_findMaster [ord::get_db] [kit::cell BUFx12f $clock_vt]]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    foreach iterm $iterms {
        $iterm connect $sram_net
    }
    puts [format "clock: %s hung beside leaf %s, %.1f um away" $macro_name \
        [$nearest getName] [flow::microns $best_distance]]
    incr index
}
