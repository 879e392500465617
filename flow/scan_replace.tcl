# Scan replacement

source flow/common.tcl
source flow/settings/scan_replace.tcl

load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Check that every clock gate's test enable is on scan_en
foreach cell [get_cells -filter "ref_name =~ $clock_gate_pattern" *] {
    set pin [[$block findInst [get_full_name $cell]] findITerm $scan_enable_pin]
    if {[$pin getNet] ne $scan_enable} {
        error "scan: [get_full_name $cell]/$scan_enable_pin is not on $scan_enable_port"
    }
}

# Give each cell of a flip-flop its scan twin
proc twin_of {master} {
    set name [string range [$master getName] [string length $::cell_prefix] end]
    if {![regexp $::flop_pattern $name]} {
        return NULL
    }
    set twin [$::db findMaster ${::cell_prefix}s$name]
    if {$twin eq "NULL"} {
        error "scan: [$master getName] has no scan twin"
    }
    return $twin
}

# Swap each flop for its twin under the same name, with the test data looped back from its own output
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set twin [twin_of [$inst getMaster]]
    if {$twin eq "NULL"} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    dict incr kinds "[[$inst getMaster] getName] -> [$twin getName]"
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $net
        dict set pins Q $net
    }
    [$inst findITerm $scan_data_pin] connect [dict get $pins Q]
    [$inst findITerm $scan_enable_pin] connect $scan_enable
    incr swapped
}
dict for {kind count} $kinds {
    puts "scan: $count x $kind"
}
puts "scan: $swapped flip-flops replaced"

# Stop on any flip-flop left without a twin
foreach inst [$block getInsts] {
    if {[twin_of [$inst getMaster]] ne "NULL"} {
        error "scan: [$inst getName] was not replaced"
    }
}

connect_supplies
check_constraints
save_stage 4_scan_replace
