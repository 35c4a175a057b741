#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Spare cells and shared tie cells of release 1.2 on a placed or routed database:
#   scripts/check_spares.tcl [-list FILE] [-reach UM] [-tie-reach UM] [-halo UM] ODB
# Spare cells: every group (memc_spare_<group>_<cell>_<k>, flow/ihp/v12/spare_cells.tcl) holds its full set of
# cells; each spare gate's inputs are tied low and its outputs unconnected, and it is dont_touch; each spare flop has
# its clock on a clock net, its scan input and enable connected (the chains), its reset tied high, its data input
# tied low, and its output only on the next link of its chain (through hold and repair buffers); and every
# standard-cell place of the core (row sites sampled every 10 um, outside memories and their halos of -halo um,
# default 20, the flow's MACRO_PLACE_HALO) lies within
# -reach um (default 150, Manhattan) of a group's middle. Tie cells: each drives at most 8 pins, all inputs, and no
# tied pin lies more than -tie-reach um (default 150, Manhattan; release 1.1, one tie cell a pin, had one at 159.5 um)
# from its tie cell. With -list, every spare cell is
# written with its master, name and place (um) for the hand-off. Fails where any of this does not hold.
source [file join [file dirname [info script]] measure_common.tcl]

set list_file ""
set reach 150.0
set tie_reach 150.0
set halo 20.0
set given ""
for {set i 0} {$i < [llength $measure_args]} {incr i} {
    set word [lindex $measure_args $i]
    switch -- $word {
        -list {
            set list_file [measure_path [lindex $measure_args [incr i]]]
        }
        -reach {
            set reach [lindex $measure_args [incr i]]
        }
        -tie-reach {
            set tie_reach [lindex $measure_args [incr i]]
        }
        -halo {
            set halo [lindex $measure_args [incr i]]
        }
        default {
            set given [measure_path $word]
        }
    }
}
if {$given eq ""} {
    measure_fail "no database given"
    measure_finish
}
measure_read_odb $given
set block [ord::get_db_block]

# The cells of a group, as flow/ihp/v12/spare_cells.tcl makes them
set group_cells {inv_2 2 nand2_1 2 nor2_1 2 mux2_1 1 buf_2 1 sdfrbpq_1 1}
set per_group 0
foreach {cell count} $group_cells {
    incr per_group $count
}

# Kind of tie cell that drives a net (high, low), or an empty string
proc spare_tie_kind {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            switch -- [[[$iterm getInst] getMaster] getName] {
                sg13g2_tiehi {
                    return high
                }
                sg13g2_tielo {
                    return low
                }
            }
        }
    }
    return ""
}

# A clock net: one that a clock port drives, or that reaches the clock pin of a register of the design (not a spare
# cell), or whose driver is a buffer or inverter fed from such a net
proc spare_clock_net {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk pclk}} {
            return 1
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && \
                ![string match memc_spare_* [$inst getName]]} {
            return 1
        }
        if {[$iterm isOutputSignal]} {
            set driver $inst
        }
    }
    if {$driver eq "" || $depth > 40 || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        return 0
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [spare_clock_net [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return 0
}

# Where a clock net comes from, through buffers and inverters: the clock port, or the clock gate or other cell that
# drives the first net above them
proc spare_clock_source {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$depth > 40 || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return "[[$inst getMaster] getName] [$inst getName]"
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [spare_clock_source [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return "none"
}

# Input pins that a net reaches through buffers and delay cells (hold and repair cells on a scan chain's link)
proc spare_final_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        # An antenna diode that the router's repair put on the net protects a gate and is no load
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            continue
        }
        if {$depth < 20 && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]] && \
                ![string match scan_out_buffer_* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[spare_final_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Spare cells by group
set groups [dict create]
set spare_list {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^memc_spare_([0-9]+)_(.+)_([0-9]+)$} $name -> group cell k]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_$cell"} {
        measure_fail "$name is a $master"
    }
    dict lappend groups $group $inst
    lassign [$inst getLocation] x y
    set clock_source ""
    if {$cell eq "sdfrbpq_1" && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set clock_source "  clock from [spare_clock_source [[$inst findITerm CLK] getNet]]"
    }
    lappend spare_list [format "%-18s %-28s %10.2f %10.2f%s" $master $name [measure_um $x] [measure_um $y] $clock_source]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            # The flop: clock on the clock tree, scan input and enable from the stitching, reset tied high; every
            # other input tied low
            if {$cell eq "sdfrbpq_1" && $pin in {CLK SCD SCE}} {
                if {$net eq "NULL" || [spare_tie_kind $net] ne ""} {
                    measure_fail "$name/$pin is not connected to its clock or chain"
                }
                if {$pin eq "CLK" && $net ne "NULL" && ![spare_clock_net $net]} {
                    measure_fail "$name/CLK is on [$net getName], which clocks no register of the design"
                }
                continue
            }
            set expected [expr {$cell eq "sdfrbpq_1" && $pin eq "RESET_B" ? "high" : "low"}]
            if {$net eq "NULL" || [spare_tie_kind $net] ne $expected} {
                measure_fail "$name/$pin is not tied $expected"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            # Only the flop's output may be connected, to the next link of its scan chain
            if {$cell ne "sdfrbpq_1"} {
                measure_fail "$name/$pin drives [$net getName]"
                continue
            }
            foreach load [spare_final_loads $net] {
                set load_name [[$load getInst] getName]
                if {[[$load getMTerm] getName] ne "SCD" && ![string match scan_out_buffer_* $load_name] && \
                        ![string match scan_lockup* $load_name]} {
                    measure_fail "$name/$pin drives $load_name/[[$load getMTerm] getName], not a scan chain link"
                }
            }
        }
    }
    if {$cell ne "sdfrbpq_1" && ![$inst isDoNotTouch]} {
        measure_fail "$name is not dont_touch"
    }
}
if {[dict size $groups] == 0} {
    measure_fail "no spare cells (memc_spare_*) in the database"
    measure_finish
}
set middles {}
dict for {group insts} $groups {
    if {[llength $insts] != $per_group} {
        measure_fail "spare group $group holds [llength $insts] cells, not $per_group"
    }
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    lappend middles [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
puts [format "spare cells: %d groups, %d cells" [dict size $groups] [llength $spare_list]]

# Distance from the standard-cell places of the core to the nearest group
set halo_x $halo
set halo_y $halo
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] \
            [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] \
            [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]]
    }
}
set step [ord::microns_to_dbu 10.0]
set worst 0
set worst_at ""
set samples 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set inside 0
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
        incr samples
        set nearest ""
        foreach middle $middles {
            set distance [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [format "(%.1f, %.1f)" [measure_um $x] [measure_um $y]]
        }
    }
}
puts [format "spare cells: %d standard-cell places sampled, the farthest %.1f um from a group at %s (at most %.1f)" \
    $samples [measure_um $worst] $worst_at $reach]
if {[measure_um $worst] > $reach} {
    measure_fail [format "a standard-cell place lies %.1f um from the nearest spare group, over %.1f" [measure_um $worst] $reach]
}

# Tie cells
set ties 0
set loads_by_count [dict create]
set farthest 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    incr ties
    set out [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$out getNet]
    set loads 0
    if {$net ne "NULL"} {
        lassign [$out getAvgXY] found tx ty
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} {
                continue
            }
            incr loads
            if {![$iterm isInputSignal]} {
                measure_fail "[$inst getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not an input"
            }
            lassign [$iterm getAvgXY] found x y
            set distance [measure_um [expr {abs($x - $tx) + abs($y - $ty)}]]
            if {$distance > $farthest} {
                set farthest $distance
            }
            if {$distance > $tie_reach} {
                measure_fail [format "%s/%s lies %.1f um from its tie cell %s" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] $distance [$inst getName]]
            }
        }
        incr loads [llength [$net getBTerms]]
    }
    dict incr loads_by_count $loads
    if {$loads > 8} {
        measure_fail "[$inst getName] drives $loads pins"
    }
}
puts [format "tie cells: %d, by number of loads: %s; the farthest tied pin %.1f um from its tie cell (at most %.1f)" \
    $ties [lsort -integer -stride 2 -index 0 $loads_by_count] $farthest $tie_reach]

if {$list_file ne ""} {
    file mkdir [file dirname $list_file]
    set stream [open $list_file w]
    puts $stream "# Spare cells of [file tail $given]: master, name, place of the lower left corner in um; for a flop, where"
    puts $stream "# its clock comes from through the tree's buffers (the clock port, or the clock gate whose branch it is on)"
    foreach line [lsort -dictionary -index 1 $spare_list] {
        puts $stream $line
    }
    close $stream
    puts "spare cells: list written to $list_file"
}
measure_finish
