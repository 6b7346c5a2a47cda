// ============================================================================
// lane_result.sv : result register toward the merge
// ============================================================================

module lane_result (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       load,
  input  logic [4:0] class_index,
  input  logic       vote,
  input  logic [2:0] column,
  input  logic       pixel_last,
  input  logic [4:0] nearest_rank,
  output logic       res_valid,
  output logic [4:0] res_class,
  output logic [5:0] res_instance,
  output logic       res_vote,
  output logic [2:0] res_column,
  output logic       res_last
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid    <= 1'b0;
      res_class    <= 5'd0;
      res_instance <= 6'd0;
      res_vote     <= 1'b0;
      res_column   <= 3'd0;
      res_last     <= 1'b0;
    end else begin
      res_valid <= load;
      if (load) begin
        res_class    <= class_index;
        res_instance <= vote ? {1'b0, nearest_rank} + 6'd1 : 6'd0;
        res_vote     <= vote;
        res_column   <= column;
        res_last     <= pixel_last;
      end
    end
  end

endmodule
