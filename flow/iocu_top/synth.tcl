# Top synthesis with the slice as a black box

yosys -import
source [file join [file dirname [info script]] .. lib kit.tcl]
source [file join $kit::root flow iocu_top setup.tcl]

# The slice's ports are loaded ahead of the RTL, so the elaboration binds its eight
# instances to this one black box. It is marked as kept because the cost estimate
# behind keep_hierarchy -min_cost stops at a black box without one.
read_verilog -lib $slice_blackbox
setattr -mod -set keep_hierarchy 1 =$slice_design

source [file join $kit::root flow yosys synth.tcl]
