# iocu_top global route, the clock tree mended on it, and repair on its parasitics

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]
source [file join $kit::root flow lib top_floorplan.tcl]
source [file join $kit::root flow lib clock_repair.tcl]

# The stage runs in three sessions, as in the slice. The first routes the tree
# database and measures the clock tree on the route, the second mends the tree
# before any parasitics are estimated (EST-0104), and the third routes the mended
# top afresh and repairs on it.
set step $::env(GLOBAL_ROUTE_STEP)
flow::load [dict get {measure 4_cts mend 4_cts repair 5_global_route_clock} $step] {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
set clock_vt [lindex $vt_list 0]
set clock_plan [file join $flow::out 5_global_route_clock.txt]

# Register groups of the core clock, set at their clock gate or leaf buffer. The
# slice trunk ends at the slices' clock pins, which are no registers, so it holds
# no group.
proc top_clock_groups {} {
    set groups {}
    dict for {pad pins} [clock_groups [[[ord::get_db_block] findBTerm clk_core] getNet] "" 1] {
        dict set groups [pin_name $pad] $pins
    }
    return $groups
}

# Group medians and slice clock pins against the mean register arrival, slow corner
proc clock_spread {label} {
    global slice_instances clock_step
    set groups [top_clock_groups]
    set latencies [group_latencies $groups]
    set mean [dict get $latencies mean]
    set offsets [lsort -real [lmap key [dict keys $groups] {expr {[dict get $latencies $key] - $mean}}]]
    set beyond [llength [lmap offset $offsets {if {abs($offset) <= $clock_step} continue; set offset}]]
    set slices [lmap slice $slice_instances {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $slice/clk_core] vertices] 0] rise 1]
        expr {1e12 * [dict get $times clk_core slow] - $mean}
    }]
    set line [format "%s: mean register arrival %.1f ps, %d groups from %+.1f to %+.1f ps of it, %d beyond %.0f ps, slice clock pins from %+.1f to %+.1f ps" \
        $label $mean [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $beyond $clock_step \
        [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices]]
    puts $line
    return $line
}

proc electrical_violators {label} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set counts {slew 0 capacitance 0}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> check]} continue
        if {$check ne "" && [string match *VIOLATED* $line]} {
            dict incr counts $check
        }
    }
    set line [format "%s: %d pins over the slew limit, %d over the load limit" $label {*}[dict values $counts]]
    puts $line
    return $line
}

# Clock tree on routed wires
# The tree was built and balanced on estimated wires, and on release-2's routed top
# 12 of its pins read over the 60 ps limit. Loads over the mend target on the route
# get a repeater or a larger driver here. The register groups are then balanced
# again about the mean register arrival, with delay buffers added in front of early
# groups and taken out in front of late ones. As in the slice, the balance runs on
# estimated wires with the difference to the route added.
# The repeaters make their branches later, and a balance about the mean that the
# route gave before the mend left the groups from -39 to +88 ps of the new mean. The
# balance therefore follows the mean, and the slice trunk gets a delay buffer for
# each step that the mean moved, so that the slices, whose latency comes from their
# views, keep their place against the top's registers.
set clock_step 22.0
if {$step eq "mend"} {
    set handle [open $clock_plan]
    set plan [read $handle]
    close $handle
    repair_clock_slew [dict get $plan far] "global route"
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
    balance_clock_groups [top_clock_groups] mean $clock_step 3 {estimate_parasitics -placement} \
        "global route" [dict get $plan offsets]

    # Slice trunk
    set mean [expr {[dict get [group_latencies [top_clock_groups]] mean] + [dict get $plan offsets mean]}]
    set count [expr {int(round(($mean - [dict get $plan mean]) / $clock_step))}]
    set trunk [[ord::get_db_block] findInst clkbuf_slices_0]
    lassign [$trunk getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell [kit::cell BUFx2 $clock_vt] -load_pins [get_pins clkbuf_slices_0/A] \
            -location [list [flow::microns $x] [flow::microns $y]] \
            -buffer_name clkdelay_trunk_$index -net_name clkdelay_trunk_net_$index
    }
    puts [format "global route: mean register arrival %.1f ps against %.1f ps before the mend, %d delay buffers on the slice trunk" \
        $mean [dict get $plan mean] $count]

    # Legalization, with the clock cells fixed after it as at the tree stage
    # The clock cells are free during it: with the tree's cells fixed, a delay buffer
    # of the balance stayed on top of a repeater of the mend (DPL-0033 at the next
    # step's placement check).
    set clock_insts {}
    foreach port {clk_core clk_ring} {
        foreach iterm [flow::clock_network $port] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
                dict set clock_insts [$inst getName] $inst
            }
        }
    }
    dict for {name inst} $clock_insts {
        $inst setPlacementStatus PLACED
    }
    if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
        flow::fail "detailed_placement: $message"
    }
    if {[catch {check_placement -verbose} message]} {
        flow::fail "check_placement after the mend: $message"
    }
    dict for {name inst} $clock_insts {
        $inst setPlacementStatus FIRM
    }
    global_connect
    flow::save 5_global_route_clock
    flow::finish
    exit
}

# Layers
# Over the slices the top has only M6 and M7, which the floorplan's obstructions hold.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The lower layers keep a quarter of their tracks for the detailed router, and the
# wide upper layers a sixth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
pin_access
set congestion [file join $flow::reports 5_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    flow::fail "global route: $message"
    flow::save 5_global_route
    flow::finish
}
estimate_parasitics -global_routing
set label [dict get {measure "global route" repair "clock mended"} $step]
set slack_lines [flow::corner_slack $label]
lappend slack_lines [clock_spread $label]
lappend slack_lines [electrical_violators $label]

# Measure
# The trunk to the slices is mended only over the limit itself, because a repeater
# there moves all eight slices against the top's registers.
if {$step eq "measure"} {
    flow::clock_report 5_global_route_measure clk_core $clock_slew_limit
    flow::clock_report 5_global_route_measure_ring clk_ring $clock_slew_limit
    set trunk $slice_instances
    foreach slice $slice_instances {
        lappend trunk [[top::slice_gate $slice] getName]
    }
    set slow_corner [sta::find_scene slow]
    set far {}
    set kept 0
    dict for {net measured} [far_clock_loads $clock_mend_slew {clk_core clk_ring}] {
        set loads {}
        foreach name [dict get $measured loads] {
            set on_trunk [expr {[lindex $name 0] in $trunk || [string match clkbuf_slices_* [lindex $name 0]]}]
            if {$on_trunk && [flow::pin_slew [clock_pin [named_pin $name]] $slow_corner] <= $clock_slew_limit} {
                incr kept
                continue
            }
            lappend loads $name
        }
        if {[llength $loads]} {
            dict set far $net [dict replace $measured loads $loads]
        }
    }
    lappend slack_lines [format "global route: %d clock nets with loads over %.0f ps, %d trunk pins under the limit left as they are" \
        [dict size $far] $clock_mend_slew $kept]

    set groups [top_clock_groups]
    set routed [group_latencies $groups]
    grt::clear_route_guides
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
    set estimated [group_latencies $groups]
    set offsets [dict map {key latency} $routed {expr {$latency - [dict get $estimated $key]}}]
    set handle [open $clock_plan w]
    puts $handle [dict create far $far offsets $offsets mean [dict get $routed mean]]
    close $handle
    set handle [open [file join $flow::reports 5_global_route_measure.txt] w]
    puts $handle [join $slack_lines \n]
    close $handle
    puts [join $slack_lines \n]
    flow::finish
    exit
}

# Repair on global-route parasitics
# Each repair is followed by legalization, and only the nets that it moved are routed
# again. The clock buffers are left alone, so that the balance above holds.
proc reroute_moved {} {
    global legalize_reach
    global_route -start_incremental
    if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
        flow::fail "detailed_placement: $message"
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set clock_cells [clock_cells]
set_dont_touch $clock_cells

# Electrical repair sees the scan enables free, as at placement, since it passes over
# a net that case analysis holds constant.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
reroute_moved
repair_timing -setup -setup_margin $setup_margin
reroute_moved
lappend slack_lines {*}[flow::corner_slack "setup repair"]

# Hold repair sees the scan pins free and keeps a setup margin, as at the clock tree
# stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */HB*]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Hold repair puts delay cells on input nets that also feed setup-critical registers,
# which took the slow corner from -49 to -162 ps at global route, so setup is
# repaired once more after it. The delay cells are weak, and slew and load are
# repaired again after them with the same margins.
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
reroute_moved
unset_dont_touch $clock_cells
lappend slack_lines {*}[flow::corner_slack "hold and setup repair"]
lappend slack_lines [clock_spread "repaired"]
lappend slack_lines [electrical_violators "repaired"]
global_connect

# Checks
flow::check_constraints 5_global_route
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_supplies
set antennas [check_antennas -report_file [file join $flow::reports 5_antennas_global.txt]]
if {$antennas} {
    flow::fail "$antennas antenna violations after global routing"
}

# Reports
set handle [open [file join $flow::reports 5_global_route_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::clock_report 5_global_route clk_core $clock_slew_limit
flow::clock_report 5_global_route_ring clk_ring $clock_slew_limit
flow::report 5_global_route_timing.txt {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow::summary 5_global_route
flow::save 5_global_route

# Detailed routing of the top takes over an hour, so it starts only with setup within
# 5% of the period at the slow corner and hold within 60 ps at every corner. The ECO
# stage repairs what is left on the routed parasitics, as in the slice.
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup_wns < -0.05 * $clock_period_ps || $hold_wns < -60.0} {
        flow::fail [format "global route %s: setup %.1f ps, hold %.1f ps, too far from closure to route" \
            $name $setup_wns $hold_wns]
    }
}
flow::finish
