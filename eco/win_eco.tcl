# Winning-set rule ECO

source flow/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/global_route.tcl
source flow/settings/detail_route.tcl
source flow/settings/finish.tcl

set eco_out $::env(ECO_OUT)
file mkdir $eco_out

# Load the base's routed database
set out [file dirname $::env(ECO_BASE)]
load_stage [file rootname [file tail $::env(ECO_BASE)]] 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.1f [expr {$value / double($::dbu)}] }

# Find a register by its source name; the database keeps the netlist's escapes before brackets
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
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc middle_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Timer pin of a database instance
proc timer_pin {inst pin} {
    get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]]] -filter "name == $pin"
}

proc report_slacks {revision} {
    puts [format "eco: %s worst setup slack %.3f ns (slow), worst hold slack %.3f ns (slow), %.3f ns (fast)" $revision \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# Time the base on its own extraction
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $eco_out/base.spef
read_spef $eco_out/base.spef
report_slacks base

# Read the cones of the patched netlist
source $::env(ECO_CONE)
puts "eco: [llength $win_cells] cone cells, [llength $win_inputs] cone inputs, [llength $win_targets] register pins"

# Bind each input of the cones to its base net
set bound {}
set anchors {}
set ties {}
foreach entry $win_inputs {
    lassign $entry net kind name pin
    switch $kind {
        register {
            set register [find_register $name]
            dict set bound $net [pin_net $register $pin]
            dict set anchors $net [middle_of $register]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: the base has no connected port $name"
            }
            dict set bound $net [$bterm getNet]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            dict set anchors $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        tie {
            dict set ties $net $name
        }
        default {
            error "eco: cone input $net is of the unknown kind $kind"
        }
    }
}

# Register pins that the cones drive
set targets {}
foreach entry $win_targets {
    lassign $entry name pin net
    set register [find_register $name]
    set iterm [$register findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$register getName] has no pin $pin"
    }
    lappend targets [list $register $iterm $net]
    set paths [find_timing_paths -to [timer_pin $register $pin] -path_delay max -corner slow]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "eco: base setup slack to [$register getName]/$pin $slack ns"
}

# Record existing places and masters
set start_places {}
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Open the incremental routing before the edits
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $congestion_iterations

# Touched nets, kept by name because the removal and the repairs destroy nets: those still to
# route, and every net of the ECO for the repairs and the limit checks
set touched {}
set eco_nets {}
proc touch {net} {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
        dict set ::eco_nets [$net getName] 1
    }
}
proc forget {net} {
    dict unset ::touched [$net getName]
    dict unset ::eco_nets [$net getName]
}

# Names under the dump unit
proc eco_name {kind name} {
    set base "u_dump.win_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
    expr {$kind eq "net" ? "${base}_net" : $base}
}

# Base net of a cone net
set nets {}
proc net_for {net} {
    if {[dict exists $::bound $net]} {
        return [dict get $::bound $net]
    }
    if {![dict exists $::nets $net]} {
        set name [eco_name net $net]
        if {[$::block findNet $name] ne "NULL"} {
            error "eco: the base already has a net $name"
        }
        dict set ::nets $net [odb::dbNet_create $::block $name]
    }
    dict get $::nets $net
}

# Create the cone cells
set added {}
set tie_loads {}
foreach cell $win_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst_name [eco_name cell $name]
    if {[$block findInst $inst_name] ne "NULL"} {
        error "eco: the base already has a cell $inst_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        if {[dict exists $ties $net]} {
            dict lappend tie_loads [dict get $ties $net] $iterm
            continue
        }
        set base [net_for $net]
        $iterm connect $base
        touch $base
    }
    dict set added [$inst getName] $inst
}

# Tie the constant inputs
if {[dict size $ties]} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] u_dump.win_tie]
    dict set added [$tie getName] $tie
    dict for {value iterms} $tie_loads {
        set net [odb::dbNet_create $block "u_dump.win_tie_$value"]
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        touch $net
    }
}
set cone_cells [dict size $added]
puts "eco: $cone_cells cells added"

# Move the register pins onto the cones
set old_nets {}
foreach target $targets {
    lassign $target register iterm net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        touch $old
        $iterm disconnect
    }
    set new [net_for $net]
    $iterm connect $new
    touch $new
    puts "eco: [$register getName]/[[$iterm getMTerm] getName] moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$new getName]"
}

# Remove the old cells that drive no load, repeatedly. Registers, macros, cells at a port, taps,
# fill, clock cells, spares and held cells always stay. An antenna diode is no load and goes with
# its net.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}
proc removable {inst} {
    set master [$inst getMaster]
    if {[dict exists $::added [$inst getName]] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[$master getName] in $::fill_masters || [string match *tapvpwrvgnd* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [loads_of $net]} {
            return 0
        }
    }
    return 1
}
set removed {}
set dead $old_nets
while {[llength $dead]} {
    set dead [lassign $dead net]
    if {[loads_of $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} continue
    set inst [lindex $drivers 0]
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            touch $pin_net
            lappend dead $pin_net
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach output [lsort -unique $outputs] {
        foreach iterm [$output getITerms] {
            set diode [$iterm getInst]
            lappend removed "[$diode getName] [[$diode getMaster] getName]"
            odb::dbInst_destroy $diode
        }
        forget $output
        set dead [lsearch -all -inline -not -exact $dead $output]
        odb::dbNet_destroy $output
    }
}
set removed_file [open $eco_out/win_removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file
puts "eco: [llength $removed] old cells removed (win_removed.txt)"

# Put each new cell at the middle of the pins it connects, in passes until inner cells settle
set net_cells {}
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict lappend net_cells [$net getName] $name
        }
    }
}
set fixed_points {}
dict for {net base} $bound {
    dict set fixed_points [$base getName] [list [dict get $anchors $net]]
}
foreach target $targets {
    lassign $target register iterm net
    dict lappend fixed_points [[$iterm getNet] getName] [middle_of $register]
}
set xs {}
set ys {}
dict for {net points} $fixed_points {
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
}
set start_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set start_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set places {}
dict for {name inst} $added {
    dict set places $name [list $start_x $start_y]
}
set place_passes 40
for {set pass 1} {$pass <= $place_passes} {incr pass} {
    set shift 0
    dict for {name inst} $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $net_cells [$net getName]]} continue
            set net_name [$net getName]
            if {[dict exists $fixed_points $net_name]} {
                foreach point [dict get $fixed_points $net_name] {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            foreach other [dict get $net_cells $net_name] {
                if {$other eq $name} continue
                lassign [dict get $places $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        lassign [dict get $places $name] old_x old_y
        set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
        dict set places $name [list $x $y]
    }
    if {$shift < $dbu} break
}
puts "eco: new cells at the middles of their pins after [expr {min($pass, $place_passes)}] passes, last shift [um $shift] um"
set core [$block getCoreArea]
dict for {name inst} $added {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x) - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y) - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Bins of the placement, um, and the most of a bin's rows that old and new cells may take
# together. A cone piled into the full rows around the dump unit's registers left thousands of
# router violations.
set bin_size 10
set bin_density 0.5
set spread_rings 40

# Keep new cells this far from the macros, um. The rows along the SRAMs' pin edges look empty, but
# their tracks carry the SRAM pins, and new cells there left the router short of room.
set macro_margin 30

# Measure rows and fill by bin
set bin [expr {$bin_size * $dbu}]
set bin_fill {}
set bin_rows {}
set bin_free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    lassign [middle_of $inst] x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    dict incr bin_rows $key [$master getWidth]
    if {[$master getName] in $fill_masters} {
        dict lappend bin_fill $key $inst
        dict incr bin_free $key [$master getWidth]
    }
}
set bin_room {}
dict for {key free} $bin_free {
    dict set bin_room $key [expr {$free - (1 - $bin_density) * [dict get $bin_rows $key]}]
}
set margin [expr {$macro_margin * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    for {set column [expr {([$box xMin] - $margin) / $bin}]} {$column <= ([$box xMax] + $margin) / $bin} {incr column} {
        for {set row [expr {([$box yMin] - $margin) / $bin}]} {$row <= ([$box yMax] + $margin) / $bin} {incr row} {
            if {[dict exists $bin_room "$column $row"]} {
                dict set bin_room "$column $row" 0
            }
        }
    }
}
set bin_cells {}
set open_bins {}

# Move cells outside the cleared bins to the nearest bin with room
proc spread {insts} {
    set moved 0
    foreach inst $insts {
        lassign [middle_of $inst] x y
        set width [[$inst getMaster] getWidth]
        set column [expr {$x / $::bin}]
        set row [expr {$y / $::bin}]
        if {[dict exists $::open_bins "$column $row"]} continue
        set choice {}
        for {set ring 0} {$ring <= $::spread_rings && $choice eq {}} {incr ring} {
            set best {}
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {max(abs($dx), abs($dy)) != $ring} continue
                    set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {![dict exists $::bin_room $key] || [dict get $::bin_room $key] < $width} continue
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$best eq {} || $distance < $best} {
                        set best $distance
                        set choice $key
                    }
                }
            }
        }
        if {$choice eq {}} {
            error "eco: no fill within $::spread_rings bins of [$inst getName] has room for it"
        }
        dict set ::bin_room $choice [expr {[dict get $::bin_room $choice] - $width}]
        dict lappend ::bin_cells $choice $inst
        lassign $choice column_new row_new
        if {$column_new != $column || $row_new != $row} {
            set master [$inst getMaster]
            set x [expr {max($column_new * $::bin, min(($column_new + 1) * $::bin - 1, $x))}]
            set y [expr {max($row_new * $::bin, min(($row_new + 1) * $::bin - 1, $y))}]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            incr moved
        }
    }
    return $moved
}

# Free three times the new cells' width in each bin, nearest fill first
proc make_room {} {
    set removed 0
    dict for {key insts} $::bin_cells {
        set needed 0
        set points {}
        foreach inst $insts {
            incr needed [[$inst getMaster] getWidth]
            lappend points [middle_of $inst]
        }
        set fill_cells {}
        foreach fill [dict get $::bin_fill $key] {
            lassign [middle_of $fill] x y
            set nearest {}
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$nearest eq {} || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend fill_cells [list $fill $nearest [[$fill getMaster] getWidth]]
        }
        set freed 0
        set kept {}
        foreach entry [lsort -integer -index 1 $fill_cells] {
            lassign $entry fill distance width
            if {$freed >= 3 * $needed} {
                lappend kept $fill
                continue
            }
            odb::dbInst_destroy $fill
            incr freed $width
            incr removed
        }
        dict set ::bin_fill $key $kept
    }
    set ::bin_cells {}
    return $removed
}

# Find the region for the cone: the coarse square whose distance from the cone's middle plus the
# radius that holds 1.5 times the cone's width is least. Room near the dump unit's registers lies
# scattered, and a cone spread bin by bin over 500 um lost 8 ns on its path.
set region_share 1.5
set region_search 400
set coarse [expr {2 * $bin}]
set total 0
set xs {}
set ys {}
dict for {name inst} $added {
    incr total [[$inst getMaster] getWidth]
    lassign [middle_of $inst] x y
    lappend xs $x
    lappend ys $y
}
set cone_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set cone_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set coarse_room {}
dict for {key room} $bin_room {
    if {$room <= 0} continue
    lassign $key column row
    dict incr coarse_room "[expr {$column / 2}] [expr {$row / 2}]" [expr {int($room)}]
}
set needed [expr {$region_share * $total}]
set center_column [expr {int($cone_x / $coarse)}]
set center_row [expr {int($cone_y / $coarse)}]
set search [expr {int($region_search * $dbu / $coarse)}]
set best {}
for {set column [expr {$center_column - $search}]} {$column <= $center_column + $search} {incr column} {
    for {set row [expr {$center_row - $search}]} {$row <= $center_row + $search} {incr row} {
        set x [expr {($column + 0.5) * $coarse}]
        set y [expr {($row + 0.5) * $coarse}]
        set distance [expr {hypot($x - $cone_x, $y - $cone_y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} continue
        set room 0
        for {set ring 0} {$ring <= $search && $room < $needed} {incr ring} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {max(abs($dx), abs($dy)) != $ring} continue
                    set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {[dict exists $coarse_room $key]} {
                        incr room [dict get $coarse_room $key]
                    }
                }
            }
        }
        if {$room < $needed} continue
        set cost [expr {$distance + $ring * $coarse}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
        }
    }
}
if {$best eq {}} {
    error "eco: no region within $region_search um of the cone's middle has room for it"
}
lassign $best cost region_x region_y

# Clear the fill of the region's bins
set region_room 0
set region_radius 0
set removed_fill 0
foreach entry [lsort -real -index 2 [lmap {key room} $bin_room {
    if {$room <= 0} continue
    lassign $key column row
    list $key $room [expr {hypot(($column + 0.5) * $bin - $region_x, ($row + 0.5) * $bin - $region_y)}]
}]] {
    if {$region_room >= $needed} break
    lassign $entry key room distance
    foreach fill [dict get $bin_fill $key] {
        odb::dbInst_destroy $fill
        incr removed_fill
    }
    dict set bin_fill $key {}
    dict set open_bins $key 1
    set region_room [expr {$region_room + $room}]
    set region_radius $distance
}
puts [format "eco: cone middle (%s, %s) um, region of %d bins at (%s, %s) um, %s um across, %d fill cells removed" \
    [um $cone_x] [um $cone_y] [dict size $open_bins] [um $region_x] [um $region_y] \
    [um [expr {2 * $region_radius}]] $removed_fill]

# Run a placement step with every existing cell locked
set movable {}
proc locked_step {args} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::added [$inst getName]] || [dict exists $::movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Place the new cells for timing
set placement_density 0.7
locked_step global_placement -incremental -timing_driven -density $placement_density -keep_resize_below_overflow 0

# Legalize the new cells, and check without the tie padding, which the base's fill does not keep
proc legalize {} {
    set places {}
    dict for {name inst} $::added {
        dict set places $name [$inst getLocation]
    }
    set_placement_padding -masters $::tie_master -left $::tie_padding -right $::tie_padding
    locked_step detailed_placement -max_displacement $::max_displacement
    set_placement_padding -masters $::tie_master -left 0 -right 0
    check_placement -verbose
    dict for {name inst} $::added {
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
            }
        }
    }
}
legalize

# Check the existing cells: at most 200 moved, and none changed but those sized up for their nets
set move_limit 200
set sized_existing {}
proc check_cells {step} {
    set moved {}
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        if {[dict get $::start_places $name] ne [$inst getLocation]} {
            lappend moved $name
        }
        if {[dict get $::start_masters $name] ne [[$inst getMaster] getName] && ![dict exists $::sized_existing $name]} {
            lappend changed $name
        }
    }
    puts "eco: [llength $moved] existing cells moved after $step"
    if {[llength $moved] > $::move_limit} {
        error "eco: more than $::move_limit existing cells moved"
    }
    if {[llength $changed]} {
        error "eco: $step changed [llength $changed] existing cells, such as [lrange $changed 0 4]"
    }
    return [llength $moved]
}
check_cells placement

# Nets over their limits: the new ones, or every one on the routed wires
proc limit_nets {report {every 0}} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [$::block findInst $name]
        }
        if {$inst eq "NULL"} {
            error "eco: the limit report names $name, which the database lacks"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {($every || [dict exists $::eco_nets [$net getName]]) && $net ni $nets} {
            lappend nets $net
        }
    }
    close $file
    return $nets
}
estimate_parasitics -placement
set over [limit_nets $eco_out/win_limits_placed.rpt]
puts "eco: [llength $over] new nets over their slew, load or fanout limits after placement"

# Run a repair on the new cells alone, with the existing cells and the untouched nets held
proc repair_new {step hold_nets args} {
    set held_insts {}
    set held_nets {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::added [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    if {$hold_nets} {
        foreach net [$::block getNets] {
            if {![dict exists $::eco_nets [$net getName]] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held_nets $net
            }
        }
    }
    set masters {}
    dict for {name inst} $::added {
        dict set masters $name [[$inst getMaster] getName]
    }
    {*}$args
    foreach inst $held_insts {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # Collect the removed, added and resized cells
    set kept {}
    dict for {name inst} $::added {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            dict set kept $name $inst
        }
    }
    set gone [expr {[dict size $::added] - [dict size $kept]}]
    set ::added $kept
    set new_cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_places [$inst getName]] && ![dict exists $::added [$inst getName]]} {
            dict set ::added [$inst getName] $inst
            lappend new_cells $inst
        }
    }
    set resized 0
    dict for {name inst} $::added {
        set fresh [expr {![dict exists $masters $name]}]
        if {!$fresh && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        incr resized [expr {!$fresh}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
            }
        }
    }
    set spread_moved [spread $new_cells]
    set removed [make_room]
    incr ::removed_fill $removed
    puts "eco: $step added [llength $new_cells] cells, removed $gone and resized $resized; $spread_moved moved to bins with room, $removed more fill cells removed"
    legalize
    check_cells $step
}
# Repair slew and load with a margin, since the placed wires read up to 0.1 ns of slew short of
# the routed ones
set limit_margin 20
proc repair_limits {step} {
    repair_new $step 1 repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
    estimate_parasitics -placement
    set over [limit_nets $::eco_out/win_limits_repaired.rpt]
    puts "eco: [llength $over] new nets over their limits after $step"
}
repair_limits {the limit repair}

# Setup slack into the cones' registers
proc target_slack {} {
    set worst {}
    foreach target $::targets {
        lassign $target register iterm net
        set paths [find_timing_paths -to [timer_pin $register [[$iterm getMTerm] getName]] -path_delay max -corner slow]
        if {![llength $paths]} {
            error "eco: no timed path to [$register getName]/[[$iterm getMTerm] getName]"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Repair setup and anneal the new cells, two rounds. Only sizes and buffers change, so that the
# cones keep the synthesized logic. The routed slack came out 0.7 ns below the placed one.
set path_margin 1.5
for {set round 1} {$round <= 2} {incr round} {
    set slack [target_slack]
    puts [format "eco: round %d, setup slack into the cones' registers %.3f ns on the placed wires" $round $slack]
    if {$slack >= $path_margin} break
    repair_new "the setup repair of round $round" 1 repair_timing -setup -setup_margin $path_margin \
        -skip_pin_swap -skip_gate_cloning -skip_last_gasp
    estimate_parasitics -placement
    puts [format "eco: round %d, setup slack %.3f ns after the repair" $round [target_slack]]
    locked_step improve_placement
    check_cells "the annealing of round $round"
    estimate_parasitics -placement
    puts [format "eco: round %d, setup slack %.3f ns after annealing" $round [target_slack]]
}

# Repair the limits again after sizing and annealing
repair_limits {the last limit repair}
puts [format "eco: setup slack into the cones' registers %.3f ns on the placed wires before routing" [target_slack]]

# Take the wires off the touched nets
lassign [split $signal_layers -] bottom_layer top_layer
proc unroute_touched {} {
    set count 0
    dict for {name flag} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    set ::touched {}
    return $count
}

# Route in detail and count the violations left
proc route_detail {call} {
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -droute_end_iter $::route_end_iteration \
        -output_drc $::eco_out/win_drc.rpt -verbose 1
    set violations 0
    if {[file exists $::eco_out/win_drc.rpt]} {
        set report [open $::eco_out/win_drc.rpt]
        foreach line [split [read $report] \n] {
            if {[string match {violation type*} $line]} {
                incr violations
            }
        }
        close $report
    }
    set antennas [check_antennas -report_file $::eco_out/win_antenna.rpt]
    puts "eco: route $call, router DRC count $violations, antenna violations $antennas"
    list $violations $antennas
}

# Make room for an existing cell that grew in place: the fill that it now overlaps goes, and a
# cell that grew into a logic cell keeps its right edge instead of its left
proc overlaps {inst box} {
    set found {}
    foreach other [$::block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend found $other
        }
    }
    return $found
}
proc room_for {inst old_width} {
    set grown [expr {[[$inst getMaster] getWidth] - $old_width}]
    lassign [$inst getLocation] x y
    foreach shift [list 0 [expr {-$grown}]] {
        $inst setLocation [expr {$x + $shift}] $y
        set logic {}
        foreach other [overlaps $inst [$inst getBBox]] {
            if {[[$other getMaster] getName] ni $::fill_masters} {
                lappend logic $other
            }
        }
        if {![llength $logic]} {
            foreach other [overlaps $inst [$inst getBBox]] {
                odb::dbInst_destroy $other
            }
            return
        }
    }

    # Clear the fill around the cell and let legalization move it into the room
    $inst setLocation $x $y
    set box [$inst getBBox]
    set reach [expr {20 * $::dbu}]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    foreach other [$::block getInsts] {
        if {[[$other getMaster] getName] ni $::fill_masters} continue
        set other_box [$other getBBox]
        if {abs([$other_box xMin] - [$box xMin]) < $reach && abs([$other_box yMin] - [$box yMin]) <= $row_height} {
            odb::dbInst_destroy $other
        }
    }
    dict set ::movable [$inst getName] 1
    puts "eco: no room to size up [$inst getName] in place, beside [[lindex $logic 0] getName]; it moves into the fill cleared around it"
}

# Size up the drivers of nets over their limits
proc upsize_drivers {nets} {
    foreach net $nets {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            error "eco: net [$net getName] is over its limits, and no cell drives it"
        }
        set existing [expr {![dict exists $::added [$driver getName]]}]
        if {$existing} {
            dict set ::sized_existing [$driver getName] 1
        }
        set old_width [[$driver getMaster] getWidth]
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> kind size]} {
            error "eco: no size in the name of $master"
        }
        set larger {}
        for {set next [expr {$size + 1}]} {$next <= 16} {incr next} {
            set larger [$::db findMaster ${kind}_$next]
            foreach pattern $::dont_use_cells {
                if {[string match $pattern ${kind}_$next]} {
                    set larger NULL
                }
            }
            if {$larger ne "NULL"} break
            set larger {}
        }
        if {$larger eq {}} {
            error "eco: net [$net getName] is over its limits, and its driver $master has no larger size"
        }
        $driver swapMaster $larger
        if {$existing} {
            room_for $driver $old_width
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
            }
        }
        puts "eco: [$driver getName] sized from $master to [$larger getName] for net [$net getName]"
    }
}

# Route and check the limits on the routed wires, up to five rounds
set rerouted_nets 0
set route_rounds 5
for {set round 1} {1} {incr round} {
    set count [unroute_touched]
    incr rerouted_nets $count
    puts "eco: round $round, $count nets to route"
    connect_supplies
    global_route -end_incremental -congestion_report_file $eco_out/win_congestion.rpt
    set route_calls 3
    for {set call 1} {$call <= $route_calls} {incr call} {
        lassign [route_detail "$round.$call"] violations antennas
        if {!$violations && !$antennas} break
    }

    # Mend antennas with diodes alone, since bridges would move untouched routes
    if {!$violations && $antennas} {
        global_route -start_incremental -congestion_iterations $congestion_iterations
        repair_new {the antenna repair} 0 repair_antennas -ratio_margin $antenna_ratio_margin -diode_only
        set count [unroute_touched]
        incr rerouted_nets $count
        puts "eco: round $round, $count nets to route again for their diodes"
        connect_supplies
        global_route -end_incremental -congestion_report_file $eco_out/win_congestion.rpt
        lassign [route_detail "$round.diodes"] violations antennas
    }
    if {$violations || $antennas} {
        write_def $eco_out/win_failed.def
        error "eco: the routing ends with $violations DRC and $antennas antenna violations (win_drc.rpt, win_antenna.rpt, win_failed.def)"
    }

    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $eco_out/final.spef
    read_spef $eco_out/final.spef
    set over [limit_nets $eco_out/win_limits_routed.rpt 1]
    puts "eco: round $round, [llength $over] nets over their slew, load or fanout limits on the routed wires"
    if {![llength $over] || $round == $route_rounds} break
    global_route -start_incremental -congestion_iterations $congestion_iterations
    upsize_drivers $over
    legalize
    check_cells "the sizing of round $round"
}
puts "eco: $rerouted_nets nets routed, router DRC count $violations, antenna violations $antennas"
set moved [check_cells routing]

# Fill the rows again
filler_placement $fill_masters
check_placement -verbose
connect_supplies

# Extract and time
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $eco_out/final.spef
read_spef $eco_out/final.spef
report_slacks ECO
close [open $eco_out/win_paths.rpt w]
foreach target $targets {
    lassign $target register iterm net
    set pin [timer_pin $register [[$iterm getMTerm] getName]]
    report_checks -to $pin -path_delay max -corner slow -format full_clock_expanded >> $eco_out/win_paths.rpt
    report_checks -to $pin -path_delay min -corner slow -format full_clock_expanded >> $eco_out/win_paths.rpt
    report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded >> $eco_out/win_paths.rpt
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold_slow [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner slow] 0] slack]
    set hold_fast [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts [format "eco: path through the new cells to %s/%s: setup slack %.3f ns (slow), hold slack %.3f ns (slow), %.3f ns (fast)" \
        [$register getName] [[$iterm getMTerm] getName] $setup $hold_slow $hold_fast]
}
report_checks -path_delay min -group_path_count 5 > $eco_out/win_hold.rpt
set over [limit_nets $eco_out/win_limits.rpt 1]
puts "eco: [llength $over] nets over their slew, load or fanout limits after routing"
puts "eco: [dict size $sized_existing] existing cells sized up for the limits of their nets on the routed wires: [dict keys $sized_existing]"
puts "eco: [dict size $added] new cells in all ($cone_cells of the cones), [llength $removed] old cells removed, $moved existing cells moved, $removed_fill fill cells removed before the rows were filled again"

# Stop on negative slack or limits
if {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    error "eco: the patched design has negative slack (win_paths.rpt, win_hold.rpt)"
}
if {[llength $over]} {
    error "eco: [llength $over] nets over their limits (win_limits.rpt)"
}

# Write the views
write_verilog $eco_out/final.v
write_db $eco_out/11_finish.odb
write_def $eco_out/final.def
puts "eco: saved in $eco_out"
