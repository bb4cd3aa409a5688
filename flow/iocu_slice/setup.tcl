# iocu_slice block settings

set design iocu_slice
package require json
set handle [open [file join $kit::root designs $design.json]]
set rtl_files [lmap file [dict get [json::json2dict [read $handle]] files] {file join $kit::root $file}]
close $handle
set sdc_func [file join $kit::root constraints iocu_slice_func.sdc]
set clock_period_ps 1000

# Synthesis
set vt_list {LVT RVT SLVT}
set slvt_limit 0.28
set keep_modules {iocu_sram_*}
set clock_gate_cell ICGx1
set clock_gate_min_bits 8

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.0
# The rails stop a row's height inside the outline, where pdngen keeps their vias
# and makes no supply pins of them.
set core_margin {0.27 0.27}
set macro_halo 1.0
set min_row_beside_macro 14.0
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set layer_adjustments {M2-M5 0.25}

# Scan
set scan_chains 5
set scan_enable scan_en
set scan_test_mode scan_mode
set scan_chain_limit 1000
set sync_first_stage {(^|/)first_stage_reg$}

# Placement
set place_density 0.70
set setup_margin 30

# Global route
# The fresh route of the repaired slice took up to 50 ps from paths that its repair
# left at the margin, on wires that the repair could only estimate.
set route_setup_margin 50
