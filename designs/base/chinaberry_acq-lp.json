{
  "top": "chinaberry_acq",
  "files": [
    "build/lp/rtl/acq_reset_sync.sv",
    "build/lp/rtl/acq_clock_gate.sv",
    "build/lp/rtl/acq_sram_512x32.sv",
    "build/lp/rtl/acq_stream_port.sv",
    "build/lp/rtl/acq_wipeoff.sv",
    "build/lp/rtl/acq_code_replica.sv",
    "build/lp/rtl/acq_corr_lane.sv",
    "build/lp/rtl/acq_corr_array.sv",
    "build/lp/rtl/acq_rotator.sv",
    "build/lp/rtl/acq_bank_sched.sv",
    "build/lp/rtl/acq_bank_slice.sv",
    "build/lp/rtl/acq_dump.sv",
    "build/lp/rtl/chinaberry_acq.sv"
  ],
  "inc": []
}
