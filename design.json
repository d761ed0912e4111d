{
  "top": "nerine_ccs",
  "files": [
    "rtl/ccs_clock_gate.sv",
    "rtl/ccs_sync.sv",
    "rtl/ccs_reset_sync.sv",
    "rtl/ccs_compressor_4to2.sv",
    "rtl/ccs_csa_4to2.sv",
    "rtl/ccs_csa_16to4.sv",
    "rtl/ccs_csa_16to2.sv",
    "rtl/ccs_booth_partial_products.sv",
    "rtl/ccs_projection.sv",
    "rtl/ccs_quantizer.sv",
    "rtl/ccs_sram_bank.sv",
    "rtl/ccs_store.sv",
    "rtl/ccs_scheduler.sv",
    "rtl/ccs_crossbar.sv",
    "rtl/ccs_lane.sv",
    "rtl/ccs_control.sv",
    "rtl/ccs_active_config.sv",
    "rtl/ccs_config.sv",
    "rtl/nerine_ccs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nerine_ccs_tb",
    "files": [
      "tb/nerine_ccs_tb_pkg.sv",
      "tb/nerine_ccs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arith"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide +seed=1",
      "+test=collide +seed=2",
      "+test=rmw",
      "+test=arith",
      "+test=ahb",
      "+test=enable",
      "+test=sreset",
      "+test=freset",
      "+test=both +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=both +seed=3 +test_mode=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ccs_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readback_latency_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-performance approximate MAC multiplier using majority logic compressors for CNNs",
      "Design of Error Efficient Inaccurate 3:2 Compressor for Approximate 8 X8 Multiplier"
    ]
  }
}
