# Worst slack of each kind of check at each corner, in one mode, on a routed database: for the ECO's record, to
# set beside sign-off's slack items. The kinds are sign-off's: setup and hold at register and memory pins, recovery
# and removal at asynchronous reset and set pins, output setup and output hold at ports. Timing is read as
# sign-off reads it: the parasitics of MEMC_SLACK_SPEF (a folder written by flow/ihp/extract.tcl), then the
# mode's constraints, then the parasitics again. Each line reads
#   memc eco1 slack MODE KIND CORNER SLACK_NS ENDPOINT
# and the stage fails if a kind has no path at a corner, since a missing figure is not a pass.
# Environment: MEMC_SLACK_ODB, MEMC_SLACK_SPEF, MEMC_SLACK_SDC, MEMC_SLACK_MODE, CORNERS, MEMC_SLACK_OUT (file).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_SLACK_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extract.tcl]
memc_read_spef $::env(MEMC_SLACK_SPEF)
uplevel #0 [list source $::env(MEMC_SLACK_SDC)]
memc_read_spef $::env(MEMC_SLACK_SPEF)

set mode $::env(MEMC_SLACK_MODE)
set async_pins {RESET_B SET_B}
set lines {}
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        if {$delay eq "max"} {
            set kinds [dict create data setup async recovery port output_setup]
        } else {
            set kinds [dict create data hold async removal port output_hold]
        }
        set worst [dict create]
        # the worst endpoints of every path group, then the worst of every group at the output ports; each list is
        # read before the next search, which frees the path ends of the one before
        foreach to {{} outputs} {
            if {$to eq "outputs"} {
                set ends [find_timing_paths -path_delay $delay -corner $corner -to [all_outputs] \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 2000 \
                    -endpoint_path_count 1 -sort_by_slack]
            }
            foreach end $ends {
                set pin [[$end vertex] pin]
                set name [get_full_name $pin]
                if {[$end is_output_delay]} {
                    set class port
                } elseif {[get_property $pin lib_pin_name] in $async_pins} {
                    set class async
                } else {
                    set class data
                }
                set slack [sta::time_sta_ui [$end slack]]
                if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                    dict set worst $class [list $slack $name]
                }
            }
        }
        dict for {class kind} $kinds {
            if {![dict exists $worst $class]} {
                puts "memc eco1 slack: FAIL: no $kind path in mode $mode at corner $corner"
                exit 1
            }
            lassign [dict get $worst $class] slack name
            lappend lines [format "memc eco1 slack %s %s %s %.4f %s" $mode $kind $corner $slack $name]
        }
    }
}
set stream [open $::env(MEMC_SLACK_OUT) w]
foreach line $lines {
    puts $line
    puts $stream $line
}
close $stream
