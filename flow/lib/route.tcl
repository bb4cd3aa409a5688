# Detailed route stage

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 5_global_route {slow fast}
set ::iocu_scan_free 1
set ::clock_tree_built 1
flow::read_constraints $sdc_func

# Guides
# The database keeps no global route, so it is run again with the same settings to
# give the detailed router its guides.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![info exists layer_adjustments]} {
    set layer_adjustments [list [join $signal_layers -] 0.25]
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
flow::macro_edge_adjustments [lindex $signal_layers end]
pin_access
if {[catch {global_route -resistance_aware} message]} {
    flow::fail "global route: $message"
    flow::finish
}
estimate_parasitics -global_routing
set slack_lines [flow::corner_slack "global route"]

# Antennas
# The kit has no antenna rules and no diode cell, so the check is expected to find
# nothing and there is nothing to repair with.
set antennas [check_antennas -report_file [file join $flow::reports 5_antennas_global.txt]]
if {$antennas} {
    flow::fail "$antennas antenna violations after global routing"
}

# Detailed route
# The slice's route reached 37 markers after six passes and then spent hours in
# stubborn-tile passes on them, so the router stops after eight passes. The ECO stage
# repairs on these wires, takes every signal wire up and routes the slice again, and
# that route must end clean.
set violations_file [file join $flow::reports 5_route_drc.rpt]
detailed_route -output_drc $violations_file -output_maze [file join $flow::out maze.log] \
    -drc_report_iter_step 10 -droute_end_iter 8 -verbose 1
set violations 0
if {[file exists $violations_file]} {
    set handle [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "route: $violations violations left by the router for the ECO stage"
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
