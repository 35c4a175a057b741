# Memory macros of the first floorplan, flush with the west and east core edges

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set window_channel $::env(MEMC_WINDOW_CHANNEL)
set port_channel $::env(MEMC_PORT_CHANNEL)
set mouth_depth $::env(MEMC_MOUTH_DEPTH)

# Macro inside a memory wrapper
proc memc_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "memc floorplan: wrapper $wrapper holds [llength $found] macros named u_macro"
    }
    return [lindex $found 0]
}

proc memc_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc memc_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Side of a placed macro on which its signal pins lie, from their shapes
proc memc_pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set above 0
    set below 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        if {([$pin yMin] + [$pin yMax]) / 2.0 > $middle} {
            incr above
        } else {
            incr below
        }
    }
    if {$above > 0 && $below == 0} {
        return north
    }
    if {$below > 0 && $above == 0} {
        return south
    }
    return mixed
}

# Lower-left corner at x y, turned so that the pins face the given side
proc memc_place {wrapper x y facing} {
    set inst [memc_macro $wrapper]
    foreach orientation {R0 MX} {
        $inst setOrient $orientation
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        if {[memc_pin_side $inst] eq $facing} {
            $inst setPlacementStatus FIRM
            return $inst
        }
    }
    error "memc floorplan: no orientation turns the pins of $wrapper to the $facing"
}

# Soft blockage over the inner end of a channel, kept for the channel's own cells
proc memc_mouth {x1 x2 y1 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

set bank_height [memc_height [memc_macro b0]]
set bank_width [memc_width [memc_macro b0]]
set store_height [memc_height [memc_macro vs]]
set fifo_height [memc_height [memc_macro pf]]
set fifo_width [memc_width [memc_macro pf]]
set west $core_lx
set east [expr {$core_ux - $bank_width}]

# North windows: previous luma west, next luma east, below a strip for the vector input flops
set y_north_r0 [expr {$core_uy - 2 * $halo_y - $bank_height}]
set y_north_mx [expr {$y_north_r0 - $window_channel - $bank_height}]
memc_place b0 $west $y_north_r0 south
memc_place b1 $west $y_north_mx north
memc_place b2 $east $y_north_r0 south
memc_place b3 $east $y_north_mx north

# Vector store and panel FIFO on the south edge
set y_port [expr {$core_ly + $port_channel}]
memc_place vs $west $y_port south
memc_place pf [expr {$core_ux - $fifo_width}] $y_port south

# South windows: current 4:2:2 west, next 4:2:2 east, just above the vector store
set y_south_mx [expr {$y_port + $store_height + $halo_y}]
set y_south_r0 [expr {$y_south_mx + $bank_height + $window_channel}]
memc_place b4 $west $y_south_r0 south
memc_place b5 $west $y_south_mx north
memc_place b6 $east $y_south_r0 south
memc_place b7 $east $y_south_mx north

set middle_gap [expr {$y_north_mx - $y_south_r0 - $bank_height}]
if {$middle_gap < 2 * $halo_y} {
    error "memc floorplan: the core is too low; the window pairs are $middle_gap um apart"
}

# Halos: no rows within them
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Channel mouths
if {$mouth_depth > 0} {
    set west_mouth [expr {$west + $bank_width}]
    set east_mouth $east
    foreach {low high} [list \
            [expr {$y_north_mx + $bank_height}] $y_north_r0 \
            [expr {$y_south_mx + $bank_height}] $y_south_r0] {
        memc_mouth [expr {$west_mouth - $mouth_depth}] $west_mouth [expr {$low + $halo_y}] [expr {$high - $halo_y}]
        memc_mouth $east_mouth [expr {$east_mouth + $mouth_depth}] [expr {$low + $halo_y}] [expr {$high - $halo_y}]
    }
    memc_mouth [expr {$west_mouth - $mouth_depth}] $west_mouth $core_ly [expr {$y_port - $halo_y}]
    set fifo_mouth [expr {$core_ux - $fifo_width}]
    memc_mouth $fifo_mouth [expr {$fifo_mouth + $mouth_depth}] $core_ly [expr {$y_port - $halo_y}]
}
