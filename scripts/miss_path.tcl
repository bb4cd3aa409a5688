# Miss latency on the top's final netlist with the slice's netlist in every slice

source [file join [file dirname [info script]] .. tb netlist harness.tcl]

set limit 10

set directory [file join $::env(SIMS_DIR) iocu_top miss_path]
set netlists [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)]
set cells $::env(SIMS_CELLS)
set models [glob -nocomplain [file join $harness::root rtl models *.v]]
set bench [file join $harness::root tb netlist miss_path.v]
harness::require MISS-FAIL [concat $netlists [list $cells $bench] $models]
harness::stop_if_failed "miss path"
file mkdir $directory

# Slice instances
# The top must hold the eight slices as instances of iocu_slice, so that the
# slice's netlist is what they run.
set handle [open [lindex $netlists end]]
set slices [regexp -all -line {^\s*iocu_slice\s+\\?u_slice[0-7]\s*\(} [read $handle]]
close $handle
if {$slices != 8} {
    harness::fail MISS-FAIL "[lindex $netlists end] has $slices instances of iocu_slice, expected 8"
}
harness::stop_if_failed "miss path"

# Cell models with a known start
# Every flop and latch primitive starts at 0. Some reset terms end up inside hold logic, such
# as D = Q & ~Q during reset in the ingress credit counters, and a four-state
# simulation cannot clear an unknown start through them.
set handle [open $cells]
set text [read $handle]
close $handle
set primitives [regexp -all -line {^\s*reg q;$} $text]
set tables [regsub -all -line {^(\s*)table$} $text "\\1initial q = 1'b0;\n&" text]
if {$primitives == 0 || $tables != $primitives} {
    harness::fail MISS-FAIL "$cells has $tables primitive tables and $primitives primitive states"
}
harness::stop_if_failed "miss path"
set cells [file join $directory cells_zero_start.v]
set handle [open $cells w]
puts -nonewline $handle $text
close $handle

# Harness
set driven {clk_core clk_ring rst_core_n rst_ring_n scan_en scan_mode ig_valid ig_data ig_strb ig_hdr
    axi_awready axi_wready axi_bvalid axi_bresp}
set ports [harness::ports [lindex $netlists end] iocu_top]
set names {}
foreach port $ports {
    lappend names [lindex $port 0]
}
foreach name [concat $driven {ig_ready axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_bready scan_in}] {
    if {$name ni $names} {
        harness::fail MISS-FAIL "$name is not a port of iocu_top in [lindex $netlists end]"
    }
}
harness::stop_if_failed "miss path"
set handle [open [file join $directory netlist_ports.vh] w]
puts $handle [harness::instance $ports iocu_top $driven]
close $handle

# Simulation
set sources [concat [list $bench] [lreverse $netlists] [list $cells] $models]
if {[catch {harness::simulate $directory miss_path $sources 3600} output]} {
    harness::fail MISS-FAIL $output
    harness::stop_if_failed "miss path"
}

# Verdict
# The figure must match the worst of the eight slice lines, and the limit is
# judged here rather than in the bench.
set worst -1
set figure ""
set measured 0
foreach line [split $output \n] {
    if {[string match MISS-FAIL* $line]} {
        lappend harness::failures $line
    }
    if {[regexp {^miss latency to slice (\d+): (\d+) cycles$} $line -> slice latency]} {
        incr measured
        set worst [expr {max($worst, $latency)}]
    } elseif {[regexp {^FIGURE miss_latency_cycles} $line]} {
        if {$figure ne "" || ![regexp {^FIGURE miss_latency_cycles (\d+)$} $line -> figure]} {
            harness::fail MISS-FAIL "second or unparsed figure line: $line"
        }
    }
    if {[regexp {^(miss latency|FIGURE|miss path:|MISS-FAIL)} $line]} {
        puts $line
    }
}
if {$figure eq ""} {
    harness::fail MISS-FAIL "no figure line in [file join $directory run.log]"
} elseif {$measured != 8 || $figure != $worst} {
    harness::fail MISS-FAIL "figure $figure against $measured slice lines with a worst of $worst"
} elseif {$figure > $limit} {
    harness::fail MISS-FAIL "miss latency $figure cycles, the limit is $limit"
}
if {![llength $harness::failures] && ![regexp -line {^miss path: PASS} $output]} {
    harness::fail MISS-FAIL "the simulation ended without a verdict"
}
harness::stop_if_failed "miss path"
puts "miss path: PASS, first ingress beat to first W beat in $figure cycles at most, limit $limit"
