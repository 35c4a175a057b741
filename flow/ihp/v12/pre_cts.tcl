# Before the clock tree in release 1.2: release 1.0's step (memory clock pins held apart from the tree), then the
# spare flops' clock pins held apart too. Given to the tree builder, the spare flops (one a group, 145 um apart) were
# clustered among themselves where no other register stood near: in trial t8, 13 leaf buffers drove spare flops
# alone, up to five of them on one leaf net, and sign-off s10 read its worst clock slew (134 ps) and its largest
# port skew (0.493 ns) at spare flops. After the tree, flow/ihp/v12/spare_clocks.tcl hangs each spare flop on the
# nearest leaf net of clk's own tree that has room.
source [file join [file dirname [info script]] .. pre_cts.tcl]

set ::memc_spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match memc_spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "memc spare clocks: [$inst getName] has no clock pin on a net"
    }
    lappend ::memc_spare_clocks [$inst getName]
    $iterm disconnect
}
if {[llength $::memc_spare_clocks] == 0} {
    error "memc spare clocks: no spare flop in the block"
}
puts "memc spare clocks: [llength $::memc_spare_clocks] spare flop clock pins held apart from the tree"
