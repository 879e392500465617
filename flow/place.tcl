# Global placement

source flow/common.tcl
source flow/settings/place.tcl

source flow/settings/floorplan.tcl
source flow/settings/place.tcl

load_stage 4_scan_replace
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep each slice in a strip before its macro's read face, over the span of the read data pins
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    set macro [$block findInst [get_full_name $cell]]
    set box [$macro getBBox]

    # Find the slice from the registers that read the data pins
    set units {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output" [get_full_name $cell]/$read_data_pins] {
        foreach reader [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            dict incr units [lindex [split [get_full_name $reader] .] 0]
        }
    }
    if {[dict size $units] != 1} {
        error "place: [get_full_name $cell] read data go to [dict keys $units], not to one slice"
    }
    set slice [dict keys $units]

    # Span the read data pins, and reach into the band from the read face
    set xs {}
    set ys {}
    foreach pin [get_pins [get_full_name $cell]/$read_data_pins] {
        set iterm [$macro findITerm [get_name $pin]]
        set pin_box [$iterm getBBox]
        lappend xs [$pin_box xMin] [$pin_box xMax]
        lappend ys [$pin_box yMin]
    }
    set north_face [expr {[lindex [lsort -integer $ys] 0] > ([$box yMin] + [$box yMax]) / 2}]
    set depth [expr {round($strip_depth * $dbu)}]
    set y1 [expr {$north_face ? [$box yMax] : [$box yMin] - $depth}]
    set y2 [expr {$north_face ? [$box yMax] + $depth : [$box yMin]}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]

    set region [odb::dbRegion_create $block $slice]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $slice]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $slice.* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "place: %s, %d cells, in %.1f %.1f %.1f %.1f before %s" $slice $members \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [$macro getName]]
}

# Hold the cells that a level names in regions of their own, each given as
# {name {cell patterns} {x1 y1 x2 y2} logic} with the box in um. The flat netlist names only the
# registers, so with logic set to 1 the unnamed logic in front of them joins them, walked back
# from their inputs up to the next named cell.
if {[info exists unit_regions]} {
    # Nets to more pins than this carry signals of the whole block, such as resets, not a unit's logic
    set region_fanout_limit 64
    set claimed {}
    foreach entry $unit_regions {
        lassign $entry name patterns box with_logic
        set region [odb::dbRegion_create $block $name]
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set group [odb::dbGroup_create $region $name]
        set pending {}
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lappend pending $inst
                    dict set claimed [$inst getName] 1
                    break
                }
            }
        }
        if {![llength $pending]} {
            error "place: region $name holds no cell of $patterns"
        }
        set named [llength $pending]
        set members 0
        while {[llength $pending]} {
            set inst [lindex $pending 0]
            set pending [lrange $pending 1 end]
            $group addInst $inst
            incr members
            if {!$with_logic} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getITerms]] > $region_fanout_limit} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    set driver_name [$driver getName]
                    if {[string first . $driver_name] >= 0 || [dict exists $claimed $driver_name]} continue
                    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
                    dict set claimed $driver_name 1
                    lappend pending $driver
                }
            }
        }
        puts [format "place: region %s, %d named cells and %d of their logic, in %s" $name $named [expr {$members - $named}] $box]
    }
}

set place_options [list -timing_driven -density $place_density -random_seed $place_seed]
if {$place_routability} {
    lappend place_options -routability_driven
}
global_placement {*}$place_options

# Pull each read register in front of its data pin, just past the keep-out, with any buffers before it
proc path_to_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $::repeater_pattern [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    return [concat [list $inst] [path_to_register [$output getNet]]]
                }
            }
        }
        return [list $inst]
    }
    return {}
}
set pulled 0
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    set macro [$block findInst [get_full_name $cell]]
    set box [$macro getBBox]
    foreach pin [get_pins [get_full_name $cell]/$read_data_pins] {
        set iterm [$macro findITerm [get_name $pin]]
        set path [path_to_register [$iterm getNet]]
        if {![llength $path]} continue
        set register [lindex $path end]
        set pin_box [$iterm getBBox]
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set keepout [expr {round($macro_keepout * $dbu)}]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
        if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + $keepout}]
        } else {
            set y [expr {[$box yMin] - $keepout - $height}]
        }
        foreach inst $path {
            $inst setLocation $x $y
        }
        incr pulled
    }
}
puts "place: $pulled read registers pulled before their pins"

# Add the spare cells that a level plans, once the logic has its places
if {[info exists spare_cluster]} {
    source flow/spares.tcl
}

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
