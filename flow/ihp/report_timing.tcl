# Setup and hold of a database in the functional mode's constraints, with placement parasitics: the worst slack
# of each path group at each corner, and the worst endpoints of each group
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMC_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# From the clock tree stage onwards, clocks propagate and port budgets count from the tree's mean arrival
set ::clock_tree_built [regexp {/[4-6]_[^/]*\.odb$} $::env(MEMC_CHECK_ODB)]
source $::env(MEMC_ROOT)/constraints/memc_func.sdc
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        puts "== $corner $delay"
        report_checks -scenes $corner -path_delay $delay -group_path_count 5 -format end
    }
}
report_checks -scenes slow -path_delay max -group_path_count 1 -fields {fanout capacitance slew}
