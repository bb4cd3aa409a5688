# ASAP7 kit paths and the run-time copies under build/platform

namespace eval kit {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
    if {[info exists ::env(FLOW_HOME)]} {
        variable platform [file join $::env(FLOW_HOME) platforms asap7]
    } else {
        variable platform /opt/orfs/flow/platforms/asap7
    }
    # Build folder, relative to the checkout unless make names another
    if {[info exists ::env(BUILD)]} {
        variable build [file join $root $::env(BUILD)]
    } else {
        variable build [file join $root build]
    }
    variable copies [file join $build platform]
    variable site asap7sc7p5t

    # Vt flavours by library tag and cell suffix
    variable vt_tag {LVT L RVT R SLVT SL}

    # Process corners of the standard cells: SS at 0.63 V and 100 C, TT, FF
    variable corner_tag {slow SS typical TT fast FF}

    variable macros {fakeram7_256x34 fakeram7_64x256 fakeregfile_64x64}

    # The kit bars the pin-dense small cells. DFFHQx4 has no scan twin, and the
    # asynchronous and negative-edge flops have no place in this design. Synthesis
    # also leaves out the scan flops and clock gates, which the flow puts in itself.
    variable dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFLQ* SDFL* DHLx* DLLx*}
    variable dont_use_synthesis [concat $dont_use {SDF* ICG*}]
}

proc kit::suffix {vt} {
    variable vt_tag
    return _ASAP7_75t_[dict get $vt_tag $vt]
}

proc kit::cell {name vt} {
    return $name[suffix $vt]
}

# Liberty groups of one Vt at one corner, as in the kit
proc kit::kit_liberty {vt corner} {
    variable platform
    variable corner_tag
    set process [dict get $corner_tag $corner]
    set directory [file join $platform lib NLDM]
    set files {}
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        lappend files [file join $directory asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib$suffix]
    }
    return $files
}

# The same files as run-time copies, unpacked
proc kit::liberty {vt corner} {
    variable copies
    set files {}
    foreach file [kit_liberty $vt $corner] {
        lappend files [file join $copies lib [file tail [regsub {\.gz$} $file {}]]]
    }
    return $files
}

# The macros have a typical view only, which serves every corner.
proc kit::macro_liberty {} {
    variable copies
    variable macros
    set files {}
    foreach macro $macros {
        lappend files [file join $copies lib $macro.lib]
    }
    return $files
}

proc kit::sequential_liberty {vt corner} {
    return [lindex [liberty $vt $corner] end]
}

proc kit::technology_lef {} {
    variable copies
    return [file join $copies lef asap7_tech_1x_201209.lef]
}

proc kit::cell_lef {vt} {
    variable copies
    variable vt_tag
    return [file join $copies lef asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef]
}

proc kit::macro_lef {} {
    variable copies
    variable macros
    set files {}
    foreach macro $macros {
        lappend files [file join $copies lef $macro.lef]
    }
    return $files
}

# Unpack every Liberty file and copy the LEFs that the flow reads
proc kit::prepare {} {
    variable platform
    variable copies
    variable vt_tag
    variable corner_tag
    variable macros
    file mkdir [file join $copies lib] [file join $copies lef]
    foreach vt [dict keys $vt_tag] {
        foreach corner [dict keys $corner_tag] {
            foreach source [kit_liberty $vt $corner] target [liberty $vt $corner] {
                if {[file exists $target] && [file mtime $target] >= [file mtime $source]} continue
                if {[file extension $source] eq ".gz"} {
                    exec gzip -dc $source > $target.part
                } else {
                    file copy -force $source $target.part
                }
                file rename -force $target.part $target
            }
        }
        file copy -force [file join $platform lef [file tail [cell_lef $vt]]] [cell_lef $vt]
    }
    foreach macro $macros {
        file copy -force [file join $platform lib NLDM $macro.lib] [file join $copies lib $macro.lib]
        file copy -force [file join $platform lef $macro.lef] [file join $copies lef $macro.lef]
    }
    file copy -force [file join $platform lef [file tail [technology_lef]]] [technology_lef]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    kit::prepare
}
