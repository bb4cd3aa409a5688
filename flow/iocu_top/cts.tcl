# iocu_top clock tree stage: trees, timing repair at the slow and fast corners, legalization

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]
source [file join $kit::root flow lib top_floorplan.tcl]

flow::load 3_place {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement

# Clock trees
source [file join $kit::root flow iocu_top clock.tcl]
detailed_placement

# The clock cells stay where the tree put them. Hold repair adds some 5,000 buffers,
# and legalizing around them moved leaf buffers far enough to take their input slew
# to 247 ps.
foreach port {clk_core clk_ring} {
    foreach iterm [flow::clock_network $port] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# Port budgets follow the tree from here on, since they count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
flow::read_constraints $sdc_func
estimate_parasitics -placement
set slack_lines [flow::corner_slack "tree"]
flow::save 4_cts_tree

# Timing repair
# Electrical repair sees the scan enables free, as at placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
lappend slack_lines {*}[flow::corner_slack "setup repair"]

# Setup is repaired in the functional mode, since scan_en would otherwise be timed at
# the core clock into every scan flop. Hold repair sees the scan pins free, so that
# the shift paths between the flops of a chain are repaired too, and may use the
# kit's delay cells, as in the slice. It leaves each path it delays 10 ps of setup,
# because the hold buffers of top-route-4 left ingress-to-merge paths 13 ps short.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */HB*]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Hold repair puts delay cells on input nets that also feed setup-critical registers,
# which took the slow corner from -49 to -162 ps at global route, so setup is
# repaired once more after it.
repair_timing -setup -setup_margin 0
lappend slack_lines {*}[flow::corner_slack "hold and setup repair"]

# Legalization
if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
    flow::fail "detailed_placement: $message"
}
optimize_mirroring
global_connect
estimate_parasitics -placement
lappend slack_lines {*}[flow::corner_slack "legalized"]
report_port_spread "legalized"

# Checks
flow::check_constraints 4_cts
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros
flow::check_supplies

# Reports
set handle [open [file join $flow::reports 4_cts_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::clock_report 4_cts clk_core $clock_slew_limit
flow::clock_report 4_cts_ring clk_ring $clock_slew_limit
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
