# After the clock tree in release 1.2: the spare flops on leaf nets of the tree (flow/ihp/v12/spare_clocks.tcl), the
# tree's buffers sized for their loads (flow/ihp/v12/clock_size.tcl), then
# release 1.0's steps (flow/ihp/post_cts.tcl: memory clocks, the shift clock multiplexer, port budgets and repair,
# clock-pin slew, chain heads). Release 1.0's clock-pin slew step works at the slow corner with MEMC_CLOCK_SLEW_TARGET,
# which the repair rounds use at the typical corner; here it gets MEMC_CLOCK_SLEW_TARGET_SLOW for the time of
# those steps, the slow corner's slew that answers to about the typical target (the kit's buffers' slew is about
# 1.54 times as large at the slow corner as at the typical one).
source [file join [file dirname [info script]] spare_clocks.tcl]
source [file join [file dirname [info script]] clock_size.tcl]
set memc_typical_target $::env(MEMC_CLOCK_SLEW_TARGET)
set ::env(MEMC_CLOCK_SLEW_TARGET) $::env(MEMC_CLOCK_SLEW_TARGET_SLOW)
source [file join [file dirname [info script]] .. post_cts.tcl]
set ::env(MEMC_CLOCK_SLEW_TARGET) $memc_typical_target
