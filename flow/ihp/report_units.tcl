# Cells by unit: the RTL mapped with its hierarchy kept, then flattened so that each cell's name begins with
# its unit; buffers, ties and macros left out
yosys -import

set std_lib [lindex $::env(LIB_FILES) 0]
foreach lib $::env(LIB_FILES) {
    read_liberty -lib $lib
}
set macros {}
foreach lib $::env(ADDITIONAL_LIBS) {
    set handle [open $lib]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} [read $handle] -> cell
    close $handle
    lappend macros --blackboxed-module $cell
}
set includes {}
foreach dir [expr {[info exists ::env(VERILOG_INCLUDE_DIRS)] ? $::env(VERILOG_INCLUDE_DIRS) : {}}] {
    lappend includes -I$dir
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(DESIGN_NAME) {*}$includes {*}$macros \
    {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)
synth -top $::env(DESIGN_NAME)
dfflibmap -liberty $std_lib
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
abc -liberty $std_lib {*}$dont_use
opt_clean
set units [split [string trim [tee -q -s result.string select -list $::env(DESIGN_NAME)/c:*]] "\n"]
yosys rename -enumerate
flatten
opt_clean

proc count {selection} {
    regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> found
    return $found
}
set top $::env(DESIGN_NAME)
puts [format "%-16s %8s %8s" unit cells flops]
set total 0
set total_flops 0
foreach unit [lsort $units] {
    set name [lindex [split $unit /] 1]
    if {[string match {$*} $name]} {
        continue
    }
    set cells [count "$top/c:$name.* $top/t:sg13g2_buf_* $top/t:sg13g2_tie* $top/t:RM_IHPSG13_* %u %u %d"]
    set flops [count "$top/c:$name.* $top/t:sg13g2_*df* $top/t:sg13g2_dl* %u %i"]
    puts [format "%-16s %8d %8d" $name $cells $flops]
    incr total $cells
    incr total_flops $flops
}
set glue [count "$top/c:* $top/c:*.* $top/t:sg13g2_buf_* $top/t:sg13g2_tie* %u %u %d"]
puts [format "%-16s %8d" "(top glue)" $glue]
puts [format "%-16s %8d %8d" total [expr {$total + $glue}] $total_flops]
