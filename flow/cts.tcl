# Clock tree

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/detail_place.tcl
source flow/settings/scan_replace.tcl
source flow/settings/cts.tcl

load_stage 7_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the band between the macro rows, and the channel that the clock pin sits in
set north_bottom {}
set south_top {}
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    if {[lindex [split [get_full_name $cell] .] 0] in $north_row} {
        lappend north_bottom [$box yMin]
    } else {
        lappend south_top [$box yMax]
    }
}
set band_bottom [tcl::mathfunc::max {*}$south_top]
set band_top [tcl::mathfunc::min {*}$north_bottom]
set clock_bterm [$block findBTerm $clock_port]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
puts [format "cts: clock pin at x %.1f um, band from %.1f to %.1f um" [um $pin_x] [um $band_bottom] [um $band_top]]

# Put a clock cell at a place on a new net, and return its input and output terminals
set buffer_count 0
proc add_clock_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set x [expr {($x - [$master getWidth] / 2) / $::site_width * $::site_width}]
    set y [expr {($y - [$master getHeight] / 2) / $::row_height * $::row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "X"} {
            $iterm connect $net
        }
    }
    incr ::buffer_count
    return $inst
}
proc input_of {inst} { $inst findITerm A }
proc output_net {inst} { [$inst findITerm X] getNet }

# Drive a list of terminals from a net
proc drive {net iterms} {
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# Place of a terminal: its pin's middle for a macro, the cell's middle otherwise
proc place_of {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {iterm x y} in two at the median of their longer span, until each part holds at most
# limit items and spans at most span in x plus y
proc bisect {items limit span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && $span_x + $span_y <= $span)} {
        return [list $items]
    }
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]
}

# Middle of a group of items
proc middle {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Smallest leaf master of a size list {{master most_load_ff} ...} that drives a group of items,
# with the load estimated from the sink count and the group's span in x plus y
proc leaf_master_for {group sizes} {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load [expr {[llength $group] * $::leaf_sink_ff + $span * $::leaf_wire_ff_per_um}]
    foreach size $sizes {
        lassign $size master most
        if {$load <= $most} {
            return $master
        }
    }
    return $master
}

# Cluster the sinks of a net under leaf buffers, and return the leaves as items
proc build_leaves {sinks prefix limit span sizes} {
    set leaves {}
    set index 0
    foreach group [bisect $sinks $limit [dbu $span]] {
        lassign [middle $group] x y
        set master [leaf_master_for $group $sizes]
        incr ::leaf_count($master)
        set inst [add_clock_cell $master ${prefix}_leaf_$index $x $y]
        drive [output_net $inst] [lmap item $group { lindex $item 0 }]
        lappend leaves [list [input_of $inst] $x $y]
        incr index
    }
    puts "cts: $prefix, [llength $leaves] leaf buffers over [llength $sinks] sinks"
    return $leaves
}

# Group items under branch buffers of at most fanout loads each, placed at a given place, and return
# the branches as items
proc build_branches {items prefix fanout master x y} {
    set branches {}
    set index 0
    foreach group [bisect $items $fanout [dbu 1e6]] {
        set inst [add_clock_cell $master ${prefix}_branch_$index $x $y]
        drive [output_net $inst] [lmap item $group { lindex $item 0 }]
        lappend branches [list [input_of $inst] $x $y]
        incr index
    }
    puts "cts: $prefix, [llength $branches] branch buffers over [llength $items] leaves"
    return $branches
}

# Give every clock gate the drive for the tree below it
set macro_gates 0
array set leaf_count {}
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}

# Build each gate's tree: leaves over its registers, driven from the gate
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set macro_sinks 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [concat [list $iterm] [place_of $iterm]]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                incr macro_sinks
            }
        }
    }

    # A gate of one macro port is that pin's leaf: put it beside the pin and let it drive the pin
    if {$macro_sinks == [llength $sinks] && [llength $sinks] == 1} {
        lassign [lrange [lindex $sinks 0] 1 2] x y
        set master [$gate getMaster]
        $gate setLocation [expr {($x - [$master getWidth] / 2) / $site_width * $site_width}] \
            [expr {($y - [$master getHeight] / 2) / $row_height * $row_height}]
        incr macro_gates
        continue
    }
    set prefix clk_gate_[string map {. _ [ _ ] _ \\ "" _u_cell ""} [$gate getName]]
    set leaves [build_leaves $sinks $prefix $gate_leaf_sinks $gate_leaf_span $gate_leaf_sizes]

    # Put the branches beside the gate, whose own output drives a long wire slowly
    if {[llength $leaves] > $gate_fanout} {
        set leaves [build_branches $leaves $prefix $branch_fanout $gate_leaf_master {*}[place_of [$gate findITerm GCLK]]]
    }
    drive $gated_net [lmap item $leaves { lindex $item 0 }]
}

# Cluster the free registers and macro pins under leaves; the gates join the leaves
set root_net [$clock_bterm getNet]
set sinks {}
set gate_items {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $gates} {
        lappend gate_items [concat [list $iterm] [place_of $iterm]]
    } else {
        lappend sinks [concat [list $iterm] [place_of $iterm]]
    }
}
set leaves [build_leaves $sinks clk $leaf_sinks $leaf_span $leaf_sizes]
puts "cts: $macro_gates macro port gates drive their pins, leaf masters [lsort -stride 2 [array get leaf_count]]"

# Put a buffer at the pin and a root in the band centre over the leaves and gates
set port_y [expr {[$core yMin] + [dbu $port_buffer_inset]}]
set root_y [expr {($band_bottom + $band_top) / 2}]
set root [add_clock_cell $trunk_master clk_root $pin_x $root_y]
drive [output_net $root] [concat [lmap item $leaves { lindex $item 0 }] [lmap item $gate_items { lindex $item 0 }]]
set port_buffer [add_clock_cell $trunk_master clk_port $pin_x $port_y]
drive [output_net $port_buffer] [list [input_of $root]]
drive $root_net [list [input_of $port_buffer]]
connect_supplies
detailed_placement -max_displacement $max_displacement

# Keep the leaves and gate trees as built while the builder balances the tree above them
set keep {}
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} {
        lappend keep [$inst getName]
    }
}
set_dont_touch [get_cells $keep]
foreach gate $gates {
    set_dont_touch [get_cells [$gate getName]]
}
set_wire_rc -clock -layer $clock_wire_layer
set tree_extra [expr {[info exists tree_options] ? $tree_options : {}}]
clock_tree_synthesis -clk_nets [list [[output_net $root] getName]] \
    -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -max_skew $tree_max_skew -distance_between_buffers $buffer_distance -no_gate_clones {*}$tree_extra

# Drive the builder's top buffer from the pin buffer, and take out the root that only fed it
set root_loads {}
foreach iterm [[output_net $root] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
if {[llength $root_loads] == 1} {
    set top_input [lindex $root_loads 0]
    set root_wire [output_net $root]
    $top_input disconnect
    $top_input connect [output_net $port_buffer]
    unset_dont_touch [get_cells [$root getName]]
    [input_of $root] disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_wire
    puts "cts: [[$top_input getInst] getName] is the root"
}

# Give a gate whose net to its leaves spans more than its reach a buffer of its own, after the
# tree above is balanced, so that the balance is kept and the leaves see a sharp edge
set reach_buffers 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        lassign [place_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 2} continue
    lassign [place_of [$gate findITerm GCLK]] gate_x gate_y
    lappend xs $gate_x
    lappend ys $gate_y
    set spread [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$spread <= $gate_reach} continue
    set name clk_gate_[string map {. _ [ _ ] _ \\ "" _u_cell ""} [$gate getName]]_reach
    set inst [add_clock_cell $gate_leaf_master $name $gate_x $gate_y]
    set load_cells [get_cells [lmap iterm $loads { [$iterm getInst] getName }]]
    unset_dont_touch $load_cells
    drive [output_net $inst] $loads
    drive $gated_net [list [input_of $inst]]
    set_dont_touch $load_cells
    incr reach_buffers
}
puts "cts: $reach_buffers gates given a buffer for their reach"

# Legalize the tree, then keep it as built
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $max_displacement
set clock_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_|^clkbuf_} [$inst getName]]} {
        lappend clock_cells [$inst getName]
        $inst setPlacementStatus FIRM
    }
}
set_dont_touch [get_cells $clock_cells]
foreach gate $gates {
    set_dont_touch [get_cells [$gate getName]]
}

# Keep the spare flops' masters from here on. The tree has taken them as sinks, and their scan
# links, which the flow times at the functional clock, would otherwise have some resized.
if {[info exists spare_flop_pattern]} {
    set held 0
    foreach inst [$block getInsts] {
        if {[string match $spare_flop_pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "cts: $held spare flops held from repair"
}

# Time with the tree, and count port budgets from its mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $out/8_cts_latency.rpt
report_stage 8_cts_before_repair

# Hold the nets of the scheduler loop during setup repair, where the level asks for it, so that
# the repair can only resize their cells: rebuilt as repeater chains after the tree, they cost the
# loop 3.1 to 4.6 ns between placement and routing in earlier layouts
set held_nets {}
if {[info exists loop_hold_unit]} {
    source flow/loop_nets.tcl
    set held_nets [loop_nets $loop_hold_unit $loop_hold_holder]
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    puts "cts: [llength $held_nets] nets of the scheduler loop held during setup repair"
}

# Repair setup with the tree in place, then release the loop's nets and repair hold
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
foreach net $held_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
repair_test_nets
detailed_placement -max_displacement $max_displacement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_cts_limits.rpt
report_clock_skew > $out/8_cts_skew.rpt
report_worst_slack -min -digits 3 >> $out/8_cts_skew.rpt
puts "flow: 8_cts: worst hold slack [format %.3f [worst_slack -min]] ns"
report_stage 8_cts
save_stage 8_cts
