# Long nets over their slew or capacitance limit, as sign-off's parasitics show them on the routed block. The
# resizer sizes against the wires it estimates, and its buffers get no wire at all here (EST-0027), so it left
# weak drivers on nets of 400 um and more: a nand2_1 drove 0.375 pF with a 3.5 ns edge into a window bank's write
# data. Each such net gets buffers placed by the geometry instead:
#   - a memory input on the net, away from the driver, gets a buffer of its own beside the pin, so that the
#     memory sees a short wire at every corner (its limits are 0.595 ns slow and 0.38 ns fast);
#   - a driver that is not a strong buffer gets one beside it that takes over all its loads and drives the wire,
#     or several, eight loads each, where there are more than eight;
#   - a memory output gets a strong buffer beside its pin (its limit is 0.064 pF), where it is over a limit and
#     wherever its wire is long: the extraction after the last round read 64.2 fF on a read-data net of 246 um
#     that the rounds before had read just under the limit (run r3), and nets of about 150 um read 24 to 41 fF;
#   - an output port's buffer gets the next stronger size.
# The buffers are placed at those points; the ECO's detailed placement legalizes them.

set ::memc_long_net_count 0
set ::memc_pin_buffer_master sg13g2_buf_4
set ::memc_wire_buffer_master sg13g2_buf_8
# A memory pin farther than this from its driver gets its own buffer
set ::memc_pin_buffer_reach 40.0
# A wire longer than this (half-perimeter of the net) gets a strong buffer at its driver
set ::memc_wire_buffer_reach 150.0
# A memory output whose net spans more than this gets a strong buffer beside its pin, over a limit or not
set ::memc_output_buffer_reach 150.0
# Port buffers, weakest first
set ::memc_port_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Pins of report_check_types -violators for slew and capacitance, each once
proc memc_limit_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-?[0-9.e]*\s*\(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
        }
    }
    return [dict keys $pins]
}

# A pin by its reported name: a bus bit of a memory matches as written, a flop whose name holds brackets only
# with them escaped
proc memc_find_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [regsub -all {([][])} $name {\\\1}]]
    }
    return $pin
}

# A new buffer at x y (dbu) between net and the given load iterms
proc memc_insert_buffer {net loads master x y} {
    set block [ord::get_db_block]
    incr ::memc_long_net_count
    while {[$block findInst memc_long_net_buffer_$::memc_long_net_count] ne "NULL"} {
        incr ::memc_long_net_count
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
        memc_long_net_buffer_$::memc_long_net_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block memc_long_net_$::memc_long_net_count]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $branch
        }
    }
    return $buffer
}

# Memory outputs on long wires: a strong buffer beside the pin takes the loads, antenna diodes aside; returns the
# names of the nets buffered
proc memc_buffer_memory_outputs {} {
    set block [ord::get_db_block]
    set buffered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set box [$net getTermBBox]
            set span [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
            if {$span <= $::memc_output_buffer_reach} {
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            set pin_box [$iterm getBBox]
            memc_insert_buffer $net $loads $::memc_wire_buffer_master \
                [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            lappend buffered [$net getName]
        }
    }
    puts [format "memc long nets: %d memory outputs on nets over %.0f um buffered at the pin" [llength $buffered] \
        $::memc_output_buffer_reach]
    return $buffered
}

proc memc_repair_long_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [memc_limit_pins] {
        set pin [memc_find_pin $name]
        if {[llength $pin] != 1} {
            puts "memc long nets: pin $name not found"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set nets [$net getName] $net
    }
    # The timer still reads a buffered net's old parasitics, so those nets leave the list
    foreach name [memc_buffer_memory_outputs] {
        dict unset nets $name
    }
    set pin_buffers 0
    set wire_buffers 0
    set output_buffers 0
    set port_buffers 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            puts "memc long nets: $name has no driving cell; left"
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set master [[[$driver getInst] getMaster] getName]
        # An output port's buffer: the next stronger buffer, whose limit holds the wire to the pin
        if {[llength [$net getBTerms]] > 0} {
            set index [lsearch -exact $::memc_port_buffers $master]
            if {$index >= 0 && $index < [llength $::memc_port_buffers] - 1} {
                set stronger [lindex $::memc_port_buffers [expr {$index + 1}]]
                replace_cell [get_cells [memc_sta_name [[$driver getInst] getName]]] $stronger
                puts "memc long nets: port net $name, [[$driver getInst] getName] $master -> $stronger"
                incr port_buffers
            } else {
                puts "memc long nets: port net $name is driven by $master; left"
            }
            continue
        }
        # A memory output: a strong buffer beside the pin takes the loads
        if {[[[$driver getInst] getMaster] isBlock]} {
            set box [$driver getBBox]
            memc_insert_buffer $net $loads $::memc_wire_buffer_master \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr output_buffers
            continue
        }
        # Memory inputs away from the driver: a buffer beside each pin
        foreach iterm $loads {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
            if {$distance > $::memc_pin_buffer_reach} {
                memc_insert_buffer $net [list $iterm] $::memc_pin_buffer_master $pin_x $pin_y
                incr pin_buffers
            }
        }
        # A weak driver of a long wire: strong buffers beside it take its loads, eight at most each (the kit's
        # fanout limit); antenna diodes stay on the driver's net
        set box [$net getTermBBox]
        set span [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {($span > $::memc_wire_buffer_reach && $master ni {sg13g2_buf_8 sg13g2_buf_16}) || [llength $loads] > 8} {
            foreach group [memc_load_groups $loads 8] {
                memc_insert_buffer $net $group $::memc_wire_buffer_master $driver_x $driver_y
                incr wire_buffers
            }
        }
    }
    puts "memc long nets: [dict size $nets] nets over a limit, $pin_buffers buffers at memory pins,\
        $wire_buffers buffers at weak drivers or for fanout, $output_buffers at memory outputs, $port_buffers port\
        buffers made stronger"
}

# Loads in groups of at most size, in the order of their places
proc memc_load_groups {iterms size} {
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

# The timer's name of a database instance: without the escapes of its brackets
proc memc_sta_name {name} {
    return [string map {\\ {}} $name]
}
