# Flat timing of iocu_top with every slice copy linked to the slice netlist

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "3_place"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "timing"}]
set flat [file join $kit::root build flat]
file mkdir $flat

# Netlist and parasitics of one level
# Runs in OpenROAD with BLOCK set. Taps and fillers have no Liberty view, so they
# are left out of the netlist. Before routing the parasitics are estimated from the
# placement, and later the level's own extracted SPEF is read instead.
if {$step eq "write"} {
    source [file join $kit::root flow lib openroad.tcl]
    flow::load $stage $corner
    if {$design eq "iocu_top"} {
        read_liberty [file join $slice_views [dict get $slice_liberty $corner]]
    }
    set ::clock_tree_built [regexp {^[4-6]_} $stage]
    flow::read_constraints $sdc_func

    set physical {}
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            dict set physical [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical] [file join $flat ${design}_$stage.v]

    if {[regexp {^[34]_} $stage]} {
        estimate_parasitics -placement -spef_file [file join $flat ${design}_$stage.spef]
    }
    flow::finish
    exit
}

# Everything below runs in OpenSTA.
source [file join $kit::root flow iocu_top setup.tcl]
set allowance [expr {[info exists ::env(FLAT_ALLOWANCE)] ? $::env(FLAT_ALLOWANCE) : 0}]
# FLAT_SLICE=liberty times the same top through the slice's timing view instead, for comparison.
set slice_model [expr {[info exists ::env(FLAT_SLICE)] ? $::env(FLAT_SLICE) : "netlist"}]
set clock_tree_built [regexp {^[4-6]_} $stage]

set run ${stage}_$corner[expr {$slice_model eq "liberty" ? "_views" : ""}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : [file join $flat $run]}]
file mkdir $reports
set failures {}

proc fail {message} {
    global failures
    puts "FLAT-FAIL $message"
    lappend failures $message
}

proc stop_if_failed {} {
    global failures
    if {[llength $failures]} {
        puts "flat timing: FAIL, [llength $failures] check(s)"
        exit 1
    }
}

proc level_file {variable level extension} {
    global stage flat
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    # The routed levels bring their own extracted SPEF.
    if {$extension eq "spef" && ![regexp {^[34]_} $stage]} {
        return [file join $::kit::root build $level $stage.spef]
    }
    return [file join $flat ${level}_$stage.$extension]
}

# Inputs
set top_netlist [level_file FLAT_TOP_NETLIST $design v]
set top_spef [level_file FLAT_TOP_SPEF $design spef]
set slice_netlist [level_file FLAT_SLICE_NETLIST $slice_design v]
set slice_spef [level_file FLAT_SLICE_SPEF $slice_design spef]
set slice_view [file join $slice_views [dict get $slice_liberty $corner]]
set inputs [list $top_netlist $top_spef $sdc_func]
if {$slice_model eq "liberty"} {
    lappend inputs $slice_view
} else {
    lappend inputs $slice_netlist $slice_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
stop_if_failed
set started [clock seconds]

# Libraries of one corner
suppress_msg 1212
foreach vt $vt_list {
    foreach file [kit::liberty $vt $corner] {
        read_liberty $file
    }
}
foreach file [kit::macro_liberty] {
    read_liberty $file
}

# Link
# Black boxes are refused, so a module or cell that is not found leaves no design.
read_verilog $top_netlist
if {$slice_model eq "liberty"} {
    read_liberty $slice_view
} else {
    read_verilog $slice_netlist
}
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes $design} message]
set link_log [sta::redirect_string_end]
puts $link_log
if {$status || ![sta::network_is_linked]} {
    set first [lsearch -inline -regexp [split "$link_log\n$message" \n] {^(Warning|Error)}]
    fail "link of $design failed: $first"
    stop_if_failed
}

set unresolved 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] eq "NULL"} {
        if {[incr unresolved] <= 5} {
            fail "instance [get_full_name $instance] of [[$instance cell] name] has no Liberty cell"
        }
    }
}
$leaves finish
if {$unresolved > 5} {
    fail "[expr {$unresolved - 5}] more instances have no Liberty cell"
}
foreach name $slice_instances {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || [[$instance cell] name] ne $slice_design} {
        fail "$name is not an instance of $slice_design"
    } elseif {$slice_model eq "netlist" && [$instance is_leaf]} {
        fail "$name is linked to a Liberty cell, not to the slice netlist"
    }
}
stop_if_failed
puts "linked $design, [sta::network_leaf_instance_count] leaf instances"

# Parasitics
# Each slice copy takes the slice's SPEF under its own instance path. A net that the
# SPEF names and the netlist lacks shows as a warning, which fails the run.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $file} message]
    set log [sta::redirect_string_end]
    set where [expr {[llength $args] ? [lindex $args end] : "top"}]
    if {$status} {
        fail "read_spef $file for $where: $message"
    }
    set warnings [regexp -all -line {^(Warning|Error)} $log]
    if {$warnings} {
        fail "read_spef $file for $where: $warnings warnings, first [lindex [split [string trim $log] \n] 0]"
    }
}

read_parasitics $top_spef
if {$slice_model eq "netlist"} {
    foreach name $slice_instances {
        read_parasitics $slice_spef -path $name
    }
}

# Constraints
# The top's own mode file, with ideal clocks before the tree. The clocks reach the
# slice registers through the spine's clock gates.
set ::clock_tree_built $clock_tree_built
sta::redirect_string_begin
set status [catch {read_sdc $sdc_func} message]
set sdc_log [sta::redirect_string_end]
if {$status} {
    fail "read_sdc $sdc_func: $message"
}
foreach line [split $sdc_log \n] {
    if {[regexp {not found|matched no|no .* matched} $line]} {
        fail "read_sdc: $line"
    }
}

# The SRAM views are typical only, so their arcs carry 10% each way, as in the
# slice's own constraints. The slice's timing view already holds this derate.
if {$slice_model eq "netlist"} {
    set srams [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# Annotation
# Every driver must have parasitics. Before the tree the flow estimates no clock nets,
# and an output that drives nothing has no net to estimate, so both are let pass there.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open [file join $reports unannotated.txt] w]
puts $handle $annotation
close $handle
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
        set port [lindex [get_ports -quiet $name] 0]
        if {$port eq ""} {
            fail "unannotated driver $name is not a pin of the design"
            continue
        }
        set pin [sta::get_port_pin $port]
    }
    if {!$clock_tree_built} {
        if {[sta::is_clock $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    }
    set level [expr {[regexp {^(u_slice\d+)/} $name -> copy] ? $copy : "top"}]
    dict lappend unannotated $level $name
}
dict for {level names} $unannotated {
    fail "$level has [llength $names] drivers without parasitics, for example [lrange $names 0 2]"
}
stop_if_failed
puts "parasitics read for the top and [expr {$slice_model eq "netlist" ? [llength $slice_instances] : 0}] slice copies"

# Slack
proc ps {value} {
    return [format %.1f [sta::time_sta_ui $value]]
}

proc worst {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list "" "no path"]
    }
    set end [lindex $ends 0]
    set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    return [list [format %.1f [get_property $end slack]] $path]
}

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Path classes across the boundary and inside the slices
# The scan ports are left out here, since the func mode times the chains too. They
# have a row of their own below.
proc slice_pins {direction} {
    global slice_instances
    set pins [get_pins -filter "direction == $direction" [lmap name $slice_instances {string cat $name /*}]]
    set names [lmap pin $pins {get_full_name $pin}]
    return [lsearch -all -inline -not -regexp $names {/(clk_core|scan_\w+(\[\d+\])?)$}]
}
set slice_inputs [slice_pins input]
set slice_outputs [slice_pins output]
set classes [list \
    "top to slice" [list -through [get_pins $slice_inputs]] \
    "slice to top" [list -through [get_pins $slice_outputs]] \
    "head-ready to send register" [list -through [get_pins u_slice*/rdy_head]] \
    "send register to slice" [list -through [get_pins u_slice*/snd_valid]]]
if {$slice_model eq "netlist"} {
    set inside {}
    foreach name $slice_instances {
        set children [[sta::find_instance $name] child_iterator]
        while {[$children has_next]} {
            lappend inside [$children next]
        }
        $children finish
    }
    lappend classes "inside a slice" [list -from $inside -to $inside]
}

# Slice ports by bus
set buses {
    "ingress ig_*"              {ig_*}
    "output ob_*"               {ob_*}
    "send snd_valid"            {snd_valid}
    "head-ready rdy_head"       {rdy_head}
    "notices nt_*"              {nt_*}
    "notice done ntd_*"         {ntd_*}
    "invalidates ir_*"          {ir_*}
    "accepts irt_accept"        {irt_accept*}
    "acknowledgments ack_valid" {ack_valid*}
    "post credits pc_credit"    {pc_credit}
    "write responses bd_valid"  {bd_valid}
    "gate enable busy"          {busy}
    "status sweep_done, err_*"  {sweep_done err_*}
    "static cfg_broadcast, rst_core_n" {cfg_broadcast rst_core_n}
    "scan scan_*"               {scan_*}
}

set lines {}
lappend lines "Flat timing of $design, stage $stage, corner $corner, slices as [expr {$slice_model eq "netlist" ? "netlist" : "timing view"}]"
lappend lines [format "  setup WNS %s ps, TNS %s ps, %d failing endpoints" $setup_wns $setup_tns $setup_failing]
lappend lines [format "  hold WNS %s ps, %d failing endpoints" $hold_wns $hold_failing]
lappend lines ""
lappend lines [format "%-34s %9s %9s  %s" "paths" "setup" "hold" "worst setup path"]
foreach {name options} $classes {
    lassign [worst max {*}$options] setup path
    lassign [worst min {*}$options] hold
    lappend lines [format "%-34s %9s %9s  %s" $name $setup $hold $path]
}
lappend lines ""
lappend lines [format "%-34s %9s %9s  %s" "slice port bus" "setup" "hold" "worst setup path"]
foreach {name patterns} $buses {
    set pins [get_pins -quiet [concat {*}[lmap pattern $patterns {lmap copy $slice_instances {string cat $copy / $pattern}}]]]
    lassign [worst max -through $pins] setup path
    lassign [worst min -through $pins] hold
    lappend lines [format "%-34s %9s %9s  %s" $name $setup $hold $path]
}
set summary [join $lines \n]
puts $summary
set handle [open [file join $reports summary.txt] w]
puts $handle $summary
close $handle

# Full paths of the worst of each class
sta::redirect_file_begin [file join $reports paths.txt]
puts "failing endpoints"
report_checks -path_delay min_max -slack_max 0 -group_path_count 10000 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
foreach {name options} $classes {
    puts "\n$name"
    report_checks {*}$options -path_delay max -fields {slew cap fanout} -digits 1
    report_checks {*}$options -path_delay min -digits 1
}
sta::redirect_file_end

# Verdict
set floor [expr {-$allowance}]
if {$setup_wns < $floor} {
    fail "setup WNS $setup_wns ps is below the floor of $floor ps"
}
if {$hold_wns < $floor} {
    fail "hold WNS $hold_wns ps is below the floor of $floor ps"
}
puts "timed in [expr {[clock seconds] - $started}] s, reports in $reports"
stop_if_failed
puts "flat timing: PASS"
