# Scan flops and chains, by odb

namespace eval scan {}

# The scan twin of a plain flop master, or "" where there is none
proc scan::twin {master_name} {
    if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        return SDFHx$drive$suffix
    }
    return ""
}

proc scan::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Replace every flop by its scan twin under the same name. Each scan enable goes to the
# enable net and each clock gate test enable to the test mode net, so that every gate
# is open through shift and capture. Scan inputs stay open until the chains are
# stitched after placement.
proc scan::swap {enable_port {test_port ""}} {
    if {$test_port eq ""} {
        set test_port $enable_port
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} {
        error "scan enable net $enable_port not found"
    }
    set test [$block findNet $test_port]
    if {$test eq "NULL"} {
        error "test mode net $test_port not found"
    }

    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match DFF* $master_name]} continue
        set twin_name [twin $master_name]
        if {$twin_name eq ""} {
            lappend plain [$inst getName]
            continue
        }
        set twin [$db findMaster $twin_name]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    if {[llength $plain]} {
        error "flops without a scan twin: [lrange $plain 0 9]"
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        connect $inst SE $test
        incr gates
    }
    puts "scan: $swapped flops swapped, $gates clock gate test enables on $test_port"
    return $swapped
}

proc scan::flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc scan::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the placed flops into chains by location. The core is cut into as many
# bands as chains, each band is walked in a serpentine of strips, and each chain runs
# from scan_in[j] to scan_out[j]. SDFH flops have only QN, so every flop on a chain
# inverts the bit that it shifts on.
proc scan::stitch {chains strip_height avoid_last} {
    set block [ord::get_db_block]
    set flops [scan::flops]
    set count [llength $flops]

    set by_y {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend by_y [list $inst $x $y]
    }
    set by_y [lsort -integer -index 2 $by_y]

    set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
    if {$ports != $chains} {
        error "the block has $ports scan inputs for $chains chains"
    }
    set per_chain [expr {($count + $chains - 1) / $chains}]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $by_y [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan ports of chain $chain not found"
        }

        # Serpentine through strips of the band
        # The chain ends in the strip and at the side nearest its scan output, since
        # the output is timed in the functional mode and the input is not. Ending
        # anywhere left up to 145 um of wire inside the slice ahead of the pin.
        set strips {}
        foreach member $members {
            set strip [expr {[lindex $member 2] / $strip_height}]
            dict lappend strips $strip $member
        }
        set out_box [$scan_out getBBox]
        set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
        set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
        set walk [lsort -integer [dict keys $strips]]
        if {abs($out_y - [lindex $walk 0] * $strip_height) < abs($out_y - [lindex $walk end] * $strip_height)} {
            set walk [lreverse $walk]
        }
        set core [$block getCoreArea]
        set east_last [expr {$out_x > ([$core xMin] + [$core xMax]) / 2}]
        set east_first [expr {$east_last ^ ([llength $walk] % 2)}]
        set order {}
        foreach strip $walk {
            set row [lsort -integer -index 1 [dict get $strips $strip]]
            if {$east_first} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set east_first [expr {!$east_first}]
        }

        # A chain must not end on a synchronizer's first stage.
        set last [lindex $order end 0]
        if {[regexp $avoid_last [$last getName]] && [llength $order] > 1} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set previous [drive_input $scan_in]
        foreach member $order {
            set inst [lindex $member 0]
            scan::connect $inst SI $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_output $scan_out $previous
        lappend report [list $chain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    return $report
}

# Drive a scan output from the last flop of its chain through a buffer, once the tie
# that held it low is taken off.
proc scan::drive_output {bterm net} {
    set block [ord::get_db_block]
    set out_net [$bterm getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set driving 0
            foreach term [$driver getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    incr driving
                }
            }
            if {!$driving} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer_master [[ord::get_db] findMaster [kit::cell BUFx2 [lindex $::vt_list 0]]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} [$bterm getName]]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# The net that a scan input drives through a buffer of its own. The scan inputs
# have no load when the ports are buffered, so the buffer is added here. Without it
# the chain's first flop met the port directly, which sign-off's port check fails
# once no hold cell stands in front of that flop.
proc scan::drive_input {bterm} {
    set block [ord::get_db_block]
    set in_net [$bterm getNet]
    set buffer_master [[ord::get_db] findMaster [kit::cell BUFx2 [lindex $::vt_list 0]]]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$name"]
    set net [odb::dbNet_create $block "scan_in_buffered_$name"]
    foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $net
}

# Scan inputs reached from a net through buffers and inverters, and whether the
# chain's output net is among the nets passed
proc scan::reach {net end} {
    set found {}
    set ends 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq $end} {
            incr ends
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [list $found $ends]
}

# Follow chain j from scan_in[j] to scan_out[j] and return the number of flops on it.
proc scan::trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set limit [llength [flops]]
    while 1 {
        lassign [reach $net $end] next ends
        if {$ends && ![llength $next]} {
            return $flops
        }
        if {[llength $next] != 1 || $ends} {
            error "chain $chain forks or stops at net [$net getName] after $flops flops"
        }
        incr flops
        if {$flops > $limit} {
            error "chain $chain loops"
        }
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
}

# Each chain must run whole from its scan input to its scan output and hold the flops
# that were stitched into it.
proc scan::check {chain_report} {
    foreach chain $chain_report {
        lassign $chain index stitched
        if {[catch {trace $index} traced]} {
            flow::fail "scan: $traced"
        } elseif {$traced != $stitched} {
            flow::fail "scan: chain $index holds $traced flops where $stitched were stitched"
        }
    }
}
