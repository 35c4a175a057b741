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
