# Global route that leaves a few overflowed GCells to the detailed router

# The top's north band packs the core port against its pins, and one GCell there
# came out one track short after 50 rounds. The detailed router sees every track,
# and the stage that follows counts what it leaves, so a few are accepted here.
set overflow_limit 10

# OpenROAD writes the congestion report only when some congestion remains.
proc flow::global_route_bounded {report overflow_limit args} {
    file delete -force $report
    if {[catch {global_route -allow_congestion -congestion_report_file $report {*}$args} message]} {
        flow::fail "global route: $message"
        return -1
    }
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
        set entries [regexp -all -line {^\s*violation type} $text]
        foreach {match count} [regexp -all -inline {overflow:(\d+)} $text] {
            incr overflow $count
        }
        if {$entries > 0 && $overflow == 0} {
            flow::fail "global route: $entries congestion entries without an overflow figure in $report"
            return -1
        }
    }
    puts "global route: overflow $overflow (at most $overflow_limit)"
    if {$overflow > $overflow_limit} {
        flow::fail "global route: overflow $overflow, more than $overflow_limit"
    }
    return $overflow
}
