# Hand-off views: the timing model of the block at one corner, in a session that loads that corner alone (with
# several loaded, the fast view gets the slow corner's clock-to-output). The constraints are the functional
# mode's, read from the model SDC that handoff.py derives from the committed one without set_driving_cell:
# write_timing_model counts a port's driving cell into every arc from that port.
source [file join [file dirname [info script]] handoff_common.tcl]

set corner [handoff_env HANDOFF_CORNER]
set out [handoff_env HANDOFF_DIR]
foreach lib [handoff_corner_libs $corner] {
    read_liberty $lib
}
set block [handoff_read_db]
set top [$block getName]
set parasitics [handoff_parasitics $top $corner]
read_sdc [file join $out work ${top}_model.sdc]

# The routed block's clocks run through its tree; a placed one has none yet
set clocks [handoff_env HANDOFF_CLOCKS]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
    error "memc hand-off: HANDOFF_CLOCKS is propagated or ideal, not $clocks"
}
# The model's clock insertion delay starts at the clock port
set_clock_latency -source 0 [all_clocks]
# Nothing is timed ahead of the model: write_timing_model sets the SDC's loads and derates aside, but delays
# computed with them in place stayed in its arcs (46 ps more clock-to-output on a test design)

file mkdir [file join $out liberty]
set lib [file join $out liberty ${top}_$corner.lib]
write_timing_model -library_name ${top}_$corner -cell_name $top $lib
puts "memc hand-off: corner $corner, parasitics $parasitics, clocks $clocks, model $lib"
