{
  "top": "chinaberry_acq",
  "files": [
    "build/win/b1/rtl/acq_reset_sync.sv",
    "build/win/b1/rtl/acq_clock_gate.sv",
    "build/win/b1/rtl/acq_sram_512x32.sv",
    "build/win/b1/rtl/acq_stream_port.sv",
    "build/win/b1/rtl/acq_wipeoff.sv",
    "build/win/b1/rtl/acq_code_replica.sv",
    "build/win/b1/rtl/acq_corr_lane.sv",
    "build/win/b1/rtl/acq_corr_array.sv",
    "build/win/b1/rtl/acq_rotator.sv",
    "build/win/b1/rtl/acq_bank_sched.sv",
    "build/win/b1/rtl/acq_bank_slice.sv",
    "build/win/b1/rtl/acq_dump.sv",
    "build/win/b1/rtl/chinaberry_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "acq_clk",
      "period_ns": 12.218,
      "target_ns": 12.218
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
      "+test=workload",
      "+test=backpressure",
      "+test=reset_before,reset_after,reset_payload,reset_pulse",
      "+test=abort,config_first,abort_queue",
      "+test=stream_stop,b2b,wait_result",
      "+test=short_windows",
      "+test=saturate,coherent_limits,bit_edges,saturate_max",
      "+test=headers,held_result,held_abort",
      "+test=doppler,code_doppler",
      "+test=prns",
      "+test=interrupts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "eco/win.mk",
    "sdc": [
      "constraints/func.sdc"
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
