#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Track supply and net demand at the mouth of each memory channel: scripts/measure_channels.tcl [ODB]
# A window channel is the strip between two stacked banks, as wide as they are; a port channel is the strip
# between a south-edge memory and the core's south edge. Its mouth is its end that faces the core's middle, a
# vertical line across which every net between the channel and the rest of the block must pass on a horizontal
# layer (Metal3 or Metal5). For each channel and layer:
#   tracks   routing tracks that cross the mouth between the two memory edges (the channel's full height)
#   blocked  of those, tracks that a power or obstruction shape covers within 2 um of the mouth
#   supply   the free tracks less the share that global routing reserves on that layer (route_layers settings)
#   demand   nets with a pin inside the channel and a pin beyond the mouth (from the placement), and, where the
#            database holds global-route guides, the guides that cross the mouth on that layer
# The script fails if an expected channel is not found.
source [file join [file dirname [info script]] measure_common.tcl]

# Reserves that global routing takes on the horizontal layers (flow/ihp/global_route.tcl)
set reserve {Metal3 0.5 Metal5 0.15}
set expected_channels {b0/b1 b2/b3 b4/b5 b6/b7 vs pf}

set odb [measure_read_odb [expr {[llength $measure_args] > 0 ? [measure_path [lindex $measure_args 0]] : ""}]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Memory macros by wrapper name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(.+)[./]u_macro$} [string map {\\ {}} [$inst getName]] -> wrapper]} {
        dict set macros $wrapper $inst
    }
}

# Channels: name, region box (x1 y1 x2 y2 in dbu) and the mouth's x
set channels {}
foreach {lower upper} {b1 b0 b3 b2 b5 b4 b7 b6} {
    if {![dict exists $macros $lower] || ![dict exists $macros $upper]} {
        measure_fail "no banks $lower and $upper"
        continue
    }
    set lbox [[dict get $macros $lower] getBBox]
    set ubox [[dict get $macros $upper] getBBox]
    set x1 [expr {max([$lbox xMin], [$ubox xMin])}]
    set x2 [expr {min([$lbox xMax], [$ubox xMax])}]
    if {abs($x1 - [$core xMin]) < abs([$core xMax] - $x2)} {
        set mouth $x2
    } else {
        set mouth $x1
    }
    lappend channels [list "$upper/$lower" $x1 [$lbox yMax] $x2 [$ubox yMin] $mouth]
}
foreach wrapper {vs pf} {
    if {![dict exists $macros $wrapper]} {
        measure_fail "no memory $wrapper"
        continue
    }
    set box [[dict get $macros $wrapper] getBBox]
    if {abs([$box xMin] - [$core xMin]) < abs([$core xMax] - [$box xMax])} {
        set mouth [$box xMax]
    } else {
        set mouth [$box xMin]
    }
    lappend channels [list $wrapper [$box xMin] [$core yMin] [$box xMax] [$box yMin] $mouth]
}
set found {}
foreach channel $channels {
    lappend found [lindex $channel 0]
}
foreach name $expected_channels {
    if {$name ni $found} {
        measure_fail "channel $name not found"
    }
}

# Track count of a horizontal layer between two y values
proc tracks_between {layer y1 y2} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        return 0
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y > $y1 && $y < $y2} {
            incr count
        }
    }
    return $count
}

# Tracks of a layer between y1 and y2 covered by a special-net shape or an obstruction near the mouth
proc blocked_tracks {layer y1 y2 mouth} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        return 0
    }
    set near [ord::microns_to_dbu 2.0]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[$box xMax] < $mouth - $near || [$box xMin] > $mouth + $near} {
                    continue
                }
                lappend boxes [list [$box yMin] [$box yMax]]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
            continue
        }
        if {[$box xMax] < $mouth - $near || [$box xMin] > $mouth + $near} {
            continue
        }
        lappend boxes [list [$box yMin] [$box yMax]]
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y <= $y1 || $y >= $y2} {
            continue
        }
        foreach span $boxes {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                incr count
                break
            }
        }
    }
    return $count
}

# Nets with a pin inside the channel and a pin beyond its mouth, on the core's side
proc crossing_nets {x1 y1 x2 y2 mouth} {
    set inner_is_low [expr {$mouth == $x1}]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set inside 0
        set beyond 0
        set points {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
            } else {
                set box [[$iterm getInst] getBBox]
            }
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach point $points {
            lassign $point x y
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set inside 1
            } elseif {($inner_is_low && $x < $mouth) || (!$inner_is_low && $x > $mouth)} {
                set beyond 1
            }
        }
        if {$inside && $beyond} {
            incr count
        }
    }
    return $count
}

# Guides that cross the mouth line within the channel, by layer
proc crossing_guides {y1 y2 mouth} {
    set counts {}
    set any 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            set any 1
            set box [$guide getBox]
            if {[$box xMin] < $mouth && [$box xMax] > $mouth && [$box yMax] > $y1 && [$box yMin] < $y2} {
                dict incr counts [[$guide getLayer] getName]
            }
        }
    }
    return [list $any $counts]
}

puts [format "%-7s %8s %8s  %-7s %6s %7s %6s %7s %9s" channel height "mouth x" layer tracks blocked supply \
    nets guides]
foreach channel $channels {
    lassign $channel name x1 y1 x2 y2 mouth
    set nets [crossing_nets $x1 $y1 $x2 $y2 $mouth]
    lassign [crossing_guides $y1 $y2 $mouth] have_guides guide_counts
    foreach {layer share} $reserve {
        set tracks [tracks_between $layer $y1 $y2]
        if {$tracks == 0} {
            measure_fail "no $layer tracks across channel $name"
        }
        set blocked [blocked_tracks $layer $y1 $y2 $mouth]
        set supply [expr {int(($tracks - $blocked) * (1.0 - $share))}]
        set guides [expr {$have_guides ? ([dict exists $guide_counts $layer] ? [dict get $guide_counts $layer] : 0) : "-"}]
        puts [format "%-7s %8.1f %8.1f  %-7s %6d %7d %6d %7d %9s" $name [expr {[um $y2] - [um $y1]}] [um $mouth] \
            $layer $tracks $blocked $supply $nets $guides]
    }
}
if {!$have_guides} {
    measure_note "the database holds no global-route guides: demand is counted from the placement only"
}
measure_finish
