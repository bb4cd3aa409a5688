# iocu_top global route and repair on its parasitics

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

flow::load 4_cts {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)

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
set slack_lines [flow::corner_slack "global route"]

# Repair on global-route parasitics
# Each repair is followed by legalization, and only the nets that it moved are routed
# again.
proc reroute_moved {} {
    global legalize_reach
    global_route -start_incremental
    if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
        flow::fail "detailed_placement: $message"
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
repair_design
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
# repaired once more after it.
repair_timing -setup -setup_margin 0
reroute_moved
lappend slack_lines {*}[flow::corner_slack "hold and setup repair"]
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
