#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Clock insertion delay and skew of a database after the clock tree, in one mode at one corner:
#   scripts/measure_clocks.tcl [-mode func|shift] [-corner slow|fast] [-spef FILE] [ODB]
# Latency is the propagated arrival of the active edge at each register or macro clock pin, without the
# on-chip variation derates of the constraints; skew is the largest minus the smallest latency of a group.
source [file join [file dirname [info script]] measure_common.tcl]

# Corners: the kit ships the memories' fast view at -55 C only, beside the cells' -40 C
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set mode_clocks {func {clk pclk} shift {clk}}
set wrappers {b0 b1 b2 b3 b4 b5 b6 b7 vs pf}

# Arguments
set mode func
set corner slow
set spef ""
set given ""
for {set i 0} {$i < [llength $measure_args]} {incr i} {
    set word [lindex $measure_args $i]
    switch -- $word {
        -mode {
            set mode [lindex $measure_args [incr i]]
        }
        -corner {
            set corner [lindex $measure_args [incr i]]
        }
        -spef {
            set spef [measure_path [lindex $measure_args [incr i]]]
        }
        default {
            set given [measure_path $word]
        }
    }
}
if {![dict exists $mode_clocks $mode]} {
    measure_fail "mode $mode: not one of [dict keys $mode_clocks]"
    measure_finish
}
if {![dict exists $cell_views $corner]} {
    measure_fail "corner $corner: not one of [dict keys $cell_views]"
    measure_finish
}
puts "mode $mode, corner $corner"

# Liberty of the one corner: cells from the flow's platform, memories from the kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/ihp-sg13g2"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set libraries [list "$platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib"]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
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

# The tree: buffers that clock tree synthesis inserted
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    measure_fail "no clock tree buffer (clkbuf_*) in the database: nothing to measure before the tree"
    measure_finish
}

# Every net with a load carries the SPEF's parasitics: a driver without them must have no load, and no net may
# lack some of its nodes
proc has_load {block driver} {
    if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            return 1
        }
        set net [[$inst findITerm $pin_name] getNet]
    } else {
        set bterm [$block findBTerm $driver]
        if {$bterm eq "NULL"} {
            return 1
        }
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}
proc check_annotation {block} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set section ""
    set loaded {}
    set unloaded 0
    set partial {}
    set counts {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section full
            dict set counts full $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "full"} {
            if {[has_load $block $driver]} {
                lappend loaded $driver
            } else {
                incr unloaded
            }
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "partial"} {
            lappend partial $driver
        } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
            continue
        } elseif {[string trim $line] ne ""} {
            measure_fail "parasitic annotation: line not understood: $line"
        }
    }
    if {![dict exists $counts full] || ![dict exists $counts partial]} {
        measure_fail "parasitic annotation: no count of unannotated drivers"
        return
    }
    if {[llength $loaded] > 0} {
        measure_fail "[llength $loaded] drivers of loaded nets have no parasitics: [lrange $loaded 0 4]"
    }
    if {[llength $partial] > 0} {
        measure_fail "[llength $partial] nets lack parasitics on some of their pins: [lrange $partial 0 4]"
    }
    measure_note "$unloaded drivers without a load have no parasitics"
}

# Parasitics: the corner's SPEF of a routed database, else placement estimates
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef eq "" && $routed} {
    set stem [file rootname $odb]
    foreach candidate [list "${stem}_${corner}.spef" "${stem}.${corner}.spef"] {
        if {[file readable $candidate]} {
            set spef $candidate
            break
        }
    }
    if {$spef eq "" && [file readable "${stem}.spef"]} {
        set spef "${stem}.spef"
        measure_note "no SPEF of corner $corner: the one SPEF beside the database is read at this corner"
    }
}
if {$spef ne ""} {
    if {![file readable $spef] || [catch {read_spef $spef} message]} {
        measure_fail "SPEF $spef cannot be read"
        measure_finish
    }
    puts "parasitics: $spef"
    check_annotation $block
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    if {$routed} {
        measure_note "the database is routed but has no SPEF of corner $corner: wires estimated from placement"
    } else {
        measure_note "not routed: wires estimated from placement"
    }
}

# Constraints of the mode, with the tree's propagated clocks
set ::clock_tree_built 1
if {[catch {source constraints/memc_$mode.sdc} message]} {
    measure_fail "constraints of mode $mode: $message"
    measure_finish
}
set_propagated_clock [all_clocks]
unset_timing_derate
set expected [dict get $mode_clocks $mode]
set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$defined ne [lsort $expected]} {
    measure_fail "mode $mode defines the clocks {$defined}, not {$expected}"
}

# Clock pins behind the panel clock mux, through the tree's buffers, inverters and clock gates
set register_pins {}
proc plain_name {name} {
    return [string map {\\ {}} $name]
}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [plain_name [get_full_name $pin]] 1
}
set behind_mux {}
set mux_outputs [get_pins -quiet u_clkmux*/X]
if {[llength $mux_outputs] != 1} {
    measure_fail "[llength $mux_outputs] clock mux outputs match u_clkmux*/X, 1 expected"
} else {
    set pending [list [[sta::sta_to_db_pin $mux_outputs] getNet]]
    set visited {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $register_pins $name]} {
                dict set behind_mux $name 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# Latency of each clock pin at its active edge
set falling {}
foreach clock [all_clocks] {
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        dict set falling [get_full_name $pin] 1
    }
}
set latencies {}
set unclocked {}
set several {}
set macro_pins 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend several $name
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || ![string is double $arrival]} {
        lappend unclocked $name
        continue
    }
    set latency [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set group [expr {[$master isBlock] ? "macros" : "flops"}]
    if {[$master isBlock]} {
        incr macro_pins
    }
    if {$mode eq "shift" && [dict exists $behind_mux [plain_name $name]]} {
        append group " behind the mux"
    }
    dict lappend latencies [list $clock $group] $latency
}
if {[llength $unclocked] > 0} {
    measure_fail "[llength $unclocked] register clock pins have no clock arrival: [lrange $unclocked 0 4]"
}
if {[llength $several] > 0} {
    measure_fail "[llength $several] register clock pins have several clocks: [lrange $several 0 4]"
}

# Memory clock pins: one a port, each on a clock
set expected_macro_pins 0
foreach wrapper $wrappers {
    set inst [measure_macro $wrapper]
    if {$inst eq ""} {
        measure_fail "no single macro $wrapper/u_macro"
        continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[regexp {^[AB]_CLK$} [$mterm getName]]} {
            incr expected_macro_pins
        }
    }
}
if {$macro_pins != $expected_macro_pins} {
    measure_fail "$macro_pins memory clock pins have a clock arrival, $expected_macro_pins expected"
}

# Table
proc statistics {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts [format "%-6s %-22s %6s %8s %8s %8s %8s" clock "clock pins" count "min ns" "mean ns" "max ns" "skew ns"]
foreach clock $expected {
    set all {}
    set means {}
    foreach group {flops macros "flops behind the mux" "macros behind the mux"} {
        if {![dict exists $latencies [list $clock $group]]} {
            continue
        }
        set values [dict get $latencies [list $clock $group]]
        lappend all {*}$values
        set figures [statistics $values]
        dict set means $group [lindex $figures 2]
        puts [format "%-6s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group {*}$figures]
    }
    if {[llength $all] == 0} {
        measure_fail "clock $clock reaches no register or memory"
        continue
    }
    puts [format "%-6s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $clock all {*}[statistics $all]]
    if {[dict exists $means flops] && [dict exists $means macros]} {
        set offset [expr {[dict get $means macros] - [dict get $means flops]}]
        puts [format "%-6s %-22s %6s %8s %8.3f" $clock "macros minus flops" "" "" $offset]
    }
}
measure_note "no target for latency or skew; the script fails only on an input it cannot measure"

measure_finish
