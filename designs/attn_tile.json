{
  "top": "attn_tile",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_icg.sv",
    "rtl/attn_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "fascia_attn_tb",
    "files": [
      "rtl/attn_sync.sv",
      "rtl/attn_reset_sync.sv",
      "rtl/attn_sram.sv",
      "rtl/attn_loader.sv",
      "rtl/attn_feeder.sv",
      "rtl/attn_spine*.sv",
      "rtl/attn_collector.sv",
      "rtl/attn_regs.sv",
      "rtl/attn_cdc.sv",
      "rtl/fascia_attn.sv",
      "tb/fascia_attn_tb_pkg.sv",
      "tb/fascia_attn_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=scale_switch +seed=9"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fascia_attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/attn_tile/config.mk", "sdc": ["constraints/attn_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
