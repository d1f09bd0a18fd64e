{
  "top": "adelboden_fec3",
  "files": ["rtl/*.v", "rtl/derivative/adelboden_fec3.v"],
  "inc": [],
  "clocks": [{"port": "clk_f", "period_ns": 0.822, "target_ns": 0.822}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "adelboden_fec_tb",
    "files": ["tb/models/*.v", "tb/adelboden_fec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "defines": {"LINKS": 3},
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=errors",
                 "+test=correctable",
                 "+test=uncorrectable_a",
                 "+test=uncorrectable_b",
                 "+test=uncorrectable_c",
                 "+test=offsets",
                 "+test=config",
                 "+test=resets",
                 "+test=hyperframe",
                 "+test=hunt",
                 "+test=zeroline"]
  },
  "spec": null,
  "model": "model/adelboden_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
