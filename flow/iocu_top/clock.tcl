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

# Regions
# Given all of the top's registers at once, the builder set its root in the spine at
# mid-die, while most of them are in the north band. In top-gr-7 the branch to the
# core port ran 110 um south before it turned north, and after the slew repairs of
# the global route its leaves were 75 to 169 ps late. The south band, the middle of
# the spine and the north band each get a tree of their own, rooted at a buffer among
# their registers and fed by a trunk up the spine further down.
set core_net [[$block findBTerm clk_core] getNet]
set die_top [[$block getDieArea] yMax]
set south_top [flow::dbu [expr {$band_height + 25.0}]]
set north_bottom [expr {$die_top - [flow::dbu [expr {$north_band_height + 25.0}]]}]
set region_sinks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set region [expr {$y < $south_top ? "south" : ($y > $north_bottom ? "north" : "middle")}]
    dict lappend region_sinks $region $iterm
}
set region_roots {}
dict for {region iterms} $region_sinks {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set root [odb::dbInst_create $block $trunk_master clkbuf_region_$region]
    $root setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_region_$region]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm A] connect $core_net
    dict set region_roots $region $root
    puts "clock: $region region, [llength $iterms] clock pins"
}

# Trees of the top's registers, one for each region and one for the ring clock
# The builder's dummy loads and its chains of BUFx16f delay buffers toggled in every
# cycle for 0.9 mW of the 10.2 mW that release-2's top spent idle. The tree is
# balanced by measure further down with BUFx2 steps, so both are left out.
clock_tree_synthesis \
    -root_buf [kit::cell BUFx16f $clock_vt] \
    -buf_list [lmap size {BUFx4 BUFx8 BUFx12f} {kit::cell $size $clock_vt}] \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
set padding [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *delaybuf_*]
if {[llength $padding]} {
    remove_buffers {*}$padding
}
puts "clock: [llength $padding] delay buffers of the builder taken out"

# The builder's own buffers between the clock port and the region roots give way to
# the trunk below.
set root_buffers {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match clkbuf_region_* [$inst getName]]} continue
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend root_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $root_buffers]} {
    remove_buffers {*}$root_buffers
}
puts "clock: [llength $root_buffers] buffers of the builder between the port and the region roots taken out"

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

# Region trunk
# The south band's root hangs on the port buffer. The middle and north roots are fed
# by a trunk of its own up the spine, beside the slices' one, with a buffer about
# every 100 um.
set trunk_x [expr {$spine_x - [flow::dbu 4.0]}]
set north_root [dict get $region_roots north]
lassign [$north_root getLocation] north_x north_y
set trunk_steps [expr {int(ceil(($north_y - $port_y) / double([flow::dbu 100.0])))}]
set trunk_ys {}
set net $core_root
for {set index 1} {$index < $trunk_steps} {incr index} {
    set y [expr {$port_y + $index * ($north_y - $port_y) / $trunk_steps}]
    set net [trunk_buffer clkbuf_regions_$index $net $trunk_x $y]
    lappend trunk_ys $y $net
}
[$north_root findITerm A] disconnect
[$north_root findITerm A] connect $net
if {[dict exists $region_roots middle]} {
    set middle_root [dict get $region_roots middle]
    lassign [$middle_root getLocation] middle_root_x middle_root_y
    set nearest ""
    foreach {y trunk_net} $trunk_ys {
        if {$nearest eq "" || abs($y - $middle_root_y) < $nearest_distance} {
            set nearest $trunk_net
            set nearest_distance [expr {abs($y - $middle_root_y)}]
        }
    }
    [$middle_root findITerm A] disconnect
    [$middle_root findITerm A] connect $nearest
}
puts "clock: region trunk of [expr {$trunk_steps - 1}] buffers"
estimate_parasitics -placement

# Latencies
# A slice's port budgets count from the mean clock arrival at its registers, which
# its views stage writes beside each timing view. The view's own clock tree path is
# its latest register (352 ps against a mean of 310 ps at the slow corner in
# slice-route-4), and a top balanced to it launched into the slices late. The top's
# registers are counted in groups, by the clock gate above them or for the ungated
# ones by the leaf buffer that drives them, and each group by its median. A latency
# is the pair of slow and fast arrivals, each midway between early and late, as the
# port budgets measure them.
proc slice_arrival {corner} {
    global slice_views slice_liberty
    set file [file join $slice_views [file rootname [dict get $slice_liberty $corner]]_arrival.txt]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^clk_core ([-0-9.]+)$} $text -> value]} {
        error "no clk_core arrival in $file"
    }
    return $value
}
set corners {slow fast}
set tree_path [lmap corner $corners {slice_arrival $corner}]

proc latency {pin {clock clk_core} {quiet 0}} {
    global corners
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times $clock]} {
        if {$quiet} {
            return ""
        }
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [lmap corner $corners {sta::time_sta_ui [dict get $times $clock $corner]}]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc pair_median {pairs} {
    return [list [median [lmap pair $pairs {lindex $pair 0}]] [median [lmap pair $pairs {lindex $pair 1}]]]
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

# Flops that a data port reaches or that reach one, which the port budgets time
proc port_flops {} {
    set inputs {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input" && ![regexp {^(clk_|rst_|scan_en$|scan_mode$)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set flops {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set inst [$pin instance]
        if {[regexp {^(SDF|DFF)} [[$inst cell] name]]} {
            dict set flops [get_full_name $inst] 1
        }
    }
    return $flops
}

proc slice_latencies {} {
    global slice_instances gate_pins tree_path
    sta::worst_slack_cmd max
    set latencies {}
    foreach slice $slice_instances gate $gate_pins {
        dict set latencies $gate [lmap time [latency $slice/clk_core] path $tree_path {expr {$time + $path}}]
    }
    return $latencies
}

proc group_medians {groups} {
    sta::worst_slack_cmd max
    return [dict map {key pins} $groups {pair_median [lmap pin $pins {latency $pin}]}]
}

proc span {pairs index} {
    set values [lmap pair $pairs {lindex $pair $index}]
    return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_latencies {label groups} {
    global port_groups
    set medians [group_medians $groups]
    set top [dict values $medians]
    set ports [lmap key $port_groups {dict get $medians $key}]
    set slices [dict values [slice_latencies]]
    puts "clock: $label"
    foreach corner {slow fast} index {0 1} {
        puts [format "clock:   %-4s top groups %d from %s ps, port groups %d from %s ps, slices from %s ps" $corner \
            [llength $top] [span $top $index] [llength $ports] [span $ports $index] [span $slices $index]]
    }
}

# Port flops against the mean arrival of the top's registers, as the port budgets
# and the sign-off clock check count them
proc report_port_spread {label} {
    global port_flop_names corners
    sta::worst_slack_cmd max
    foreach clock {clk_core clk_ring} {
        set pairs {}
        foreach name [dict keys $port_flop_names] {
            set pair [latency [get_pins $name/CLK] $clock 1]
            if {$pair ne ""} {
                lappend pairs $pair
            }
        }
        foreach corner $corners index {0 1} {
            set mean [mean_clock_arrival $clock $corner]
            set offsets [lmap pair $pairs {expr {[lindex $pair $index] - $mean}}]
            puts [format "clock: %s, %s %-4s mean %.1f ps, %d port flops from %+.1f to %+.1f ps of it" $label $clock $corner \
                $mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
}

# The groups are found again once the slew repair has added repeaters.
proc find_groups {} {
    global core_root groups port_groups port_flop_names
    set groups [top_groups $core_root]
    set port_groups {}
    dict for {key pins} $groups {
        foreach pin $pins {
            if {[dict exists $port_flop_names [string map {\\ {}} [file dirname $pin]]]} {
                lappend port_groups $key
                break
            }
        }
    }
    set grouped [llength [concat {*}[dict values $groups]]]
    puts "clock: $grouped flop clock pins in [dict size $groups] groups of clk_core, [llength $port_groups] of them with port flops"
}

set port_flop_names [port_flops]
find_groups
report_latencies "tree built" $groups
report_port_spread "tree built"

# Clock slew
# Each buffer or clock gate whose loads see more than the limit at the slow corner is
# sized up one step. A BUFx24 that is still over it gets a BUFx12f for its loads beyond
# 25 um on each side, since a repeater for each distant leaf loaded one ring buffer
# with 15 inputs at 114 ps. This comes ahead of the balance, and once more after it,
# by sizing alone, for the delay buffers. The tree is held 10 ps under the limit,
# since global routing read up to 24 ps more than the placement estimate on the
# longest clock nets.
set next_size {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24
    ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set repeater_cell [kit::cell BUFx12f $clock_vt]
set tree_slew_limit [expr {$clock_slew_limit - 10}]
set wire_slew_limit [expr {$clock_slew_limit - 25}]
set clock_reach 25.0
set padded_count 0

proc clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Pins one by one, since get_pins misses escaped names (u_ring/error\[4\]_reg/CLK)
# when they come as one list.
proc clock_pins {iterms} {
    return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A BUFx24 whose eight or more loads are all near gets a BUFx12f among the farther
# half of them. A copy of the driver on its input net would keep the depth, but any
# net edit outside the resizer leaves its parasitics state unusable (EST-0104).
proc split_loads {driver} {
    global repeater_cell padded_count
    lassign [$driver getLocation] x0 y0
    set ranked {}
    foreach iterm [clock_loads $driver] {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
    }
    set ranked [lsort -real -index 0 $ranked]
    set moved [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $item 1}]
    lassign [centre $moved] x y
    insert_buffer -buffer_cell $repeater_cell \
        -load_pins [clock_pins $moved] \
        -location [list [flow::microns $x] [flow::microns $y]] \
        -buffer_name clkbuf_repeat_$padded_count -net_name clknet_repeat_$padded_count
    incr padded_count
}

# The loads beyond reach of their driver are taken in groups by the side of the
# driver that they lie on, and each group gets one repeater. A group of leaves has it
# three quarters of the way to their centre, near the leaves that it drives, and a
# single far load halfway.
proc repeat_far_loads {driver loads} {
    global repeater_cell padded_count clock_reach
    lassign [$driver getLocation] x0 y0
    set sides {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set dx [expr {$x - $x0}]
        set dy [expr {$y - $y0}]
        if {abs($dx) + abs($dy) <= [flow::dbu $clock_reach]} continue
        set side [expr {abs($dx) > abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
        dict lappend sides $side $iterm
    }
    dict for {side far} $sides {
        lassign [centre $far] x1 y1
        set share [expr {[llength $far] > 1 ? 0.75 : 0.5}]
        insert_buffer -buffer_cell $repeater_cell \
            -load_pins [clock_pins $far] \
            -location [list [flow::microns [expr {$x0 + $share * ($x1 - $x0)}]] [flow::microns [expr {$y0 + $share * ($y1 - $y0)}]]] \
            -buffer_name clkbuf_repeat_$padded_count -net_name clknet_repeat_$padded_count
        incr padded_count
    }
    return [dict size $sides]
}

proc fix_clock_slew {restructure} {
    global next_size slow_corner tree_slew_limit wire_slew_limit
    set block [ord::get_db_block]
    for {set round 0} {$round < 10} {incr round} {
        set over {}
        foreach port {clk_core clk_ring} {
            foreach iterm [flow::clock_network $port] {
                if {[flow::pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $slow_corner] <= $tree_slew_limit} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL"} {
                    dict lappend over [[$driver getInst] getName] $iterm
                }
            }
        }
        # The resizer's edits fail on nets whose parasitics an earlier edit of the same
        # pass left stale, so the BUFx24s are dealt with first and sized cells after.
        set repeated 0
        set split 0
        set sizes {}
        dict for {name loads} $over {
            set driver [$block findInst $name]
            set master [[$driver getMaster] getName]
            # A buffer whose own output is well under the limit loses the slew in its
            # wires, and a larger size only loads the stage above, so its far loads
            # get repeaters instead.
            if {$restructure && [string match BUF* $master]
                    && [flow::pin_slew [get_pins $name/Y] $slow_corner] <= $wire_slew_limit} {
                set added [repeat_far_loads $driver [clock_loads $driver]]
                if {$added} {
                    incr repeated $added
                    continue
                }
            }
            if {[regexp {^((?:BUF|ICG)\w+?)(_ASAP7.*)$} $master -> size suffix] && [dict exists $next_size $size]} {
                dict set sizes $name [dict get $next_size $size]$suffix
            } elseif {$restructure && [string match BUFx24* $master]} {
                set added [repeat_far_loads $driver [clock_loads $driver]]
                if {$added} {
                    incr repeated $added
                } elseif {[llength [clock_loads $driver]] >= 8} {
                    split_loads $driver
                    incr split
                }
            }
        }
        estimate_parasitics -placement
        dict for {name cell} $sizes {
            replace_cell $name $cell
        }
        set resized [dict size $sizes]
        estimate_parasitics -placement
        puts "clock: slew round $round, [dict size $over] drivers over [format %.0f $tree_slew_limit] ps, $resized cells sized up, $split split, $repeated repeaters"
        if {!$resized && !$split && !$repeated} break
    }
}

fix_clock_slew 1
detailed_placement
estimate_parasitics -placement
find_groups
report_latencies "slew repaired" $groups

# Balance
# The builder leaves the top's groups spread over about 190 ps, and the repeaters of
# the slew repair add up to 150 ps to some far branches. The tree is walked from the
# root, and each branch whose latest group is early gets delay buffers at its own
# input, so that one buffer moves every group below it.
# The target at each corner is the latest slice or, if later, the 98th percentile of
# the groups with port flops. Global routing put the top's registers 24 ps (slow) and
# 20 ps (fast) later against the slice pins than the placement estimate, so the slices
# are aimed a little later than the top, by slice_offset.
set slice_offset {20.0 16.0}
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

proc later {first second} {
    if {$first eq ""} {
        return $second
    }
    if {$second eq ""} {
        return $first
    }
    return [lmap a $first b $second {expr {max($a, $b)}}]
}

proc latest_below {iterm latencies} {
    set latest ""
    if {[dict exists $latencies $iterm]} {
        set latest [dict get $latencies $iterm]
    }
    foreach child [clock_children $iterm] {
        set latest [later $latest [latest_below $child $latencies]]
    }
    return $latest
}

# Whole steps for the smallest miss at the worse corner. A branch of long wires gains
# less from the fast corner than a branch of cells does, so it can be 100 ps early at
# the slow corner and on time at the fast one (u_core's clock_gate_62 in top3). Such
# a branch takes more steps than the fast corner alone allows, and the two corners
# share the miss.
proc step_count {target latest} {
    global step
    set fits [lmap goal $target time $latest size $step {expr {($goal - $time) / $size}}]
    set most [expr {max(0, int(ceil([tcl::mathfunc::max {*}$fits])))}]
    set best 0
    set best_miss ""
    for {set count 0} {$count <= $most} {incr count} {
        set miss [tcl::mathfunc::max {*}[lmap goal $target time $latest size $step {expr {abs($goal - $time - $count * $size)}}]]
        if {$best_miss eq "" || $miss < $best_miss} {
            set best $count
            set best_miss $miss
        }
    }
    return $best
}

proc insert_delays {load_pins count cell location} {
    global padded_count
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [lmap name $load_pins {get_pins $name}] -location $location \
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
        set count [step_count $target $latest]
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set location [list [flow::microns $x] [flow::microns $y]]
        insert_delays [list [$inst getName]/[[$iterm getMTerm] getName]] $count $delay_cell $location
        set below [lmap goal $target size $step {expr {$goal - $count * $size}}]
        set children [clock_children $iterm]
        if {[dict exists $latencies $iterm] && [llength $children]} {
            set own [step_count $below [dict get $latencies $iterm]]
            insert_delays [dict get $groups $iterm] $own $flop_delay_cell $location
        }
        pad_branches $children $below $latencies
    }
}

proc balance_target {latencies} {
    global port_groups gate_pins
    set target {}
    foreach index {0 1} {
        set ports [lsort -real [lmap key $port_groups {lindex [dict get $latencies $key] $index}]]
        set late [lindex $ports [expr {int(0.98 * [llength $ports])}]]
        foreach gate $gate_pins {
            set late [expr {max($late, [lindex [dict get $latencies $gate] $index])}]
        }
        lappend target $late
    }
    return $target
}

set delay_cell [kit::cell BUFx2 $clock_vt]
set flop_delay_cell [kit::cell BUFx4 $clock_vt]
set step {22.0 13.0}
set root_loads {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
for {set round 0} {$round < 3} {incr round} {
    set slices [dict map {gate pair} [slice_latencies] {lmap time $pair offset $slice_offset {expr {$time - $offset}}}]
    set latencies [dict merge [group_medians $groups] $slices]
    set target [balance_target $latencies]
    set before $padded_count
    pad_branches $root_loads $target $latencies
    estimate_parasitics -placement
    report_latencies [format "balance round %d, target %.1f ps slow and %.1f ps fast, %d delay buffers" \
        $round {*}$target [expr {$padded_count - $before}]] $groups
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
report_port_spread "built"
