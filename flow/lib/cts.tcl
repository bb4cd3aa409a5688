# Clock tree stage: tree, timing repair at the slow and fast corners, legalization

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 3_place {slow fast}
set ::iocu_scan_free 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement

# Clock tree
source [file join $kit::root flow $design clock.tcl]
detailed_placement

# Port budgets follow the tree from here on, since the mean clock arrival at the
# registers moves the port delays.
set ::clock_tree_built 1
flow::read_constraints $sdc_func
estimate_parasitics -placement
set slack_lines [flow::corner_slack "tree"]
flow::save 4_cts_tree

# Timing repair
set clock_cells [clock_cells]
set_dont_touch $clock_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
lappend slack_lines {*}[flow::corner_slack "setup repair"]

# Hold repair may use the kit's delay cells (HB*xp67), which the kit bars with the
# other small cells. They give more delay for their area than a buffer, and the port
# and scan paths need a great deal of it.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
unset_dont_touch $clock_cells
lappend slack_lines {*}[flow::corner_slack "hold repair"]

# Legalization
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
lappend slack_lines {*}[flow::corner_slack "legalized"]
lappend slack_lines [port_register_spread "legalized"]

# Checks
flow::check_constraints 4_cts
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_supplies

# Reports
set handle [open [file join $flow::reports 4_cts_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::clock_report 4_cts clk_core 60
flow::report 4_cts_timing.txt {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow::report 4_cts_area.txt {
    report_design_area
    report_cell_usage
}
flow::summary 4_cts

flow::save 4_cts
flow::finish
