# Clock-pin slew at one corner. Sign-off holds every clock pin to 150 ps at the typical corner; the tree builder
# only keeps to the cells' Liberty limits, which allow far more. A leaf whose clock pins are over the target gets
# the next stronger buffer of the same family as its driver, until the pins are under the target or the driver is
# the strongest; what is left is printed.

set ::memc_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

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
        foreach entry $over {
            lassign $entry pin slew
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                puts "memc clock slew: [get_full_name $pin] ($slew ns) has no single driver"
                continue
            }
            dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
        }
        set changed 0
        dict for {name slew} $drivers {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $::memc_clock_buffers $master]
            if {$index < 0 || $index == [llength $::memc_clock_buffers] - 1} {
                puts "memc clock slew: driver $name ($master) of a pin at $slew ns is not a buffer that can grow"
                continue
            }
            set stronger [lindex $::memc_clock_buffers [expr {$index + 1}]]
            replace_cell [get_cells $name] $stronger
            puts "memc clock slew: $name $master -> $stronger (pin at $slew ns)"
            incr changed
        }
        if {$changed == 0} {
            return
        }
    }
}
