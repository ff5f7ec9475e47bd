{
 "top": "rc_lane",
 "files": [
  "rtl/alunite_pkg.sv",
  "rtl/cell_reset_sync.sv",
  "rtl/cell_sync.sv",
  "rtl/lane_adder_tree.sv",
  "rtl/lane_bus_capture.sv",
  "rtl/lane_cancel.sv",
  "rtl/lane_capture.sv",
  "rtl/lane_deskew.sv",
  "rtl/lane_elastic_buffer.sv",
  "rtl/lane_fir.sv",
  "rtl/lane_lms.sv",
  "rtl/lane_marker.sv",
  "rtl/lane_probe.sv",
  "rtl/lane_status.sv",
  "rtl/lane_tap.sv",
  "rtl/rc_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "lane_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "alunite_rc_tb",
  "files": [
   "rtl/cell_clock_gate.sv",
   "rtl/cell_clock_mux.sv",
   "rtl/sram_history.sv",
   "rtl/sram_profile.sv",
   "rtl/top_alignment.sv",
   "rtl/top_axi_regs.sv",
   "rtl/top_broadcast.sv",
   "rtl/top_clock_reset.sv",
   "rtl/top_config_sync.sv",
   "rtl/top_gap_record.sv",
   "rtl/top_history_write.sv",
   "rtl/top_lane_status.sv",
   "rtl/top_output_stage.sv",
   "rtl/top_probe_sweep.sv",
   "rtl/top_profile_store.sv",
   "rtl/top_window_aligner.sv",
   "rtl/top_window_delay.sv",
   "rtl/top_window_readout.sv",
   "rtl/alunite_rc.sv",
   "tb/alunite_rc_scoreboard.sv",
   "tb/alunite_rc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload_setup.hex",
   "tests/cases/workload_tx.hex",
   "tests/cases/workload_lane.hex",
   "tests/cases/workload_out.hex"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=phase +seed=1",
   "+test=resets +seed=2",
   "+test=reset_min +seed=3",
   "+test=gaps +seed=4",
   "+test=probe +seed=5",
   "+test=delays +seed=6",
   "+test=drift +seed=7"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/alunite_rc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/rc_lane.mk",
  "sdc": [
   "constraints/rc_lane_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
