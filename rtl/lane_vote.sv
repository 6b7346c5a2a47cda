// ============================================================================
// lane_vote.sv : vote coordinates from position and offset
// ============================================================================

module lane_vote (
  input  logic        clk,
  input  logic        load,
  input  logic [10:0] x,
  input  logic [10:0] y,
  input  logic [15:0] offset_x,
  input  logic [15:0] offset_y,
  output logic [16:0] vote_x,
  output logic [16:0] vote_y
);

  // 17-bit signed vote
  always_ff @(posedge clk) begin
    if (load) begin
      vote_x <= {6'd0, x} + {offset_x[15], offset_x};
      vote_y <= {6'd0, y} + {offset_y[15], offset_y};
    end
  end

endmodule
