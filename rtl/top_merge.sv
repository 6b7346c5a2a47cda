// ============================================================================
// top_merge.sv : lane results to label beats and votes
// ============================================================================

module top_merge (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      res_valid,
  input  logic [3:0][4:0] res_class,
  input  logic [3:0][5:0] res_instance,
  input  logic [3:0]      res_vote,
  input  logic [3:0][2:0] res_column,
  input  logic [3:0]      res_last,
  output logic [3:0]      res_credit,

  input  logic [2:0]      frame_camera,
  input  logic [39:0]     frame_map,
  output logic            frame_pop,

  input  logic            beat_room,
  output logic            beat_valid,
  output logic [63:0]     beat_data,
  output logic            beat_first,
  output logic            beat_last,
  output logic [2:0]      beat_camera,
  input  logic            trailer_done,

  output logic            vote_valid,
  output logic            vote_end,
  output logic [4:0]      vote_instance,
  output logic [2:0]      vote_column,

  output logic [2:0]      end_camera,
  output logic [39:0]     end_map
);

  // Result fields {last, column, vote, instance, class}
  localparam int RESULT_BITS = 16;

  // ==========================================================================
  // Result FIFOs
  // ==========================================================================

  logic [3:0]             result_valid;
  logic [RESULT_BITS-1:0] result_word [4];
  logic [RESULT_BITS-1:0] fifo [4][8];
  logic [2:0]             write_pointer [4];
  logic [2:0]             read_pointer [4];
  logic [3:0]             fill [4];
  logic [RESULT_BITS-1:0] head [4];
  logic [3:0]             present;
  logic                   pop;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= '0;
    else
      result_valid <= res_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      result_word[k] <= {res_last[k], res_column[k], res_vote[k], res_instance[k], res_class[k]};
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    assign head[lane]    = fifo[lane][read_pointer[lane]];
    assign present[lane] = (fill[lane] != 4'd0);

    always_ff @(posedge clk) begin
      if (result_valid[lane])
        fifo[lane][write_pointer[lane]] <= result_word[lane];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= 3'd0;
        read_pointer[lane]  <= 3'd0;
        fill[lane]          <= 4'd0;
      end else begin
        if (result_valid[lane])
          write_pointer[lane] <= write_pointer[lane] + 3'd1;
        if (pop)
          read_pointer[lane] <= read_pointer[lane] + 3'd1;
        fill[lane] <= fill[lane] + {3'b000, result_valid[lane]} - {3'b000, pop};
      end
    end
  end

  // One credit back per entry that leaves, from a flop for each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        res_credit[lane] <= 1'b0;
      else
        res_credit[lane] <= pop;
    end
  end

  // ==========================================================================
  // Label beat
  // ==========================================================================

  logic       heads_last;
  logic [2:0] slot_fill;
  logic       trailer_owed;
  logic       first_pending;

  assign heads_last = head[0][15] && head[1][15] && head[2][15] && head[3][15];

  // A frame's last beat waits for the previous trailer to leave, because its
  // votes end in a new majority snapshot.
  assign pop = (&present) && beat_room && (slot_fill <= 3'd1) && !(heads_last && trailer_owed);

  assign beat_valid  = pop;
  assign beat_first  = first_pending;
  assign beat_last   = heads_last;
  assign beat_camera = frame_camera;
  assign frame_pop   = pop && heads_last;

  always_comb begin
    for (int k = 0; k < 4; k++)
      beat_data[16*k +: 16] = {3'b000, head[k][4:0], 2'b00, head[k][10:5]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_owed  <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (frame_pop)
        trailer_owed <= 1'b1;
      else if (trailer_done)
        trailer_owed <= 1'b0;
      if (pop)
        first_pending <= heads_last;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pop) begin
      end_camera <= frame_camera;
      end_map    <= frame_map;
    end
  end

  // ==========================================================================
  // Votes in sequence
  // ==========================================================================

  logic [3:0] slot_vote;
  logic [3:0] slot_end;
  logic [4:0] slot_instance [4];
  logic [2:0] slot_column [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fill <= 3'd0;
    end else if (pop) begin
      slot_fill <= 3'd4;
    end else if (slot_fill != 3'd0) begin
      slot_fill <= slot_fill - 3'd1;
    end
  end

  // Instance 0 is never counted
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int k = 0; k < 4; k++) begin
        slot_vote[k]     <= head[k][11] && (head[k][10:5] != 6'd0);
        slot_instance[k] <= 5'(head[k][10:5] - 6'd1);
        slot_column[k]   <= head[k][14:12];
        slot_end[k]      <= heads_last && (k == 3);
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        slot_vote[k]     <= slot_vote[k + 1];
        slot_instance[k] <= slot_instance[k + 1];
        slot_column[k]   <= slot_column[k + 1];
        slot_end[k]      <= slot_end[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
      vote_end   <= 1'b0;
    end else begin
      vote_valid <= (slot_fill != 3'd0) && slot_vote[0];
      vote_end   <= (slot_fill != 3'd0) && slot_end[0];
    end
  end

  always_ff @(posedge clk) begin
    vote_instance <= slot_instance[0];
    vote_column   <= slot_column[0];
  end

endmodule
