# Picture of a stage

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_MACRO_LEF)
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without rows, taps and the lower layers
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Layers/met2 true} \
    -display_option {Layers/met3 true} \
    -display_option {Blockages/* false} \
    -display_option {Instances/Physical/* false} \
    [file normalize $::env(IMAGE_OUT)]
