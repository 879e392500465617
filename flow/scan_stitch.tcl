# Scan stitching

source flow/common.tcl
source flow/settings/scan_stitch.tcl

load_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $scan_data_pin] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
puts "stitch: $count scan flops in $chain_count chains"

# Follow the raw reset through buffers and inverters
set reset_nets [list [[$block findBTerm $reset_port] getNet]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp $repeater_pattern [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reset_nets} {
                    lappend reset_nets [$output getNet]
                }
            }
        }
    }
}

# Find the synchronizer's first stages: reset from the raw reset, data from no other such flop
set synchronizer {}
foreach entry $flops {
    set inst [lindex $entry 0]
    foreach pin $reset_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] in $reset_nets} {
            lappend synchronizer $inst
        }
    }
}
set stage_outputs [lmap inst $synchronizer {[$inst findITerm $scan_output_pin] getNet}]
set first_stages {}
foreach inst $synchronizer {
    if {[[$inst findITerm D] getNet] ni $stage_outputs} {
        lappend first_stages $inst
    }
}
puts "stitch: [llength $synchronizer] synchronizer flops, first stages [lmap inst $first_stages {$inst getName}]"

# Cut the die into equal columns of flops, west to east
set flops [lsort -integer -index 1 $flops]
set columns {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from [expr {$chain * $count / $chain_count}]
    set to [expr {($chain + 1) * $count / $chain_count - 1}]
    lappend columns [lrange $flops $from $to]
}

# Order each column up its west half and down its east half, so that both ends face the south edge
proc column_order {column} {
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    lmap entry [concat $up $down] {lindex $entry 0}
}

# Keep a synchronizer's first stage off the end of a chain
proc keep_off_end {chain} {
    set last [lindex $chain end]
    if {$last in $::first_stages} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

# Match the columns to the chains by their scan inputs along the south edge, west to east
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm $scan_in_port\[$chain\]]
    lassign [$scan_in getFirstPinLocation] placed x y
    lappend chains [list $chain $x]
}
set chains [lmap entry [lsort -integer -index 1 $chains] {lindex $entry 0}]

# Drop a driver whose net has no reader left, with the nets behind it
proc drop_dead {net} {
    if {$net eq "NULL"} return
    set readers 0
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers || [llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    if {$driver ne {}} {
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            drop_dead $input
        }
    }
}

# Stitch each chain from its scan_in to its scan_out
set lengths {}
foreach column $columns index $chains {
    set scan_in [$block findBTerm $scan_in_port\[$index\]]
    set scan_out [$block findBTerm $scan_out_port\[$index\]]
    set chain [keep_off_end [column_order $column]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set data [$inst findITerm $scan_data_pin]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm $scan_output_pin] getNet]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    drop_dead $tie
    lappend lengths [llength $chain]
    puts "stitch: [$scan_in getName] -> [llength $chain] flops -> [$scan_out getName]"
}

estimate_parasitics -placement
check_constraints
report_stage 6_scan_stitch
save_stage 6_scan_stitch
