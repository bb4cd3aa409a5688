# Reach of the slice's scan inputs in functional mode, on its netlist

source [file join [file dirname [info script]] .. flow lib kit.tcl]
source [file join $kit::root flow iocu_slice setup.tcl]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set netlist [setting CONE_NETLIST [file join $kit::build $design 6_final.v]]
set sdc [setting CONE_SDC $sdc_func]
set reports [setting CONE_REPORTS [file join $kit::build sta scan_cone]]
set corner slow
set failures {}

proc fail {message} {
    global failures
    puts "CONE-FAIL $message"
    lappend failures $message
}

proc stop_if_failed {} {
    global failures
    if {[llength $failures]} {
        puts "scan input cone: FAIL, [llength $failures] check(s)"
        exit 1
    }
}

# Inputs
set libraries {}
foreach vt $vt_list {
    lappend libraries {*}[kit::liberty $vt $corner]
}
lappend libraries {*}[kit::macro_liberty]
foreach file [concat [list $netlist $sdc] $libraries] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
stop_if_failed
file mkdir $reports

# Link
# Taps and fillers have no Liberty view and become black boxes without pins.
suppress_msg 1212 198
foreach file $libraries {
    read_liberty $file
}
read_verilog $netlist
sta::redirect_string_begin
set status [catch {link_design $design} message]
set link_log [sta::redirect_string_end]
if {$status || ![sta::network_is_linked]} {
    fail "link of $design failed: [lindex [split [string trim "$message\n$link_log"] \n] 0]"
    stop_if_failed
}
set unresolved {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
        lappend unresolved [get_full_name $instance]
    }
    $pins finish
}
$leaves finish
if {[llength $unresolved]} {
    fail "[llength $unresolved] instances with pins have no Liberty cell, for example [lrange $unresolved 0 4]"
}
stop_if_failed

# Netlist walk
# Hierarchical pins are passed over, since the leaf pins on either side carry the
# connection.
proc connected {pin} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && ![$other is_hierarchical]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

proc instance_pins {instance direction} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_$direction]} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

proc pin_label {pin} {
    if {[$pin is_top_level_port]} {
        return "port [get_full_name $pin]"
    }
    set cell [[$pin instance] liberty_cell]
    return "[get_full_name $pin] ([expr {$cell eq "NULL" ? "no Liberty cell" : [$cell name]}])"
}

# Cone of one scan input
# Each net must have one driver. A load passes the cone on only through a one-input
# buffer or inverter, so any other cell ends the proof.
proc scan_cone {port} {
    set name [get_full_name $port]
    set start [sta::get_port_pin $port]
    set queue [list $start]
    set visited [list $start]
    set cone [dict create sinks {} outputs {} buffers 0]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach pin [connected $driver] {
            if {[$pin is_top_level_port]} {
                if {[$pin is_load] && [regexp {^scan_out\[\d+\]$} [get_full_name $pin]]} {
                    dict lappend cone outputs [get_full_name $pin]
                } else {
                    fail "$name reaches [pin_label $pin]"
                }
                continue
            }
            if {![$pin is_load]} {
                fail "$name: the net at [pin_label $pin] has a second driver"
                continue
            }
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL"} {
                fail "$name reaches [pin_label $pin]"
            } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                set outputs [instance_pins [$pin instance] driver]
                if {[llength $outputs] != 1} {
                    fail "$name reaches [pin_label $pin], which drives [llength $outputs] outputs"
                    continue
                }
                dict incr cone buffers
                set output [lindex $outputs 0]
                if {$output ni $visited} {
                    lappend visited $output
                    lappend queue $output
                }
            } elseif {[regexp {^SDFH} [$cell name]] && [$pin port_name] eq "SI"} {
                dict lappend cone sinks $pin
            } else {
                fail "$name reaches [pin_label $pin]"
            }
        }
    }
    if {![llength [dict get $cone sinks]] && ![llength [dict get $cone outputs]]} {
        fail "$name drives no scan input and no scan output"
    }
    return $cone
}

# Source of a scan enable
# Returns the number of buffers between the scan_en port and the pin, or -1. An
# inverter would hold SE at 1 in functional mode, so it fails here.
proc enable_source {pin} {
    set buffers 0
    set flop [get_full_name [$pin instance]]
    while {$buffers < 1000} {
        set drivers {}
        foreach other [connected $pin] {
            if {[$other is_driver]} {
                lappend drivers $other
            }
        }
        if {[llength $drivers] != 1} {
            fail "SE of $flop: a net on its way has [llength $drivers] drivers"
            return -1
        }
        set driver [lindex $drivers 0]
        if {[$driver is_top_level_port]} {
            if {[get_full_name $driver] eq $::scan_enable} {
                return $buffers
            }
            fail "SE of $flop comes from port [get_full_name $driver], not $::scan_enable"
            return -1
        }
        set cell [[$driver instance] liberty_cell]
        if {$cell eq "NULL" || ![$cell is_buffer]} {
            fail "SE of $flop is driven by [pin_label $driver], not by $::scan_enable through buffers"
            return -1
        }
        set inputs [instance_pins [$driver instance] load]
        if {[llength $inputs] != 1} {
            fail "SE of $flop passes [pin_label $driver] with [llength $inputs] inputs"
            return -1
        }
        set pin [lindex $inputs 0]
        incr buffers
    }
    fail "SE of $flop: no port within 1000 buffers"
    return -1
}

# Scan flop function
# The cell's own Liberty text gives the next state. A flop passes when the state is the
# same for SI at 0 and at 1 with SE at 0, and differs with SE at 1, and no output
# function or asynchronous pin names SI.
proc liberty_cell_text {name} {
    global vt_list corner
    foreach vt $vt_list {
        set file [kit::sequential_liberty $vt $corner]
        set handle [open $file]
        set text [read $handle]
        close $handle
        set start [string first "cell ($name)" $text]
        if {$start < 0} continue
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        if {$end < 0} {
            set end [string length $text]
        }
        return [string range $text $start $end]
    }
    return ""
}

proc evaluate {expression values} {
    if {![regexp {^[A-Za-z0-9_ ()!*+&|^]*$} $expression]} {
        error "unsupported operator in \"$expression\""
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]]
    foreach name $names {
        if {![dict exists $values $name]} {
            error "\"$expression\" depends on $name"
        }
    }
    if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $expression]} {
        error "implicit AND in \"$expression\""
    }
    set tcl [string map {* && & && + || | ||} $expression]
    set tcl [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $tcl {[dict get $values &]}]
    return [expr [subst $tcl]]
}

proc check_scan_function {name} {
    set text [liberty_cell_text $name]
    if {$text eq ""} {
        fail "$name is in no sequential Liberty file of the corner"
        return
    }
    set states [regexp -all -inline {next_state\s*:\s*"([^"]*)"} $text]
    if {[llength $states] != 2} {
        fail "$name has [expr {[llength $states] / 2}] next_state functions, not one"
        return
    }
    set state [lindex $states 1]
    foreach {line attribute value} [regexp -all -inline {(function|three_state|clear|preset|clear_preset_var\d|enable|data_in)\s*:\s*"([^"]*)"} $text] {
        if {[regexp {\mSI\M} $value]} {
            fail "$name: $attribute \"$value\" depends on SI"
        }
    }
    if {[catch {
        foreach d {0 1} {
            set off0 [evaluate $state [dict create D $d SE 0 SI 0]]
            set off1 [evaluate $state [dict create D $d SE 0 SI 1]]
            set on0 [evaluate $state [dict create D $d SE 1 SI 0]]
            set on1 [evaluate $state [dict create D $d SE 1 SI 1]]
            if {$off0 != $off1} {
                fail "$name: next_state \"$state\" depends on SI with SE at 0"
            }
            if {$on0 == $on1} {
                fail "$name: next_state \"$state\" ignores SI with SE at 1, so it is no scan flop"
            }
        }
    } message]} {
        fail "$name: next_state cannot be read, $message"
    }
}

# Cones of every scan input
# Passing means that with scan_en and scan_mode at 0 no scan_in port can change any
# register, latch, SRAM or output other than a scan_out, so the checks that the slice's
# timing view puts on its scan_in pins are false in that mode.
set ports [lsort -dictionary [lmap port [get_ports -quiet scan_in*] {get_full_name $port}]]
if {![llength $ports]} {
    fail "$design has no scan_in port"
    stop_if_failed
}
set cones {}
set masters {}
foreach name $ports {
    set cone [scan_cone [get_ports $name]]
    set enables {}
    foreach sink [dict get $cone sinks] {
        set cell [[[$sink instance] liberty_cell] name]
        dict set masters $cell 1
        lappend enables [enable_source [sta::find_pin [get_full_name [$sink instance]]/SE]]
    }
    dict set cone enables $enables
    dict set cones $name $cone
}
foreach cell [lsort [dict keys $masters]] {
    check_scan_function $cell
}
stop_if_failed

# Functional constraints
# The mode's case analysis must hold both mode ports and every enable found above at 0.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
if {$status} {
    fail "read_sdc $sdc: $message"
    stop_if_failed
}
foreach port [list $scan_enable $scan_test_mode] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne "0"} {
        fail "$sdc leaves $port at $value, not 0"
    }
}
dict for {name cone} $cones {
    foreach sink [dict get $cone sinks] {
        set enable [sta::find_pin [get_full_name [$sink instance]]/SE]
        set value [sta::pin_sim_logic_value $enable]
        if {$value ne "0"} {
            fail "[get_full_name $enable] is at $value in functional mode, not 0"
        }
    }
}
stop_if_failed

# Timer's view of the same cones
# The paths that the timer finds from each scan input must end exactly at the pins found
# above, so that the walk misses nothing that the timing view was made from. Note that
# case analysis alone can't prove the cut. The kit's SI pins carry an unconditioned
# check beside the ones on SE, and the timer keeps it with SE at 0.
proc timed_ends {name side} {
    set ends {}
    foreach end [find_timing_paths -from [get_ports $name] -path_delay $side -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $ends
}

set lines {}
lappend lines "Scan inputs of $design in functional mode, netlist $netlist"
lappend lines [format "%-12s %7s  %-44s %6s %9s %9s" "port" "buffers" "load" "SE buf" "setup" "hold"]
dict for {name cone} $cones {
    set setup [timed_ends $name max]
    set hold [timed_ends $name min]
    set expected {}
    foreach sink [dict get $cone sinks] enable [dict get $cone enables] {
        set pin [get_full_name $sink]
        lappend expected $pin
        set setup_slack [expr {[dict exists $setup $pin] ? [format %.1f [dict get $setup $pin]] : "none"}]
        set hold_slack [expr {[dict exists $hold $pin] ? [format %.1f [dict get $hold $pin]] : "none"}]
        lappend lines [format "%-12s %7d  %-44s %6d %9s %9s" $name [dict get $cone buffers] $pin $enable $setup_slack $hold_slack]
    }
    foreach output [dict get $cone outputs] {
        lappend expected $output
        lappend lines [format "%-12s %7d  %-44s" $name [dict get $cone buffers] "port $output"]
    }
    foreach side {setup hold} {
        set found [lsort [dict keys [set $side]]]
        if {$found ne [lsort $expected]} {
            fail "$name: the timer's $side ends are {$found}, the walk found {[lsort $expected]}"
        }
    }
}
lappend lines ""
lappend lines "Scan flop types, next state with SE at 0 free of SI: [join [lsort [dict keys $masters]] {, }]"
lappend lines "The setup and hold slacks above are the timer's with the mode's case analysis. It keeps the"
lappend lines "Liberty's unconditioned SI check, so these paths are timed unless an exception cuts them."
set summary [join $lines \n]
puts $summary
set handle [open [file join $reports summary.txt] w]
puts $handle $summary
close $handle

stop_if_failed
puts "scan input cone: PASS, [llength $ports] scan inputs reach only SI pins held off by $scan_enable"
