# A port budget left as the project's SDC writes it, without the helper that resolves it
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 600 [get_ports ig_valid]
