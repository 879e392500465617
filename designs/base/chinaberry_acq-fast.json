{
  "top": "chinaberry_acq",
  "files": [
    "build/fast/rtl/acq_reset_sync.sv",
    "build/fast/rtl/acq_clock_gate.sv",
    "build/fast/rtl/acq_sram_512x32.sv",
    "build/fast/rtl/acq_stream_port.sv",
    "build/fast/rtl/acq_wipeoff.sv",
    "build/fast/rtl/acq_code_replica.sv",
    "build/fast/rtl/acq_corr_lane.sv",
    "build/fast/rtl/acq_corr_array.sv",
    "build/fast/rtl/acq_prefix_add.sv",
    "build/fast/rtl/acq_rotator.sv",
    "build/fast/rtl/acq_bank_sched.sv",
    "build/fast/rtl/acq_bank_slice.sv",
    "build/fast/rtl/acq_dump.sv",
    "build/fast/rtl/chinaberry_acq.sv"
  ],
  "inc": []
}
