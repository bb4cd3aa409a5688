# iocu_slice, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# The tree is built to 60 ps of slew at the slow corner, the limit that sign-off
# sets at clock pins at the typical corner.
set_max_transition 60 -clock_path [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# Mode pins
if {![info exists ::iocu_scan_free] || !$::iocu_scan_free} {
    # Functional mode holds scan_en and scan_mode low, so the scan muxes pass D and every clock gate follows its enable.
    # The flow sets iocu_scan_free to leave them free, so that repair also sees the shift paths.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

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

# Port budgets, from the mean clock arrival at the slice's registers
# Every input changes no earlier than 40 ps after that mean, at every corner. The
# top keeps this by delay on its short wires, so the slice puts no hold cells behind
# its pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Ingress bus
set ingress [get_ports {ig_valid ig_last ig_data[*] ig_strb[*] ig_addr[*] ig_attr[*]}]
set_input_delay {*}$core -max 600 $ingress
set_input_delay {*}$core -min 40 $ingress

# Send command and head-ready
set_input_delay {*}$core -max 450 [get_ports snd_valid]
set_input_delay {*}$core -min 40 [get_ports snd_valid]
set_output_delay {*}$core -max 500 [get_ports rdy_head]
set_output_delay {*}$core -min 0 [get_ports rdy_head]

# Output bus
set output_bus [get_ports {ob_valid ob_last ob_data[*] ob_strb[*] ob_info[*] ob_slice[*]}]
set_output_delay {*}$core -max 550 $output_bus
set_output_delay {*}$core -min 0 $output_bus

# Notices
set notices [get_ports {nt_valid nt_core[*] nt_evict nt_addr[*]}]
set_input_delay {*}$core -max 500 $notices
set_input_delay {*}$core -min 40 $notices
set notice_done [get_ports {ntd_valid ntd_core[*]}]
set_output_delay {*}$core -max 500 $notice_done
set_output_delay {*}$core -min 0 $notice_done

# Invalidates and acknowledgments
set invalidates [get_ports {ir_mask[*] ir_addr[*] ir_kind[*]}]
set_output_delay {*}$core -max 550 $invalidates
set_output_delay {*}$core -min 0 $invalidates
set answers [get_ports {irt_accept[*] ack_valid[*]}]
set_input_delay {*}$core -max 500 $answers
set_input_delay {*}$core -min 40 $answers

# Write responses and post credits
set_input_delay {*}$core -max 500 [get_ports bd_valid]
set_input_delay {*}$core -min 40 [get_ports bd_valid]
set_output_delay {*}$core -max 500 [get_ports pc_credit]
set_output_delay {*}$core -min 0 [get_ports pc_credit]

# Configuration and errors
set static [get_ports {cfg_broadcast slice_id[*]}]
set_input_delay {*}$core -max 500 $static
set_input_delay {*}$core -min 40 $static
set errors [get_ports {err_parity err_set[*] err_way[*]}]
set_output_delay {*}$core -max 500 $errors
set_output_delay {*}$core -min 0 $errors

# Reset, sweep and clock gate enable
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 40 [get_ports rst_core_n]
set_output_delay {*}$core -max 500 [get_ports sweep_done]
set_output_delay {*}$core -min 0 [get_ports sweep_done]
set_output_delay {*}$core -max 600 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports busy]

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 40 $scan_inputs
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
