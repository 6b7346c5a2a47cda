// ============================================================================
// lane_nearest.sv : nearest valid center over units and passes
// ============================================================================

module lane_nearest #(
  parameter  int NUM_DU     = 8,
  parameter  int INFO_WIDTH = 1,
  localparam int PASSES     = (32 + NUM_DU - 1) / NUM_DU,
  localparam int PASS_WIDTH = $clog2(PASSES),
  localparam int LEVELS     = $clog2(NUM_DU),
  localparam int SIZE       = 1 << LEVELS
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  valid_in,
  input  logic                  first_in,
  input  logic                  last_in,
  input  logic [PASS_WIDTH-1:0] pass_in,
  input  logic [INFO_WIDTH-1:0] info_in,
  input  logic [NUM_DU*32-1:0]  distance,
  output logic                  done,
  output logic [INFO_WIDTH-1:0] info_out,
  output logic [4:0]            nearest_rank
);

  // An entry is {distance[31:0], rank[4:0]}. The upper entry has the higher
  // rank, so a tie keeps the lower one.
  function automatic logic [36:0] nearer(input logic [36:0] lower, input logic [36:0] upper);
    if (upper[36:5] < lower[36:5]) begin
      return upper;
    end
    return lower;
  endfunction

  // --------------------------------------------------------------------------
  // Minimum over the units
  // --------------------------------------------------------------------------

  logic [36:0] leaf [SIZE];
  logic [36:0] node [LEVELS][SIZE/2];

  // Units missing from a power of two are padded as invalid entries
  always_comb begin
    for (int unit = 0; unit < SIZE; unit++) begin
      leaf[unit] = {32'hFFFF_FFFF, 5'd0};
    end
    for (int unit = 0; unit < NUM_DU; unit++) begin
      leaf[unit] = {distance[32*unit +: 32], 5'(pass_in * NUM_DU + unit)};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SIZE/2; k++) begin
      node[0][k] <= nearer(leaf[2*k], leaf[2*k+1]);
    end
    for (int level = 1; level < LEVELS; level++) begin
      for (int k = 0; k < SIZE/4; k++) begin
        if (k < (SIZE >> (level + 1))) begin
          node[level][k] <= nearer(node[level-1][2*k], node[level-1][2*k+1]);
        end
      end
    end
  end

  // Pass tag
  logic                  level_valid [LEVELS];
  logic                  level_first [LEVELS];
  logic                  level_last  [LEVELS];
  logic [INFO_WIDTH-1:0] level_info  [LEVELS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int level = 0; level < LEVELS; level++) begin
        level_valid[level] <= 1'b0;
      end
    end else begin
      level_valid[0] <= valid_in;
      for (int level = 1; level < LEVELS; level++) begin
        level_valid[level] <= level_valid[level-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    level_first[0] <= first_in;
    level_last[0]  <= last_in;
    level_info[0]  <= info_in;
    for (int level = 1; level < LEVELS; level++) begin
      level_first[level] <= level_first[level-1];
      level_last[level]  <= level_last[level-1];
      level_info[level]  <= level_info[level-1];
    end
  end

  // --------------------------------------------------------------------------
  // Running minimum over the passes
  // --------------------------------------------------------------------------

  logic [36:0] running;

  // The register keeps all 32 distance bits. It holds the final value of a
  // pixel in the cycle of done, when the result register loads.
  always_ff @(posedge clk) begin
    if (level_valid[LEVELS-1] && level_first[LEVELS-1]) begin
      running <= node[LEVELS-1][0];
    end else if (level_valid[LEVELS-1]) begin
      running <= nearer(running, node[LEVELS-1][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= level_valid[LEVELS-1] & level_last[LEVELS-1];
    end
  end

  always_ff @(posedge clk) begin
    info_out <= level_info[LEVELS-1];
  end

  assign nearest_rank = running[4:0];

endmodule
