# Common steps of the netlist simulations

namespace eval harness {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
    variable failures {}
}

proc harness::fail {tag message} {
    variable failures
    puts "$tag $message"
    lappend failures $message
}

proc harness::require {tag files} {
    foreach file $files {
        if {![file readable $file]} {
            fail $tag "missing input $file"
        }
    }
}

proc harness::stop_if_failed {name} {
    variable failures
    if {[llength $failures]} {
        puts "$name: FAIL, [llength $failures] check(s)"
        exit 1
    }
}

# Ports of the module that a netlist defines, as {name direction width}
proc harness::ports {netlist module} {
    set handle [open $netlist]
    set ports {}
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[regexp "^module $module\\M" $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
            set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
            lappend ports [list $name $direction $width]
        } elseif {[llength $ports] && [regexp {^\s*\S} $line]} {
            break
        }
    }
    close $handle
    return $ports
}

# Declarations of every port and the instance dut. Inputs that the harness does not
# drive are tied to 0, and scan_in is a wire for the harness to drive.
proc harness::instance {ports module driven} {
    set lines {}
    set connections {}
    foreach port $ports {
        lassign $port name direction width
        set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
        if {$direction eq "output" || $name eq "scan_in"} {
            lappend lines "  wire ${range}$name;"
        } elseif {$name ni $driven} {
            lappend lines "  reg ${range}$name = ${width}'d0;"
        }
        lappend connections "    .$name\($name\)"
    }
    lappend lines "" "  $module dut (" [join $connections ",\n"] "  );"
    return [join $lines \n]
}

# A flop named as in the flow's reports, as a Verilog path under the harness
proc harness::flop {path name} {
    return "$path.\\[string map {\\ {}} $name] "
}

# Compile with Icarus and run single-threaded, keeping both logs
proc harness::simulate {directory top sources limit} {
    set compile_log [file join $directory compile.log]
    set run_log [file join $directory run.log]
    set program [file join $directory $top.vvp]
    set started [clock seconds]
    if {[catch {exec iverilog -g2012 -s $top -I $directory -o $program {*}$sources > $compile_log 2>@1}]} {
        puts [exec tail -n 20 $compile_log]
        return -code error "iverilog failed, log $compile_log"
    }
    puts "compiled in [expr {[clock seconds] - $started}] s"
    set started [clock seconds]
    set status [catch {exec timeout $limit vvp -n $program > $run_log 2>@1} message]
    puts "simulated in [expr {[clock seconds] - $started}] s, log $run_log"
    set handle [open $run_log]
    set output [read $handle]
    close $handle
    if {$status} {
        puts [exec tail -n 20 $run_log]
        return -code error "vvp stopped: [lindex [split $message \n] 0]"
    }
    return $output
}
