# Shared tie cells, after global placement. The floorplan stage gives every tied pin a tie cell of its own, so that
# global placement sees short nets; here the tied pins of each kind (tie high, tie low) are grouped by place and each
# group gets one tie cell at the middle of its pins, which legalization then moves to the nearest free sites. A group
# holds at most MEMC_TIE_LOADS pins (the kit's fanout limit is 8) that lie within MEMC_TIE_REACH um of its first pin
# in x and in y. A group of standard-cell pins never has a memory or its halo inside the box of its pins, so that no
# tie net runs round or across a memory; memory pins are grouped only with pins of the same memory, in order along
# its edge. The pins of cells in a fence region (the luma windows' read-data registers) are grouped apart from the
# others, and their tie cell joins the fence's group, so that legalization keeps it inside the fence beside them; any
# other tie cell does not stand in a fence, where legalization would move it far: it goes just outside the fence's
# edge (in trial t8 a group of pins on both sides of a fence's edge had its tie cell put outside, and legalization
# after the tree took it to 152.7 um from one pin). The old tie cells and their nets go. Fails if a tied pin is left
# without a tie cell, a group is over the bound, or a tie cell drives anything but tied pins.

set ::tie_block [ord::get_db_block]
set ::tie_loads_max $::env(MEMC_TIE_LOADS)
set ::tie_reach [ord::microns_to_dbu $::env(MEMC_TIE_REACH)]
set ::tie_grid [ord::microns_to_dbu 10.0]
# The flow sources this file inside a procedure
global tie_block tie_loads_max tie_reach tie_grid tie_keepouts tie_fences

proc tie_error {message} {
    error "memc tie sharing: $message"
}

# Memories with their halos
set ::tie_keepouts {}
lassign $::env(MEMC_MACRO_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach inst [$::tie_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::tie_keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
if {[llength $::tie_keepouts] == 0} {
    tie_error "no memory in the block"
}
# Fence regions, which hold only their own registers: a tie cell whose place falls in one stands just outside it
set ::tie_fences {}
foreach region [$::tie_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend ::tie_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A place outside every fence: the nearest point just beyond the edge of a fence that holds it
proc tie_outside_fences {x y} {
    set step [ord::microns_to_dbu 2.0]
    foreach fence $::tie_fences {
        lassign $fence x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set best ""
        foreach choice [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
                [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]] {
            if {$best eq "" || [lindex $choice 0] < [lindex $best 0]} {
                set best $choice
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

# True where the box of the points overlaps a memory or its halo
proc tie_box_blocked {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set lx [lindex $xs 0]
    set ux [lindex $xs end]
    set ly [lindex $ys 0]
    set uy [lindex $ys end]
    foreach keepout $::tie_keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$lx < $kx1 && $ux > $kx0 && $ly < $ky1 && $uy > $ky0} {
            return 1
        }
    }
    return 0
}

# Name of the fence group of a tied pin's cell; empty outside the fences
proc tie_fence_group {iterm} {
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} {
        return ""
    }
    return [$group getName]
}

# Middle of a group of points: the median in x and in y
proc tie_middle {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set middle [expr {[llength $points] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Groups of standard-cell pins: each pin in row order takes the nearest free pins within reach, as long as the
# box of the group stays clear of the memories
proc tie_group_cells {points} {
    set cells [dict create]
    set index 0
    foreach point $points {
        lassign $point iterm x y
        dict lappend cells "[expr {$x / $::tie_grid}] [expr {$y / $::tie_grid}]" $index
        incr index
    }
    set order {}
    set index 0
    foreach point $points {
        lappend order [list $index [lindex $point 1] [lindex $point 2]]
        incr index
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 2 $order]
    set taken [dict create]
    set groups {}
    set span [expr {$::tie_reach / $::tie_grid + 1}]
    foreach entry $order {
        lassign $entry first x y
        if {[dict exists $taken $first]} {
            continue
        }
        dict set taken $first 1
        set group [list [lindex $points $first]]
        set gx [expr {$x / $::tie_grid}]
        set gy [expr {$y / $::tie_grid}]
        set near {}
        for {set i [expr {$gx - $span}]} {$i <= $gx + $span} {incr i} {
            for {set j [expr {$gy - $span}]} {$j <= $gy + $span} {incr j} {
                if {![dict exists $cells "$i $j"]} {
                    continue
                }
                foreach other [dict get $cells "$i $j"] {
                    if {[dict exists $taken $other]} {
                        continue
                    }
                    lassign [lindex $points $other] iterm ox oy
                    if {abs($ox - $x) > $::tie_reach || abs($oy - $y) > $::tie_reach} {
                        continue
                    }
                    lappend near [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
                }
            }
        }
        foreach candidate [lsort -integer -index 1 $near] {
            if {[llength $group] >= $::tie_loads_max} {
                break
            }
            set other [lindex $candidate 0]
            set trial [concat $group [list [lindex $points $other]]]
            if {[tie_box_blocked $trial]} {
                continue
            }
            set group $trial
            dict set taken $other 1
        }
        lappend groups $group
    }
    return $groups
}

# Groups of memory pins: the pins of one memory in order along its edge, at most the bound to a group and within
# reach of the group's first pin
proc tie_group_memory {points} {
    set by_memory [dict create]
    foreach point $points {
        dict lappend by_memory [[[lindex $point 0] getInst] getName] $point
    }
    set groups {}
    foreach memory [lsort [dict keys $by_memory]] {
        set group {}
        foreach point [lsort -integer -index 1 [dict get $by_memory $memory]] {
            if {[llength $group] > 0 && ([llength $group] >= $::tie_loads_max || \
                    abs([lindex $point 1] - [lindex $group 0 1]) > $::tie_reach || \
                    abs([lindex $point 2] - [lindex $group 0 2]) > $::tie_reach)} {
                lappend groups $group
                set group {}
            }
            lappend group $point
        }
        if {[llength $group] > 0} {
            lappend groups $group
        }
    }
    return $groups
}

set total_before 0
set total_after 0
foreach {kind master_name port} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        tie_error "no cell $master_name in the libraries"
    }
    # Tied pins and the tie cells that drive them now
    set old_ties {}
    set port_ties {}
    set cell_points {}
    set memory_points {}
    foreach inst [$::tie_block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set out [$inst findITerm $port]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        # A tie cell that drives an output port (a constant output of the specification) stays as it is
        if {[llength [$net getBTerms]] > 0} {
            lappend port_ties $inst
            continue
        }
        lappend old_ties $inst
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} {
                continue
            }
            if {![$iterm isInputSignal]} {
                tie_error "[$inst getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not an input"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend memory_points [list $iterm $x $y]
            } else {
                lappend cell_points [list $iterm $x $y]
            }
        }
    }
    set pins [expr {[llength $cell_points] + [llength $memory_points]}]
    # Pins in each fence are grouped apart from the others
    set by_fence [dict create]
    foreach point $cell_points {
        dict lappend by_fence [tie_fence_group [lindex $point 0]] $point
    }
    set groups {}
    foreach fence [lsort [dict keys $by_fence]] {
        set groups [concat $groups [tie_group_cells [dict get $by_fence $fence]]]
    }
    set groups [concat $groups [tie_group_memory $memory_points]]
    set fenced 0
    # New tie cells, one a group, each on a net of its own
    set count 0
    set grouped 0
    set largest 0
    foreach group $groups {
        set name "memc_tie_${kind}_$count"
        set inst [odb::dbInst_create $::tie_block $master $name]
        set net [odb::dbNet_create $::tie_block "${name}_net"]
        $net setSigType SIGNAL
        [$inst findITerm $port] connect $net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        set fence [tie_fence_group [lindex $group 0 0]]
        if {$fence ne ""} {
            set fence_group [$::tie_block findGroup $fence]
            if {$fence_group eq "NULL"} {
                tie_error "no group $fence"
            }
            $fence_group addInst $inst
            lassign [tie_middle $group] x y
            incr fenced
        } else {
            lassign [tie_outside_fences {*}[tie_middle $group]] x y
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr count
        incr grouped [llength $group]
        set largest [expr {max($largest, [llength $group])}]
    }
    if {$grouped != $pins} {
        tie_error "$pins $kind tied pins, $grouped in groups"
    }
    if {$largest > $::tie_loads_max} {
        tie_error "a $kind tie cell drives $largest pins"
    }
    # The old tie cells are left without loads: they and their nets go
    foreach inst $old_ties {
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getITerms]] > 1} {
                tie_error "[$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        } else {
            odb::dbInst_destroy $inst
        }
    }
    puts [format "memc tie sharing: %s: %d tied pins (%d on memories), %d tie cells for %d (%d in fences), at most %d pins a cell; %d tie cells on ports kept" \
        $kind $pins [llength $memory_points] $count [llength $old_ties] $fenced $largest [llength $port_ties]]
    incr total_before [expr {[llength $old_ties] + [llength $port_ties]}]
    incr total_after [expr {$count + [llength $port_ties]}]
}
puts "memc tie sharing: $total_after tie cells in place of $total_before"
