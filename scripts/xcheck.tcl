# Four-state simulation of a level's netlist after the minimum reset

set judged {
    iocu_slice {
        busy sweep_done
        pc_credit rdy_head
        ob_valid ob_last ob_slice ob_info ob_strb ob_data
        ntd_valid ntd_core
        ir_mask
        err_parity
    }
    iocu_top {
        ig_ready
        axi_awvalid axi_awlen axi_awsize axi_awburst
        axi_wvalid
        axi_bready
        cpu_nt_ready cpu_inv_valid cpu_ack_ready
        ring_out_valid
    }
}
set qualified {
    iocu_slice {
        ir_kind ir_mask
        ir_addr ir_mask
        err_set err_parity
        err_way err_parity
    }
    iocu_top {}
}
set opened {iocu_slice sweep_done iocu_top ig_ready}

# Slice outputs are judged at every point, because each comes from a register with a
# reset value or one cleared after reset, and the top merges the eight output buses
# without looking at their valids. The invalidate kind and address and the parity
# error's set and way take no reset and load only with an operation. Each is judged
# where its qualifier is not 0, since the core port and the ring node read them only
# then. A qualifier must itself be judged at every point, so an unknown one fails.
# The top's data buses come from FIFOs without reset, so only its handshake outputs
# and the fixed AW fields are judged there.

source [file join [file dirname [info script]] .. tb netlist harness.tcl]

set level $::env(SIMS_LEVEL)
set directory [file join $::env(SIMS_DIR) $level xcheck]
set netlists [list $::env(SLICE_NETLIST)]
if {$level eq "iocu_top"} {
    lappend netlists $::env(TOP_NETLIST)
}
set cells $::env(SIMS_CELLS)
set models [glob -nocomplain [file join $harness::root rtl models *.v]]
harness::require XCHECK-FAIL [concat $netlists [list $cells] $models]
harness::stop_if_failed xcheck
file mkdir $directory

# Judged ports must exist and be outputs.
set ports [harness::ports [lindex $netlists end] $level]
set outputs {}
foreach port $ports {
    lassign $port name direction
    if {$direction eq "output"} {
        lappend outputs $name
    }
}
set names [dict get $judged $level]
set conditions [dict get $qualified $level]
foreach name [concat $names [dict get $opened $level] $conditions] {
    if {$name ni $outputs} {
        harness::fail XCHECK-FAIL "$name is not an output of $level in [lindex $netlists end]"
    }
}
dict for {name qualifier} $conditions {
    if {$qualifier ni $names} {
        harness::fail XCHECK-FAIL "$qualifier, the qualifier of $name, is not judged at every point"
    }
}
harness::stop_if_failed xcheck

# Harness
set handle [open [file join $directory netlist_ports.vh] w]
puts $handle [harness::instance $ports $level {clk_core clk_ring rst_core_n rst_ring_n scan_en scan_mode}]
close $handle

set lines [list "  localparam JUDGED = [llength $names];" \
    "  localparam OPENED_NAME = \"[dict get $opened $level]\";" \
    "  wire opened = [dict get $opened $level];" \
    "  integer failures = 0;"]
foreach name [concat $names [dict keys $conditions]] {
    lappend lines "  integer unknown_$name = 0;" "  integer first_$name = -1;"
}
foreach name [dict keys $conditions] {
    lappend lines "  integer points_$name = 0;"
}
lappend lines "" "  task judge(input integer edges);" "    begin"
foreach name $names {
    lappend lines "      if (^$name === 1'bx) begin" \
        "        unknown_$name = unknown_$name + 1;" \
        "        if (first_$name < 0)" \
        "          first_$name = edges;" \
        "      end"
}

# An unknown qualifier counts as set, so its output is judged too.
dict for {name qualifier} $conditions {
    lappend lines "      if ((|$qualifier) !== 1'b0) begin" \
        "        points_$name = points_$name + 1;" \
        "        if (^$name === 1'bx) begin" \
        "          unknown_$name = unknown_$name + 1;" \
        "          if (first_$name < 0)" \
        "            first_$name = edges;" \
        "        end" \
        "      end"
}
lappend lines "    end" "  endtask" "" "  task report;" "    begin"
foreach name $names {
    lappend lines "      if (unknown_$name > 0) begin" \
        "        \$display(\"XCHECK-FAIL $name is unknown at %0d points, first after edge %0d\", unknown_$name, first_$name);" \
        "        failures = failures + 1;" \
        "      end"
}
dict for {name qualifier} $conditions {
    lappend lines "      \$display(\"xcheck: $name judged at %0d points, where $qualifier is not 0\", points_$name);" \
        "      if (unknown_$name > 0) begin" \
        "        \$display(\"XCHECK-FAIL $name is unknown at %0d of %0d points where $qualifier is not 0, first after edge %0d\", unknown_$name, points_$name, first_$name);" \
        "        failures = failures + 1;" \
        "      end"
}
lappend lines "    end" "  endtask"
set handle [open [file join $directory judged.vh] w]
puts $handle [join $lines \n]
close $handle

# Simulation
set sources [list [file join $harness::root tb netlist xcheck.v]]
lappend sources {*}[lreverse $netlists] $cells {*}$models
if {[catch {harness::simulate $directory xcheck $sources 3600} output]} {
    harness::fail XCHECK-FAIL $output
    harness::stop_if_failed xcheck
}

# Verdict
foreach line [split $output \n] {
    if {[string match XCHECK-FAIL* $line]} {
        lappend harness::failures $line
    }
    if {[regexp {^(xcheck:|XCHECK-FAIL)} $line]} {
        puts $line
    }
}
if {![llength $harness::failures] && ![regexp -line {^xcheck: PASS} $output]} {
    harness::fail XCHECK-FAIL "the simulation ended without a verdict"
}
harness::stop_if_failed xcheck
puts "xcheck: PASS, [llength $names] outputs of $level at every point: [join $names {, }]"
if {[dict size $conditions]} {
    set pairs {}
    dict for {name qualifier} $conditions {
        lappend pairs "$name under $qualifier"
    }
    puts "xcheck: [dict size $conditions] outputs of $level judged only where their qualifier is not 0: [join $pairs {, }]"
}
