# Simulation models of the kit's standard cells at the typical corner, built from Liberty

source [file join [file dirname [info script]] .. flow lib kit.tcl]
source [file join $kit::root flow iocu_top setup.tcl]

# Yosys leaves out the clock gates, whose function is a statetable, so their models
# are in scripts/power_models.v.
foreach vt $vt_list {
    foreach file [kit::liberty $vt typical] {
        yosys read_liberty -ignore_miss_func $file
    }
}
yosys write_verilog -noattr $::env(POWER_CELLS)
