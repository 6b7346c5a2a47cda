// ============================================================================
// lane_argmax.sv : class of the largest logit
// ============================================================================

module lane_argmax (
  input  logic         clk,
  input  logic         load,
  input  logic [151:0] logits,
  output logic [4:0]   class_index
);

  // Largest of five candidates {score[7:0], class[4:0]} given in class order.
  // Every pair is compared once, so the result costs one comparator delay,
  // and on a tie the earlier candidate wins.
  function automatic logic [12:0] largest(input logic [64:0] group);
    logic        [12:0] chosen;
    logic signed [7:0]  score [5];
    logic               wins;
    for (int i = 0; i < 5; i++) begin
      score[i] = group[13*i+5 +: 8];
    end
    chosen = '0;
    for (int i = 0; i < 5; i++) begin
      wins = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (j < i && !(score[i] > score[j])) begin
          wins = 1'b0;
        end
        if (j > i && score[j] > score[i]) begin
          wins = 1'b0;
        end
      end
      if (wins) begin
        chosen = chosen | group[13*i +: 13];
      end
    end
    return chosen;
  endfunction

  // Stage 1: groups of four to 5 candidates
  localparam logic [12:0] LOWEST = {8'h80, 5'd0};

  logic [12:0] leaf   [20];
  logic [12:0] group1 [5];
  logic [12:0] stage1 [5];

  // The missing twentieth logit is the lowest score, placed last so it never wins
  for (genvar c = 0; c < 19; c++) begin : g_leaf
    assign leaf[c] = {logits[8*c +: 8], 5'(c)};
  end

  assign leaf[19] = LOWEST;

  for (genvar g = 0; g < 5; g++) begin : g_group
    assign group1[g] = largest({LOWEST, leaf[4*g+3], leaf[4*g+2], leaf[4*g+1], leaf[4*g]});
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int g = 0; g < 5; g++) begin
        stage1[g] <= group1[g];
      end
    end
  end

  // Stage 2: 5 to 1
  logic [12:0] best;

  assign best = largest({stage1[4], stage1[3], stage1[2], stage1[1], stage1[0]});

  always_ff @(posedge clk) begin
    class_index <= best[4:0];
  end

endmodule
