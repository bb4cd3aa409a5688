# SLVT share and utilization of both levels and of the whole design

source [file join [file dirname [info script]] .. flow lib kit.tcl]
source [file join $kit::root flow iocu_top setup.tcl]

set stage [expr {[info exists ::env(FIGURES_STAGE)] ? $::env(FIGURES_STAGE) : "6_final"}]
set databases [dict create \
    $slice_design [expr {[info exists ::env(FIGURES_SLICE_DATABASE)] ? $::env(FIGURES_SLICE_DATABASE) : [file join $kit::build $slice_design $stage.odb]}] \
    $design [expr {[info exists ::env(FIGURES_TOP_DATABASE)] ? $::env(FIGURES_TOP_DATABASE) : [file join $kit::build $design $stage.odb]}]]
set reports [expr {[info exists ::env(FIGURES_REPORTS)] ? $::env(FIGURES_REPORTS) : [file join $kit::build sta figures $stage]}]
file mkdir $reports
set failures {}

proc fail {message} {
    global failures
    puts "FIGURES-FAIL $message"
    lappend failures $message
}

dict for {name file} $databases {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    puts "design figures: FAIL, [llength $failures] check(s)"
    exit 1
}

# Cells of each level
# Taps, fillers and decaps are not counted as cells. Macros (the SRAMs in the slice, the
# slices in the top) count in the utilization only.
set figures {}
dict for {name file} $databases {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
    if {[$block getName] ne $name} {
        fail "$file holds [$block getName], not $name"
        continue
    }
    set micron [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set unplaced 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        if {![$instance isPlaced]} {
            incr unplaced
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *[kit::suffix SLVT] [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    if {$cells == 0 || $core_area <= 0} {
        fail "$file has no cells or no core"
        continue
    }
    if {$unplaced} {
        fail "$name has $unplaced unplaced cells in $file"
    }
    dict set figures $name [dict create cells $cells slvt $slvt cell_area $cell_area tap_area $tap_area \
        macro_area $macro_area core_area $core_area \
        utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    odb::dbDatabase_destroy $database
}
if {[dict size $figures] != 2} {
    puts "design figures: FAIL, [llength $failures] check(s)"
    exit 1
}

# The whole design counts the top's own cells and eight slice copies.
set copies [llength $slice_instances]
set slice [dict get $figures $slice_design]
set top [dict get $figures $design]
set total_cells [expr {[dict get $top cells] + $copies * [dict get $slice cells]}]
set total_slvt [expr {[dict get $top slvt] + $copies * [dict get $slice slvt]}]

set lines {}
lappend lines "Design figures, stage $stage"
lappend lines ""
lappend lines [format "%-24s %10s %10s %8s %12s %12s %12s %7s" level cells SLVT "SLVT %" "cells um2" "macros um2" "core um2" "util %"]
foreach name [list $slice_design $design] {
    set level [dict get $figures $name]
    lappend lines [format "%-24s %10d %10d %8.1f %12.0f %12.0f %12.0f %7.1f" $name \
        [dict get $level cells] [dict get $level slvt] [expr {100.0 * [dict get $level slvt] / [dict get $level cells]}] \
        [dict get $level cell_area] [dict get $level macro_area] [dict get $level core_area] [dict get $level utilization]]
}
lappend lines [format "%-24s %10d %10d %8.1f" "design ($copies slices)" $total_cells $total_slvt [expr {100.0 * $total_slvt / $total_cells}]]
lappend lines ""
lappend lines "SLVT limit [format %.0f [expr {100 * $slvt_limit}]]% of cells. Utilization counts cells, taps and macros over the core."
dict for {name file} $databases {
    lappend lines "$name: $file"
}
set summary [join $lines \n]
puts $summary
set handle [open [file join $reports summary.txt] w]
puts $handle $summary
close $handle

# Verdict
foreach {name cells slvt} [list $slice_design [dict get $slice cells] [dict get $slice slvt] \
        $design [dict get $top cells] [dict get $top slvt] design $total_cells $total_slvt] {
    if {$slvt > $slvt_limit * $cells} {
        fail [format "SLVT share of %s is %.1f%%, over the limit of %.0f%%" $name [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
    }
}
if {[llength $failures]} {
    puts "design figures: FAIL, [llength $failures] check(s)"
    exit 1
}
puts "design figures: PASS"
