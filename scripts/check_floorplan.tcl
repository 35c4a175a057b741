# Floorplan and scan targets of memc, held against a placed database and the flow's settings

# Targets
set target_aspect_ratio 1.6
set target_utilization 52.0
set utilization_tolerance 4.0
set least_halo 20.0
set window_channel 150.0
set port_channel 90.0
set channel_tolerance 20.0
set top_signal_layer Metal5
set bottom_signal_layer Metal2
set grid_layers {Metal1 Metal5 TopMetal1}
set window_pairs {{b0 b1} {b2 b3} {b4 b5} {b6 b7}}
set port_memories {vs pf}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "PASS $message"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

read_db $::env(MEMC_CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $target_aspect_ratio) > 0.02 * $target_aspect_ratio} {
    fail [format "outline: core %.0f x %.0f um is %.3f to 1, not %.1f" $core_width $core_height $ratio $target_aspect_ratio]
} else {
    pass [format "outline: core %.0f x %.0f um, %.3f to 1" $core_width $core_height $ratio]
}

# Utilization: cells and macros over the core, fill left out
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail "$summary, target $target_utilization% within $utilization_tolerance"
} else {
    pass $summary
}

# Macro of a memory wrapper
proc macro_of {wrapper} {
    foreach inst $::macros {
        if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    fail "macros: no macro u_macro in wrapper $wrapper"
    return ""
}

# Side of a macro on which its signal pins lie
proc pin_side {inst} {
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

# Macros flush with the west or east core edge
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
        fail "macros: [$inst getName] is flush with neither the west nor the east core edge"
    }
}

# Window banks: pins facing each other across their channel
foreach pair $window_pairs {
    lassign $pair upper_name lower_name
    set upper [macro_of $upper_name]
    set lower [macro_of $lower_name]
    if {$upper eq "" || $lower eq ""} {
        continue
    }
    set upper_side [pin_side $upper]
    set lower_side [pin_side $lower]
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set label "window $upper_name/$lower_name ([$upper getOrient]/[$lower getOrient])"
    if {$upper_side ne "south" || $lower_side ne "north"} {
        fail "$label: pins face $upper_side and $lower_side, not each other"
    } elseif {abs($gap - $window_channel) > $channel_tolerance} {
        fail [format "%s: channel of %.1f um, not about %.0f" $label $gap $window_channel]
    } else {
        pass [format "%s: pins face each other across %.1f um" $label $gap]
    }
}

# Port memories: pins facing the south edge across their channel
foreach name $port_memories {
    set inst [macro_of $name]
    if {$inst eq ""} {
        continue
    }
    set side [pin_side $inst]
    set gap [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    set label "port memory $name ([$inst getOrient])"
    if {$side ne "south"} {
        fail "$label: pins face $side, not the south channel"
    } elseif {abs($gap - $port_channel) > $channel_tolerance} {
        fail [format "%s: channel of %.1f um, not about %.0f" $label $gap $port_channel]
    } else {
        pass [format "%s: pins face south across %.1f um" $label $gap]
    }
}

# Halos: the setting, and no cell within a macro's halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
if {$halo_x < $least_halo || $halo_y < $least_halo} {
    fail "halos: MACRO_PLACE_HALO is $halo_x $halo_y, under $least_halo um"
}
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
        [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
        [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within the halo of $name"
            }
        }
    }
}
if {$intruders > 0} {
    fail "halos: $intruders cells within $halo_x x $halo_y um of a macro"
} else {
    pass "halos: no cell within $halo_x x $halo_y um of a macro"
}

# Pins by edge, from the memory columns: each group on its edge and its stretch
set column [[[macro_of b0] getBBox] xMax]
set east_column [[[macro_of b2] getBBox] xMin]
proc edge_of {box} {
    set die $::die
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    return inside
}
proc check_pins {pattern edge low high} {
    set count 0
    set wrong 0
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set box [$bterm getBBox]
        set side [edge_of $box]
        if {$edge in {north south}} {
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$side ne $edge || $position < $low || $position > $high} {
            incr wrong
            if {$wrong <= 3} {
                puts [format "  %s lies on the %s edge at %.1f um" [$bterm getName] $side [um $position]]
            }
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set level [[$shape getTechLayer] getRoutingLevel]
                set top [[[ord::get_db_tech] findLayer $::top_signal_layer] getRoutingLevel]
                if {$level > $top} {
                    incr wrong
                    puts "  [$bterm getName] has a shape on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    set stretch [format "%s edge %.0f-%.0f um" $edge [um $low] [um $high]]
    if {$count == 0} {
        fail "pins: no port matches $pattern"
    } elseif {$wrong > 0} {
        fail "pins: $wrong of $count $pattern off the $stretch"
    } else {
        pass "pins: $count $pattern on the $stretch"
    }
}
check_pins vin_* north [$core xMin] $column
check_pins s_tile_* north $column $east_column
check_pins vout_* north $east_column [$core xMax]
check_pins pix_* east [$core yMin] [expr {[$core yMin] + [ord::microns_to_dbu $port_channel]}]
foreach pattern {clk pclk rst_n scan_*} {
    check_pins $pattern south $column $east_column
}

# Scan: every flip-flop is a scan flop
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
        continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan
    } else {
        lappend plain [$inst getName]
    }
}
if {$scan == 0 || [llength $plain] > 0} {
    fail "scan: $scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
} else {
    pass "scan: all $scan flip-flops are scan flops"
}

# Routing layers: the settings and the database
set tech [ord::get_db_tech]
foreach {variable target} [list MIN_ROUTING_LAYER $bottom_signal_layer MAX_ROUTING_LAYER $top_signal_layer] {
    if {![info exists ::env($variable)] || $::env($variable) ne $target} {
        fail "layers: $variable is [expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}], not $target"
    }
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
    fail "layers: the database routes signals up to level [$block getMaxRoutingLayer], not $top_signal_layer"
} else {
    pass "layers: signals up to $top_signal_layer"
}

# Supply grid: only on its layers, never on TopMetal2
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "grid: no net $net_name"
        continue
    }
    set used {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict incr used [[$wire getTechLayer] getName]
            }
        }
    }
    set stray {}
    foreach layer [dict keys $used] {
        if {$layer ni $grid_layers} {
            lappend stray $layer
        }
    }
    if {[llength $stray] > 0 || [dict size $used] == 0} {
        fail "grid: $net_name has straps on {[dict keys $used]}, allowed {$grid_layers}"
    } else {
        pass "grid: $net_name straps on [lsort [dict keys $used]]"
    }
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
