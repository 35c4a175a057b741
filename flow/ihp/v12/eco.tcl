# Repair rounds of release 1.2, from release 1.0's (flow/ihp/eco.tcl), with two changes found in trial t3
# (runs/t3-eco.rst): the constraints are read after the parasitics and the parasitics again after them, as sign-off
# reads them (the constraints choose the register of mean clock arrival when they are read), and port taps come only
# from nets whose loads are all sequential cells, with a tap whose register ends early made again
# (flow/ihp/v12/port_taps.tcl, with its other change from run r6); and one found in run r6: nets that the extraction
# reads open are routed again.
#
# Repair on a routed database with the parasitics that sign-off reads: the fill comes out, cells go in, the nets
# whose pins changed or moved are routed again, and the fill goes back. The result is the fill stage's database of
# another flow variant. The repair sees the slow, typical and fast corners, each with sign-off's extraction
# (written beforehand by flow/ihp/extract_spef.tcl in a session of its own), and the committed flow constraints.
# The parasitics read stay on a net whose pins change, and a new net has none, so the resizer's own sizing of new
# buffers is blind here (EST-0027); the ECO therefore runs in two rounds, MEMC_ECO_STEPS:
#   nets    port registers whose clock comes late, clock-pin slew and long nets over a limit, buffered by
#           geometry (no resizer repair)
#   timing  the same on the new extraction, then setup and hold repair in the functional mode
#   shift   long nets again, and hold repair in the shift mode (constraints of MEMC_SHIFT_SDC), on a new
#           extraction
# The slack before and after, extracted the same way, is printed for each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_ECO_INPUT)
set ::clock_tree_built 1
set steps $::env(MEMC_ECO_STEPS)
if {$steps ni {nets timing shift}} {
    error "memc eco: MEMC_ECO_STEPS is $steps, not nets, timing or shift"
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. extract.tcl]
source [file join [file dirname [info script]] .. clock_slew.tcl]
source [file join [file dirname [info script]] .. long_nets.tcl]
source [file join [file dirname [info script]] port_taps.tcl]
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_before]
if {$steps eq "shift"} {
    uplevel #0 [list source $::env(MEMC_SHIFT_SDC)]
} else {
    uplevel #0 [list source $::env(MEMC_FLOW_SDC)]
}
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_before]
memc_report_corners before
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Memory clock buffers: a cell may not share its output net's name in the netlist
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match memc_macro_clock_* $name] && ![string match memc_macro_clock_buffer_* $name]} {
        $inst rename [string map {memc_macro_clock_ memc_macro_clock_buffer_} $name]
    }
}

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

# Nets that the extraction before the round reads open (a pin without a resistor path to the others,
# scripts/spef_open_nets.py): the detailed router left one tie net of run r6's routed base so, a path of its wire
# beginning on another's shape without a junction, and sign-off's extraction read it open. Their pins are taken
# off and put back, so that the global router routes them again, and they lose their wires below.
set reroute {}
set open_script [file join [file dirname [info script]] .. .. .. scripts spef_open_nets.py]
set open_spef [file join $::env(RESULTS_DIR) parasitics_before typ.spef]
foreach name [split [exec -ignorestderr python3 $open_script $open_spef] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "memc eco: open net $name of $open_spef is not in the database"
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    dict set reroute $name 1
}
puts "memc eco: [dict size $reroute] nets open in the extraction before the round"
if {$steps in {nets timing}} {
    memc_repair_port_taps clk $::env(MEMC_PORT_SKEW_TARGET)
    memc_repair_clock_slew typ $::env(MEMC_CLOCK_SLEW_TARGET)
    memc_repair_long_nets
}
if {$steps eq "timing"} {
    repair_timing -setup -setup_margin 0.05 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if {$steps eq "shift"} {
    # Nets over a limit that the rounds before left, by geometry; the limits are the same in both modes
    memc_repair_long_nets
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Touched nets lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [memc_net_pins $net]
            && ![dict exists $reroute $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "memc eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Antennas on the new routes, with the margin of the flow's repair after global routing: in run r3 sign-off found
# two nets of the ECO over the ratio that an unmargined repair had passed. Diodes that go in are routed.
proc memc_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set diodes [memc_diode_count]
repair_antennas -iterations 5 -ratio_margin 30
if {[memc_diode_count] > $diodes} {
    puts "memc eco: [expr {[memc_diode_count] - $diodes}] antenna diodes added"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# Last round: the detailed router over the whole database, as the check of the non-default rules runs it
# (flow/ihp/v12/check_ndr.tcl). The incremental route of each round sees only the nets that it routes, and in run
# r6 the check found two Metal2 spacing violations of clock-tree nets on the final database; this pass routes such
# nets again, so that a later change reroutes only what it touches.
if {$steps eq "shift"} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_whole.rpt -verbose 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack on the repaired layout, extracted as sign-off extracts it, after the database is written (extraction drops
# the router's patches)
memc_write_spef [file join $::env(RESULTS_DIR) parasitics_after]
set open_after [exec -ignorestderr python3 $open_script [file join $::env(RESULTS_DIR) parasitics_after typ.spef]]
puts "memc eco: [llength [split [string trim $open_after] "\n"]] nets open in the extraction after the round\
    ([string map {"\n" " "} [string trim $open_after]])"
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_after]
if {$steps eq "shift"} {
    uplevel #0 [list source $::env(MEMC_SHIFT_SDC)]
} else {
    uplevel #0 [list source $::env(MEMC_FLOW_SDC)]
}
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_after]
memc_report_corners after
memc_report_clock_slew typ
