# Cells by type, standard-cell area and macro area of the synthesized netlist
read_db $::env(MEMC_AREA_ODB)
set block [ord::get_db_block]
set counts {}
set areas {}
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $name
    dict set areas $name $area
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0} {
    error "no standard cell in $::env(MEMC_AREA_ODB)"
}

# Types, largest total area first
set rows {}
dict for {name count} $counts {
    lappend rows [list $name $count [expr {$count * [dict get $areas $name]}]]
}
puts [format "%-40s %8s %14s" type count "area_um2"]
foreach row [lsort -real -decreasing -index 2 $rows] {
    puts [format "%-40s %8d %14.1f" {*}$row]
}
puts ""
puts [format "%-40s %8d %14.1f" "standard cells" $cells $cell_area]
puts [format "%-40s %8d %14.1f" "macros" $macros $macro_area]
puts [format "%-40s %8d %14.1f" "total" [expr {$cells + $macros}] [expr {$cell_area + $macro_area}]]
