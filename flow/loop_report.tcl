# Scheduler loop slack

source flow/common.tcl
source flow/settings/scan_replace.tcl

set stage $::env(LOOP_STAGE)
set unit $::env(LOOP_UNIT)
set holder $::env(LOOP_HOLDER)
set least_slack $::env(LOOP_MIN_SLACK)

# Load the stage, with propagated clocks from the clock tree on
if {![regexp {^(\d+)_\w+$} $stage -> number]} {
    error "loop: $stage is no stage name, such as 7_detail_place"
}
load_stage $stage [expr {$number >= 8}]
set block [ord::get_db_block]

# Refuse a stage whose cells are not all placed, because its wires can't be estimated
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "loop: $stage has $unplaced unplaced cells"
}

# Extract routed wires with the kit's rules, estimate placed ones
if {[$block designIsRouted]} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}
puts "loop: $stage loaded, [expr {[$block designIsRouted] ? {extracted} : {estimated}}] wires"

# Time only the data and enable pins of the loop's registers.
# In mission mode the scan pins and the resets carry no part of the loop, and scan_in would otherwise start paths into it.
set loop_pin_names {D DE}

# Collect the scheduler's registers
set unit_cells {}
foreach cell [all_registers -cells] {
    if {[string match $unit.* [get_full_name $cell]]} {
        lappend unit_cells $cell
    }
}
if {![llength $unit_cells]} {
    error "loop: $stage has no registers in $unit"
}
set unit_pins {}
foreach pin [get_pins -of_objects $unit_cells -filter "direction == input"] {
    if {[get_name $pin] in $loop_pin_names} {
        lappend unit_pins $pin
    }
}

# Add the holder's registers that the scheduler reaches: those are the ones its grant holds.
# Add the enable of every clock gate that it reaches too, since a gated register's loop path
# ends there, against a clock that arrives a gate and a leaf earlier.
set end_pins $unit_pins
set held 0
set gate_enables 0
set unit_outputs [get_pins -of_objects $unit_cells -filter "direction == output"]
foreach pin [get_fanout -from $unit_outputs -endpoints_only -flat] {
    if {[string match $holder.* [get_full_name $pin]] && [get_name $pin] in $loop_pin_names} {
        lappend end_pins $pin
        incr held
    } elseif {[get_name $pin] eq "GATE" && [string match $clock_gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend end_pins $pin
        incr gate_enables
    }
}
if {!$held} {
    error "loop: no register of $holder is reached from $unit in $stage"
}

# Start at every register that reaches the scheduler's pins
set registers [all_registers -cells]
set start_cells {}
foreach cell [get_fanin -to $unit_pins -startpoints_only -only_cells -flat] {
    if {[get_full_name $cell] ne "" && [lsearch -exact $registers $cell] >= 0} {
        lappend start_cells $cell
    }
}
if {![llength $start_cells]} {
    error "loop: no register reaches the pins of $unit in $stage"
}
puts "loop: $stage: [llength $start_cells] start registers, [llength $end_pins] end pins, $held of them in $holder, $gate_enables clock gate enables"

# Name a register by its signal, without bit and cell suffix
proc register_group {name} {
    regsub {(\[\d+\])*(\$.*)?(/\w+)?$} $name {}
}

# Find the worst setup path at the slow corner into each of the loop's end pins
set paths [find_timing_paths -path_delay max -corner slow -from $start_cells -to $end_pins \
    -group_path_count [llength $end_pins] -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "loop: $stage has no timed path from the loop's registers to $unit or $holder"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "loop: $stage: the worst loop path has no finite slack ($slack)"
}
set start_name [get_full_name [get_property $worst startpoint]]
set end_name [get_full_name [get_property $worst endpoint]]

# Take the worst path of each end register
set end_groups {}
foreach path $paths {
    set group [register_group [get_full_name [get_property $path endpoint]]]
    if {![dict exists $end_groups $group]} {
        dict set end_groups $group [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}

# Take the worst path of each start register
set start_groups {}
foreach cell $start_cells {
    dict lappend start_groups [register_group [get_full_name $cell]] $cell
}
set start_rows {}
dict for {group cells} $start_groups {
    set path [lindex [find_timing_paths -path_delay max -corner slow -from $cells -to $end_pins -group_path_count 1] 0]
    if {$path eq ""} {
        error "loop: $stage has no timed path from $group"
    }
    lappend start_rows [list [get_property $path slack] $group [get_full_name [get_property $path endpoint]]]
}

# Write the report
set report [open $::env(LOOP_REPORT) w]
puts $report "stage $stage, corner slow, [expr {[$block designIsRouted] ? {extracted} : {estimated}}] wires, clock period [format %.3f [get_property [lindex [get_clocks] 0] period]] ns"
puts $report [format "loop worst slack %.3f ns, stage worst slack %.3f ns" $slack [worst_slack -max]]
puts $report "[llength $start_cells] start registers, [llength $end_pins] end pins"
puts $report ""
puts $report "worst slack by end register, with the start of that path"
dict for {group row} $end_groups {
    puts $report [format "%8.3f  %-36s %s" [lindex $row 0] $group [lindex $row 1]]
}
puts $report ""
puts $report "worst slack by start register, with the end of that path"
foreach row [lsort -real -index 0 $start_rows] {
    puts $report [format "%8.3f  %-36s %s" {*}$row]
}
puts $report ""
puts $report "clock gate enables that the scheduler reaches, with the worst loop path into each"
foreach pin $end_pins {
    if {[get_name $pin] ne "GATE"} continue
    set path [lindex [find_timing_paths -path_delay max -corner slow -from $start_cells -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
        puts $report [format "%8s  %s" "no path" [get_full_name $pin]]
    } else {
        puts $report [format "%8.3f  %-36s %s" [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
    }
}
puts $report ""
close $report
report_checks -path_delay max -corner slow -from $start_cells -to $end_pins -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 3 >> $::env(LOOP_REPORT)

puts [format "loop: %s: worst slack %.3f ns, %s -> %s" $stage $slack $start_name $end_name]
if {$slack < $least_slack} {
    error [format "loop: %s: worst slack %.3f ns is below the required %.3f ns" $stage $slack $least_slack]
}
puts [format "loop: %s: meets the required %.3f ns" $stage $least_slack]
