# After the clock tree in release 1.2, ahead of the tree's sizing: each spare flop, whose clock pin was held apart
# from the tree (flow/ihp/v12/pre_cts.tcl), goes on the leaf net of clk's own tree (reached from the clock port
# through buffers alone, so not behind a clock gate or the shift multiplexer) whose nearest register clock pin is
# closest to it, among leaf nets with fewer than MEMC_SPARE_CLOCK_LOADS loads (the kit's fanout limit is 8). The spare
# flop then gets the clock arrival of the registers round it. Fails if a spare flop finds no such net within
# MEMC_SPARE_CLOCK_REACH um (Manhattan).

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

# Nets of clk's own tree: from the port's net through buffers only
set port [$::spare_clock_block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "memc spare clocks: no net on the clock port clk"
}
set pending [list [$port getNet]]
set seen [dict create]
set leaves {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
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
        if {[spare_clock_buffer $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend sinks [list $x $y]
        }
    }
    if {[llength $sinks] > 0} {
        lappend leaves [list $net $loads $sinks]
    }
}
if {[llength $leaves] == 0} {
    error "memc spare clocks: clk's tree has no leaf net with a register"
}

# Each spare flop on the nearest leaf net with room
set worst 0
set total 0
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
    set best ""
    set best_distance ""
    set index 0
    foreach leaf $leaves {
        if {[dict get $index_loads $index] < $loads_max} {
            foreach sink [lindex $leaf 2] {
                lassign $sink x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
        incr index
    }
    if {$best eq "" || $best_distance > $reach} {
        error "memc spare clocks: $name finds no leaf net of clk with room within $::env(MEMC_SPARE_CLOCK_REACH) um"
    }
    $pin connect [lindex $leaves $best 0]
    dict incr index_loads $best
    set worst [expr {max($worst, $best_distance)}]
    incr total $best_distance
}
puts [format "memc spare clocks: %d spare flops on %d leaf nets of clk; nearest register clock pin %.1f um away on average, %.1f at most" \
    [llength $::memc_spare_clocks] [llength $leaves] \
    [ord::dbu_to_microns [expr {$total / [llength $::memc_spare_clocks]}]] [ord::dbu_to_microns $worst]]
