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

# Shift clock: in shift the panel domain takes clk through the clock mux, whose clk input the tree builder balanced
# as a sink of its own, so that the panel tree came on top of the core flops' arrival. The input moves to the point
# of the clk tree that brings the panel flops to the core flops' mean arrival; delay buffers left without a load go.
# The arrivals are read with scan_mode at 1 for the time of the measurement.
set clock_net [[$block findBTerm clk] getNet]
lassign [memc_tree $clock_net] core_nets core_sinks
set mux ""
foreach inst [$block getInsts] {
    if {[string match {*u_clkmux*} [string map {\\ {}} [$inst getName]]] && [regexp {^sg13g2_mux2_} [[$inst getMaster] getName]]} {
        set mux $inst
    }
}
if {$mux eq ""} {
    error "memc shift clock: no clock mux"
}
set mux_input ""
foreach pin {A0 A1} {
    if {[[$mux findITerm $pin] getNet] in $core_nets} {
        set mux_input [$mux findITerm $pin]
    }
}
if {$mux_input eq ""} {
    error "memc shift clock: no input of [$mux getName] on the clk tree"
}
set mux_input_name "[$mux getName]/[[$mux_input getMTerm] getName]"
set old_net [$mux_input getNet]
lassign [memc_tree [[$mux findITerm X] getNet]] panel_nets panel_sinks
set_case_analysis 1 [get_ports scan_mode]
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
        error "memc shift clock: no timed clock pin among [llength $pins]"
    }
    return [expr {$total / $count}]
}
set input_arrival [memc_arrival $mux_input_name]
set panel_mean [memc_mean $panel_sinks]
set core_mean [memc_mean $core_sinks]
set target [expr {$core_mean - ($panel_mean - $input_arrival)}]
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
set_case_analysis 0 [get_ports scan_mode]
if {$best eq ""} {
    error "memc shift clock: no net of the clk tree can feed the clock mux"
}
puts [format "memc shift clock: panel flops at %.3f ns, core flops at %.3f ns in shift; %s at %.3f ns, wanted at %.3f ns; now from %s (%.3f ns)" \
    $panel_mean $core_mean $mux_input_name $input_arrival $target [$best getName] $best_arrival]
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
    puts "memc shift clock: [$inst getName] drives nothing now and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
}

global_connect

# Port budgets follow the built tree: read the constraints again, so that they count from the mean clock arrival,
# then repair timing at both corners and legalize
set ::clock_tree_built 1
source $::env(MEMC_FLOW_SDC)
estimate_parasitics -placement
# Clock pins hung on long upper nets of the tree: the slow corner's slew stands in for the typical corner's, which
# sign-off limits and which lies below it
source [file join [file dirname [info script]] clock_slew.tcl]
memc_repair_clock_slew slow $::env(MEMC_CLOCK_SLEW_TARGET)
estimate_parasitics -placement

# Chain heads: the first flop of each scan chain takes scan_in, so it counts among the port registers, whose clock
# arrivals are held near the mean. Of the first head_reach flops of each chain, the one nearest the mean arrival of
# the clk flops moves to the head; the others keep their order, and the chain report follows. The heads are chosen
# after the clock-slew step, which gives some flops a buffer of their own: chosen before it, the head of chain 0
# came 0.552 ns after the mean at sign-off (run r3, s4).
set head_reach 16
lassign [memc_tree $clock_net] core_nets core_sinks
set core_mean [memc_mean $core_sinks]
proc memc_scan_next {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    return ""
}
set moved_heads {}
set chain 0
while {[set buffer [$block findInst "scan_in_buffer_$chain"]] ne "NULL"} {
    set in_net [[$buffer findITerm X] getNet]
    set flops {}
    foreach iterm [$in_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend flops [$iterm getInst]
        }
    }
    if {[llength $flops] != 1} {
        error "memc chain heads: scan_in_buffer_$chain feeds [llength $flops] scan inputs"
    }
    while {[llength $flops] < $head_reach + 2} {
        set next [memc_scan_next [lindex $flops end]]
        if {$next eq ""} {
            break
        }
        lappend flops $next
    }
    set best 0
    set best_score ""
    for {set index 0} {$index < [llength $flops] - 1 && $index < $head_reach} {incr index} {
        set inst [lindex $flops $index]
        set name [string map {\\ {}} [$inst getName]]
        if {[string match {*u_stage[12]} $name] || [string match {*u_sync*} $name]} {
            continue
        }
        set arrival [memc_arrival "[$inst getName]/CLK"]
        if {$arrival eq ""} {
            continue
        }
        set score [expr {abs($arrival - $core_mean)}]
        if {$best_score eq "" || $score < $best_score} {
            set best $index
            set best_score $score
        }
    }
    set head [lindex $flops 0]
    if {$best > 0} {
        # in, head ... before, moved, after becomes in, moved, head ... before, after
        set moved [lindex $flops $best]
        set before [lindex $flops [expr {$best - 1}]]
        set after [lindex $flops [expr {$best + 1}]]
        set moved_q [[$moved findITerm Q] getNet]
        set before_q [[$before findITerm Q] getNet]
        foreach {inst net} [list $moved $in_net $head $moved_q $after $before_q] {
            set iterm [$inst findITerm SCD]
            $iterm disconnect
            $iterm connect $net
        }
        set head $moved
        dict set moved_heads $chain [string map {\\ {}} [$moved getName]]
    }
    puts [format "memc chain heads: chain %d starts at %s (%.3f ns; clk flops at %.3f ns)" $chain \
        [string map {\\ {}} [$head getName]] [memc_arrival "[$head getName]/CLK"] $core_mean]
    incr chain
}
# The chain report follows the new heads
set chain_report [file join $::env(REPORTS_DIR) scan_chains.txt]
if {[dict size $moved_heads] > 0 && [file exists $chain_report]} {
    set stream [open $chain_report]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set by_chain {}
    foreach line [lrange $lines 1 end] {
        lassign $line chain order name
        dict lappend by_chain $chain $name
    }
    set stream [open $chain_report w]
    puts $stream [lindex $lines 0]
    foreach chain [lsort -integer [dict keys $by_chain]] {
        set names [dict get $by_chain $chain]
        if {[dict exists $moved_heads $chain]} {
            set moved [dict get $moved_heads $chain]
            set index [lsearch -exact $names $moved]
            set names [linsert [lreplace $names $index $index] 0 $moved]
        }
        set order 0
        foreach name $names {
            puts $stream "$chain $order $name"
            incr order
        }
    }
    close $stream
}
# The chain heads' nets changed in the database: estimate again, or the repair finds the parasitics inconsistent
# (EST-0104)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
