# iocu_top, scan shift mode (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# The tree is built to 60 ps of slew at the slow corner, the limit that sign-off
# sets at clock pins at the typical corner.
set_max_transition 60 -clock_path [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]
set_max_transition 60 -clock_path [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
# Shift mode holds scan_en and scan_mode high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew
# The slices' timing views carry no transition limit on their pins, so the
# library's 320 ps is set on the whole design, which lets repair see the slice inputs.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# The tester's side of every port takes 4,000 ps of the shift period. The ring
# ports and the ring chain (bit 47) are timed on clk_ring, the rest on clk_core.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[47]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[47]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_core_n rst_ring_n} && $port ni $ring_inputs} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $ring_outputs} {
        lappend core_outputs $port
    }
}

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Asynchronous resets
# Each reset pin is sampled only by the first stage of its own iocu_sync, so it is bounded to one core period in place of a port budget, and has no hold check.
# The input delays only give the flow's check a launching clock; the bound below replaces their setup check.
# They count from the clock source rather than from the mean arrival at the registers. A reference pin would add that register's latency, about 650 ps after the tree, to a bound that ignores clock latency.
set_input_delay -clock clk_core -max 400 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring -max 400 [get_ports rst_ring_n]
set_input_delay -clock clk_ring -min 0 [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# The tester may run the two clocks at any phase, and no scan chain crosses between them. Every functional path between them ends at a synchronizer or a qualified capture register, so it keeps the functional mode's bound of one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
