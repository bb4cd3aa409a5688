# Threshold swaps on the extracted wires of the ECO's new route

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join $kit::root flow $design clock_repair.tcl]

flow::load 5_eco {slow fast}
set ::clock_tree_built 1
flow::read_constraints $sdc_func
set block [ord::get_db_block]

# Parasitics of the new route, extracted in a session of their own
set spef [file join $flow::out 5_eco.spef]
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set slack_lines [flow::corner_slack "ECO route"]

# Swaps
# The new route took up to 17 ps of setup off what the ECO's repair had left, and no
# further change may move a cell or a wire. A cell's SLVT twin has the same size and
# pins, so the slowest cell on the worst functional path is swapped to it, one at a
# time, until the slow corner has the margin. The resizer's own swap stopped the
# session (signal 11 in the global router's callback), so the masters are swapped
# in the database directly. Clock cells and SRAMs keep theirs.
set margin 5.0
set limit 200
set slvt [lindex $vt_list end]
set clock_cells [dict create {*}[concat {*}[lmap cell [clock_cells] {list [get_full_name $cell] 1}]]]
set tried {}
set swapped {}
while {[llength $swapped] < $limit} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} break
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set name [get_full_name [get_cells -of_objects $pin]]
            set delay [expr {$arrival - $previous}]
            set inst [$block findInst $name]
            if {$inst ne "NULL" && ![dict exists $clock_cells $name] && ![dict exists $tried $name] && $delay > $best_delay} {
                set master [[$inst getMaster] getName]
                if {[regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base vt] && $vt ne "SL"} {
                    set best $inst
                    set best_delay $delay
                }
            }
        }
        set previous $arrival
    }
    if {$best eq ""} break
    dict set tried [$best getName] 1
    set old [$best getMaster]
    regexp {^(\w+?)_ASAP7_75t_} [$old getName] -> base
    set new [odb::dbDatabase_findMaster [ord::get_db] [kit::cell $base $slvt]]
    if {$new eq "NULL"} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        flow::fail "[$best getName]: [$new getName] has another size than [$old getName]"
        break
    }
    $best swapMaster $new
    lappend swapped [format "%s %s -> %s at %.1f ps" [$best getName] [$old getName] [$new getName] \
        [get_property $path slack]]
}
puts "eco vt: [llength $swapped] cells swapped to SLVT"
foreach line $swapped {
    puts "  $line"
}
lappend slack_lines {*}[flow::corner_slack "swapped"]

# Hold can only lose by a swap, so it is checked here at both corners, with the
# scan pins free as well for the shift paths.
unset_case_analysis [get_ports {scan_en scan_mode}]
lappend slack_lines {*}[flow::corner_slack "swapped, scan free"]
foreach name [sta::scenes] {
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]
    if {$hold_wns < 0.0} {
        flow::fail [format "the swaps left %.1f ps of hold at the %s corner" $hold_wns $name]
    }
}

set handle [open [file join $flow::reports 5_eco_vt_slack.txt] w]
puts $handle [join [concat $slack_lines [list "swapped to SLVT: [llength $swapped]"] $swapped] \n]
close $handle
flow::save 5_eco_vt
flow::finish
