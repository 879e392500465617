# Scheduler loop paths of one stage

source flow/common.tcl

set stage $::env(LOOP_STAGE)
set unit $::env(LOOP_UNIT)
set holder $::env(LOOP_HOLDER)

# Read the tables of earlier sessions
set input_records {}
foreach file $::env(LOOP_TABLES) {
    if {![file exists $file]} {
        error "loop: table $file is missing"
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            lappend input_records $line
        }
    }
    close $channel
}

# Load the stage at the slow corner alone, so that no other corner's delays reach it
if {![regexp {^(\d+)_\w+$} $stage -> number]} {
    error "loop: $stage is no stage name, such as 7_detail_place"
}
define_corners ss
read_liberty -corner ss $::env(LOOP_LIB)
read_liberty -corner ss $::env(FLOW_MACRO_LIB)
read_db $out/$stage.odb
set ::clock_tree_built [expr {$number >= 8}]
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [lindex [get_clocks] 0] period]

# Refuse a stage whose cells are not all placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "loop: $stage has $unplaced unplaced cells"
}

# Collect the loop's end pins and start registers, as the loop report does
set loop_pin_names {D DE}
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
set end_pins $unit_pins
set held 0
foreach pin [get_fanout -from [get_pins -of_objects $unit_cells -filter "direction == output"] -endpoints_only -flat] {
    if {[string match $holder.* [get_full_name $pin]] && [get_name $pin] in $loop_pin_names} {
        lappend end_pins $pin
        incr held
    }
}
if {!$held} {
    error "loop: no register of $holder is reached from $unit in $stage"
}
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
set end_names [lmap pin $end_pins { get_full_name $pin }]
set start_names [lmap cell $start_cells { get_full_name $cell }]
puts "loop: $stage: [llength $start_cells] start registers, [llength $end_pins] end pins"

# Write one record a line, into a partial file until the session ends
set table [open $::env(LOOP_TABLE).part w]
proc record {kind args} {
    puts $::table [dict merge [dict create kind $kind stage $::stage] $args]
}

# Take the pairs to follow: a named one, and the worst of each earlier table
set pairs {}
proc add_pair {label start end} {
    if {$start ni $::start_names} {
        error "loop: $start is no start register of the loop in $::stage"
    }
    if {$end ni $::end_names} {
        error "loop: $end is no end pin of the loop in $::stage"
    }
    if {![dict exists $::pairs $label]} {
        dict set ::pairs $label [list $start $end]
        record pair label $label start $start end $end
    }
}
if {$::env(LOOP_FROM) ne "" || $::env(LOOP_TO) ne ""} {
    add_pair named $::env(LOOP_FROM) $::env(LOOP_TO)
}
foreach input $input_records {
    if {[dict get $input kind] eq "pair"} {
        add_pair [dict get $input label] [dict get $input start] [dict get $input end]
    }
}

# Timing steps: ideal clocks and estimated wires first, then the clock tree, then the extracted wires.
# The last of these times the stage as it stands; after a clock tree the clock derates are then taken off.
set steps {}
if {$number >= 8 && [llength $pairs]} {
    lappend steps {ideal estimated on}
    if {[$block designIsRouted]} {
        lappend steps {propagated estimated on}
    }
}
lappend steps [list [expr {$number >= 8 ? "propagated" : "ideal"}] [expr {[$block designIsRouted] ? "extracted" : "estimated"}] on]
set main_step [lindex $steps end]
if {$number >= 8} {
    lappend steps [list propagated [lindex $main_step 1] off]
}

# Instance of a pin, empty for a port
proc instance_of {pin} {
    string range $pin 0 [string last / $pin]-1
}

# Parse one full path report into its launch clock, data and capture clock rows and its sums
proc parse_path {text start} {
    set section header
    set launch {}
    set data {}
    set capture {}
    set sums {}
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^-+$|^Startpoint:|^Endpoint:|^Path Group:|^Path Type:|^Fanout\s+Cap|^\s+\((rising|falling) edge} $line]} {
            continue
        }
        if {[regexp {^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge pin master]} {
            set numbers [regexp -all -inline {\S+} $numbers]
            switch [llength $numbers] {
                1 { set row [dict create time [lindex $numbers 0]] }
                2 { lassign $numbers delay time; set row [dict create delay $delay time $time] }
                3 { lassign $numbers slew delay time; set row [dict create slew $slew delay $delay time $time] }
                5 { lassign $numbers fanout load slew delay time; set row [dict create fanout $fanout load $load slew $slew delay $delay time $time] }
                default { error "loop: unparsed line in the path report: $line" }
            }
            dict set row pin $pin
            dict set row master $master
            dict set row edge $edge
            set instance [instance_of $pin]
            dict set row instance $instance
            switch $section {
                launch {
                    lappend launch $row
                    if {$instance eq $start} {
                        set section data
                    }
                }
                data { lappend data $row }
                capture { lappend capture $row }
                default { error "loop: path row outside a clock or data section: $line" }
            }
            continue
        }
        if {[regexp {^\s*((?:-?[\d.]+\s+)+)(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\)|clock source latency|data arrival time|clock uncertainty|clock reconvergence pessimism|library setup time|data required time|slack \((MET|VIOLATED)\))\s*$} $line -> numbers label]} {
            set numbers [regexp -all -inline {\S+} $numbers]
            set value [lindex $numbers 0]
            set time [lindex $numbers end]
            switch -glob $label {
                "clock * edge)" {
                    set section [expr {$section eq "header" ? "launch" : "capture"}]
                    dict set sums ${section}_edge $time
                }
                "clock network delay*" - "clock source latency" {}
                "data arrival time" {
                    if {![dict exists $sums arrival]} {
                        dict set sums arrival $time
                    }
                    set section summary
                }
                "clock uncertainty" { dict set sums uncertainty [expr {-$value}] }
                "clock reconvergence pessimism" { dict set sums crpr $value }
                "library setup time" { dict set sums setup [expr {-$value}] }
                "data required time" {
                    if {![dict exists $sums required]} {
                        dict set sums required $time
                    }
                }
                "slack*" { dict set sums slack $time }
            }
            continue
        }
        error "loop: unparsed line in the path report: $line"
    }
    foreach key {launch_edge capture_edge arrival uncertainty crpr setup required slack} {
        if {![dict exists $sums $key]} {
            error "loop: the path report from $start has no $key"
        }
    }
    if {![llength $launch] || ![llength $data]} {
        error "loop: the path report from $start has no launch clock or no data rows"
    }
    dict set sums launch [format %.5f [expr {[dict get [lindex $launch end] time] - [dict get $sums launch_edge]}]]
    dict set sums capture [format %.5f [expr {[dict get $sums required] - [dict get $sums capture_edge] \
        + [dict get $sums uncertainty] - [dict get $sums crpr] + [dict get $sums setup]}]]
    if {abs([dict get $sums required] - [dict get $sums arrival] - [dict get $sums slack]) > 0.00003} {
        error "loop: the path report from $start does not add up: $sums"
    }
    list $launch $data $capture $sums
}

# Report the worst path of a pair and parse it
proc pair_path {start end} {
    with_output_to_variable text {
        report_checks -path_delay max -from [get_cells $start] -to [get_pins $end] \
            -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 5
    }
    if {![string match "*Startpoint: *" $text]} {
        error "loop: no timed path from $start to $end in $::stage"
    }
    parse_path $text $start
}

# Place of an instance in um, and the routed length and the pins' half perimeter of a net
proc place_of {name} {
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc net_lengths {pin} {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set wire [$net getWire]
    set route [expr {$wire eq "NULL" ? "-" : [format %.1f [expr {[$wire getLength] / double($::dbu)}]]}]
    list [get_full_name $sta_net] $route [format %.1f $hpwl]
}

# Write the stage rows of a path: each cell with the wire before it, its net and place
proc record_stages {label data} {
    set index 0
    set wire 0.0
    set input ""
    foreach row $data {
        set instance [dict get $row instance]
        if {![dict exists $row fanout]} {
            set wire [dict get $row delay]
            set input [file tail [dict get $row pin]]
            if {$row ne [lindex $data end]} {
                continue
            }
        }
        lassign [place_of $instance] x y
        set entry [dict create pair $label index $index instance $instance master [dict get $row master] \
            x [format %.1f $x] y [format %.1f $y] input $input wire $wire edge [dict get $row edge] \
            arrival [dict get $row time] slew [dict get $row slew]]
        if {[dict exists $row fanout]} {
            lassign [net_lengths [dict get $row pin]] net route hpwl
            dict set entry output [file tail [dict get $row pin]]
            dict set entry cell [dict get $row delay]
            dict set entry fanout [dict get $row fanout]
            dict set entry load [dict get $row load]
            dict set entry net $net
            dict set entry route $route
            dict set entry hpwl $hpwl
        }
        record stage {*}$entry
        set wire 0.0
        set input ""
        incr index
    }
}

# Time each step, and follow each pair through it
foreach step $steps {
    lassign $step clocks wires derate
    if {$clocks eq "ideal"} {
        unset_propagated_clock [all_clocks]
    } else {
        set_propagated_clock [all_clocks]
    }
    if {$wires eq "extracted"} {
        extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
    } elseif {$step eq [lindex $steps 0]} {
        estimate_parasitics -placement
    }
    if {$derate eq "off"} {
        set_timing_derate -clock -early 1.0 -cell_delay -net_delay
        set_timing_derate -clock -late 1.0 -cell_delay -net_delay
    }
    set name "$clocks clocks, $wires wires[expr {$derate eq "off" ? ", no clock derate" : ""}]"

    # Worst path into each end pin
    set paths [find_timing_paths -path_delay max -from $start_cells -to $end_pins \
        -group_path_count [llength $end_pins] -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "loop: $stage has no timed loop path ($name)"
    }
    foreach path $paths {
        record endpoint step $name end [get_full_name [get_property $path endpoint]] \
            start [instance_of [get_full_name [get_property $path startpoint]]] \
            slack [format %.5f [get_property $path slack]]
    }
    set worst [lindex $paths 0]
    set worst_start [instance_of [get_full_name [get_property $worst startpoint]]]
    set worst_end [get_full_name [get_property $worst endpoint]]
    puts [format "loop: %s, %s: worst slack %.3f ns, %s -> %s" $stage $name [get_property $worst slack] $worst_start $worst_end]

    # Name the stage's own worst pair. An earlier session of the same stage must have found the same one, or the tables don't belong together.
    if {$step eq $main_step} {
        set label "worst at $stage"
        if {[dict exists $pairs $label] && [dict get $pairs $label] ne [list $worst_start $worst_end]} {
            error "loop: $stage: the worst pair is now $worst_start -> $worst_end, not [join [dict get $pairs $label] { -> }] as in the tables read"
        }
        add_pair $label $worst_start $worst_end
    }

    dict for {label ends} $pairs {
        lassign [pair_path {*}$ends] launch data capture sums
        record step pair $label step $name main [expr {$step eq $main_step}] \
            period $period {*}$sums
        if {$step eq $main_step} {
            record_stages $label $data
            foreach row $launch {
                record clock pair $label side launch instance [dict get $row instance] master [dict get $row master] time [dict get $row time]
            }
            foreach row $capture {
                record clock pair $label side capture instance [dict get $row instance] master [dict get $row master] time [dict get $row time]
            }
        }
    }
}

# Look up the cells of the other stages' paths in this one
set seen {}
foreach input $input_records {
    if {[dict get $input kind] ne "stage" || [dict get $input stage] eq $stage} continue
    set instance [dict get $input instance]
    if {[dict exists $seen $instance]} continue
    dict set seen $instance 1
    set cell [get_cells -quiet $instance]
    if {[llength $cell]} {
        lassign [place_of $instance] x y
        record lookup instance $instance master [get_property $cell ref_name] x [format %.1f $x] y [format %.1f $y]
    } else {
        record lookup instance $instance master "" x "" y ""
    }
}
close $table
file rename -force $::env(LOOP_TABLE).part $::env(LOOP_TABLE)
puts "loop: $stage: [dict size $pairs] pairs followed over [llength $steps] steps, table $::env(LOOP_TABLE)"
