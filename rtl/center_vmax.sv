// ============================================================================
// center_vmax.sv : seven-row maximum for each column of a beat
// ============================================================================

module center_vmax (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  line_valid,
  input  logic [5:0][63:0]      line_buffers,
  input  logic [63:0]           line_current,
  input  logic [5:0]            line_select,
  input  logic [6:0]            line_rows_valid,
  input  logic [7:0]            line_group,
  input  logic                  line_row_start,
  input  logic                  line_row_end,
  input  logic [10:0]           line_y,
  input  logic                  line_frame_end,

  output logic                  group_valid,
  output logic [7:0][7:0]       group_maximum,
  output logic [7:0]            group_earlier_left,
  output logic [7:0]            group_earlier_right,
  output logic [7:0]            group_center_ok,
  output logic [7:0][7:0]       group_score,
  output logic [7:0]            group_index,
  output logic                  group_row_start,
  output logic                  group_row_end,
  output logic [10:0]           group_y,
  output logic                  group_y_valid,
  output logic                  group_frame_end
);

  function automatic logic [7:0] maximum3(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic [7:0] c
  );
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = a >= b;
    a_over_c = a >= c;
    b_over_c = b >= c;
    if (a_over_b & a_over_c) begin
      return a;
    end else if (b_over_c) begin
      return b;
    end else begin
      return c;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Rows in age order
  // --------------------------------------------------------------------------

  // rows[k] is the row k above the incoming one. A row outside the frame reads as zero,
  // which never beats a score above the threshold.
  logic [6:0][63:0] rows;

  always_comb begin
    rows[0] = line_current;
    for (int k = 1; k < 7; k++) begin
      rows[k] = '0;
      for (int buffer = 0; buffer < 6; buffer++) begin
        if (line_select[(buffer + k) % 6] & line_rows_valid[k]) begin
          rows[k] = rows[k] | line_buffers[buffer];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Above, center and below
  // --------------------------------------------------------------------------

  logic           split_valid;
  logic [7:0][7:0] split_above;
  logic [7:0][7:0] split_center;
  logic [7:0][7:0] split_below;
  logic [7:0]     split_group;
  logic           split_row_start;
  logic           split_row_end;
  logic [10:0]    split_y;
  logic           split_y_valid;
  logic           split_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      for (int column = 0; column < 8; column++) begin
        split_above[column]  <= maximum3(rows[6][8*column +: 8],
                                         rows[5][8*column +: 8],
                                         rows[4][8*column +: 8]);
        split_center[column] <= rows[3][8*column +: 8];
        split_below[column]  <= maximum3(rows[2][8*column +: 8],
                                         rows[1][8*column +: 8],
                                         rows[0][8*column +: 8]);
      end
      split_group      <= line_group;
      split_row_start  <= line_row_start;
      split_row_end    <= line_row_end;
      split_y          <= line_y;
      split_y_valid    <= line_rows_valid[3];
      split_frame_end  <= line_frame_end;
    end
  end

  // --------------------------------------------------------------------------
  // Column keys
  // --------------------------------------------------------------------------

  logic [7:0][7:0] key_maximum;
  logic [7:0]      key_earlier_left;
  logic [7:0]      key_earlier_right;
  logic [7:0]      key_center_ok;

  // A neighbor column compares as {maximum, earlier}. The earlier bit is set when the
  // maximum is held by a pixel that precedes the center pixel in raster order, so it wins
  // a tie. Rows above always precede, the center row only when the column lies to the left.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic above_over_below;
      logic above_over_center;
      logic center_over_above;
      logic center_over_below;

      above_over_below  = split_above[column] >= split_below[column];
      above_over_center = split_above[column] >= split_center[column];
      center_over_above = split_center[column] >= split_above[column];
      center_over_below = split_center[column] >= split_below[column];

      if (above_over_below & above_over_center) begin
        key_maximum[column] = split_above[column];
      end else if (center_over_below) begin
        key_maximum[column] = split_center[column];
      end else begin
        key_maximum[column] = split_below[column];
      end

      key_earlier_right[column] = above_over_below & above_over_center;
      key_earlier_left[column]  = key_earlier_right[column] | (center_over_above & center_over_below);
      key_center_ok[column]     = !above_over_center & center_over_below;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid) begin
      group_maximum       <= key_maximum;
      group_earlier_left  <= key_earlier_left;
      group_earlier_right <= key_earlier_right;
      group_center_ok     <= key_center_ok;
      group_score         <= split_center;
      group_index         <= split_group;
      group_row_start     <= split_row_start;
      group_row_end       <= split_row_end;
      group_y             <= split_y;
      group_y_valid       <= split_y_valid;
      group_frame_end     <= split_frame_end;
    end
  end

endmodule
