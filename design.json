{
  "top": "sibuyan_scb",
  "files": ["rtl/scb_tables_pkg.sv", "rtl/scb_clock_gate.sv", "rtl/scb_sync.sv", "rtl/scb_reset_sync.sv", "rtl/scb_sram_512x32.sv", "rtl/scb_sram_256x32.sv", "rtl/scb_flush_handshake.sv", "rtl/scb_link_rx.sv", "rtl/scb_link_tx.sv", "rtl/scb_pattern_buffer.sv", "rtl/scb_engine.sv", "rtl/scb_fail_logger.sv", "rtl/scb_decoder.sv", "rtl/scb_ring_generator.sv", "rtl/scb_phase_shifter.sv", "rtl/scb_mask_decompressor.sv", "rtl/scb_compactor.sv", "rtl/scb_channel.sv", "rtl/scb_row_dist.sv", "rtl/sibuyan_scb.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_link", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/scb_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
