{
  "top": "sldc_enc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/config_decoder.sv",
    "rtl/host_demux.sv",
    "rtl/byte_hash.sv",
    "rtl/lookahead.sv",
    "rtl/bucket_manager.sv",
    "rtl/match_select.sv",
    "rtl/scheme_select.sv",
    "rtl/bit_packer.sv",
    "rtl/channel_encoder.sv",
    "rtl/bank_arbiter.sv",
    "rtl/read_crossbar.sv",
    "rtl/compare_array.sv",
    "rtl/output_fifo.sv",
    "rtl/sldc_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_fmt", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fmt_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sldc_enc_tb",
    "files": ["tb/sldc_tb_pkg.sv", "tb/sldc_decoder.sv", "tb/formatter_sink.sv", "tb/host_driver.sv", "tb/sldc_enc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=single", "+test=text", "+test=records", "+test=resets", "+test=stall", "+test=config", "+test=corners", "+test=beats", "+test=wrap"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sldc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_aggregate_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
