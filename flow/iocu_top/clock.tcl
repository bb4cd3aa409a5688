# iocu_top clock trees

set block [ord::get_db_block]
set clock_vt [lindex $vt_list 0]
set trunk_master [[ord::get_db] findMaster [kit::cell BUFx16f $clock_vt]]
set slow_corner [sta::find_scene slow]

# Clock wires
# The top's trees run on M4 to M7, near 15 ohm/um against the platform's 51.
set_wire_rc -clock -layers $clock_wire_layers

# Slice gates off the net
# Every slice clocks its registers a clock-tree insertion after its pin, so its gate
# must be reached that much ahead of the top's own registers. The eight gates come
# off clk_core here and get a trunk of their own below.
set gate_pins {}
foreach slice $slice_instances {
    set iterm [[top::slice_gate $slice] findITerm CLK]
    $iterm disconnect
    lappend gate_pins $iterm
}

# Trees of the top's registers, one for each clock
clock_tree_synthesis \
    -root_buf [kit::cell BUFx16f $clock_vt] \
    -buf_list [lmap size {BUFx4 BUFx8 BUFx12f} {kit::cell $size $clock_vt}] \
    -sink_clustering_enable \
    -repair_clock_nets

estimate_parasitics -placement

# Port buffers
# A buffer beside each clock pin keeps the port net short. The core clock's buffer
# feeds both the top's tree and the slice trunk.
foreach port {clk_core clk_ring} {
    set port_box [[$block findBTerm $port] getBBox]
    insert_buffer -buffer_cell [kit::cell BUFx16f $clock_vt] -net $port \
        -location [list [flow::microns [$port_box xMin]] [expr {[flow::microns [$port_box yMax]] + 2.0}]] \
        -buffer_name clkbuf_port_$port -net_name ${port}_port
    set port_net [[$block findBTerm $port] getNet]
    if {[llength [$port_net getITerms]] != 1} {
        error "the $port port net still has [llength [$port_net getITerms]] loads"
    }
    dict set port_buffers $port [[lindex [$port_net getITerms] 0] getInst]
}
set_propagated_clock [all_clocks]
set core_root [[[dict get $port_buffers clk_core] findITerm Y] getNet]

# Slice trunk
# One tree up the middle of the spine, with the same buffers and wire lengths to every
# gate: two repeaters to mid-spine, a branch south and a branch north to the midpoint
# of their two rows, and a buffer at each row between its two gates.
proc trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

set spine_x [expr {([[[$block findInst u_slice0] getBBox] xMax] + [[[$block findInst u_slice1] getBBox] xMin]) / 2}]
set row_y {}
foreach row {0 1 2 3} {
    lassign [[[$block findInst u_slice[expr {2 * $row}]] findITerm clk_core] getAvgXY] found x y
    lappend row_y $y
}
set port_y [[[$block findBTerm clk_core] getBBox] yMax]
set middle_y [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2}]
set step_y [expr {($middle_y - $port_y) / 3}]

set net [trunk_buffer clkbuf_slices_0 $core_root $spine_x [expr {$port_y + $step_y}]]
set net [trunk_buffer clkbuf_slices_1 $net $spine_x [expr {$port_y + 2 * $step_y}]]
foreach {side first second} {south 0 1 north 2 3} {
    set split [trunk_buffer clkbuf_slices_$side $net $spine_x $middle_y]
    set branch_y [expr {([lindex $row_y $first] + [lindex $row_y $second]) / 2}]
    set branch [trunk_buffer clkbuf_slices_${side}_branch $split $spine_x $branch_y]
    foreach row [list $first $second] {
        set row_net [trunk_buffer clkbuf_slices_row$row $branch $spine_x [lindex $row_y $row]]
        foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
            [lindex $gate_pins $slice] connect $row_net
        }
    }
}
estimate_parasitics -placement

# Latencies
# A slice's registers are reached a tree path after its pin, as its timing view gives
# it. The top's registers are counted in groups, by the clock gate above them or for
# the ungated ones by the leaf buffer that drives them, and each group by its median.
proc slice_tree_path {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        error "no max_clock_tree_path in $file"
    }
    return $value
}
set tree_path [slice_tree_path [file join $slice_views [dict get $slice_liberty slow]]]

proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc flop_pin {iterm} {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return ""
}

# Flop clock pins below a clock gate's output, through its buffers
proc gated_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[flop_pin $iterm] ne ""} {
                lappend pins [flop_pin $iterm]
            }
        }
    }
    return $pins
}

proc top_groups {root} {
    set groups {}
    set queue {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_slices_* [[$iterm getInst] getName]]} {
            lappend queue $iterm
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue input]
        set inst [$input getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master] && [[$input getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            set pins [expr {$gated eq "NULL" ? {} : [gated_pins $gated]}]
            if {[llength $pins]} {
                dict set groups $input $pins
            }
            continue
        }
        # The builder's dummy loads drive nothing.
        if {![regexp {^(BUF|INV)} $master] || [[$inst findITerm Y] getNet] eq "NULL"} continue
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[flop_pin $iterm] ne ""} {
                lappend pins [flop_pin $iterm]
            } else {
                lappend queue $iterm
            }
        }
        if {[llength $pins]} {
            dict set groups $input $pins
        }
    }
    return $groups
}

proc slice_latencies {} {
    global slice_instances gate_pins tree_path
    set latencies {}
    foreach slice $slice_instances gate $gate_pins {
        dict set latencies $gate [expr {[late_arrival $slice/clk_core] + $tree_path}]
    }
    return $latencies
}

proc group_medians {groups} {
    return [dict map {key pins} $groups {median [lmap pin $pins {late_arrival $pin}]}]
}

proc report_latencies {label groups} {
    set top [dict values [group_medians $groups]]
    set slices [dict values [slice_latencies]]
    puts [format "clock: %s, top groups %d from %.1f to %.1f ps, slices from %.1f to %.1f ps" $label \
        [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
        [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices]]
}

set groups [top_groups $core_root]
set grouped [llength [concat {*}[dict values $groups]]]
set flops [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(SDF|DFF)}]]
puts "clock: $grouped of $flops flop clock pins in [dict size $groups] groups of clk_core"
report_latencies "tree built" $groups

# Clock slew
# Each buffer or clock gate whose loads see more than the limit at the slow corner is
# sized up one step. A BUFx24 that still drives a leaf far away gets a BUFx12f halfway
# to it. This comes ahead of the balance, since a repeater moves its branch by a
# step, and once more after it, by sizing alone, for the delay buffers.
set next_size {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24
    ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set repeater_cell [kit::cell BUFx12f $clock_vt]
set padded_count 0
proc fix_clock_slew {repeat} {
    global next_size repeater_cell slow_corner clock_slew_limit padded_count
    for {set round 0} {$round < 5} {incr round} {
        set drivers {}
        set far_loads {}
        foreach port {clk_core clk_ring} {
            foreach iterm [flow::clock_network $port] {
                if {[flow::pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $slow_corner] <= $clock_slew_limit} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                set name [[$driver getInst] getName]
                set master [[[$driver getInst] getMaster] getName]
                dict set drivers $name $master
                if {$repeat && [string match BUFx24* $master]} {
                    lappend far_loads $iterm
                }
            }
        }
        set repeated 0
        foreach iterm $far_loads {
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            lassign [$driver getLocation] x0 y0
            lassign [[$iterm getInst] getLocation] x1 y1
            insert_buffer -buffer_cell $repeater_cell \
                -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                -location [list [flow::microns [expr {($x0 + $x1) / 2}]] [flow::microns [expr {($y0 + $y1) / 2}]]] \
                -buffer_name clkbuf_repeat_$padded_count -net_name clknet_repeat_$padded_count
            incr padded_count
            incr repeated
        }
        set resized 0
        dict for {name master} $drivers {
            if {![regexp {^((?:BUF|ICG)\w+?)(_ASAP7.*)$} $master -> size suffix] || ![dict exists $next_size $size]} continue
            replace_cell $name [dict get $next_size $size]$suffix
            incr resized
        }
        estimate_parasitics -placement
        puts "clock: slew round $round, $resized cells sized up, $repeated repeaters"
        if {!$resized && !$repeated} break
    }
}

fix_clock_slew 1
detailed_placement
estimate_parasitics -placement

# Balance
# The builder leaves the top's groups spread over about 190 ps, the merge unit early
# and the far ends of the bands late, and the slices land wherever their trunk puts
# them. Padding each group up to the latest took some 860 delay buffers, and the
# padding pulled the latest groups up with it. Instead the tree is walked from the
# root, and each branch whose latest group is a whole step or more early gets delay
# buffers at its own input, so that one buffer moves every group below it. The
# target is the 98th percentile of the groups and slices, which leaves a few deep
# gated groups above it.
proc clock_children {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return {}
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set children {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend children $load
        }
    }
    return $children
}

proc latest_below {iterm latencies} {
    set latest ""
    if {[dict exists $latencies $iterm]} {
        set latest [dict get $latencies $iterm]
    }
    foreach child [clock_children $iterm] {
        set below [latest_below $child $latencies]
        if {$below ne "" && ($latest eq "" || $below > $latest)} {
            set latest $below
        }
    }
    return $latest
}

proc insert_delays {load_pins count cell location} {
    global padded_count
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] -location $location \
            -buffer_name clkdelay_$padded_count -net_name clkdelay_net_$padded_count
        incr padded_count
    }
}

# Some buffers of the builder drive flops and further buffers at once. Their own
# flops are padded apart, behind a buffer of their own.
proc pad_branches {iterms target latencies} {
    global delay_cell flop_delay_cell step groups
    foreach iterm $iterms {
        set latest [latest_below $iterm $latencies]
        if {$latest eq ""} continue
        set count [expr {max(0, int(($target - $latest) / $step))}]
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set location [list [flow::microns $x] [flow::microns $y]]
        insert_delays [list [$inst getName]/[[$iterm getMTerm] getName]] $count $delay_cell $location
        set below [expr {$target - $count * $step}]
        set children [clock_children $iterm]
        if {[dict exists $latencies $iterm] && [llength $children]} {
            set own [expr {max(0, int(($below - [dict get $latencies $iterm]) / $step))}]
            insert_delays [dict get $groups $iterm] $own $flop_delay_cell $location
        }
        pad_branches $children $below $latencies
    }
}

set delay_cell [kit::cell BUFx2 $clock_vt]
set flop_delay_cell [kit::cell BUFx4 $clock_vt]
set step 20.0
set root_loads {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
for {set round 0} {$round < 3} {incr round} {
    set latencies [dict merge [group_medians $groups] [slice_latencies]]
    set values [lsort -real [dict values $latencies]]
    set target [lindex $values [expr {int(0.98 * [llength $values])}]]
    set before $padded_count
    pad_branches $root_loads $target $latencies
    estimate_parasitics -placement
    report_latencies [format "balance round %d, target %.1f ps, %d delay buffers" $round $target [expr {$padded_count - $before}]] $groups
    if {$padded_count == $before} break
}

# The delay buffers stand on the cells that they feed until they are legalized, which
# can pull a chain apart over some microns, so the last sizing comes after that.
detailed_placement
estimate_parasitics -placement
fix_clock_slew 0
detailed_placement
estimate_parasitics -placement
report_latencies "built" $groups
