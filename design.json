{
  "top": "ifg",
  "files": [
    "rtl/ifg_clock_gate.v",
    "rtl/ifg_reset_sync.v",
    "rtl/ifg_sram_floor.v",
    "rtl/ifg_sram_spectrum.v",
    "rtl/ifg_sram_track.v",
    "rtl/ifg_sram_history.v",
    "rtl/ifg_clock_divider.v",
    "rtl/ifg_axil_regs.v",
    "rtl/ifg_stream_in.v",
    "rtl/ifg_noise_floor.v",
    "rtl/ifg_chirp_detector.v",
    "rtl/ifg_track_update.v",
    "rtl/ifg_spectrum_buffer.v",
    "rtl/ifg_peak_mask.v",
    "rtl/ifg_rank_network.v",
    "rtl/ifg_pair_select.v",
    "rtl/ifg_detection_out.v",
    "rtl/ifg.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ifg_tb",
    "files": ["tb/ifg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=framing",
      "+test=registers",
      "+test=fallback",
      "+test=edges",
      "+test=floor",
      "+test=interferer",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_joint",
      "+test=learning"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifg_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ifg_func.sdc"]},
  "goal": {"figure": "bench_pixel_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
