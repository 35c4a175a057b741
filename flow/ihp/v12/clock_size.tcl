# Clock tree buffers sized for their loads, right after the tree is built. The tree builder gives each buffer one
# size from its list; here every buffer of the tree (the dummy loads clkload* aside) takes the smallest size of
# sg13g2_buf_2 to sg13g2_buf_16, never a larger one than it has, whose loads' clock pins see at most
# MEMC_CLOCK_SIZE_SLEW ns of slew at the slow corner, with the parasitics estimated from placement. The buffers are
# sized from the leaves up, so that each sees the input load of the sized buffers below it. Release 1.0's tree had
# sg13g2_buf_16 everywhere; the clock network took 30.6 mW of 102.1 (runs/m1-measure.rst). Then the clock arrival
# is brought back to the tree builder's by buffers at the clock ports (below).

source [file join [file dirname [info script]] .. clock_slew.tcl]
set ::memc_size_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::memc_size_target $::env(MEMC_CLOCK_SIZE_SLEW)
global memc_size_masters memc_size_target

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers of the clock trees with their depth from the clock port, through clock gates and the clock multiplexer
proc memc_size_tree {} {
    set block [ord::get_db_block]
    set found {}
    set pending {}
    foreach port {clk pclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "memc clock sizing: no clock port $port"
        }
        lappend pending [list [$bterm getNet] 0]
    }
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pass 0
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[lsearch -exact $::memc_size_masters $master] >= 0} {
                if {![string match clkload* [$inst getName]]} {
                    lappend found [list $inst [expr {$depth + 1}]]
                }
                set pass 1
            } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] || \
                    [string match sg13g2_mux2* $master] || [string match sg13g2_inv* $master]} {
                set pass 1
            }
            # Registers end the tree; a clock gate is a latch and passes it
            if {!$pass} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The timer's pin of an iterm: a name with brackets matches with them escaped, as the database holds it
proc memc_size_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\\ {}} $name]]
    }
    if {[llength $pin] != 1} {
        error "memc clock sizing: no single timer pin for $name"
    }
    return $pin
}

# Worst slew at the input pins that a buffer drives, at the slow corner
proc memc_size_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set worst [expr {max($worst, [memc_pin_slew [memc_size_sta_pin $load] slow])}]
        }
    }
    return $worst
}

# Mean clock arrival of a clock's edge-triggered registers, the latest over the corners loaded (the slow corner's)
proc memc_size_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "memc clock sizing: no register clock pin of $clock with an arrival"
    }
    return [expr {$sum / $count}]
}
set memc_size_before [dict create]
foreach clock {clk pclk} {
    dict set memc_size_before $clock [memc_size_mean $clock]
}

set buffers [lsort -integer -decreasing -index 1 [memc_size_tree]]
if {[llength $buffers] == 0} {
    error "memc clock sizing: no buffer in the clock trees"
}
set before [dict create]
set after [dict create]
set changed 0
foreach entry $buffers {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr before $master
    set limit [lsearch -exact $::memc_size_masters $master]
    set chosen $master
    for {set i 0} {$i < $limit} {incr i} {
        set candidate [lindex $::memc_size_masters $i]
        replace_cell [get_cells [string map {\\ {}} $name]] $candidate
        if {[memc_size_load_slew $inst] <= $::memc_size_target} {
            set chosen $candidate
            break
        }
    }
    if {$chosen ne [[$inst getMaster] getName]} {
        replace_cell [get_cells [string map {\\ {}} $name]] $chosen
    }
    if {$chosen ne $master} {
        incr changed
    }
    dict incr after $chosen
}
puts "memc clock sizing: [llength $buffers] tree buffers, $changed resized for $::memc_size_target ns at the slow corner"
puts "memc clock sizing: before [lsort -stride 2 -index 0 $before]; after [lsort -stride 2 -index 0 $after]"
memc_report_clock_slew slow

# The smaller buffers load the nets above them less, so the clock comes earlier; the chip's tree is balanced to the
# block's clock arrival, so buffers between each clock port and its tree bring the mean arrival of its registers
# back to what it was with the tree builder's buffers, within MEMC_CLOCK_ARRIVAL_TOLERANCE ns
proc memc_size_root_buffer {clock index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set master [[ord::get_db] findMaster $::env(MEMC_CLOCK_ROOT_BUFFER)]
    set name memc_clock_root_${clock}_$index
    set inst [odb::dbInst_create $block $master $name]
    set tree_net [odb::dbNet_create $block ${name}_net]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $port_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $tree_net
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach clock {clk pclk} {
    set target [dict get $memc_size_before $clock]
    set mean [memc_size_mean $clock]
    set added 0
    while {$mean < $target - $::env(MEMC_CLOCK_ARRIVAL_TOLERANCE) && $added < 16} {
        memc_size_root_buffer $clock $added
        incr added
        estimate_parasitics -placement
        set mean [memc_size_mean $clock]
    }
    puts [format "memc clock sizing: %s mean arrival %.3f ns at the slow corner with the tree builder's buffers, %.3f ns sized, with %d root buffers" \
        $clock $target $mean $added]
    if {$mean < $target - $::env(MEMC_CLOCK_ARRIVAL_TOLERANCE)} {
        error "memc clock sizing: $clock arrives [format %.3f [expr {$target - $mean}]] ns early after 16 root buffers"
    }
}
