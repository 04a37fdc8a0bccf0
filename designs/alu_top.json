{
  "top": "alu_top",
  "files": [
    "rtl/alu_pkg.sv",
    "rtl/alu_tile.sv",
    "rtl/alu_top.sv",
    "rtl/axi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/imem.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_merge.sv",
    "rtl/sram_64x256.sv",
    "rtl/tile_alu.sv",
    "rtl/tile_decode.sv",
    "rtl/tile_execute.sv",
    "rtl/tile_operand_select.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "axi_clk", "period_ns": 1.6667, "target_ns": 1.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alu_top_tb",
    "files": ["tb/alu_tb_pkg.sv", "tb/alu_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random",
      "+test=gaps",
      "+test=registers",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=mbist",
      "+test=selects"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alu_model.py",
  "macros": ["fakeram7_64x256", "alu_tile"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
