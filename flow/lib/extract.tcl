# Parasitics of a routed stage, in a session of their own
# After extract_parasitics the detailed router no longer reads the routed wires as
# connected (a million markers on a slice whose wires it had left with two), so the
# ECO reads them from this file and never extracts in its own session.

source [file join [file dirname [info script]] openroad.tcl]

set stage $::env(EXTRACT_STAGE)
read_db [file join $flow::out $stage.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
write_spef [file join $flow::out $stage.spef]
