# Scan shift simulation of a level's netlist, one check for each chain

source [file join [file dirname [info script]] .. tb netlist harness.tcl]

set level $::env(SIMS_LEVEL)
set directory [file join $::env(SIMS_DIR) $level scan_shift]
set slice_netlist $::env(SLICE_NETLIST)
set slice_chains $::env(SLICE_CHAINS)
set netlists [list $slice_netlist]
set reports [list $slice_chains]
if {$level eq "iocu_top"} {
    lappend netlists $::env(TOP_NETLIST)
    lappend reports $::env(TOP_CHAINS)
}
set cells $::env(SIMS_CELLS)
set models [glob -nocomplain [file join $harness::root rtl models *.v]]
harness::require SCAN-FAIL [concat $netlists $reports [list $cells] $models]
harness::stop_if_failed "scan shift"
file mkdir $directory

# Chain lists
# Each line of the flow's report gives a chain, its flop count and its first and
# last flop. Any other line stops the check.
proc read_chains {file} {
    set handle [open $file]
    set chains {}
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [regexp {^chain\s} $line]} continue
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain flops first last]} {
            if {[dict exists $chains $chain]} {
                harness::fail SCAN-FAIL "chain $chain is listed twice in $file"
            }
            dict set chains $chain [list $flops $first $last]
        } else {
            harness::fail SCAN-FAIL "unparsed line in $file: $line"
        }
    }
    close $handle
    return $chains
}

# Slice chain j runs from scan_in[j]. At the top it is bit 5s+j of slice s, inside
# instance u_slice<s>, and the top's own chains keep their numbers.
set slice [read_chains $slice_chains]
set chains {}
if {$level eq "iocu_slice"} {
    dict for {chain entry} $slice {
        lassign $entry flops first last
        dict set chains $chain [list $flops [harness::flop dut $first] [harness::flop dut $last]]
    }
} else {
    set slice_chain_count [dict size $slice]
    for {set s 0} {$s < 8} {incr s} {
        dict for {chain entry} $slice {
            lassign $entry flops first last
            set path dut.u_slice$s
            dict set chains [expr {$slice_chain_count * $s + $chain}] [list $flops [harness::flop $path $first] [harness::flop $path $last]]
        }
    }
    dict for {chain entry} [read_chains [lindex $reports end]] {
        lassign $entry flops first last
        if {[dict exists $chains $chain]} {
            harness::fail SCAN-FAIL "top chain $chain is also a slice chain"
        }
        dict set chains $chain [list $flops [harness::flop dut $first] [harness::flop dut $last]]
    }
}

# Every scan port has exactly one chain.
set ports [harness::ports [lindex $netlists end] $level]
set width 0
foreach port $ports {
    if {[lindex $port 0] eq "scan_in"} {
        set width [lindex $port 2]
    }
}
if {$width == 0} {
    harness::fail SCAN-FAIL "$level in [lindex $netlists end] has no scan_in port"
}
for {set chain 0} {$chain < $width} {incr chain} {
    if {![dict exists $chains $chain]} {
        harness::fail SCAN-FAIL "no chain is listed for scan_in\[$chain\]"
    }
}
if {[dict size $chains] != $width} {
    harness::fail SCAN-FAIL "[dict size $chains] chains are listed for $width scan ports"
}
harness::stop_if_failed "scan shift"

# Harness
# Both clocks have the same waveform in shift, so every chain, the clk_ring one
# too, is sampled on clk_core.
set handle [open [file join $directory netlist_ports.vh] w]
puts $handle [harness::instance $ports $level {clk_core clk_ring rst_core_n rst_ring_n scan_en scan_mode}]
close $handle

set slack 64
set longest 0
set lines [list "  localparam CHAINS = $width;" "  wire \[CHAINS-1:0\] finished;" "  wire \[CHAINS-1:0\] failed;" ""]
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] flops first last
    set longest [expr {max($longest, $flops)}]
    lappend lines "  scan_chain #(.CHAIN($chain), .LENGTH($flops), .SLACK($slack)) chain_$chain (" \
        "    .clock(clk_core)," \
        "    .scan_in(scan_in\[$chain\])," \
        "    .scan_out(scan_out\[$chain\])," \
        "    .first_flop(${first}.QN)," \
        "    .last_flop(${last}.QN)," \
        "    .finished(finished\[$chain\])," \
        "    .failed(failed\[$chain\])" \
        "  );"
}
lappend lines "  localparam LIMIT_NS = [expr {10 * ($longest + $slack + 100)}];"
set handle [open [file join $directory scan_chains.vh] w]
puts $handle [join $lines \n]
close $handle

# Simulation
set sources [list [file join $harness::root tb netlist scan_shift.v] [file join $harness::root tb netlist scan_chain.v]]
lappend sources {*}[lreverse $netlists] $cells {*}$models
if {[catch {harness::simulate $directory scan_shift $sources 3600} output]} {
    harness::fail SCAN-FAIL $output
    harness::stop_if_failed "scan shift"
}

# Verdict
foreach line [split $output \n] {
    if {[string match SCAN-FAIL* $line]} {
        lappend harness::failures $line
    }
    if {[regexp {^(chain|scan shift:|SCAN-FAIL)} $line]} {
        puts $line
    }
}
if {![llength $harness::failures] && ![regexp -line {^scan shift: PASS} $output]} {
    harness::fail SCAN-FAIL "the simulation ended without a verdict"
}
harness::stop_if_failed "scan shift"
puts "scan shift: PASS, $width chains of $level"
