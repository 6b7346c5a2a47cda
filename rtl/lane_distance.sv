// ============================================================================
// lane_distance.sv : squared distances from one vote to the centers
// ============================================================================

module lane_distance #(
  parameter int NUM_DU    = 8,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 valid_in,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic [16:0]          vote_x,
  input  logic [16:0]          vote_y,
  input  logic [NUM_DU*22-1:0] center,
  input  logic [NUM_DU-1:0]    entry_valid,
  output logic                 valid_out,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic [NUM_DU*32-1:0] distance
);

  // --------------------------------------------------------------------------
  // Pass tag
  // --------------------------------------------------------------------------

  logic                 magnitude_valid;
  logic                 product_valid;
  logic                 square_valid;
  logic [TAG_WIDTH-1:0] magnitude_tag;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [TAG_WIDTH-1:0] square_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      product_valid   <= 1'b0;
      square_valid    <= 1'b0;
      valid_out       <= 1'b0;
    end else begin
      magnitude_valid <= valid_in;
      product_valid   <= magnitude_valid;
      square_valid    <= product_valid;
      valid_out       <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_tag <= tag_in;
    product_tag   <= magnitude_tag;
    square_tag    <= product_tag;
    tag_out       <= square_tag;
  end

  // --------------------------------------------------------------------------
  // Distance units
  // --------------------------------------------------------------------------

  for (genvar unit = 0; unit < NUM_DU; unit++) begin : g_unit
    logic [16:0] center_x;
    logic [16:0] center_y;
    logic [16:0] ahead_x;
    logic [16:0] ahead_y;
    logic [15:0] behind_x;
    logic [15:0] behind_y;
    logic [15:0] magnitude_x;
    logic [15:0] magnitude_y;
    logic        magnitude_entry;
    logic [14:0] high_square_x;
    logic [14:0] high_square_y;
    logic [15:0] cross_x;
    logic [15:0] cross_y;
    logic [15:0] low_square_x;
    logic [15:0] low_square_y;
    logic        product_entry;
    logic [30:0] square_x;
    logic [30:0] square_y;
    logic        square_entry;

    // Absolute differences, both signs in parallel
    assign center_x = {6'd0, center[22*unit +: 11]};
    assign center_y = {6'd0, center[22*unit+11 +: 11]};
    assign ahead_x  = vote_x - center_x;
    assign ahead_y  = vote_y - center_y;
    assign behind_x = center_x[15:0] - vote_x[15:0];
    assign behind_y = center_y[15:0] - vote_y[15:0];

    always_ff @(posedge clk) begin
      magnitude_x     <= ahead_x[16] ? behind_x : ahead_x[15:0];
      magnitude_y     <= ahead_y[16] ? behind_y : ahead_y[15:0];
      magnitude_entry <= entry_valid[unit];
    end

    // Byte products. A magnitude is at most 34815, so the high byte is at
    // most 135 and its square fits 15 bits.
    always_ff @(posedge clk) begin
      high_square_x <= magnitude_x[15:8] * magnitude_x[15:8];
      high_square_y <= magnitude_y[15:8] * magnitude_y[15:8];
      cross_x       <= magnitude_x[15:8] * magnitude_x[7:0];
      cross_y       <= magnitude_y[15:8] * magnitude_y[7:0];
      low_square_x  <= magnitude_x[7:0] * magnitude_x[7:0];
      low_square_y  <= magnitude_y[7:0] * magnitude_y[7:0];
      product_entry <= magnitude_entry;
    end

    // Square of each axis
    always_ff @(posedge clk) begin
      square_x     <= {high_square_x, low_square_x} + {6'd0, cross_x, 9'd0};
      square_y     <= {high_square_y, low_square_y} + {6'd0, cross_y, 9'd0};
      square_entry <= product_entry;
    end

    // An invalid entry reads as all ones, above any real distance (at most
    // 2 x 34815^2), so it can never be the nearest.
    always_ff @(posedge clk) begin
      distance[32*unit +: 32] <= square_entry ? {1'b0, square_x} + {1'b0, square_y} : 32'hFFFF_FFFF;
    end
  end

endmodule
