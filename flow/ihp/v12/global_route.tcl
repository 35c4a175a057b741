# Before global routing in release 1.2: the layer reserves of release 1.0 (flow/ihp/global_route.tcl), then the
# clock tree's non-default rules lose their Metal1 spacing. Clock nets are routed on Metal2 to Metal5 and reach
# Metal1 only at the cells' pins, where the detailed router tapers them to the default rule. A database written and
# read again no longer marks those pin shapes as tapered, so a later run of the router read release 1.0's wiring as
# 90 spacing errors between clock pins and the Metal1 rails, and rerouted the nets to clear them (runs/d1-ndr.rst).
# With the default Metal1 spacing in the rules, the double spacing holds on every routing layer and a later change
# finds nothing to clear.
source [file join [file dirname [info script]] .. global_route.tcl]
set memc_tech [ord::get_db_tech]
set memc_metal1 [$memc_tech findLayer Metal1]
set memc_rules 0
foreach rule [[ord::get_db_block] getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $memc_metal1]
    if {$layer_rule ne "NULL"} {
        $layer_rule setSpacing [$memc_metal1 getSpacing]
        incr memc_rules
    }
}
if {$memc_rules == 0} {
    error "memc global route: no non-default rule with a Metal1 layer; the clock tree carries none"
}
puts "memc global route: Metal1 spacing of $memc_rules non-default rules set to the default [ord::dbu_to_microns [$memc_metal1 getSpacing]] um"
