{
  "top": "mhd",
  "files": [
    "build/eco5/rtl/mhd_apb.sv",
    "build/eco5/rtl/mhd_clock_gate.sv",
    "build/eco5/rtl/mhd_detect.sv",
    "build/eco5/rtl/mhd_drain.sv",
    "build/eco5/rtl/mhd_echo_read.sv",
    "build/eco5/rtl/mhd_ingest.sv",
    "build/eco5/rtl/mhd_integrate.sv",
    "build/eco5/rtl/mhd_lane.sv",
    "build/eco5/rtl/mhd_regs.sv",
    "build/eco5/rtl/mhd_reset_sync.sv",
    "build/eco5/rtl/mhd_rotate.sv",
    "build/eco5/rtl/mhd_scale.sv",
    "build/eco5/rtl/mhd_seq.sv",
    "build/eco5/rtl/mhd_sram_256x64.sv",
    "build/eco5/rtl/mhd_sram_512x64.sv",
    "build/eco5/rtl/mhd_sram_64x64.sv",
    "build/eco5/rtl/mhd_sync.sv",
    "build/eco5/rtl/mhd_track.sv",
    "build/eco5/rtl/mhd_track_fifo.sv",
    "build/eco5/rtl/mhd_track_port.sv",
    "build/eco5/rtl/mhd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mhd_tb",
    "files": [
      "tb/mhd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=windows +seed=2",
      "+test=errors +seed=3",
      "+test=../../eco/cases/stall +seed=4",
      "+test=../../eco/cases/resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=masks +seed=6",
      "+test=function +seed=7",
      "+test=codes +seed=8",
      "+test=../../eco/cases/tracks +seed=9",
      "+test=limits +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mhd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
