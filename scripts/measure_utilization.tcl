#!/bin/sh
# Run by OpenROAD, which passes a script no arguments: the shell line below hands them over in the environment \
MEMC_MEASURE_ARGS="$*" exec openroad -threads "${NUM_CORES:-4}" -no_splash -exit "$0"

# Areas, utilization and aspect ratio of a database: scripts/measure_utilization.tcl [ODB]
source [file join [file dirname [info script]] measure_common.tcl]

# Targets: 52% of the core and 1.6 to 1. The clock tree and hold repair come after placement and add cells, so
# at the clock tree stage the placed cells are held to the target and all cells to a ceiling above it; a routed
# database holds all its cells to the target.
set target_utilization 52.0
set utilization_tolerance 2.0
set utilization_ceiling 57.0
set target_aspect_ratio 1.6
set aspect_ratio_tolerance 0.01
set wrappers {b0 b1 b2 b3 b4 b5 b6 b7 vs pf}
set tree_patterns {clkbuf_* clkload* delaybuf_*}
set hold_patterns {hold*}

set odb [measure_read_odb [expr {[llength $measure_args] > 0 ? [measure_path [lindex $measure_args 0]] : ""}]]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [measure_um [$core dx]]
set core_height [measure_um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    measure_fail "core area is empty"
    measure_finish
}

# Memories: each wrapper holds one macro
foreach wrapper $wrappers {
    if {[measure_macro $wrapper] eq ""} {
        measure_fail "no single macro $wrapper/u_macro"
    }
}

# Areas by kind of instance
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set macro_area 0.0
set macro_count 0
set cell_area 0.0
set cell_count 0
set tree_area 0.0
set tree_count 0
set hold_area 0.0
set hold_count 0
set fill_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[measure_um [$master getWidth]] * [measure_um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isFiller]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[matches [$inst getName] $tree_patterns]} {
            set tree_area [expr {$tree_area + $area}]
            incr tree_count
        } elseif {[matches [$inst getName] $hold_patterns]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
}
if {$macro_count != [llength $wrappers]} {
    measure_fail "$macro_count macros in the database, [llength $wrappers] expected"
}
if {$cell_count == 0} {
    measure_fail "no standard cells in the database"
}
if {$unplaced > 0} {
    measure_fail "$unplaced instances are not placed"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed_area [expr {$cell_area - $tree_area - $hold_area}]
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
set aspect_ratio [expr {$core_width / $core_height}]
set stage [measure_stage $odb]

# Table
puts [format "%-34s %22s %20s %s" figure value target verdict]
proc row {figure value target verdict} {
    puts [format "%-34s %22s %20s %s" $figure $value $target $verdict]
}
row "core" [format "%.2f x %.2f um" $core_width $core_height] "" ""
row "core area (um2)" [format "%.0f" $core_area] "" ""
row "macro area (um2, $macro_count macros)" [format "%.0f" $macro_area] "" ""
row "standard-cell area (um2)" [format "%.0f" $cell_area] "" ""
row "  of which clock tree (um2)" [format "%.0f" $tree_area] "$tree_count cells" ""
row "  of which hold repair (um2)" [format "%.0f" $hold_area] "$hold_count cells" ""
row "fill (um2, left out)" [format "%.0f" $fill_area] "" ""

# Aspect ratio
set verdict [expr {abs($aspect_ratio - $target_aspect_ratio) <= $aspect_ratio_tolerance * $target_aspect_ratio ? "pass" : "FAIL"}]
row "aspect ratio" [format "%.4f" $aspect_ratio] [format "%.1f +-%.0f%%" $target_aspect_ratio [expr {100 * $aspect_ratio_tolerance}]] $verdict
if {$verdict ne "pass"} {
    measure_fail [format "aspect ratio %.4f, target %.1f" $aspect_ratio $target_aspect_ratio]
}

# Utilization
set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$target_utilization + $utilization_tolerance}]
set label [expr {$tree_count + $hold_count > 0 ? "utilization, placed cells (%)" : "utilization (%)"}]
if {$stage >= 5} {
    # A routed database: the placed cells alone are shown, all cells are held to the target below
    row $label [format "%.2f" $placed_utilization] "" ""
} else {
    set verdict [expr {$placed_utilization >= $low && $placed_utilization <= $high ? "pass" : "FAIL"}]
    row $label [format "%.2f" $placed_utilization] [format "%.0f +-%.0f points" $target_utilization $utilization_tolerance] $verdict
    if {$verdict ne "pass"} {
        measure_fail [format "utilization %.2f%%, target %.0f%% +-%.0f points" $placed_utilization $target_utilization $utilization_tolerance]
    }
}
if {$stage >= 5} {
    set verdict [expr {$utilization >= $low && $utilization <= $high ? "pass" : "FAIL"}]
    row "utilization, all cells (%)" [format "%.2f" $utilization] [format "%.0f +-%.0f points" $target_utilization $utilization_tolerance] $verdict
    if {$verdict ne "pass"} {
        measure_fail [format "routed utilization %.2f%%, target %.0f%% +-%.0f points" $utilization $target_utilization $utilization_tolerance]
    }
} elseif {$tree_count + $hold_count > 0 || $stage > 3} {
    set verdict [expr {$utilization <= $utilization_ceiling ? "pass" : "FAIL"}]
    row "utilization, all cells (%)" [format "%.2f" $utilization] [format "at most %.0f" $utilization_ceiling] $verdict
    if {$verdict ne "pass"} {
        measure_fail [format "utilization with the clock tree and hold cells %.2f%%, ceiling %.0f%%" $utilization $utilization_ceiling]
    }
}

measure_finish
