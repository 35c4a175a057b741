# Port taps of release 1.2: those of release 1.0 (flow/ihp/port_taps.tcl), fed only from nets of the tree whose loads
# are all sequential cells (the leaf nets, and the nets of the free-running tree that feed clock gates), with two
# changes from run r6 of release 1.2's sized tree (runs/r6-route.rst).
#
# - A tap is made only when its expected arrival lies nearer the mean than the group's latest register by at least
#   0.05 ns; otherwise the group stays and the round says so.
# - A register on a tap net whose clock arrives more than the limit early or late is tapped again in the next round,
#   and a tap buffer left without loads goes. The taps' delay model (the source net's arrival, the wire and one
#   buffer) misread a tap fed from a net that feeds clock gates by 0.19 ns, and its register came 0.518 ns early at
#   sign-off (port skew over 0.5 ns; trial t3 saw 0.55 ns from an upper net on release 1.0). Each round reads the
#   arrivals on the extraction of the round before, so a tap that ends early is moved in the next.
#
# Other feeds failed in run r6. Leaf nets of flip-flops alone: a tap adds a buffer after the leaf's own, and the leaf
# nets with room near the late registers gave expected arrivals 0.27 to 0.64 ns after the mean. Any net but those
# that feed clock gates: the taps then hang on the upper nets of the registers' balanced tree, whose loads they
# delay, and the mean rose from 2.254 to 2.345 ns with 158 port registers over 0.3 ns late after the first round,
# against 125 before it.
source [file join [file dirname [info script]] .. port_taps.tcl]
rename memc_tap_tree memc_tap_tree_all

# Nets of the tree below a net whose loads are all sequential cells; antenna diodes are no loads
proc memc_tap_tree {root} {
    set feeds {}
    foreach net [memc_tap_tree_all $root] {
        set loads 0
        set sequential 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_antenna* [$master getName]]} {
                continue
            }
            incr loads
            if {[$master isBlock] || ![$master isSequential]} {
                set sequential 0
            }
        }
        if {$sequential && $loads > 0} {
            lappend feeds $net
        }
    }
    if {[llength $feeds] == 0} {
        error "memc port taps: no net below [$root getName] whose loads are all sequential"
    }
    return $feeds
}

# Improvement that a tap must bring over the group's latest register, ns
set ::memc_tap_min_gain 0.05

proc memc_repair_port_taps {clock limit} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival $clock slow]
    set root [[$block findBTerm $clock] getNet]
    set tree [memc_tap_tree $root]
    # Registers to tap, by the net that feeds them: late ones on any net, early ones on a tap net
    set moved {}
    set late_count 0
    set early_count 0
    set count 0
    foreach pin [memc_port_registers $clock] {
        incr count
        set arrival [memc_tap_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getNet] getName]
        if {$arrival - $mean > $limit} {
            incr late_count
        } elseif {$mean - $arrival > $limit && [string match memc_port_tap_net_* $name]} {
            incr early_count
        } else {
            continue
        }
        dict lappend moved $name [list $iterm $arrival]
    }
    puts [format "memc port taps: %d port registers of %s, mean arrival %.3f ns at slow; %d registers over %.2f ns\
        late, %d on tap nets over %.2f ns early, on %d nets" $count $clock $mean $late_count $limit $early_count \
        $limit [dict size $moved]]
    dict for {source entries} $moved {
        set arrivals {}
        foreach entry $entries {
            dict set arrivals [lindex $entry 0] [lindex $entry 1]
        }
        foreach group [memc_tap_groups [dict keys $arrivals] 8] {
            set sum_x 0.0
            set sum_y 0.0
            set worst 0.0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set worst [expr {max($worst, abs([dict get $arrivals $iterm] - $mean))}]
            }
            set x [expr {round($sum_x / [llength $group])}]
            set y [expr {round($sum_y / [llength $group])}]
            # Tap: a tree net with room for one more load, nearest the mean with its wire and the buffer
            set best ""
            set best_score ""
            foreach net $tree {
                if {[$net getName] eq $source || [llength [$net getITerms]] > 8
                        || [string match memc_macro_clock_* [$net getName]]} {
                    continue
                }
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate getIoType] eq "OUTPUT"} {
                        set driver $candidate
                    }
                }
                if {$driver eq ""} {
                    continue
                }
                set arrival [memc_tap_arrival [memc_tap_sta_pin $driver]]
                if {$arrival eq ""} {
                    continue
                }
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
                set expected [expr {$arrival + $distance * $::memc_tap_wire_delay_per_um + $::memc_tap_buffer_delay}]
                set score [expr {abs($expected - $mean)}]
                if {$best eq "" || $score < $best_score} {
                    set best $net
                    set best_score $score
                    set best_expected $expected
                }
            }
            if {$best eq ""} {
                puts "memc port taps: no tap for [llength $group] registers on $source"
                continue
            }
            if {$best_score > $worst - $::memc_tap_min_gain} {
                puts [format "memc port taps: %d registers on %s stay (%.3f ns from the mean; the best tap, from %s,\
                    about %.3f ns)" [llength $group] $source $worst [$best getName] $best_expected]
                continue
            }
            incr ::memc_tap_count
            while {[$block findInst memc_port_tap_buffer_$::memc_tap_count] ne "NULL"} {
                incr ::memc_tap_count
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memc_tap_master] \
                memc_port_tap_buffer_$::memc_tap_count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block memc_port_tap_net_$::memc_tap_count]
            $net setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $best
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            puts [format "memc port taps: memc_port_tap_buffer_%d takes %d registers from %s (%.3f ns from the mean),\
                fed from %s (about %.3f ns)" $::memc_tap_count [llength $group] $source $worst [$best getName] \
                $best_expected]
        }
    }
    # A tap buffer whose registers all went to other taps goes, with its net
    foreach inst [$block getInsts] {
        if {![string match memc_port_tap_buffer_* [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            puts "memc port taps: [$inst getName] drives nothing now and goes"
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}
