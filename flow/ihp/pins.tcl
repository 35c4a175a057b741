# Pins by edge, placed by stretches that follow the memory columns

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Width of the memory columns, from the window bank's macro
set column 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^b0[./]u_macro$} [$inst getName]]} {
        set column [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    }
}
if {$column == 0} {
    error "memc pins: no macro b0.u_macro to measure the memory columns by"
}
set west_inner [expr {$core_lx + $column}]
set east_inner [expr {$core_ux - $column}]

# Ports by name pattern onto a stretch of one edge; a pattern that matches nothing stops the flow
proc memc_pins_on {edge from to patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "memc pins: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_name $port]
        }
    }
    set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}

memc_pins_on top [expr {$core_lx + $halo_x}] [expr {$west_inner - $halo_x}] {vin_*}
memc_pins_on top [expr {$west_inner + $halo_x}] [expr {$east_inner - $halo_x}] {s_tile_*}
memc_pins_on top [expr {$east_inner + $halo_x}] [expr {$core_ux - $halo_x}] {vout_*}
memc_pins_on right $core_ly [expr {$core_ly + $::env(MEMC_PORT_CHANNEL) - $halo_y}] {pix_*}
memc_pins_on bottom [expr {$west_inner + $halo_x}] [expr {$east_inner - $halo_x}] {clk pclk rst_n scan_*}
