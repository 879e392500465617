# Floorplan

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan_stitch.tcl

read_timing_views
read_layout_views
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Measure the synthesized cells and the macros
set macros [get_cells -filter "ref_name == $macro_master" *]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d macros, %.0f um2 of macros, %.0f um2 of cells" [llength $macros] $macro_area $cell_area]

# Size the core from the utilization and aspect ratio, on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_object [$lib findSite $site]
    }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
proc snap {value step} { expr {round($value / $step) * $step} }
if {[llength $core_size]} {
    set core_width [snap [lindex $core_size 0] $site_width]
    set core_height [snap [lindex $core_size 1] $row_height]
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
    set core_height [snap [expr {$core_width / $core_aspect}] $row_height]
}
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_x + $core_width}]
set core_uy [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $core_x}] [expr {$core_uy + $core_y}]] \
    -core_area [list $core_x $core_y $core_ux $core_uy]
source $::env(FLOW_TRACKS)
puts [format "floorplan: core %.2f x %.2f um at %.1f %% utilization" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find each row's macro by its wrapper
proc macro_of {wrapper} {
    set found [get_cells -filter "ref_name == $::macro_master" $wrapper.*]
    if {[llength $found] != 1} {
        error "floorplan: no single $::macro_master inside $wrapper"
    }
    return [$::block findInst [get_full_name $found]]
}

# Put the top edge the set offset above the grid line nearest the target
proc macro_y {target_top height} {
    set line [expr {round(($target_top - $::top_edge_offset) / $::top_edge_grid)}]
    set y [expr {$line * $::top_edge_grid + $::top_edge_offset - $height}]
    expr {round($y * 200) / 200.0}
}

# Place the rows from the east edge westwards
set macro_width [um [[[macro_of [lindex $north_row 0]] getMaster] getWidth]]
set macro_height [um [[[macro_of [lindex $north_row 0]] getMaster] getHeight]]
set south_y [macro_y [expr {$core_y + $row_inset + $macro_height}] $macro_height]
set north_y [macro_y [expr {$core_uy - $row_inset}] $macro_height]
foreach row [list $north_row $south_row] y [list $north_y $south_y] orient [list $north_orient $south_orient] {
    set x [expr {$core_ux - $east_margin}]
    foreach wrapper [lreverse $row] {
        set x [expr {$x - $macro_width}]
        set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
        set inst [macro_of $wrapper]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s at %.2f %.2f %s, top edge %.2f" [$inst getName] $x $y $orient [expr {$y + $macro_height}]]
        set x [expr {$x - $macro_gap}]
    }
}
set west_strip [expr {[um [[[macro_of [lindex $north_row 0]] getBBox] xMin]] - $core_x}]
puts [format "floorplan: west strip %.1f um, band %.1f um" $west_strip [expr {$north_y - $south_y - $macro_height}]]
if {$west_strip < $least_west_strip} {
    error "floorplan: the west strip of $west_strip um is under $least_west_strip um; the core is too narrow for the macro rows"
}

# Check every macro: inside the core, on the grid, apart, and turned as its row says
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach row [list $north_row $south_row] orient [list $north_orient $south_orient] {
    foreach wrapper $row {
        set inst [macro_of $wrapper]
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "floorplan: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "floorplan: $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ne $orient} {
            error "floorplan: $name is [$inst getOrient], not $orient"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "floorplan: $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: [llength $macros] macros in the netlist, [llength $placed] in the rows"
}

# Keep cells off every macro face with a soft blockage
proc clip {value low high} { expr {max($low, min($high, $value))} }
foreach inst $placed {
    set box [$inst getBBox]
    set region [list \
        [clip [expr {[um [$box xMin]] - $macro_keepout}] $core_x $core_ux] \
        [clip [expr {[um [$box yMin]] - $macro_keepout}] $core_y $core_uy] \
        [clip [expr {[um [$box xMax]] + $macro_keepout}] $core_x $core_ux] \
        [clip [expr {[um [$box yMax]] + $macro_keepout}] $core_y $core_uy]]
    create_blockage -region $region -soft -inst [$inst getName]
}

# Place taps, cutting the rows under the macros
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $tap_halo -halo_width_y $tap_halo

# Find the channels that the pins face
proc edges {wrapper} {
    set box [[macro_of $wrapper] getBBox]
    list [um [$box xMin]] [um [$box xMax]]
}
lassign [edges [lindex $north_row 1]] - north_from
lassign [edges [lindex $north_row 2]] north_to -
lassign [edges [lindex $south_row 0]] scan_to clock_from
lassign [edges [lindex $south_row 1]] clock_to -
set band_from [expr {$south_y + $macro_height}]
set band_to $north_y
proc port_names {patterns} { lmap port [get_ports $patterns] {get_name $port} }

# Put the west link and reset on the west edge, facing the band
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:[expr {$band_from + $macro_keepout}]-[expr {$band_to - $macro_keepout}]
set_io_pin_constraint -pin_names [port_names $west_ports] -group -order

# Put the north link and done on the north edge, in the channel between the second and third macros
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [port_names $north_ports] -group -order

# Put the scan ports on the south edge, in the west strip or the named channel, each chain's pair side by side
set scan_pins [port_names $scan_control_ports]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_pins $scan_in_port\[$chain\] $scan_out_port\[$chain\]
}
if {[llength $scan_channel]} {
    lassign [edges [lindex $scan_channel 0]] - scan_from
    lassign [edges [lindex $scan_channel 1]] scan_to -
} else {
    set scan_from [expr {$core_x + $macro_keepout}]
    set scan_to [expr {$scan_to - $macro_keepout}]
}
puts [format "floorplan: scan pins from x %.1f to %.1f um" $scan_from $scan_to]
set_io_pin_constraint -pin_names $scan_pins -region bottom:$scan_from-$scan_to
set_io_pin_constraint -pin_names $scan_pins -group -order

# Bring the clock in at the middle of the channel between the first and second south macros
place_pin -pin_name $clock_port -layer $pin_ver_layer -location [list [expr {($clock_from + $clock_to) / 2}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

save_stage 2_floorplan
