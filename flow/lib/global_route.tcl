# Global route stage: global route and repair on its parasitics

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 4_cts {slow fast}
set ::iocu_scan_free 1
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)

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

# Global route
# Overflow stops the stage here, before detailed routing is started on a congested
# design.
pin_access
set congestion [file join $flow::reports 5_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    flow::fail "global route: $message"
    flow::save 5_global_route
    flow::finish
}
estimate_parasitics -global_routing
set slack_lines [flow::corner_slack "global route"]

# Repair on global-route parasitics
# Each repair is followed by legalization, and only the nets that it moved are routed
# again. Wrapping the repairs themselves in one incremental session instead left the
# rerouted slice 200 ps short of what the repair had reached.
proc reroute_moved {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
repair_design
reroute_moved
repair_timing -setup -setup_margin $setup_margin
reroute_moved
lappend slack_lines {*}[flow::corner_slack "setup repair"]

# The kit's delay cells serve hold repair here too, as at the clock tree stage.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
reroute_moved
lappend slack_lines {*}[flow::corner_slack "hold repair"]
global_connect
flow::save 5_global_route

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

