#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_FEED_ARGS="$*" exec openroad -no_splash -exit "$0"

# Static drop feed points of the block's supply straps, as a TOML fragment for sign-off's [power] table:
#   scripts/write_feed_points.tcl -o FILE [ODB]
# The database may also come from MEMC_FEED_ODB and the output file from MEMC_FEED_OUT; the database is only read.
# Rule (doc/integration.rst, Power): the chip's TopMetal2 straps run east-west every 150 um from y = 50 um and cross
# the block's north-south TopMetal1 straps of the special nets VDD and VSS (flow/ihp/pdn.tcl); each crossing over
# the block is a feed point. A point is written at x = the strap's centre line and at every y = 50 + 150 k um
# (k = 0, 1, ...) that lies within the strap's metal (its TopMetal1 shapes of that centre line, joined where they
# touch or overlap, ends included). Points are sorted by x, then y. Fails on a database that holds no such straps
# for either net, and on a missing or unreadable database.

set feed_first_um 50.0
set feed_pitch_um 150.0
set feed_layer TopMetal1
set feed_nets {VDD VSS}
set feed_root [file dirname [file dirname [file normalize [info script]]]]

proc feed_fail {message} {
    puts stderr "write_feed_points: FAIL $message"
    exit 1
}

set feed_args {}
if {[info exists ::env(MEMC_FEED_ARGS)]} {
    set feed_args [regexp -all -inline {\S+} $::env(MEMC_FEED_ARGS)]
}
set odb_path ""
set out_path ""
if {[info exists ::env(MEMC_FEED_ODB)]} {
    set odb_path $::env(MEMC_FEED_ODB)
}
if {[info exists ::env(MEMC_FEED_OUT)]} {
    set out_path $::env(MEMC_FEED_OUT)
}
for {set i 0} {$i < [llength $feed_args]} {incr i} {
    set word [lindex $feed_args $i]
    if {$word eq "-o"} {
        incr i
        if {$i >= [llength $feed_args]} {
            feed_fail "-o needs a file name"
        }
        set out_path [lindex $feed_args $i]
    } elseif {[string match -* $word]} {
        feed_fail "unknown option $word (usage: scripts/write_feed_points.tcl -o FILE \[ODB\])"
    } else {
        set odb_path $word
    }
}
if {$odb_path eq ""} {
    feed_fail "no database given (argument or MEMC_FEED_ODB)"
}
if {$out_path eq ""} {
    feed_fail "no output file given (-o FILE or MEMC_FEED_OUT)"
}
# The database as named in the fragment: from the project's root where it lies inside the project (as given, or
# with links resolved)
set odb_name [file normalize $odb_path]
foreach candidate [list [file join [pwd] $odb_path] [file normalize $odb_path]] {
    if {[string first "$feed_root/" $candidate] == 0} {
        set odb_name [string range $candidate [expr {[string length $feed_root] + 1}] end]
        break
    }
}
set odb_path [file normalize $odb_path]
set out_path [file normalize $out_path]
if {![file readable $odb_path]} {
    feed_fail "database $odb_path cannot be read"
}
if {[catch {read_db $odb_path} message]} {
    feed_fail "database $odb_path: $message"
}
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} {
    feed_fail "database $odb_path holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set first [expr {round($feed_first_um * $dbu)}]
set pitch [expr {round($feed_pitch_um * $dbu)}]

# Centre line (dbu) -> list of {yMin yMax} of the net's north-south TopMetal1 shapes on it
proc feed_straps {net_name} {
    global block feed_layer
    set net [$block findNet $net_name]
    if {$net eq "" || $net eq "NULL"} {
        feed_fail "no net $net_name"
    }
    if {![$net isSpecial]} {
        feed_fail "net $net_name is not a special net"
    }
    set straps [dict create]
    set other 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] ne $feed_layer} {
                continue
            }
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height <= $width} {
                incr other
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {([$box xMin] + [$box xMax]) % 2 != 0} {
                feed_fail "$net_name: $feed_layer shape at x [$box xMin] to [$box xMax] dbu has no centre on the grid"
            }
            dict lappend straps $centre [list [$box yMin] [$box yMax]]
        }
    }
    if {$other > 0} {
        puts "note: $net_name: $other $feed_layer shapes that do not run north-south are left out"
    }
    if {[dict size $straps] == 0} {
        feed_fail "net $net_name has no north-south $feed_layer straps"
    }
    return $straps
}

# Sorted points {x y} in dbu of one net, and the number of straps that got none
proc feed_points {straps} {
    global first pitch
    set points {}
    set empty 0
    foreach centre [lsort -integer [dict keys $straps]] {
        # join the shapes of one centre line where they touch or overlap
        set spans {}
        foreach span [lsort -integer -index 0 [dict get $straps $centre]] {
            lassign $span lo hi
            if {[llength $spans] > 0 && $lo <= [lindex $spans end 1]} {
                set last [lindex $spans end]
                lset spans end [list [lindex $last 0] [expr {max([lindex $last 1], $hi)}]]
            } else {
                lappend spans [list $lo $hi]
            }
        }
        set count 0
        foreach span $spans {
            lassign $span lo hi
            set k [expr {max(0, ($lo - $first + $pitch - 1) / $pitch)}]
            for {set y [expr {$first + $k * $pitch}]} {$y <= $hi} {incr y $pitch} {
                if {$y >= $lo} {
                    lappend points [list $centre $y]
                    incr count
                }
            }
        }
        if {$count == 0} {
            incr empty
        }
    }
    return [list $points $empty]
}

proc feed_um {value decimals} {
    global dbu
    return [format "%.${decimals}f" [expr {double($value) / $dbu}]]
}

set summary {}
set bodies {}
foreach net_name $feed_nets {
    set straps [feed_straps $net_name]
    lassign [feed_points $straps] points empty
    if {[llength $points] == 0} {
        feed_fail "net $net_name: no $feed_layer strap reaches a row y = $feed_first_um + $feed_pitch_um k um"
    }
    set xs [lsort -integer -unique [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer -unique [lmap p $points {lindex $p 1}]]
    lappend summary [format "# %s: %d points on %d of %d straps, x = %s to %s um, y = %s to %s um" $net_name \
        [llength $points] [llength $xs] [dict size $straps] [feed_um [lindex $xs 0] 2] [feed_um [lindex $xs end] 2] \
        [feed_um [lindex $ys 0] 1] [feed_um [lindex $ys end] 1]]
    puts [lindex $summary end]
    # five points a line, each strap from a new line
    set lines {}
    set row {}
    set previous ""
    foreach point $points {
        if {[llength $row] > 0 && [lindex $point 0] != $previous} {
            lappend lines "    [join $row {, }],"
            set row {}
        }
        set previous [lindex $point 0]
        lappend row [format {["%s", %s, %s]} $feed_layer [feed_um [lindex $point 0] 2] [feed_um [lindex $point 1] 1]]
        if {[llength $row] == 5} {
            lappend lines "    [join $row {, }],"
            set row {}
        }
    }
    if {[llength $row] > 0} {
        lappend lines "    [join $row {, }],"
    }
    lappend bodies "sources.$net_name = \[\n[join $lines \n]\n\]"
}

set text "# Generated by scripts/write_feed_points.tcl; do not edit: write it again with that script (make v12-feed-points\n"
append text "# compares it with a fresh copy from the final database).\n"
append text "# Database: $odb_name\n"
append text "# Rule: the chip's TopMetal2 straps run east-west every [format %g $feed_pitch_um] um from y = [format %g $feed_first_um] um and cross the\n"
append text "# block's north-south $feed_layer straps of the special nets VDD and VSS; each crossing over the block is a feed\n"
append text "# point, at the strap's centre line and at every such y within the strap's metal. Sorted by x, then y.\n"
append text "[join $summary \n]\n"
append text "\[power\]\n"
append text "[join $bodies \n]\n"

file mkdir [file dirname $out_path]
set tmp "$out_path.tmp[pid]"
set channel [open $tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $tmp $out_path
puts "write_feed_points: wrote $out_path from $odb_name"
