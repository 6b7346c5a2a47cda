// ============================================================================
// center_hmax.sv : seven-column window, peak test and queue pushes
// ============================================================================

module center_hmax (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  group_valid,
  input  logic [7:0][7:0]       group_maximum,
  input  logic [7:0]            group_earlier_left,
  input  logic [7:0]            group_earlier_right,
  input  logic [7:0]            group_center_ok,
  input  logic [7:0][7:0]       group_score,
  input  logic [7:0]            group_index,
  input  logic                  group_row_start,
  input  logic                  group_row_end,
  input  logic [10:0]           group_y,
  input  logic                  group_y_valid,
  input  logic                  group_frame_end,

  input  logic [7:0]            frame_threshold,
  input  logic [2:0]            frame_camera,
  input  logic [11:0]           frame_width,
  input  logic [11:0]           frame_height,

  output logic [1:0]            push_valid,
  output logic [1:0][30:0]      push_entry,
  output logic                  group_done,
  output logic                  frame_done
);

  // A neighbor key {maximum, earlier} does not beat the center key {score, 0}
  function automatic logic not_above(
    input logic [7:0] maximum,
    input logic       earlier,
    input logic [7:0] score
  );
    return (maximum < score) | ((maximum == score) & !earlier);
  endfunction

  // --------------------------------------------------------------------------
  // Group window
  // --------------------------------------------------------------------------

  logic            held_valid;
  logic [7:0][7:0] held_maximum;
  logic [7:0]      held_earlier_left;
  logic [7:0]      held_earlier_right;
  logic [7:0]      held_center_ok;
  logic [7:0][7:0] held_score;
  logic [7:0]      held_index;
  logic            held_row_start;
  logic            held_row_end;
  logic [10:0]     held_y;
  logic            held_y_valid;
  logic            held_frame_end;
  logic [2:0][7:0] previous_maximum;
  logic [2:0]      previous_earlier_left;
  logic            evaluate;

  // The last group of a row is tested in the cycle after it arrives, with nothing to its right.
  // The next arrival is at least two cycles later, so the two cases never meet.
  assign evaluate = held_valid & (group_valid | held_row_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (group_valid) begin
      held_valid <= 1'b1;
    end else if (evaluate) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      held_maximum          <= group_maximum;
      held_earlier_left     <= group_earlier_left;
      held_earlier_right    <= group_earlier_right;
      held_center_ok        <= group_center_ok;
      held_score            <= group_score;
      held_index            <= group_index;
      held_row_start        <= group_row_start;
      held_row_end          <= group_row_end;
      held_y                <= group_y;
      held_y_valid          <= group_y_valid;
      held_frame_end        <= group_frame_end;
      previous_maximum      <= held_maximum[7:5];
      previous_earlier_left <= held_earlier_left[7:5];
    end
  end

  // --------------------------------------------------------------------------
  // Peak test
  // --------------------------------------------------------------------------

  logic [7:0] peak;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [7:0] score;
      logic       pass;

      score = held_score[column];
      pass  = held_y_valid & held_center_ok[column] & (score > frame_threshold);

      // left neighbors
      for (int offset = 1; offset < 4; offset++) begin
        if (column - offset >= 0) begin
          pass = pass & not_above(held_maximum[column - offset], held_earlier_left[column - offset], score);
        end else if (!held_row_start) begin
          pass = pass & not_above(previous_maximum[column - offset + 3],
                                  previous_earlier_left[column - offset + 3], score);
        end
      end

      // right neighbors
      for (int offset = 1; offset < 4; offset++) begin
        if (column + offset < 8) begin
          pass = pass & not_above(held_maximum[column + offset], held_earlier_right[column + offset], score);
        end else if (!held_row_end) begin
          pass = pass & not_above(group_maximum[column + offset - 8],
                                  group_earlier_right[column + offset - 8], score);
        end
      end

      peak[column] = pass;
    end
  end

  logic            found_valid;
  logic [7:0]      found_peak;
  logic [7:0][7:0] found_score;
  logic [7:0]      found_index;
  logic [10:0]     found_y;
  logic            found_frame_end;
  logic            token_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid   <= 1'b0;
      token_pending <= 1'b0;
    end else begin
      found_valid   <= evaluate;
      token_pending <= found_valid & found_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      found_peak      <= peak;
      found_score     <= held_score;
      found_index     <= held_index;
      found_y         <= held_y;
      found_frame_end <= held_frame_end;
    end
  end

  // --------------------------------------------------------------------------
  // Queue pushes
  // --------------------------------------------------------------------------

  // Two peaks closer than four columns would each beat the other, so each half of a
  // group holds at most one peak.
  logic        low_found;
  logic        high_found;
  logic [1:0]  low_offset;
  logic [1:0]  high_offset;
  logic [7:0]  low_score;
  logic [7:0]  high_score;
  logic [30:0] low_entry;
  logic [30:0] high_entry;
  logic [30:0] token_entry;

  assign low_found   = found_valid & (|found_peak[3:0]);
  assign high_found  = found_valid & (|found_peak[7:4]);
  assign low_offset  = {found_peak[3] | found_peak[2], found_peak[3] | found_peak[1]};
  assign high_offset = {found_peak[7] | found_peak[6], found_peak[7] | found_peak[5]};

  always_comb begin
    low_score  = '0;
    high_score = '0;
    for (int column = 0; column < 4; column++) begin
      if (found_peak[column]) begin
        low_score = low_score | found_score[column];
      end
      if (found_peak[column + 4]) begin
        high_score = high_score | found_score[column + 4];
      end
    end
  end

  // Entry {token, score, y, x}, or {token, camera, width, height} for the end of a frame
  assign low_entry   = {1'b0, low_score, found_y, found_index, 1'b0, low_offset};
  assign high_entry  = {1'b0, high_score, found_y, found_index, 1'b1, high_offset};
  assign token_entry = {1'b1, 3'd0, frame_camera, frame_width, frame_height};

  assign push_valid[0] = low_found | high_found | token_pending;
  assign push_valid[1] = low_found & high_found;
  assign push_entry[0] = token_pending ? token_entry : (low_found ? low_entry : high_entry);
  assign push_entry[1] = high_entry;

  // The token never meets a found group, because the sequencer holds the next frame
  // until frame_done
  assign group_done = found_valid;
  assign frame_done = token_pending;

endmodule
