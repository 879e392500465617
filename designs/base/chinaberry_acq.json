{
  "top": "chinaberry_acq",
  "files": [
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_stream_port.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_code_replica.sv",
    "rtl/acq_corr_lane.sv",
    "rtl/acq_corr_array.sv",
    "rtl/acq_rotator.sv",
    "rtl/acq_bank_sched.sv",
    "rtl/acq_bank_slice.sv",
    "rtl/acq_dump.sv",
    "rtl/chinaberry_acq.sv"
  ],
  "inc": []
}
