{
  "top": "fordyce_ec",
  "files": [
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_clock_mux.sv",
    "rtl/ec_sram_weights.sv",
    "rtl/ec_sram_tones.sv",
    "rtl/ec_sram_taps.sv",
    "rtl/ec_mailbox.sv",
    "rtl/ec_sample_fifo.sv",
    "rtl/ec_tap_bank.sv",
    "rtl/ec_fir.sv",
    "rtl/ec_replica.sv",
    "rtl/ec_smp.sv",
    "rtl/ec_tone.sv",
    "rtl/ec_bb.sv",
    "rtl/ec_mains.sv",
    "rtl/ec_seq.sv",
    "rtl/ec_regs.sv",
    "rtl/fordyce_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_bb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_aon",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fordyce_ec_tb",
    "files": [
      "tb/models/sram_activity_pkg.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "model/ec_model_pkg.sv",
      "tb/fordyce_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=2",
      "+test=resets +seed=3",
      "+test=symbols +seed=4",
      "+test=regions +seed=5",
      "+test=windows +seed=6",
      "+test=restart +seed=7",
      "+test=resets +seed=8",
      "+test=clear_smp_stops +seed=9 +limit_us=5000",
      "+test=swap_stops +seed=10",
      "+test=clear_bb_stops +seed=11 +limit_us=5000",
      "+test=short_symbols +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
