# Placement stage: timing-driven global placement, scan chains, repair and legalization

source [file join [file dirname [info script]] openroad.tcl]
source [file join $kit::root flow lib scan.tcl]

flow::load 2_floorplan slow

# The scan pins stay free here, so that repair also sees the shift paths.
set ::iocu_scan_free 1
flow::read_constraints $sdc_func

# Port buffers
# Synthesis buffers go first, then every switching port gets its own buffer, so the
# slice's pins see one known load and drive.
remove_buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
flow::slack "global placement"
flow::save 3_place_global

# Scan chains
set strip [flow::dbu [expr {8 * 0.270}]]
set chain_report [scan::stitch $scan_chains $strip $sync_first_stage]
set handle [open [file join $flow::reports 3_scan_chains.txt] w]
puts $handle [format "%-6s %6s  %-40s %s" chain flops first last]
foreach chain $chain_report {
    puts $handle [format "%-6s %6d  %-40s %s" {*}$chain]
}
close $handle
foreach chain $chain_report {
    if {[lindex $chain 1] > $scan_chain_limit} {
        puts [format "scan: chain %d holds %d flops, above the aim of %d" [lindex $chain 0] [lindex $chain 1] $scan_chain_limit]
    }
}

# Electrical and timing repair
estimate_parasitics -placement
repair_design
flow::slack "electrical repair"
repair_timing -setup -setup_margin $setup_margin
flow::slack "timing repair"

# Legalization
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# Checks
flow::check_constraints 3_place
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros
flow::check_supplies
scan::check $chain_report

# Reports at the slow corner
flow::report 3_place_timing.txt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow::report 3_place_area.txt {
    report_design_area
    report_cell_usage
}
flow::summary 3_place

flow::save 3_place
flow::finish
