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
  "bench": {"top": "sibuyan_scb_tb", "files": ["tb/scb_tb_pkg.sv", "tb/scb_core_group.sv", "tb/scb_link_driver.sv", "tb/sibuyan_scb_tb.sv"], "inc": [], "data": [], "seconds": 10, "plusargs": ["+test=workload", "+test=idle", "+test=errors", "+test=backpressure", "+test=masks", "+test=config_order", "+test=resets,notice_sweep,port_close,core_reset_edge", "+test=reset_sweep", "+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3", "+test=random_start +order=link_first +seed=5 +verilator+rand+reset+2 +verilator+seed+5", "+test=random_start +order=core_first +seed=6 +verilator+rand+reset+2 +verilator+seed+6", "+test=burst_reset"], "timescale": "1ns/1ps"},
  "spec": "doc/spec.rst",
  "model": "model/scb_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
