# Eight scan chains, stitched by location after global placement. The chains take the flops of the clk domain
# by vertical stripes from west to east, each stripe walked up its west half and down its east half, so that
# every chain starts and ends near the south edge with the scan pins. The panel-domain flops (pix_clk) form one
# segment at the end of the east chain, behind a lockup latch that holds the last clk-domain bit for half a
# cycle. A synchronizer's two flops stay next to each other, first stage first, and no chain ends on one.

set ::scan_chains 8
set ::scan_band [ord::microns_to_dbu 20.0]
set ::scan_block [ord::get_db_block]
set ::scan_report [file join $::env(REPORTS_DIR) scan_chains.txt]
# The flow sources this file inside a procedure
global scan_chains scan_band scan_block scan_report

proc scan_error {message} {
    error "memc scan stitching: $message"
}

proc scan_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        scan_error "no cell $name in the libraries"
    }
    return $master
}

proc scan_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        scan_error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer flops: kit_sync and kit_rst_sync stages
proc scan_is_synchronizer {name} {
    return [expr {[string match {*u_stage[12]} $name] || [string match {*u_sync*} $name]}]
}

# New net, failing on a name already taken
proc scan_net {name} {
    if {[$::scan_block findNet $name] ne "NULL"} {
        scan_error "net $name exists already"
    }
    return [odb::dbNet_create $::scan_block $name]
}

# New cell at a point, left for detailed placement to legalize
proc scan_cell {master_name name x y} {
    if {[$::scan_block findInst $name] ne "NULL"} {
        scan_error "instance $name exists already"
    }
    set inst [odb::dbInst_create $::scan_block [scan_master $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan flops and their clock domain
set panel_clock [get_clocks -quiet pclk]
if {[llength $panel_clock] == 0} {
    scan_error "no clock pclk in the constraints"
}
set panel {}
foreach register [all_registers -clock pclk -edge_triggered] {
    dict set panel [string map {\\ {}} [get_full_name $register]] 1
}
set flops {}
set panel_flops {}
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    foreach pin {SCD SCE} {
        if {[[scan_iterm $inst $pin] getNet] ne "NULL"} {
            scan_error "[$inst getName]/$pin is connected before stitching"
        }
    }
    if {[dict exists $panel [string map {\\ {}} [$inst getName]]]} {
        lappend panel_flops $inst
    } else {
        lappend flops $inst
    }
}
set total [expr {[llength $flops] + [llength $panel_flops]}]
if {[llength $flops] == 0 || [llength $panel_flops] == 0} {
    scan_error "[llength $flops] clk-domain and [llength $panel_flops] panel-domain scan flops"
}
if {[llength $panel_flops] != [dict size $panel] - [llength [lsearch -all -regexp [dict keys $panel] {u_macro$}]]} {
    scan_error "[dict size $panel] registers on pclk, of which [llength $panel_flops] are scan flops"
}

# Units to order: a single flop, or a synchronizer's two stages kept together
proc scan_units {insts} {
    set stages {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*)u_stage([12])$} $name -> base stage]} {
            dict set stages $base $stage $inst
        }
    }
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*)u_stage([12])$} $name -> base stage]} {
            if {$stage == 2} {
                continue
            }
            if {![dict exists $stages $base 2]} {
                scan_error "synchronizer $base has no second stage in the same domain"
            }
            lappend units [list {*}[scan_center $inst] [list $inst [dict get $stages $base 2]]]
        } elseif {[regexp {^(.*)u_stage2$} $name]} {
            continue
        } else {
            lappend units [list {*}[scan_center $inst] [list $inst]]
        }
    }
    foreach base [dict keys $stages] {
        if {![dict exists $stages $base 1]} {
            scan_error "synchronizer $base has no first stage in the same domain"
        }
    }
    return $units
}

# Walk: up the west half of the units in bands, then down the east half, each band in alternate directions
proc scan_snake {units upward} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 $units]]
    set bands {}
    foreach unit $sorted {
        dict lappend bands [expr {[lindex $unit 1] / $::scan_band}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set band [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc scan_u_order {units} {
    set by_x [lsort -integer -index 0 $units]
    set half [expr {([llength $by_x] + 1) / 2}]
    return [concat [scan_snake [lrange $by_x 0 [expr {$half - 1}]] 1] [scan_snake [lrange $by_x $half end] 0]]
}

proc scan_flatten {units} {
    set insts {}
    foreach unit $units {
        lappend insts {*}[lindex $unit 2]
    }
    return $insts
}

# Chain lengths within one flop of each other; the east chain holds the panel segment
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain >= $scan_chains - $total % $scan_chains ? 1 : 0)}]
}
set last_chain [expr {$scan_chains - 1}]
set panel_units [scan_units $panel_flops]
set clock_lengths [lreplace $lengths end end [expr {[lindex $lengths end] - [llength $panel_flops]}]]
if {[lindex $clock_lengths end] < 1} {
    scan_error "the panel domain has more flops than a chain holds"
}

# Stripes by x: units fill each chain in turn; a synchronizer that does not fit waits for the next chain, and
# the single flops after it take its place
set pending [lsort -integer -index 0 [scan_units $flops]]
set chain_units {}
set carried {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set room [lindex $clock_lengths $chain]
    set taken {}
    set deferred {}
    set queue [concat $carried $pending]
    set index 0
    while {$room > 0 && $index < [llength $queue]} {
        set unit [lindex $queue $index]
        set size [llength [lindex $unit 2]]
        if {$size <= $room} {
            lappend taken $unit
            incr room -$size
        } else {
            lappend deferred $unit
        }
        incr index
    }
    if {$room > 0} {
        scan_error "chain $chain is $room flops short"
    }
    set carried $deferred
    set pending [lrange $queue $index end]
    lappend chain_units $taken
}
if {[llength $carried] > 0 || [llength $pending] > 0} {
    scan_error "[expr {[llength $carried] + [llength $pending]}] units left after the last chain"
}

# No chain ends on a synchronizer: the last single flop moves to the end
proc scan_end_single {insts} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        if {![scan_is_synchronizer [[lindex $insts $index] getName]]} {
            set inst [lindex $insts $index]
            return [concat [lreplace $insts $index $index] [list $inst]]
        }
    }
    scan_error "a chain holds only synchronizer flops"
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [scan_flatten [scan_u_order [lindex $chain_units $chain]]]
}
set panel_order [scan_end_single [scan_flatten [scan_snake $panel_units 1]]]
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lset chains $chain [scan_end_single [lindex $chains $chain]]
}

# Scan enable: the net behind the scan_en port's input buffer, which also feeds the clock gates' test enables
set enable_port [$scan_block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    scan_error "no port scan_en"
}
set enable_net [$enable_port getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $enable_loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set enable_net [$iterm getNet]
        }
    }
}

# Ties on scan_out go; each output gets its own port buffer
proc scan_untie {port_name} {
    set bterm [$::scan_block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        scan_error "no port $port_name"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
            scan_error "$port_name is driven by [$inst getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    return $bterm
}

proc scan_port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$::scan_block getCoreArea] yMin])}]]
}

# Lockup latch ahead of the panel segment: transparent while clk is low, reset tied off
set clock_port [$scan_block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    scan_error "no port clk"
}
lassign [scan_center [lindex $panel_order 0]] lockup_x lockup_y
set lockup [scan_cell sg13g2_dllrq_1 scan_lockup $lockup_x $lockup_y]
set lockup_tie [scan_cell sg13g2_tiehi scan_lockup_tie $lockup_x $lockup_y]
[scan_iterm $lockup GATE_N] connect [$clock_port getNet]
set high [scan_net scan_lockup_high]
[scan_iterm $lockup_tie L_HI] connect $high
[scan_iterm $lockup RESET_B] connect $high
set lockup_out [scan_net scan_lockup_q]
[scan_iterm $lockup Q] connect $lockup_out

# Stitch: port buffer, flops in order, lockup and panel segment on the east chain, port buffer
proc scan_q_net {inst} {
    set iterm [scan_iterm $inst Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [scan_net "[string map {\\ {} . _ [ _ ] _} [$inst getName]]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set report [open $scan_report w]
puts $report "chain order instance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set insts [lindex $chains $chain]
    if {$chain == $last_chain} {
        set insts [concat $insts $panel_order]
    }
    if {[llength $insts] != [lindex $lengths $chain]} {
        scan_error "chain $chain has [llength $insts] flops, not [lindex $lengths $chain]"
    }
    set in_port [$scan_block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL"} {
        scan_error "no port scan_in\[$chain\]"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL" || [llength [$in_net getITerms]] > 0} {
        scan_error "scan_in\[$chain\] is not a free port"
    }
    lassign [scan_port_point $in_port] x y
    set buffer [scan_cell sg13g2_buf_2 scan_in_buffer_$chain $x $y]
    [scan_iterm $buffer A] connect $in_net
    set previous [scan_net scan_in_buffered_$chain]
    [scan_iterm $buffer X] connect $previous
    set order 0
    foreach inst $insts {
        if {$chain == $last_chain && $inst eq [lindex $panel_order 0]} {
            [scan_iterm $lockup D] connect $previous
            set previous $lockup_out
        }
        [scan_iterm $inst SCD] connect $previous
        [scan_iterm $inst SCE] connect $enable_net
        set previous [scan_q_net $inst]
        puts $report "$chain $order [string map {\\ {}} [$inst getName]]"
        incr order
    }
    set out_port [scan_untie "scan_out\[$chain\]"]
    lassign [scan_port_point $out_port] x y
    set buffer [scan_cell sg13g2_buf_2 scan_out_buffer_$chain $x $y]
    [scan_iterm $buffer A] connect $previous
    [scan_iterm $buffer X] connect [$out_port getNet]
}
close $report

# Every scan flop stitched once
set stitched 0
foreach inst [concat $flops $panel_flops] {
    if {[[scan_iterm $inst SCD] getNet] eq "NULL" || [[scan_iterm $inst SCE] getNet] eq "NULL"} {
        scan_error "[$inst getName] is left out of the chains"
    }
    incr stitched
}
puts "memc scan: $stitched flops in $scan_chains chains of [lsort -integer -unique $lengths] flops,\
[llength $panel_flops] panel-domain flops behind scan_lockup on chain $last_chain; chains in $scan_report"
