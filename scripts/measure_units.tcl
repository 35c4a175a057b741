#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Cells by unit in a database: scripts/measure_units.tcl [ODB]
# A unit is a top-level instance of memc. Buffers, inverters, ties, fill, antenna diodes, hold cells and macros
# are left out.
# Synthesis flattens the design and names most logic cells _<N>_, without their unit; such a cell is counted
# in the unit that most of its loads belong to, or where its loads are only memory pins and ports, in the unit
# that most of its drivers belong to.
source [file join [file dirname [info script]] measure_common.tcl]

set units {
    u_tile_rx u_unpack u_cfg u_seq u_win_prev u_win_next u_win_cur422 u_win_nxt422 u_curblk u_est_bwd u_est_fwd
    u_vstore u_class u_interp u_pfifo b0 b1 b2 b3 b4 b5 b6 b7 vs pf u_clkmux u_rst_core u_rst_pix
}
set left_out_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_tie* sg13g2_dlygate* sg13g2_antenna*}

set odb [measure_read_odb [expr {[llength $measure_args] > 0 ? [measure_path [lindex $measure_args 0]] : ""}]]
set block [ord::get_db_block]

proc left_out {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match hold* [$inst getName]]} {
        return 1
    }
    foreach pattern $::left_out_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Unit of a named instance: the part of its name before the first hierarchy separator
proc named_unit {inst} {
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[./]} [$inst getName] -> unit]} {
        return $unit
    }
    return ""
}

# Unit of an unnamed cell, by vote of the cells on one side of it: its loads (forward) or its drivers (backward),
# followed through left-out and other unnamed cells; memoized, and a loop through unnamed flops ends the search
interp recursionlimit {} 100000
set attributed {forward {} backward {}}
set visiting {}
proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {$direction eq "forward" && [$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend found [$other getInst]
                }
            }
        } elseif {$direction eq "backward" && [$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend found [$other getInst]
                }
            }
        }
    }
    return $found
}
proc vote_unit {inst direction} {
    set key [$inst getName]
    if {[dict exists $::attributed $direction $key]} {
        return [dict get $::attributed $direction $key]
    }
    if {[dict exists $::visiting $direction,$key]} {
        return ""
    }
    dict set ::visiting $direction,$key 1
    set votes {}
    foreach other [neighbours $inst $direction] {
        set unit [named_unit $other]
        if {[[$other getMaster] isBlock]} {
            # Memory pins: the logic around them belongs to the unit on its other side
            continue
        }
        if {$unit ne "" && ![left_out $other]} {
            dict incr votes $unit
        } else {
            set unit [vote_unit $other $direction]
            if {$unit ne ""} {
                dict incr votes $unit
            }
        }
    }
    dict unset ::visiting $direction,$key
    set best ""
    set best_votes 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $best_votes} {
            set best $unit
            set best_votes [dict get $votes $unit]
        }
    }
    dict set ::attributed $direction $key $best
    return $best
}

# Count
set by_name {}
set by_load {}
set by_driver {}
set no_unit {}
set counted 0
foreach inst [$block getInsts] {
    if {[left_out $inst]} {
        continue
    }
    incr counted
    set unit [named_unit $inst]
    if {$unit ne ""} {
        dict incr by_name $unit
        continue
    }
    set unit [vote_unit $inst forward]
    if {$unit ne ""} {
        dict incr by_load $unit
        continue
    }
    set unit [vote_unit $inst backward]
    if {$unit ne ""} {
        dict incr by_driver $unit
    } else {
        lappend no_unit [$inst getName]
    }
}
if {$counted == 0} {
    measure_fail "no cells to count in the database"
    measure_finish
}

# Table
proc count {counts unit} {
    return [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
}
puts [format "%-16s %9s %9s %9s %9s" unit "by name" "by load" "by driver" total]
set shown [lsort -unique [concat $units [dict keys $by_name] [dict keys $by_load] [dict keys $by_driver]]]
set sum 0
foreach unit $shown {
    set named [count $by_name $unit]
    set loaded [count $by_load $unit]
    set driven [count $by_driver $unit]
    set total [expr {$named + $loaded + $driven}]
    incr sum $total
    puts [format "%-16s %9d %9d %9d %9d%s" $unit $named $loaded $driven $total [expr {$unit in $units ? "" : "  not a unit of memc"}]]
    if {$unit in $units && $total == 0} {
        measure_fail "unit $unit has no cells"
    }
}
puts [format "%-16s %9s %9s %9s %9d" "(no unit)" "" "" "" [llength $no_unit]]
puts [format "%-16s %9s %9s %9s %9d" total "" "" "" $counted]
if {[llength $no_unit] > 0} {
    measure_note "[llength $no_unit] cells reach no unit through their loads or drivers: [lrange $no_unit 0 4]"
}
if {$sum + [llength $no_unit] != $counted} {
    measure_fail "the rows add up to [expr {$sum + [llength $no_unit]}], not $counted"
}

measure_finish
