# iocu_top ECO on the routed database: repair on the routed parasitics, then a route
# of the nets that the repair changed

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

flow::load 5_route {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $slice_views [dict get $slice_liberty $corner]]
}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set hold_margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]

# Parasitics of the routed wires
# The route stage extracts them after it has saved, since an extraction in this
# session would rewrite every wire and drop the router's patches on the wires that
# are kept.
set spef [file join $flow::out 5_route.spef]
if {![file exists $spef]} {
    flow::fail "no parasitics of the routed top at $spef"
    flow::finish
}
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set slack_lines [flow::corner_slack "routed"]

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Layers, and the global route's record of the routed nets, which it keeps through
# the repair
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Repair
# Setup is repaired in the functional mode. Hold repair sees both corners and the
# scan pins free, for the shift paths along the chains, and uses plain buffers,
# since the kit's delay cells end up on long wires. Setup is repaired once more
# after it. The changed nets are routed again below and may come out longer than
# their estimate, so slew, load and setup keep margins.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin

# Legalization
# Cells that the repair left as they were stay where they are, so that only new and
# resized cells move and the wires of every other net can be kept.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {[catch {detailed_placement -max_displacement [list $legalize_reach $legalize_reach]} message]} {
    flow::fail "detailed_placement: $message"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Nets to route again
# Every net on a cell that is new, resized or moved, and every net that the repair
# left without a wire, loses its wire. The kept nets lose their guides, so that the
# detailed router takes only the changed nets.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set changed [$net getName] $net
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $locked] cells kept in place, [dict size $changed] nets to route again"

# Global route of the changed nets
# Without congestion allowed, the incremental route of release-2's repaired top kept
# pulling nets of the crowded areas in. With it, the changed nets are routed where
# there is room, and the detailed router settles the rest. Run after the router's
# pin access, it left no signal wire in the design.
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    $net clearGuides
}

# Detailed route
# A net whose pin has no access point stops the router (DRT-1231), on nets that the
# repair did not touch. Those nets lose their wires too, and the router runs again.
set violations_file [file join $flow::reports 5_eco_drc.rpt]
for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $violations_file -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$status} break
    set blocked [lsort -unique [regexp -all -inline -line {DRT-1231.*? net (\S+)} $log]]
    set names [lmap {match name} $blocked {set name}]
    if {![llength $names]} {
        flow::fail "detailed_route: $message"
        break
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: router stopped on pin access, [llength $names] nets unrouted, attempt [expr {$attempt + 1}]"
}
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
flow::save 5_eco

# Timing on the new wires
# The database is saved first, since the extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
set eco_spef [file join $flow::out 5_eco.spef]
write_spef $eco_spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $eco_spef
}
lappend slack_lines {*}[flow::corner_slack "rerouted"]
flow::report 5_eco_electrical.txt {
    report_check_types -max_slew -max_capacitance -violators
}
set handle [open [file join $flow::reports 5_eco_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::finish
