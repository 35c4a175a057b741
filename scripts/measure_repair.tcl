#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Hold cells and repair buffers by cause: scripts/measure_repair.tcl [ODB]
# Hold cells are hold<N> and every delay cell (sg13g2_dlygate*), as measure_common.tcl's measure_is_hold has
# them. Repair buffers carry the names of the resizer and of the flow:
#   place<N>                                repair_design inside timing-driven global placement
#   wire<N>, max_cap<N>, max_length<N>, fanout<N>, load_slew<N>   repair_design
#   rebuffer<N>, split<N>, clone<N>         repair_timing
#   input<N>, output<N>                     port buffers
#   memc_long_net_buffer_<N>                the ECO's buffers on long nets over a slew or capacitance limit
# Repeaters are the cells that the tracing passes: buffers (sg13g2_buf_*) and delay cells (sg13g2_dlygate*),
# whatever their names; inverters are logic and end the tracing.
# A hold cell is followed downstream through repeaters to its final load pins, and classed by them: the scan
# input (SCD) of a scan flop (hold in shift), the functional data input (D) of a flop, another flop pin, a memory
# input, an output port, an input of another standard cell (logic input), or other; a cell whose loads are of
# several classes is "mixed".
# A repair buffer is followed upstream through repeaters to its root: the first driver that is not a repeater,
# or an input port. Repair buffers are shown by name, by the kind of their root driver, and for the root nets
# with the most repair buffers, with the final loads of the root net (downstream through repeaters), the pin
# names that most of those loads have, and the driver. Areas are the masters' LEF outlines.
# The script fails when the database has neither hold cells nor repair buffers, or when a trace ends nowhere
# (a repeater without a driver, or a loop of repeaters).
source [file join [file dirname [info script]] measure_common.tcl]

set repeater_masters {sg13g2_buf_* sg13g2_dlygate*}
set register_masters {sg13g2_sdf* sg13g2_df* sg13g2_dl*}
set register_excluded {sg13g2_dlygate*}
set repair_names {
    place     {^place[0-9]+$}
    wire      {^wire[0-9]+$}
    max_cap   {^max_cap[0-9]+$}
    max_length {^max_length[0-9]+$}
    fanout    {^fanout[0-9]+$}
    load_slew {^load_slew[0-9]+$}
    rebuffer  {^rebuffer[0-9]+$}
    split     {^split[0-9]+$}
    clone     {^clone[0-9]+$}
    input     {^input[0-9]+$}
    output    {^output[0-9]+$}
    memc_long_net_buffer {^memc_long_net_buffer_[0-9]+$}
}
set top_roots 15

set odb [measure_read_odb [expr {[llength $measure_args] > 0 ? [measure_path [lindex $measure_args 0]] : ""}]]
if {[llength $measure_args] > 1} {
    measure_fail "arguments [lrange $measure_args 1 end]: usage scripts/measure_repair.tcl \[ODB\]"
    measure_finish
}
set block [ord::get_db_block]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc area_um2 {master} {
    return [expr {[measure_um [$master getWidth]] * [measure_um [$master getHeight]]}]
}
proc is_repeater {inst} {
    return [matches_any [[$inst getMaster] getName] $::repeater_masters]
}
proc is_register {master_name} {
    return [expr {[matches_any $master_name $::register_masters] && ![matches_any $master_name $::register_excluded]}]
}
proc repair_kind {name} {
    foreach {kind pattern} $::repair_names {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return ""
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc input_iterm {inst} {
    set found ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {$found ne ""} {
                return ""
            }
            set found $iterm
        }
    }
    return $found
}

# Final loads of a net, through repeaters: a list of {kind pin} with kind the load's class
set final_cache {}
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "memory input"
    }
    if {[is_register [$master getName]]} {
        switch -- $pin {
            SCD {
                return "flop scan input (SCD)"
            }
            D {
                return "flop data input (D)"
            }
            default {
                return "flop, other pin"
            }
        }
    }
    if {[string match CORE* [$master getType]]} {
        return "logic input"
    }
    return "other"
}
proc final_loads {net} {
    if {[dict exists $::final_cache [$net getName]]} {
        return [dict get $::final_cache [$net getName]]
    }
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [output_iterm $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
                continue
            }
            lappend loads [list [load_class $iterm] "[plain [$inst getName]]/[[$iterm getMTerm] getName]" \
                [[$iterm getMTerm] getName]]
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list "output port" [$bterm getName] port]
            }
        }
    }
    dict set ::final_cache [$net getName] $loads
    return $loads
}

# Root of a repeater: the net and driver upstream of its chain of repeaters
set root_cache {}
proc root_of {inst} {
    set chain {}
    set current $inst
    while {1} {
        set input [input_iterm $current]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return [list "" "" "no driver: [plain [$current getName]] has no single connected input"]
        }
        set net [$input getNet]
        if {[dict exists $::root_cache [$net getName]]} {
            set root [dict get $::root_cache [$net getName]]
            break
        }
        lappend chain [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
            if {[llength $ports] > 0} {
                set root [list $net "port [lindex $ports 0]" "input port"]
            } else {
                set root [list "" "" "no driver on net [$net getName]"]
            }
            break
        }
        set driver_inst [$driver getInst]
        if {![is_repeater $driver_inst]} {
            set master [$driver_inst getMaster]
            if {[$master isBlock]} {
                set kind "memory output"
            } elseif {[is_register [$master getName]]} {
                set kind "register output"
            } elseif {[string match sg13g2_tie* [$master getName]]} {
                set kind "tie cell"
            } else {
                set kind "logic output"
            }
            set root [list $net "[plain [$driver_inst getName]]/[[$driver getMTerm] getName] ([$master getName])" $kind]
            break
        }
        if {[llength $chain] > 1000} {
            return [list "" "" "loop of repeaters through [plain [$inst getName]]"]
        }
        set current $driver_inst
    }
    foreach net_name $chain {
        dict set ::root_cache $net_name $root
    }
    return $root
}

proc add {name_of_dict key area} {
    upvar $name_of_dict table
    if {![dict exists $table $key]} {
        dict set table $key {0 0.0}
    }
    lassign [dict get $table $key] count sum
    dict set table $key [list [incr count] [expr {$sum + $area}]]
}
proc print_table {title table {order {}}} {
    puts [format "%-56s %7s %11s" $title cells "area um2"]
    set keys [expr {[llength $order] > 0 ? $order : [lsort [dict keys $table]]}]
    set total_count 0
    set total_area 0.0
    foreach key $keys {
        if {![dict exists $table $key]} {
            puts [format "  %-54s %7d %11.2f" $key 0 0.0]
            continue
        }
        lassign [dict get $table $key] count area
        puts [format "  %-54s %7d %11.2f" $key $count $area]
        incr total_count $count
        set total_area [expr {$total_area + $area}]
    }
    puts [format "  %-54s %7d %11.2f" total $total_count $total_area]
}

# Hold cells and repair buffers
set hold_by_class {}
set hold_by_master {}
set hold_memory_pins {}
set hold_other {}
set memory_pins_of {}
set repair_by_name {}
set repair_by_root_kind {}
set repair_by_root {}
set failed_traces {}
set holds 0
set repairs 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set area [area_um2 $master]
    if {[measure_is_hold $inst]} {
        incr holds
        add hold_by_master [$master getName] $area
        set out [output_iterm $inst]
        if {$out eq "" || [$out getNet] eq "NULL"} {
            lappend failed_traces "hold cell $name drives no net"
            continue
        }
        set classes {}
        foreach load [final_loads [$out getNet]] {
            lassign $load class pin pin_name
            if {$class ni $classes} {
                lappend classes $class
            }
            if {$class eq "memory input"} {
                regsub {\[[0-9]+\]$} $pin_name {} pattern
                dict set memory_pins_of $name $pattern 1
            } elseif {$class in {other "flop, other pin" "logic input"}} {
                dict set hold_other "$class: $pin_name" 1
            }
        }
        if {[llength $classes] == 0} {
            lappend failed_traces "hold cell $name reaches no load"
            continue
        }
        set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join [lsort $classes] { + }]"}]
        add hold_by_class $class $area
        if {[dict exists $memory_pins_of $name]} {
            foreach pattern [dict keys [dict get $memory_pins_of $name]] {
                add hold_memory_pins $pattern $area
            }
        }
        continue
    }
    set kind [repair_kind $name]
    if {$kind eq ""} {
        continue
    }
    incr repairs
    add repair_by_name "$kind ([$master getName])" $area
    lassign [root_of $inst] net driver root_kind
    if {$net eq ""} {
        lappend failed_traces "repair buffer $name: $root_kind"
        continue
    }
    add repair_by_root_kind $root_kind $area
    set key [$net getName]
    if {![dict exists $repair_by_root $key]} {
        dict set repair_by_root $key [list 0 0.0 $driver $net]
    }
    lassign [dict get $repair_by_root $key] count sum driver_text root_net
    dict set repair_by_root $key [list [incr count] [expr {$sum + $area}] $driver_text $root_net]
}
if {$holds + $repairs == 0} {
    measure_fail "no hold cell and no repair buffer in the database"
    measure_finish
}
foreach message [lrange $failed_traces 0 9] {
    measure_fail $message
}
if {[llength $failed_traces] > 10} {
    measure_fail "[expr {[llength $failed_traces] - 10}] further traces ended nowhere"
}

# Tables
puts ""
puts "hold cells: $holds"
print_table "hold cells by master" $hold_by_master
puts ""
set order {"flop scan input (SCD)" "flop data input (D)" "flop, other pin" "memory input" "output port" "logic input" other}
foreach key [lsort [dict keys $hold_by_class]] {
    if {$key ni $order} {
        lappend order $key
    }
}
print_table "hold cells by the class of their final loads" $hold_by_class $order
if {[dict size $hold_memory_pins] > 0} {
    puts ""
    print_table "hold cells reaching memory pins, by pin name" $hold_memory_pins
}
if {[dict size $hold_other] > 0} {
    puts ""
    puts "final loads of hold cells at logic inputs, other flop pins or other pins, by pin name:\
[join [lsort [dict keys $hold_other]] {; }]"
}

puts ""
puts "repair buffers: $repairs"
print_table "repair buffers by name and master" $repair_by_name
puts ""
print_table "repair buffers by the kind of their root driver" $repair_by_root_kind
puts ""
set roots {}
dict for {key entry} $repair_by_root {
    lappend roots [list $key {*}$entry]
}
set roots [lsort -integer -decreasing -index 1 [lsort -index 0 $roots]]
puts "root nets with the most repair buffers ([llength $roots] root nets in all)"
puts [format "%-40s %7s %9s %7s  %-30s %s" "root net" buffers "area um2" loads "load pins (most common)" driver]
foreach root [lrange $roots 0 [expr {$top_roots - 1}]] {
    lassign $root key count area driver net
    set loads [final_loads $net]
    set pin_counts {}
    foreach load $loads {
        dict incr pin_counts [lindex $load 2]
    }
    set common [lrange [lsort -integer -decreasing -stride 2 -index 1 $pin_counts] 0 3]
    set text [join [lmap {pin pin_count} $common {string cat "$pin $pin_count"}] {, }]
    puts [format "%-40s %7d %9.2f %7d  %-30s %s" [plain $key] $count $area [llength $loads] $text $driver]
}
set in_top 0
foreach root [lrange $roots 0 [expr {$top_roots - 1}]] {
    incr in_top [lindex $root 1]
}
puts [format "the %d root nets above hold %d of %d repair buffers" [expr {min($top_roots, [llength $roots])}] $in_top $repairs]

measure_finish
