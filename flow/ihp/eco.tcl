# Timing repair on a routed database with its extracted parasitics: the fill comes out, repair buffers and sizes
# go in, the nets whose pins changed or moved are routed again, and the fill goes back. The result is the fill
# stage's database of another flow variant, from which the flow writes the final views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_ECO_SOURCE)/6_final.odb
read_sdc $::env(MEMC_ECO_SOURCE)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MEMC_ECO_SOURCE)/6_final.spef
}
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

report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
    if {[dict exists $before $name] && [dict get $before $name] eq [memc_net_pins $net]} {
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

# Antennas on the new routes
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
