# iocu_top floorplan: slices, pins, unit regions, taps and the power grid

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib scan.tcl]
source [file join $kit::root flow lib top_floorplan.tcl]

# Design
flow::read_physical
read_lef $slice_lef
flow::read_libraries slow
read_liberty [file join $slice_views [dict get $slice_liberty slow]]
read_verilog [file join $flow::out 1_synth.v]
link_design $design
flow::dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Scan flops
scan::swap $scan_enable $scan_test_mode

# Slice outline and grid step
set slice_master [[ord::get_db] findMaster $slice_design]
set slice_width [flow::microns [$slice_master getWidth]]
set slice_height [flow::microns [$slice_master getHeight]]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $kit::site]
    if {$site ne "NULL"} break
}
set site_width [flow::microns [$site getWidth]]
set row_height [flow::microns [$site getHeight]]
set m4_pitch [flow::microns [[$tech findLayer M4] getPitchY]]
set m8_pitch [flow::microns [[$tech findLayer M8] getPitchY]]
set grid_step [expr {[flow::microns [top::lcm [flow::dbu $row_height] [flow::dbu $m4_pitch]]]}]

# Die
# Two slice columns either side of the spine, four rows between the south and north
# bands. Slice rows start on the grid step, so that the slices' M4 pins meet the top's
# tracks and their rows and the mesh repeat exactly from one row to the next.
lassign [top::row_and_mesh_pitch $slice_height $grid_step 2.0 $channel_max $m8_pitch $mesh_pitch_max] row_pitch mesh_pitch
set channel [expr {$row_pitch - $slice_height}]
# The core stops short of the die on every side, so that no rail reaches the die edge
# and becomes a supply pin there.
set core_width [expr {ceil((2 * $slice_width + $spine_width) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set south_edge [expr {round($band_height / $grid_step) * $grid_step}]
set north_edge [expr {$south_edge + 3 * $row_pitch + $slice_height}]
set die_height [expr {ceil(($north_edge + $north_band_height) / $grid_step) * $grid_step}]
set spine [expr {$core_width - 2 * $slice_width}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit::site
source [file join $kit::platform openRoad make_tracks.tcl]
set_routing_layers -signal [join $signal_layers -]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, channel %.3f um, mesh pitch %.3f um" \
    $slice_width $slice_height $die_width $die_height $spine $channel $mesh_pitch]

# Slices
# Slice s stands in row s/2 from the south. Even slices are west at R0 and odd slices
# east at MY, so every slice has its pin edge on the spine.
foreach slice $slice_instances {
    set index [string range $slice [string length u_slice] end]
    set y [expr {$south_edge + ($index / 2) * $row_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name $slice -location [list $core_margin $y] -orientation R0
    } else {
        place_macro -macro_name $slice -location [list [expr {$die_width - $core_margin - $slice_width}] $y] -orientation MY
    }
}

# Routing blockages over the slices
# The top routes M6 and M7 over a slice and nothing below. The blockage stops short of
# the slice's pins on its spine edge, so the router can still reach them.
set pin_depth 0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_depth [expr {max($pin_depth, [$slice_master getWidth] - [$box xMin])}]
        }
    }
}
set pin_clearance [expr {$pin_depth + [flow::dbu 1.0]}]
foreach slice $slice_instances {
    set box [[$block findInst $slice] getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[[$block findInst $slice] getOrient] eq "R0"} {
        set x1 [expr {$x1 - $pin_clearance}]
    } else {
        set x0 [expr {$x0 + $pin_clearance}]
    }
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
}

# Pins
# Ingress in the middle of the south edge, at the foot of the spine, with the clocks
# and resets at its centre, the ring to the west and scan to the east. AXI in the
# middle of the north edge, at the head of the spine, with cores 0 to 3 to the west
# and cores 4 to 7 to the east.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc bus_bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

set middle [expr {$die_width / 2}]
set bus_west [expr {$middle - $pin_bus_half_width}]
set bus_east [expr {$middle + $pin_bus_half_width}]
set edge_east [expr {$die_width - $pin_edge_gap}]

set_io_pin_constraint -region bottom:[span [expr {$middle - 2.0}] [expr {$middle + 2.0}]] \
    -pin_names {clk_core rst_core_n clk_ring rst_ring_n}
set_io_pin_constraint -region bottom:[span $bus_west [expr {$middle - 2.0}]] -pin_names [port_names {ig_valid ig_ready ig_hdr*}]
set_io_pin_constraint -region bottom:[span [expr {$middle + 2.0}] $bus_east] -pin_names [port_names {ig_data* ig_strb*}]
set_io_pin_constraint -region bottom:[span $pin_edge_gap $bus_west] -pin_names [port_names {ring_*}]
set_io_pin_constraint -region bottom:[span $bus_east $edge_east] -pin_names [port_names {scan_*}]

set_io_pin_constraint -region top:[span $bus_west $bus_east] -pin_names [port_names {axi_*}]
set west_cores {}
set east_cores {}
for {set core 0} {$core < 8} {incr core} {
    set bits [concat \
        [list "cpu_nt_valid\[$core\]" "cpu_nt_ready\[$core\]" "cpu_inv_valid\[$core\]" "cpu_inv_ready\[$core\]" "cpu_ack_valid\[$core\]" "cpu_ack_ready\[$core\]"] \
        [bus_bits cpu_nt_data [expr {40 * $core}] [expr {40 * $core + 39}]] \
        [bus_bits cpu_inv_data [expr {36 * $core}] [expr {36 * $core + 35}]]]
    if {$core < 4} {
        lappend west_cores {*}$bits
    } else {
        lappend east_cores {*}$bits
    }
}
set_io_pin_constraint -region top:[span $pin_edge_gap $bus_west] -pin_names $west_cores
set_io_pin_constraint -region top:[span $bus_east $edge_east] -pin_names $east_cores

place_pins -hor_layers M6 -ver_layers $top_pin_layers \
    -min_distance $top_pin_pitch_tracks -min_distance_in_tracks \
    -exclude left:* -exclude right:*

# Taps
tapcell \
    -distance 25 \
    -tapcell_master [kit::cell TAPCELL [lindex $vt_list 0]] \
    -endcap_master [kit::cell TAPCELL [lindex $vt_list 0]] \
    -halo_width_x $slice_halo \
    -halo_width_y $slice_halo

# Slice clock gates
# Each slice's gate stands in the spine beside the slice's clock pin, so the gated
# clock runs a few microns into the slice and the slices' trees start level.
set halo [flow::dbu $slice_halo]
foreach slice $slice_instances {
    set slice_inst [$block findInst $slice]
    set gate [top::slice_gate $slice]
    set pin_box [[$slice_inst findITerm $clock_port] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$slice_inst getOrient] eq "R0"} {
        set x [expr {[[$slice_inst getBBox] xMax] + $halo + [flow::dbu $gate_offset]}]
        top::place_beside $gate $x $pin_y 1
    } else {
        set x [expr {[[$slice_inst getBBox] xMin] - $halo - [flow::dbu $gate_offset]}]
        top::place_beside $gate $x $pin_y -1
    }
}

# Unit regions
# The ingress port and the ring node stay in the south band, the AXI and core ports in
# the north band, and the merge unit in the spine midway between the southern and
# northern slices, sized to fill about half of that part of the spine.
set first_slice [[$block findInst [lindex $slice_instances 0]] getBBox]
set last_slice [[$block findInst [lindex $slice_instances end]] getBBox]
set core_box [$block getCoreArea]
set south_band [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [expr {[$first_slice yMin] - $halo}]]
set north_band [list [$core_box xMin] [expr {[$last_slice yMax] + $halo}] [$core_box xMax] [$core_box yMax]]
set spine_x0 [expr {[[[$block findInst [lindex $slice_instances 0]] getBBox] xMax] + $halo}]
set spine_x1 [expr {[[[$block findInst [lindex $slice_instances 1]] getBBox] xMin] - $halo}]

proc unit_insts {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix/* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The OR-merge of the slices' output buses belongs to the AXI port but stays out of
# the north band, so that global placement can stand each OR gate in the spine near
# the slices it merges and one merged bus, not eight, runs up the spine.
set free_cells {}
foreach inst [top::slice_output_cone $slice_instances $free_cone_pins] {
    dict set free_cells $inst 1
}
puts "regions: [dict size $free_cells] cells of the $free_cone_pins cone stay free"

dict for {place prefixes} $unit_regions {
    set members {}
    foreach prefix $prefixes {
        set found [unit_insts $prefix]
        if {[llength $found] == 0} {
            flow::fail "region $place: no instance matches $prefix/*"
        }
        foreach inst $found {
            if {![dict exists $free_cells $inst]} {
                lappend members $inst
            }
        }
    }
    switch $place {
        south_band {set box $south_band}
        north_band {set box $north_band}
        spine_middle {
            set area 0
            foreach inst $members {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
            set height [expr {max([flow::dbu 20.0], round($area / ($spine_x1 - $spine_x0) / $merge_fill))}]
            # Rows 1 and 2 hold slices 2 and 3 and slices 4 and 5.
            set below [[[$block findInst [lindex $slice_instances 3]] getBBox] yMax]
            set above [[[$block findInst [lindex $slice_instances 4]] getBBox] yMin]
            set middle_y [expr {($below + $above) / 2}]
            set box [list $spine_x0 [expr {$middle_y - $height / 2}] $spine_x1 [expr {$middle_y + $height / 2}]]
        }
        default {error "region $place has no place in the floorplan"}
    }
    set region [odb::dbRegion_create $block $place]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $place]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %s: %d cells of %s in (%.2f %.2f) (%.2f %.2f) um" $place [llength $members] $prefixes \
        {*}[lmap value $box {flow::microns $value}]]
}

# Power grid
# M1 and M2 rails with M5 straps serve the top's own rows. An M8 and M9 mesh covers
# the die, and its M8 straps cross the slices' M5 supply pins, where stacked vias join
# them. The M8 pitch divides the slice row pitch, so every slice is fed at the same
# points. The deck wants V6 and V8 cuts further apart than pdngen's default arrays,
# hence the cut pitches. The M5 to M8 stacks are held to a few rows of cuts because
# their M6 and M7 pads take the array's height. Each array stays centred on its
# crossing, which keeps the slices' feed points where the slice's own IR run has them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -extend_to_boundary

# M9 straps a quarter of their pitch either side of each bump column
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_x [flow::dbu [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]]
set m9_step [flow::dbu $m9_pitch]
set m9_offset [flow::microns [expr {($bump_x - $m9_step / 4 - [flow::dbu $core_margin]) % $m9_step}]]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch \
    -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
    -max_rows $stack_cut_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]

define_pdn_grid -name slices -macro -cells $slice_design -voltage_domains CORE \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
    -max_rows $stack_cut_rows

pdngen

# Rail feeds
# Every M2 rail must have a via to the M5 straps within one strap pitch of each of its
# points, or the cells between are fed along the rail alone.
set strap_reach [flow::dbu $strap_pitch]
set unfed 0
foreach net_name {VDD VSS} {
    set rails {}
    set feeds {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M2"} continue
                lassign [$box getViaXY] x y
                dict lappend feeds $y $x
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail y x0 x1
        set points {}
        if {[dict exists $feeds $y]} {
            foreach x [dict get $feeds $y] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend points $x
                }
            }
        }
        set previous $x0
        set gap 0
        set gap_start $x0
        foreach x [concat [lsort -integer $points] $x1] {
            if {$x - $previous > $gap} {
                set gap [expr {$x - $previous}]
                set gap_start $previous
            }
            set previous $x
        }
        if {$gap > $strap_reach} {
            incr unfed
            if {$unfed <= 20} {
                puts [format "rail feeds: %s rail at y %.3f um (x %.3f to %.3f) has no via to M5 over %.3f um from x %.3f" \
                    $net_name [flow::microns $y] [flow::microns $x0] [flow::microns $x1] [flow::microns $gap] [flow::microns $gap_start]]
            }
        }
    }
    puts "rail feeds: $net_name [llength $rails] rails, [llength [concat {*}[dict values $feeds]]] vias to M5"
}
if {$unfed > 0} {
    flow::fail "$unfed rails have no via to M5 within $strap_pitch um"
}

# Supply vias over the slices
# The slice's own IR run feeds its M5 pins at these points, given in the slice's
# coordinates.
top::record_slice_vias [file join $flow::out slice_supply_vias.txt] $slice_instances

# Ties fan out to single loads near their sinks
foreach {cell port} [list [kit::cell TIELOx1 [lindex $vt_list 0]] L [kit::cell TIEHIx1 [lindex $vt_list 0]] H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}
global_connect

# Checks and utilization
set ::iocu_scan_free 1
flow::read_constraints $sdc_func
flow::check_macros
flow::check_supplies 0

set cell_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
set slice_area [expr {[llength $slice_instances] * double([$slice_master getWidth]) * [$slice_master getHeight]}]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set handle [open [file join $flow::reports floorplan.txt] w]
puts $handle [format "die             %.3f x %.3f um" $die_width $die_height]
puts $handle [format "slice           %.3f x %.3f um, %d placed" $slice_width $slice_height [llength $slice_instances]]
puts $handle [format "spine           %.3f um" $spine]
puts $handle [format "bands           %.3f um south, %.3f um north" $south_edge [expr {$die_height - $north_edge}]]
puts $handle [format "channels        %.3f um" $channel]
puts $handle [format "row pitch       %.3f um" $row_pitch]
puts $handle [format "M8 mesh pitch   %.3f um" $mesh_pitch]
puts $handle [format "top cells       %d, %.1f um2 (taps and end caps included)" $cells [expr {$cell_area / $scale}]]
puts $handle [format "top free area   %.1f um2" [expr {($core_area - $slice_area) / $scale}]]
puts $handle [format "utilization     %.1f%% of the core outside the slices" [expr {100 * $cell_area / ($core_area - $slice_area)}]]
close $handle
puts [exec cat [file join $flow::reports floorplan.txt]]

flow::save 2_floorplan
flow::finish
