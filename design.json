{
  "top": "esc",
  "files": [
    "rtl/cell_clock_gate.v",
    "rtl/cell_clock_mux.v",
    "rtl/cell_sync.v",
    "rtl/cell_reset_sync.v",
    "rtl/cell_revision.v",
    "rtl/sram_256x128.v",
    "rtl/lane_rx.v",
    "rtl/lane_deskew.v",
    "rtl/report_parser.v",
    "rtl/sample_unpacker.v",
    "rtl/slot_tracker.v",
    "rtl/bank_write_buffer.v",
    "rtl/transpose_reader.v",
    "rtl/probe_table.v",
    "rtl/reg_port.v",
    "rtl/reg_file.v",
    "rtl/esc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "lclk0", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lclk1", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lclk2", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lclk3", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lane_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "esc_tb",
    "files": ["model/esc_model.sv", "tb/esc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors,skew_swing",
      "+test=stalls",
      "+test=slots,partial_group",
      "+test=timeout,strobe,end_timeout",
      "+test=window,strobe_resync",
      "+test=probe,swap_handover",
      "+test=registers",
      "+test=resets,lane_reset_header",
      "+test=reset_min,reset_fetch +seed=1",
      "+test=lanes",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/esc_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["6.004 Lab 5 (Sequential Circuits), section 3.1"]}
}
