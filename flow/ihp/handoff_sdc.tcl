# Hand-off views: the committed SDC of one mode as OpenSTA reads it on the routed block, written back out by
# write_sdc for handoff.py, which keeps what the chip applies around the block. The clocks stay ideal here
# (::clock_tree_built is not set), so that each port budget comes out against its clock alone: at_mean_arrival
# then gives '-clock CLOCK' without a reference pin inside the block.
source [file join [file dirname [info script]] handoff_common.tcl]

set mode [handoff_env HANDOFF_MODE]
set sdc_files [handoff_env HANDOFF_SDC]
foreach lib [handoff_corner_libs slow_1p08V_125C] {
    read_liberty $lib
}
set block [handoff_read_db]

# The SDC sources its common procedures from the repository's root, as sign-off reads it
cd [handoff_env MEMC_ROOT]
foreach sdc $sdc_files {
    read_sdc $sdc
}
set read [file join [handoff_env HANDOFF_DIR] work [$block getName]_${mode}_read.sdc]
write_sdc -no_timestamp -digits 4 $read
puts "memc hand-off: mode $mode from $sdc_files, written as read to $read"
