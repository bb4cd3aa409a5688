# Bad netlists for the simulation tests, with pins of named instances swapped, opened or tied

lassign $argv input output operation
set handle [open $input]
set lines [split [read $handle] \n]
close $handle

proc token {name} {
    set plain [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
        return $plain
    }
    return "\\$plain"
}

# Line of an instance's pin connection. Instances are named as in the flow's reports.
proc pin_line {name pin} {
    global lines
    set wanted [token $name]
    set start -1
    set index 0
    foreach line $lines {
        set fields [regexp -inline -all {\S+} $line]
        if {[lindex $fields 1] eq $wanted && [string match (* [lindex $fields 2]]} {
            set start $index
            break
        }
        incr index
    }
    # A name that is not found stops the edit, so no test runs on an unchanged netlist.
    if {$start < 0} {
        puts stderr "instance $name not found"
        exit 1
    }
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[string first ".$pin\(" $line] >= 0} {
            return $index
        }
        if {[string first ");" $line] >= 0} break
    }
    puts stderr "instance $name has no pin $pin"
    exit 1
}

proc pin_net {index pin} {
    global lines
    regexp "\\.$pin\\((\[^()\]*)\\)" [lindex $lines $index] -> net
    return $net
}

proc set_net {index pin net} {
    global lines
    set line [lindex $lines $index]
    regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\($net\)" line
    lset lines $index $line
}

switch $operation {
    swap {
        lassign [lrange $argv 3 end] first second pin
        set first_line [pin_line $first $pin]
        set second_line [pin_line $second $pin]
        set first_net [pin_net $first_line $pin]
        set second_net [pin_net $second_line $pin]
        set_net $first_line $pin $second_net
        set_net $second_line $pin $first_net
        puts "$first/$pin now on $second_net, $second/$pin now on $first_net"
    }
    open {
        lassign [lrange $argv 3 end] name pin
        set index [pin_line $name $pin]
        puts "$name/$pin taken off [pin_net $index $pin]"
        set_net $index $pin ""
    }
    tie {
        lassign [lrange $argv 3 end] name pin value
        if {$value ni {0 1}} {
            puts stderr "tie value $value is not 0 or 1"
            exit 1
        }
        set index [pin_line $name $pin]
        puts "$name/$pin taken off [pin_net $index $pin] and tied to $value"
        set_net $index $pin "1'b$value"
    }
    default {
        puts stderr "unknown operation $operation"
        exit 1
    }
}

set handle [open $output w]
puts -nonewline $handle [join $lines \n]
close $handle
