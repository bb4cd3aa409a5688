# Hold cells behind the slice's input pins and the slack of its input paths at one stage

source [file join [file dirname [info script]] .. flow lib openroad.tcl]
source [file join $kit::root flow lib backend.tcl]

set stage [expr {[info exists ::env(INPUT_STAGE)] ? $::env(INPUT_STAGE) : "4_cts"}]
flow::load $stage {slow fast}
set ::clock_tree_built [regexp {^[4-6]_} $stage]
flow::read_constraints $sdc_func
estimate_parasitics -placement

set groups {
    ingress   {ig_valid ig_last ig_data[*] ig_strb[*] ig_addr[*] ig_attr[*]}
    send      {snd_valid}
    notices   {nt_valid nt_core[*] nt_evict nt_addr[*]}
    answers   {irt_accept[*] ack_valid[*]}
    bd_valid  {bd_valid}
    static    {cfg_broadcast slice_id[*]}
    reset     {rst_core_n}
    scan_in   {scan_in[*]}
}

# Cells on the chain of buffers and delay cells that starts at a port. Repair names
# the cells that it adds for hold hold<N>.
proc chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set cells {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            if {![regexp {^(BUF|HB)} $master]} continue
            lappend cells $instance
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

proc slack {side corner ports} {
    set ends [find_timing_paths -from $ports -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

set lines [list "stage $stage, [file tail $sdc_func]"]
lappend lines [format "%-10s %6s %6s %8s %8s %8s" group pins hold "slow ps" "setup" "hold"]
set totals {0 0}
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set count 0
    set delay 0.0
    foreach port $ports {
        foreach instance [chain [get_full_name $port]] {
            if {![string match hold* [$instance getName]]} continue
            incr count
            set pin [get_pins [$instance getName]/Y]
            set arcs [get_timing_edges -from [get_pins [$instance getName]/A] -to $pin]
            set delay [expr {$delay + [lindex [get_property [lindex $arcs 0] delay_max_rise] 0]}]
        }
    }
    lappend lines [format "%-10s %6d %6d %8.0f %8s %8s" $group [llength $ports] $count $delay \
        [slack max slow $ports] [slack min fast $ports]]
    lset totals 0 [expr {[lindex $totals 0] + $count}]
    lset totals 1 [expr {[lindex $totals 1] + $delay}]
}
set hold_cells [llength [lsearch -all [lmap instance [[ord::get_db_block] getInsts] {string match hold* [$instance getName]}] 1]]
lappend lines [format "%-10s %6s %6d %8.0f" "inputs" "" {*}$totals]
lappend lines "hold cells in the slice: $hold_cells"
lappend lines {*}[flow::corner_slack $stage]
set text [join $lines \n]
puts $text
set handle [open [file join $flow::reports ${stage}_inputs.txt] w]
puts $handle $text
close $handle
