{
  "top":      "pfu_lane",
  "files":    [
    "build/b0/tree/rtl/pfu_clock_gate.sv",
    "build/b0/tree/rtl/pfu_sram_tile.sv",
    "build/b0/tree/rtl/lane_tiles.sv",
    "build/b0/tree/rtl/lane_argmax.sv",
    "build/b0/tree/rtl/lane_vote.sv",
    "build/b0/tree/rtl/lane_list.sv",
    "build/b0/tree/rtl/lane_distance.sv",
    "build/b0/tree/rtl/lane_nearest.sv",
    "build/b0/tree/rtl/lane_result.sv",
    "build/b0/tree/rtl/pfu_lane.sv"
  ],
  "inc":      [],
  "clocks":   [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset":    {"port": "rst_n", "active": "low", "sync": true},
  "bench":    {
    "top":      "pfu_tb",
    "files":    [
      "build/b0/tree/rtl/pfu_sync.sv",
      "build/b0/tree/rtl/pfu_sram_line.sv",
      "build/b0/tree/rtl/pfu_sram_hist.sv",
      "build/b0/tree/rtl/center_lines.sv",
      "build/b0/tree/rtl/center_vmax.sv",
      "build/b0/tree/rtl/center_hmax.sv",
      "build/b0/tree/rtl/center_sort.sv",
      "build/b0/tree/rtl/center_list.sv",
      "build/b0/tree/rtl/pfu_center.sv",
      "build/b0/tree/rtl/top_reset.sv",
      "build/b0/tree/rtl/top_reg_port.sv",
      "build/b0/tree/rtl/top_regs.sv",
      "build/b0/tree/rtl/top_ingress.sv",
      "build/b0/tree/rtl/top_dispatch.sv",
      "build/b0/tree/rtl/top_list.sv",
      "build/b0/tree/rtl/top_merge.sv",
      "build/b0/tree/rtl/top_hist.sv",
      "build/b0/tree/rtl/top_majority.sv",
      "build/b0/tree/rtl/top_egress.sv",
      "build/b0/tree/rtl/pfu_top.sv",
      "build/b0/tree/tb/pfu_tb.sv"
    ],
    "inc":      [],
    "data":     ["build/b0/tree/tests/cases"],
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
      "+test=framing",
      "+test=b0"
    ],
    "instance": "dut.u_lane0"
  },
  "spec":     "doc/specification.rst",
  "model":    "build/b0/tree/model/pfu_model.py",
  "macros":   ["fakeram7_64x256"],
  "platform": "asap7",
  "flow":     {
    "config": "flow/pfu_lane/settings.tcl",
    "sdc":    ["constraints/pfu_lane_func.sdc"]
  },
  "goal":     null,
  "lineage":  {"kind": "own", "documents": []}
}
