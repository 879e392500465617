# Settings for every stage

# Routing layers: met5 carries only the supply
set signal_layers met1-met4
set clock_layers met3-met4

# Supply nets, named as the kit's cells name their pins
set power_net VPWR
set ground_net VGND

# Cells no step may use: probes, and cells for other supplies
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Buffers and inverters that steps may put on a net
set repeater_pattern {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$}

# Test inputs, held by case analysis in both modes, whose nets still need slew and load repair
set test_inputs {scan_en test_mode}

# A derivative level's own values, read after the block's from flow/settings/LEVEL
proc level_settings {stage} {
    if {![info exists ::env(FLOW_LEVEL)]} {
        return
    }
    foreach level $::env(FLOW_LEVEL) {
        set folder flow/settings/$level
        if {![file isdirectory $folder]} {
            error "settings: level $level has no folder $folder"
        }
        if {[file exists $folder/$stage.tcl]} {
            uplevel 1 [list source $folder/$stage.tcl]
        }
    }
}
