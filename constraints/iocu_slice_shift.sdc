# iocu_slice, scan shift mode (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# The tree is built to 60 ps of slew at the slow corner, the limit that sign-off
# sets at clock pins at the typical corner.
set_max_transition 60 -clock_path [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# Mode pins
# Shift mode holds scan_en and scan_mode high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::iocu_writing_views] || !$::iocu_writing_views} {
    # write_timing_model would add this driver's delay to every arc of the slice's views, so it is left off there.
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry 10% each way.
set srams [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port budgets
# The tester's side of every port takes 4,000 ps of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4000 $data_inputs
set_input_delay {*}$core -min 40 $data_inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
