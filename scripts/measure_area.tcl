#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Standard-cell area growth from synthesis to a later stage, by cause:
#   scripts/measure_area.tcl [-synth SYNTH_ODB] [ODB] [-second ODB]
# ODB is a stage database after synthesis (default: the flow's newest), SYNTH_ODB the synthesis database
# (default: 1_synth.odb beside ODB, else in the base variant's folder). With -second, a second later database is
# compared with synthesis too, and the change between the two stages is shown for each class (for example the
# routed base variant and the variant eco give the ECO's share).
#
# Instances are matched by name. An instance in both databases whose master changed is a scan swap (a plain flop
# now a scan flop, counted at the scan flop of the same drive) or a resized cell (the rest of the change); an
# instance only in the later database is a new cell, one only in synthesis a removed cell, and both are
# classed by name and master with the rules below, the first that matches. Areas are the masters' LEF outlines,
# as scripts/measure_utilization.tcl counts them; macros are left out. Taps and fill are physical-only: they are
# shown, but are not part of the standard-cell area or its growth. Antenna diodes are standard cells and count.
# The classes must add up to the growth, and cells that no rule classes must stay within 1% of it.
source [file join [file dirname [info script]] measure_common.tcl]

set sum_tolerance_um2 0.1
set other_limit_percent 1.0
set other_patterns_shown 20
set expected_channels {b0/b1 b2/b3 b4/b5 b6/b7 pf vs}

# Classes in the order of the table
set classes {
    scan      "scan: flop swaps, lockup latch, chain buffers"
    clock     "clock tree and clock gates"
    hold      "hold cells"
    design    "slew, capacitance, fanout repair"
    timing    "timing repair: buffers, clones"
    resizing  "resizing"
    ports     "port buffers"
    ties      "tie cells"
    antenna   "antenna diodes"
    eco       "functional ECO of release 1.1"
    spare     "spare cells of release 1.2"
    removed   "buffers removed"
    other     "other cells"
}

# Rules for new and removed cells: class, what is matched (name, master, or the master's LEF class) and pattern;
# a row of the table shows the cells of one pattern, or of one master where the rule matches masters. The names
# are those that the flow's placement, clock tree and global routing databases show; tie cells, which carry the
# name of the cell they tie, are classed by master ahead of the name rules:
#   scan_lockup, scan_lockup_tie, scan_in_buffer_<N>, scan_out_buffer_<N>   scan stitching after placement
#   clkbuf_*, clkbuf_leaf_*, clkload<N>, delaybuf_<N>                      clock tree synthesis
#   memc_macro_clock_buffer_*                        memory clock buffers after the tree (memc_macro_clock_* before)
#   memc_clock_slew_buffer_<N>                       the flow's clock slew repair
#   memc_port_tap_buffer_<N>                         the ECO's earlier clock taps for late port registers
#   memc_long_net_buffer_<N>                         the ECO's buffers on long nets over a slew or capacitance limit
#   hold<N>                                          hold repair; delay cells count as hold cells whatever their name
#   input<N>, output<N>                              port buffers before global placement
#   place<N>                                         repair_design inside timing-driven global placement
#   wire<N>, max_cap<N>, fanout<N>, load_slew<N>     repair_design
#   rebuffer<N>                                      repair_timing
#   ANTENNA_<N> (sg13g2_antennanp)                   antenna repair after global routing
#   memc_clock_root_*                                release 1.2's buffers at the clock ports (flow/ihp/v12)
#   memc_clock_spare_leaf_*                          release 1.2's leaf buffers of spare flops far from registers
#   memc_spare_*                                     release 1.2's spare cells (flow/ihp/v12/spare_cells.tcl); its
#                                                    shared tie cells, memc_tie_*, are tie cells by master
#   memc_eco1_*, u_curblk.full_q[1]                  the functional ECO of release 1.1 (flow/ihp/eco1.tcl): its
#                                                    inverters and fillers, and the register that it renames from
#                                                    $_DFF_PN0_ to $_DFF_PN1_
# The resizer's other names, max_length<N> for repair_design and split<N> and clone<N> for repair_timing's load
# splitting and gate cloning, and the names of fill and taps, are classed too, though these runs showed none.
# Resizing is a master change of a synthesis cell, by repair_design or repair_timing alike.
set rules {
    physical master_class CORE_SPACER
    physical master_class CORE_WELLTAP
    physical master_class ENDCAP*
    physical name TAP_*
    physical name PHY_EDGE*
    physical name FILLER_*
    physical name memc_eco1_filler_*
    antenna  master sg13g2_antenna*
    antenna  name ANTENNA_*
    scan     name scan_lockup*
    scan     name scan_in_buffer_*
    scan     name scan_out_buffer_*
    ties     master sg13g2_tie*
    clock    name clkbuf_leaf_*
    clock    name clkbuf_*
    clock    name clkload*
    clock    name delaybuf_*
    clock    name memc_macro_clock_*
    clock    name memc_clock_slew_buffer_*
    clock    name memc_port_tap_buffer_*
    clock    name memc_clock_root_*
    clock    name memc_clock_spare_leaf_*
    clock    master sg13g2_slgcp*
    hold     name hold*
    hold     master sg13g2_dlygate*
    ports    name input*
    ports    name output*
    design   name place*
    design   name wire*
    design   name max_cap*
    design   name max_length*
    design   name fanout*
    design   name load_slew*
    design   name memc_long_net_buffer_*
    timing   name split*
    timing   name rebuffer*
    timing   name clone*
    eco      name memc_eco1_*
    eco      name u_curblk.full_q*1*_DFF_PN1_
    eco      name u_curblk.full_q*1*_DFF_PN0_
    spare    name memc_spare_*
}
# Removed cells that no rule classes: buffers and inverters go to 'buffers removed', the rest to 'other'
set removable_masters {sg13g2_buf_* sg13g2_inv_*}
# Cells a hold cell's fan-out cone passes through on its way to a memory pin
set repeater_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

# Arguments
set synth_given ""
set later_given ""
set second_given ""
for {set i 0} {$i < [llength $measure_args]} {incr i} {
    set word [lindex $measure_args $i]
    if {$word in {-synth -second} && $i + 1 >= [llength $measure_args]} {
        measure_fail "argument $word without a database"
        measure_finish
    }
    switch -- $word {
        -synth {
            set synth_given [measure_path [lindex $measure_args [incr i]]]
        }
        -second {
            set second_given [measure_path [lindex $measure_args [incr i]]]
        }
        default {
            if {[string match -* $word] || $later_given ne ""} {
                measure_fail "argument $word: usage scripts/measure_area.tcl \[-synth SYNTH_ODB\] \[ODB\] \[-second ODB\]"
                measure_finish
            }
            set later_given [measure_path $word]
        }
    }
}
if {$later_given eq ""} {
    set later_given [measure_default_odb]
    if {$later_given eq ""} {
        measure_fail "no stage database in the flow's results, and none given"
        measure_finish
    }
}
if {$synth_given eq ""} {
    set synth_given [file join [file dirname $later_given] 1_synth.odb]
    set base_synth [file join [file dirname [file dirname $later_given]] base 1_synth.odb]
    if {![file exists $synth_given] && [file exists $base_synth]} {
        set synth_given $base_synth
    }
}
if {[file normalize $synth_given] eq [file normalize $later_given]} {
    measure_fail "the later database $later_given is the synthesis database"
    measure_finish
}

# Instances of a block without its macros: name -> {master area master_class scan}, area in database units
# squared; the masters' data is kept in ::master_data by block
proc instances {block} {
    set insts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set key "$block/[$master getName]"
        if {![info exists ::master_data($key)]} {
            set scan [expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
            set ::master_data($key) [list [$master getName] [expr {[$master getWidth] * [$master getHeight]}] \
                [$master getType] $scan]
        }
        dict set insts [$inst getName] $::master_data($key)
    }
    return $insts
}

proc macro_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

# Standard cells of an instance dictionary, without taps and fill: {count area}
proc standard_area {insts} {
    set count 0
    set area 0
    dict for {name entry} $insts {
        lassign $entry master master_area master_class scan
        if {[lindex [classify $name $master $master_class] 0] ne "physical"} {
            incr count
            incr area $master_area
        }
    }
    return [list $count $area]
}

# Class and kind of a new or removed cell; the kind is the pattern that matched
proc classify {name master_name master_class} {
    foreach {class field pattern} $::rules {
        switch -- $field {
            name {
                set value $name
            }
            master {
                set value $master_name
            }
            default {
                set value $master_class
            }
        }
        if {[string match $pattern $value]} {
            return [list $class [expr {$field eq "master" ? $master_name : $pattern}]]
        }
    }
    return {other ""}
}

proc matches_any {value patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $value]} {
            return 1
        }
    }
    return 0
}

# Name pattern of an unclassed cell: digits as N, without escapes
proc name_pattern {name} {
    return [regsub -all {[0-9]+} [string map {\\ {}} $name] N]
}

# Memory input pins that a cell's fan-out cone reaches through repeaters, by pin name without bit index
proc memory_pins {inst} {
    set pins {}
    set seen [dict create [$inst getName] 1]
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                set load_master [$load_inst getMaster]
                if {[$load_master isBlock]} {
                    dict set pins [regsub {\[[0-9]+\]$} [[$load getMTerm] getName] ""] 1
                } elseif {[matches_any [$load_master getName] $::repeater_masters] && ![dict exists $seen [$load_inst getName]]} {
                    dict set seen [$load_inst getName] 1
                    lappend pending $load_inst
                }
            }
        }
    }
    if {[dict size $pins] == 0} {
        return "(no memory pin)"
    }
    return [join [lsort [dict keys $pins]] +]
}

# Adds a cell count and an area to a row of a result, given by its path of keys
proc add {result_name path count area} {
    upvar 1 $result_name result
    if {[dict exists $result {*}$path]} {
        lassign [dict get $result {*}$path] old_count old_area
        set count [expr {$old_count + $count}]
        set area [expr {$old_area + $area}]
    }
    dict set result {*}$path [list $count $area]
}

proc total_of {result key} {
    set count 0
    set area 0
    if {[dict exists $result $key]} {
        dict for {kind entry} [dict get $result $key] {
            lassign $entry kind_count kind_area
            incr count $kind_count
            incr area $kind_area
        }
    }
    return [list $count $area]
}

# Comparison of the synthesis instances with a later block: a dictionary of
#   classes  class -> kind -> {count area}       growth by class, areas in database units squared
#   physical kind -> {count area}                taps and fill of the later block
#   channels channel -> {count area}             new hold cells by channel
#   pins     memory pins -> {count area}         new hold cells by the memory pins they drive
#   others   pattern -> {count area}             unclassed cells, removed ones as negative counts
#   before, after, growth                        standard-cell areas and their difference
proc compare {synth later_block} {
    set later [instances $later_block]
    set result [dict create classes {} physical {} channels {} pins {} others {}]
    set hold_insts {}
    dict for {name entry} $later {
        lassign $entry master area master_class scan
        if {[dict exists $synth $name]} {
            lassign [dict get $synth $name] old_master old_area old_class old_scan
            set class [lindex [classify $name $master $master_class] 0]
            if {$class eq "physical"} {
                add result [list physical $master] 1 $area
                continue
            }
            if {$old_master eq $master} {
                continue
            }
            set kind [lindex [classify $name $old_master $old_class] 0]
            set kind [expr {$kind eq "other" ? "synthesis cells" : "$kind cells"}]
            if {$scan && !$old_scan} {
                # Scan swap at the scan flop of the old drive; a different drive is resizing
                set equivalent [regsub {^sg13g2_} $old_master sg13g2_s]
                set equivalent_master [[$later_block getDataBase] findMaster $equivalent]
                if {$equivalent_master eq "NULL"} {
                    set equivalent $master
                    set equivalent_area $area
                } else {
                    set equivalent_area [expr {[$equivalent_master getWidth] * [$equivalent_master getHeight]}]
                }
                add result [list classes scan "$old_master -> $equivalent"] 1 [expr {$equivalent_area - $old_area}]
                if {$equivalent ne $master} {
                    add result [list classes resizing $kind] 1 [expr {$area - $equivalent_area}]
                }
            } else {
                add result [list classes resizing $kind] 1 [expr {$area - $old_area}]
            }
            continue
        }
        lassign [classify $name $master $master_class] class kind
        if {$class eq "physical"} {
            add result [list physical $master] 1 $area
            continue
        }
        add result [list classes $class $kind] 1 $area
        if {$class eq "hold"} {
            lappend hold_insts $name $area
        } elseif {$class eq "other"} {
            add result [list others "new [name_pattern $name] ($master)"] 1 $area
        }
    }
    dict for {name entry} $synth {
        if {[dict exists $later $name]} {
            continue
        }
        lassign $entry master area master_class scan
        lassign [classify $name $master $master_class] class kind
        if {$class eq "physical"} {
            continue
        }
        if {$class eq "other" && [matches_any $master $::removable_masters]} {
            set class removed
            set kind $master
        }
        add result [list classes $class $kind] -1 [expr {-$area}]
        if {$class eq "other"} {
            add result [list others "removed [name_pattern $name] ($master)"] -1 [expr {-$area}]
        }
    }

    # New hold cells by channel and by the memory pins they drive
    if {[llength $hold_insts] > 0} {
        set channels [measure_channels $later_block]
        set found [lsort [dict keys $channels]]
        if {$found ne [lsort $::expected_channels]} {
            measure_fail "channels found {$found}, expected {$::expected_channels}"
        }
        foreach {name area} $hold_insts {
            set inst [$later_block findInst $name]
            set channel [measure_channel_of $channels $inst]
            add result [list channels [expr {$channel eq "" ? "elsewhere" : $channel}]] 1 $area
            add result [list pins [memory_pins $inst]] 1 $area
        }
    }
    # The growth itself, counted apart from the classes
    set before [lindex [standard_area $synth] 1]
    set after [lindex [standard_area $later] 1]
    dict set result before $before
    dict set result after $after
    dict set result growth [expr {$after - $before}]
    return $result
}

# Entry of a result, zero where it has none
proc entry_of {result args} {
    if {[dict exists $result {*}$args]} {
        return [dict get $result {*}$args]
    }
    return {0 0}
}

# Change between two results, row by row
proc difference {first second} {
    set result [dict create classes {} physical {} channels {} pins {} others {}]
    foreach class [dict keys $::class_names] {
        set kinds {}
        foreach side [list $first $second] {
            if {[dict exists $side classes $class]} {
                lappend kinds {*}[dict keys [dict get $side classes $class]]
            }
        }
        foreach kind [lsort -unique $kinds] {
            lassign [entry_of $first classes $class $kind] count_a area_a
            lassign [entry_of $second classes $class $kind] count_b area_b
            dict set result classes $class $kind [list [expr {$count_b - $count_a}] [expr {$area_b - $area_a}]]
        }
    }
    foreach part {physical channels pins others} {
        foreach key [lsort -unique [concat [dict keys [dict get $first $part]] [dict keys [dict get $second $part]]]] {
            lassign [entry_of $first $part $key] count_a area_a
            lassign [entry_of $second $part $key] count_b area_b
            dict set result $part $key [list [expr {$count_b - $count_a}] [expr {$area_b - $area_a}]]
        }
    }
    dict set result before [dict get $first after]
    dict set result after [dict get $second after]
    dict set result growth [expr {[dict get $second growth] - [dict get $first growth]}]
    return $result
}

# Checks of one comparison: the classes add up to the growth, and unclassed cells stay within the limit
proc check {label result} {
    set sum 0
    foreach class [dict keys $::class_names] {
        incr sum [lindex [total_of [dict get $result classes] $class] 1]
    }
    set growth [dict get $result growth]
    set gap [expr {abs([um2 $sum] - [um2 $growth])}]
    if {$gap > $::sum_tolerance_um2} {
        measure_fail [format "%s: the classes add up to %.2f um2, the growth is %.2f um2" $label [um2 $sum] [um2 $growth]]
    }
    set other 0
    dict for {pattern entry} [dict get $result others] {
        incr other [expr {abs([lindex $entry 1])}]
    }
    set limit [expr {$::other_limit_percent / 100.0 * abs([um2 $growth])}]
    if {[um2 $other] > $limit} {
        measure_fail [format "%s: %.2f um2 of cells in no class, more than %.0f%% of the growth (%.2f um2)" \
            $label [um2 $other] $::other_limit_percent $limit]
    }
    return [list $sum $other]
}

proc um2 {area} {
    return [expr {double($area) / $::dbu / $::dbu}]
}

proc share {area growth} {
    if {$growth == 0} {
        return "-"
    }
    return [format "%.1f%%" [expr {100.0 * $area / $growth}]]
}

# Table of one or more results side by side: rows of label and key path into each result
proc table {title results rows} {
    set labels [format "%-46s" ""]
    set column 0
    foreach {label result} $results {
        append labels [format " | %-29s" "([incr column])"]
    }
    puts $labels
    set header [format "%-46s" $title]
    foreach {label result} $results {
        append header [format " | %8s %12s %7s" cells um2 share]
    }
    puts $header
    foreach row $rows {
        lassign $row text path
        set line [format "%-46s" $text]
        foreach {label result} $results {
            if {[lindex $path 0] eq "class"} {
                lassign [total_of [dict get $result classes] [lindex $path 1]] count area
            } else {
                lassign [entry_of $result {*}$path] count area
            }
            set part_share [expr {[lindex $path 0] eq "physical" ? "-" : [share $area [dict get $result growth]]}]
            append line [format " | %8d %12.2f %7s" $count [um2 $area] $part_share]
        }
        puts $line
    }
}

set class_names $classes

# Databases
set synth_block [measure_read_other_odb $synth_given]
set later_block [measure_read_other_odb $later_given]
set blocks [list $synth_block $later_block]
if {$second_given ne ""} {
    set second_block [measure_read_other_odb $second_given]
    lappend blocks $second_block
}
set dbu [$synth_block getDbUnitsPerMicron]
foreach block $blocks {
    if {[$block getDbUnitsPerMicron] != $dbu} {
        measure_fail "the databases differ in their units: $dbu and [$block getDbUnitsPerMicron] a micron"
        measure_finish
    }
    if {[$block getName] ne [$synth_block getName]} {
        measure_fail "the databases hold different designs: [$synth_block getName] and [$block getName]"
        measure_finish
    }
}
set synth [instances $synth_block]
if {[dict size $synth] == 0} {
    measure_fail "no standard cells in the synthesis database"
    measure_finish
}
dict for {name entry} $synth {
    lassign $entry master area master_class scan
    if {[lindex [classify $name $master $master_class] 0] eq "physical"} {
        measure_fail "the synthesis database holds physical-only cells; it is not a synthesis database"
        break
    }
}

set results [list "synthesis to [file tail $later_given]" [compare $synth $later_block]]
if {$second_given ne ""} {
    set second_result [compare $synth $second_block]
    set change [difference [lindex $results 1] $second_result]
    lappend results "synthesis to [file tail $second_given]" $second_result
    lappend results "[file tail $later_given] to [file tail $second_given]" $change
}

# Areas of each database
set paths [list $synth_given $later_given]
if {$second_given ne ""} {
    lappend paths $second_given
}
puts ""
puts [format "%-12s %8s %14s %7s %8s %14s  %s" database cells "cell um2" macros physical "physical um2" path]
set labels {synthesis later second}
foreach block $blocks path $paths label [lrange $labels 0 [expr {[llength $blocks] - 1}]] {
    set insts [instances $block]
    lassign [standard_area $insts] count area
    set physical_count [expr {[dict size $insts] - $count}]
    set physical_area 0
    dict for {name entry} $insts {
        incr physical_area [lindex $entry 1]
    }
    set physical_area [expr {$physical_area - $area}]
    puts [format "%-12s %8d %14.2f %7d %8d %14.2f  %s" $label $count [um2 $area] [macro_count $block] \
        $physical_count [um2 $physical_area] $path]
    if {[macro_count $block] != [macro_count $synth_block]} {
        measure_note "$label holds [macro_count $block] macros, synthesis [macro_count $synth_block]"
    }
}
puts "cell um2: standard cells without macros, taps and fill, antenna diodes included (scripts/measure_utilization.tcl\
counts taps too)"

# Growth by class
set column 0
foreach {label result} $results {
    set before [um2 [dict get $result before]]
    set after [um2 [dict get $result after]]
    puts [format "(%d) %s: %.2f um2 to %.2f um2, growth %+.2f um2 (%+.1f%%)" [incr column] $label $before $after \
        [expr {$after - $before}] [expr {$before > 0 ? 100.0 * ($after - $before) / $before : 0.0}]]
}
puts ""
set rows {}
foreach {class text} $classes {
    lappend rows [list $text [list class $class]]
    set kinds {}
    foreach {label result} $results {
        if {[dict exists $result classes $class]} {
            lappend kinds {*}[dict keys [dict get $result classes $class]]
        }
    }
    foreach kind [lsort -unique $kinds] {
        lappend rows [list "  [expr {$kind eq "" ? "(no name rule)" : $kind}]" [list classes $class $kind]]
    }
}
table "class" $results $rows
set line [format "%-46s" "total of the classes"]
foreach {label result} $results {
    set sum 0
    foreach class [dict keys $class_names] {
        incr sum [lindex [total_of [dict get $result classes] $class] 1]
    }
    append line [format " | %8s %12.2f %7s" "" [um2 $sum] [share $sum [dict get $result growth]]]
}
puts $line
set line [format "%-46s" "growth of the standard-cell area"]
foreach {label result} $results {
    append line [format " | %8s %12.2f %7s" "" [um2 [dict get $result growth]] ""]
}
puts $line

# Physical-only cells, outside the growth
set physical_rows {}
set kinds {}
foreach {label result} $results {
    lappend kinds {*}[dict keys [dict get $result physical]]
}
foreach kind [lsort -unique $kinds] {
    lappend physical_rows [list "  $kind" [list physical $kind]]
}
puts ""
if {[llength $physical_rows] == 0} {
    puts "taps and fill (physical-only, outside the growth): none"
} else {
    table "taps and fill (physical-only, outside growth)" $results $physical_rows
}

# Hold cells by channel and by memory pin
set hold_shown 0
foreach {part title} {channels "hold cells by channel" pins "hold cells by the memory pins they drive"} {
    set keys {}
    foreach {label result} $results {
        lappend keys {*}[dict keys [dict get $result $part]]
    }
    puts ""
    if {[llength $keys] == 0} {
        puts "$title: no hold cells"
        continue
    }
    if {$part eq "channels"} {
        lappend keys {*}$expected_channels
    }
    set part_rows {}
    foreach key [lsort -unique $keys] {
        lappend part_rows [list "  $key" [list $part $key]]
    }
    table $title $results $part_rows
    set hold_shown 1
}
if {$hold_shown} {
    puts "channels as scripts/measure_hold_cells.tcl finds them, by the centre of each cell; memory pins as the cell's\
fan-out cone reaches them through buffers, inverters and delay cells"
}

# Unclassed cells
foreach {label result} $results {
    set others [dict get $result others]
    if {[dict size $others] == 0} {
        continue
    }
    puts ""
    puts "cells in no class, $label (first $other_patterns_shown name patterns of [dict size $others]):"
    set listed {}
    dict for {pattern entry} $others {
        lappend listed [list $pattern {*}$entry [expr {abs([lindex $entry 1])}]]
    }
    foreach item [lrange [lsort -integer -decreasing -index 3 [lsort -index 0 $listed]] 0 [expr {$other_patterns_shown - 1}]] {
        lassign $item pattern count area
        puts [format "  %-60s %8d %12.2f" $pattern $count [um2 $area]]
    }
}

# Checks
puts ""
foreach {label result} $results {
    lassign [check $label $result] sum other
    puts [format "%s: classes add up to %.2f of %.2f um2; cells in no class %.2f um2 (limit %.0f%% of the growth)" \
        $label [um2 $sum] [um2 [dict get $result growth]] [um2 $other] $other_limit_percent]
}

measure_finish
