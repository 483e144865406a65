{
  "top": "ste_engine",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_act_root.sv",
    "rtl/ste_apb_regs.sv",
    "rtl/ste_booth_mult.sv",
    "rtl/ste_cdc_start.sv",
    "rtl/ste_cdc_status.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_csa_tree.sv",
    "rtl/ste_dequant.sv",
    "rtl/ste_engine.sv",
    "rtl/ste_gather_root.sv",
    "rtl/ste_input_stream.sv",
    "rtl/ste_mac_lane.sv",
    "rtl/ste_norm_output.sv",
    "rtl/ste_output_stream.sv",
    "rtl/ste_param_regs.sv",
    "rtl/ste_quarter.sv",
    "rtl/ste_requant.sv",
    "rtl/ste_reset_sync.sv",
    "rtl/ste_sequencer.sv",
    "rtl/ste_sqrt.sv",
    "rtl/ste_squarer.sv",
    "rtl/ste_sram.sv",
    "rtl/ste_sync.sv",
    "rtl/ste_tile.sv",
    "rtl/ste_tile_ctrl.sv",
    "rtl/ste_weight_regs.sv",
    "rtl/ste_weight_root.sv",
    "rtl/ste_xbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ste_engine_tb",
    "files": ["tb/ste_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latent",
      "+test=corners",
      "+test=stalls",
      "+test=malformed",
      "+test=bank_wait",
      "+test=apb",
      "+test=resets_traffic",
      "+test=resets_handshake",
      "+test=resets_minimum"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ste_model.py",
  "macros": ["fakeram7_256x256", "ste_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/engine/config.mk", "sdc": ["flow/engine/engine.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
