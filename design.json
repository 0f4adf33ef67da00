{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/demod_clock_gate.sv",
    "rtl/demod_sync.sv",
    "rtl/demod_reset_sync.sv",
    "rtl/demod_sram_2p.sv",
    "rtl/demod_sram_1p.sv",
    "rtl/demod_align_read.sv",
    "rtl/demod_align_buffer.sv",
    "rtl/demod_align_fifo.sv",
    "rtl/demod_sequencer.sv",
    "rtl/demod_cfg_port.sv",
    "rtl/demod_registers.sv",
    "rtl/demod_frontend.sv",
    "rtl/demod_line.sv",
    "rtl/demod_mac.sv",
    "rtl/demod_tap_step.sv",
    "rtl/demod_updater.sv",
    "rtl/demod_tile.sv",
    "rtl/demod_combiner.sv",
    "rtl/demod_engine.sv",
    "rtl/demod_derotator.sv",
    "rtl/demod_sincos.sv",
    "rtl/demod_slicer.sv",
    "rtl/demod_detector.sv",
    "rtl/demod_carrier_loop.sv",
    "rtl/demod_timing_loop.sv",
    "rtl/demod_monitor.sv",
    "rtl/demod_snapshot.sv",
    "rtl/demod_backend.sv",
    "rtl/demod_config.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_xpol", "period_ns": 7.518, "target_ns": 7.518}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_xpol_n", "active": "low", "sync": false}],
  "bench": {
    "top": "demod_tb",
    "files": ["tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+case=workload", "+case=acquire", "+case=irregular", "+case=orders", "+case=max_delay", "+case=starve", "+case=pause", "+case=fade", "+case=core_reset", "+case=xpol_reset", "+case=config", "+case=taps", "+case=rejoin_2", "+case=rejoin_8", "+case=empty_run", "+case=rejoin_phases"]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/demod_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
