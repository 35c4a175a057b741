#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Cells and loads of the clock network of a database after the clock tree:
#   scripts/measure_clock_tree.tcl [-spef FILE] [-corner slow|typ|fast] [-list FILE] [ODB]
# The network is followed from the clock ports clk and pclk through buffers, inverters, clock gates and the
# clock mux to the register clock pins (flops and latches) and the memory clock pins. A clock gate is passed
# through its clock input only. The level of a cell is its count of network cells from a port: level 1 is the
# first cell after the port, clock gates and the mux are counted; a cell that both ports reach takes the smaller
# level. Dummy loads (clkload<N>, inputs on the tree, outputs open) are network cells and are shown with the
# level of the net their input is on (0 for a port's net). Areas are the masters' LEF outlines.
# A leaf is a network cell that drives register or memory clock pins; its load is the pin capacitance of the
# Liberty of the corner on its net (every load pin, dummy loads included) and the wire capacitance of the SPEF
# (default corner typ; default SPEF <ODB stem>_<corner>.spef, else <ODB stem>.spef beside the database).
# With -list, the names of all network cells, dummy loads included, go to FILE one a line, without the
# backslashes of the database's names, as sign-off's power report names instances.
# The script fails when a port is missing, no network cell is found, a net of the network has no parasitics, a
# leaf has no sink or no capacitance, or the clock reaches a cell it cannot pass.
source [file join [file dirname [info script]] measure_common.tcl]

set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
# The kit ships the memories' fast view at -55 C only, beside the cells' -40 C
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_ports {clk pclk}
# Masters the network passes through, and their kind; registers as measure_power.py classes them
set pass_kinds {
    sg13g2_buf_*    buffer
    sg13g2_inv_*    inverter
    sg13g2_slgcp_*  "clock gate"
    sg13g2_lgcp_*   "clock gate"
    sg13g2_mux2_*   "clock mux"
}
set register_masters {sg13g2_sdf* sg13g2_df* sg13g2_dl*}
set register_excluded {sg13g2_dlygate*}
set gate_clock_pin CLK
# Antenna diodes on the network's nets are loads that end there
set diode_masters {sg13g2_antenna*}
set dummy_pattern clkload*
# Bins of a leaf's total load in fF for the distribution
set load_bins {10 20 30 40 60 80 120}

# Arguments
set corner typ
set spef ""
set list_file ""
set given ""
for {set i 0} {$i < [llength $measure_args]} {incr i} {
    set word [lindex $measure_args $i]
    if {$word in {-spef -corner -list} && $i + 1 >= [llength $measure_args]} {
        measure_fail "argument $word without a value"
        measure_finish
    }
    switch -- $word {
        -spef {
            set spef [measure_path [lindex $measure_args [incr i]]]
        }
        -corner {
            set corner [lindex $measure_args [incr i]]
        }
        -list {
            set list_file [measure_path [lindex $measure_args [incr i]]]
        }
        default {
            if {[string match -* $word] || $given ne ""} {
                measure_fail "argument $word: usage scripts/measure_clock_tree.tcl \[-spef FILE\] \[-corner slow|typ|fast\]\
\[-list FILE\] \[ODB\]"
                measure_finish
            }
            set given [measure_path $word]
        }
    }
}
if {![dict exists $cell_views $corner]} {
    measure_fail "corner $corner: not one of [dict keys $cell_views]"
    measure_finish
}
puts "corner $corner"

# Liberty of the corner: cells from the flow's platform, memories from the kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/ihp-sg13g2"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set libraries [list "$platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib"]
foreach macro $macros {
    lappend libraries "$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib"
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        measure_fail "Liberty $library cannot be read"
        measure_finish
    }
}
set odb [measure_read_odb $given]
set block [ord::get_db_block]

# Parasitics: the SPEF given, else the corner's beside the database, else the one beside it
if {$spef eq ""} {
    set stem [file rootname $odb]
    foreach candidate [list "${stem}_${corner}.spef" "${stem}.${corner}.spef"] {
        if {[file readable $candidate]} {
            set spef $candidate
            break
        }
    }
    if {$spef eq "" && [file readable "${stem}.spef"]} {
        set spef "${stem}.spef"
        measure_note "no SPEF of corner $corner given: the one SPEF beside the database is read at this corner"
    }
}
if {$spef eq ""} {
    measure_fail "no SPEF given and none beside the database: wire capacitance cannot be measured"
    measure_finish
}
if {![file readable $spef] || [catch {read_spef $spef} message]} {
    measure_fail "SPEF $spef cannot be read"
    measure_finish
}
puts "parasitics: $spef"
set scene [sta::cmd_scene]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc pass_kind {master_name} {
    foreach {pattern kind} $::pass_kinds {
        if {[string match $pattern $master_name]} {
            return $kind
        }
    }
    return ""
}
proc is_register {master_name} {
    return [expr {[matches_any $master_name $::register_masters] && ![matches_any $master_name $::register_excluded]}]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc area_um2 {master} {
    return [expr {[measure_um [$master getWidth]] * [measure_um [$master getHeight]]}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Walk of the network, one port at a time, breadth first so that a cell takes its smallest level from that port.
#   cells:    name -> {level kind ports}
#   dummies:  name -> net level
#   net_level: net name -> level of its driver (0 for a port's net)
#   sinks:    pin -> register|memory; others: pin -> reason
set cells {}
set dummies {}
set net_level {}
set sinks {}
set others {}
set diodes {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        measure_fail "no clock port $port with a net"
        continue
    }
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending] > 0} {
        set next {}
        foreach item $pending {
            lassign $item net level
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {![dict exists $net_level [$net getName]] || [dict get $net_level [$net getName]] > $level} {
                dict set net_level [$net getName] $level
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set master_name [$master getName]
                set pin_name [$iterm getMTerm]
                set pin "[$inst getName]/[$pin_name getName]"
                set sig [$pin_name getSigType]
                if {[$master isBlock]} {
                    if {$sig eq "CLOCK" || [regexp {^[AB]_CLK$} [$pin_name getName]]} {
                        dict set sinks $pin memory
                    } else {
                        dict set others $pin "memory pin other than its clock"
                    }
                    continue
                }
                if {[is_register $master_name]} {
                    if {$sig eq "CLOCK"} {
                        dict set sinks $pin register
                    } else {
                        dict set others $pin "register pin other than its clock ($master_name)"
                    }
                    continue
                }
                if {[matches_any $master_name $::diode_masters]} {
                    dict set diodes $pin 1
                    continue
                }
                set kind [pass_kind $master_name]
                if {$kind eq ""} {
                    dict set others $pin "cell the network does not pass ($master_name)"
                    continue
                }
                if {$kind eq "clock gate" && [$pin_name getName] ne $::gate_clock_pin} {
                    dict set others $pin "clock gate input other than $::gate_clock_pin"
                    continue
                }
                set name [$inst getName]
                if {[string match $::dummy_pattern $name]} {
                    if {[output_net $inst] ne "NULL"} {
                        dict set others $pin "dummy load with its output connected"
                    }
                    if {![dict exists $dummies $name] || [dict get $dummies $name] > $level} {
                        dict set dummies $name $level
                    }
                    set kind "dummy load"
                }
                set cell_level [expr {$level + 1}]
                if {[dict exists $cells $name]} {
                    lassign [dict get $cells $name] old_level old_kind ports
                    if {$port ni $ports} {
                        lappend ports $port
                    }
                    dict set cells $name [list [expr {min($old_level, $cell_level)}] $kind $ports]
                } else {
                    dict set cells $name [list $cell_level $kind [list $port]]
                }
                if {$kind ne "dummy load"} {
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next [list $out $cell_level]
                    }
                }
            }
        }
        set pending $next
    }
}
if {[dict size $cells] == 0} {
    measure_fail "no clock network cell found from the ports $clock_ports"
    measure_finish
}

# Cells by master and level, with area
set by_master {}
set by_level {}
set master_area {}
set level_count {}
set level_area {}
set kind_count {}
set kind_area {}
set levels {}
set total_area 0.0
set both_ports 0
dict for {name entry} $cells {
    lassign $entry level kind ports
    set master [[$block findInst $name] getMaster]
    set area [area_um2 $master]
    set total_area [expr {$total_area + $area}]
    set key [list $kind [$master getName]]
    dict incr by_master $key
    dict set master_area [$master getName] $area
    dict incr by_level [list $key $level]
    dict incr level_count $level
    dict set level_area $level [expr {([dict exists $level_area $level] ? [dict get $level_area $level] : 0.0) + $area}]
    dict incr kind_count $kind
    dict set kind_area $kind [expr {([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0) + $area}]
    if {$level ni $levels} {
        lappend levels $level
    }
    if {[llength $ports] > 1} {
        incr both_ports
    }
}
set levels [lsort -integer $levels]
puts ""
puts "clock network cells by kind and master, count by level (level 1: first cell after the port)"
set header [format "%-12s %-22s" kind master]
foreach level $levels {
    append header [format " %5s" "L$level"]
}
append header [format " %7s %11s" cells "area um2"]
puts $header
foreach key [lsort -index 1 [lsort -index 0 [dict keys $by_master]]] {
    lassign $key kind master_name
    set line [format "%-12s %-22s" $kind $master_name]
    foreach level $levels {
        set count [expr {[dict exists $by_level [list $key $level]] ? [dict get $by_level [list $key $level]] : 0}]
        append line [format " %5s" [expr {$count == 0 ? "." : $count}]]
    }
    set count [dict get $by_master $key]
    append line [format " %7d %11.2f" $count [expr {$count * [dict get $master_area $master_name]}]]
    puts $line
}
set line [format "%-12s %-22s" total ""]
foreach level $levels {
    append line [format " %5d" [dict get $level_count $level]]
}
append line [format " %7d %11.2f" [dict size $cells] $total_area]
puts $line
set line [format "%-12s %-22s" "area um2" ""]
foreach level $levels {
    append line [format " %5.0f" [dict get $level_area $level]]
}
puts $line
puts ""
puts [format "%-12s %7s %11s" kind cells "area um2"]
foreach kind [lsort [dict keys $kind_count]] {
    puts [format "%-12s %7d %11.2f" $kind [dict get $kind_count $kind] [dict get $kind_area $kind]]
}
puts "$both_ports cells are reached from both ports (behind the clock mux); they take the smaller level"

# Sinks
set register_sinks 0
set memory_sinks 0
dict for {pin kind} $sinks {
    if {$kind eq "register"} {
        incr register_sinks
    } else {
        incr memory_sinks
    }
}
set registers 0
foreach inst [$block getInsts] {
    if {[is_register [[$inst getMaster] getName]]} {
        incr registers
    }
}
puts ""
puts "sinks: $register_sinks register clock pins (of $registers registers in the database), $memory_sinks memory clock\
pins; [dict size $diodes] antenna diodes on the network's nets"
if {$register_sinks < $registers} {
    measure_note "[expr {$registers - $register_sinks}] registers have no clock pin on the network"
}
if {[dict size $others] > 0} {
    set reasons {}
    dict for {pin reason} $others {
        dict lappend reasons $reason [plain $pin]
    }
    dict for {reason pins} $reasons {
        measure_fail "the clock reaches [llength $pins] pins at a $reason: [lrange $pins 0 4]"
    }
}

# Leaves and their loads
proc net_caps {net_name} {
    set net [sta::find_net $net_name]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    set pin_cap [expr {[$net pin_capacitance $::scene max] * 1e15}]
    set wire_cap [expr {[$net wire_capacitance $::scene max] * 1e15}]
    return [list $pin_cap $wire_cap]
}
proc median {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    if {$n % 2} {
        return [lindex $sorted [expr {$n / 2}]]
    }
    return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}
set leaves {}
set unannotated {}
set no_load {}
set net_sums {leaf {0 0.0 0.0} upper {0 0.0 0.0}}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set caps [net_caps [[$bterm getNet] getName]]
        if {$caps ne ""} {
            lassign [dict get $net_sums upper] count pin_sum wire_sum
            dict set net_sums upper [list [incr count] [expr {$pin_sum + [lindex $caps 0]}] \
                [expr {$wire_sum + [lindex $caps 1]}]]
        }
    }
}
dict for {name entry} $cells {
    lassign $entry level kind ports
    if {$kind eq "dummy load"} {
        continue
    }
    set inst [$block findInst $name]
    set net [output_net $inst]
    if {$net eq "NULL"} {
        measure_fail "network cell $name drives no net"
        continue
    }
    set regs 0
    set mems 0
    set dummy_loads 0
    set network_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load_name [[$iterm getInst] getName]
        set pin "$load_name/[[$iterm getMTerm] getName]"
        if {[dict exists $sinks $pin]} {
            if {[dict get $sinks $pin] eq "register"} {
                incr regs
            } else {
                incr mems
            }
        } elseif {[dict exists $dummies $load_name]} {
            incr dummy_loads
        } elseif {[dict exists $cells $load_name]} {
            incr network_loads
        }
    }
    set caps [net_caps [$net getName]]
    if {$caps eq ""} {
        measure_fail "net [$net getName] of $name is not in the timer's network"
        continue
    }
    lassign $caps pin_cap wire_cap
    if {$wire_cap <= 0.0 && [$net getWire] ne "NULL"} {
        lappend unannotated [$net getName]
    }
    set part [expr {$regs + $mems > 0 ? "leaf" : "upper"}]
    lassign [dict get $net_sums $part] count pin_sum wire_sum
    dict set net_sums $part [list [incr count] [expr {$pin_sum + $pin_cap}] [expr {$wire_sum + $wire_cap}]]
    if {$regs + $mems == 0} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {$pin_cap <= 0.0 || $wire_cap <= 0.0} {
        lappend no_load [format "%s (%s, %d sinks, pin %.2f fF, wire %.2f fF)" [plain $name] $master_name \
            [expr {$regs + $mems}] $pin_cap $wire_cap]
    }
    dict set leaves $name [list $master_name $regs $mems $dummy_loads $network_loads $pin_cap $wire_cap \
        [expr {$pin_cap + $wire_cap}]]
}
if {[llength $no_load] > 0} {
    measure_fail "[llength $no_load] leaves have no pin or no wire capacitance: [join [lrange $no_load 0 4] {; }]"
}
if {[llength $unannotated] > 0} {
    measure_fail "[llength $unannotated] routed clock nets have no wire capacitance in the SPEF: [lrange $unannotated 0 4]"
}
if {[dict size $leaves] == 0} {
    measure_fail "no leaf: no network cell drives a register or memory clock pin"
    measure_finish
}

puts ""
puts "nets of the network at corner $corner (the ports' nets count as upper nets; pin capacitance of the loads)"
puts [format "%-12s %6s %10s %10s %10s" nets count "pin fF" "wire fF" "total fF"]
set all {0 0.0 0.0}
foreach part {upper leaf} {
    lassign [dict get $net_sums $part] count pin_sum wire_sum
    puts [format "%-12s %6d %10.1f %10.1f %10.1f" $part $count $pin_sum $wire_sum [expr {$pin_sum + $wire_sum}]]
    set all [list [expr {[lindex $all 0] + $count}] [expr {[lindex $all 1] + $pin_sum}] [expr {[lindex $all 2] + $wire_sum}]]
}
lassign $all count pin_sum wire_sum
puts [format "%-12s %6d %10.1f %10.1f %10.1f" all $count $pin_sum $wire_sum [expr {$pin_sum + $wire_sum}]]
puts ""
puts "leaves (network cells that drive register or memory clock pins): [dict size $leaves]; capacitance in fF at\
corner $corner"
set columns {2 "register pins" 3 "memory pins" 4 "dummy loads" 5 "network cells" 6 "pin fF" 7 "wire fF" \
    8 "total fF"}
puts [format "%-16s %9s %9s %9s %9s %9s" "" min median mean max sum]
foreach {index label} $columns {
    set values {}
    dict for {name entry} $leaves {
        lappend values [lindex $entry [expr {$index - 1}]]
    }
    set sum [tcl::mathop::+ {*}$values]
    puts [format "%-16s %9.2f %9.2f %9.2f %9.2f %9.1f" $label [tcl::mathfunc::min {*}$values] [median $values] \
        [expr {$sum / double([llength $values])}] [tcl::mathfunc::max {*}$values] $sum]
}
puts ""
puts "leaves by master"
puts [format "%-22s %6s %9s %9s %9s %9s %9s %9s %9s" master leaves "pins min" "pins med" "pins max" "fF min" \
    "fF median" "fF max" "area um2"]
set leaf_masters {}
dict for {name entry} $leaves {
    dict lappend leaf_masters [lindex $entry 0] $entry
}
foreach master_name [lsort [dict keys $leaf_masters]] {
    set entries [dict get $leaf_masters $master_name]
    set pins [lmap entry $entries {expr {[lindex $entry 1] + [lindex $entry 2]}}]
    set totals [lmap entry $entries {lindex $entry 7}]
    puts [format "%-22s %6d %9d %9.1f %9d %9.2f %9.2f %9.2f %9.2f" $master_name [llength $entries] \
        [tcl::mathfunc::min {*}$pins] [median $pins] [tcl::mathfunc::max {*}$pins] [tcl::mathfunc::min {*}$totals] \
        [median $totals] [tcl::mathfunc::max {*}$totals] \
        [expr {[llength $entries] * [area_um2 [[ord::get_db] findMaster $master_name]]}]]
}
puts ""
puts "leaves by total load (fF) and master"
set bin_labels {}
set low 0
foreach high $load_bins {
    lappend bin_labels "$low-$high"
    set low $high
}
lappend bin_labels ">$low"
set header [format "%-22s" master]
foreach label $bin_labels {
    append header [format " %7s" $label]
}
puts $header
foreach master_name [lsort [dict keys $leaf_masters]] {
    set counts [lrepeat [llength $bin_labels] 0]
    foreach entry [dict get $leaf_masters $master_name] {
        set total [lindex $entry 7]
        set bin 0
        while {$bin < [llength $load_bins] && $total > [lindex $load_bins $bin]} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    set line [format "%-22s" $master_name]
    foreach count $counts {
        append line [format " %7d" $count]
    }
    puts $line
}

# Dummy loads by master and the level of the net their input is on
puts ""
set dummy_by {}
set dummy_levels {}
set dummy_cap 0.0
foreach {name level} $dummies {
    set master [[$block findInst $name] getMaster]
    dict incr dummy_by [list [$master getName] $level]
    dict incr dummy_count [$master getName]
    if {$level ni $dummy_levels} {
        lappend dummy_levels $level
    }
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} {
            set lib_pin [[sta::find_liberty_cell [$master getName]] find_liberty_port [[$iterm getMTerm] getName]]
            set dummy_cap [expr {$dummy_cap + [$lib_pin capacitance $scene max] * 1e15}]
        }
    }
}
if {[dict size $dummies] == 0} {
    puts "dummy loads: none"
} else {
    set dummy_levels [lsort -integer $dummy_levels]
    puts "dummy loads ($dummy_pattern) by master and the level of the net their input is on"
    set header [format "%-22s" master]
    foreach level $dummy_levels {
        append header [format " %5s" "N$level"]
    }
    append header [format " %7s %11s" cells "area um2"]
    puts $header
    foreach master_name [lsort [dict keys $dummy_count]] {
        set line [format "%-22s" $master_name]
        foreach level $dummy_levels {
            set count [expr {[dict exists $dummy_by [list $master_name $level]] ? [dict get $dummy_by [list $master_name $level]] : 0}]
            append line [format " %5s" [expr {$count == 0 ? "." : $count}]]
        }
        set count [dict get $dummy_count $master_name]
        append line [format " %7d %11.2f" $count [expr {$count * [area_um2 [[ord::get_db] findMaster $master_name]]}]]
        puts $line
    }
    puts [format "dummy loads: %d cells, %.1f fF of input pin capacitance at corner %s" [dict size $dummies] \
        $dummy_cap $corner]
    puts "N<k>: the net driven by a level-k cell (N0: a port's net)"
}

# List of the network's cells
if {$list_file ne ""} {
    if {[catch {
        set channel [open $list_file w]
        foreach name [lsort [dict keys $cells]] {
            puts $channel [plain $name]
        }
        close $channel
    } message]} {
        measure_fail "list $list_file cannot be written: $message"
    } else {
        puts "list of [dict size $cells] clock network cells: $list_file"
    }
}

measure_finish
