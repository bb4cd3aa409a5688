# Flat timing of iocu_top with every slice copy linked to the slice netlist

source [file join [file dirname [info script]] .. flow lib kit.tcl]

# Netlist and parasitics of one level before routing
# Runs in OpenROAD with BLOCK set. Taps and fillers have no Liberty view, so they
# are left out of the netlist.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "write"} {
    set stage $::env(FLAT_STAGE)
    set corner $::env(FLAT_CORNER)
    set flat [file join $kit::build flat]
    file mkdir $flat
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
    estimate_parasitics -placement -spef_file [file join $flat ${design}_$stage.spef]
    flow::finish
    exit
}

set fail_prefix FLAT
set check_name "flat timing"
source [file join $kit::root scripts flat_design.tcl]
if {$level ne "flat"} {
    fail "flat timing needs FLAT_LEVEL=flat"
    stop_if_failed
}
set allowance [setting FLAT_ALLOWANCE 0]
set run ${stage}_${mode}_$corner[expr {$slice_model eq "liberty" ? "_views" : ""}]
set reports [setting FLAT_REPORTS [file join $flat $run]]
file mkdir $reports
set started [clock seconds]

check_annotation $reports
puts "parasitics read for the top and [expr {$slice_model eq "netlist" ? [llength $slice_instances] : 0}] slice copies"

# Clocks at every register
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
    set lines [split $unclocked \n]
    fail "registers without a clock: [lindex $lines 0] [lindex $lines 1]"
}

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
lappend lines "Flat timing of $design, stage $stage, mode $mode, corner $corner, slices as [expr {$slice_model eq "netlist" ? "netlist" : "timing view"}]"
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
