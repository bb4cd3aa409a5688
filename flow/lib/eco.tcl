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

# Clock slew
# The tree was built on estimated wires. On the routed wires some tree nets reach
# loads 20 to 50 um from their driver with up to 150 ps of slew, while the driver
# itself sees 20 ps, so the wire is at fault. Such loads (over 50 ps at the slow
# corner, which leaves 10 ps of the 60 ps limit for the reroute) are grouped within
# 10 um of each other, and each group gets a buffer of its own halfway between the
# driver and the group, which cuts the wire delay of each half to a quarter. A
# driver whose own output is over 40 ps is sized up one step instead.
set clock_vt [lindex $vt_list 0]
set slow_corner [sta::find_scene slow]
set next_size {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3}
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set far {}
foreach iterm [flow::clock_network clk_core] {
    if {[flow::pin_slew [sta_pin $iterm] $slow_corner] > 50.0} {
        dict lappend far [[$iterm getNet] getName] $iterm
    }
}
set resized 0
set split 0
dict for {net_name iterms} $far {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[flow::pin_slew [sta_pin $driver] $slow_corner] > 40.0 || [llength $iterms] == [llength [$net getITerms]] - 1} {
        if {[regexp {^((?:BUF|ICG)\w+?)(_ASAP7.*)$} [$master getName] -> size suffix] && [dict exists $next_size $size]} {
            replace_cell [[$driver getInst] getName] [dict get $next_size $size]$suffix
            incr resized
        }
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y members
            if {abs($x - $first_x) + abs($y - $first_y) <= [flow::dbu 10.0]} {
                lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    foreach group $groups {
        set members [lindex $group 2]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set buffer_x [expr {($driver_x + $sum_x / $count) / 2}]
        set buffer_y [expr {($driver_y + $sum_y / $count) / 2}]
        insert_buffer -buffer_cell [kit::cell BUFx4 $clock_vt] \
            -load_pins [lmap iterm $members {sta_pin $iterm}] \
            -location [list [flow::microns $buffer_x] [flow::microns $buffer_y]] \
            -buffer_name clkbuf_eco_$split -net_name clknet_eco_$split
        incr split
    }
}
puts "eco: clock slew, $split buffers added beside far loads, $resized drivers sized up"

# Latency balance
# The tree balanced the flops under each clock gate against the ungated flops on
# estimated wires. On the routed wires the gated groups spread over about 70 ps
# around the ungated flops, and those that come early cost the paths into them.
# Each gated group whose median latency at the slow corner is more than half a step
# under the ungated flops' median is padded at its gate with delay buffers of about
# 20 ps each, as the tree stage does.
proc flops_below {net} {
    set flops {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $iterm
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend flops [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return [list $flops $gates]
}
proc median_latency {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
lassign [flops_below [[$block findBTerm clk_core] getNet]] ungated gates
set target [median_latency $ungated]
set delay_cell [kit::cell BUFx2 $clock_vt]
set step 20.0
set padded 0
foreach gate $gates {
    set flops [lindex [flops_below [[[$gate getInst] findITerm GCLK] getNet]] 0]
    if {![llength $flops]} continue
    set count [expr {int(($target - [median_latency $flops]) / $step + 0.5)}]
    set inst [$gate getInst]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell \
            -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [flow::microns $x] [flow::microns $y]] \
            -buffer_name clkdelay_eco_$padded -net_name clkdelay_eco_net_$padded
        incr padded
    }
}
puts [format "eco: ungated flops at %.1f ps, %d delay buffers added at %d clock gates" $target $padded [llength $gates]]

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
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
lappend slack_lines {*}[flow::corner_slack "repaired, estimated"]

# Wires
# Rerouting only the nets that the repair changed left the router with the old wires
# of their neighbours and 850,000 markers, so every signal wire is taken up and the
# block is routed again from a fresh global route. The root nets of the tree keep
# their wide, spaced rule.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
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
global_route -resistance_aware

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
