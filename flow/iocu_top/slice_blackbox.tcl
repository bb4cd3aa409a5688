# Port list of the hardened slice, from its RTL, for the top's synthesis

yosys -import
source [file join [file dirname [info script]] .. lib kit.tcl]
source [file join $kit::root flow iocu_top setup.tcl]
file mkdir [file dirname $slice_blackbox]

# The slice's RTL names kit cells and macros, which must be known to be parsed.
read_liberty -lib [kit::sequential_liberty RVT slow]
foreach file [kit::macro_liberty] {
    read_liberty -lib $file
}

set all_rtl [lsort [glob -directory [file join $kit::root rtl] *.v]]
read_slang --top $design --ignore-assertions --blackboxed-module $slice_design {*}$all_rtl
select =$slice_design
write_verilog -blackboxes -selected $slice_blackbox
