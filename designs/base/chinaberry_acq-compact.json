{
  "top": "chinaberry_acq",
  "files": [
    "build/b1/rtl/acq_reset_sync.sv",
    "build/b1/rtl/acq_clock_gate.sv",
    "build/b1/rtl/acq_sram_512x32.sv",
    "build/b1/rtl/acq_stream_port.sv",
    "build/b1/rtl/acq_wipeoff.sv",
    "build/b1/rtl/acq_code_replica.sv",
    "build/b1/rtl/acq_corr_lane.sv",
    "build/b1/rtl/acq_corr_array.sv",
    "build/b1/rtl/acq_rotator.sv",
    "build/b1/rtl/acq_bank_sched.sv",
    "build/b1/rtl/acq_bank_slice.sv",
    "build/b1/rtl/acq_dump.sv",
    "build/b1/rtl/chinaberry_acq.sv"
  ],
  "inc": []
}
