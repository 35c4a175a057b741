# Arguments, database and verdict of the measurement scripts, run from the repository root

set measure_root [file dirname [file dirname [file normalize [info script]]]]
set measure_caller_dir [pwd]
set measure_failures 0

# OpenROAD passes no arguments to its script; the shell line at the top of each script hands them over here
set measure_args {}
if {[info exists ::env(MEMC_MEASURE_ARGS)]} {
    set measure_args [regexp -all -inline {\S+} $::env(MEMC_MEASURE_ARGS)]
}

proc measure_fail {message} {
    puts "FAIL $message"
    incr ::measure_failures
}

proc measure_note {message} {
    puts "note: $message"
}

# A path as the caller gave it, before the script moves to the repository root
proc measure_path {path} {
    return [file normalize [file join $::measure_caller_dir $path]]
}

# Newest stage database of the flow: the highest stage of the form N_name.odb, each stage counted only while it
# is no older than the one before, so that a stage left from an earlier run is passed over
proc measure_default_odb {} {
    if {[info exists ::env(MEMC_RESULTS)]} {
        set results $::env(MEMC_RESULTS)
    } else {
        set results [file join $::measure_root build memc results ihp-sg13g2 memc base]
    }
    set stages {}
    foreach path [glob -nocomplain -directory $results {[0-9]_*.odb}] {
        if {[regexp {^([0-9])_[a-z]+\.odb$} [file tail $path] -> stage]} {
            lappend stages [list $stage $path]
        }
    }
    set best ""
    foreach entry [lsort -integer -index 0 $stages] {
        set path [lindex $entry 1]
        if {$best ne "" && [file mtime $path] < [file mtime $best]} {
            break
        }
        set best $path
    }
    return $best
}

# Stage number of a flow database, from its name; -1 for another name
proc measure_stage {path} {
    if {[regexp {^([0-9])_} [file tail $path] -> stage]} {
        return $stage
    }
    return -1
}

# Database from the first argument or the flow's newest; a missing or unreadable file stops the script
proc measure_read_odb {given} {
    if {$given eq ""} {
        set given [measure_default_odb]
        if {$given eq ""} {
            measure_fail "no stage database in the flow's results, and none given"
            measure_finish
        }
    }
    if {![file readable $given]} {
        measure_fail "database $given cannot be read"
        measure_finish
    }
    if {[catch {read_db $given} message]} {
        measure_fail "database $given: $message"
        measure_finish
    }
    puts "database: $given"
    return $given
}

proc measure_um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Memory macro of a wrapper, or an empty string
proc measure_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# A further database of the same session, in a database object of its own (OpenROAD holds one design); a
# missing or unreadable file stops the script. Returns its block.
proc measure_read_other_odb {path} {
    if {![file readable $path]} {
        measure_fail "database $path cannot be read"
        measure_finish
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        measure_fail "database $path: $message"
        measure_finish
    }
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        measure_fail "database $path holds no design"
        measure_finish
    }
    puts "database: $path"
    return [[$db getChip] getBlock]
}

# Side that a macro's signal pins face: north, south or mixed
proc measure_pin_side {inst} {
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

# Macro channels of a block, as a dictionary of label and region {x1 y1 x2 y2} in database units. A channel is the
# strip in front of a macro's pins, up to the nearest macro across it whose x range overlaps, or to the core edge,
# as wide as the macros it lies between; two macros with pins facing each other share one channel, labelled
# north/south. A block without macros stops the script.
proc measure_channels {block} {
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
            measure_fail "macro [$inst getName] is in no wrapper"
            continue
        }
        set box [$inst getBBox]
        dict set macros $wrapper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [measure_pin_side $inst]]
    }
    if {[dict size $macros] == 0} {
        measure_fail "no macros in the database"
        measure_finish
    }
    set channels {}
    dict for {name box} $macros {
        lassign $box x1 y1 x2 y2 side
        if {$side eq "mixed"} {
            measure_fail "macro $name has pins on both of its long sides"
            continue
        }
        set nearest ""
        set nearest_gap ""
        dict for {other other_box} $macros {
            if {$other eq $name} {
                continue
            }
            lassign $other_box ox1 oy1 ox2 oy2 other_side
            if {$ox2 <= $x1 || $ox1 >= $x2} {
                continue
            }
            set gap [expr {$side eq "south" ? $y1 - $oy2 : $oy1 - $y2}]
            if {$gap < 0} {
                continue
            }
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $other
                set nearest_gap $gap
            }
        }
        if {$nearest eq ""} {
            set region [expr {$side eq "south" ? [list $x1 [$core yMin] $x2 $y1] : [list $x1 $y2 $x2 [$core yMax]]}]
            dict set channels $name $region
            continue
        }
        lassign [dict get $macros $nearest] ox1 oy1 ox2 oy2 other_side
        set facing [expr {($side eq "south" && $other_side eq "north") || ($side eq "north" && $other_side eq "south")}]
        set cx1 [expr {max($x1, $ox1)}]
        set cx2 [expr {min($x2, $ox2)}]
        if {$side eq "south"} {
            set region [list $cx1 $oy2 $cx2 $y1]
            set label [expr {$facing ? "$name/$nearest" : $name}]
        } else {
            set region [list $cx1 $y2 $cx2 $oy1]
            set label [expr {$facing ? "$nearest/$name" : $name}]
        }
        dict set channels $label $region
    }
    return $channels
}

# Channel that holds the centre of an instance, or an empty string
proc measure_channel_of {channels inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {label region} $channels {
        lassign $region rx1 ry1 rx2 ry2
        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
            return $label
        }
    }
    return ""
}

# Hold-repair cell: named hold<N>, or a delay cell whatever its name
proc measure_is_hold {inst} {
    return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# Verdict and exit status
proc measure_finish {} {
    if {$::measure_failures > 0} {
        puts "MEASURE FAIL: $::measure_failures failures"
        exit 1
    }
    puts "MEASURE PASS"
    exit 0
}

cd $measure_root
