# Synthesis of one block to ASAP7 cells at the slow corner

yosys -import
package require json

source [file join [file dirname [info script]] .. lib kit.tcl]
set block $::env(BLOCK)
source [file join $kit::root flow $block setup.tcl]
set out [file join $kit::build $block]
set reports [file join $out reports]
file mkdir $reports

set primary [lindex $vt_list 0]

# Libraries
set liberty_args {}
foreach vt $vt_list {
    foreach file [kit::liberty $vt slow] {
        lappend liberty_args -liberty $file
    }
}
set dont_use_args {}
foreach pattern $kit::dont_use_synthesis {
    lappend dont_use_args -dont_use $pattern
}
foreach file [concat [lmap {flag file} $liberty_args {set file}] [kit::macro_liberty]] {
    read_liberty -lib -overwrite $file
}

# Elaboration
read_slang --top $design --ignore-assertions --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Hierarchy
# Only the modules named in the setup stay whole. Keeping the slice's large units
# apart cost 69 ps at global placement and 4% more cells, because the filter's
# read-modify-write path crosses three of them.
foreach pattern $keep_modules {
    setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Clock gates
# Reset-over-enable banks are recast first, or clockgate would skip most of them.
select -assert-none {t:$_ORNOT_}
techmap -map [file join $kit::root flow yosys reset_enable_map.v]
opt_expr
simplemap
opt_merge
opt_clean
clockgate -pos [kit::cell $clock_gate_cell $primary] ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bits
set index 0
foreach path [split [string trim [tee -q -s result.string select -list t:ICG*]] \n] {
    set module [string range $path 0 [expr {[string first / $path] - 1}]]
    yosys cd $module
    yosys rename [string range $path [expr {[string first / $path] + 1}] end] clock_gate_$index
    yosys cd
    incr index
}

# Recast banks without a clock gate
# These go back to reset over enable with their own enable. Left as they are, ABC
# can bury the late reset in a counter's carry chain behind the reset gate below.
opt_clean
select -set recast_gated t:ICG* {%x2:+[ENA,Y]} {t:$_ORNOT_} %i
select -set recast_free {t:$_ORNOT_} @recast_gated %d
select -set recast_flops @recast_free {%x2:+[Y,E]} {t:$_SDFFCE_*} %i
foreach type {PN0P PN1P PP0P PP1P PN0N PN1N PP0N PP1N NN0P NN1P NP0P NP1P NN0N NN1N NP0N NP1N} {
    chtype -map \$_SDFFCE_${type}_ \$_SDFFE_${type}_ @recast_flops
}
techmap -D RESET_ENABLE_UNDO -map [file join $kit::root flow yosys reset_enable_map.v] @recast_free
opt_clean

# Synchronous resets
# Each one becomes a kit AND2 or OR2 at D before ABC runs, because ABC can fold a
# reset into the next-state logic so that an X on Q survives it in simulation.
set reset_gate_cells [list -D RESET_AND_CELL=[kit::cell AND2x2 $primary] -D RESET_OR_CELL=[kit::cell OR2x2 $primary]]
techmap {*}$reset_gate_cells -map [file join $kit::root flow yosys reset_gate_map.v]
simplemap
opt_clean
select -assert-none {t:$_SDFF_*} {t:$_SDFFE_*} {t:$_SDFFCE_*}

# Register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
dfflibmap -liberty [kit::sequential_liberty $primary slow] {*}$dont_use_args
opt

# Logic
# Adders go to ABC as plain gates, since the kit's full and half adder cells are slow at
# the slow corner. The load is about four BUFx2 inputs.
set constraints [file join $out abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell [kit::cell BUFx2 $primary]"
puts $handle "set_load 3.898"
close $handle
setundef -zero
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell [kit::cell TIEHIx1 $primary] H -locell [kit::cell TIELOx1 $primary] L
insbuf -buf [kit::cell BUFx2 $primary] A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $out 1_synth.v]

# Reports
set area_args $liberty_args
foreach file [kit::macro_liberty] {
    lappend area_args -liberty $file
}
tee -q -o [file join $reports synth_stat.txt] stat {*}$area_args
design -save mapped
flatten
tee -q -o [file join $reports synth_stat.json] stat -json
design -load mapped

set handle [open [file join $reports synth_stat.json]]
set statistics [json::json2dict [read $handle]]
close $handle
set by_type [dict get $statistics design num_cells_by_type]

set all_cells 0
set logic_cells 0
set flops 0
set clock_gates 0
set macros 0
set slvt 0
foreach {type count} $by_type {
    if {$type in $kit::macros} {
        incr macros $count
        continue
    }
    incr all_cells $count
    if {[string match *[kit::suffix SLVT] $type]} {
        incr slvt $count
    }
    if {[regexp {^(BUF|TIEHI|TIELO)} $type]} continue
    incr logic_cells $count
    if {[regexp {^DFF} $type]} {
        incr flops $count
    }
    if {[regexp {^ICG} $type]} {
        incr clock_gates $count
    }
}
set slvt_share [expr {double($slvt) / $all_cells}]

set handle [open [file join $reports synth_summary.txt] w]
puts $handle "block            $design"
puts $handle "cells            $all_cells"
puts $handle "logic cells      $logic_cells (without buffers and ties)"
puts $handle "flops            $flops"
puts $handle "clock gates      $clock_gates"
puts $handle "macros           $macros"
puts $handle [format "SLVT share       %.1f%% (%d cells, limit %.0f%%)" [expr {100 * $slvt_share}] $slvt [expr {100 * $slvt_limit}]]
close $handle
log [exec cat [file join $reports synth_summary.txt]]

if {$slvt_share > $slvt_limit} {
    error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
