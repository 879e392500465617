# Scheduler loop slack

source flow/common.tcl
source flow/settings/scan_replace.tcl

set stage $::env(LOOP_STAGE)
set unit $::env(LOOP_UNIT)
set holder $::env(LOOP_HOLDER)
set least_slack $::env(LOOP_MIN_SLACK)

# An earlier stage's DEF, and how many cells on the loop may be new since then
set before_def [expr {[info exists ::env(LOOP_BEFORE)] ? $::env(LOOP_BEFORE) : ""}]
set most_added_cells [expr {[info exists ::env(LOOP_MAX_ADDED)] && $::env(LOOP_MAX_ADDED) ne "" ? $::env(LOOP_MAX_ADDED) : 1000000}]
if {$before_def ne "" && ![file exists $before_def]} {
    error "loop: no earlier stage $before_def"
}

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

# List the cells on the worst path into each end pin that an earlier stage did not have, where
# one is given: setup repair after that stage put them there. Hold buffers are listed apart.
set added_cells {}
set hold_cells {}
if {$before_def ne ""} {
    set before {}
    set def [open $before_def]
    set in_components 0
    while {[gets $def line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s+- (\S+) } $line -> name]} {
            dict set before [string map {\\ ""} $name] 1
        }
    }
    close $def
    if {![dict size $before]} {
        error "loop: $before_def has no components"
    }
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {$cell eq "" || [dict exists $before $cell]} continue
            if {[regexp {^hold\d+$} $cell]} {
                if {[lsearch -exact $hold_cells $cell] < 0} {
                    lappend hold_cells $cell
                }
            } elseif {[lsearch -exact $added_cells $cell] < 0} {
                lappend added_cells $cell
            }
        }
    }
    puts $report "[llength $added_cells] cells on the loop's worst paths added after [file tail $before_def], hold buffers aside"
    foreach cell $added_cells {
        puts $report "  $cell"
    }
    puts $report "[llength $hold_cells] hold buffers on the loop's worst paths added after [file tail $before_def]"
    foreach cell $hold_cells {
        puts $report "  $cell"
    }
}
puts $report ""
close $report
report_checks -path_delay max -corner slow -from $start_cells -to $end_pins -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 3 >> $::env(LOOP_REPORT)

puts [format "loop: %s: worst slack %.3f ns, %s -> %s" $stage $slack $start_name $end_name]
if {$before_def ne ""} {
    puts "loop: $stage: [llength $added_cells] cells on the loop added after [file tail $before_def], and [llength $hold_cells] hold buffers"
    if {[llength $added_cells] > $most_added_cells} {
        error "loop: $stage: [llength $added_cells] cells on the loop added after [file tail $before_def], [join [lrange $added_cells 0 4] {, }], where at most $most_added_cells may stand"
    }
}
if {$slack < $least_slack} {
    error [format "loop: %s: worst slack %.3f ns is below the required %.3f ns" $stage $slack $least_slack]
}
puts [format "loop: %s: meets the required %.3f ns" $stage $least_slack]
