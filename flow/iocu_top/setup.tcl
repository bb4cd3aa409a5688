# iocu_top block settings

set design iocu_top
set slice_design iocu_slice
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# The slice is a hardened block, so synthesis sees only its ports. The port list is
# written from the slice RTL into build/iocu_top, and the slice's own file is left out.
set slice_blackbox [file join $kit::build iocu_top iocu_slice_blackbox.v]
set rtl_files {}
foreach file [lsort [glob -directory [file join $kit::root rtl] *.v]] {
    if {[file tail $file] ne "$slice_design.v"} {
        lappend rtl_files $file
    }
}

set sdc_func [file join $kit::root constraints iocu_top_func.sdc]
set sdc_shift [file join $kit::root constraints iocu_top_shift.sdc]
set clock_port clk_core
set clock_period_ps 1000

# Slice views
# The hand-off views come from the routed slice. SLICE_VIEW_DIR names earlier ones
# (views_placed, views_cts) for work on the top before the slice is routed.
set slice_views [file join $kit::build iocu_slice \
    [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "views"}]]
set slice_lef [file join $slice_views iocu_slice.lef]
set slice_liberty {slow iocu_slice_slow.lib fast iocu_slice_fast.lib typical iocu_slice_typical.lib}

# Synthesis
set vt_list {LVT RVT SLVT}
set slvt_limit 0.28
# The units stay whole so that the floorplan finds their cells by name. The clock gates
# keep their instance names and each synchronizer keeps its first stage's name.
set keep_modules {iocu_ingress* iocu_merge* iocu_axi_port* iocu_core_port* iocu_ring_node* iocu_reset* iocu_clock_gate* iocu_sync*}
set keep_min_cost 1000
set clock_gate_cell ICGx1
set clock_gate_min_bits 8

# Floorplan
# The spine carries about 1,960 nets between the two northern rows, against some 800
# planned, because the eight output buses merge only near the AXI port. At 40 um the
# top's global route overflowed by about 29,000 at the head of the spine, so the
# spine is 56 um until the output bus has an OR stage for each row.
set spine_width 56.0
set band_height 35.0
# The north band holds the AXI and core ports, some 21,000 cells, and takes the
# output bus and about 950 pins at the head of the spine. At 35 um its global route
# still overflowed there after 20 rounds, so it is 10 um taller than the south band.
set north_band_height 45.0
set channel_max 10.0
set mesh_pitch_max 10.0
set merge_fill 0.5
set core_margin 1.08
set slice_halo 1.0
set gate_offset 1.0
set signal_layers {M2 M7}
set top_pin_layers {M5 M7}
set top_pin_pitch_tracks 2
set pin_bus_half_width 45.0
set pin_edge_gap 5.0

# Unit regions, each with the instance prefixes of the units that it holds
set unit_regions {
    south_band   {u_ingress u_ring}
    spine_middle {u_merge}
    north_band   {u_axi u_core}
}
set free_cone_pins ob_*

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
# The slices' M5 pins repeat every 5.4 um, VSS then VDD from 2.79 um in a west slice
# and VDD then VSS from 2.622 um in a mirrored east one (x modulo 5.4 um). Where a top
# strap runs a quarter micron or less beside another net's slice pin, pdngen ends it
# short of the channel's first VSS rail, which is then fed along the rail alone. The
# top's VSS and VDD pair therefore starts at x 5.394 um, which keeps it 2.3 um clear
# of the pins of either orientation.
set strap_offset 4.374
# Run top-ir-1 read 15.8 mV (2.25%) at the slices against the top's 2.0%, so M8 and
# M9 are at the kit's 2.0 um maximum width. M9 runs at an eighth of the 50 um bump
# pitch, where every 16 um bump pad covers three straps of its net. On the placed top
# psm estimates 12.8 mV VDD and 12.3 mV VSS, of which 8.8 mV lies below M8 in the
# stacks and the slices' pins, out of the mesh's reach.
set mesh_width 2.0
set bump_pitch 50.0
set m9_pitch [expr {$bump_pitch / 8}]
set stack_cut_pitch 0.078
# A stacked via from M5 to an M8 strap leaves M6 and M7 pads as tall as its cut array,
# and the deck allows M6 no taller than 0.64 um. Eight cuts at 0.078 um make 0.6 um.
set stack_cut_rows 8
set mesh_cut_pitch 0.114

# Scan
set scan_enable scan_en
set scan_test_mode scan_mode
set scan_core_chains {40 41 42 43 44 45 46}
set scan_ring_chain 47
set scan_chain_limit 1000

# Placement
set place_density 0.60
set legalize_reach 60

# Clock tree and routing
set clock_layers {M4 M7}
set clock_wire_layers {M5 M6}
set clock_slew_limit 60
set setup_margin 10

# Global route
# From release-2's global route to its extracted detailed route, a tree pin read up
# to 22.0 ps more, so the tree is mended on the route where a load reads over 38 ps.
# Slew grew by less than 28.7% of the limit at 95 in 100 of the pins at 70% of it or
# more, and load by less than 14.0% at the pins at half of it or more, which sets
# the margins of the electrical repair on the route.
set clock_mend_slew 38
set route_slew_margin 29
set route_cap_margin 14
