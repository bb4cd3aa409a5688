# iocu_top timing of one stage in one mode, at the slow and fast corners

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
flow::load $stage {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built [regexp {^[4-6]_} $stage]
flow::read_constraints [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

# The final stage has its extracted SPEF, and the earlier ones are estimated from
# the placement.
set spef [file join $flow::out $stage.spef]
if {[file exists $spef]} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
} else {
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
}

set slack_lines [flow::corner_slack "$stage $mode"]
set handle [open [file join $flow::reports ${stage}_${mode}_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::report ${stage}_${mode}_timing.txt {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format end
        report_checks -path_delay min -corner $corner -group_path_count 10 -format end
        report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow::finish
