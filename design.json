{
  "top": "octa",
  "files": [
    "rtl/octa_log_code.sv",
    "rtl/octa_wide_log.sv",
    "rtl/octa_compander.sv",
    "rtl/octa_sync.sv",
    "rtl/octa_reset_sync.sv",
    "rtl/octa_clock_gate.sv",
    "rtl/octa_sram.sv",
    "rtl/octa_aline_buffer.sv",
    "rtl/octa_memories.sv",
    "rtl/octa_framing.sv",
    "rtl/octa_input.sv",
    "rtl/octa_slide_queue.sv",
    "rtl/octa_port_reader.sv",
    "rtl/octa_lag_products.sv",
    "rtl/octa_correlator.sv",
    "rtl/octa_fraction_divider.sv",
    "rtl/octa_peak.sv",
    "rtl/octa_booth_digits.sv",
    "rtl/octa_product_tree.sv",
    "rtl/octa_warp_kernel.sv",
    "rtl/octa_warp.sv",
    "rtl/octa_window_sum.sv",
    "rtl/octa_decorrelation.sv",
    "rtl/octa_differential.sv",
    "rtl/octa_regs.sv",
    "rtl/octa_settings.sv",
    "rtl/octa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.019,
      "target_ns": 12.019
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "octa_tb",
    "files": [
      "model/octa_model_pkg.sv",
      "tb/octa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=minreset +seed=3",
      "+test=sweep_reg +seed=4",
      "+test=sweep_pix +seed=5",
      "+test=framing +seed=6",
      "+test=limits +seed=7",
      "+test=corners +seed=8",
      "+test=registers +seed=9",
      "+test=workload +seed=10",
      "+test=minreset +seed=11",
      "+test=boundaries +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/octa_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/octa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_aline",
    "claimed": 1040
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
