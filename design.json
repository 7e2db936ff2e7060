{
  "top": "nuthatch_mad",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/mad_combiner.sv",
    "rtl/mad_corr_lane.sv",
    "rtl/mad_correlator.sv",
    "rtl/mad_detector.sv",
    "rtl/mad_eng_booth.sv",
    "rtl/mad_eng_booth_code.sv",
    "rtl/mad_eng_dmrs.sv",
    "rtl/mad_eng_lane.sv",
    "rtl/mad_eng_sat16.sv",
    "rtl/mad_eng_scale.sv",
    "rtl/mad_eng_square.sv",
    "rtl/mad_engine.sv",
    "rtl/mad_events.sv",
    "rtl/mad_fe_mod139_add.sv",
    "rtl/mad_frontend.sv",
    "rtl/mad_ingress.sv",
    "rtl/mad_iso.sv",
    "rtl/mad_loop.sv",
    "rtl/mad_msg.sv",
    "rtl/mad_occasion.sv",
    "rtl/mad_power.sv",
    "rtl/mad_regs.sv",
    "rtl/mad_report.sv",
    "rtl/mad_reset_pipe.sv",
    "rtl/mad_sine_rom.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/nuthatch_mad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "pwr_msg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nuthatch_mad_tb",
    "files": [
      "tb/nuthatch_mad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=basic +verilator+quiet",
      "+test=msg_off +verilator+quiet",
      "+test=stalls +verilator+quiet",
      "+test=malformed +verilator+quiet",
      "+test=candidates +verilator+quiet",
      "+test=iso +verilator+quiet",
      "+test=resets +verilator+quiet",
      "+test=transfer +verilator+quiet",
      "+test=overlap +verilator+quiet",
      "+test=regs +verilator+quiet"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/mad_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}