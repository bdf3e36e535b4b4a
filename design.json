{
  "top": "sussex_dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_sram_2p.sv",
    "rtl/dmc_ecc_encode.sv",
    "rtl/dmc_ecc_decode.sv",
    "rtl/dmc_read_queue.sv",
    "rtl/dmc_write_queue.sv",
    "rtl/dmc_timing.sv",
    "rtl/dmc_scheduler.sv",
    "rtl/dmc_dfi_cmd.sv",
    "rtl/dmc_axi_slave.sv",
    "rtl/dmc_wdata_path.sv",
    "rtl/dmc_return.sv",
    "rtl/dmc_csr.sv",
    "rtl/sussex_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_ctl", "period_ns": 14.598, "target_ns": 14.598}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_sussex_dmc",
    "files": [
      "tb/dmc_model.sv",
      "tb/dmc_ddr2_model.sv",
      "tb/dmc_axi_master.sv",
      "tb/dmc_axil_master.sv",
      "tb/tb_sussex_dmc.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=transfers +seed=2",
      "+test=errors +seed=3",
      "+test=writes +seed=4",
      "+test=critical +seed=5",
      "+test=ordering +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=queues +seed=10",
      "+test=ecc_address +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sussex_dmc.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
