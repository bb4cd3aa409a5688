# ECO stage on the routed database: repair on the routed parasitics, then a route of
# the nets that the repair changed

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]

flow::load 5_route {slow fast}
set ::iocu_scan_free 1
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
    flow::fail "no parasitics of the routed slice at $spef"
    flow::finish
}
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set slack_lines [flow::corner_slack "routed"]

# Cells and connections before the repairs
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# Clock tree on the routed wires
# The tree was mended and balanced on the global route. Loads that still read over
# 50 ps at the slow corner, which leaves 10 ps of the 60 ps limit for the reroute,
# get repeaters or a larger driver, and the groups are balanced again both ways
# about the mean arrival of all registers, so that a repeater on a trunk does not
# leave the branch behind it late.
source [file join $kit::root flow $design clock_repair.tcl]
set clock_vt [lindex $vt_list 0]
set sram_launch [sram_launch_registers]
repair_clock_slew [far_clock_loads 50.0] eco
balance_clock_groups [slice_clock_groups] mean 20.0 3 {} eco
balance_sram_clocks $sram_launch 20.0 20.0 2 {} eco
lappend slack_lines [port_register_spread "eco balanced"]

# Delay cells on setup paths
# Hold repair before routing put the kit's delay cells on the ingress paths against
# clock latencies that the routed tree no longer has, and those paths now miss setup.
# A delay cell on a path that misses setup is taken out where the hold slack through
# it, less its own delay at the fast corner, stays above the margin. Hold repair
# below puts back whatever the estimate of the shorter wire calls for.
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
        if {[string match HB* [get_property $inst ref_name]]} {
            dict set candidates [get_full_name $inst] 1
        }
    }
}
set removed 0
foreach name [dict keys $candidates] {
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay < $hold_margin} continue
    remove_buffers $name
    incr removed
}
puts "eco: $removed delay cells taken off setup paths"

# Repair
# Hold repair at the tree and at global route put the kit's weak delay cells
# (HB4xp67) on nets that the router then made long, up to 39 fF and 940 ps of slew.
# Electrical repair buffers or resizes those first, setup repair follows, and hold
# is repaired with plain buffers only. Slew and load keep a margin, because the
# reroute made some nets longer than the repair saw them.
set clock_cells [clock_cells]
set_dont_touch $clock_cells
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $clock_cells

# Legalization
# Cells that the repairs left as they were stay where they are, so that only new and
# resized cells move and the wires of every other net can be kept. An earlier route
# of only the changed nets, with every cell free to move, left the router 850,000
# markers against the old wires of the neighbours.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Nets to route again
# Every net on a cell that is new, resized or moved, and every net whose pins
# changed, loses its wire, and the kept nets lose their guides, so that the detailed
# router takes only the changed nets.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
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
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $locked] cells kept in place, [dict size $changed] nets to route again"

# Global route
# The incremental global route stopped with GRT-0703 at the first clock repeater on
# the routed slice, so the slice is routed globally afresh, and only the changed
# nets keep their guides.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -resistance_aware
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    $net clearGuides
}

# Detailed route
# A pin can lose its access point to a cell that legalization put beside it, and the
# router then stops (DRT-1231) on a net that the repairs did not touch. Such a net
# loses its wire and gets a guide again, and the router runs once more.
set violations_file [file join $flow::reports 5_eco_drc.rpt]
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $violations_file -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$status} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt >= 2 || ![llength $pins]} {
        flow::fail "detailed_route: $message"
        flow::finish
    }
    set blocked {}
    foreach {match pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $term_name] getNet]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set blocked [$net getName] 1
    }
    puts "eco: the router stopped on [dict size $blocked] pins without access, attempt [expr {$attempt + 1}]"
    global_route -resistance_aware
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            $net clearGuides
        }
    }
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
set handle [open [file join $flow::reports 5_eco_slack.txt] w]
puts $handle [join $slack_lines \n]
close $handle
flow::finish
