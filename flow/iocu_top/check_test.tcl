# Each of the top's own checks must fail on a database that breaks its rule

source [file join [file dirname [info script]] .. lib openroad.tcl]
source [file join $kit::root flow lib scan.tcl]
source [file join $kit::root flow lib top_floorplan.tcl]
source [file join $kit::root flow lib top_scan.tcl]

set passed 0
set failed 0
proc expect_failure {name script} {
    global passed failed
    set flow::failures {}
    uplevel 1 $script
    if {[llength $flow::failures]} {
        puts "check test $name: caught"
        incr passed
    } else {
        puts "check test $name: NOT caught"
        incr failed
    }
    set flow::failures {}
}

flow::load 3_place slow
read_liberty [file join $slice_views [dict get $slice_liberty slow]]
set block [ord::get_db_block]
set scratch [file join $flow::out check_test_vias.txt]

# One slice loses a supply via that the others keep
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {[[[$box getBlockVia] getBottomLayer] getName] ne "M5"} continue
        set outline [[$block findInst u_slice5] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
            odb::dbSBox_destroy $box
            set removed 1
            break
        }
    }
    if {$removed} break
}
expect_failure slice_vias {
    top::record_slice_vias $scratch $slice_instances
}

# A flop clocked from a net that no clock port drives
set victim [lindex [scan::flops] 0]
set loose [odb::dbNet_create $block check_test_loose_clock]
scan::connect $victim CLK $loose
expect_failure scan_clock {
    top::flops_by_clock {clk_core clk_ring}
}

# A top chain cut open
set chain_report {}
set handle [open [file join $flow::reports 3_scan_chains.txt]]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lappend chain_report [lrange $line 0 1]
}
close $handle
set cut [lindex [scan::flops] 200]
[$cut findITerm SI] disconnect
expect_failure broken_top_chain {
    scan::check $chain_report
}

# Two slices on top of each other
set moved [$block findInst u_slice3]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[$block findInst u_slice2] getLocation]
expect_failure slice_overlap {
    flow::check_macros
}

file delete $scratch
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
