# Memory clocks: each memory clock pin held apart before the tree gets a buffer beside it, fed from the point of
# its own tree whose arrival lies MEMC_MACRO_CLOCK_ADVANCE ahead of the mean arrival at the flops of that tree.
# The arrivals come from the placement constraints; the port budgets are read once the memories are on the tree,
# since a budget that counts from the tree cannot be set twice in one session.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

if {![info exists ::memc_macro_clocks] || [llength $::memc_macro_clocks] == 0} {
    error "memc clock tree: no memory clock pins were held apart before the tree"
}
set block [ord::get_db_block]
set advance $::env(MEMC_MACRO_CLOCK_ADVANCE)
set reach [ord::microns_to_dbu 800.0]
# Wire delay of a clock branch, in ns per dbu, to weigh far tree nets
set wire_delay [expr {0.0003 / [ord::microns_to_dbu 1.0]}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
# Delay of that buffer into a memory clock pin
set buffer_delay 0.15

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

# Buffered nets of a tree from its root, without passing clock gates, with the flops' clock pins they reach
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

foreach entry $::memc_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $root_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
        error "memc clock tree: $inst_name or its clock net $root_name is gone"
    }
    lassign [memc_tree $root] nets sinks
    set total 0.0
    set count 0
    foreach sink $sinks {
        set arrival [memc_arrival $sink]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "memc clock tree: the tree of $root_name reaches no timed flop"
    }
    set mean [expr {$total / $count}]
    set target [expr {$mean - $advance - $buffer_delay}]

    # Pin and the buffer's place: the nearest row beside the pin, past the halo
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
    set y ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} {
            continue
        }
        if {$below && [$row_box yMax] <= [$macro_box yMin]} {
            set gap [expr {[$macro_box yMin] - [$row_box yMax]}]
        } elseif {!$below && [$row_box yMin] >= [$macro_box yMax]} {
            set gap [expr {[$row_box yMin] - [$macro_box yMax]}]
        } else {
            continue
        }
        if {$y eq "" || $gap < $best_gap} {
            set y [$row_box yMin]
            set best_gap $gap
        }
    }
    if {$y eq ""} {
        error "memc clock tree: no row beside $inst_name/$pin_name"
    }

    # Tree net: buffered, room for one more load, within reach if one is, arrival and branch closest to the target;
    # the other memories' buffers are no candidates
    set best ""
    set best_score ""
    foreach net $nets {
        if {[string match memc_macro_clock_* [$net getName]]} {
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
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $y)}]
        set score [expr {abs($arrival + $distance * $wire_delay - $target) + ($distance > $reach ? 10.0 : 0.0)}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "memc clock tree: no net of the tree of $root_name can feed $inst_name/$pin_name"
    }

    set wrapper [lindex [split [string map {\\ {}} $inst_name] .] 0]
    set name "memc_macro_clock_${wrapper}_$pin_name"
    set buffer [odb::dbInst_create $block $buffer_master "memc_macro_clock_buffer_${wrapper}_$pin_name"]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "memc clock tree: %s/%s from %s (%.3f ns), flops of its tree at %.3f ns" \
        $inst_name $pin_name [$best getName] $best_arrival $mean]
}
global_connect

# Port budgets follow the built tree: read the constraints again, so that they count from the mean clock arrival,
# then repair timing at both corners and legalize
set ::clock_tree_built 1
source $::env(MEMC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
