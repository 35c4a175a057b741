# Own check of release 1.2: the detailed router's first pass on a routed database as written, in a scratch session
# that writes nothing back. A router run on a database read again clears what it finds as violations by rerouting
# the nets involved, so every violation found here is a net that a later change would reroute without touching it
# (runs/d1-ndr.rst: 90 on release 1.0's wiring, all where the clock tree's non-default rules met the Metal1 rails).
# Lists each violation with its nets; fails on any, or when the router's report is missing.
# Environment: MEMC_NDR_ODB (the database), MEMC_NDR_OUT (folder of the router's report).
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(MEMC_NDR_ODB)
file mkdir $::env(MEMC_NDR_OUT)
set report [file join $::env(MEMC_NDR_OUT) drc.rpt]
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 1 -verbose 1
if {![file exists $report]} {
    puts "NDR CHECK FAIL: the router wrote no report $report"
    exit 1
}
set stream [open $report]
set text [read $stream]
close $stream
set count 0
set nets [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        incr count
        set current $kind
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> net]} {
                dict incr nets $net
            }
        }
    } elseif {[regexp {^\s*bbox = (.*) on Layer (\S+)} $line -> box layer]} {
        puts "violation: $current on $layer at $box"
    }
}
puts "nets in violations: [dict keys $nets]"
if {$count > 0} {
    puts "NDR CHECK FAIL: the router's first pass on [file tail $::env(MEMC_NDR_ODB)] finds $count violations"
    exit 1
}
puts "NDR CHECK PASS: the router's first pass on $::env(MEMC_NDR_ODB) finds no violation"
