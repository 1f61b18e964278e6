{
  "top": "imc_top",
  "files": [
    "rtl/cg.v",
    "rtl/rst_mux.v",
    "rtl/rst_sync.v",
    "rtl/mem_1p256x32.v",
    "rtl/mem_2p256x32.v",
    "rtl/chan_seq.v",
    "rtl/pfb_mac.v",
    "rtl/afb.v",
    "rtl/hbrot.v",
    "rtl/fft16.v",
    "rtl/nrg.v",
    "rtl/nlms_recip.v",
    "rtl/nlms.v",
    "rtl/sfb.v",
    "rtl/chan_odly.v",
    "rtl/imc_chan.v",
    "rtl/axil_regs.v",
    "rtl/coef_bank.v",
    "rtl/frame_ctrl.v",
    "rtl/ifd.v",
    "rtl/out_align.v",
    "rtl/imc_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "bus_clk",
      "period_ns": 13.334,
      "target_ns": 13.334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imc_tb",
    "files": [
      "tb/imc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chirp",
      "+test=offgrid",
      "+test=fullscale+skip",
      "+test=relock",
      "+test=reset_clk",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=axi",
      "+test=coef",
      "+test=adapt",
      "+test=mask"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/imc_top.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/imc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "imc_chan"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
