# Supply nets of the cells and of the memories; VDDARRAY! feeds a memory's bit array
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells: Metal1 rails, fed from TopMetal1 straps that run north-south and are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 21.8 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories: Metal5 straps running east-west over each macro, across its upright Metal4 supply pins and its
# VDDARRAY! band, tied up to the TopMetal1 straps; the window channels keep their Metal5 tracks
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
if {[llength $memories] == 0} {
    error "memc power grid: no memory macro found"
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -spacing 8.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
