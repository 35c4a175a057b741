# Port registers whose clock arrives late. Sign-off holds every register on a port path to 0.5 ns of the mean
# clock arrival of its clock (port skew). The vector input registers that sit in the strip between the north edge
# and b0, next to their pins, hang on a long leaf net of the tree and came 0.65 ns after the mean at the slow
# corner (run r3). Each leaf net that feeds such registers loses them to a new buffer beside them, fed from the
# net of the same tree whose arrival, with the wire to the buffer and the buffer's own delay, comes nearest the
# mean. Arrivals are read at the slow corner, where the skew is largest.

set ::memc_tap_master sg13g2_buf_8
# Delay of that buffer into up to eight flops, and of a clock wire, at the slow corner
set ::memc_tap_buffer_delay 0.15
set ::memc_tap_wire_delay_per_um 0.0003
set ::memc_tap_count 0

# The timer's pin of an iterm: a name with brackets matches with them escaped, as the database holds it
proc memc_tap_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\\ {}} $name]]
    }
    if {[llength $pin] != 1} {
        error "memc port taps: no single timer pin for $name"
    }
    return $pin
}

proc memc_tap_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        return ""
    }
    return $arrival
}

# Buffered nets of the tree below a net, without passing clock gates
proc memc_tap_tree {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Registers reached from a net through combinational cells, forwards (loads) or backwards (drivers), at most
# depth cells deep
proc memc_tap_reach {net forward depth} {
    set found {}
    set seen {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] current level
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL"} {
                    dict set found [$inst getName] $clock
                }
                continue
            }
            if {$level >= $depth} {
                continue
            }
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend pending [list [$other getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return [dict values $found]
}

# Clock pins of the registers on port paths of one clock; clocks, reset, scan_mode and scan_en are left out. The
# scan_in and scan_out registers count: sign-off measured a chain head 0.552 ns after the mean (run r3, s4).
proc memc_port_registers {clock} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(clk|pclk|rst_n|scan_en|scan_mode)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [memc_tap_reach [$bterm getNet] $forward 8] {
            dict set pins [$iterm getId] $iterm
        }
    }
    set found {}
    dict for {id iterm} $pins {
        set pin [memc_tap_sta_pin $iterm]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] > 0 && [lsearch -exact [get_full_name $clocks] $clock] >= 0} {
            lappend found $pin
        }
    }
    return $found
}

proc memc_repair_port_taps {clock limit} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival $clock slow]
    set root [[$block findBTerm $clock] getNet]
    set tree [memc_tap_tree $root]
    # Late registers by the leaf net that feeds them
    set late {}
    set count 0
    foreach pin [memc_port_registers $clock] {
        incr count
        set arrival [memc_tap_arrival $pin]
        if {$arrival eq "" || $arrival - $mean <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend late [[$iterm getNet] getName] $iterm
    }
    puts [format "memc port taps: %d port registers of %s, mean arrival %.3f ns at slow, %d leaf nets with registers\
        over %.2f ns late" $count $clock $mean [dict size $late] $limit]
    dict for {leaf iterms} $late {
        foreach group [memc_tap_groups $iterms 8] {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {round($sum_x / [llength $group])}]
            set y [expr {round($sum_y / [llength $group])}]
            # Tap: a tree net with room for one more load, nearest the mean with its wire and the buffer
            set best ""
            set best_score ""
            foreach net $tree {
                if {[$net getName] eq $leaf || [llength [$net getITerms]] > 8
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
                puts "memc port taps: no tap for [llength $group] registers on $leaf"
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
            puts [format "memc port taps: memc_port_tap_buffer_%d takes %d registers from %s, fed from %s (about %.3f ns)" \
                $::memc_tap_count [llength $group] $leaf [$best getName] $best_expected]
        }
    }
}

# Iterms in groups of at most size, in the order of their places
proc memc_tap_groups {iterms size} {
    set sorted [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
    }}} $iterms]
    set groups {}
    for {set i 0} {$i < [llength $sorted]} {incr i $size} {
        lappend groups [lrange $sorted $i [expr {$i + $size - 1}]]
    }
    return $groups
}
