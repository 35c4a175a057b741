# Checks of the placed database that stop the flow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_CHECK_ODB)

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Constraints, read afresh: a pattern that matches nothing stops the read
if {[catch {source $::env(MEMC_FLOW_SDC)} message]} {
    fail "constraints: $message"
}

# Clocks, delays, loops and endpoints. Until the chains are stitched, the scan flops' scan inputs are open;
# rst_n is asynchronous and bounded by set_max_delay instead of an input delay. OpenSTA's clock network search
# passes the panel clock mux whatever the case analysis on its select, so the registers behind it list both
# clocks there, while their timing paths follow the select.
set asynchronous_inputs {rst_n}

# Clock pins fed by the clock muxes, through buffers and inverters
proc mux_sinks {} {
    set sinks {}
    set muxes [get_pins -quiet *clkmux*/X]
    if {[llength $muxes] == 0} {
        fail "check_setup: no clock mux output matches *clkmux*/X"
    }
    foreach pin $muxes {
        set pending [list [[sta::sta_to_db_pin $pin] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                } else {
                    dict set sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
                }
            }
        }
    }
    return $sinks
}
proc setup_report {args} {
    sta::redirect_string_begin
    check_setup -verbose {*}$args
    set lines {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[string match "  *" $line]} {
            lappend lines [string trim $line]
        }
    }
    return $lines
}
proc unstitched {name} {
    if {![regexp {/(SCD|SCE)$} $name]} {
        return 0
    }
    set pin [sta::find_pin $name]
    return [expr {$pin ne "NULL" && [$pin net] eq "NULL"}]
}
set open_scan 0
set behind_mux [mux_sinks]
set panel_registers 0
foreach {label options} {
    "registers without a clock" -no_clock
    "registers with several clocks" -multiple_clock
    "combinational loops" -loops
    "generated clocks" -generated_clocks
    "outputs without a delay" -no_output_delay
    "inputs without a delay" -no_input_delay
    "unconstrained endpoints" -unconstrained_endpoints
} {
    set found {}
    foreach name [setup_report {*}$options] {
        if {$options eq "-no_input_delay" && $name in $asynchronous_inputs} {
            continue
        }
        if {$options eq "-multiple_clock" && [dict exists $behind_mux $name]} {
            incr panel_registers
            continue
        }
        if {$options eq "-unconstrained_endpoints" && [unstitched $name]} {
            incr open_scan
            continue
        }
        lappend found $name
    }
    if {[llength $found] > 0} {
        fail "check_setup: [llength $found] $label: [lrange $found 0 9]"
    } else {
        puts "PASS check_setup: no $label"
    }
}
puts "open scan inputs awaiting stitching: $open_scan"
puts "clock pins behind the clock mux: $panel_registers"

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "macros: none in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }
}
puts "checked [llength $macros] macros"

# Cells: legal rows and sites, no overlap
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    puts "PASS check_placement"
}

# Supplies: every supply pin on its net, and each net's grid in one piece from its block pins. The flow connects
# the cells that repair adds only at its end, so the rules stored with the grid are applied here first.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    } else {
        puts "PASS check_power_grid $net"
    }
}

if {$failures > 0} {
    puts "flow check: $failures failures"
    exit 1
}
puts "flow check: all passed"
