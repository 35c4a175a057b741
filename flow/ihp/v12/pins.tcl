# Pins of release 1.2, ahead of global placement: every signal port where release 1.0's routed database has
# it (release 1.1 keeps them), from flow/ihp/v12/pins_release10.tcl, which scripts/write_pins.tcl wrote from that
# database of run r5 (commit 5d78333), over the places that the flow's pin placer chose. Fails if a
# port of the design is not in the file or stays unplaced.
source [file join [file dirname [info script]] pins_release10.tcl]
set memc_unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend memc_unplaced [$bterm getName]
    }
}
if {[llength $memc_unplaced] > 0} {
    error "memc pins: [llength $memc_unplaced] ports not placed from release 1.0's pins: [lrange $memc_unplaced 0 9]"
}
puts "memc pins: every signal port placed where release 1.0 has it"
