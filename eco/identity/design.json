{
  "top": "pqi",
  "files": [
    "build/eco/identity/src/rtl/pqi_pkg.sv",
    "build/eco/identity/src/rtl/pqi.sv",
    "build/eco/identity/src/rtl/pqi_axil_slave.sv",
    "build/eco/identity/src/rtl/pqi_blob.sv",
    "build/eco/identity/src/rtl/pqi_blob_first.sv",
    "build/eco/identity/src/rtl/pqi_blob_labels.sv",
    "build/eco/identity/src/rtl/pqi_blob_runs.sv",
    "build/eco/identity/src/rtl/pqi_blob_table.sv",
    "build/eco/identity/src/rtl/pqi_clock_gate.sv",
    "build/eco/identity/src/rtl/pqi_counter.sv",
    "build/eco/identity/src/rtl/pqi_csr.sv",
    "build/eco/identity/src/rtl/pqi_fir_channel.sv",
    "build/eco/identity/src/rtl/pqi_hfilter.sv",
    "build/eco/identity/src/rtl/pqi_input.sv",
    "build/eco/identity/src/rtl/pqi_linebuf.sv",
    "build/eco/identity/src/rtl/pqi_mult.sv",
    "build/eco/identity/src/rtl/pqi_pulse_edge.sv",
    "build/eco/identity/src/rtl/pqi_recout.sv",
    "build/eco/identity/src/rtl/pqi_revision.sv",
    "build/eco/identity/src/rtl/pqi_ref_fifo.sv",
    "build/eco/identity/src/rtl/pqi_rst_sync.sv",
    "build/eco/identity/src/rtl/pqi_score.sv",
    "build/eco/identity/src/rtl/pqi_sram_128x64.sv",
    "build/eco/identity/src/rtl/pqi_sram_2048x39.sv",
    "build/eco/identity/src/rtl/pqi_sram_256x32.sv",
    "build/eco/identity/src/rtl/pqi_stage_reg.sv",
    "build/eco/identity/src/rtl/pqi_vfilter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.926,
      "target_ns": 0.926
    },
    {
      "port": "axil_clk",
      "period_ns": 1.852,
      "target_ns": 1.852
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqi_tb",
    "files": [
      "build/eco/identity/src/tb/axil_checker.sv",
      "build/eco/identity/src/tb/axis_checker.sv",
      "build/eco/identity/src/tb/ref_checker.sv",
      "build/eco/identity/src/tb/pqi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/identity/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=blobs",
      "+test=close128",
      "+test=commit",
      "+test=resets",
      "+test=overflow",
      "+test=frames",
      "+test=refalign",
      "+test=shortline",
      "+test=random +seed=1",
      "+test=sequence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/identity/src/model/pqi_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pqi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
