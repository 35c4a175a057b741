# After global placement in release 1.2: the fences of the read-data flops as in release 1.0 (a fill of 0 leaves them
# out), the spare cells, release 1.0's scan stitching (which takes the spare flops into the chains), a legalization,
# then the shared tie cells, and the supply pins of the new cells. The tie cells are grouped on legal places: in
# trial t9, grouped on the global placer's places, cells that it had put inside a fence and that legalization then
# moved out of it ended up to 134 um from each other and 148.2 um from their tie cell. The spare gates become dont_touch once their inputs are on the
# shared tie cells and their supply pins on the grid's nets (global connection passes over dont_touch cells); the
# spare flops stay free, since a dont_touch flop stops the tree builder.
if {$::env(MEMC_READ_FENCE_FILL) > 0} {
    source [file join [file dirname [info script]] .. fences.tcl]
}
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
detailed_placement
source [file join [file dirname [info script]] tie_share.tcl]
# Supply pins first: global connection passes over dont_touch cells
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match memc_spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
