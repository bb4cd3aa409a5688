# Loading of one level, or of the top with every slice copy, into OpenSTA

source [file join [file dirname [info script]] .. flow lib kit.tcl]
source [file join $kit::root flow iocu_top setup.tcl]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set stage [setting FLAT_STAGE 3_place]
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set level [setting FLAT_LEVEL flat]
# FLAT_SLICE=liberty times the same top through the slice's timing view instead, for comparison.
set slice_model [setting FLAT_SLICE netlist]
set clock_tree_built [regexp {^[4-6]_} $stage]
set flat [file join $kit::build flat]
set failures {}

proc fail {message} {
    global failures fail_prefix
    puts "$fail_prefix-FAIL $message"
    lappend failures $message
}

proc stop_if_failed {} {
    global failures check_name
    if {[llength $failures]} {
        puts "$check_name: FAIL, [llength $failures] check(s)"
        exit 1
    }
}

# Before routing each level's netlist and estimated SPEF are written into build/flat.
# A routed level brings its own final netlist and extracted SPEF.
proc level_file {variable name extension} {
    global stage flat
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    if {[regexp {^[34]_} $stage]} {
        return [file join $flat ${name}_$stage.$extension]
    }
    return [file join $::kit::build $name $stage.$extension]
}

# Inputs
if {$level eq "flat"} {
    set top_netlist [level_file FLAT_TOP_NETLIST $design v]
    set top_spef [level_file FLAT_TOP_SPEF $design spef]
    set sdc [setting FLAT_SDC [file join $kit::root constraints ${design}_$mode.sdc]]
    set copies $slice_instances
} elseif {$level eq $slice_design} {
    set design $slice_design
    set sdc [setting FLAT_SDC [file join $kit::root constraints ${slice_design}_$mode.sdc]]
    set copies {}
} else {
    fail "FLAT_LEVEL is flat or $slice_design, not $level"
    stop_if_failed
}
set slice_netlist [level_file FLAT_SLICE_NETLIST $slice_design v]
set slice_spef [level_file FLAT_SLICE_SPEF $slice_design spef]
set slice_view [file join $slice_views [dict get $slice_liberty $corner]]
set inputs [list $sdc]
if {$level eq "flat"} {
    lappend inputs $top_netlist $top_spef
}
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

# Libraries of one corner
# In the kit's clock gates the falling arc from CLK to GCLK has the condition
# "ENA + !ENA * SE", which OpenSTA then also applies to the default arc, so a gate whose
# SE is held at 1 (shift mode) passes no rising edge and every register behind it is
# unclocked. The sequential files are read from copies without that condition.
suppress_msg 1212
set mended [file join $kit::build sta liberty]
file mkdir $mended
foreach vt $vt_list {
    foreach file [kit::liberty $vt $corner] {
        if {$file eq [kit::sequential_liberty $vt $corner]} {
            set copy [file join $mended [file tail $file]]
            if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
                set handle [open $file]
                set text [read $handle]
                close $handle
                set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                if {$count == 0} {
                    fail "no clock gate arc with the SE condition in $file"
                    stop_if_failed
                }
                set handle [open $copy.[pid] w]
                puts -nonewline $handle $text
                close $handle
                file rename -force $copy.[pid] $copy
            }
            set file $copy
        }
        read_liberty $file
    }
}
foreach file [kit::macro_liberty] {
    read_liberty $file
}

# Link
# Taps have no Liberty view and become black boxes. They have no pins, so any black
# box with a pin is a cell or module that was not found.
if {$level eq "flat"} {
    read_verilog $top_netlist
}
if {$slice_model eq "liberty"} {
    read_liberty $slice_view
} else {
    read_verilog $slice_netlist
}
sta::redirect_string_begin
set status [catch {link_design $design} message]
set link_log [sta::redirect_string_end]
if {$status || ![sta::network_is_linked]} {
    fail "link of $design failed: [lindex [split [string trim "$message\n$link_log"] \n] 0]"
    stop_if_failed
}

set unresolved {}
set physical 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {$connected} {
        lappend unresolved "[get_full_name $instance] ([[$instance cell] name])"
    } else {
        incr physical
    }
}
$leaves finish
if {[llength $unresolved]} {
    fail "[llength $unresolved] instances with pins have no Liberty cell, for example [lrange $unresolved 0 4]"
}
foreach name $copies {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || [[$instance cell] name] ne $slice_design} {
        fail "$name is not an instance of $slice_design"
    } elseif {$slice_model eq "netlist" && [$instance is_leaf]} {
        fail "$name is linked to a Liberty cell, not to the slice netlist"
    }
}
stop_if_failed
puts "linked $design, [sta::network_leaf_instance_count] leaf instances, $physical of them without pins or Liberty cell"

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

if {$level eq "flat"} {
    read_parasitics $top_spef
    if {$slice_model eq "netlist"} {
        foreach name $copies {
            read_parasitics $slice_spef -path $name
        }
    }
} else {
    read_parasitics $slice_spef
}

# Constraints
# Every set_max_transition with -clock_path is recorded as the SDC's clock slew limit.
set ::clock_tree_built $clock_tree_built
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    set words [lsearch -all -inline -not -regexp $args {^-}]
    if {"-clock_path" in $args && [llength $words] == 2} {
        foreach clock [lindex $words 1] {
            lappend clock_slew_limits [get_property $clock full_name] [lindex $words 0]
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
if {$status} {
    fail "read_sdc $sdc: $message"
}
foreach line [split $sdc_log \n] {
    if {[regexp {not found|matched no|no .* matched} $line]} {
        fail "read_sdc: $line"
    }
}

# The SRAM views are typical only, so their arcs carry 10% each way, as in the
# slice's own constraints. The slice's timing view already holds this derate.
if {$level eq "flat" && $slice_model eq "netlist"} {
    set srams [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}
stop_if_failed

# Annotation
# Every driver must have parasitics. An output that drives nothing has no net to
# estimate or extract (the tree's dummy loads, for example), and before the tree the
# flow estimates no clock nets, so both are let pass.
proc check_annotation {reports} {
    global clock_tree_built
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
        if {!$clock_tree_built && [sta::is_clock $pin]} continue
        set net [$pin net]
        if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
        set where [expr {[regexp {^(u_slice\d+)/} $name -> copy] ? $copy : "top"}]
        dict lappend unannotated $where $name
    }
    dict for {where names} $unannotated {
        fail "$where has [llength $names] drivers without parasitics, for example [lrange $names 0 2]"
    }
    stop_if_failed
}
