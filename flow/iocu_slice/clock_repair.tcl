# iocu_slice clock groups, for the shared clock repairs

source [file join [file dirname [info script]] .. lib clock_repair.tcl]

# Groups of the whole tree, by the instance and pin where each is set. The ungated
# flops are set at the input of the buffer that drives the root of their own tree,
# or leaf by leaf, where routed wires and repeaters have made the leaves uneven.
proc slice_clock_groups {{leaves 1}} {
    set block [ord::get_db_block]
    set root [[[[$block findNet clk_core_regs] getFirstOutput] getInst] findITerm A]
    set groups {}
    dict for {pad pins} [clock_groups [[$block findBTerm clk_core] getNet] "" $leaves] {
        dict set groups [pin_name [expr {$pad eq "" ? $root : $pad}]] $pins
    }
    return $groups
}
