# iocu_slice settings with floorplan and scan targets missed

set design iocu_slice
set core_utilization 0.60
set min_row_beside_macro 10.0
set macro_halo 1.0
set scan_chains 2
set scan_chain_limit 2500
set signal_layers {M1 M6}
