# Functional ECO of release 1.1 on the routed database of release 1.0 (design review R17): the register
# u_curblk.full_q[1] resets to 1 instead of 0. The kit has no scan flop that sets and that may be used (its
# sg13g2_sdfbbp_1 is marked dont_use and obsolete), so the change is made as synthesis of the patched RTL makes it:
# the reset-only scan flop stays in its place and stores the inverse, with one inverter ahead of D and one after Q
# that drives the old output net to its loads. The scan chain keeps its order and takes the stored bit from Q
# directly, so shift passes bits through unchanged. The flop takes the name that synthesis gives the register
# ($_DFF_PN1_, a flop set by the reset), so that equivalence pairs it with that netlist's register. Each inverter
# goes into the nearest run of filler cells wide enough for it; the run's fillers go and any sites left over get
# new fillers. No other cell moves. Only the nets whose pins changed lose their wires; global routing is
# incremental and detailed routing repairs the open nets.
#
# Timing is read as sign-off reads it: parasitics extracted in a session of their own with sign-off's rules
# (flow/ihp/extract_spef.tcl), then the constraints, then the parasitics again, since the constraints choose the
# register of mean clock arrival when they are read. The stage repairs no timing and makes no clock tap: it fails
# if the change leaves a negative slack at any corner, or a net, antenna or placement error.
#
# Environment: MEMC_ECO_INPUT (release 1.0's routed database), MEMC_ECO1_SYNTH (the patched RTL's synthesis
# netlist, which must hold the register under its new name), RESULTS_DIR, REPORTS_DIR, CORNERS, MEMC_FLOW_SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_ECO_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extract.tcl]
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_before]
uplevel #0 [list source $::env(MEMC_FLOW_SDC)]
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_before]
memc_report_corners before

set db [ord::get_db]
set block [ord::get_db_block]
set old_name {u_curblk.full_q\[1\]$_DFF_PN0_}
set new_name {u_curblk.full_q\[1\]$_DFF_PN1_}
set flop_master_name sg13g2_sdfrbpq_1
set inverter_master_name sg13g2_inv_1

proc memc_eco1_fail {message} {
    puts "memc eco1: FAIL: $message"
    exit 1
}

# Nets with their pins, to list what the change touched
proc memc_eco1_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

set synth_netlist [open $::env(MEMC_ECO1_SYNTH)]
set synth_text [read $synth_netlist]
close $synth_netlist
if {[string first "\\[string map {\\ {}} $new_name] " $synth_text] < 0} {
    memc_eco1_fail "$::env(MEMC_ECO1_SYNTH) holds no register [string map {\\ {}} $new_name]"
}
unset synth_text

set flop [$block findInst $old_name]
if {$flop eq "NULL"} {
    memc_eco1_fail "no instance $old_name in $::env(MEMC_ECO_INPUT)"
}
if {[[$flop getMaster] getName] ne $flop_master_name} {
    memc_eco1_fail "$old_name is a [[$flop getMaster] getName], not a $flop_master_name"
}
set inverter_master [$db findMaster $inverter_master_name]
set d_iterm [$flop findITerm D]
set q_iterm [$flop findITerm Q]
set d_net [$d_iterm getNet]
set q_net [$q_iterm getNet]
if {$d_net eq "NULL" || $q_net eq "NULL"} {
    memc_eco1_fail "$old_name has no net on D or Q"
}
lassign [$flop getLocation] x y
puts "memc eco1: $old_name ($flop_master_name) at $x $y [$flop getOrient]: D [$d_net getName], Q [$q_net getName]"

# Scan-data loads of the output net: the next flop of the chain, which keeps the stored bit
set scan_loads {}
foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_loads $iterm
    }
}
if {[llength $scan_loads] != 1} {
    memc_eco1_fail "the output net of $old_name has [llength $scan_loads] scan-data loads, not one"
}

# Nearest run of fillers, in one row and side by side, at least width wide, from the fillers still in place
proc memc_eco1_filler_run {x y width} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
            continue
        }
        lassign [$inst getLocation] fx fy
        if {abs($fy - $y) > 20000 || abs($fx - $x) > 60000} {
            continue
        }
        dict lappend rows $fy [list $fx [expr {$fx + [[$inst getMaster] getWidth]}] $inst]
    }
    set best {}
    set best_distance {}
    dict for {fy fillers} $rows {
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler fx fend inst
            if {[llength $run] > 0 && [lindex $run end 1] != $fx} {
                set run {}
            }
            lappend run $filler
            # shortest tail of the run that holds the cell
            while {[llength $run] > 1 && $fend - [lindex $run 1 0] >= $width} {
                set run [lrange $run 1 end]
            }
            set start [lindex $run 0 0]
            if {$fend - $start >= $width} {
                set distance [expr {abs($start - $x) + abs($fy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $fy $start $fend $run]
                }
            }
        }
    }
    return $best
}

# Places a new cell of master in the nearest filler run to (x, y): the run's fillers go, new fillers take any sites
# left. Returns the names of the cells removed and added, the new cell first among the added.
set filler_index 0
proc memc_eco1_place {name master x y} {
    global filler_index
    set block [ord::get_db_block]
    set width [$master getWidth]
    set best [memc_eco1_filler_run $x $y $width]
    if {$best eq ""} {
        memc_eco1_fail "no run of fillers for $name within 60 um of $x $y"
    }
    lassign $best run_y run_x run_end run
    set orient [[lindex $run 0 2] getOrient]
    set removed {}
    foreach filler $run {
        lappend removed [[lindex $filler 2] getName]
        odb::dbInst_destroy [lindex $filler 2]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $run_x $run_y
    $inst setPlacementStatus PLACED
    set added [list $name]
    set left [expr {$run_end - $run_x - $width}]
    set site_x [expr {$run_x + $width}]
    foreach filler_name [lsort -decreasing $::env(FILL_CELLS)] {
        set filler_master [[ord::get_db] findMaster $filler_name]
        while {$left >= [$filler_master getWidth]} {
            set filler [odb::dbInst_create $block $filler_master memc_eco1_filler_$filler_index]
            $filler setOrient $orient
            $filler setLocation $site_x $run_y
            $filler setPlacementStatus PLACED
            lappend added [$filler getName]
            incr filler_index
            incr site_x [$filler_master getWidth]
            set left [expr {$left - [$filler_master getWidth]}]
        }
    }
    if {$left != 0} {
        memc_eco1_fail "$left database units of a filler run left empty"
    }
    puts "memc eco1: $name ([$master getName]) at $run_x $run_y $orient"
    return [list $removed $added]
}

# Nets before the change
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [memc_eco1_net_pins $net]
    }
}

global_route -start_incremental

# Inverters beside the flop's D and Q pins
lassign [$d_iterm getAvgXY] found dx dy
lassign [$q_iterm getAvgXY] found qx qy
lassign [memc_eco1_place memc_eco1_full_q1_d_inverter $inverter_master $dx $dy] removed_d added_d
lassign [memc_eco1_place memc_eco1_full_q1_q_inverter $inverter_master $qx $qy] removed_q added_q
set removed [concat $removed_d $removed_q]
set added [concat $added_d $added_q]
set d_inverter [$block findInst memc_eco1_full_q1_d_inverter]
set q_inverter [$block findInst memc_eco1_full_q1_q_inverter]

# D takes the inverse of the next state; the stored bit (the inverse of full_q[1]) goes on a new net to the scan
# chain and to the inverter that drives the old output net
set stored_d [odb::dbNet_create $block memc_eco1_full_q1_d]
set stored_q [odb::dbNet_create $block memc_eco1_full_q1_q]
$stored_d setSigType SIGNAL
$stored_q setSigType SIGNAL
$d_iterm disconnect
[$d_inverter findITerm A] connect $d_net
[$d_inverter findITerm Y] connect $stored_d
$d_iterm connect $stored_d
$q_iterm disconnect
$q_iterm connect $stored_q
[$q_inverter findITerm A] connect $stored_q
[$q_inverter findITerm Y] connect $q_net
foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $stored_q
}
global_connect

# Touched nets lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [memc_eco1_net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
# The flop takes its new name once the touched nets are known, since the nets list their pins by instance name
$flop rename $new_name
puts "memc eco1: $old_name renamed $new_name"
puts "memc eco1: cells added [llength $added]: [join $added {, }]"
puts "memc eco1: cells removed [llength $removed]: [join $removed {, }]"
puts "memc eco1: nets routed again [llength $touched]: [join $touched {, }]"
set stream [open [file join $::env(REPORTS_DIR) 6_eco1_change.txt] w]
puts $stream "register $old_name -> $new_name ($flop_master_name, in place at $x $y), storing the inverse"
foreach inverter [list $d_inverter $q_inverter] {
    puts $stream "inverter [$inverter getName] ($inverter_master_name) at [$inverter getLocation] [$inverter getOrient]"
}
puts $stream "cells added [llength $added]: [join $added {, }]"
puts $stream "cells removed [llength $removed]: [join $removed {, }]"
puts $stream "nets routed again [llength $touched]: [join $touched {, }]"
close $stream

check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -verbose 1

# Antennas on the new routes: the stage has no room for diodes, so a violation stops it
set antenna_report $::env(REPORTS_DIR)/6_eco1_antennas.log
set violations [check_antennas -report_file $antenna_report]
if {$violations ne "" && $violations != 0} {
    memc_eco1_fail "$violations antenna violations after routing ($antenna_report)"
}

global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack on the changed layout, extracted as sign-off extracts it, after the database is written (extraction drops
# the router's patches), with the constraints read again after the new parasitics
memc_write_spef [file join $::env(RESULTS_DIR) parasitics_after]
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_after]
uplevel #0 [list source $::env(MEMC_FLOW_SDC)]
memc_read_spef [file join $::env(RESULTS_DIR) parasitics_after]
memc_report_corners after
foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
        memc_eco1_fail "negative slack at corner $corner after the change"
    }
}
puts "memc eco1: done"
