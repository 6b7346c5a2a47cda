{
  "top":         "pfu_top",
  "files":       [
    "rtl/pfu_sync.sv",
    "rtl/pfu_clock_gate.sv",
    "rtl/pfu_sram_tile.sv",
    "rtl/pfu_sram_line.sv",
    "rtl/pfu_sram_hist.sv",
    "rtl/lane_tiles.sv",
    "rtl/lane_argmax.sv",
    "rtl/lane_vote.sv",
    "rtl/lane_list.sv",
    "rtl/lane_distance.sv",
    "rtl/lane_nearest.sv",
    "rtl/lane_result.sv",
    "rtl/pfu_lane.sv",
    "rtl/center_lines.sv",
    "rtl/center_vmax.sv",
    "rtl/center_hmax.sv",
    "rtl/center_sort.sv",
    "rtl/center_list.sv",
    "rtl/pfu_center.sv",
    "rtl/top_reset.sv",
    "rtl/top_reg_port.sv",
    "rtl/top_regs.sv",
    "rtl/top_ingress.sv",
    "rtl/top_dispatch.sv",
    "rtl/top_list.sv",
    "rtl/top_merge.sv",
    "rtl/top_hist.sv",
    "rtl/top_majority.sv",
    "rtl/top_egress.sv",
    "rtl/pfu_top.sv"
  ],
  "inc":         [],
  "clocks":      [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset":       {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench":       {
    "top":      "pfu_tb",
    "files":    ["tb/pfu_tb.sv"],
    "inc":      [],
    "data":     ["tests/cases"],
    "seconds":  40,
    "plusargs": [
      "+test=frames",
      "+test=workload",
      "+test=votes",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=regs",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both +seed=3",
      "+test=histreuse",
      "+test=framing"
    ]
  },
  "spec":        "doc/specification.rst",
  "model":       "model/pfu_model.py",
  "macros":      [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "pfu_center",
    "pfu_lane"
  ],
  "platform":    "asap7",
  "flow":        {
    "config": "flow/pfu_top/settings.tcl",
    "sdc":    ["constraints/pfu_top_func.sdc"]
  },
  "goal":        {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage":     {"kind": "own", "documents": []}
}
