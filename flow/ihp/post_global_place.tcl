# After global placement: the fences of the read-data flops (a fill of 0 leaves them out), then the scan chains,
# stitched by location
if {$::env(MEMC_READ_FENCE_FILL) > 0} {
    source [file join [file dirname [info script]] fences.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
