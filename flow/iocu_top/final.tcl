# iocu_top final stage: fill, the final database, netlist and DEF, extraction and timing

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_eco"}]
flow::load $source_stage {slow fast typical}
foreach corner {slow fast typical} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func

# Fill
# Plain fillers only, in every Vt, as in the slice.
set fillers {}
foreach vt $vt_list {
    lappend fillers [kit::cell FILLER $vt] [kit::cell FILLERxp5 $vt]
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros
flow::check_supplies

# Final database, DEF and netlist
# All three are written ahead of extraction, which drops the router's patches.
flow::save 6_final
write_def [file join $flow::out 6_final.def]
write_verilog -remove_cells $fillers [file join $flow::out 6_final.v]

# Extraction
set spef [file join $flow::out 6_final.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}

# Reports
set slack_lines [flow::corner_slack "final"]
set handle [open [file join $flow::reports 6_final_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::clock_report 6_final clk_core $clock_slew_limit
flow::clock_report 6_final_ring clk_ring $clock_slew_limit
flow::report 6_final_timing.txt {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow::report 6_final_area.txt {
    report_design_area
    report_cell_usage
}
flow::summary 6_final
flow::finish
