# After the clock tree in release 1.2, ahead of the tree's sizing: each spare flop, whose clock pin was held apart
# from the tree (flow/ihp/v12/pre_cts.tcl), goes on the leaf net of clk's tree whose nearest register clock pin is
# closest to it, among leaf nets with fewer than MEMC_SPARE_CLOCK_LOADS loads (the kit's fanout limit is 8) within
# MEMC_SPARE_CLOCK_REACH um (Manhattan). A leaf net of clk's free-running tree (reached from the clock port through
# buffers alone) comes first, so that a later change can use the flop for any register of clk; where none is within
# reach (in trial t9 a spare flop among the interpolator's registers, which are behind a clock gate, found none), the
# leaf net of a gated branch (through a clock gate, then buffers) serves, whose gate passes the clock in shift. The
# spare flop then gets the clock arrival of the registers round it. Fails if a spare flop finds neither.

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
    }
}
if {[llength $leaves] == 0} {
    error "memc spare clocks: clk's tree has no leaf net with a register"
}

# Each spare flop on the nearest leaf net with room
set worst 0
set total 0
set on_gated 0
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
        error "memc spare clocks: $name finds no leaf net of clk with room within $::env(MEMC_SPARE_CLOCK_REACH) um: [join $reasons($name) {; }]"
    }
    if {[lindex $leaves $best 3]} {
        incr on_gated
    }
    $pin connect [lindex $leaves $best 0]
    dict incr index_loads $best
    set worst [expr {max($worst, $best_distance)}]
    incr total $best_distance
}
puts [format "memc spare clocks: %d spare flops on leaf nets of clk (%d leaf nets, %d spare flops on gated ones); nearest register clock pin %.1f um away on average, %.1f at most" \
    [llength $::memc_spare_clocks] [llength $leaves] $on_gated \
    [ord::dbu_to_microns [expr {$total / [llength $::memc_spare_clocks]}]] [ord::dbu_to_microns $worst]]
