#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Nets of the global router's congestion report, by what they join:
#   scripts/report_congestion_nets.tcl ODB CONGESTION_REPORT
# Each net named in a violation is followed through buffers, inverters and delay cells to the cells that drive
# and load it in the logic; a cell counts under its unit (the first part of its name), or under its master for
# the cells that synthesis names without a unit. Prints the pairs of source and load units with the number of
# distinct nets and of violations they appear in, and the layer use of the violations. A report that names no
# net, or a net that is not in the database, fails.
source [file join [file dirname [info script]] measure_common.tcl]

if {[llength $measure_args] != 2} {
    measure_fail "usage: report_congestion_nets.tcl ODB CONGESTION_REPORT"
    measure_finish
}
set odb [measure_read_odb [measure_path [lindex $measure_args 0]]]
set report [measure_path [lindex $measure_args 1]]
if {![file readable $report]} {
    measure_fail "congestion report $report cannot be read"
    measure_finish
}
set block [ord::get_db_block]

# Violations: the nets of each
set violations {}
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set nets {}
        foreach word [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $word -> name]} {
                lappend nets [string map {\\ {}} $name]
            }
        }
        lappend violations $nets
    }
}
close $handle
if {[llength $violations] == 0} {
    measure_fail "the report names no violation with nets"
    measure_finish
}

proc is_passing {master} {
    foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antenna*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_[A-Za-z0-9_]+|b[0-7]|vs|pf)[./]} $name -> unit]} {
        return $unit
    }
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
        return "clock tree"
    }
    lassign [$inst getLocation] x y
    dict for {channel box} $::channel_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return "logic in channel $channel"
        }
    }
    return "logic outside the channels"
}

# Window channels between stacked banks, for cells that synthesis named without a unit
set channel_boxes {}
foreach {lower upper} {b1 b0 b3 b2 b5 b4 b7 b6} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^(${lower}|${upper})\[./\]u_macro\$" [string map {\\ {}} [$inst getName]] -> which]} {
            dict set boxes $which [$inst getBBox]
        }
    }
    if {[dict size $boxes] != 2} {
        measure_fail "banks $lower and $upper not found"
        continue
    }
    set lbox [dict get $boxes $lower]
    set ubox [dict get $boxes $upper]
    dict set channel_boxes "$upper/$lower" [list [$lbox xMin] [$lbox yMax] [$lbox xMax] [$ubox yMin]]
}

# Logic cells at the two ends of a net, through the passing cells
proc ends_of {net} {
    set sources {}
    set loads {}
    set seen {}
    set pending [list [list $net up] [list $net down]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] current way
        set pending [lrange $pending 1 end]
        if {[dict exists $seen "$way [$current getId]"]} {
            continue
        }
        dict set seen "$way [$current getId]" 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$iterm isOutputSignal]
            if {$way eq "up" && $output} {
                if {[is_passing $master]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend pending [list [$input getNet] up]
                        }
                    }
                } else {
                    dict set sources [unit_of $inst] 1
                }
            } elseif {$way eq "down" && !$output && [$iterm isInputSignal]} {
                if {[is_passing $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend pending [list [$out getNet] down]
                        }
                    }
                } else {
                    dict set loads [unit_of $inst] 1
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {$way eq "up" && [$bterm getIoType] eq "INPUT"} {
                dict set sources "port [$bterm getName]" 1
            } elseif {$way eq "down" && [$bterm getIoType] eq "OUTPUT"} {
                dict set loads "port [$bterm getName]" 1
            }
        }
    }
    return [list [lsort [dict keys $sources]] [lsort [dict keys $loads]]]
}

set pairs {}
set pair_nets {}
set missing 0
set all_nets {}
foreach nets $violations {
    set in_this {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
        }
        if {$net eq "NULL"} {
            incr missing
            continue
        }
        dict set all_nets $name 1
        lassign [ends_of $net] sources loads
        set key "[join $sources {, }] -> [join $loads {, }]"
        dict set in_this $key 1
        dict set pair_nets $key $name 1
    }
    foreach key [dict keys $in_this] {
        dict incr pairs $key
    }
}
if {$missing > 0} {
    measure_fail "$missing nets of the report are not in the database"
}
puts "[llength $violations] violations, [dict size $all_nets] distinct nets"
puts [format "%6s %6s  %s" nets viol "source units -> load units"]
set rows {}
dict for {key count} $pairs {
    lappend rows [list [dict size [dict get $pair_nets $key]] $count $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "%6d %6d  %s" {*}$row]
}
measure_finish
