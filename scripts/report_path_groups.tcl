# Worst setup paths of a database by group of the design's data flow, slow corner, functional constraints
# Usage: openroad -exit -no_splash scripts/report_path_groups.tcl  (MEMC_ODB names the database, MEMC_SPEF the
# extracted parasitics of a routed one; without it, wires are estimated from placement)

set odb $::env(MEMC_ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $odb
source $platform/setRC.tcl
set ::clock_tree_built [regexp {/[4-6]_[^/]*\.odb$} $odb]
source constraints/memc_func.sdc
if {[info exists ::env(MEMC_SPEF)]} {
    read_spef $::env(MEMC_SPEF)
} else {
    estimate_parasitics -placement
}

# Groups, each a list of report_checks selections
set window_banks {b0 b1 b2 b3 b4 b5 b6 b7}
set groups [dict create]
dict set groups "window read" [list -through [get_pins -quiet [lmap bank $window_banks {string cat $bank ".u_macro/A_DOUT*"}]]]
dict set groups "vector store read" [list -through [get_pins vs.u_macro/A_DOUT*]]
dict set groups "memory inputs" [list -to [get_pins -quiet {*.u_macro/A_ADDR* *.u_macro/A_DIN* *.u_macro/A_MEN *.u_macro/A_WEN *.u_macro/A_REN}]]
dict set groups "tile port" [list -from [get_cells -quiet u_tile_rx.*]]
dict set groups "candidate loop" [list -from [get_cells -quiet {u_est_bwd.* u_est_fwd.*}] -to [get_cells -quiet {u_est_bwd.* u_est_fwd.* u_win_prev.* u_win_next.*}]]
dict set groups "interpolator" [list -from [get_cells -quiet {u_interp.* u_class.*}]]
dict set groups "input ports" [list -from [all_inputs]]
dict set groups "output ports" [list -to [all_outputs]]

puts [format "%-20s %10s  %s" group "slack_ns" "endpoint"]
foreach name [dict keys $groups] {
    set selection [dict get $groups $name]
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts stderr "no path in group $name"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "%-20s %10.3f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
