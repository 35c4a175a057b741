# Fences for the luma windows' read-data flops. Each window's aligner sits in the channel between the two banks it
# reads; placed freely, the read_data flops also landed below or above a bank, where the aligner's nets must leave
# by the channel's inner end and come back round the memory. After global placement, each window's flops move into
# a fence that adjoins the channel's inner end, across the rows of the channel, and the fence keeps them there
# through every later legalization; their tie cells go beside the fence. A fence inside the channel pushed the aligner's cells out past
# the mouth, so that the channel carried its nets twice and global routing overflowed; the global placer diverged
# with these fences in place (GPL-0305), so they are set after it. The banks are found through the flops' fan-in,
# the fence's length from the cells' area.

set block [ord::get_db_block]
set core [$block getCoreArea]
set fill $::env(MEMC_READ_FENCE_FILL)

proc fence_error {message} {
    error "memc read fences: $message"
}

proc fence_clean {name} {
    return [string map {\\ {}} $name]
}

proc fence_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Read-data flops by window
set windows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[regexp {^(u_win_[A-Za-z0-9_]+)\.read_data\[[0-9]+\]} [fence_clean [$inst getName]] -> window]} {
        dict lappend windows $window $inst
    }
}
if {[dict size $windows] == 0} {
    fence_error "no read_data flops in a window"
}

# Tie cells that serve only one flop of the list
proc fence_ties {flops} {
    set ties {}
    foreach flop $flops {
        foreach iterm [$flop getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst ne $flop && [string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
                    lappend ties $inst
                }
            }
        }
    }
    return $ties
}

# Memories whose wrappers' output registers feed the flops' data pins through logic: the aligner's banks
proc fence_banks {flops} {
    set wrappers {}
    set seen {}
    set pending {}
    foreach flop $flops {
        set iterm [$flop findITerm D]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                set name [fence_clean [$inst getName]]
                dict set wrappers [string range $name 0 [string last . $name]] 1
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [fence_clean [$inst getName]]
        foreach wrapper [dict keys $wrappers] {
            if {$wrapper ne "" && [string first $wrapper $name] == 0} {
                lappend banks $inst
                break
            }
        }
    }
    return $banks
}

foreach window [lsort [dict keys $windows]] {
    set flops [dict get $windows $window]
        set banks [fence_banks $flops]
    if {[llength $banks] != 2} {
        fence_error "$window reads [llength $banks] memories, not the two banks of one channel"
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks] lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set x1 [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set x2 [expr {min([$lower_box xMax], [$upper_box xMax])}]
    # Rows of the channel: the floorplan cut those within the halos
    set y1 ""
    set y2 ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$lower_box yMax] || [$row_box yMax] > [$upper_box yMin] ||
                [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
            continue
        }
        if {$y1 eq "" || [$row_box yMin] < $y1} {
            set y1 [$row_box yMin]
        }
        if {$y2 eq "" || [$row_box yMax] > $y2} {
            set y2 [$row_box yMax]
        }
    }
    if {$x2 <= $x1 || $y1 eq ""} {
        fence_error "the banks of $window leave no channel with rows between them"
    }

    # Length for the cells at the given fill, beyond the inner end, which faces the core's middle
    set area 0.0
    foreach inst $flops {
        set area [expr {$area + [fence_area $inst]}]
    }
    set length [expr {int(ceil($area / $fill / ($y2 - $y1)))}]
    if {$x1 - [$core xMin] < [$core xMax] - $x2} {
        set fx1 $x2
        set fx2 [expr {$x2 + $length}]
    } else {
        set fx1 [expr {$x1 - $length}]
        set fx2 $x1
    }

    set region [odb::dbRegion_create $block "memc_read_fence_$window"]
    if {$region eq "NULL"} {
        fence_error "region for $window exists already"
    }
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $fx1 $y1 $fx2 $y2
    set group [odb::dbGroup_create $region "memc_read_group_$window"]
    foreach inst $flops {
        $group addInst $inst
    }

    # Flops spread over the fence in columns, in the order of their places; each tie cell goes beside its flop,
    # out of the fence, since detailed placement left a fenced one outside
    set row_height [[[lindex $flops 0] getMaster] getHeight]
    set rows [expr {max(1, ($y2 - $y1) / $row_height)}]
    set columns [expr {int(ceil(double([llength $flops]) / $rows))}]
    set step_x [expr {($fx2 - $fx1) / $columns}]
    set step_y [expr {($y2 - $y1) / $rows}]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $flops]
    set index 0
    foreach flop $ordered {
        set x [expr {$fx1 + ($index / $rows) * $step_x}]
        set y [expr {$y1 + ($index % $rows) * $step_y}]
        $flop setLocation $x $y
        foreach tie [fence_ties [list $flop]] {
            if {$fx1 == $x2} {
                $tie setLocation $fx2 $y
            } else {
                $tie setLocation [expr {$fx1 - [[$tie getMaster] getWidth]}] $y
            }
        }
        incr index
    }
    puts [format "memc read fences: %s, %d flops in %.1f to %.1f x %.1f to %.1f um, between %s and %s" \
        $window [llength $flops] [ord::dbu_to_microns $fx1] [ord::dbu_to_microns $fx2] \
        [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2] \
        [fence_clean [$lower getName]] [fence_clean [$upper getName]]]
}
