# Abstract and timing views of a placed or routed block, one corner a session

source [file join [file dirname [info script]] openroad.tcl]

set view $::env(VIEW)
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place"}]
set views [file join $flow::out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]]
file mkdir $views

if {$view eq "lef"} {
    read_db [file join $flow::out $source_stage.odb]
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
    exit
}

# With several corners loaded, every view would get the slow clock-to-output, so
# each corner has a session of its own.
flow::load $source_stage $view
if {[info exists slice_views]} {
    read_liberty [file join $slice_views [dict get $slice_liberty $view]]
}

# The SDC leaves the clock port's driving cell off for views, since the model would
# otherwise carry its delay in every arc. The scan pins stay free so that the model
# keeps the shift arcs too.
set ::iocu_writing_views 1
set ::iocu_scan_free 1
flow::read_constraints $sdc_func
set parasitics [file join $flow::out $source_stage.spef]
if {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}
if {![string match 3_* $source_stage]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Mean register arrival
# The block's port budgets count from the mean clock arrival at its registers, so the
# level above aims its own registers at the block's clock pin plus this figure. The
# timing view gives only the earliest and the latest register.
if {![string match 3_* $source_stage]} {
    set handle [open [file join $views ${design}_${view}_arrival.txt] w]
    foreach clock [all_clocks] {
        puts $handle [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
    close $handle
}
write_timing_model -library_name ${design}_$view -cell_name $design [file join $views ${design}_$view.lib]
flow::finish
