{
  "top": "fascia_attn",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_icg.sv",
    "rtl/attn_sync.sv",
    "rtl/attn_reset_sync.sv",
    "rtl/attn_sram.sv",
    "rtl/attn_tile*.sv",
    "rtl/attn_loader.sv",
    "rtl/attn_feeder.sv",
    "rtl/attn_spine*.sv",
    "rtl/attn_collector.sv",
    "rtl/attn_regs.sv",
    "rtl/attn_cdc.sv",
    "rtl/fascia_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fascia_attn_tb",
    "files": ["tb/fascia_attn_tb_pkg.sv", "tb/fascia_attn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=halfrate",
      "+test=idle",
      "+test=windows +seed=1",
      "+test=backpressure +seed=2",
      "+test=starvation +seed=3",
      "+test=protocol +seed=4",
      "+test=apb +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_apb +seed=7",
      "+test=reset_both +seed=8",
      "+test=scale_switch +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fascia_attn_model.py",
  "macros": ["fakeram_256x128", "attn_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/fascia_attn/config.mk", "sdc": ["constraints/fascia_attn.func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
