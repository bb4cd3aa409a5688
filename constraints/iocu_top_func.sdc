# iocu_top, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# The tree is built to 60 ps of slew at the slow corner, the limit that sign-off
# sets at clock pins at the typical corner.
set_max_transition 60 -clock_path [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]
set_max_transition 60 -clock_path [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
if {![info exists ::iocu_scan_free] || !$::iocu_scan_free} {
    # Functional mode holds scan_en and scan_mode low, so the scan muxes pass D and every clock gate follows its enable.
    # The flow sets iocu_scan_free to leave them free, so that repair also sees the shift paths.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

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

# Port budgets, from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Ingress
set ingress [get_ports {ig_valid ig_data[*] ig_strb[*] ig_hdr[*]}]
set_input_delay {*}$core -max 400 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 400 [get_ports ig_ready]
set_output_delay {*}$core -min 0 [get_ports ig_ready]

# AXI write master
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awcache[*] axi_awprot[*]
    axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Core channels
set cpu_inputs [get_ports {cpu_nt_valid[*] cpu_nt_data[*] cpu_inv_ready[*] cpu_ack_valid[*]}]
set_input_delay {*}$core -max 550 $cpu_inputs
set_input_delay {*}$core -min 0 $cpu_inputs
set cpu_outputs [get_ports {cpu_nt_ready[*] cpu_inv_valid[*] cpu_inv_data[*] cpu_ack_ready[*]}]
set_output_delay {*}$core -max 550 $cpu_outputs
set_output_delay {*}$core -min 0 $cpu_outputs

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan, chain 47 on clk_ring and the others on clk_core
set scan_core_inputs [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 400 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max 400 [get_ports {scan_in[47]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[47]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[47]}]

# The slices' scan inputs are never sampled while scan_en is 0, since each reaches only
# the SI pin of a scan flop that then takes D (make scan-input-cone proves it on the
# slice netlist). Their setup is cut only under the case analysis. Hold stays, because
# the flow's hold repair frees the mode pins and must still see these paths for shift.
if {![info exists ::iocu_scan_free] || !$::iocu_scan_free} {
    set_false_path -setup -through [get_pins u_slice*/scan_in*]
}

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
# The clocks are asynchronous. Every path between them ends at a two-flop synchronizer, or at a capture register that takes a handshake's held word. That word changes only at the edge that raises the request, which waits until the acknowledge of the last word has fallen (after a sender reset, until the lowered request has passed the receiver's synchronizer, which the minimum reset length covers), and the receiver takes it only while its synchronized request is high and its acknowledge low. Each path is therefore bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
