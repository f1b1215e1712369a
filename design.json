{
  "top": "ndec",
  "files": [
    "rtl/ndec_pin_driver.sv",
    "rtl/ndec_sram_32x256.sv",
    "rtl/ndec_sram_32x512.sv",
    "rtl/ndec_sram_8x1024.sv",
    "rtl/ndec_clock_gate.sv",
    "rtl/ndec_sync.sv",
    "rtl/ndec_reset_sync.sv",
    "rtl/ndec_crc24q.sv",
    "rtl/ndec_sym_in.sv",
    "rtl/ndec_deint.sv",
    "rtl/ndec_vit_acs.sv",
    "rtl/ndec_vit_trellis.sv",
    "rtl/ndec_vit_traceback.sv",
    "rtl/ndec_vit_page.sv",
    "rtl/ndec_vit.sv",
    "rtl/ndec_ldpc_code_rom.sv",
    "rtl/ndec_ldpc_rotator.sv",
    "rtl/ndec_ldpc_lane.sv",
    "rtl/ndec_ldpc_scoreboard.sv",
    "rtl/ndec_ldpc_ctrl.sv",
    "rtl/ndec_ldpc_message.sv",
    "rtl/ndec_ldpc.sv",
    "rtl/ndec_gf_engine.sv",
    "rtl/ndec_has.sv",
    "rtl/ndec_out.sv",
    "rtl/ndec_regs.sv",
    "rtl/ndec_ctl_bridge.sv",
    "rtl/ndec_ctl_if.sv",
    "rtl/ndec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ctl_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "sym_clk",
      "period_ns": 15.2737,
      "target_ns": 15.2737
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sym_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ndec_tb",
    "files": [
      "tb/ndec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=inav",
      "+test=fnav",
      "+test=e6b",
      "+test=leo_r12",
      "+test=leo_r23",
      "+test=leo_r34",
      "+test=has",
      "+test=malformed",
      "+test=registers",
      "+test=backpressure",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ndec_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ndec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ldpc_r12_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
