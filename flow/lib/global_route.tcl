# Global route stage: global route and repair on its parasitics

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The stage runs in four sessions. The first routes the tree database and measures
# the clock tree on the route, the second mends the tree, the third routes that
# afresh and repairs on it, and the fourth routes the repaired slice afresh and
# applies the gate.
set step $::env(GLOBAL_ROUTE_STEP)
flow::load [dict get {measure 4_cts mend 4_cts repair 5_global_route_clock gate 5_global_route_repaired} $step] {slow fast}
set ::iocu_scan_free 1
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
source [file join $kit::root flow $design clock_repair.tcl]
set clock_vt [lindex $vt_list 0]
set clock_plan [file join $flow::out 5_global_route_clock.txt]

# Clock tree on routed wires
# The tree was built and balanced on estimated wires. On the global route a few long
# clock nets read over 60 ps of slew, and the ECO's repeaters on them made whole
# branches 40 ps late at sign-off. Loads over 45 ps, the tree stage's own target,
# get repeaters here (with a bound of 50 ps, one load came out of the mended tree at
# 78 ps). The groups are then balanced again about the mean arrival of all
# registers, the reference of the port budgets, with delay buffers added in front of
# early groups and taken out in front of late ones.
# Repeaters for several loads stopped with EST-0104 (inconsistent parasitics state)
# in any session that had estimated parasitics, so the tree is measured on the route
# in one session and changed in the next, before any estimate. The balance then
# runs on estimated wires with the difference to the route added.
if {$step eq "mend"} {
    set handle [open $clock_plan]
    set plan [read $handle]
    close $handle
    set sram_launch [sram_launch_registers]
    repair_clock_slew [dict get $plan far] "global route"
    set_wire_rc -clock -layers $clock_layers
    estimate_parasitics -placement
    balance_clock_groups [slice_clock_groups] mean 20.0 3 {estimate_parasitics -placement} "global route" [dict get $plan offsets]
    balance_sram_clocks $sram_launch 20.0 20.0 3 {estimate_parasitics -placement} "global route"
    detailed_placement
    global_connect
    flow::save 5_global_route_clock
    flow::finish
    exit
}

# Layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Each block sets its adjustments in its setup. On the slice, heavier cuts on M2 and
# M3 to push long nets up ended in congestion, so it keeps an even 0.25.
if {![info exists layer_adjustments]} {
    set layer_adjustments [list [join $signal_layers -] 0.25]
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
flow::macro_edge_adjustments [lindex $signal_layers end]

# Global route
# Overflow stops the stage here, before detailed routing is started on a congested
# design. Layers are assigned by wire resistance, which moves long nets from M2 and
# M3 to M4 and M5. On the same placement the plain assignment read -488 ps of setup
# before repair, and this reads -143 ps. The route and ECO stages route again with
# the same option, so that the detailed router follows the same layers.
pin_access
set congestion [file join $flow::reports 5_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion -resistance_aware -verbose} message]} {
    flow::fail "global route: $message"
    flow::save 5_global_route
    flow::finish
}
estimate_parasitics -global_routing
set label [dict get {measure "global route" repair "clock mended" gate "rerouted"} $step]
set slack_lines [flow::corner_slack $label]
lappend slack_lines [port_register_spread $label]
if {$step eq "measure"} {
    set groups [slice_clock_groups]
    set far [far_clock_loads 45.0]
    set routed [group_latencies $groups]
    grt::clear_route_guides
    set_wire_rc -clock -layers $clock_layers
    estimate_parasitics -placement
    set estimated [group_latencies $groups]
    set offsets [dict map {key latency} $routed {expr {$latency - [dict get $estimated $key]}}]
    set handle [open $clock_plan w]
    puts $handle [dict create far $far offsets $offsets]
    close $handle
    set handle [open [file join $flow::reports 5_global_route_measure.txt] w]
    puts $handle [join $slack_lines \n]
    close $handle
    flow::finish
    exit
}

# Repair
# After the resistance-aware route, the incremental route that repair_design starts
# stopped with GRT-0183 (heap underflow in maze routing) on the first net that it
# moved, with or without the option. A second route in the same session left pins
# without a route (EST-0026). The repairs therefore start on the parasitics of this
# route and estimate the nets that they change from placement, and the repaired
# slice is routed again in a new session.
if {$step eq "repair"} {
    grt::clear_route_guides
    est::set_parasitics_src placement
    # The fresh route of the repaired slice read longer wires on some nets than the
    # repair saw (ir_addr[22]_reg/QN at 34 fF and 445 ps of slew), so slew and load
    # keep a margin.
    set clock_cells [clock_cells]
    set_dont_touch $clock_cells
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    lappend slack_lines {*}[flow::corner_slack "setup repair"]

    # The kit's delay cells serve hold repair here too, as at the clock tree stage.
    # Legalizing moved some of them up to 15 um from their loads, where an HB4xp67
    # gave 340 ps of slew, so slew and load are repaired once more after it.
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells */HB*]
    detailed_placement
    repair_design -slew_margin 20 -cap_margin 20
    unset_dont_touch $clock_cells
    detailed_placement
    lappend slack_lines {*}[flow::corner_slack "hold repair"]
    global_connect
    flow::save 5_global_route_repaired
    set handle [open [file join $flow::reports 5_global_route_repair_slack.txt] w]
    puts $handle [join $slack_lines \n]
    close $handle
    flow::finish
    exit
}
flow::save 5_global_route

# Clock and electrical figures of the fresh route
flow::clock_report 5_global_route clk_core 60
flow::report 5_global_route_electrical.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Detailed routing takes most of an hour, so it starts only with setup within 5% of
# the period at the slow corner and hold within 60 ps at every corner. The hold misses
# left here are on a few input ports into the ingress line file, which delay cells
# mend after routing without moving other wires.
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup_wns < -0.05 * $clock_period_ps || $hold_wns < -60.0} {
        flow::fail [format "global route %s: setup %.1f ps, hold %.1f ps, too far from closure to route" \
            $name $setup_wns $hold_wns]
    }
}
set handle [open [file join $flow::reports 5_global_route_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::finish

