{
  "top": "pqi7",
  "files": [
    "rtl/pqi_pkg.sv",
    "rtl/pqi.sv",
    "rtl/pqi_axil_slave.sv",
    "rtl/pqi_blob.sv",
    "rtl/pqi_blob_first.sv",
    "rtl/pqi_blob_labels.sv",
    "rtl/pqi_blob_runs.sv",
    "rtl/pqi_blob_table.sv",
    "rtl/pqi_clock_gate.sv",
    "rtl/pqi_counter.sv",
    "rtl/pqi_csr.sv",
    "rtl/pqi_fir_channel.sv",
    "rtl/pqi_hfilter.sv",
    "rtl/pqi_input.sv",
    "rtl/pqi_linebuf.sv",
    "rtl/pqi_mult.sv",
    "rtl/pqi_pulse_edge.sv",
    "rtl/pqi_recout.sv",
    "rtl/pqi_revision.sv",
    "rtl/pqi_ref_fifo.sv",
    "rtl/pqi_rst_sync.sv",
    "rtl/pqi_score.sv",
    "rtl/pqi_sram_128x64.sv",
    "rtl/pqi_sram_2048x39.sv",
    "rtl/pqi_sram_256x32.sv",
    "rtl/pqi_stage_reg.sv",
    "rtl/pqi_vfilter.sv"
  ],
  "inc": [],
  "defines": [
    "PQI_KERNEL_TAPS=7",
    "PQI7"
  ],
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
      "tb/axil_checker.sv",
      "tb/axis_checker.sv",
      "tb/ref_checker.sv",
      "tb/pqi_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PQI_KERNEL_TAPS=7",
      "PQI7"
    ],
    "data": [
      "tests/cases7"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases7",
      "+test=gaps +cases=tests/cases7",
      "+test=blobs +cases=tests/cases7",
      "+test=close128 +cases=tests/cases7",
      "+test=commit +cases=tests/cases7",
      "+test=resets +cases=tests/cases7",
      "+test=overflow +cases=tests/cases7",
      "+test=frames +cases=tests/cases7",
      "+test=refalign +cases=tests/cases7",
      "+test=shortline +cases=tests/cases7",
      "+test=random +seed=1 +cases=tests/cases7",
      "+test=sequence +cases=tests/cases7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqi_model.py",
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
