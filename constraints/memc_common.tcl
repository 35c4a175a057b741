# Objects that a constraint names; a pattern that matches nothing stops the read
proc memc_ports {patterns} {
    set found [get_ports -quiet $patterns]
    if {[llength $found] == 0} {
        error "memc constraints: no port matches {$patterns}"
    }
    return $found
}

proc memc_pins {patterns} {
    set found [get_pins -quiet $patterns]
    if {[llength $found] == 0} {
        error "memc constraints: no pin matches {$patterns}"
    }
    return $found
}

# Neighbours of the block: drivers, loads and on-chip variation
proc memc_electrical {} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.05 -net_delay
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
proc memc_input_budget {clock delay patterns} {
    set ports [memc_ports $patterns]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $delay $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc memc_output_budget {clock delay patterns} {
    set ports [memc_ports $patterns]
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $delay $ports
    set_output_delay {*}$outside -min 0.0 $ports
}
