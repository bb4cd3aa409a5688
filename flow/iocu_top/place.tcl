# iocu_top placement: timing-driven global placement, scan chains, repair and legalization

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib scan.tcl]
source [file join $kit::root flow lib top_scan.tcl]

flow::load 2_floorplan slow
read_liberty [file join $slice_views [dict get $slice_liberty slow]]
set block [ord::get_db_block]

# Placement and repair see the functional mode, with scan_en and scan_mode held low.
# Left free, scan_en would be timed at the core clock into some 7,000 scan enables
# across the die, which only the 10 ns shift clock ever asks of it.
flow::read_constraints $sdc_func

# Port buffers
remove_buffers
buffer_ports -inputs -outputs

# Global placement
# The unit regions hold the ports in the bands and the merge unit at mid-spine. The
# placer also spreads cells where routing would crowd, as it did at the head of the
# spine. With its stock bound on the density penalty's growth, the north band
# diverged on release-1's slice views and the placer went back to a snapshot that
# left the band unspread, so global route failed there. A bound of 1.03 converges.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
    -max_phi_coef 1.03
estimate_parasitics -placement
flow::save 3_place_global

# The regions have done their work once the units are placed. Repair buffers join no
# group, and the legalizer would keep them out of the bands, so the regions go here.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Placement buffers and port buffers
# The bands' regions keep every cell that is not a member out of the bands, and
# global placement's own repair buffers and the port buffers are not members. On the
# new core port some 650 u_core buffers, 520 output buffers and 350 input buffers
# stood in the spine just below the north band, so about 750 core and AXI bits
# crossed the head of the spine twice, and its vertical layers overflowed at global
# route. The placement buffers are removed for repair to build again, and the buffer
# at each port moves beside it. Global placement had put its own buffer at some 900
# ports in place of the port buffer, and those stay as port buffers.
proc port_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    return [lindex [$net getBTerms] 0]
}

set placement_buffers {}
set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input_port [port_of [[$inst findITerm A] getNet]]
    set output_port [port_of [[$inst findITerm Y] getNet]]
    if {$input_port ne "" || $output_port ne ""} {
        lappend port_buffers [list $inst [expr {$input_port ne "" ? $input_port : $output_port}]]
    } elseif {[regexp {(^|/)place[0-9]+$} [$inst getName]]} {
        lappend placement_buffers [$inst getName]
    }
}
if {[llength $placement_buffers]} {
    remove_buffers {*}$placement_buffers
}

set die [$block getDieArea]
set port_gap [flow::dbu 2.0]
foreach entry $port_buffers {
    lassign $entry inst port
    set port_box [$port getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    if {[$port_box yMin] > ([$die yMin] + [$die yMax]) / 2} {
        set y [expr {[$port_box yMin] - $port_gap - [[$inst getMaster] getHeight]}]
    } else {
        set y [expr {[$port_box yMax] + $port_gap}]
    }
    $inst setLocation $x $y
}
puts "port buffers: [llength $placement_buffers] placement buffers removed, [llength $port_buffers] port buffers moved"

# Scan chains
# clk_core flops fill the top's core chains and clk_ring flops its ring chain. The
# slices' chains already run from their scan_in ports to their scan_out ports in the
# netlist, with no top flop between, so they need no lockup latch.
set groups [top::flops_by_clock {clk_core clk_ring}]
set strip [flow::dbu 10.0]
set chains [concat \
    [top::stitch [dict get $groups clk_core] $scan_core_chains $strip first_stage $scan_chain_limit] \
    [top::stitch [dict get $groups clk_ring] [list $scan_ring_chain] $strip first_stage $scan_chain_limit]]
set handle [open [file join $flow::reports 3_scan_chains.txt] w]
puts $handle [format "%-6s %6s  %-48s %s" chain flops first last]
foreach chain $chains {
    puts $handle [format "%-6s %6d  %-48s %s" {*}$chain]
}
close $handle

# Electrical and timing repair
# Electrical repair sees the scan pins free, so that scan_en and scan_mode get their
# buffer trees, and timing repair the functional mode again. Without a fanout bound,
# slew repair strings the buffers of a wide net in series. scan_en, with some 7,200
# loads, came out about 40 buffers deep and took over 3 ns, so the bound of 24 makes
# trees of it and of the other wide enables. Wires are cut at the length that a
# buffer drives within the slew limit, as global placement's own repair does.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 24 [current_design]
repair_design -max_wire_length [expr {[rsz::find_max_wire_length] * 1e6}]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0
repair_design

# Legalization
# Repair puts some repeaters of the core links over a slice, up to half a slice width
# from the nearest row, so the legalizer may move a cell that far.
if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
    flow::fail "detailed_placement: $message"
}
optimize_mirroring
global_connect
estimate_parasitics -placement

# Checks
scan::check $chains
flow::check_constraints 3_place
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros
flow::check_supplies

# Reports at the slow corner
flow::report 3_place_timing.txt {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
flow::report 3_place_paths.txt {
    puts "ingress bus, port register to the slices"
    report_checks -path_delay max -through [get_pins u_slice*/ig_*] -format end -group_path_count 10
    puts "output bus, slices to the AXI port"
    report_checks -path_delay max -through [get_pins u_slice*/ob_*] -format end -group_path_count 10
    puts "head-ready to send"
    report_checks -path_delay max -through [get_pins u_slice*/rdy_head] -format end -group_path_count 10
    report_checks -path_delay max -through [get_pins u_slice*/snd_valid] -format end -group_path_count 10
    puts "core links"
    report_checks -path_delay max -through [get_pins u_slice*/ir_*] -format end -group_path_count 10
    report_checks -path_delay max -through [get_pins u_slice*/ntd_*] -format end -group_path_count 10
    report_checks -path_delay max -through [get_pins u_slice*/nt_*] -format end -group_path_count 10
    puts "slice clock gate enables"
    report_checks -path_delay max -through [get_pins u_slice*/busy] -format end -group_path_count 10
}
flow::report 3_place_area.txt {
    report_design_area
    report_cell_usage
}
flow::summary 3_place

flow::save 3_place
flow::finish
