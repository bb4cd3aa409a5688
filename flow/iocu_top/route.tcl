# iocu_top detailed route

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

flow::load 5_global_route {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Detailed route
# The first route took 3.5 hours and spent its last 2 in stubborn-tile passes on one
# short, so the router stops after 20 passes. The ECO stage repairs on these wires
# and then routes the top again, and that route must end clean.
set violations_file [file join $flow::reports 5_route_drc.rpt]
detailed_route -output_drc $violations_file -output_maze [file join $flow::out maze.log] \
    -drc_report_iter_step 10 -droute_end_iter 20 -verbose 1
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
# Timing is left to the final stage, which extracts the routed nets.
flow::report 5_route_area.txt {
    report_design_area
    report_cell_usage
}
flow::save 5_route
flow::finish
