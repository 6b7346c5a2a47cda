// ============================================================================
// top_reset.sv : reset synchronizers and partition reset copies
// ============================================================================

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic       top_rst_n,
  output logic       center_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       reg_reset_n
);

  logic clk_reset_n;

  // Synchronizers
  pfu_sync u_clk_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_reset_n)
  );

  pfu_sync u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  // One flop for each copy, so that every partition's reset leaves from a
  // register of its own. Synthesis would otherwise merge the six into one.
  (* keep *) always_ff @(posedge clk) top_rst_n    <= clk_reset_n;
  (* keep *) always_ff @(posedge clk) center_rst_n <= clk_reset_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *) always_ff @(posedge clk) lane_rst_n[lane] <= clk_reset_n;
  end

endmodule
