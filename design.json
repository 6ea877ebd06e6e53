{
  "top": "teide_sgw",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x64.v",
    "rtl/sram_512x32.v",
    "rtl/sram_64x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/reset_control.v",
    "rtl/ingress_port.v",
    "rtl/frame_parser.v",
    "rtl/crc32p4.v",
    "rtl/e2e_checker.v",
    "rtl/config_unit.v",
    "rtl/buffer_manager.v",
    "rtl/packet_buffer.v",
    "rtl/release_scoreboard.v",
    "rtl/egress_reader.v",
    "rtl/tlp_builder.v",
    "rtl/tlp_former.v",
    "rtl/credit_crossing.v",
    "rtl/mbist_controller.v",
    "rtl/teide_sgw.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "pcie_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pcie_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "teide_sgw_tb",
    "files": ["tb/teide_sgw_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=verdicts",
      "+test=backpressure",
      "+test=config",
      "+test=reset_core",
      "+test=reset_pcie",
      "+test=reset_joint",
      "+test=mbist",
      "+test=frames",
      "+test=ratio +pcie_ns=9.5",
      "+test=stall",
      "+test=ready"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/teide_sgw_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/mbist.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
