{
  "top": "nias_engine",
  "files": [
    "rtl/nias_pkg.sv",
    "rtl/nias_desc_pkg.sv",
    "rtl/nias_eng_aligner.sv",
    "rtl/nias_eng_b_bank.sv",
    "rtl/nias_eng_b_setup.sv",
    "rtl/nias_eng_back.sv",
    "rtl/nias_eng_combiner.sv",
    "rtl/nias_eng_deinterleaver.sv",
    "rtl/nias_eng_demapper.sv",
    "rtl/nias_eng_descrambler.sv",
    "rtl/nias_eng_drain.sv",
    "rtl/nias_eng_equalizer.sv",
    "rtl/nias_eng_estimator.sv",
    "rtl/nias_eng_f_control.sv",
    "rtl/nias_eng_f_queue2.sv",
    "rtl/nias_eng_front.sv",
    "rtl/nias_eng_input.sv",
    "rtl/nias_eng_softbuf.sv",
    "rtl/nias_engine.sv",
    "rtl/nias_sram_256x64.sv",
    "rtl/nias_slice.sv",
    "rtl/nias_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nias_prc_tb",
    "files": [
      "rtl/nias_apb_pkg.sv",
      "rtl/nias_apb_regs.sv",
      "rtl/nias_cfg_banks.sv",
      "rtl/nias_cfg_core.sv",
      "rtl/nias_cfg_status.sv",
      "rtl/nias_desc_check.sv",
      "rtl/nias_desc_intake.sv",
      "rtl/nias_desc_k0.sv",
      "rtl/nias_desc_queue.sv",
      "rtl/nias_ingress.sv",
      "rtl/nias_ingress_return.sv",
      "rtl/nias_ingress_stage.sv",
      "rtl/nias_llr_arbiter.sv",
      "rtl/nias_llr_merge.sv",
      "rtl/nias_prc.sv",
      "rtl/nias_reset_spine.sv",
      "rtl/nias_reset_sync.sv",
      "rtl/nias_seg_advance.sv",
      "rtl/nias_seg_core.sv",
      "rtl/nias_seg_planner.sv",
      "rtl/nias_sync2.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/nias_prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_engine[0].u_engine",
    "plusargs": [
      "+test=workload",
      "+test=threshold",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=segment,noise_weight",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=pattern_commit,small_buffer",
      "+test=smallblocks",
      "+test=config_write",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nias_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine_settings.tcl",
    "sdc": [
      "constraints/nias_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211",
      "3GPP TS 38.212",
      "3GPP TS 38.214"
    ]
  }
}
