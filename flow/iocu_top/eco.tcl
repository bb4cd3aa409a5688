# iocu_top ECO on the routed database: repair on extracted parasitics, then a new route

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

# Parasitics of the routed wires
set spef [file join $flow::out 5_route.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
write_spef $spef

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
if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
    flow::fail "detailed_placement: $message"
}
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Wires
# Every signal wire is taken up and the block is routed again from a fresh global
# route, as in the slice. The clock nets keep their non-default rule.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route

# Detailed route
set violations_file [file join $flow::reports 5_eco_drc.rpt]
# The router is stopped after 30 passes rather than left on a stubborn tile, and the
# stage fails on what is left.
detailed_route -output_drc $violations_file -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1
set violations 0
if {[file exists $violations_file]} {
    set handle [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "eco: $violations violations left by the router"
if {$violations} {
    flow::fail "$violations routing violations, see reports/5_eco_drc.rpt"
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
