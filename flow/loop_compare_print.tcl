# Scheduler loop paths of two stages, side by side

set early_stage $::env(LOOP_EARLY_STAGE)
set late_stage $::env(LOOP_LATE_STAGE)

# Read both stages' tables
proc read_table {file stage} {
    if {![file exists $file]} {
        error "loop: table $file is missing"
    }
    set channel [open $file]
    set records {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[catch {dict get $line kind}] || [dict get $line stage] ne $stage} {
            error "loop: $file holds a line that is no record of $stage: $line"
        }
        lappend records $line
    }
    close $channel
    return $records
}
set records [concat [read_table $::env(LOOP_EARLY_TABLE) $early_stage] [read_table $::env(LOOP_LATE_TABLE) $late_stage]]

# Pick the records of one kind that match every key given
proc select {kind args} {
    set found {}
    foreach record $::records {
        if {[dict get $record kind] ne $kind} continue
        set match 1
        foreach {key value} $args {
            if {[dict get $record $key] ne $value} {
                set match 0
                break
            }
        }
        if {$match} {
            lappend found $record
        }
    }
    return $found
}
proc one {kind args} {
    set found [select $kind {*}$args]
    if {[llength $found] != 1} {
        error "loop: the tables hold [llength $found] $kind records for $args, not one"
    }
    lindex $found 0
}

# Format a time, without a sign on zero
proc ns {value {sign ""}} {
    set text [format %${sign}.3f $value]
    if {$text in {-0.000 +0.000}} {
        set text ${sign}0.000
    }
    return $text
}

# Name a library cell without its library prefix
proc short {master} {
    regsub {^.*__} $master {}
}

# Cells of a clock path, each once, the register last
proc clock_cells {rows} {
    set cells {}
    foreach row $rows {
        set instance [dict get $row instance]
        if {$instance ne "" && $instance ne [lindex $cells end]} {
            lappend cells $instance
        }
    }
    return $cells
}

set report [open $::env(LOOP_REPORT) w]
proc out {{line ""}} {
    puts $::report $line
}

# Follow each pair: the later stage's worst first, then the earlier stage's, then a named one
set labels [list "worst at $late_stage" "worst at $early_stage"]
if {[llength [select pair label named]]} {
    lappend labels named
}
out "loop paths of $early_stage and $late_stage at the slow corner, times in ns, lengths in um"
foreach label $labels {
    set pair [one pair label $label stage $late_stage]
    set early_pair [one pair label $label stage $early_stage]
    if {[dict get $pair start] ne [dict get $early_pair start] || [dict get $pair end] ne [dict get $early_pair end]} {
        error "loop: the pair '$label' differs between the stages' tables"
    }
    out ""
    out "== $label: [dict get $pair start] -> [dict get $pair end]"

    # List the path at each stage, cell by cell, with what the other stage has in that cell's place
    set sums {}
    foreach stage [list $late_stage $early_stage] other [list $early_stage $late_stage] {
        set step [one step pair $label stage $stage main 1]
        out ""
        out "$stage, [dict get $step step], slack [format %.3f [dict get $step slack]]"
        out [format "%3s  %-38s %-10s %-17s %6s %6s %6s %8s %3s %6s %6s %7s %7s" \
            "#" instance master "at $other" moved wire cell arrival fo load slew route hpwl]
        set totals [dict create cell 0.0 wire 0.0 route 0.0 hpwl 0.0 new 0 resized 0 moved 0 cells 0]
        foreach row [select stage pair $label stage $stage] {
            set lookup [one lookup instance [dict get $row instance] stage $other]
            set moved ""
            if {[dict get $lookup master] eq ""} {
                set there [expr {$stage eq $late_stage ? "new" : "removed"}]
                dict incr totals new
            } else {
                if {[dict get $lookup master] eq [dict get $row master]} {
                    set there same
                } else {
                    set there [short [dict get $lookup master]]
                    dict incr totals resized
                }
                set distance [expr {abs([dict get $lookup x] - [dict get $row x]) + abs([dict get $lookup y] - [dict get $row y])}]
                set moved [format %.1f $distance]
                if {$distance > 10.0} {
                    dict incr totals moved
                }
            }
            set cell ""
            set fanout ""
            set load ""
            set route ""
            set hpwl ""
            if {[dict exists $row cell]} {
                set cell [format %.3f [dict get $row cell]]
                set fanout [dict get $row fanout]
                set load [format %.3f [dict get $row load]]
                set route [dict get $row route]
                set hpwl [dict get $row hpwl]
                dict set totals cell [expr {[dict get $totals cell] + [dict get $row cell]}]
                dict set totals hpwl [expr {[dict get $totals hpwl] + $hpwl}]
                if {$route ne "-"} {
                    dict set totals route [expr {[dict get $totals route] + $route}]
                }
                dict incr totals cells
            }
            dict set totals wire [expr {[dict get $totals wire] + [dict get $row wire]}]
            out [format "%3d  %-38s %-10s %-17s %6s %6.3f %6s %8.3f %3s %6s %6.3f %7s %7s" \
                [dict get $row index] [dict get $row instance] [short [dict get $row master]] $there $moved \
                [dict get $row wire] $cell [dict get $row arrival] $fanout $load [dict get $row slew] $route $hpwl]
        }
        set route_text [format "%.0f um of half perimeters" [dict get $totals hpwl]]
        if {[dict get $totals route] > 0} {
            set route_text [format "routed %.0f um over %s" [dict get $totals route] $route_text]
        }
        out [format "     %d cells %.3f ns, wires %.3f ns, %s; %d cells absent from %s, %d of another size there, %d moved over 10 um" \
            [dict get $totals cells] [dict get $totals cell] [dict get $totals wire] $route_text \
            [dict get $totals new] $other [dict get $totals resized] [dict get $totals moved]]

        # Show where the launch and capture clock paths part
        set launch [clock_cells [select clock pair $label stage $stage side launch]]
        set capture [clock_cells [select clock pair $label stage $stage side capture]]
        set common 0
        while {$common < [llength $launch] - 1 && $common < [llength $capture] - 1 && [lindex $launch $common] eq [lindex $capture $common]} {
            incr common
        }
        if {[llength $launch] > 1} {
            out [format "     clock: %d buffers to the launch register, %d to the capture register, %d in common, the last of them %s" \
                [expr {[llength $launch] - 1}] [expr {[llength $capture] - 1}] $common \
                [expr {$common ? [lindex $launch $common-1] : "none"}]]
        }
        dict set sums $stage [dict merge $step $totals]
    }

    # Split the change of slack into its terms, each signed as it acts on the slack
    set early [dict get $sums $early_stage]
    set late [dict get $sums $late_stage]
    out ""
    out [format "%-34s %14s %14s %14s" "" $early_stage $late_stage "slack change"]
    foreach {name key sign} {
        "launch clock arrival" launch -1
        "data path, cells" cell -1
        "data path, wires" wire -1
        "capture clock arrival" capture 1
        "clock reconvergence pessimism" crpr 1
        "clock uncertainty" uncertainty -1
        "library setup time" setup -1
    } {
        set change [expr {$sign * ([dict get $late $key] - [dict get $early $key])}]
        out [format "%-34s %14s %14s %14s" $name [ns [dict get $early $key]] [ns [dict get $late $key]] [ns $change +]]
    }
    out [format "%-34s %14s %14s %14s" slack [ns [dict get $early slack]] [ns [dict get $late slack]] [ns [expr {[dict get $late slack] - [dict get $early slack]}] +]]

    # Time the pair at every step, and name what each step changes
    out ""
    out [format "%-70s %8s %8s  %s" step slack change "what changed"]
    set previous ""
    foreach stage [list $early_stage $late_stage] {
        foreach step [select step pair $label stage $stage] {
            set name "$stage, [dict get $step step]"
            set slack [dict get $step slack]
            if {$previous eq ""} {
                out [format "%-70s %8.3f" $name $slack]
            } else {
                lassign $previous previous_stage previous_step previous_slack
                set what {}
                if {$previous_stage ne $stage} {
                    lappend what "cells and places"
                }
                foreach word {propagated extracted "no clock derate"} {
                    if {[string match "*$word*" [dict get $step step]] && ![string match "*$word*" $previous_step]} {
                        lappend what [dict get {propagated "clock tree" extracted "extracted wires" "no clock derate" "clock derates taken off"} $word]
                    }
                }
                out [format "%-70s %8.3f %+8.3f  %s" $name $slack [expr {$slack - $previous_slack}] [join $what ", "]]
            }
            set previous [list $stage [dict get $step step] $slack]
        }
    }
    set early_slack [dict get $early slack]
    set late_slack [dict get $late slack]
    puts [format "loop: %s: %.3f ns at %s, %.3f ns at %s, change %+.3f ns" $label $early_slack $early_stage $late_slack $late_stage [expr {$late_slack - $early_slack}]]
}

# Compare every end pin's worst slack at the two stages as they stand
set early_step [dict get [one step pair "worst at $early_stage" stage $early_stage main 1] step]
set late_step [dict get [one step pair "worst at $late_stage" stage $late_stage main 1] step]
set early_ends {}
foreach row [select endpoint stage $early_stage step $early_step] {
    dict set early_ends [dict get $row end] [dict get $row slack]
}
set losses {}
foreach row [select endpoint stage $late_stage step $late_step] {
    set end [dict get $row end]
    if {![dict exists $early_ends $end]} {
        error "loop: end pin $end is timed at $late_stage but not at $early_stage"
    }
    lappend losses [list [expr {[dict get $early_ends $end] - [dict get $row slack]}] $end [dict get $early_ends $end] [dict get $row slack]]
}
if {[llength $losses] != [dict size $early_ends]} {
    error "loop: $early_stage times [dict size $early_ends] end pins, $late_stage [llength $losses]"
}
set losses [lsort -real -decreasing -index 0 $losses]
set median [lindex $losses [expr {[llength $losses] / 2}] 0]
set early_worst [tcl::mathfunc::min {*}[lmap row $losses { lindex $row 2 }]]
set late_worst [tcl::mathfunc::min {*}[lmap row $losses { lindex $row 3 }]]
out ""
out "== end pins, worst slack of each at $early_stage and $late_stage"
out [format "%d end pins, loop worst %.3f ns at %s and %.3f ns at %s, a drop of %.3f ns" \
    [llength $losses] $early_worst $early_stage $late_worst $late_stage [expr {$early_worst - $late_worst}]]
out [format "loss of one end pin: largest %.3f ns, median %.3f ns" [lindex $losses 0 0] $median]
out [format "%8s %8s %8s  %s" $early_stage $late_stage loss "end pin"]
foreach row [lrange $losses 0 9] {
    lassign $row loss end early_slack late_slack
    out [format "%8.3f %8.3f %8.3f  %s" $early_slack $late_slack $loss $end]
}

# Worst loop slack at each step, and the largest loss of one end pin against the step before
out ""
out [format "%-70s %10s %12s %12s  %s" step "loop worst" "largest gain" "largest loss" "end pin of that loss"]
set previous {}
foreach stage [list $early_stage $late_stage] {
    set steps [list $early_step]
    if {$stage eq $late_stage} {
        set steps {}
        foreach row [select endpoint stage $stage] {
            if {[dict get $row step] ni $steps} {
                lappend steps [dict get $row step]
            }
        }
    }
    foreach step $steps {
        set slacks {}
        foreach row [select endpoint stage $stage step $step] {
            dict set slacks [dict get $row end] [dict get $row slack]
        }
        set worst [tcl::mathfunc::min {*}[dict values $slacks]]
        if {![dict size $previous]} {
            out [format "%-70s %10.3f" "$stage, $step" $worst]
        } else {
            set largest {}
            set gain {}
            dict for {end slack} $slacks {
                set loss [expr {[dict get $previous $end] - $slack}]
                if {$largest eq "" || $loss > [lindex $largest 0]} {
                    set largest [list $loss $end]
                }
                if {$gain eq "" || -$loss > $gain} {
                    set gain [expr {-$loss}]
                }
            }
            out [format "%-70s %10.3f %12s %12s  %s" "$stage, $step" $worst [ns $gain] [ns [lindex $largest 0]] [lindex $largest 1]]
        }
        set previous $slacks
    }
}
close $report

puts [format "loop: loop worst %.3f ns at %s, %.3f ns at %s, a drop of %.3f ns" $early_worst $early_stage $late_worst $late_stage [expr {$early_worst - $late_worst}]]
puts [format "loop: largest loss of one end pin %.3f ns (%s), median %.3f ns over %d end pins" [lindex $losses 0 0] [lindex $losses 0 1] $median [llength $losses]]
puts "loop: comparison written to $::env(LOOP_REPORT)"
