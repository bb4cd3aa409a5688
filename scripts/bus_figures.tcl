# Wires, repeaters and routed length of each long bus of the top, for the bus plan

source [file join [file dirname [info script]] .. flow lib openroad.tcl]

set stage [expr {[info exists ::env(BUS_STAGE)] ? $::env(BUS_STAGE) : "6_final"}]
read_lef [kit::technology_lef]
foreach vt $vt_list {
    read_lef [kit::cell_lef $vt]
}
foreach file [kit::macro_lef] {
    read_lef $file
}
read_lef $slice_lef
read_db [file join $flow::out $stage.odb]
set block [ord::get_db_block]

# Slice pins of each bus
set buses {
    ingress      {ig_*}
    output       {ob_*}
    send         {snd_valid rdy_head}
    core         {nt_* ntd_* ir_* irt_accept* ack_valid*}
    credits      {pc_credit bd_valid}
}

proc bus_of {pin} {
    global buses
    foreach {bus patterns} $buses {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $bus
            }
        }
    }
    return ""
}

# Every net from a slice pin back or forward through repeaters
proc repeater_walk {net seen_name} {
    upvar $seen_name seen
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen net,[$net getName]]} continue
        dict set seen net,[$net getName] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[dict exists $seen inst,[$inst getName]]} continue
            dict set seen inst,[$inst getName] 1
            dict lappend seen repeaters [$inst getName]
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}

# Routed length by layer of a net
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer $length
    }
    return $lengths
}

set figures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set bus [bus_of [[$iterm getMTerm] getName]]
        if {$bus eq "" || [$iterm getNet] eq "NULL"} continue
        dict lappend pins $bus $iterm
    }
}

set lines [list [format "%-9s %6s %6s %9s  %s" bus pins nets repeaters "routed um by layer"]]
foreach {bus patterns} $buses {
    set seen {}
    set nets {}
    foreach iterm [dict get $pins $bus] {
        lappend nets {*}[repeater_walk [$iterm getNet] seen]
    }
    set lengths {}
    foreach net $nets {
        dict for {layer length} [layer_lengths $net] {
            dict incr lengths $layer $length
        }
    }
    set repeaters [expr {[dict exists $seen repeaters] ? [llength [dict get $seen repeaters]] : 0}]
    set by_layer [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.0f" $layer [flow::microns [dict get $lengths $layer]]}] ", "]
    lappend lines [format "%-9s %6d %6d %9d  %s" $bus [llength [dict get $pins $bus]] [llength $nets] $repeaters $by_layer]
}
set handle [open [file join $flow::reports ${stage}_buses.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
