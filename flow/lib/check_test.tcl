# Each placement check must fail on a database or SDC that breaks its rule

source [file join [file dirname [info script]] openroad.tcl]
source [file join $kit::root flow lib scan.tcl]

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

proc write_file {name text} {
    set path [file join $flow::out $name]
    set handle [open $path w]
    puts $handle $text
    close $handle
    return $path
}

flow::load 3_place slow
set ::iocu_scan_free 1
set block [ord::get_db_block]
set handle [open $sdc_func]
set sdc_text [read $handle]
close $handle

# The busy output without its delay
set lines [lsearch -all -inline -not [split $sdc_text \n] {*get_ports busy*}]
read_sdc [write_file check_test_unconstrained.sdc [join $lines \n]]
estimate_parasitics -placement
expect_failure unconstrained_endpoint {
    flow::check_constraints check_test
}

# A port name that matches nothing
expect_failure unmatched_sdc {
    flow::read_constraints [write_file check_test_unmatched.sdc \
        "$sdc_text\nset_output_delay -clock clk_core 100 \[get_ports no_such_port\]"]
}

# Two filter ways on top of each other
set ways [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_256x34" ? $inst : [continue]}}]
lassign [[lindex $ways 0] getOrigin] x y
lassign [[lindex $ways 1] getOrigin] saved_x saved_y
[lindex $ways 1] setPlacementStatus PLACED
[lindex $ways 1] setLocation $x [expr {$y + [flow::dbu 10]}]
expect_failure macro_overlap {
    flow::check_macros
}
[lindex $ways 1] setLocation $saved_x $saved_y
[lindex $ways 1] setPlacementStatus LOCKED

# A cell with its ground pin left off the grid
set victim [lindex [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
[$victim findITerm VSS] disconnect
expect_failure unconnected_supply {
    flow::check_supplies
}

# A chain cut open
set chain_report {}
set handle [open [file join $flow::reports 3_scan_chains.txt]]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lappend chain_report [lrange $line 0 1]
}
close $handle
set cut [lindex [scan::flops] 100]
[$cut findITerm SI] disconnect
expect_failure broken_chain {
    scan::check $chain_report
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
