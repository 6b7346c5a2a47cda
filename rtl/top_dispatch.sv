// ============================================================================
// top_dispatch.sv : pixel record bus and lane record credits
// ============================================================================

module top_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pixel_valid,
  input  logic [183:0] pixel_data,
  input  logic [10:0]  pixel_x,
  input  logic [10:0]  pixel_y,
  input  logic         pixel_last,
  output logic [3:0]   record_credit,

  input  logic [3:0]   rec_credit,
  output logic [3:0]   rec_valid,
  output logic [183:0] north_data,
  output logic [10:0]  north_x,
  output logic [10:0]  north_y,
  output logic         north_last,
  output logic [183:0] south_data,
  output logic [10:0]  south_x,
  output logic [10:0]  south_y,
  output logic         south_last
);

  localparam logic [7:0] RING_SLOTS = 8'd128;

  logic [3:0]      lane_select;
  logic [3:0]      credit_return;
  logic [3:0][7:0] credit_count;

  always_comb begin
    lane_select = 4'd0;
    lane_select[pixel_x[1:0]] = pixel_valid;
  end

  // ==========================================================================
  // Record credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= rec_credit;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign record_credit[lane] = (credit_count[lane] != 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_count[lane] <= RING_SLOTS;
      else
        credit_count[lane] <= credit_count[lane] - {7'd0, lane_select[lane]} + {7'd0, credit_return[lane]};
    end
  end

  // ==========================================================================
  // Record registers
  // ==========================================================================

  // One copy for the north pair (lanes 0 and 1), one for the south pair
  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_valid <= '0;
    else
      rec_valid <= lane_select;
  end

  always_ff @(posedge clk) begin
    if (lane_select[0] || lane_select[1]) begin
      north_data <= pixel_data;
      north_x    <= pixel_x;
      north_y    <= pixel_y;
      north_last <= pixel_last;
    end
    if (lane_select[2] || lane_select[3]) begin
      south_data <= pixel_data;
      south_x    <= pixel_x;
      south_y    <= pixel_y;
      south_last <= pixel_last;
    end
  end

endmodule
