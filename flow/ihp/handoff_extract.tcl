# Hand-off views: parasitics of the routed block, extracted as sign-off extracts them ('signoff help timing'):
# the kit's OpenRCX rules with their one process corner, and each cut layer's resistance as the technology LEF
# states it, since the flow's set_layer_rc changes the database's. handoff.py scales the capacitance of this
# nominal extraction for each corner.
source [file join [file dirname [info script]] handoff_common.tcl]

set block [handoff_read_db]
set rules [handoff_env HANDOFF_RCX_RULES]
set tech_lef [handoff_env TECH_LEF]

# Resistance of each cut layer in the technology LEF (comments left out), else the database's
set stream [open $tech_lef]
regsub -all -line {#.*$} [read $stream] {} text
close $stream
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set name [$layer getName]
    set held [$layer getResistance]
    set stated ""
    if {[regexp -lineanchor -indices "^\\s*LAYER\\s+$name\\s*\$" $text head]
        && [regexp -lineanchor -indices -start [lindex $head 1] "^\\s*END\\s+$name\\s*\$" $text tail]} {
        set body [string range $text [lindex $head 1] [lindex $tail 0]]
        regexp -lineanchor {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $body -> stated
    }
    if {$stated ne ""} {
        $layer setResistance $stated
    }
    puts "memc hand-off: cut layer $name: [$layer getResistance] ohms (database $held)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [file join [handoff_env HANDOFF_DIR] work [$block getName]_extracted.spef]
file delete $spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "memc hand-off: the extraction wrote no parasitics: is [handoff_env HANDOFF_ODB] routed?"
}
puts "memc hand-off: extracted with $rules into $spef"
