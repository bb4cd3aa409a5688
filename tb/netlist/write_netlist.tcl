# Netlist of a placed level, written as the final stage writes its own

read_db $::env(NETLIST_DATABASE)

set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(NETLIST_FILE)
