# iocu_slice floorplan, drawn as the west slice (R0) with the spine to the east

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [flow::microns [$core xMin]]
set core_y [flow::microns [$core yMin]]
set width [flow::microns [$core dx]]
set height [flow::microns [$core dy]]
set die_width [flow::microns [$die dx]]
set die_height [flow::microns [$die dy]]
set row_height 0.270
set site_width 0.054

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

# Macros by master
proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}
set ways [macros_of fakeram7_256x34]
set post [macros_of fakeram7_64x256]
set meta [macros_of fakeregfile_64x64]
if {[llength $ways] != 4 || [llength $post] != 1 || [llength $meta] != 1} {
    error "expected four filter ways, one post data RAM and one metadata RAM"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [flow::microns [$master getWidth]] [flow::microns [$master getHeight]]]
}

# Lowest and highest y of a master's pins that match a pattern, unturned
proc pin_span {inst pattern} {
    set low {}
    set high {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        lappend low [flow::microns [$box yMin]]
        lappend high [flow::microns [$box yMax]]
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
# Macro rows on M4 tracks
# The SRAMs' signal pins are on M4, and a macro placed on a row boundary leaves every
# one of them between two tracks, where the detailed router finds no access (DRT-0255).
# Each macro is moved by less than one M4 pitch, towards the inside of the slice, so
# that the centre of its first signal pin is on a track. The other pins share its pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [flow::microns [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_pitch [flow::microns [lindex [$m4_grid getGridPatternY 0] 2]]
proc on_track {inst y orientation direction} {
    global m4_origin m4_pitch
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set box [$mterm getBBox]
    set offset [expr {([flow::microns [$box yMin]] + [flow::microns [$box yMax]]) / 2}]
    if {$orientation in {R180 MX}} {
        set offset [expr {[flow::microns [$master getHeight]] - $offset}]
    }
    set rest [expr {fmod($y + $offset - $m4_origin + 1000 * $m4_pitch, $m4_pitch)}]
    if {$direction eq "up"} {
        set y [expr {$y + fmod($m4_pitch - $rest, $m4_pitch)}]
    } else {
        set y [expr {$y - $rest}]
    }
    return [expr {round($y * 1000) / 1000.0}]
}

lassign [size_of [lindex $ways 0]] way_width way_height
lassign [size_of $post] post_width post_height
lassign [size_of $meta] meta_width meta_height

# Columns from west to east
# Every macro edge that is not flush with the outline has at least 14 um of rows
# beside it once the halo is cut away. The middle column takes what is left over.
set filter_channel [expr {$min_row_beside_macro + 2 * $macro_halo + 1.0}]
set spine_channel [expr {$min_row_beside_macro + 2 * $macro_halo + 1.0}]
set outer_x $core_x
set inner_x [expr {$core_x + [snap [expr {$way_width + $filter_channel}] $site_width]}]
set post_x [expr {$core_x + [snap [expr {$width - $spine_channel - $post_width}] $site_width]}]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# The metadata RAM draws the most current of any macro on the least width. It is
# centred on the strap pair nearest the spine end of the post data RAM, so that its M4
# supply rails are fed at their middle. A pair is its VSS strap at the offset and its
# VDD strap one width and spacing east.
set pair_centre [expr {$core_x + $strap_offset + ($strap_width + $strap_spacing) / 2}]
set pair [expr {round(($post_x + $post_width - $meta_width / 2 - $pair_centre) / $strap_pitch)}]
set meta_x [snap [expr {$pair_centre + $pair * $strap_pitch - $meta_width / 2}] $site_width]
set middle_channel [expr {$post_x - $inner_x - $way_width}]
if {$middle_channel < $min_row_beside_macro + 2 * $macro_halo} {
    error [format "slice too narrow: %.2f um between the inner ways and the post data RAM" $middle_channel]
}

# Filter ways
# Two columns of two face each other across the filter logic. The southern ways keep
# their address and control pins at the top and the northern ways are flipped, so that
# all four ways take their set address at the middle of the slice. Turning the data
# pins to the middle instead was 10 ps worse at global placement.
set south_y $core_y
set north_y [snap [expr {$core_y + $height - $way_height}] 0.001]
place_macro -macro_name [[lindex $ways 0] getName] -location [list $outer_x [on_track [lindex $ways 0] $south_y MY up]] -orientation MY -exact
place_macro -macro_name [[lindex $ways 1] getName] -location [list $outer_x [on_track [lindex $ways 1] $north_y R180 down]] -orientation R180 -exact
place_macro -macro_name [[lindex $ways 2] getName] -location [list $inner_x [on_track [lindex $ways 2] $south_y R0 up]] -orientation R0 -exact
place_macro -macro_name [[lindex $ways 3] getName] -location [list $inner_x [on_track [lindex $ways 3] $north_y MX down]] -orientation MX -exact

# Post RAMs
# Both face the spine. Turned by 180 degrees, the read data pins are at the top and the
# write data pins below them, so the gap between the two groups is placed level with
# the clock pin, with ingress pins to the south and output pins to the north.
set post_split [expr {$post_height - ([lindex [pin_span $post rd_out*] 1] + [lindex [pin_span $post wd_in*] 0]) / 2}]
set post_y [expr {$core_y + [snap [expr {$height / 2 - $post_split}] $row_height]}]
set meta_y [snap [expr {$core_y + $height - $meta_height}] 0.001]
if {$meta_y - ($post_y + $post_height) < 2 * $macro_halo} {
    error "the metadata RAM does not fit above the post data RAM"
}
place_macro -macro_name [$post getName] -location [list $post_x [on_track $post $post_y R180 down]] -orientation R180 -exact
place_macro -macro_name [$meta getName] -location [list $meta_x [on_track $meta $meta_y R180 down]] -orientation R180 -exact
puts [format "columns: filter %.2f, middle %.2f, spine %.2f um" $filter_channel $middle_channel [expr {$core_x + $width - $post_x - $post_width}]]

# Pins
# Every signal pin is on the east edge, ordered from south to north. A mirrored
# (MY) copy keeps the same order on its west edge, so both face the spine alike.
# Bus bits run from the highest index in the south, as the turned post data RAM's
# write and read pins do.
proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary -decreasing $matched]
    }
    return $found
}
set south_pins [ports {
    scan_in* scan_out* scan_en scan_mode slice_id* rst_core_n cfg_broadcast
    err_parity err_way* err_set* sweep_done pc_credit
    ig_valid ig_last ig_attr* ig_addr* ig_strb* ig_data*
}]
set middle_pins [ports {busy clk_core}]
set north_pins [ports {
    ob_data* ob_strb* ob_info* ob_slice* ob_valid ob_last snd_valid rdy_head
    bd_valid ack_valid* irt_accept* ir_kind* ir_addr* ir_mask*
    ntd_core* ntd_valid nt_addr* nt_core* nt_evict nt_valid
}]
set placed [concat $south_pins $middle_pins $north_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place in the pin order"
    }
}

# Pins stand on M4 tracks, at least two tracks apart, spread evenly over each half.
set track_pitch 0.048
set track_offset 0.012
set pin_size {0.168 0.024}
set edge_margin 1.0
set tracks [expr {int(($die_height - $track_offset) / $track_pitch)}]
set middle_track [expr {$tracks / 2}]
proc place_range {names first last} {
    global die_width track_pitch track_offset pin_size
    set count [llength $names]
    set step [expr {($last - $first) / double($count)}]
    if {$step < 2.0} {
        error "$count pins do not fit between tracks $first and $last"
    }
    set index 0
    foreach name $names {
        set track [expr {$first + int($step * ($index + 0.5))}]
        place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - [lindex $pin_size 0] / 2}] [expr {$track_offset + $track * $track_pitch}]] \
            -pin_size $pin_size -force_to_die_boundary -placed_status
        incr index
    }
}
set margin_tracks [expr {int($edge_margin / $track_pitch)}]
place_range $south_pins $margin_tracks [expr {$middle_track - 4}]
place_range $middle_pins [expr {$middle_track - 2}] [expr {$middle_track + 2}]
place_range $north_pins [expr {$middle_track + 4}] [expr {$tracks - $margin_tracks}]

# Rows, taps and halos
# The kit's tap cell also serves as the end cap.
set tap [kit::cell TAPCELL [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
# M1 and M2 rails under every row, M5 straps across the whole slice and over the SRAMs,
# whose M4 supply rails they pick up. A pair every 5.4 um crosses even the narrowest
# SRAM (8.36 um) at least once. The straps are the slice's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $kit::macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Metadata RAM feed
# The metadata RAM draws about 8.7 mA over 8.4 um, and one 0.12 um strap pair fed every
# 8.64 um by the top drops 8 mV along it. Each strap of its pair is widened away from
# the other, to the 0.984 um that the M5 width rules allow, and gets two rows of the
# grid's own M4 to M5 vias on every RAM supply rail. The vias stand 0.16 um apart,
# because their M4 pads are 0.104 um wide and must keep 40 nm between them (M4.S.2),
# which the 0.12 um of slice-route-7 did not. The strap pins and their centre lines
# stay as they are, so the top's vias still land on them.
# The widening runs the whole height of the strap, because M5 must stay a rectangle
# (M5.AUX.3). A bar set one spacing apart is no help, since the IR solver joins it to
# the strap only through the RAM's rails and reads over 200 mV on VDD.
set wide_strap 0.984
set via_step 0.16
set via_rows {-0.029 0.029}
set meta_box [$meta getBBox]
set m5 [[ord::get_db_tech] findLayer M5]
foreach {net_name direction} {VDD 1 VSS -1} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set meta_middle [expr {([$meta_box xMin] + [$meta_box xMax]) / 2}]
    set strap ""
    set rail_vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M5" && [[$via getBottomLayer] getName] eq "M4"} {
                    lappend rail_vias [list $via {*}[$box getViaXY]]
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] > [$meta_box yMin] || [$box yMax] < [$meta_box yMax]} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($centre - $meta_middle) > [flow::dbu $strap_pitch] / 2} continue
            set strap $box
        }
    }
    if {$strap eq ""} {
        error "no $net_name strap crosses the metadata RAM"
    }
    if {$direction > 0} {
        set west [$strap xMax]
        set east [expr {[$strap xMin] + [flow::dbu $wide_strap]}]
    } else {
        set west [expr {[$strap xMax] - [flow::dbu $wide_strap]}]
        set east [$strap xMin]
    }
    odb::dbSBox_create $wire $m5 $west [$strap yMin] $east [$strap yMax] STRIPE

    set added 0
    foreach item $rail_vias {
        lassign $item via x y
        if {$x != ([$strap xMin] + [$strap xMax]) / 2 || $y < [$meta_box yMin] || $y > [$meta_box yMax]} continue
        for {set step 1} {1} {incr step} {
            set via_x [expr {$x + $direction * $step * [flow::dbu $via_step]}]
            if {$via_x < $west + [flow::dbu 0.06] || $via_x > $east - [flow::dbu 0.06]} break
            foreach row $via_rows {
                odb::dbSBox_create $wire $via $via_x [expr {$y + [flow::dbu $row]}] STRIPE
                incr added
            }
        }
    }
    if {!$added} {
        error "no via added between the widened $net_name strap and the metadata RAM"
    }
    puts "grid: $net_name strap over the metadata RAM widened to $wide_strap um, $added vias added"
}

