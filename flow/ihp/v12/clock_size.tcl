# Clock tree buffers sized for their loads, right after the tree is built. The tree builder gives every buffer one
# size (sg13g2_buf_16 in release 1.0's tree); here, level by level from the leaves up, every buffer of the tree (not
# the clock ports' buffers below) takes the smallest size of sg13g2_buf_2 to sg13g2_buf_16, never a larger one than it
# has, whose loads' clock pins see at most MEMC_CLOCK_SIZE_SLEW ns of slew at the slow corner, with the parasitics
# estimated from placement; buffers above the leaves take MEMC_CLOCK_SIZE_UPPER_MIN at least. The clock network took
# 30.6 mW of 102.1 in release 1.1, 29.7 of them in sg13g2_buf_16 (runs/m1-measure.rst). Then buffers at the clock
# ports bring the mean clock arrival up to MEMC_CLOCK_ARRIVAL_SLOW where it is earlier (below).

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

# Buffers by level, the deepest first. A leaf (a buffer that drives register or memory clock pins) may take any size;
# a buffer above the leaves takes MEMC_CLOCK_SIZE_UPPER_MIN at least, since those drive the tree's long wires and set
# most of its insertion delay. All buffers of a level take their smallest allowed size at once; the parasitics are
# estimated again (a changed cell leaves its nets without parasitics until then, which reads them too fast), and a
# buffer whose loads see more than the target slew takes the next size up, until none does or it is back at the size
# that it had.
proc memc_size_is_leaf {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && ([$master isBlock] || ([$master isSequential] && \
                    ![string match sg13g2_slgcp* [$master getName]] && ![string match sg13g2_lgcp* [$master getName]]))} {
                return 1
            }
        }
    }
    return 0
}
set buffers [memc_size_tree]
if {[llength $buffers] == 0} {
    error "memc clock sizing: no buffer in the clock trees"
}
set upper_min [lsearch -exact $::memc_size_masters $::env(MEMC_CLOCK_SIZE_UPPER_MIN)]
if {$upper_min < 0} {
    error "memc clock sizing: MEMC_CLOCK_SIZE_UPPER_MIN $::env(MEMC_CLOCK_SIZE_UPPER_MIN) is not one of $::memc_size_masters"
}
set by_level [dict create]
set original [dict create]
foreach entry $buffers {
    lassign $entry inst level
    dict lappend by_level $level $inst
    dict set original [$inst getName] [lsearch -exact $::memc_size_masters [[$inst getMaster] getName]]
}
set before [dict create]
foreach entry $buffers {
    dict incr before [[[lindex $entry 0] getMaster] getName]
}
proc memc_size_set {inst index} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex $::memc_size_masters $index]
}
set estimates 0
foreach level [lsort -integer -decreasing [dict keys $by_level]] {
    set insts [dict get $by_level $level]
    set size [dict create]
    foreach inst $insts {
        set limit [dict get $original [$inst getName]]
        set smallest [expr {[memc_size_is_leaf $inst] ? 0 : min($upper_min, $limit)}]
        dict set size [$inst getName] $smallest
        if {$smallest != $limit} {
            memc_size_set $inst $smallest
        }
    }
    estimate_parasitics -placement
    incr estimates
    for {set round 0} {$round < 4} {incr round} {
        set raised 0
        foreach inst $insts {
            set index [dict get $size [$inst getName]]
            if {$index >= [dict get $original [$inst getName]]} {
                continue
            }
            if {[memc_size_load_slew $inst] > $::memc_size_target} {
                dict set size [$inst getName] [expr {$index + 1}]
                memc_size_set $inst [expr {$index + 1}]
                incr raised
            }
        }
        if {$raised == 0} {
            break
        }
        estimate_parasitics -placement
        incr estimates
    }
}
set after [dict create]
set changed 0
foreach entry $buffers {
    set inst [lindex $entry 0]
    dict incr after [[$inst getMaster] getName]
    if {[lsearch -exact $::memc_size_masters [[$inst getMaster] getName]] != [dict get $original [$inst getName]]} {
        incr changed
    }
}
puts "memc clock sizing: [llength $buffers] tree buffers in [dict size $by_level] levels, $changed resized for $::memc_size_target ns at the slow corner ($estimates estimates)"
puts "memc clock sizing: before [lsort -stride 2 -index 0 $before]; after [lsort -stride 2 -index 0 $after]"
memc_report_clock_slew slow

# The chip's tree is balanced to the block's clock arrival, so buffers between each clock port and its tree bring
# the mean arrival of its registers up to MEMC_CLOCK_ARRIVAL_SLOW (clock and ns at the slow corner, as estimated
# here from placement), within MEMC_CLOCK_ARRIVAL_TOLERANCE ns. A tree that comes later than that is reported; no
# step here makes it earlier.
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
    # Beside the loads that it takes over (the tree's first buffers, or the buffer added before it), so that the
    # wire from the pin stays on the port's own drive
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
            incr loads
        }
    }
    if {$loads == 0} {
        error "memc clock sizing: the clock port $clock drives no cell"
    }
    $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    $inst setPlacementStatus PLACED
}
# Takes a root buffer out again: its loads go back to the port's net
proc memc_size_undo_root_buffer {clock index} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set inst [$block findInst memc_clock_root_${clock}_$index]
    set tree_net [$block findNet memc_clock_root_${clock}_${index}_net]
    foreach iterm [$tree_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tree_net
}
set arrival_targets $::env(MEMC_CLOCK_ARRIVAL_SLOW)
foreach clock {clk pclk} {
    if {![dict exists $arrival_targets $clock]} {
        error "memc clock sizing: MEMC_CLOCK_ARRIVAL_SLOW gives no arrival for $clock"
    }
    set target [dict get $arrival_targets $clock]
    set mean [memc_size_mean $clock]
    puts [format "memc clock sizing: %s mean arrival %.3f ns at the slow corner after sizing" $clock $mean]
    set added 0
    while {$mean < $target - $::env(MEMC_CLOCK_ARRIVAL_TOLERANCE) && $added < 16} {
        memc_size_root_buffer $clock $added
        estimate_parasitics -placement
        set later [memc_size_mean $clock]
        # A buffer that leaves the clock further from the target, late, than it was early goes again
        if {$later - $target > $target - $mean} {
            memc_size_undo_root_buffer $clock $added
            estimate_parasitics -placement
            puts [format "memc clock sizing: %s root buffer %d would bring the mean arrival to %.3f ns; left out" \
                $clock $added $later]
            break
        }
        set mean $later
        incr added
    }
    puts [format "memc clock sizing: %s mean arrival %.3f ns at the slow corner with the tree builder's buffers, %.3f ns sized, with %d root buffers (target %.3f ns)" \
        $clock [dict get $memc_size_before $clock] $mean $added $target]
    if {$mean > $target + $::env(MEMC_CLOCK_ARRIVAL_TOLERANCE)} {
        puts [format "memc clock sizing: %s mean arrival %.3f ns later than the target" $clock [expr {$mean - $target}]]
    }
    if {$added >= 16 && $mean < $target - $::env(MEMC_CLOCK_ARRIVAL_TOLERANCE)} {
        error "memc clock sizing: $clock arrives [format %.3f [expr {$target - $mean}]] ns early after 16 root buffers"
    }
}
