#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Hold-repair cells in the macro channels and elsewhere: scripts/measure_hold_cells.tcl [ODB]
# Hold repair names its cells hold<N> and builds them from delay cells (sg13g2_dlygate*) and buffers.
# A channel is the strip in front of a macro's pins, up to the facing macro or the core edge, as wide as the
# macros it lies between; it is found from the macros' placement.
source [file join [file dirname [info script]] measure_common.tcl]

# Limit: hold cells may take half of a channel's free area, that is its row area less its other cells, counted
# in the kit's delay cell; the other half stays for the placer and for the routes to the macro pins.
set hold_share 0.5
set limit_master sg13g2_dlygate4sd3_1
set expected_channels {b0/b1 b2/b3 b4/b5 b6/b7 pf vs}

set odb [measure_read_odb [expr {[llength $measure_args] > 0 ? [measure_path [lindex $measure_args 0]] : ""}]]
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $limit_master]
if {$master eq "NULL"} {
    measure_fail "no master $limit_master in the database"
    measure_finish
}
set limit_cell_area [expr {[measure_um [$master getWidth]] * [measure_um [$master getHeight]]}]

# Memory macro of each wrapper: its name without /u_macro, its box and the side its signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set above 0
    set below 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        if {([$pin yMin] + [$pin yMax]) / 2.0 > $middle} {
            incr above
        } else {
            incr below
        }
    }
    if {$above > 0 && $below == 0} {
        return north
    }
    if {$below > 0 && $above == 0} {
        return south
    }
    return mixed
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
        measure_fail "macro [$inst getName] is in no wrapper"
        continue
    }
    set box [$inst getBBox]
    dict set macros $wrapper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [pin_side $inst]]
}
if {[dict size $macros] == 0} {
    measure_fail "no macros in the database"
    measure_finish
}

# Channels: from each macro's pin side to the nearest macro across it whose x range overlaps, or to the core
# edge; two macros with pins facing each other share one channel
set channels {}
dict for {name box} $macros {
    lassign $box x1 y1 x2 y2 side
    if {$side eq "mixed"} {
        measure_fail "macro $name has pins on both of its long sides"
        continue
    }
    set nearest ""
    set nearest_gap ""
    dict for {other other_box} $macros {
        if {$other eq $name} {
            continue
        }
        lassign $other_box ox1 oy1 ox2 oy2 other_side
        if {$ox2 <= $x1 || $ox1 >= $x2} {
            continue
        }
        set gap [expr {$side eq "south" ? $y1 - $oy2 : $oy1 - $y2}]
        if {$gap < 0} {
            continue
        }
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $other
            set nearest_gap $gap
        }
    }
    if {$nearest eq ""} {
        set region [expr {$side eq "south" ? [list $x1 [$core yMin] $x2 $y1] : [list $x1 $y2 $x2 [$core yMax]]}]
        dict set channels $name $region
        continue
    }
    lassign [dict get $macros $nearest] ox1 oy1 ox2 oy2 other_side
    set facing [expr {($side eq "south" && $other_side eq "north") || ($side eq "north" && $other_side eq "south")}]
    set cx1 [expr {max($x1, $ox1)}]
    set cx2 [expr {min($x2, $ox2)}]
    if {$side eq "south"} {
        set region [list $cx1 $oy2 $cx2 $y1]
        set label [expr {$facing ? "$name/$nearest" : $name}]
    } else {
        set region [list $cx1 $y2 $cx2 $oy1]
        set label [expr {$facing ? "$nearest/$name" : $name}]
    }
    dict set channels $label $region
}
set found [lsort [dict keys $channels]]
if {$found ne [lsort $expected_channels]} {
    measure_fail "channels found {$found}, expected {$expected_channels}"
}

# Row area of each channel
proc overlap {a1 a2 b1 b2} {
    return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}
set row_area {}
dict for {label region} $channels {
    lassign $region rx1 ry1 rx2 ry2
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [overlap [$box xMin] [$box xMax] $rx1 $rx2]
        set height [overlap [$box yMin] [$box yMax] $ry1 $ry2]
        set area [expr {$area + [measure_um $width] * [measure_um $height]}]
    }
    dict set row_area $label $area
}

# Cells by channel, from the centre of each
proc is_hold {inst} {
    return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}
set hold_count {}
set hold_masters {}
set other_area {}
foreach label [dict keys $channels] {
    dict set hold_count $label 0
    dict set other_area $label 0.0
}
set elsewhere 0
set total 0
foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master isBlock] || [$inst_master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside ""
    dict for {label region} $channels {
        lassign $region rx1 ry1 rx2 ry2
        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
            set inside $label
            break
        }
    }
    if {[is_hold $inst]} {
        incr total
        dict incr hold_masters [$inst_master getName]
        if {$inside eq ""} {
            incr elsewhere
        } else {
            dict incr hold_count $inside
        }
    } elseif {$inside ne ""} {
        set area [expr {[measure_um [$inst_master getWidth]] * [measure_um [$inst_master getHeight]]}]
        dict set other_area $inside [expr {[dict get $other_area $inside] + $area}]
    }
}

# Table
puts [format "%-8s %-25s %10s %10s %10s %6s %6s %s" channel "region um" "rows um2" "cells um2" "free um2" limit hold verdict]
foreach label [lsort [dict keys $channels]] {
    lassign [dict get $channels $label] rx1 ry1 rx2 ry2
    set free [expr {[dict get $row_area $label] - [dict get $other_area $label]}]
    set limit [expr {int(floor($hold_share * max(0.0, $free) / $limit_cell_area))}]
    set count [dict get $hold_count $label]
    set verdict [expr {$count <= $limit ? "pass" : "FAIL"}]
    set region [format "%.0f-%.0f x %.0f-%.0f" [measure_um $rx1] [measure_um $rx2] [measure_um $ry1] [measure_um $ry2]]
    puts [format "%-8s %-25s %10.0f %10.0f %10.0f %6d %6d %s" $label $region [dict get $row_area $label] \
        [dict get $other_area $label] $free $limit $count $verdict]
    if {[dict get $row_area $label] <= 0} {
        measure_fail "channel $label has no rows"
    }
    if {$count > $limit} {
        measure_fail "channel $label holds $count hold cells, limit $limit"
    }
}
puts [format "%-8s %-25s %10s %10s %10s %6s %6d" elsewhere "" "" "" "" "" $elsewhere]
puts [format "%-8s %-25s %10s %10s %10s %6s %6d" total "" "" "" "" "" $total]
puts "hold cells by master: $hold_masters"
puts [format "limit: %.0f%% of the free area in %s cells of %.2f um2" [expr {100 * $hold_share}] $limit_master $limit_cell_area]

measure_finish
