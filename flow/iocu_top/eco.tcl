# iocu_top ECO on the routed database: repair on extracted parasitics, a new route of
# every net and a repair on its own extraction, or with ECO_ROUTE=changed a route of
# the nets that the repair changed

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]
source [file join $kit::root flow lib clock_repair.tcl]

flow::load 5_route {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)

# Layout before the repair
set block [ord::get_db_block]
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
# A load over 50 ps at the slow corner gets a repeater beside it or a larger driver,
# as in the slice. Release-1.0 left one trunk repeater's input at 73.1 ps.
set clock_vt [lindex $vt_list 0]
repair_clock_slew [far_clock_loads 50.0 {clk_core clk_ring}] eco

# Repair
# Setup is repaired in the functional mode. Hold repair sees the scan pins free, for
# the shift paths along the chains, and uses plain buffers, since the kit's delay
# cells end up on long wires after the reroute. Setup is repaired once more after it.
# The new route below changes every wire, so slew, load and setup keep margins.
# Without them top-route-4 came out of it with 318 pins over the slew limit, up to
# 492 ps behind an AO21x1 on 31 fF, and setup 93 ps worse than the repair saw.
# Electrical repair also sees the scan enables free. With them held by case analysis
# it passed over their nets, and release-1.0 kept a BUFx2 driving 24 clock gates'
# SE pins at 449 ps.
set clock_cells [clock_cells]
set_dont_touch $clock_cells
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $clock_cells
if {$eco_route eq "changed"} {
    set legalize [list flow::legalize_changed $snapshot]
} else {
    set legalize detailed_placement
}
if {[catch {{*}$legalize -max_displacement [list $legalize_reach $legalize_reach]} kept]} {
    flow::fail "detailed_placement: $kept"
}
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Wires
# By default every signal wire is taken up and the block is routed again from a
# fresh global route, as in the slice. With ECO_ROUTE=changed only the nets that the
# repair changed are routed again, and every other net keeps the wires that it was
# repaired on. A full new route took 7,717 s in top-gr-8 and left a gated output
# group 107 ps early. That mode did not converge in its trials on the slice
# (slice-eco-5), so it is off by default.
if {$eco_route eq "changed"} {
    set changed [flow::release_changed_nets $snapshot]
} else {
    flow::release_all_nets
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route

# Detailed route
# The router is stopped after 30 passes rather than left on a stubborn tile, and the
# stage fails on what is left.
set violations_file [file join $flow::reports 5_eco_drc.rpt]
if {$eco_route eq "changed"} {
    set violations [flow::route_changed $changed $violations_file 30 $signal_layers]
} else {
    detailed_route -output_drc $violations_file -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1
    set violations [lindex [flow::marker_nets $violations_file] 0]
}
puts "eco: $violations violations left by the router"
if {$violations} {
    flow::fail "$violations routing violations, see reports/5_eco_drc.rpt"
}

# Repair on the new route
# The full new route moved the worst setup slack by about 50 ps from what the
# repair above saw and left 41 pins over the slew limit (top-eco-4). So the new
# route is extracted in a session of its own, slew, load, setup and hold are
# repaired on it, and only the nets that this changes are routed again, in this
# session, as in the slice. The clock nets are left as routed.
if {$eco_route eq "full"} {
    flow::save 5_eco_routed
    set ::env(EXTRACT_STAGE) 5_eco_routed
    exec openroad -no_init -no_splash -exit -threads $flow::threads \
        [file join $kit::root flow lib extract.tcl] >@ stdout 2>@ stderr
    foreach corner [sta::scenes] {
        read_spef -corner $corner [file join $flow::out 5_eco_routed.spef]
    }
    lappend slack_lines {*}[flow::corner_slack "new route"]
    set snapshot [flow::layout_snapshot]
    set_dont_touch $clock_cells
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin 5
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 5
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    unset_dont_touch $clock_cells
    if {[catch {flow::legalize_changed $snapshot -max_displacement [list $legalize_reach $legalize_reach]} kept]} {
        flow::fail "detailed_placement after the repair on the new route: $kept"
    }
    puts "eco: $kept cells kept in place after the repair on the new route"
    set changed [flow::release_changed_nets $snapshot]
    if {[llength $changed]} {
        global_route
        set violations [flow::route_changed $changed $violations_file 30 $signal_layers]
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
set antennas [check_antennas -report_file [file join $flow::reports 5_eco_antennas.txt]]
if {$antennas} {
    flow::fail "$antennas antenna violations after the ECO route"
}

set handle [open [file join $flow::reports 5_eco_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::save 5_eco
flow::finish
