# Nets of the scheduler loop

# Nets on any path from a register that reaches the scheduler to a data or enable pin of the
# scheduler's registers or of the holder's registers that the scheduler reaches, found from the
# netlist as the loop report finds them: the grant's fan-out whatever form synthesis gave it
proc loop_nets {unit holder} {
    set loop_pin_names {D DE}
    set unit_cells {}
    foreach cell [all_registers -cells] {
        if {[string match $unit.* [get_full_name $cell]]} {
            lappend unit_cells $cell
        }
    }
    if {![llength $unit_cells]} {
        error "loop nets: no registers in $unit"
    }
    set unit_pins {}
    foreach pin [get_pins -of_objects $unit_cells -filter "direction == input"] {
        if {[get_name $pin] in $loop_pin_names} {
            lappend unit_pins $pin
        }
    }
    set end_pins $unit_pins
    set unit_outputs [get_pins -of_objects $unit_cells -filter "direction == output"]
    foreach pin [get_fanout -from $unit_outputs -endpoints_only -flat] {
        if {[string match $holder.* [get_full_name $pin]] && [get_name $pin] in $loop_pin_names} {
            lappend end_pins $pin
        }
    }

    # Start registers: every register that reaches the scheduler's pins
    set start_pins {}
    foreach cell [get_fanin -to $unit_pins -startpoints_only -only_cells -flat] {
        if {[get_full_name $cell] ne ""} {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend start_pins $pin
            }
        }
    }

    # Keep the nets that lie both behind a start register and ahead of an end pin
    set ahead {}
    foreach pin [get_fanin -to $end_pins -flat] {
        dict set ahead [get_full_name $pin] 1
    }
    set block [ord::get_db_block]
    set nets {}
    foreach pin [get_fanout -from $start_pins -flat] {
        if {![dict exists $ahead [get_full_name $pin]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL" && [lsearch -exact $nets $db_net] < 0} {
            lappend nets $db_net
        }
    }
    if {![llength $nets]} {
        error "loop nets: no net found between the loop's registers"
    }
    return $nets
}
