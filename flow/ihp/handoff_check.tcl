# Check of the hand-off views as an integrator reads them, in a fresh session: the technology LEF and the block's
# abstract, the block's Liberty of one corner (HANDOFF_CORNER, the slow one from make), and a top of one instance
# of the block linked by both. Prints the pins by side and layer, and the Liberty's setup, hold and
# clock-to-output at the tile, vector and panel ports next to their budgets in the functional SDC view. Stops with
# an error on a missing view, a view that does not read, a missing pin, or pins that differ from the netlist's
# ports. Reads HANDOFF_DIR, HANDOFF_TECH_LEF, HANDOFF_EXPECT (the views it requires), HANDOFF_CORNER and
# HANDOFF_OBS_LAYERS; HANDOFF_TOP, HANDOFF_CORNERS, HANDOFF_MODES and HANDOFF_PORT_GROUPS where not memc's.

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "memc hand-off check: FAIL: $name is not set"
    }
    return $::env($name)
}

proc check_fail {message} {
    error "memc hand-off check: FAIL: $message"
}

set dir [check_env HANDOFF_DIR]
set tech_lef [check_env HANDOFF_TECH_LEF]
set expect [check_env HANDOFF_EXPECT]
set corner [check_env HANDOFF_CORNER]
set top [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "memc"}]
set corners "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
if {[info exists ::env(HANDOFF_CORNERS)]} {
    set corners $::env(HANDOFF_CORNERS)
}
set modes [expr {[info exists ::env(HANDOFF_MODES)] ? $::env(HANDOFF_MODES) : "func shift"}]
set model_mode [lindex $modes 0]
puts "memc hand-off check: views in $dir"

# Views: each expected file present and not empty
set views [dict create \
    gds [list gds/$top.gds] \
    lef [list lef/$top.lef] \
    liberty [lmap c $corners { string cat liberty/${top}_$c.lib }] \
    netlist [list netlist/$top.v netlist/${top}_pg.v] \
    sdc [lmap m $modes { string cat sdc/${top}_$m.sdc }] \
    spef [lmap c $corners { string cat spef/${top}_$c.spef }]]
set missing {}
foreach kind $expect {
    if {![dict exists $views $kind]} {
        check_fail "HANDOFF_EXPECT names $kind, which is none of [dict keys $views]"
    }
    foreach file [dict get $views $kind] {
        set path [file join $dir $file]
        if {![file isfile $path] || [file size $path] == 0} {
            lappend missing $file
        } else {
            puts [format "  %-36s %12d bytes" $file [file size $path]]
        }
    }
}
set unchecked [lmap kind [dict keys $views] { expr {$kind in $expect ? [continue] : $kind} }]
if {[llength $unchecked]} {
    puts "  not required by HANDOFF_EXPECT: $unchecked"
}
if {[llength $missing]} {
    check_fail "missing views: $missing"
}
foreach kind {lef liberty netlist sdc} {
    if {$kind ni $expect} {
        check_fail "the check reads the $kind view: HANDOFF_EXPECT must name it"
    }
}

# Abstract: the block's master, its size and its pins by side and layer
read_lef $tech_lef
read_lef [file join $dir lef $top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    check_fail "lef/$top.lef defines no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set lef_signals {}
set lef_supplies {}
set table {}
set layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
        check_fail "pin $name has no shape in the abstract"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies $name
        set side "supply"
    } else {
        lappend lef_signals $name
        set side ""
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$side ne "supply"} {
            # A signal pin lies on the edge, where the chip reaches it; the rest of its layer is obstructed
            if {[$box xMin] <= 0} {
                set side west
            } elseif {[$box xMax] >= $width} {
                set side east
            } elseif {[$box yMin] <= 0} {
                set side south
            } elseif {[$box yMax] >= $height} {
                set side north
            } else {
                check_fail "pin $name lies inside the block, off its edge"
            }
        }
        if {$layer ni $layers} {
            lappend layers $layer
        }
        dict incr table "$side,$layer"
        if {$side ne "supply"} {
            # A signal pin counts once, by its first shape; a supply pin by its straps
            break
        }
    }
}
set obstructed {}
foreach obstruction [$master getObstructions] {
    dict incr obstructed [[$obstruction getTechLayer] getName]
}
puts [format "abstract: %s, %.3f x %.3f um, %d signal pins, supply pins %s" $top \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $lef_signals] [lsort $lef_supplies]]
if {[llength $lef_signals] == 0 || [llength $lef_supplies] == 0} {
    check_fail "the abstract has no signal pin or no supply pin"
}
puts "obstruction rectangles by layer: $obstructed"
# The chip routes over the block only above the obstructed layers
set obs_layers [check_env HANDOFF_OBS_LAYERS]
if {[lsort [dict keys $obstructed]] ne [lsort $obs_layers]} {
    check_fail "the abstract obstructs [lsort [dict keys $obstructed]], not $obs_layers"
}
puts "pins by side and layer (signal pins once each; supply pins by their straps):"
set layers [lsort $layers]
puts [format "  %-8s %s %8s" side [join [lmap layer $layers { format %10s $layer }] ""] total]
foreach side {north east south west supply} {
    set counts [lmap layer $layers { expr {[dict exists $table "$side,$layer"] ? [dict get $table "$side,$layer"] : 0} }]
    if {[tcl::mathop::+ {*}$counts] > 0} {
        puts [format "  %-8s %s %8d" $side [join [lmap count $counts { format %10d $count }] ""] [tcl::mathop::+ {*}$counts]]
    }
}

# Netlist: the ports of the top module, bit by bit
proc netlist_ports {path top} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -lineanchor "^module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
        check_fail "$path: no module $top"
    }
    set listed [lsort [lsearch -all -inline -not [lmap name [split $header ,] { string trim $name }] {}]]
    set declared {}
    set bits {}
    foreach {all direction msb lsb name} [regexp -all -inline -lineanchor \
            {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
        lappend declared $name
        if {$msb eq ""} {
            lappend bits $name
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
    }
    if {[lsort $declared] ne $listed} {
        check_fail "$path: the declarations of module $top do not match its port list"
    }
    return $bits
}

proc compare_pins {what expected found} {
    set absent [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
    set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
    if {[llength $absent] || [llength $extra]} {
        check_fail "$what: [llength $found] pins against [llength $expected] ports;\
            missing [lrange $absent 0 9], extra [lrange $extra 0 9]"
    }
}

set netlist_signals [netlist_ports [file join $dir netlist $top.v] $top]
set netlist_all [netlist_ports [file join $dir netlist ${top}_pg.v] $top]
compare_pins "abstract's signal pins against netlist/$top.v" $netlist_signals $lef_signals
compare_pins "abstract's pins against netlist/${top}_pg.v" $netlist_all [concat $lef_signals $lef_supplies]
puts "netlist: $top.v [llength $netlist_signals] ports, ${top}_pg.v [llength $netlist_all] ports: as the abstract's pins"

# Liberty of the corner: its ports against the abstract's pins
set lib_path [file join $dir liberty ${top}_$corner.lib]
read_liberty $lib_path
set library [sta::find_liberty ${top}_$corner]
set lib_cell [expr {$library eq "NULL" || $library eq "" ? "NULL" : [$library find_liberty_cell $top]}]
if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    check_fail "$lib_path holds no library ${top}_$corner with a cell $top"
}
set lib_ports {}
set lib_buses {}
set iterator [$lib_cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} {
        continue
    }
    if {[$port is_bus]} {
        lappend lib_buses [list [$port bus_name] $direction]
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend lib_ports [get_name [$members next]]
        }
        $members finish
    } else {
        lappend lib_buses [list [get_name $port] $direction]
        lappend lib_ports [get_name $port]
    }
}
$iterator finish
compare_pins "Liberty's ports against netlist/$top.v" $netlist_signals $lib_ports

# SDC view of the functional mode, read in a safe interpreter that records clocks, budgets and loads; a command
# that the view should not hold does not read
set ::sdc_record [dict create]
proc sdc_objects {kind args} {
    return [lmap name [concat {*}$args] { list $kind $name }]
}
# Names of the objects in an argument: pairs {port NAME} or {clock NAME} from get_ports and get_clocks, in lists
# of any depth, or bare names
proc sdc_names {objects kind} {
    set names {}
    foreach object $objects {
        if {[llength $object] == 2 && [lindex $object 0] in {port clock}} {
            if {[lindex $object 0] ne $kind} {
                check_fail "the SDC view names a [lindex $object 0] where a $kind stands"
            }
            lappend names [lindex $object 1]
        } elseif {[llength $object] == 1 && $object eq [lindex $object 0]} {
            lappend names $object
        } else {
            lappend names {*}[sdc_names $object $kind]
        }
    }
    return $names
}
proc sdc_command {command args} {
    set options {}
    set values {}
    set flags {-max -min -add_delay -clock_fall -rise -fall -setup -hold -network_latency_included -source_latency_included
        -subtract_pin_load -pin_load -wire_load -ignore_clock_latency -dont_scale -no_design_rule}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $flags} {
                dict set options $word 1
            } else {
                incr i
                dict set options $word [lindex $args $i]
            }
        } else {
            lappend values $word
        }
    }
    switch -- $command {
        current_design {
            dict set ::sdc_record design [lindex $values 0]
        }
        create_clock {
            set ports [sdc_names [lindex $values 0] port]
            dict set ::sdc_record clock [dict get $options -name] [list period [dict get $options -period] ports $ports]
        }
        set_input_delay - set_output_delay {
            if {[dict exists $options -reference_pin]} {
                check_fail "the SDC view counts a budget from a pin inside the block"
            }
            set side [expr {[dict exists $options -min] ? "min" : "max"}]
            set clock [lindex [sdc_names [list [dict get $options -clock]] clock] 0]
            foreach port [sdc_names [lrange $values 1 end] port] {
                dict set ::sdc_record $command $port $side [list $clock [lindex $values 0]]
            }
        }
        set_load {
            foreach port [sdc_names [lrange $values 1 end] port] {
                dict set ::sdc_record load $port [lindex $values 0]
            }
        }
        set_clock_uncertainty {
            set side [expr {[dict exists $options -hold] ? "hold" : "setup"}]
            foreach clock [sdc_names [lrange $values 1 end] clock] {
                dict set ::sdc_record uncertainty $clock $side [lindex $values 0]
            }
        }
    }
    return ""
}
set sdc_path [file join $dir sdc ${top}_$model_mode.sdc]
set reader [interp create -safe]
$reader alias get_ports sdc_objects port
$reader alias get_clocks sdc_objects clock
foreach command {current_design create_clock set_input_delay set_output_delay set_load set_clock_uncertainty
    set_case_analysis set_driving_cell set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_input_transition set_clock_transition set_max_transition set_max_fanout
    set_max_capacitance create_generated_clock} {
    $reader alias $command sdc_command $command
}
set stream [open $sdc_path]
set sdc_text [read $stream]
close $stream
if {[catch {$reader eval $sdc_text} message]} {
    check_fail "sdc/${top}_$model_mode.sdc does not read: $message"
}
interp delete $reader
if {![dict exists $::sdc_record design] || [dict get $::sdc_record design] ne $top} {
    check_fail "sdc/${top}_$model_mode.sdc is not the view of $top"
}
foreach command {set_input_delay set_output_delay} {
    if {![dict exists $::sdc_record $command]} {
        check_fail "sdc/${top}_$model_mode.sdc has no $command"
    }
    foreach port [dict keys [dict get $::sdc_record $command]] {
        if {$port ni $lib_ports} {
            check_fail "sdc/${top}_$model_mode.sdc budgets $port, which the block has not"
        }
    }
}
# Clock insertion delay, from the clock pins' clock tree path arcs in the Liberty text
set stream [open $lib_path]
set lib_text [read $stream]
close $stream
set insertion {}
dict for {clock entry} [dict get $::sdc_record clock] {
    foreach pin [dict get $entry ports] {
        set start [string first "pin(\"$pin\") \{" $lib_text]
        if {$start < 0} {
            check_fail "the Liberty has no clock pin $pin"
        }
        set end [string first "pin(\"" $lib_text [expr {$start + 4}]]
        set body [string range $lib_text $start [expr {$end < 0 ? "end" : $end}]]
        set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}}
        append pattern {\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}
        foreach {all kind rise fall} [regexp -all -inline $pattern $body] {
            dict set insertion $pin $kind [format %.3f [tcl::mathfunc::$kind $rise $fall]]
        }
        if {![dict exists $insertion $pin max]} {
            check_fail "the Liberty gives no clock insertion delay at $pin"
        }
    }
}
foreach clock [dict keys [dict get $::sdc_record clock]] {
    set period [dict get $::sdc_record clock $clock period]
    set setup 0
    if {[dict exists $::sdc_record uncertainty $clock setup]} {
        set setup [dict get $::sdc_record uncertainty $clock setup]
    }
    set ports [dict get $::sdc_record clock $clock ports]
    set delays [lmap port $ports { string cat "$port " [dict get $insertion $port min] " to " [dict get $insertion $port max] }]
    puts [format "clock %-5s period %s ns, setup uncertainty %s ns; Liberty clock insertion delay (ns): %s" \
        $clock $period $setup [join $delays ", "]]
}

# A top of one instance of the block, every port wired to a top port of the same name
set wrapper [file join $dir logs handoff_check_top.v]
set stream [open $wrapper w]
set declarations {}
set connections {}
foreach bus $lib_buses {
    lassign $bus name direction
    if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
        lappend declarations "  $direction \[$msb:$lsb\] $base;"
        lappend connections ".$base\($base\)"
    } else {
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
}
set port_names [lmap connection $connections { regsub {^\.([^(]+)\(.*$} $connection {\1} }]
puts $stream "// Written by flow/ihp/handoff_check.tcl: one instance of $top, to time its Liberty view"
puts $stream "module handoff_check_top ([join $port_names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $top u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design handoff_check_top
foreach port [dict keys [dict get $::sdc_record load]] {
    set_load [dict get $::sdc_record load $port] [get_ports $port]
}

# Arc values of the instance's graph edges from a clock pin to a port pin: {role {values}}
proc arc_values {clock_pin pin} {
    set found {}
    foreach edge [get_timing_edges -from [get_pins u_block/$clock_pin] -to [get_pins u_block/$pin]] {
        foreach arc [$edge timing_arcs] {
            foreach value [$edge arc_delay_strings $arc 0 5] {
                dict lappend found [$edge role] $value
            }
        }
    }
    return $found
}

proc figure {values how} {
    if {[llength $values] == 0} {
        return "-"
    }
    return [format %.3f [tcl::mathfunc::$how {*}$values]]
}

set clock_pins [dict create]
dict for {clock entry} [dict get $::sdc_record clock] {
    foreach pin [dict get $entry ports] {
        dict set clock_pins $pin $clock
    }
}
# Port groups: label and pattern
set groups {{tile s_tile_*} {vector-in vin_*} {vector-out vout_*} {panel pix_*}}
if {[info exists ::env(HANDOFF_PORT_GROUPS)]} {
    set groups $::env(HANDOFF_PORT_GROUPS)
}
puts "Liberty $corner against the budgets of sdc/${top}_$model_mode.sdc (ns; clock-to-output at the view's load):"
puts [format "  %-10s %-3s %-5s %5s %7s %8s %8s %8s %9s %9s" \
    ports dir clock bits arcs budget setup hold c-to-o.min c-to-o.max]
foreach group $groups {
    lassign $group label pattern
    foreach direction {input output} {
        set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        set bits [lsearch -all -inline -glob $lib_ports $pattern]
        set bits [lmap bit $bits {
            expr {[sta::liberty_port_direction [$lib_cell find_liberty_port $bit]] eq $direction ? $bit : [continue]}
        }]
        if {[llength $bits] == 0} {
            continue
        }
        foreach clock_pin [dict keys $clock_pins] {
            set clock [dict get $clock_pins $clock_pin]
            set budgets {}
            set setup {}
            set hold {}
            set clock_to_output {}
            set timed 0
            set budgeted 0
            foreach bit $bits {
                if {[dict exists $::sdc_record $command $bit max]} {
                    lassign [dict get $::sdc_record $command $bit max] budget_clock budget
                    if {$budget_clock eq $clock} {
                        lappend budgets $budget
                        incr budgeted
                    }
                }
                set values [arc_values $clock_pin $bit]
                if {[dict size $values]} {
                    incr timed
                }
                dict for {role numbers} $values {
                    switch -- $role {
                        setup { lappend setup {*}$numbers }
                        hold { lappend hold {*}$numbers }
                        "Reg Clk to Q" { lappend clock_to_output {*}$numbers }
                    }
                }
            }
            if {$budgeted == 0 && $timed == 0} {
                continue
            }
            if {[llength [lsort -unique -real $budgets]] == 1} {
                set budget [format %.3f [lindex $budgets 0]]
            } else {
                set budget "[figure $budgets min]..[figure $budgets max]"
            }
            puts [format "  %-10s %-3s %-5s %5d %7s %8s %8s %8s %9s %9s" $label [string range $direction 0 2] $clock \
                [llength $bits] "$timed" $budget [figure $setup max] [figure $hold max] [figure $clock_to_output min] \
                [figure $clock_to_output max]]
            if {$budgeted > 0 && $timed == 0} {
                check_fail "the Liberty has no arc from $clock_pin at the $label ${direction}s, which the SDC budgets"
            }
        }
    }
}
puts "  (arcs: ports with an arc from that clock; ports without one are constant or unread, as sign-off allows)"
set verdict "memc hand-off check: PASS ([join $expect {, }] checked"
if {[llength $unchecked]} {
    append verdict "; not checked: [join $unchecked {, }]"
}
puts "$verdict)"
