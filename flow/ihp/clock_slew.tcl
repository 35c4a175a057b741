# Clock-pin slew at one corner. Sign-off holds every clock pin to 150 ps at the typical corner; the tree builder
# only keeps to the cells' Liberty limits, which allow far more. Where clock pins are over the target, their
# driver gets the next stronger buffer of its family; where it is the strongest already, or no such buffer (a
# flop hung on a long upper net of the tree), a buffer beside those pins takes them over. What is left after four
# rounds is printed.

set ::memc_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::memc_clock_slew_master sg13g2_buf_8
set ::memc_clock_slew_count 0

# Worst slew at a pin at one corner, in ns
proc memc_pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text -> rise fall]} {
        error "memc clock slew: no slew read at [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}

# Clock pins of registers and memories with their slew over target at the corner: a list of {pin slew}
proc memc_clock_pins_over {corner target} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [memc_pin_slew $pin $corner]
        if {$slew > $target} {
            lappend over [list $pin $slew]
        }
    }
    return $over
}

proc memc_report_clock_slew {corner} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [memc_pin_slew $pin $corner]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "memc clock slew: %d clock pins, worst %.3f ns at %s (corner %s)" $count $worst $worst_pin $corner]
}

proc memc_repair_clock_slew {corner target} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 4} {incr round} {
        set over [memc_clock_pins_over $corner $target]
        puts "memc clock slew: round $round, [llength $over] clock pins over $target ns at corner $corner"
        if {[llength $over] == 0} {
            return
        }
        set drivers {}
        set sinks {}
        foreach entry $over {
            lassign $entry pin slew
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                puts "memc clock slew: [get_full_name $pin] ($slew ns) has no single driver"
                continue
            }
            set name [get_full_name [get_cells -of_objects $driver]]
            dict set drivers $name $slew
            dict lappend sinks $name $pin
        }
        set changed 0
        dict for {name slew} $drivers {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $::memc_clock_buffers $master]
            if {$index >= 0 && $index < [llength $::memc_clock_buffers] - 1} {
                set stronger [lindex $::memc_clock_buffers [expr {$index + 1}]]
                replace_cell [get_cells $name] $stronger
                puts "memc clock slew: $name $master -> $stronger (pin at $slew ns)"
                incr changed
                continue
            }
            # A buffer beside the pins, at their centre, for at most eight of them; the ECO legalizes it
            set pins [lrange [dict get $sinks $name] 0 7]
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $pins {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]]
            set y [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]
            incr ::memc_clock_slew_count
            while {[$block findInst memc_clock_slew_buffer_$::memc_clock_slew_count] ne "NULL"} {
                incr ::memc_clock_slew_count
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memc_clock_slew_master] \
                memc_clock_slew_buffer_$::memc_clock_slew_count]
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block memc_clock_slew_net_$::memc_clock_slew_count]
            $leaf setSigType CLOCK
            set feed [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $leaf
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $feed
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $leaf
                }
            }
            puts "memc clock slew: memc_clock_slew_buffer_$::memc_clock_slew_count takes [llength $pins] pins from $name ($master, pin at $slew ns)"
            incr changed
        }
        if {$changed == 0} {
            return
        }
    }
}
