# Routing stage: global route, repair on its parasitics, detailed route

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 4_cts {slow fast}
set ::iocu_scan_free 1
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)

# Layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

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
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# The kit's delay cells serve hold repair here too, as at the clock tree stage.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
lappend slack_lines {*}[flow::corner_slack "hold repair"]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
lappend slack_lines {*}[flow::corner_slack "rerouted"]
global_connect
flow::save 5_global_route

# Antennas
# The kit has no antenna rules and no diode cell, so the check is expected to find
# nothing and there is nothing to repair with.
set antennas [check_antennas -report_file [file join $flow::reports 5_antennas_global.txt]]
if {$antennas} {
    flow::fail "$antennas antenna violations after global routing"
}

# Detailed route
set violations_file [file join $flow::reports 5_route_drc.rpt]
detailed_route -output_drc $violations_file -output_maze [file join $flow::out maze.log] \
    -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $violations_file]} {
    set handle [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "route: $violations violations left by the router"
if {$violations} {
    flow::fail "$violations routing violations, see reports/5_route_drc.rpt"
}
set antennas [check_antennas -report_file [file join $flow::reports 5_antennas.txt]]
if {$antennas} {
    flow::fail "$antennas antenna violations after detailed routing"
}

# Reports
set handle [open [file join $flow::reports 5_route_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::report 5_route_area.txt {
    report_design_area
    report_cell_usage
}

flow::save 5_route
flow::finish
