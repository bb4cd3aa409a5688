# ECO stage on the routed database: repair on extracted parasitics, then a new route
# of every net, or with ECO_ROUTE=changed of the nets that the repair changed

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 5_route {slow fast}
set ::iocu_scan_free 1
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]

# Layout before the repair
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route eq "changed"} {
    set snapshot [flow::layout_snapshot]
}

# Parasitics of the routed wires, extracted in a session of their own
set spef [file join $flow::out 5_route.spef]

# The placement estimate is made first, so that the resizer estimates each net that
# it changes from here on. Without it a changed net kept its extracted load: in
# release-1.0 a scan input whose flop lost 18 fF of functional load to a repair
# buffer read +67 ps of hold and came out at -15.9 ps.
estimate_parasitics -placement
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set slack_lines [flow::corner_slack "routed"]

# Clock tree on the routed wires
# The tree was mended and balanced on the global route. Loads that still read over
# 50 ps at the slow corner, which leaves 10 ps of the 60 ps limit for the reroute,
# get repeaters or a larger driver, and the groups are balanced again both ways
# about the mean arrival of all registers, so that a repeater on a trunk does not
# leave the branch behind it late.
source [file join $kit::root flow $design clock_repair.tcl]
set clock_vt [lindex $vt_list 0]
if {$eco_route eq "full"} {
    set clock_guides [clock_net_guides clk_core]
}
set sram_launch [sram_launch_registers]
repair_clock_slew [far_clock_loads 50.0] eco
balance_clock_groups [slice_clock_groups] mean 20.0 3 {} eco
balance_sram_clocks $sram_launch 20.0 20.0 2 {} eco
lappend slack_lines [port_register_spread "eco balanced"]

# Delay cells on setup paths
# Hold repair before routing put the kit's delay cells on the ingress paths against
# clock latencies that the routed tree no longer has, and those paths now miss setup.
# A delay cell on a path that misses setup is taken out where the hold slack through
# it, less its own delay at the fast corner, stays above the margin. Hold repair
# below puts back whatever the estimate of the shorter wire calls for.
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
        if {[string match HB* [get_property $inst ref_name]]} {
            dict set candidates [get_full_name $inst] 1
        }
    }
}
set removed 0
foreach name [dict keys $candidates] {
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay < $hold_margin} continue
    remove_buffers $name
    incr removed
}
puts "eco: $removed delay cells taken off setup paths"

# Scan enable tree
# The new route took the far SE pins of scan_en's widest net, one BUFx10 driving 90
# of them over 107 fF, from within the slew limit to 352 and 418 ps in two trials
# (slice-eco-3). Each net of the tree with more than 24 loads is split by place:
# loads within 10 um of the first of a group share a BUFx4 at their centre. The
# tree is constant in the functional mode, so the buffers cost no setup there.
set enable_nets [list [[[ord::get_db_block] findBTerm $scan_enable] getNet]]
set split_count 0
while {[llength $enable_nets]} {
    set net [lindex $enable_nets 0]
    set enable_nets [lrange $enable_nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend enable_nets [$output getNet]
            }
        }
    }
    if {[llength $loads] <= 24} continue
    set groups {}
    foreach iterm $loads {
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
        if {[llength $members] < 2} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        insert_buffer -buffer_cell [kit::cell BUFx4 [lindex $vt_list 0]] \
            -load_pins [lmap iterm $members {clock_pin $iterm}] \
            -location [list [flow::microns [expr {$sum_x / $count}]] [flow::microns [expr {$sum_y / $count}]]] \
            -buffer_name scan_enable_split_$split_count -net_name scan_enable_split_net_$split_count
        incr split_count
    }
}
puts "eco: scan enable nets split by $split_count buffers"

# Repeaters on long nets with slack to spare
# The new route can lay a long net on lower layers with detours. A flop's 71 um net
# read 176 ps of slew from placement and 189 ps on a global route, and the route
# made it 28 fF and 433 ps (release-1.5). A 60 um wire limit for every net cost
# 36.7 ps of setup, so only nets with at most four loads and 100 ps of setup slack
# are taken. Each load over 50 um from its driver gets a BUFx4 of its own, halfway
# along. One repeater in the middle of all the pins left the near scan load at the
# far end of its net, 60 um across at 377 ps (release-1.6).
set long_count 0
set far_distance [flow::dbu 50.0]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > 4} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} continue
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slack_max] < 100.0} continue
    foreach load $far {
        lassign $load iterm x y
        insert_buffer -buffer_cell [kit::cell BUFx4 [lindex $vt_list 0]] \
            -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list [flow::microns [expr {($driver_x + $x) / 2}]] [flow::microns [expr {($driver_y + $y) / 2}]]] \
            -buffer_name long_net_repeater_$long_count -net_name long_net_repeater_net_$long_count
        incr long_count
    }
}
puts "eco: $long_count loads far from their drivers get a repeater"

# Repair
# Hold repair at the tree and at global route put the kit's weak delay cells
# (HB4xp67) on nets that the router then made long, up to 39 fF and 940 ps of slew.
# Electrical repair buffers or resizes those first, setup repair follows, and hold
# is repaired with plain buffers only. Slew, load and setup keep margins, because the
# reroute made some nets longer than the repair saw them. Electrical repair runs
# again after hold repair for the nets of its buffers. The new route took 10.7 ps
# (release-1.5) and 17.4 ps (a trial with the repeaters above) off the worst setup
# slack that the repair left, so setup repair aims 25 ps above it.
set clock_cells [clock_cells]
set_dont_touch $clock_cells
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $hold_margin -setup_margin 10
repair_design -slew_margin 15 -cap_margin 10
unset_dont_touch $clock_cells
if {$eco_route eq "changed"} {
    puts "eco: [flow::legalize_changed $snapshot] cells kept in place"
} else {
    detailed_placement
}
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Wires
# By default every signal wire is taken up and the block is routed again from a
# fresh global route. The clock nets above the gates keep the tree's wide, spaced
# rule. With ECO_ROUTE=changed only the nets that the repair changed are routed
# again, so every other net keeps the wires that it was repaired on: a full new
# route of the slice moved hold by up to 27 ps on nets that the repair had not
# touched (slice-eco-4). That mode did not converge in its trials on the slice
# (slice-eco-5), so it is off by default.
#
# In the full new route, each clock net whose pins its old guides still reach
# takes back the guides of the routed stage, on whose wires the tree was measured
# and balanced above. The global route of the whole ECO netlist took
# clknet_5_15__leaf_clk_core_regs a longer way, from 15.8 to 22.3 fF, and its
# loads from 41 to 112 ps of slew (release-1.6). On its old guides they read
# 41.5 ps after the new route (slice-eco-6).
if {$eco_route eq "changed"} {
    set changed [flow::release_changed_nets $snapshot]
} else {
    flow::release_all_nets
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
flow::macro_edge_adjustments [lindex $signal_layers end]
pin_access
global_route -resistance_aware
if {$eco_route eq "full"} {
    puts "eco: [keep_clock_guides $clock_guides] of [dict size $clock_guides] clock nets keep the guides of the routed stage"
}

# Detailed route
set violations_file [file join $flow::reports 5_eco_drc.rpt]
if {$eco_route eq "changed"} {
    set violations [flow::route_changed $changed $violations_file 64 $signal_layers]
} else {
    detailed_route -output_drc $violations_file -drc_report_iter_step 10 -verbose 1
    set violations [lindex [flow::marker_nets $violations_file] 0]
}
puts "eco: $violations violations left by the router"
if {$violations} {
    flow::fail "$violations routing violations, see reports/5_eco_drc.rpt"
}

# Slew on the new route
# Each new route of every net lays some nets longer than the repair saw them, and
# each release met other ones: 433 ps at a flop's 71 um net (release-1.5) and 492 ps
# behind a hold cell 37 um from its driver (release-1.6). So the new route is
# extracted in a session of its own, the slew and load of signal nets are repaired
# here, and only the nets that this changes are routed again, in this session. Read
# back from disk, kept wires were not clean to the router (slice-eco-5). The clock
# nets are left as routed: a repeater that the clock repair put beside the post data
# RAM's pins kept two shorts with the RAM's read data nets through 40 iterations.
if {$eco_route eq "full" && !$violations} {
    flow::save 5_eco_routed
    set ::env(EXTRACT_STAGE) 5_eco_routed
    exec openroad -no_init -no_splash -exit -threads $flow::threads \
        [file join $kit::root flow lib extract.tcl] >@ stdout 2>@ stderr
    foreach corner [sta::scenes] {
        read_spef -corner $corner [file join $flow::out 5_eco_routed.spef]
    }
    lappend slack_lines {*}[flow::corner_slack "new route"]
    lappend slack_lines [worst_clock_slew "new route" 60.0]
    set snapshot [flow::layout_snapshot]
    set_dont_touch $clock_cells
    repair_design -slew_margin 10 -cap_margin 10
    unset_dont_touch $clock_cells
    puts "eco: [flow::legalize_changed $snapshot] cells kept in place after the repair on the new route"
    set changed [flow::release_changed_nets $snapshot]
    if {[llength $changed]} {
        global_route -resistance_aware
        set violations [flow::route_changed $changed $violations_file 64 $signal_layers]
        puts "eco: $violations violations left by the route of the changed nets"
        if {$violations} {
            flow::fail "$violations routing violations after the repair on the new route"
        }
        set unrouted [flow::unrouted_nets]
        if {[llength $unrouted]} {
            flow::fail "[llength $unrouted] nets have no wire after the repair on the new route, for example [lrange $unrouted 0 4]"
        }
    }
    lappend slack_lines {*}[flow::corner_slack "new route repaired, estimated"]
}
if {$eco_route eq "changed"} {
    set unrouted [flow::unrouted_nets]
    if {[llength $unrouted]} {
        flow::fail "[llength $unrouted] nets have no wire, for example [lrange $unrouted 0 4]"
    }
}

set handle [open [file join $flow::reports 5_eco_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::save 5_eco
flow::finish
