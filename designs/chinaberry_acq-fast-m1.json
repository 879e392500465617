{
  "top": "chinaberry_acq",
  "files": [
    "build/fast_m1/rtl/acq_reset_sync.sv",
    "build/fast_m1/rtl/acq_clock_gate.sv",
    "build/fast_m1/rtl/acq_sram_512x32.sv",
    "build/fast_m1/rtl/acq_stream_port.sv",
    "build/fast_m1/rtl/acq_wipeoff.sv",
    "build/fast_m1/rtl/acq_code_replica.sv",
    "build/fast_m1/rtl/acq_corr_lane.sv",
    "build/fast_m1/rtl/acq_corr_array.sv",
    "build/fast_m1/rtl/acq_prefix_add.sv",
    "build/fast_m1/rtl/acq_rotator.sv",
    "build/fast_m1/rtl/acq_bank_sched.sv",
    "build/fast_m1/rtl/acq_bank_slice.sv",
    "build/fast_m1/rtl/acq_late_count.sv",
    "build/fast_m1/rtl/acq_dump.sv",
    "build/fast_m1/rtl/chinaberry_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "acq_clk",
      "period_ns": 10.182,
      "target_ns": 10.182
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chinaberry_acq_tb",
    "files": [
      "tb/chinaberry_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +late_field",
      "+test=backpressure +late_field",
      "+test=reset_before,reset_after,reset_payload,reset_pulse +late_field",
      "+test=abort,config_first,abort_queue +late_field",
      "+test=stream_stop,b2b,wait_result +late_field",
      "+test=short_windows +late_field",
      "+test=saturate,coherent_limits,bit_edges,saturate_max +late_field",
      "+test=headers,held_result,held_abort +late_field",
      "+test=doppler,code_doppler +late_field",
      "+test=prns +late_field",
      "+test=interrupts +late_field",
      "+test=late_windows +late_field"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "eco/m1.mk",
    "sdc": [
      "constraints/fast/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ms",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Querying logical paths in Verilog"
    ]
  }
}
