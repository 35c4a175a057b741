# Shift-mode repair on a routed database. In shift the panel domain takes clk through the clock mux, behind the
# tree builder's delay buffers, and so runs well behind the core flops: the mux's clk input moves to the point of
# the clk tree that brings the panel flops to the core flops' mean arrival, and hold in shift is repaired. The
# result is the fill stage's database of another flow variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MEMC_ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(MEMC_SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
report_worst_slack -min

proc memc_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        return ""
    }
    return $arrival
}

proc memc_mean {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [memc_arrival $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "memc shift repair: no timed clock pin among [llength $pins]"
    }
    return [expr {$total / $count}]
}

# Buffered nets below a net, and the flops' clock pins they reach
proc memc_tree {root} {
    set nets [list $root]
    set sinks {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_buf_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return [list $nets $sinks]
}

# Clock mux: the cell whose select is scan_mode and whose output clocks the panel domain
set mux [$block findInst u_clkmux.u_cell]
if {$mux eq "NULL"} {
    error "memc shift repair: no clock mux u_clkmux.u_cell"
}
set mux_input [$mux findITerm A1]
set old_net [$mux_input getNet]
lassign [memc_tree [[$mux findITerm X] getNet]] panel_nets panel_sinks
lassign [memc_tree [$block findNet clk]] core_nets core_sinks
set input_arrival [memc_arrival "u_clkmux.u_cell/A1"]
set panel_mean [memc_mean $panel_sinks]
set core_mean [memc_mean $core_sinks]
set target [expr {$input_arrival - ($panel_mean - $core_mean)}]
puts [format "memc shift repair: panel flops at %.3f ns, core flops at %.3f ns; mux input at %.3f ns, wanted at %.3f ns" \
    $panel_mean $core_mean $input_arrival $target]

# Tree net nearest that arrival, with room for one more load, weighed by its distance
set wire_delay [expr {0.0003 / [ord::microns_to_dbu 1.0]}]
set mux_box [$mux getBBox]
set best ""
foreach net $core_nets {
    if {[string match memc_macro_clock_* [$net getName]] || $net eq $old_net} {
        continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
            set driver $candidate
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] > 8} {
        continue
    }
    set arrival [memc_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} {
        continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$mux_box xMin]) + abs([$box yMin] - [$mux_box yMin])}]
    set score [expr {abs($arrival + $distance * $wire_delay - $target)}]
    if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
        set best_arrival $arrival
    }
}
if {$best eq ""} {
    error "memc shift repair: no net of the clk tree can feed the clock mux"
}
puts [format "memc shift repair: clock mux from %s (%.3f ns)" [$best getName] $best_arrival]

# Pins and places of each signal net, to find what the repair touched
proc memc_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [memc_net_pins $net]
    }
}

remove_fillers
global_route -start_incremental

# Move the mux input; delay buffers left without a load go
$mux_input disconnect
$mux_input connect $best
set net $old_net
while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {[$driver getIoType] ne "OUTPUT" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        break
    }
    set upstream [[$inst findITerm A] getNet]
    puts "memc shift repair: [$inst getName] drives nothing now and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
}
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max

# Touched nets lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [memc_net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "memc shift repair: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Antennas on the new routes
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(MEMC_ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
