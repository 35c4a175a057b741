# Memory clock pins leave their nets before the tree is built: the tree builder would balance them with the flops,
# while their read paths and input hold want an earlier clock. The clock hook after the tree hangs each of them on
# an earlier point of the tree.
set ::memc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp {^[AB]_CLK$} $pin] || $net eq "NULL"} {
            continue
        }
        lappend ::memc_macro_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::memc_macro_clocks] == 0} {
    error "memc clock tree: no memory clock pin on a net"
}
puts "memc clock tree: [llength $::memc_macro_clocks] memory clock pins held apart from the tree"
