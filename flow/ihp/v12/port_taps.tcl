# Port taps of release 1.2: those of release 1.0 (flow/ihp/port_taps.tcl), fed only from leaf nets of the tree. A
# tap fed from an upper net came 0.55 ns early in trial t3 (runs/t3-eco.rst), since the taps' delay model (the
# source net's arrival, the wire and one buffer) does not hold there; on a leaf net the source arrival is that of
# the registers.
source [file join [file dirname [info script]] .. port_taps.tcl]
rename memc_tap_tree memc_tap_tree_all

# Leaf nets of the tree below a net: nets whose loads are all register clock pins. A clock gate is sequential in
# the Liberty but starts a gated branch: a net of the free-running tree that feeds clock gates arrives about 0.8 ns
# before the registers, and taps fed from such nets in run r6 made a vector input register 0.518 ns early at
# sign-off (port skew over 0.5 ns). Antenna diodes on a leaf net are no loads.
proc memc_tap_tree {root} {
    set leaves {}
    foreach net [memc_tap_tree_all $root] {
        set loads 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_antenna* [$master getName]]} {
                continue
            }
            incr loads
            if {[$master isBlock] || ![$master isSequential] || [regexp {^sg13g2_s?lgcp_} [$master getName]]} {
                set leaf 0
            }
        }
        if {$leaf && $loads > 0} {
            lappend leaves $net
        }
    }
    if {[llength $leaves] == 0} {
        error "memc port taps: no leaf net below [$root getName]"
    }
    return $leaves
}
