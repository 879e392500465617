# Revision M1 on spare cells

source flow/common.tcl
source flow/settings/global_route.tcl
source flow/settings/detail_route.tcl

set eco_out $::env(ECO_OUT)
file mkdir $eco_out

load_stage 11_finish 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.1f [expr {$value / double($::dbu)}] }

# Read the new logic as synthesis mapped it onto the spare kinds
source $::env(ECO_CELLS)
puts "eco: [llength $eco_cells] cells of new logic, [llength $eco_ports] port bits"

# Find a register by its name in the source, whatever suffix synthesis gave it; the database
# keeps the netlist's escapes before brackets
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    lindex $found 0
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc middle_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Time the base on its extracted wires
proc report_slacks {revision} {
    puts [format "eco: %s worst setup slack %.3f ns (slow), worst hold slack %.3f ns (slow), %.3f ns (fast)" $revision \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $eco_out/base.spef
read_spef $eco_out/base.spef
report_slacks base

# Bind each input of the new logic to the base net that carries it, with the place that pulls
# its cells: the registers of the dump unit and the stream port, the result link's ready input,
# and the inputs of the result word's bits 29:24, which the new logic takes over
set bound {}
set pulls {}
proc bind {port net inst {weight 1}} {
    dict set ::bound $port $net
    if {$inst ne ""} {
        dict set ::pulls $port [concat [middle_of $inst] $weight]
    }
}
set pending [find_register u_dump.dump_pending]
bind rst_n [pin_net $pending RESET_B] ""
bind dump_pending [pin_net $pending Q] $pending
set register [find_register u_dump.dump_start]
bind dump_start [pin_net $register Q] $register
set register [find_register u_stream_port.search_start]
bind search_start [pin_net $register Q] $register
foreach name {sending res_valid send_aborted} {
    set register [find_register u_dump.$name]
    bind $name [pin_net $register Q] $register
}
foreach bit {0 1 2} {
    set register [find_register "u_dump.send_word\[$bit\]"]
    bind "send_word\[$bit\]" [pin_net $register Q] $register
}

# Find a net's true copies: the net and every net that repeaters drive from it with an even
# number of inversions. Hold buffers are left out, since they are sized for delay, not load.
proc true_copies {net} {
    set copies [list [list $net 0]]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] copy inverted
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp $::repeater_pattern $master]} continue
            if {[string match spare_* [$inst getName]] || [string match hold* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [list [$output getNet] [expr {$inverted ^ [regexp {__(inv|clkinv|bufinv)_\d+$} $master]}]]
                }
            }
        }
    }
    lmap entry $copies { if {[lindex $entry 1]} continue; lindex $entry 0 }
}

# res_ready comes late, at 6.1 ns of the budget, so the cells between it and the result word pull
# hardest towards the result registers. The pin lies at the north edge, and repeaters carry it down
# to the registers: the logic takes the true copy nearest the result link's registers.
set ready_weight 8
proc net_middle {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [middle_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
lassign [middle_of [find_register u_dump.res_valid]] link_x link_y
set copies [true_copies [[$block findBTerm res_ready] getNet]]
set ready {}
foreach net $copies {
    lassign [net_middle $net] x y
    set distance [expr {hypot($x - $link_x, $y - $link_y)}]
    if {$ready eq {} || $distance < $best_distance} {
        set ready $net
        set best_distance $distance
    }
}
dict set bound res_ready $ready
dict set pulls res_ready [concat [net_middle $ready] $ready_weight]
puts "eco: res_ready taken from [$ready getName], one of [llength $copies] buffered copies, [um $best_distance] um from the link's registers"
set result_flops {}
foreach bit {0 1 2 3 4 5} {
    set register [find_register "u_dump.res_data\[[expr {24 + $bit}]\]"]
    lappend result_flops $register
    bind "base_bits\[$bit\]" [pin_net $register D] $register $ready_weight
    dict set pulls "result_bits\[$bit\]" [concat [middle_of $register] $ready_weight]
}
foreach entry $eco_ports {
    lassign $entry port direction
    if {$direction eq "input" && $port ne "clk" && ![dict exists $bound $port]} {
        error "eco: no base net for the input $port"
    }
}
dict for {port net} $bound {
    puts "eco: $port is [$net getName]"
}

# Collect the free spares of each kind with their places. A gate is free while every input is on
# its cluster's low net and its output drives nothing; a flop while its data input is.
set spare_kinds {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind] || $kind eq "tie"} continue
    set low [$block findNet ${cluster}_low]
    set used 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B} && [$iterm getNet] ne $low} {
            set used 1
        }
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {$used} continue
    dict lappend free [[$inst getMaster] getName] [concat [list $inst] [middle_of $inst]]
}
dict for {master entries} $free {
    puts "eco: [llength $entries] free spares of $master"
}

# Map each cell onto the nearest free spare of its kind, in the order of how much of its
# neighbourhood is placed: the weighted mean of its bound ports' places and of its mapped
# neighbours, which take the weight of the strongest pull that placed them.
# A spare farther than the reach would cost the logic more wire than its paths allow.
set eco_reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 400}]
set reach [expr {$eco_reach * $dbu}]
set net_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        dict lappend net_cells $net $name
    }
}
set mapped {}
set places {}
set unmapped [lmap cell $eco_cells { lindex $cell 0 }]
set cell_of {}
foreach cell $eco_cells {
    dict set cell_of [lindex $cell 0] $cell
}
proc known_points {name} {
    lassign [dict get $::cell_of $name] name master pins
    set points {}
    foreach {pin net} $pins {
        if {$pin eq "CLK" || $pin eq "RESET_B"} continue
        if {[dict exists $::pulls $net]} {
            lappend points [dict get $::pulls $net]
        }
        foreach other [dict get $::net_cells $net] {
            if {$other ne $name && [dict exists $::places $other]} {
                lappend points [dict get $::places $other]
            }
        }
    }
    return $points
}
while {[llength $unmapped]} {
    set best {}
    set best_count 0
    foreach name $unmapped {
        set count [tcl::mathop::+ 0 {*}[lmap point [known_points $name] { lindex $point 2 }]]
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    if {$best eq {}} {
        error "eco: cells [lrange $unmapped 0 4] are joined to nothing placed"
    }
    set points [known_points $best]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { expr {[lindex $point 0] * [lindex $point 2]} }]] / double($best_count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { expr {[lindex $point 1] * [lindex $point 2]} }]] / double($best_count))}]
    set strongest [tcl::mathfunc::max {*}[lmap point $points { lindex $point 2 }]]
    set master [lindex [dict get $cell_of $best] 1]
    set kind [expr {[dict exists $spare_kinds $master] ? [dict get $spare_kinds $master] : $master}]
    set choice {}
    set distance 0
    if {[dict exists $free $kind]} {
        foreach entry [dict get $free $kind] {
            lassign $entry inst spare_x spare_y
            set d [expr {hypot($spare_x - $x, $spare_y - $y)}]
            if {$choice eq {} || $d < $distance} {
                set choice $entry
                set distance $d
            }
        }
    }
    if {$choice eq {} || $distance > $reach} {
        error "eco: no free spare $kind within $eco_reach um of ([um $x], [um $y]) um for $best"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $choice]
    lassign $choice inst spare_x spare_y
    dict set mapped $best $inst
    dict set places $best [list $spare_x $spare_y $strongest]
    set unmapped [lsearch -all -inline -not -exact $unmapped $best]
    puts "eco: $best ($master) on [$inst getName] at ([um $spare_x], [um $spare_y]) um, [um $distance] um from its pull"
}

dict for {master entries} $free {
    puts "eco: [llength $entries] spares of $master left free"
}

# Release the spares in use from the hold that kept them from repair
dict for {name inst} $mapped {
    $inst setDoNotTouch 0
}

# Record which spare flop holds each register of the new logic, under its name in M1's RTL, so
# that the equivalence check can pair them: the dump unit holds the new count
set eco_instance u_dump
set names [open $eco_out/m1_registers.txt w]
dict for {name inst} $mapped {
    if {[[$inst getMaster] isSequential]} {
        puts $names "$eco_instance.[lindex [split $name \$] 0] [$inst getName]"
    }
}
close $names

# Open the incremental routing before the edits
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $congestion_iterations

# Give each net of the new logic its base net: a bound input, the mapped flop's own output net,
# which keeps its scan link, or a new net
set touched {}
set nets {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [dict get $mapped $name]
    if {[[$inst getMaster] isSequential]} {
        foreach {pin net} $pins {
            if {$pin eq "Q"} {
                dict set nets $net [pin_net $inst Q]
            }
        }
    }
}
proc net_for {net} {
    if {[dict exists $::nets $net]} {
        return [dict get $::nets $net]
    }
    if {[dict exists $::bound $net]} {
        return [dict get $::bound $net]
    }
    set name "m1_[string map {. _ [ _ ] "" \\ "" $ _ " " ""} $net]"
    set base [odb::dbNet_create $::block $name]
    dict set ::nets $net $base
    return $base
}

# Collect the new loads of every net of the new logic: the mapped spares' inputs, and the result
# word's registers on the outputs. Each mapped gate drives its own new net.
if {[llength $eco_assigns]} {
    error "eco: the netlist joins nets by assignment ([lindex $eco_assigns 0]), which the mapping does not take"
}
set loads {}
set resets {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [dict get $mapped $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin for $name"
        }
        if {$pin in {SCD SCE}} {
            error "eco: $name uses the scan pin $pin, which stays the chain's"
        }
        if {$pin eq "CLK"} {
            set clock [$iterm getNet]
            if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
                error "eco: [$inst getName] is not a sink of the clock tree"
            }
            continue
        }
        if {[string match {1'b*} $net] || [string match {1'h*} $net]} {
            error "eco: $name/$pin is tied to $net, which the mapping does not take"
        }
        if {$pin eq "Q"} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect [net_for $net]
            lappend touched [net_for $net]
        } elseif {$pin eq "RESET_B"} {
            lappend resets $iterm
        } else {
            dict lappend loads $net $iterm
        }
    }
}
foreach bit {0 1 2 3 4 5} register $result_flops {
    dict lappend loads "result_bits\[$bit\]" [$register findITerm D]
}

# Move a pin onto a net
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

# Find the reset leaf nearest the mapped flops among those of the dump unit's registers
set reset_leaves {}
foreach inst [$block getInsts] {
    if {![string match {u_dump.*} [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend reset_leaves [concat [list [$iterm getNet]] [middle_of $inst]]
}
if {[llength $resets]} {
    set xs [lmap iterm $resets { lindex [middle_of [$iterm getInst]] 0 }]
    set ys [lmap iterm $resets { lindex [middle_of [$iterm getInst]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best {}
    foreach leaf $reset_leaves {
        lassign $leaf net leaf_x leaf_y
        set d [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
        if {$best eq {} || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    set reset_net $best
}

# Distance from a place to the nearest pin of a net
proc net_distance {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [middle_of [$iterm getInst]] pin_x pin_y
        set d [expr {hypot($pin_x - $x, $pin_y - $y)}]
        if {$best eq {} || $d < $best} {
            set best $d
        }
    }
    return $best
}

# Drive the loads that lie farther than a buffer's span from every pin of their net through spare
# buffers: the first beside that nearest pin, so that the base's own net gains little wire, then
# one a span
set repeater_master sky130_fd_sc_hd__buf_2
set repeater_span [expr {350 * $dbu}]
set repeater_reach [expr {150 * $dbu}]
set repeaters 0
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [middle_of [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "eco: net [$net getName] has no driver"
}
proc take_repeater {x y} {
    set choice {}
    foreach entry [dict get $::free $::repeater_master] {
        lassign $entry inst spare_x spare_y
        set d [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$choice eq {} || $d < $distance} {
            set choice $entry
            set distance $d
        }
    }
    if {$choice eq {} || $distance > $::repeater_reach} {
        error "eco: no free spare $::repeater_master within [um $::repeater_reach] um of ([um $x], [um $y]) um for a repeater"
    }
    dict set ::free $::repeater_master [lsearch -all -inline -not -exact [dict get $::free $::repeater_master] $choice]
    lindex $choice 0
}
dict for {net iterms} $loads {
    set base [net_for $net]

    # Take a bound input from its true copy nearest the new loads, so that no register's own net
    # carries the branch
    if {[dict exists $bound $net] && $net ne "res_ready"} {
        set xs [lmap iterm $iterms { lindex [middle_of [$iterm getInst]] 0 }]
        set ys [lmap iterm $iterms { lindex [middle_of [$iterm getInst]] 1 }]
        set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best_copy $base
        set best_distance [net_distance $base $load_x $load_y]
        foreach copy [lrange [true_copies $base] 1 end] {
            set d [net_distance $copy $load_x $load_y]
            if {$d < $best_distance} {
                set best_copy $copy
                set best_distance $d
            }
        }
        if {$best_copy ne $base} {
            puts "eco: $net taken from its copy [$best_copy getName], [um $best_distance] um from its new loads"
            set base $best_copy
        }
    }
    set points [list [driver_place $base]]
    foreach iterm [$base getITerms] {
        lappend points [middle_of [$iterm getInst]]
    }
    set near {}
    set far {}
    set anchors {}
    foreach iterm $iterms {
        lassign [middle_of [$iterm getInst]] x y
        set nearest {}
        foreach point $points {
            set d [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$nearest eq {} || $d < $nearest_distance} {
                set nearest $point
                set nearest_distance $d
            }
        }
        if {$nearest_distance > $repeater_span} {
            lappend far [list $iterm $x $y]
            lappend anchors $nearest
        } else {
            lappend near $iterm
        }
    }
    lassign [lindex $anchors 0] driver_x driver_y
    foreach iterm $near {
        move_pin $iterm $base
    }
    if {![llength $far]} continue
    puts "eco: [llength $far] loads of $net lie beyond a span of [um $repeater_span] um from its pins, the nearest at ([um $driver_x], [um $driver_y]) um"
    set target_x [expr {[tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / [llength $far]}]
    set target_y [expr {[tcl::mathop::+ {*}[lmap entry $far { lindex $entry 2 }]] / [llength $far]}]
    set current $base
    set x $driver_x
    set y $driver_y
    set step 0
    set chain {}
    while 1 {
        set remaining [expr {hypot($target_x - $x, $target_y - $y)}]
        if {$step > 0 && $remaining <= $repeater_span} break
        set advance [expr {$step == 0 ? 0 : min($repeater_span, $remaining)}]
        set point_x [expr {$x + ($target_x - $x) * $advance / max($remaining, 1)}]
        set point_y [expr {$y + ($target_y - $y) * $advance / max($remaining, 1)}]
        set inst [take_repeater $point_x $point_y]
        $inst setDoNotTouch 0
        move_pin [$inst findITerm A] $current
        set output [odb::dbNet_create $block "m1_[string map {. _ [ _ ] "" \\ "" $ _} $net]_repeat$step"]
        [$inst findITerm X] connect $output
        lappend touched $output
        set current $output
        lassign [middle_of $inst] x y
        lappend chain [$inst getName]
        incr step
        incr repeaters
        if {$step > 8} {
            error "eco: the repeaters of $net do not reach its loads"
        }
    }
    foreach entry $far {
        move_pin [lindex $entry 0] $current
    }
    puts "eco: [llength $far] loads of $net [um [expr {hypot($target_x - $driver_x, $target_y - $driver_y)}]] um from its nearest pin, through $chain"
}

# Reset the mapped flops through one spare buffer beside them, so that the leaf gains one load
if {[llength $resets]} {
    set inst [take_repeater $x $y]
    $inst setDoNotTouch 0
    move_pin [$inst findITerm A] $reset_net
    set output [odb::dbNet_create $block m1_reset]
    [$inst findITerm X] connect $output
    lappend touched $output
    foreach iterm $resets {
        move_pin $iterm $output
    }
    incr repeaters
    puts "eco: [llength $resets] flops reset from [$reset_net getName] through [$inst getName]"
}
puts "eco: $repeaters spare buffers used as repeaters"

# Route the changed nets: each net whose pins changed loses its wires, and the router joins them
# again with every other wire in place. Extract the result for timing.
lassign [split $signal_layers -] bottom_layer top_layer
proc route_changes {round} {
    set rerouted 0
    foreach net [lsort -unique $::touched] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    set ::touched {}
    puts "eco: round $round, $rerouted nets to route"
    connect_supplies
    global_route -end_incremental -congestion_report_file $::eco_out/m1_congestion.rpt
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -droute_end_iter $::route_end_iteration \
        -output_drc $::eco_out/m1_drc.rpt -verbose 1
    set violations 0
    set report [open $::eco_out/m1_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match {violation type*} $line]} {
            incr violations
        }
    }
    close $report
    puts "eco: round $round, router DRC count $violations"
    puts "eco: round $round, antenna violations [check_antennas -report_file $::eco_out/m1_antenna.rpt]"
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $::eco_out/final.spef
    read_spef $::eco_out/final.spef
}

# Find the nets of the new logic with a pin over its slew or load limit. The stage holds them to
# 90 % of the slew limit, because sign-off's extraction read 6 ps more than this session's on two
# spare pins of m1-1, which this session had passed at 0.75 ns.
set slew_limit 0.75
set eco_slew_limit [expr {0.9 * $slew_limit}]
proc limit_nets {} {
    set_max_transition $::eco_slew_limit [current_design]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco_out/m1_limits.rpt
    set_max_transition $::slew_limit [current_design]
    set nets {}
    set report [open $::eco_out/m1_limits.rpt]
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [$::block findInst $name]
        }
        if {$inst eq "NULL"} {
            error "eco: the limit report names $name, which the database lacks"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || $net in $nets} continue
        foreach iterm [$net getITerms] {
            if {[string match spare_* [[$iterm getInst] getName]]} {
                lappend nets $net
                break
            }
        }
    }
    close $report
    return $nets
}

# Relieve a net over its limits with a spare buffer: beside the driver when a spare drives it,
# since the spare's drive is the weak part, and beside the base pin nearest the new loads when the
# base drives it, so that the base's net carries one short branch in their place
proc relieve {net} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {}} {
        error "eco: net [$net getName] is over its limits and has no cell driving it"
    }
    set spare_driven [string match spare_* [[$driver getInst] getName]]
    set moved {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$spare_driven || [string match spare_* [[$iterm getInst] getName]]} {
            lappend moved $iterm
        }
    }
    if {![llength $moved]} {
        error "eco: net [$net getName] is over its limits with none of the new loads on it"
    }
    if {$spare_driven} {
        lassign [middle_of [$driver getInst]] x y
    } else {
        set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [middle_of [$iterm getInst]] 0 }]] / [llength $moved]}]
        set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [middle_of [$iterm getInst]] 1 }]] / [llength $moved]}]
        set best {}
        foreach iterm [$net getITerms] {
            if {$iterm in $moved} continue
            lassign [middle_of [$iterm getInst]] pin_x pin_y
            set d [expr {hypot($pin_x - $load_x, $pin_y - $load_y)}]
            if {$best eq {} || $d < $best} {
                set best $d
                set x $pin_x
                set y $pin_y
            }
        }
    }
    set inst [take_repeater $x $y]
    $inst setDoNotTouch 0
    move_pin [$inst findITerm A] $net
    set output [odb::dbNet_create $::block "m1_relief$::repeaters"]
    [$inst findITerm X] connect $output
    lappend ::touched $output $net
    foreach iterm $moved {
        move_pin $iterm $output
    }
    incr ::repeaters
    puts "eco: [llength $moved] loads of [$net getName] moved behind [$inst getName]"
}

# Route, and relieve the nets over their limits, for at most three rounds
for {set round 1} {1} {incr round} {
    route_changes $round
    set over [limit_nets]
    puts "eco: round $round, [llength $over] nets of the new logic over their slew, load or fanout limits"
    if {![llength $over] || $round == 3} break
    global_route -start_incremental -congestion_iterations $congestion_iterations
    foreach net $over {
        relieve $net
    }
}
puts "eco: $repeaters spare buffers in all"

# Time the revision
set result_pins [get_pins [lmap register $result_flops { string map {[ \\[ ] \\]} "[$register getName]/D" }]]
report_checks -to $result_pins -path_delay max -corner slow -format full_clock_expanded > $eco_out/m1_setup.rpt
report_checks -to $result_pins -path_delay min -format full_clock_expanded > $eco_out/m1_hold.rpt
report_slacks M1

# Stop on a slew, load or fanout miss and on negative slack, which metal alone can't mend later:
# any pin over its limit, or a pin of the new logic over 90 % of the slew limit
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set near_misses [llength [limit_nets]]
puts "eco: $near_misses nets of the new logic over [format %.3f $eco_slew_limit] ns of slew"
incr limit_misses $near_misses
puts "eco: $limit_misses slew, load and fanout misses"
if {$limit_misses} {
    error "eco: M1 misses $limit_misses slew, load or fanout limits (m1_limits.rpt)"
}
if {[worst_slack -max] < 0 || [worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    error "eco: M1 has negative slack (m1_setup.rpt, m1_hold.rpt)"
}

# Write the revision's views
write_verilog $eco_out/final.v
write_db $eco_out/11_finish.odb
write_def $eco_out/final.def
puts "eco: saved M1 in $eco_out"
