# ECO stage on the routed database: repair on extracted parasitics, then a new
# route

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 5_route {slow fast}
set ::iocu_scan_free 1
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]

# Parasitics of the routed wires
set spef [file join $flow::out 5_route.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set slack_lines [flow::corner_slack "routed"]

# Repair
# Hold repair at the tree and at global route put the kit's weak delay cells
# (HB4xp67) on nets that the router then made long, up to 39 fF and 940 ps of slew.
# Electrical repair buffers or resizes those first, setup repair follows, and hold
# is repaired with plain buffers only.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Wires
# Rerouting only the nets that the repair changed left the router with the old wires
# of their neighbours and 850,000 markers, so every signal wire is taken up and the
# block is routed again from a fresh global route.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route

# Detailed route
set violations_file [file join $flow::reports 5_eco_drc.rpt]
detailed_route -output_drc $violations_file -drc_report_iter_step 10 -verbose 1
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

set handle [open [file join $flow::reports 5_eco_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::save 5_eco
flow::finish
