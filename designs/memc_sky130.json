{
  "top": "memc",
  "files": [
    "rtl/kit/sky130/kit_sram_256x64.sv",
    "rtl/kit/sky130/kit_sram_512x64.sv",
    "rtl/kit/sky130/kit_sram_2p256x32.sv",
    "rtl/kit/sky130/kit_icg.sv",
    "rtl/kit/sky130/kit_sync.sv",
    "rtl/kit/sky130/kit_rst_sync.sv",
    "rtl/kit/sky130/kit_clkmux.sv",
    "rtl/kit/sky130/kit_lockup.sv",
    "rtl/memc_tile_rx.sv",
    "rtl/memc_unpack.sv",
    "rtl/memc_cfg.sv",
    "rtl/memc_seq.sv",
    "rtl/memc_win_luma.sv",
    "rtl/memc_win_422.sv",
    "rtl/memc_curblk.sv",
    "rtl/memc_cand.sv",
    "rtl/memc_sad.sv",
    "rtl/memc_best.sv",
    "rtl/memc_est.sv",
    "rtl/memc_vstore.sv",
    "rtl/memc_class.sv",
    "rtl/memc_interp.sv",
    "rtl/memc_pfifo.sv",
    "rtl/memc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.765,
      "target_ns": 11.765
    },
    {
      "port": "pclk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "memc_tb",
    "files": [
      "tb/memc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=workload +stall=1 +seed=1 +then=nofirst +thentilehold=1 +thenvindelay=5000",
      "+case=edges +stall=1 +seed=2",
      "+case=sizes +vinhold=1 +badlen=2:8:15_4:8:16_3:8:1_3:8:9",
      "+case=sizes +stall=1 +seed=3 +badlen=random +badframes=5",
      "+case=noise +stall=1 +seed=4",
      "+case=tall +then=nofirst",
      "+case=edges +pixhold=1",
      "+case=workload +tilehold=1",
      "+case=noise +reset=1 +seed=5",
      "+case=edges +pclk_ps=11017 +badcase=sizes +badlen=2:8:0_3:8:0_4:8:0",
      "+case=noise +scanmode=1 +stall=1 +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/memc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sky130/config.mk",
    "sdc": [
      "constraints/memc_sky130.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
