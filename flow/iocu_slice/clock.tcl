# iocu_slice clock tree

source [file join [file dirname [info script]] clock_repair.tcl]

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
set sram_launch [sram_launch_registers]
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# Tree
clock_tree_synthesis \
    -root_buf [kit::cell BUFx12f $clock_vt] \
    -buf_list [lmap size {BUFx4 BUFx8 BUFx12f} {kit::cell $size $clock_vt}] \
    -sink_clustering_enable \
    -repair_clock_nets

# Builder's padding
# The builder clocks the 98 clock gates on a tree of their own and pads the register
# tree and some gate branches with delay buffers from its own estimate, which left the
# gated groups 60 ps apart at the slow corner. Its delay buffers are taken out, and
# the groups are balanced by measure further down.
set padding [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]
if {[llength $padding]} {
    remove_buffers {*}$padding
}

# Small gated branches
# The builder gives the flops under each clock gate a tree of two levels of their own,
# so a gate takes its clock about 80 ps ahead of its flops, and the enable paths into
# the gates of the notice wait masks, which start 30 um away, missed setup. A gate of
# at most 20 flops within 15 um (half the perimeter of their box) drives them itself
# instead, as an ICGx3 that the slew rounds below may size up, and so takes its clock
# about 30 ps later than before, relative to its flops. Larger groups keep their
# tree, since even an ICGx5 left 32 flops over 20 um at 72 ps of slew.
set gates [lsearch -all -inline -regexp [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] {^ICG}]
set flattened 0
foreach gate $gates {
    lassign $gate master inst
    regexp {^ICG\w+?(_ASAP7.*)$} $master -> suffix
    set buffers {}
    set dummies {}
    set xs {}
    set ys {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set output [$load findITerm Y]
            if {[regexp {^(BUF|INV|CKINV)} $master] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
                lappend dummies $load
            } elseif {[regexp {^BUF} $master]} {
                lappend buffers [$load getName]
                lappend nets [$output getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lassign [$load getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs] || ![llength $buffers]} continue
    set spread [flow::microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $xs] > 20 || $spread > 15.0} continue
    remove_buffers {*}$buffers
    foreach dummy $dummies {
        odb::dbInst_destroy $dummy
    }
    replace_cell [$inst getName] ICGx3$suffix
    incr flattened
}
puts "clock: $flattened clock gates drive their flops directly"

# Non-default rule
# The builder gives its wide, spaced rule to the root nets of every gated branch as
# well. Those nets are short, and in the ECO's reroute one of them took 47 minutes to
# clear a spacing marker against a VSS via pad on M4, so the rule is kept only on the
# nets above the clock gates.
set cleared 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "clock: non-default rule taken off $cleared nets below the clock gates"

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
set next_size {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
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
        if {![regexp {^((?:BUF|ICG)\w+?)(_ASAP7.*)$} $master -> size suffix] || ![dict exists $next_size $size]} continue
        replace_cell $name [dict get $next_size $size]$suffix
        incr resized
    }
    puts "clock: slew round $round, $resized buffers sized up"
    if {!$resized} break
}

# Latency balance
# Each group (the flops under one clock gate, and the ungated flops) is padded by
# measured steps until its median latency is within half a step of the latest group
# as first measured. That target stays fixed, since the padding loads the tree above
# it. The global route stage balances the groups again on routed wires.
set groups [slice_clock_groups 0]
estimate_parasitics -placement
set arrivals [clock_arrivals]
set target [tcl::mathfunc::max {*}[dict values [dict map {pad pins} $groups {median [lmap pin $pins {dict get $arrivals $pin}]}]]]
balance_clock_groups $groups $target 20.0 4 {estimate_parasitics -placement} clock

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
# Each SRAM gets a buffer of its own, driven from the net two buffers above the
# nearest ungated leaf, so the SRAM takes its clock ahead of the flops, and delay
# buffers then set its lead (see balance_sram_clocks). From the net one buffer up,
# the SRAM's own buffer left it as late as the flops. That net is the root of the
# register tree, whose driver stands in the middle of the slice, so the buffer goes
# halfway between the driver and the SRAM's pins, which split the wire: beside the
# pins it read 120 ps of slew at its input on the global route. It is a BUFx16f.
# A second buffer just outside the pin edge drives the pins. Where the halfway point
# fell on the far side of the SRAM, one BUFx24 drove the post metadata RAM's two
# clock pins over a wire round the macro and read 61.4 ps at the slow corner
# (release-1.5), and the slew repair had put a repeater at the pins of four others.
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

    set source [[$nearest findITerm A] getNet]
    for {set level 0} {$level < 2} {incr level} {
        set parent [$source getFirstOutput]
        if {$parent eq "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} break
        set source [[[$parent getInst] findITerm A] getNet]
    }
    lassign [[$source getFirstOutput] getAvgXY] found source_x source_y
    set master [odb::dbDatabase_findMaster [ord::get_db] [kit::cell BUFx16f $clock_vt]]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    $buffer setLocation [expr {($source_x + $buffer_x) / 2}] [expr {($source_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net

    set size [expr {[llength $iterms] > 1 ? "BUFx16f" : "BUFx12f"}]
    set master [odb::dbDatabase_findMaster [ord::get_db] [kit::cell $size $clock_vt]]
    set edge_buffer [odb::dbInst_create $block $master clkbuf_edge_$index]
    $edge_buffer setLocation $buffer_x $pin_y
    $edge_buffer setPlacementStatus PLACED
    [$edge_buffer findITerm A] connect $sram_net
    set edge_net [odb::dbNet_create $block clknet_edge_$index]
    $edge_net setSigType CLOCK
    [$edge_buffer findITerm Y] connect $edge_net
    foreach iterm $iterms {
        $iterm connect $edge_net
    }
    puts [format "clock: %s hung above leaf %s, %.1f um away, on %s" $macro_name \
        [$nearest getName] [flow::microns $best_distance] [$source getName]]
    incr index
}

estimate_parasitics -placement
balance_sram_clocks $sram_launch 20.0 20.0 4 {estimate_parasitics -placement} clock
