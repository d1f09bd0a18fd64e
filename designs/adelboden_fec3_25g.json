{
  "top": "adelboden_fec3",
  "files": ["rtl/adelboden_fec.v",
            "rtl/bm_solver.v",
            "rtl/chien_forney.v",
            "rtl/clock_divider.v",
            "rtl/clock_gate.v",
            "rtl/codeword_buffer.v",
            "rtl/codeword_lock.v",
            "rtl/decoder_66b.v",
            "rtl/descrambler.v",
            "rtl/detranscoder.v",
            "rtl/encoder_66b.v",
            "rtl/gf_linear.v",
            "rtl/gf_multiply.v",
            "rtl/link_control.v",
            "rtl/ram_32x46.v",
            "rtl/reset_sync.v",
            "rtl/rs_encoder.v",
            "rtl/rx_egress.v",
            "rtl/rx_pma_gearbox.v",
            "rtl/rx_symbol_gearbox.v",
            "rtl/scrambler.v",
            "rtl/syndrome_unit.v",
            "rtl/transcoder.v",
            "rtl/tx_ingress.v",
            "rtl/tx_pma_gearbox.v",
            "rtl/tx_symbol_gearbox.v",
            "build/adelboden_fec3_eco1/patched/rtl/link_registers.v",
            "rtl/derivative/adelboden_fec3.v"],
  "inc": [],
  "clocks": [{"port": "clk_f", "period_ns": 0.7758, "target_ns": 0.7758}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "adelboden_fec_tb",
    "files": ["tb/models/*.v", "build/adelboden_fec3_25g/patched/tb/adelboden_fec_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "build/adelboden_fec3_eco1/patched/tests/cases"],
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
  "model": "build/adelboden_fec3_eco1/patched/model/adelboden_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/25g/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
