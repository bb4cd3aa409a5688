# Hand-off check of one level, mode and corner in plain OpenSTA, from the hand-off folder and the kit alone

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set folder $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set slice iocu_slice
set session "$level $mode $corner"
set failures 0

proc fail {message} {
    global session failures
    puts "HANDOFF-FAIL $session: $message"
    incr failures
}

proc stop_if_failed {} {
    global session failures
    if {$failures} {
        puts "handoff check $session: FAIL, $failures problem(s)"
        exit 1
    }
}

# Run a reading command. An error fails the session, and so does every warning, since
# OpenSTA only warns about names that it can't find.
proc quietly {what script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$status} {
        fail "$what: [lindex [split $message \n] 0]"
    }
    set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
    if {[llength $warnings]} {
        fail "$what: [llength $warnings] warning(s), the first: [lindex $warnings 0]"
    }
}

proc short {file} {
    global folder
    return [string map [list $folder/ {}] $file]
}

# Files
set here [file join $folder $level]
set netlist [file join $here $level.v]
set spef [file join $here ${level}_$corner.spef]
set sdc [file join $here ${level}_$mode.sdc]
set slice_liberty [file join $folder $slice ${slice}_$corner.lib]
set files [list $netlist $spef $sdc [file join $here $level.gds] $slice_liberty]
if {$level eq $slice} {
    lappend files [file join $here $slice.lef]
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing file [short $file]"
    }
}
stop_if_failed

# Libraries of the corner
# STA-1212 is the kit's known output pin timing group, as in the flow.
suppress_msg 1212
foreach vt [dict keys $kit::vt_tag] {
    foreach file [kit::kit_liberty $vt $corner] {
        quietly "read_liberty $file" {read_liberty $file}
    }
}
foreach macro $kit::macros {
    set file [file join $kit::platform lib NLDM $macro.lib]
    quietly "read_liberty $file" {read_liberty $file}
}
if {$level ne $slice} {
    quietly "read_liberty [short $slice_liberty]" {read_liberty $slice_liberty}
}
stop_if_failed

# Netlist
quietly "read_verilog [short $netlist]" {read_verilog $netlist}
stop_if_failed
quietly "link_design $level" {link_design $level}
stop_if_failed
set unresolved {}
set scan_flops 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        lappend unresolved "[get_full_name $instance] ([[$instance cell] name])"
    } elseif {[string match SDF* [$cell name]]} {
        incr scan_flops
    }
}
$leaves finish
if {[llength $unresolved]} {
    fail "[llength $unresolved] instances have no Liberty cell, for example [lrange $unresolved 0 2]"
}
if {$level ne $slice} {
    set copies [get_cells -quiet -filter "ref_name == $slice" *]
    if {[llength $copies] == 0} {
        fail "no instance of $slice"
    }
}

# Scan
foreach pattern {scan_en scan_mode scan_in* scan_out*} {
    if {[llength [get_ports -quiet $pattern]] == 0} {
        fail "the netlist has no port $pattern"
    }
}
if {$scan_flops == 0} {
    fail "the netlist has no scan flop"
}
stop_if_failed

# Parasitics
quietly "read_spef [short $spef]" {read_spef $spef}
stop_if_failed

# Constraints
# The file must be plain SDC: every command one that SDC defines, on numbers and object
# queries alone, with no variable, helper or flow setting left to resolve.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_sense
    set_timing_derate set_units set_wire_load_mode set_wire_load_model
}
set queries {all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
    get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports list}
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
set statement ""
set not_plain {}
foreach line [split $text \n] {
    incr number
    if {[string match {*\\} $line]} {
        append statement [string range $line 0 end-1] " "
        continue
    }
    append statement $line
    set words [string trim $statement]
    set statement ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    set bare [regsub -all {\{[^{}]*\}} $words {}]
    set called [regexp -all -inline {\[\s*[^\s\]]+} $bare]
    regexp {^(\S+)} $bare -> command
    set reason ""
    if {$command ni $sdc_commands} {
        set reason "$command is no SDC command"
    } elseif {[string first "\$" $bare] >= 0} {
        set reason "a variable"
    } elseif {[string first "\{*\}" $words] >= 0} {
        set reason "an expansion"
    } else {
        foreach call $called {
            set name [string trim [string range $call 1 end]]
            if {$name ni $queries} {
                set reason "$name is no object query"
                break
            }
        }
    }
    if {$reason ne ""} {
        lappend not_plain "line $number ($reason)"
    }
}
if {[llength $not_plain]} {
    fail "[short $sdc] is not plain SDC at [llength $not_plain] line(s): [join [lrange $not_plain 0 2] {, }]"
}
quietly "read_sdc [short $sdc]" {read_sdc $sdc}
if {[llength [all_clocks]] == 0} {
    fail "[short $sdc] defines no clock"
}
stop_if_failed

# Reference pins
# The port budgets count from a register's clock pin, which the budget's clock must reach.
set references {}
foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $name 1
}
if {![dict size $references]} {
    fail "no port budget in [short $sdc] counts from a register's clock pin"
}
set reference_count 0
dict for {clock names} $references {
    foreach name [dict keys $names] {
        incr reference_count
        set pin [lindex [get_pins -quiet $name] 0]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            fail "reference pin $name is no register clock pin"
        } elseif {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
            fail "$clock does not reach the reference pin $name"
        }
    }
}
stop_if_failed

# Annotation
# Every driver whose net has a load must have parasitics. The clock tree's dummy loads
# and unused outputs drive no net, and a net without loads has nothing to time.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
    }
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
        set port [lindex [get_ports -quiet $name] 0]
        if {$port eq ""} {
            fail "unannotated driver $name is no pin of $level"
            continue
        }
        set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend unannotated $name
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers with loads have no parasitics, for example [lrange $unannotated 0 2]"
}
if {$partial} {
    fail "$partial drivers have parasitics for part of their net"
}
stop_if_failed

puts "handoff check $session: pass, $scan_flops scan flops, [llength [all_clocks]] clocks, $reference_count reference pins"
