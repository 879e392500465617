# Spare cells

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# Collect the registers and the macro boxes with their clearance
set spare_registers {}
set spare_macros {}
set clearance [expr {round($spare_macro_clearance * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend spare_macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } elseif {[$master isSequential]} {
        lappend spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "spares: [llength $spare_registers] registers, [llength $spare_macros] macros"

proc spare_in_macro {x y} {
    foreach box $::spare_macros {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

proc spare_nearest {x y sites} {
    set best -1
    foreach site $sites {
        lassign $site site_x site_y
        set distance [expr {hypot($x - $site_x, $y - $site_y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Lay a grid of sites over a box at a pitch, each kept where a register lies within reach
set reach [expr {$spare_reach * $spare_dbu}]
proc spare_grid {x1 y1 x2 y2 pitch} {
    set sites {}
    set step [expr {round($pitch * $::spare_dbu)}]
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
        for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
            if {[spare_in_macro $x $y]} continue
            if {[spare_nearest $x $y $::spare_registers] > $::reach} continue
            lappend sites [list $x $y]
        }
    }
    return $sites
}
set spare_sites [spare_grid [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax] $spare_pitch]
puts "spares: [llength $spare_sites] sites on the $spare_pitch um grid"

# Add sites at the pitch of each dense box, apart from the sites already there. A box may give
# its clusters extra cells, which every site inside it then holds.
set spare_extras {}
foreach entry $spare_dense {
    lassign $entry name box pitch extra
    lassign [lmap value $box { expr {round($value * $spare_dbu)} }] x1 y1 x2 y2
    set added 0
    foreach site [spare_grid $x1 $y1 $x2 $y2 $pitch] {
        if {[spare_nearest {*}$site $spare_sites] < $pitch * $spare_dbu / 2} continue
        lappend spare_sites $site
        incr added
    }
    if {[llength $extra]} {
        lappend spare_extras [list $x1 $y1 $x2 $y2 $extra]
    }
    puts "spares: $added sites added in $name at a $pitch um pitch"
}

# Add a site at the farthest register until every register is within reach
while 1 {
    set farthest {}
    set distance 0
    foreach register $spare_registers {
        set near [spare_nearest {*}$register $spare_sites]
        if {$near > $distance} {
            set distance $near
            set farthest $register
        }
    }
    if {$distance <= $reach} break
    lappend spare_sites $farthest
    puts [format "spares: site added at a register %.1f um from the nearest site" [expr {$distance / $spare_dbu}]]
}

# Report how far the registers lie from their nearest cluster
set distances [lsort -real [lmap register $spare_registers { expr {[spare_nearest {*}$register $spare_sites] / $spare_dbu} }]]
set count [llength $distances]
puts [format "spares: register to nearest cluster: median %.1f um, 95th percentile %.1f um, largest %.1f um" \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 95 / 100}]] [lindex $distances end]]

# Find the nets that every spare flop joins
set spare_clock [[$spare_block findBTerm $spare_clock_port] getNet]
set spare_scan_enable [[$spare_block findBTerm $spare_scan_enable_port] getNet]

# Build each cluster: one tie cell, then the gates and flops in rows beside the site, every
# input on the tie cell's low output and each flop's reset on its high output
set spare_db [ord::get_db]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_count 0
set spare_area 0
set spare_grouped 0
set index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $spare_sites]] {
    lassign $site site_x site_y
    set cluster [format "spare_%02d" $index]
    incr index
    set cells {}
    set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie_master] ${cluster}_tie]
    lappend cells $tie
    set low [odb::dbNet_create $spare_block ${cluster}_low]
    set high [odb::dbNet_create $spare_block ${cluster}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    set cells_of_site $spare_cluster
    foreach box $spare_extras {
        lassign $box x1 y1 x2 y2 extra
        if {$site_x >= $x1 && $site_x <= $x2 && $site_y >= $y1 && $site_y <= $y2} {
            set cells_of_site [concat $cells_of_site $extra]
        }
    }
    set numbers {}
    foreach entry $cells_of_site {
        lassign $entry kind master_name number
        set master [$spare_db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set count 0} {$count < $number} {incr count} {
            set n [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$n + 1}]
            set inst [odb::dbInst_create $spare_block $master ${cluster}_${kind}_$n]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                switch -- $pin {
                    CLK { $iterm connect $spare_clock }
                    RESET_B { $iterm connect $high }
                    SCE { $iterm connect $spare_scan_enable }
                    SCD { }
                    default { $iterm connect $low }
                }
            }
            if {[$master isSequential]} {
                set output [odb::dbNet_create $spare_block ${cluster}_${kind}_${n}_q]
                [$inst findITerm Q] connect $output
                [$inst findITerm SCD] connect $output
            } else {
                $inst setDoNotTouch 1
            }
        }
    }

    # Put the cluster in the group of a region that holds its site, or legalizing pushes it out
    foreach group [$spare_block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$site_x >= [$box xMin] && $site_x <= [$box xMax] && $site_y >= [$box yMin] && $site_y <= [$box yMax]} {
                foreach inst $cells {
                    $group addInst $inst
                }
                incr spare_grouped
            }
        }
    }

    # Stack the cells in rows of about the cluster's width beside the site
    set x $site_x
    set y [expr {$site_y / $row_height * $row_height}]
    set row_start $x
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x - $row_start + $width > $spare_row_width * $spare_dbu} {
            set x $row_start
            incr y $row_height
        }
        $inst setLocation [expr {$x / $site_width * $site_width}] $y
        $inst setPlacementStatus PLACED
        incr x $width
        incr spare_count
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
}
connect_supplies
puts [format "spares: %d clusters, %d cells, %.0f um2, %d clusters in placement regions" [llength $spare_sites] $spare_count \
    [expr {$spare_area / $spare_dbu / $spare_dbu}] $spare_grouped]
