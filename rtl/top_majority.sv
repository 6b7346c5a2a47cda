// ============================================================================
// top_majority.sv : running majority class per instance and trailer
// ============================================================================

module top_majority (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        count_valid,
  input  logic        count_end,
  input  logic [4:0]  count_instance,
  input  logic [2:0]  count_column,
  input  logic [20:0] count_value,

  input  logic [2:0]  end_camera,
  input  logic [39:0] end_map,

  input  logic        trailer_take,
  output logic        trailer_valid,
  output logic        trailer_last,
  output logic [2:0]  trailer_camera,
  output logic [63:0] trailer_data
);

  // ==========================================================================
  // Running majority
  // ==========================================================================

  logic [31:0][20:0] best_count;
  logic [31:0][2:0]  best_column;
  logic [31:0]       any_vote;

  logic [20:0] current_count;
  logic [2:0]  current_column;
  logic        current_any;
  logic        take_count;

  assign current_count  = best_count[count_instance];
  assign current_column = best_column[count_instance];
  assign current_any    = any_vote[count_instance];

  // Higher count wins, lower column on a tie
  assign take_count = count_valid && (!current_any
                                      || count_value > current_count
                                      || (count_value == current_count && count_column < current_column));

  // Count and column need no reset because they are ignored until the
  // instance has its first vote.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 32; n++) begin
      if (take_count && count_instance == 5'(n)) begin
        best_count[n]  <= count_value;
        best_column[n] <= count_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      any_vote <= '0;
    else if (count_end)
      any_vote <= '0;
    else if (count_valid)
      any_vote[count_instance] <= 1'b1;
  end

  // ==========================================================================
  // Frame snapshot
  // ==========================================================================

  logic             snapshot_clk;
  logic [31:0]      snapshot_any;
  logic [31:0][2:0] snapshot_column;
  logic [39:0]      snapshot_map;
  logic [31:0]      next_any;
  logic [31:0][2:0] next_column;

  pfu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (count_end),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  // The frame's last vote arrives in the snapshot cycle and is merged in
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      next_any[n]    = any_vote[n] || (count_valid && count_instance == 5'(n));
      next_column[n] = (take_count && count_instance == 5'(n)) ? count_column : best_column[n];
    end
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot_any    <= next_any;
    snapshot_column <= next_column;
    snapshot_map    <= end_map;
    trailer_camera  <= end_camera;
  end

  // ==========================================================================
  // Trailer beats
  // ==========================================================================

  logic [2:0] trailer_beat;

  assign trailer_last = (trailer_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_valid <= 1'b0;
      trailer_beat  <= 3'd0;
    end else if (count_end) begin
      trailer_valid <= 1'b1;
      trailer_beat  <= 3'd0;
    end else if (trailer_take) begin
      trailer_valid <= !trailer_last;
      trailer_beat  <= trailer_beat + 3'd1;
    end
  end

  // Four instances a beat, class 8'hFF for an instance without votes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] index;
      logic [2:0] column;
      logic [7:0] instance_number;
      index           = {trailer_beat, 2'(k)};
      column          = snapshot_column[index];
      instance_number = {3'b000, index} + 8'd1;
      if (snapshot_any[index])
        trailer_data[16*k +: 16] = {3'b000, snapshot_map[5*column +: 5], instance_number};
      else
        trailer_data[16*k +: 16] = {8'hFF, instance_number};
    end
  end

endmodule
