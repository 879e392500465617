# Scan stitching settings

set chain_count 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_data_pin SCD
set scan_output_pin Q

# Raw reset port: flops reset straight from it are the synchronizer's
set reset_port rst_n
set reset_pins {RESET_B SET_B}

level_settings scan_stitch
