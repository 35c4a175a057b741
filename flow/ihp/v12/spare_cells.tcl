# Spare cells for metal-only changes, after global placement and before scan stitching. A group of the kit's common
# cells stands at every point of a grid over the core whose pitch is at most MEMC_SPARE_PITCH um in x and in y, so
# that every place of the standard-cell area lies within about that pitch (Manhattan) of a group. A point that falls
# on a memory, its halo, a fence or a placement blockage (the channel mouths) moves to the nearest place just
# outside it; a moved point within half a pitch of another group is dropped. Where a place of the rows then lies
# farther than MEMC_SPARE_REACH um from every group, a group goes there too. The gates' inputs are tied low and
# their outputs unconnected. The scan flop is an ordinary register of clk: its clock pin is on the clock port's net,
# so that the tree builder balances it with the others; its data input is tied low and its reset high; its scan
# input and enable are left to the scan stitching, which puts it in a chain like every other scan flop, so that
# the chains test it and a metal change that uses it keeps its scan. Each tied input gets a tie cell of its own
# here, which the tie sharing that follows groups with the others. Once the tie cells are shared, the gates become
# dont_touch (flow/ihp/v12/post_global_place.tcl; odb refuses to reconnect a pin of a dont_touch cell); the flops do
# not, since a dont_touch flop stops the tree builder. Legalization places the cells on free sites next to their
# point.

set ::spare_block [ord::get_db_block]
set ::spare_pitch [ord::microns_to_dbu $::env(MEMC_SPARE_PITCH)]
global spare_block spare_pitch spare_blocked

# Cells of a group: master and count
set spare_group {
    sg13g2_inv_2 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_mux2_1 1
    sg13g2_buf_2 1
    sg13g2_sdfrbpq_1 1
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
    error "memc spare cells: no cell sg13g2_tielo or sg13g2_tiehi"
}
set clock_bterm [$::spare_block findBTerm clk]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "memc spare cells: no net on the clock port clk"
}
set clock_net [$clock_bterm getNet]

# Boxes that no spare group may stand on: memories with halos, fence regions
set ::spare_blocked {}
lassign $::env(MEMC_MACRO_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$::spare_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set core [$::spare_block getCoreArea]
set margin [ord::microns_to_dbu 10.0]
proc spare_free {x y core margin} {
    if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || \
        $y > [$core yMax] - $margin} {
        return 0
    }
    foreach box $::spare_blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Grid points, then the free place nearest to each
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($width) / $::spare_pitch))}]
set rows [expr {int(ceil(double($height) / $::spare_pitch))}]
set points {}
set moved 0
set dropped 0
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + int(($i + 0.5) * $width / $columns)}]
        set y [expr {[$core yMin] + int(($j + 0.5) * $height / $rows)}]
        if {![spare_free $x $y $core $margin]} {
            set best {}
            set best_distance 0
            foreach box $::spare_blocked {
                lassign $box x0 y0 x1 y1
                if {!($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
                    continue
                }
                foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
                    lassign $candidate cx cy
                    if {![spare_free $cx $cy $core $margin]} {
                        continue
                    }
                    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
            }
            if {$best eq ""} {
                incr dropped
                continue
            }
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - [lindex $best 0]) + abs([lindex $point 1] - [lindex $best 1]) < \
                    $::spare_pitch / 2} {
                    set near 1
                }
            }
            if {$near} {
                incr dropped
                continue
            }
            lassign $best x y
            incr moved
        }
        lappend points [list $x $y]
    }
}

# Places of the standard-cell rows farther than the reach from every group get a group of their own, the farthest
# first, until none is left; the rows are sampled every 20 um along every fourth row
set reach [ord::microns_to_dbu $::env(MEMC_SPARE_REACH)]
set samples {}
set row_index 0
foreach row [$::spare_block getRows] {
    if {[incr row_index] % 4 != 0} {
        continue
    }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [ord::microns_to_dbu 20.0]} {
        if {[spare_free $x $y $core 0]} {
            lappend samples [list $x $y]
        }
    }
}
set added 0
while {$added < 100} {
    set worst 0
    set worst_point ""
    foreach sample $samples {
        lassign $sample x y
        set nearest ""
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $sample
        }
    }
    if {$worst <= $reach} {
        break
    }
    lappend points $worst_point
    incr added
}
puts [format "memc spare cells: %d groups added where a row place lay over %.0f um from every group" $added \
    [ord::dbu_to_microns $reach]]

# The cells of each group, side by side around its point; each input tied low by a tie cell of its own
set group_index 0
set cells 0
set ties 0
set row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
foreach point $points {
    lassign $point x y
    set offset 0
    foreach {master_name count} $spare_group {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "memc spare cells: no cell $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            set name "memc_spare_${group_index}_[string map {sg13g2_ {}} $master_name]_$k"
            set inst [odb::dbInst_create $::spare_block $master $name]
            set row [expr {$offset % 3}]
            set column [expr {$offset / 3}]
            $inst setLocation [expr {$x + $column * [ord::microns_to_dbu 8.0]}] [expr {$y + ($row - 1) * $row_height}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin in {SCD SCE}} {
                    continue
                }
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                if {$pin eq "RESET_B"} {
                    set tie [odb::dbInst_create $::spare_block $tie_high "memc_spare_tie_$ties"]
                    set tie_port L_HI
                } else {
                    set tie [odb::dbInst_create $::spare_block $tie_low "memc_spare_tie_$ties"]
                    set tie_port L_LO
                }
                set net [odb::dbNet_create $::spare_block "memc_spare_tie_${ties}_net"]
                $net setSigType SIGNAL
                [$tie findITerm $tie_port] connect $net
                $iterm connect $net
                $tie setLocation [expr {$x + $column * [ord::microns_to_dbu 8.0]}] [expr {$y + ($row - 1) * $row_height}]
                $tie setPlacementStatus PLACED
                incr ties
            }
            incr offset
            incr cells
        }
    }
    incr group_index
}
puts [format "memc spare cells: %d groups on a %d x %d grid (%d moved off memories, fences and blockages, %d dropped), %d cells, %d inputs tied" \
    $group_index $columns $rows $moved $dropped $cells $ties]
