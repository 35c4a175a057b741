#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Tie cells and the pins they tie: scripts/measure_ties.tcl [ODB]
# Every tie cell (sg13g2_tiehi, sg13g2_tielo) with its loads, and for each load the Manhattan distance from the
# centre of the tie's output pin to the centre of the load pin. A tied pin is of one of these kinds:
#   flop reset, no reset in the RTL       RESET_B of a register that synthesis named $_DFF_P*_ or $_DFFE_P*_
#                                         (a register without reset)
#   flop reset, synchronous reset         RESET_B of a register named $_SDFF*_ (its reset goes through logic)
#   flop reset, other register            RESET_B of any other flop or latch (instantiated cells, the lockup latch)
#   flop, other pin                       another pin of a flop or latch
#   memory <pin>                          a memory pin, by name without its bit index (A_DLY, A_BIST_DIN, ...)
#   logic input                           an input of another standard cell: a constant that synthesis left
#   output port / other                   a port of the block, or anything else
# A tie's kind is that of its loads, or "mixed". The side of each tie-load pair: the channels of the two (the
# strips in front of the memories' pins, as scripts/measure_hold_cells.tcl finds them), and whether the box
# spanned by the two pins overlaps a memory, so that a route between them passes the memory. A point within
# 1 um of a channel counts as in it, so that a memory pin on the channel's edge is in its channel.
# Sharing estimate: the loads of each tie master are binned into squares of the given sizes and each bin needs
# one tie for up to 8 loads; the count is set against the present ties, at the masters' LEF areas. It assumes
# that any load may take any tie of its master within its square, and leaves routing out.
# The script fails when the database holds no tie cell, a tie drives no load, or a tie is not placed.
source [file join [file dirname [info script]] measure_common.tcl]

set tie_masters {sg13g2_tiehi sg13g2_tielo}
set register_masters {sg13g2_sdf* sg13g2_df* sg13g2_dl*}
set register_excluded {sg13g2_dlygate*}
set reset_pin RESET_B
set share_loads 8
set share_bins_um {20 30 50 100}
set distance_bins_um {2 5 10 20 50 100 200}
# Shrink of a memory's box before the overlap test, so that a pin on its edge does not count as passing it
set macro_shrink_um 1.0

set odb [measure_read_odb [expr {[llength $measure_args] > 0 ? [measure_path [lindex $measure_args 0]] : ""}]]
if {[llength $measure_args] > 1} {
    measure_fail "arguments [lrange $measure_args 1 end]: usage scripts/measure_ties.tcl \[ODB\]"
    measure_finish
}
set block [ord::get_db_block]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc area_um2 {master} {
    return [expr {[measure_um [$master getWidth]] * [measure_um [$master getHeight]]}]
}
proc median {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    if {$n % 2} {
        return [lindex $sorted [expr {$n / 2}]]
    }
    return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

# Kind of a tied pin
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        regsub {\[[0-9]+\]$} $pin {} pin
        return "memory $pin"
    }
    set master_name [$master getName]
    if {[matches_any $master_name $::register_masters] && ![matches_any $master_name $::register_excluded]} {
        if {$pin ne $::reset_pin} {
            return "flop, other pin"
        }
        set name [$inst getName]
        if {[regexp {\$_DFFE?_P[PN]?_$} $name]} {
            return "flop reset, no reset in the RTL"
        }
        if {[regexp {\$_SDFF} $name]} {
            return "flop reset, synchronous reset"
        }
        return "flop reset, other register"
    }
    if {[$master getType] eq "CORE" || [string match CORE* [$master getType]]} {
        return "logic input"
    }
    return "other"
}

# Memories, shrunk, for the overlap test
set shrink [expr {int(round($macro_shrink_um * [$block getDbUnitsPerMicron]))}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [plain [$inst getName]] [expr {[$box xMin] + $shrink}] [expr {[$box yMin] + $shrink}] \
            [expr {[$box xMax] - $shrink}] [expr {[$box yMax] - $shrink}]]
    }
}
set channels [measure_channels $block]
proc passes_memory {x1 y1 x2 y2} {
    set lx [expr {min($x1, $x2)}]
    set hx [expr {max($x1, $x2)}]
    set ly [expr {min($y1, $y2)}]
    set hy [expr {max($y1, $y2)}]
    foreach macro $::macro_boxes {
        lassign $macro name mx1 my1 mx2 my2
        if {$lx < $mx2 && $hx > $mx1 && $ly < $my2 && $hy > $my1} {
            return $name
        }
    }
    return ""
}
proc channel_at {x y} {
    dict for {label region} $::channels {
        lassign $region rx1 ry1 rx2 ry2
        if {$x >= $rx1 - $::shrink && $x <= $rx2 + $::shrink && $y >= $ry1 - $::shrink && $y <= $ry2 + $::shrink} {
            return $label
        }
    }
    return ""
}

# Ties and their loads
set ties 0
set tie_area 0.0
set ties_by {}
set loads_per_tie {}
set distances {}
set kind_distances {}
set sides {}
set longest {0 "" ""}
set longest_across {0 "" ""}
set share_points {}
set no_load {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name ni $tie_masters} {
        continue
    }
    incr ties
    set tie_area [expr {$tie_area + [area_um2 $master]}]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
        lappend no_load [plain [$inst getName]]
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [plain [$inst getName]]
        continue
    }
    lassign [centre [$output getBBox]] tx ty
    set tie_channel [channel_at $tx $ty]
    set kinds {}
    set loads 0
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} {
            continue
        }
        lappend pins [list [load_kind $iterm] [centre [$iterm getBBox]] "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [[$output getNet] getBTerms] {
        set kind [expr {[$bterm getIoType] eq "OUTPUT" ? "output port" : "other"}]
        lappend pins [list $kind [centre [$bterm getBBox]] [$bterm getName]]
    }
    foreach pin $pins {
        lassign $pin kind point pin_name
        lassign $point lx ly
        incr loads
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
        set distance [measure_um [expr {abs($lx - $tx) + abs($ly - $ty)}]]
        lappend distances $distance
        dict lappend kind_distances $kind $distance
        dict lappend share_points $master_name [list $lx $ly]
        set load_channel [channel_at $lx $ly]
        if {$tie_channel eq "" && $load_channel eq ""} {
            set side "both outside the channels"
        } elseif {$tie_channel eq $load_channel} {
            set side "both in one channel"
        } elseif {$tie_channel eq "" || $load_channel eq ""} {
            set side "one in a channel, one outside"
        } else {
            set side "in two channels"
        }
        set across [passes_memory $tx $ty $lx $ly]
        dict incr sides [list $side [expr {$across eq "" ? "no" : "yes"}]]
        if {$distance > [lindex $longest 0]} {
            set longest [list $distance [plain [$inst getName]] $pin_name]
        }
        if {$across ne "" && $distance > [lindex $longest_across 0]} {
            set longest_across [list $distance [plain [$inst getName]] "$pin_name (passes $across)"]
        }
    }
    if {$loads == 0} {
        lappend no_load [plain [$inst getName]]
        continue
    }
    lappend loads_per_tie $loads
    set tie_kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict incr ties_by [list $master_name $tie_kind]
}
if {$ties == 0} {
    measure_fail "no tie cell ([join $tie_masters {, }]) in the database"
    measure_finish
}
if {[llength $no_load] > 0} {
    measure_fail "[llength $no_load] tie cells drive no load: [lrange $no_load 0 4]"
}
if {[llength $unplaced] > 0} {
    measure_fail "[llength $unplaced] tie cells are not placed, so no distance can be measured: [lrange $unplaced 0 4]"
}
if {[llength $loads_per_tie] == 0} {
    measure_finish
}

# Ties by master and kind
puts ""
puts [format "ties: %d cells, %.2f um2" $ties $tie_area]
puts [format "%-14s %-38s %7s %11s" master kind ties "area um2"]
foreach key [lsort [dict keys $ties_by]] {
    lassign $key master_name kind
    set count [dict get $ties_by $key]
    puts [format "%-14s %-38s %7d %11.2f" $master_name $kind $count [expr {$count * [area_um2 [[ord::get_db] findMaster $master_name]]}]]
}

# Loads per tie
puts ""
set counts {}
foreach loads $loads_per_tie {
    dict incr counts $loads
}
puts [format "loads per tie: min %d, median %s, max %d, mean %.2f; ties by load count: %s" \
    [tcl::mathfunc::min {*}$loads_per_tie] [median $loads_per_tie] [tcl::mathfunc::max {*}$loads_per_tie] \
    [expr {[tcl::mathop::+ {*}$loads_per_tie] / double([llength $loads_per_tie])}] \
    [join [lmap {loads count} [lsort -integer -stride 2 $counts] {string cat "$loads load(s): $count"}] {, }]]

# Distances by kind of load
puts ""
puts "distance from tie to load pin, um, by kind of tied pin"
puts [format "%-38s %7s %8s %8s %8s %8s" kind loads min median p90 max]
foreach kind [lsort [dict keys $kind_distances]] {
    set values [dict get $kind_distances $kind]
    puts [format "%-38s %7d %8.2f %8.2f %8.2f %8.2f" $kind [llength $values] [tcl::mathfunc::min {*}$values] \
        [median $values] [percentile $values 0.9] [tcl::mathfunc::max {*}$values]]
}
puts [format "%-38s %7d %8.2f %8.2f %8.2f %8.2f" all [llength $distances] [tcl::mathfunc::min {*}$distances] \
    [median $distances] [percentile $distances 0.9] [tcl::mathfunc::max {*}$distances]]
set bins {}
set low 0
set line "loads by distance (um):"
foreach high $distance_bins_um {
    set count 0
    foreach distance $distances {
        if {$distance >= $low && $distance < $high} {
            incr count
        }
    }
    append line " $low-$high: $count,"
    set low $high
}
set count 0
foreach distance $distances {
    if {$distance >= $low} {
        incr count
    }
}
append line " >=$low: $count"
puts $line

# Sides
puts ""
puts "tie and load: channels, and whether the box between them overlaps a memory"
puts [format "%-34s %10s %10s" "" "no memory" "memory"]
foreach side {"both in one channel" "in two channels" "one in a channel, one outside" "both outside the channels"} {
    set no [expr {[dict exists $sides [list $side no]] ? [dict get $sides [list $side no]] : 0}]
    set yes [expr {[dict exists $sides [list $side yes]] ? [dict get $sides [list $side yes]] : 0}]
    puts [format "%-34s %10d %10d" $side $no $yes]
}
puts [format "longest: %.2f um, %s to %s" {*}$longest]
if {[lindex $longest_across 1] eq ""} {
    puts "no tie-load pair has a memory between them"
} else {
    puts [format "longest with a memory between: %.2f um, %s to %s" {*}$longest_across]
}

# Sharing estimate
puts ""
puts "sharing estimate: one tie for up to $share_loads loads of its master within a square bin"
set header [format "%-14s %7s %7s %9s" master loads ties "bound"]
foreach size $share_bins_um {
    append header [format " %9s" "${size}um"]
}
puts $header
set dbu [$block getDbUnitsPerMicron]
set totals {}
dict for {master_name points} $share_points {
    set count [llength $points]
    set present 0
    foreach key [dict keys $ties_by] {
        if {[lindex $key 0] eq $master_name} {
            incr present [dict get $ties_by $key]
        }
    }
    set bound [expr {($count + $share_loads - 1) / $share_loads}]
    set line [format "%-14s %7d %7d %9d" $master_name $count $present $bound]
    dict set totals present [expr {([dict exists $totals present] ? [dict get $totals present] : 0) + $present}]
    dict set totals bound [expr {([dict exists $totals bound] ? [dict get $totals bound] : 0) + $bound}]
    set area [area_um2 [[ord::get_db] findMaster $master_name]]
    dict set totals area_present [expr {([dict exists $totals area_present] ? [dict get $totals area_present] : 0) + $present * $area}]
    dict set totals area_bound [expr {([dict exists $totals area_bound] ? [dict get $totals area_bound] : 0) + $bound * $area}]
    foreach size $share_bins_um {
        set bins {}
        set step [expr {$size * $dbu}]
        foreach point $points {
            lassign $point x y
            dict incr bins [list [expr {$x / $step}] [expr {$y / $step}]]
        }
        set needed 0
        dict for {bin loads} $bins {
            incr needed [expr {($loads + $share_loads - 1) / $share_loads}]
        }
        append line [format " %9d" $needed]
        dict set totals $size [expr {([dict exists $totals $size] ? [dict get $totals $size] : 0) + $needed}]
        dict set totals area_$size [expr {([dict exists $totals area_$size] ? [dict get $totals area_$size] : 0) + $needed * $area}]
    }
    puts $line
}
set line [format "%-14s %7s %7d %9d" total "" [dict get $totals present] [dict get $totals bound]]
foreach size $share_bins_um {
    append line [format " %9d" [dict get $totals $size]]
}
puts $line
set line [format "%-14s %7s %7.0f %9.0f" "area um2" "" [dict get $totals area_present] [dict get $totals area_bound]]
foreach size $share_bins_um {
    append line [format " %9.0f" [dict get $totals area_$size]]
}
puts $line
set line [format "%-14s %7s %7s %9.0f" "saved um2" "" "" [expr {[dict get $totals area_present] - [dict get $totals area_bound]}]]
foreach size $share_bins_um {
    append line [format " %9.0f" [expr {[dict get $totals area_present] - [dict get $totals area_$size]}]]
}
puts $line
puts "bound: the loads of a master over $share_loads, wherever they are"

measure_finish
