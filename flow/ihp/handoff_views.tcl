# Hand-off views, first session: OpenROAD's abstract LEF of the block (handoff.py keeps its pins and draws the
# obstructions anew), the two netlists, and the facts of the database that handoff.py and the check compare the
# views with. Writes into HANDOFF_DIR and its work folder.
source [file join [file dirname [info script]] handoff_common.tcl]

set block [handoff_read_db]
set out [handoff_env HANDOFF_DIR]
set work [file join $out work]
file mkdir $work [file join $out netlist]

# Facts: top, units, die, routing layers with their minimum spacing, ports, and masters by kind
set facts [open [file join $work facts.txt] w]
set die [$block getDieArea]
puts $facts "top [$block getName]"
puts $facts "dbu [$block getDbUnitsPerMicron]"
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $facts "layer [$layer getName] [$layer getSpacing]"
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    set shapes 0
    foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
    }
    puts $facts "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes"
    incr ports
}

# Physical-only cells: fill and decap (class CORE SPACER), antenna diodes, well taps and end caps, and any other
# cell without a signal pin
set used {}
foreach inst [$block getInsts] {
    dict incr used [$inst getMaster]
}
set physical {}
dict for {master count} $used {
    set type [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] || $signals == 0} {
        set kind physical
        lappend physical [$master getName]
    } else {
        set kind logic
    }
    puts $facts "master [$master getName] $type $kind $count"
}
close $facts
puts "memc hand-off: $ports ports, [dict size $used] masters, physical-only: [lsort $physical]"

# Netlists: without the physical-only cells and supplies (timing, simulation); with every cell and the supply
# connections (layout versus schematic, power)
set top [$block getName]
write_verilog -remove_cells $physical [file join $out netlist $top.v]
write_verilog -include_pwr_gnd [file join $out netlist ${top}_pg.v]

# Abstract as OpenROAD writes it; its obstructions are replaced by handoff.py
write_abstract_lef -bloat_occupied_layers [file join $work ${top}_openroad.lef]
