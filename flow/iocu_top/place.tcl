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
# spine.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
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

# Slice scan ends
# Each slice chain runs from its scan_in port to its scan_out port with no top flop
# between, so the chains of the northern rows end about 450 um from their ports. The
# timing-driven placer buffers those wires at up to 180 um and leaves the port buffer
# mid-spine, which repair does not undo, so they missed their port budget. Each wire
# keeps only its port buffer, moved beside the port, and repair buffers it again from
# the slice pin.
proc buffers_to_port {net} {
    set buffers {}
    while {[llength [$net getBTerms]] == 0} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
        if {$inst eq "" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            return ""
        }
        lappend buffers $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $buffers
}

set removed 0
foreach slice $slice_instances {
    foreach iterm [[$block findInst $slice] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_out* $pin]} continue
        set slice_net [$iterm getNet]
        set buffers [buffers_to_port $slice_net]
        if {![llength $buffers]} {
            flow::fail "$slice/$pin does not reach its port through buffers alone"
            continue
        }
        set port_buffer [lindex $buffers end]
        foreach buffer [lrange $buffers 0 end-1] {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
        if {[llength $buffers] > 1} {
            [$port_buffer findITerm A] connect $slice_net
        }
        set port_box [[lindex [[[$port_buffer findITerm Y] getNet] getBTerms] 0] getBBox]
        $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + [flow::dbu 2.0]}]
    }
}
puts "scan ends: $removed placement buffers removed from the slice chains"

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
# trees of it and of the other wide enables.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 24 [current_design]
repair_design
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
