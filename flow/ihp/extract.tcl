# Parasitics of a routed database as sign-off reads them: one extraction with the kit's nominal rules, whose
# capacitance is scaled for each corner by the spread of the kit's other rule sets (1.12 for the slow corner's
# maximum, 0.88 for the fast corner's minimum, 1 at typical), and read into the timer corner by corner. The flow's
# own final report reads one nominal extraction at every corner, which read the slow corner's long nets about
# 12% light.

proc memc_capacitance_scale {corner} {
    switch -- $corner {
        slow {
            return 1.12
        }
        typ {
            return 1.0
        }
        fast {
            return 0.88
        }
    }
    error "memc extraction: no capacitance scale for corner $corner"
}

# Extracts the loaded database into folder, one SPEF for each corner of ::env(CORNERS). Extraction changes the
# database's wires (it drops the router's patches), so a session that routes afterwards must not extract: it reads
# the files that a session of their own wrote.
proc memc_write_spef {folder} {
    file mkdir $folder
    set raw [file join $folder nominal.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $raw
    if {[catch {exec grep -c -m1 {^\*C_UNIT 1 PF$} $raw}] || [catch {exec grep -c -m1 {^\*D_NET} $raw}]} {
        error "memc extraction: $raw holds no routed net or no capacitance unit of 1 PF"
    }
    # A flat name may hold a slash, which the reader would take for a level of hierarchy
    set divider /
    set names [exec sed -n {/^\*NAME_MAP/,/^\*PORTS/p} $raw]
    if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} $names]} {
        set divider |
    }
    foreach corner $::env(CORNERS) {
        set scale [memc_capacitance_scale $corner]
        set edits [list -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/"]
        if {$divider ne "/"} {
            lappend edits -e "0,/^\\*DIVIDER \\/\$/s//*DIVIDER $divider/"
        }
        exec sed {*}$edits $raw > [file join $folder $corner.spef]
    }
    set stream [open [file join $folder divider] w]
    puts $stream $divider
    close $stream
    file delete $raw
}

# Reads the SPEF of each corner of ::env(CORNERS) from folder
proc memc_read_spef {folder} {
    set stream [open [file join $folder divider]]
    set divider [string trim [read $stream]]
    close $stream
    foreach corner $::env(CORNERS) {
        sta::set_path_divider $divider
        read_spef -corner $corner [file join $folder $corner.spef]
        sta::set_path_divider /
    }
}

proc memc_extract {folder} {
    memc_write_spef $folder
    memc_read_spef $folder
}

# Worst setup and hold slack at each corner, one line each, for the run record
proc memc_report_corners {label} {
    foreach corner $::env(CORNERS) {
        puts [format "memc slack %s: corner %s setup %.3f hold %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}
