# Floorplan stage: netlist to a sized core with macros, pins, taps and the power grid

source [file join [file dirname [info script]] openroad.tcl]
source [file join $kit::root flow lib scan.tcl]

flow::read_libraries slow
flow::read_physical
read_verilog [file join $flow::out 1_synth.v]
link_design $design
flow::set_rc
flow::dont_use

# Scan flops
# Their area counts in the outline, so they go in before the core is sized.
scan::swap $scan_enable $scan_test_mode

# Outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $kit::site]
    if {$site ne "NULL"} break
}
set site_width [flow::microns [$site getWidth]]
set row_height [flow::microns [$site getHeight]]
set core_height [expr {$row_height * round(sqrt($core_area * $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $kit::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $kit::platform openRoad make_tracks.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Macros, pins and the power grid of the block
source [file join $kit::root flow $design floorplan.tcl]

# Ties fan out to single loads near their sinks
foreach {cell port} [list [kit::cell TIELOx1 [lindex $vt_list 0]] L [kit::cell TIEHIx1 [lindex $vt_list 0]] H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}
global_connect

# Checks
set ::iocu_scan_free 1
flow::read_constraints $sdc_func
flow::check_macros
flow::check_supplies 0
flow::report 2_floorplan_summary.txt {
    report_design_area
    report_cell_usage
}
flow::save 2_floorplan
flow::finish
