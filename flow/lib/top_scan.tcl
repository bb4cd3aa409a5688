# Scan chains of the top level, by clock domain

namespace eval top {}

# The top-level clock port behind a flop's clock pin, through clock gates and buffers
proc top::clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops grouped by the clock port that clocks them. Every one must hang on one
# of the ports named.
proc top::flops_by_clock {ports} {
    set groups {}
    foreach port $ports {
        dict set groups $port {}
    }
    foreach inst [scan::flops] {
        dict lappend groups [clock_port $inst] $inst
    }
    foreach port [dict keys $groups] {
        if {$port ni $ports} {
            flow::fail "[llength [dict get $groups $port]] scan flops are clocked from '$port', not from [join $ports { or }]"
        }
    }
    return $groups
}

# Walk flops in a serpentine of strips across y, going north or south
proc top::serpentine {members strip_height northward} {
    set strips {}
    foreach member $members {
        dict lappend strips [expr {[lindex $member 2] / $strip_height}] $member
    }
    set keys [lsort -integer [dict keys $strips]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set order {}
    set east_first 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        if {$east_first} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east_first [expr {!$east_first}]
    }
    return $order
}

# Share number index of count of a list, in order
proc top::share {items index count} {
    set first [expr {[llength $items] * $index / $count}]
    set last [expr {[llength $items] * ($index + 1) / $count - 1}]
    return [lrange $items $first $last]
}

# Stitch flops into the chains numbered in chain_ports. The scan ports are on the
# south edge, so each chain takes an equal share, by x, of the flops in the southern
# and in the northern half of the die. It starts on the west part of its southern
# share, runs north through its northern share and comes back south through the rest,
# so both its ends are near the ports. Tie cells left without a load by the scan
# outputs are removed.
proc top::stitch {flops chain_ports strip_height avoid_last limit} {
    set block [ord::get_db_block]
    set chains [llength $chain_ports]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set south {}
    set north {}
    foreach inst $flops {
        lassign [scan::centre $inst] x y
        if {$y < $middle} {
            lappend south [list $inst $x $y]
        } else {
            lappend north [list $inst $x $y]
        }
    }
    set south [lsort -integer -index 1 $south]
    set north [lsort -integer -index 1 $north]
    set report {}
    set ties {}
    for {set index 0} {$index < $chains} {incr index} {
        set chain [lindex $chain_ports $index]
        set south_share [share $south $index $chains]
        set north_share [share $north $index $chains]
        if {[llength $south_share] + [llength $north_share] == 0} {
            flow::fail "scan chain $chain has no flop"
            continue
        }
        set half [expr {[llength $south_share] / 2}]
        set order [concat \
            [serpentine [lrange $south_share 0 [expr {$half - 1}]] $strip_height 1] \
            [serpentine $north_share $strip_height 1] \
            [serpentine [lrange $south_share $half end] $strip_height 0]]

        if {[llength $order] > $limit} {
            puts "scan: chain $chain holds [llength $order] flops, above the aim of $limit"
        }

        # A chain must not end on a synchronizer's first stage.
        if {[regexp $avoid_last [[lindex $order end 0] getName]] && [llength $order] > 1} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan ports of chain $chain not found"
        }
        set previous [$scan_in getNet]
        foreach member $order {
            set inst [lindex $member 0]
            scan::connect $inst SI $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The output was held low through a buffer from a tie cell.
        foreach iterm [[$scan_out getNet] getITerms] {
            set buffer [$iterm getInst]
            set input [$buffer findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend ties [$input getNet]
            }
        }
        scan::drive_output $scan_out $previous
        lappend report [list $chain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }

    foreach net [lsort -unique $ties] {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                if {[regexp {^TIE} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $net
        }
    }
    return $report
}
