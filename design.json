{
  "top": "nbrx",
  "files": [
    "rtl/nbrx_apb.sv",
    "rtl/nbrx_apb_nb.sv",
    "rtl/nbrx_apb_uwb.sv",
    "rtl/nbrx_binrot.sv",
    "rtl/nbrx_clkmux.sv",
    "rtl/nbrx_corr.sv",
    "rtl/nbrx_corr_slice.sv",
    "rtl/nbrx_demod.sv",
    "rtl/nbrx_demod_pick.sv",
    "rtl/nbrx_demod_ring.sv",
    "rtl/nbrx_demod_rot.sv",
    "rtl/nbrx_evx.sv",
    "rtl/nbrx_fe.sv",
    "rtl/nbrx_fe_rotate.sv",
    "rtl/nbrx_fe_sincos.sv",
    "rtl/nbrx_framer.sv",
    "rtl/nbrx_icg.sv",
    "rtl/nbrx_nbtime.sv",
    "rtl/nbrx_occ.sv",
    "rtl/nbrx_pdet.sv",
    "rtl/nbrx_rst_sync.sv",
    "rtl/nbrx_sram_256x32.sv",
    "rtl/nbrx_sram_256x64.sv",
    "rtl/nbrx_sram_64x256.sv",
    "rtl/nbrx_sram_64x28.sv",
    "rtl/nbrx_sync.sv",
    "rtl/nbrx_te.sv",
    "rtl/nbrx_te_chan.sv",
    "rtl/nbrx_vit.sv",
    "rtl/nbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_nb",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_uwb",
      "period_ns": 1.001603,
      "target_ns": 1.001603
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_nb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_uwb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbrx_tb",
    "files": [
      "tb/nbrx_tb.sv"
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
      "+test=workload",
      "+test=lag0",
      "+test=frames",
      "+test=slot_boundary",
      "+test=coded",
      "+test=rate",
      "+test=reset_nb",
      "+test=reset_uwb",
      "+test=reset_all",
      "+test=epoch_stall",
      "+test=scan_clk_idle",
      "+test=tables"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nbrx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram7_256x32",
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
    "figure": "bench_corr_update_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
