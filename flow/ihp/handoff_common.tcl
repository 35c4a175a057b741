# Procedures that the hand-off sessions share (flow/handoff.mk runs each session)

# The value of an environment variable that the make target sets; a missing one stops the session
proc handoff_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "memc hand-off: $name is not set"
    }
    return $::env($name)
}

# The database of the views. The hand-off writes a flat block's views: a database that holds a module hierarchy
# stops here, since its extracted net names would differ from those of the written netlist.
proc handoff_read_db {} {
    set odb [handoff_env HANDOFF_ODB]
    if {![file exists $odb]} {
        error "memc hand-off: no database $odb"
    }
    read_db $odb
    if {[[ord::get_db] hasHierarchy]} {
        error "memc hand-off: $odb holds a module hierarchy; the hand-off takes a flat database"
    }
    return [ord::get_db_block]
}

# Liberty files of a corner, named as sign-off names its corners (slow_1p08V_125C and so on): the flow's
# SLOW_LIB_FILES, TYP_LIB_FILES or FAST_LIB_FILES, the memories' views among them
proc handoff_corner_libs {corner} {
    set role [lindex [split $corner _] 0]
    if {$role ni {slow typ fast}} {
        error "memc hand-off: corner $corner is none of slow_*, typ_*, fast_*"
    }
    return [handoff_env [string toupper $role]_LIB_FILES]
}

# Parasitics of the views: the corner's extracted SPEF, read with the path divider that its header names, or
# wires estimated from placement (a database that is not routed yet)
proc handoff_parasitics {top corner} {
    set mode [handoff_env HANDOFF_PARASITICS]
    if {$mode eq "spef"} {
        set spef [file join [handoff_env HANDOFF_DIR] spef ${top}_$corner.spef]
        if {![file exists $spef]} {
            error "memc hand-off: no SPEF $spef"
        }
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    } elseif {$mode eq "placement"} {
        source [file join [handoff_env PLATFORM_DIR] setRC.tcl]
        estimate_parasitics -placement
    } else {
        error "memc hand-off: HANDOFF_PARASITICS is spef or placement, not $mode"
    }
    return $mode
}
