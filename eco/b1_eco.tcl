# Revision B1 ECO

source flow/common.tcl
source flow/settings/scan_replace.tcl
source flow/settings/scan_stitch.tcl
source flow/settings/cts.tcl
source flow/settings/detail_place.tcl
source flow/settings/global_route.tcl
source flow/settings/detail_route.tcl
source flow/settings/finish.tcl

set eco_out $::env(ECO_OUT)
file mkdir $eco_out

load_stage 11_finish 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.1f [expr {$value / double($::dbu)}] }

# Find one instance by name pattern
proc find_one {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    $::block findInst [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc middle_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inverts {master_name} {
    regexp {__(inv|clkinv|bufinv)_\d+$} $master_name
}

# Worst setup slack at the slow corner and worst hold slack at both
proc report_slacks {revision} {
    puts [format "eco: %s worst setup slack %.3f ns (slow), worst hold slack %.3f ns (slow), %.3f ns (fast)" $revision \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# Time the A0 database on its extracted wires, which the timer takes from a SPEF file
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $eco_out/a0.spef
read_spef $eco_out/a0.spef
report_slacks A0

# Walk back from the take net through repeaters to the gate that decides the grant.
# Timing repair spreads the grant's loads over both polarities ahead of the named net,
# so the new rule goes in at that gate's output, where every load still hangs below it.
set net [$block findNet {u_bank_sched.take}]
if {$net eq "NULL"} {
    error "eco: the netlist has no net u_bank_sched.take"
}
while 1 {
    set decide [driver_of $net]
    set decide_inst [$decide getInst]
    if {![regexp $repeater_pattern [[$decide_inst getMaster] getName]]} break
    set net [pin_net $decide_inst A]
}
set grant_net $net
puts "eco: the grant is decided by [$decide_inst getName] ([[$decide_inst getMaster] getName]) on net [$grant_net getName]"

# Find the grant's polarity at that net from the coh_acc registers, which load the grant itself
set polarities {}
set front [list [list $grant_net 0]]
while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match {u_bank_sched.coh_acc*} [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend polarities $inverted
        } elseif {[regexp $repeater_pattern $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [list [$output getNet] [expr {$inverted ^ [inverts $master]}]]
                }
            }
        }
    }
}
set polarities [lsort -unique $polarities]
if {[llength $polarities] != 1} {
    error "eco: the coh_acc registers give the grant net the polarities {$polarities}"
}
set grant_inverted [lindex $polarities 0]
puts "eco: net [$grant_net getName] carries [expr {$grant_inverted ? "the inverse of the grant" : "the grant"}]"

# Slack of the loop through the grant in A0
proc loop_slack {pin} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow]
    if {![llength $paths]} {
        error "eco: no timed path through $pin"
    }
    get_property [lindex $paths 0] slack
}
set decide_pin "[$decide_inst getName]/[[$decide getMTerm] getName]"
set a0_loop [loop_slack $decide_pin]
puts "eco: A0 loop slack through $decide_pin [format %.3f $a0_loop] ns"

# Registers that the rule reads
set dump_run_flop [find_one {u_bank_sched.dump_run$*}]
set sweep_run_flop [find_one {u_bank_sched.sweep_run$*}]
set abort_flop [find_one {u_stream_port.search_abort_sched$*}]
set dump_start_flop [find_one {u_dump.dump_start$*}]
set dump_run [pin_net $dump_run_flop Q]
set sweep_run [pin_net $sweep_run_flop Q]
set abort [pin_net $abort_flop Q]
set dump_start [pin_net $dump_start_flop Q]
set reset [pin_net $dump_run_flop RESET_B]
puts "eco: reading [$dump_run getName], [$sweep_run getName], [$abort getName], [$dump_start getName]; reset [$reset getName]"

# Place the count at the middle of the registers it reads and of the grant gate
set xs {}
set ys {}
foreach inst [list $dump_run_flop $sweep_run_flop $abort_flop $dump_start_flop $decide_inst] {
    lassign [middle_of $inst] x y
    lappend xs $x
    lappend ys $y
}
set count_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set count_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
lassign [middle_of $decide_inst] gate_x gate_y
puts "eco: count placed at ([um $count_x], [um $count_y]) um, grant gate at ([um $gate_x], [um $gate_y]) um"

# Record every existing cell's place, to count the moved ones at the end
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

# Open the incremental routing before the edits
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $congestion_iterations

# Add a cell at a place, with its pins on the given nets
set added {}
set touched {}
proc add_cell {master_name name x y pins} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    lappend ::added $inst
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

# Move the grant gate onto a net of its own
set grant_a0 [new_net {u_bank_sched.b1_take_a0}]
$decide disconnect
$decide connect $grant_a0
lappend touched $grant_net

# Refuse the grant while the dump is starved (dump_run and lost[2])
set lost [lmap bit {0 1 2} {new_net "u_bank_sched.lost\\\[$bit\\\]"}]
lassign $lost lost0 lost1 lost2
if {$grant_inverted} {
    add_cell sky130_fd_sc_hd__a21o_2 {u_bank_sched.b1_starve_gate} $gate_x $gate_y \
        [list A1 $dump_run A2 $lost2 B1 $grant_a0 X $grant_net]
} else {
    add_cell sky130_fd_sc_hd__a21boi_2 {u_bank_sched.b1_starve_gate} $gate_x $gate_y \
        [list A1 $dump_run A2 $lost2 B1_N $grant_a0 Y $grant_net]
}

# Clear the count on abort, when no dump runs, and when the dump is granted
set idle [new_net {u_bank_sched.b1_idle}]
set granted [new_net {u_bank_sched.b1_granted}]
set clear [new_net {u_bank_sched.b1_clear}]
add_cell sky130_fd_sc_hd__nor2_1 {u_bank_sched.b1_idle_gate} $count_x $count_y \
    [list A $dump_run B $dump_start Y $idle]
if {$grant_inverted} {
    add_cell sky130_fd_sc_hd__and2b_1 {u_bank_sched.b1_granted_gate} $count_x $count_y \
        [list A_N $sweep_run B $grant_net X $granted]
} else {
    add_cell sky130_fd_sc_hd__nor2_1 {u_bank_sched.b1_granted_gate} $count_x $count_y \
        [list A $grant_net B $sweep_run Y $granted]
}
add_cell sky130_fd_sc_hd__or3_1 {u_bank_sched.b1_clear_gate} $count_x $count_y \
    [list A $idle B $abort C $granted X $clear]

# Count up to seven and hold there
set full_n [new_net {u_bank_sched.b1_full_n}]
set carry [new_net {u_bank_sched.b1_carry}]
set flip1 [new_net {u_bank_sched.b1_flip1}]
set hold2 [new_net {u_bank_sched.b1_hold2_n}]
set next [lmap bit {0 1 2} {new_net "u_bank_sched.b1_next$bit"}]
add_cell sky130_fd_sc_hd__nand2_1 {u_bank_sched.b1_full_n_gate} $count_x $count_y \
    [list A $lost1 B $lost2 Y $full_n]
add_cell sky130_fd_sc_hd__and2_1 {u_bank_sched.b1_carry_gate} $count_x $count_y \
    [list A $lost0 B $full_n X $carry]
add_cell sky130_fd_sc_hd__nor2_1 {u_bank_sched.b1_next0_gate} $count_x $count_y \
    [list A $clear B $carry Y [lindex $next 0]]
add_cell sky130_fd_sc_hd__xnor2_1 {u_bank_sched.b1_flip1_gate} $count_x $count_y \
    [list A $lost1 B $carry Y $flip1]
add_cell sky130_fd_sc_hd__nor2_1 {u_bank_sched.b1_next1_gate} $count_x $count_y \
    [list A $clear B $flip1 Y [lindex $next 1]]
add_cell sky130_fd_sc_hd__a21oi_1 {u_bank_sched.b1_hold2_gate} $count_x $count_y \
    [list A1 $lost0 A2 $lost1 B1 $lost2 Y $hold2]
add_cell sky130_fd_sc_hd__nor2_1 {u_bank_sched.b1_next2_gate} $count_x $count_y \
    [list A $clear B $hold2 Y [lindex $next 2]]

# Clock each count flop from the nearest free-running leaf of the scheduler that has room for a sink.
# The leaf that clocks dump_run gives the leaf cell, because the tree stage's settings may already
# differ from the ones that built this database.
set leaf_master [[[[driver_of [pin_net $dump_run_flop CLK]] getInst] getMaster] getName]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match {u_bank_sched.*} [$inst getName]] && $inst ni [list $abort_flop $dump_start_flop]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [$clock getNet]
    if {[dict exists $leaves [$leaf getName]]} continue
    set driver [driver_of $leaf]
    if {[[[$driver getInst] getMaster] getName] ne $leaf_master} continue
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    lassign [middle_of [$driver getInst]] x y
    dict set leaves [$leaf getName] [list $leaf $sinks $x $y]
}
proc nearest_leaf {x y} {
    set best {}
    dict for {name entry} $::leaves {
        lassign $entry leaf sinks leaf_x leaf_y
        if {$sinks >= $::leaf_sinks} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    if {$best eq {}} {
        error "eco: no clock leaf of the scheduler has room for another sink"
    }
    set name [lindex $best 0]
    dict set ::leaves $name [lreplace [dict get $::leaves $name] 1 1 [expr {[lindex [dict get $::leaves $name] 1] + 1}]]
    lindex [dict get $::leaves $name] 0
}

# Join the scan chain ahead of the scan flop nearest the count
set nearest {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $scan_data_pin] eq "NULL" || $inst in $added} continue
    lassign [middle_of $inst] x y
    set distance [expr {abs($x - $count_x) + abs($y - $count_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $inst $distance]
    }
}
set chain_next [lindex $nearest 0]
set chain_data [$chain_next findITerm $scan_data_pin]
set chain_in [$chain_data getNet]
set scan_enable [pin_net $chain_next $scan_enable_pin]
lappend touched $chain_in

# Add the count flops, scan flops with the scheduler's reset
set flop_master sky130_fd_sc_hd__sdfrtp_1
set previous $chain_in
set leaf_names {}
foreach bit {0 1 2} {
    set leaf [nearest_leaf $count_x $count_y]
    lappend leaf_names [$leaf getName]
    add_cell $flop_master "u_bank_sched.lost\\\[$bit\\\]\$_DFFE_PP0P_" $count_x $count_y \
        [list CLK $leaf D [lindex $next $bit] Q [lindex $lost $bit] RESET_B $reset \
             $scan_data_pin $previous $scan_enable_pin $scan_enable]
    set previous [lindex $lost $bit]
}
$chain_data disconnect
$chain_data connect $previous
puts "eco: count flops on leaves $leaf_names, in the scan chain ahead of [$chain_next getName] (SCD was [$chain_in getName])"
puts "eco: [llength $added] cells added"

# Take out the fill nearest the new cells until three times their width is free
set needed 0
foreach inst $added {
    incr needed [[$inst getMaster] getWidth]
}
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [middle_of $inst] x y
    set distance [expr {min(abs($x - $count_x) + abs($y - $count_y), abs($x - $gate_x) + abs($y - $gate_y))}]
    lappend fill_cells [list $inst $distance [[$inst getMaster] getWidth]]
}
set freed 0
set removed_fill 0
foreach entry [lsort -integer -index 1 $fill_cells] {
    if {$freed >= 3 * $needed} break
    lassign $entry inst distance width
    odb::dbInst_destroy $inst
    incr freed $width
    incr removed_fill
}
puts "eco: removed $removed_fill fill cells ([um $freed] um of rows) within [um $distance] um of the new cells"

# Legalize the new cells with every existing cell locked
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Check without the tie padding, which A0's finished fill does not keep either
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose

# Count the existing cells that moved, at most 200 for the revision
set move_limit 200
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
puts "eco: [llength $moved] existing cells moved"
if {[llength $moved] > $move_limit} {
    error "eco: more than $move_limit existing cells moved"
}
foreach inst $added {
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) at ([um [lindex [$inst getLocation] 0]], [um [lindex [$inst getLocation] 1]]) um"
}

# Reroute every net whose pins changed or moved
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
connect_supplies
global_route -end_incremental -congestion_report_file $eco_out/b1_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iteration \
    -output_drc $eco_out/b1_drc.rpt -verbose 1
set violations 0
set report [open $eco_out/b1_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match {violation type*} $line]} {
        incr violations
    }
}
close $report
puts "eco: router DRC count $violations"
puts "eco: antenna violations [check_antennas -report_file $eco_out/b1_antenna.rpt]"

# Fill the rows again
filler_placement $fill_masters
check_placement -verbose
connect_supplies

# Extract and time the patched design
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $eco_out/final.spef
read_spef $eco_out/final.spef
set starve_pin "u_bank_sched.b1_starve_gate/[expr {$grant_inverted ? "X" : "Y"}]"
set b1_loop [loop_slack $starve_pin]
report_checks -through [get_pins $starve_pin] -path_delay max -corner slow -format full_clock_expanded > $eco_out/b1_loop.rpt
report_checks -path_delay min -group_path_count 5 > $eco_out/b1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/b1_limits.rpt
report_slacks B1
puts "eco: B1 loop slack through $starve_pin [format %.3f $b1_loop] ns (A0 [format %.3f $a0_loop] ns)"

# Write the views of B1
write_verilog $eco_out/final.v
write_db $eco_out/11_finish.odb
write_def $eco_out/final.def
puts "eco: saved B1 in $eco_out"
