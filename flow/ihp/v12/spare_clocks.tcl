# After the clock tree in release 1.2, ahead of the tree's sizing: each spare flop, whose clock pin was held apart
# from the tree (flow/ihp/v12/pre_cts.tcl), goes on the leaf net of clk's tree whose nearest register clock pin is
# closest to it, among leaf nets with fewer than MEMC_SPARE_CLOCK_LOADS loads (the kit's fanout limit is 8) within
# MEMC_SPARE_CLOCK_REACH um (Manhattan). A leaf net of clk's free-running tree (reached from the clock port through
# buffers alone) comes first, so that a later change can use the flop for any register of clk; where none is within
# reach (in trial t9 a spare flop among the interpolator's registers, which are behind a clock gate, found none
# within 150 um), the leaf net of a gated branch (through a clock gate, then buffers) serves, whose gate passes the
# clock in shift. The spare flop then gets the clock arrival of the registers round it. The spare groups cover every
# row place, also where no register stands (in trial t9 one spare flop lay 366 um from the nearest register): a
# spare flop with neither within reach gets a leaf buffer of its own beside it, fed from the nearest net of the
# free-running tree that drives leaf buffers and has room, so that its clock comes through as many buffers as its
# neighbours' leaves. Fails if no such net has room.

set ::spare_clock_block [ord::get_db_block]
global spare_clock_block

if {![info exists ::memc_spare_clocks] || [llength $::memc_spare_clocks] == 0} {
    error "memc spare clocks: no spare flop held apart before the tree"
}
set loads_max $::env(MEMC_SPARE_CLOCK_LOADS)
set reach [ord::microns_to_dbu $::env(MEMC_SPARE_CLOCK_REACH)]

proc spare_clock_buffer {master} {
    return [string match sg13g2_buf_* [$master getName]]
}

# Nets of clk's tree: from the port's net through buffers, and through clock gates into gated branches
set port [$::spare_clock_block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "memc spare clocks: no net on the clock port clk"
}
set pending [list [list [$port getNet] 0]]
set seen [dict create]
set leaves {}
set leaf_ids [dict create]
set free_nets {}
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    set sinks {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        set gate [string match sg13g2_*lgcp* [$master getName]]
        if {[spare_clock_buffer $master] || ($gate && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$gated || $gate}]]
                }
            }
        } elseif {[$master isSequential] && !$gate} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend sinks [list $x $y]
        }
    }
    if {[llength $sinks] > 0} {
        lappend leaves [list $net $loads $sinks $gated]
        dict set leaf_ids [$net getId] 1
    }
    if {!$gated} {
        lappend free_nets [list $net $loads]
    }
}
# Nets of the free-running tree that drive a leaf buffer, with the places of their pins
set feeds {}
foreach entry $free_nets {
    lassign $entry net loads
    set feeds_leaf 0
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y]
        if {[$iterm isInputSignal] && [spare_clock_buffer [[$iterm getInst] getMaster]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $leaf_ids [[$output getNet] getId]]} {
                    set feeds_leaf 1
                }
            }
        }
    }
    if {$feeds_leaf} {
        lappend feeds [list $net $loads $points]
    }
}
if {[llength $leaves] == 0} {
    error "memc spare clocks: clk's tree has no leaf net with a register"
}

# Each spare flop on the nearest leaf net with room
set worst 0
set total 0
set on_gated 0
set on_leaves 0
set own 0
set own_worst 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$buffer_master eq "NULL"} {
    error "memc spare clocks: no cell sg13g2_buf_2"
}
set feed_loads [dict create]
set index 0
foreach entry $feeds {
    dict set feed_loads $index [lindex $entry 1]
    incr index
}
set index_loads [dict create]
set index 0
foreach leaf $leaves {
    dict set index_loads $index [lindex $leaf 1]
    incr index
}
foreach name $::memc_spare_clocks {
    set inst [$::spare_clock_block findInst $name]
    if {$inst eq "NULL"} {
        error "memc spare clocks: no spare flop $name"
    }
    set pin [$inst findITerm CLK]
    lassign [$pin getAvgXY] found px py
    if {!$found} {
        lassign [$inst getLocation] px py
    }
    # The nearest leaf net with room, free-running first, and the nearest of any load count for the message
    set best ""
    foreach wanted {0 1} {
        set best_distance ""
        set nearest_distance ""
        set index 0
        foreach leaf $leaves {
            if {[lindex $leaf 3] == $wanted} {
                foreach sink [lindex $leaf 2] {
                    lassign $sink x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$nearest_distance eq "" || $distance < $nearest_distance} {
                        set nearest_distance $distance
                    }
                    if {[dict get $index_loads $index] < $loads_max && ($best_distance eq "" || $distance < $best_distance)} {
                        set best $index
                        set best_distance $distance
                    }
                }
            }
            incr index
        }
        if {$best ne "" && $best_distance <= $reach} {
            break
        }
        set message [format "nearest %s leaf net's register %s um away, nearest with room %s um" \
            [expr {$wanted ? "gated" : "free-running"}] \
            [expr {$nearest_distance eq "" ? "none" : [format %.1f [ord::dbu_to_microns $nearest_distance]]}] \
            [expr {$best_distance eq "" ? "none" : [format %.1f [ord::dbu_to_microns $best_distance]]}]]
        lappend reasons($name) $message
        set best ""
    }
    if {$best eq ""} {
        # A leaf buffer of its own, on the nearest net with room that drives leaf buffers
        set feed ""
        set feed_distance ""
        set index 0
        foreach entry $feeds {
            if {[dict get $feed_loads $index] < $loads_max} {
                foreach point [lindex $entry 2] {
                    lassign $point x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$feed_distance eq "" || $distance < $feed_distance} {
                        set feed $index
                        set feed_distance $distance
                    }
                }
            }
            incr index
        }
        if {$feed eq ""} {
            error "memc spare clocks: $name finds no leaf net of clk with room within $::env(MEMC_SPARE_CLOCK_REACH) um ([join $reasons($name) {; }]) and no net of the tree that drives leaf buffers has room"
        }
        set buffer_name "memc_clock_spare_leaf_$own"
        set buffer [odb::dbInst_create $::spare_clock_block $buffer_master $buffer_name]
        set leaf_net [odb::dbNet_create $::spare_clock_block "${buffer_name}_net"]
        $leaf_net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [lindex $feeds $feed 0]
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $leaf_net
            }
        }
        lassign [$inst getLocation] ix iy
        $buffer setLocation $ix [expr {$iy + [[$inst getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        $pin connect $leaf_net
        dict incr feed_loads $feed
        incr own
        set own_worst [expr {max($own_worst, $feed_distance)}]
        continue
    }
    if {[lindex $leaves $best 3]} {
        incr on_gated
    }
    $pin connect [lindex $leaves $best 0]
    dict incr index_loads $best
    set worst [expr {max($worst, $best_distance)}]
    incr total $best_distance
    incr on_leaves
}
puts [format "memc spare clocks: %d spare flops on leaf nets of clk (%d leaf nets, %d spare flops on gated ones); nearest register clock pin %.1f um away on average, %.1f at most" \
    $on_leaves [llength $leaves] $on_gated \
    [expr {$on_leaves > 0 ? [ord::dbu_to_microns [expr {$total / $on_leaves}]] : 0.0}] [ord::dbu_to_microns $worst]]
puts [format "memc spare clocks: %d spare flops on leaf buffers of their own, fed from nets that drive leaf buffers at most %.1f um away" \
    $own [ord::dbu_to_microns $own_worst]]
