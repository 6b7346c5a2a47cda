// ============================================================================
// pfu_center.sv : center partition, heatmap peaks to sorted list
// ============================================================================

module pfu_center (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          hmin_valid,
  input  logic [63:0]   hmin_data,
  input  logic          hmin_first,
  input  logic          hmin_last,
  input  logic [2:0]    hmin_camera,
  input  logic [11:0]   hmin_width,
  input  logic [11:0]   hmin_height,
  input  logic [7:0]    hmin_threshold,
  output logic          hmin_credit,

  output logic          list_valid,
  input  logic          list_taken,
  output logic [5:0]    list_count,
  output logic [2:0]    list_camera,
  output logic [11:0]   list_width,
  output logic [11:0]   list_height,
  output logic [703:0]  list0_coord,
  output logic [703:0]  list1_coord,
  output logic [703:0]  list2_coord,
  output logic [703:0]  list3_coord
);

  localparam int QUEUE_DEPTH = 16;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  logic        reset_n;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [2:0]  beat_camera;
  logic [11:0] beat_width;
  logic [11:0] beat_height;
  logic [7:0]  beat_threshold;
  logic        taken;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      taken      <= 1'b0;
    end else begin
      beat_valid <= hmin_valid;
      taken      <= list_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (hmin_valid) begin
      beat_data      <= hmin_data;
      beat_first     <= hmin_first;
      beat_last      <= hmin_last;
      beat_camera    <= hmin_camera;
      beat_width     <= hmin_width;
      beat_height    <= hmin_height;
      beat_threshold <= hmin_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] queue_count;
  logic                  group_done;
  logic                  frame_done;
  logic [2:0]            frame_camera;
  logic [11:0]           frame_width;
  logic [11:0]           frame_height;
  logic [7:0]            frame_threshold;

  logic                  line_valid;
  logic [5:0][63:0]      line_buffers;
  logic [63:0]           line_current;
  logic [5:0]            line_select;
  logic [6:0]            line_rows_valid;
  logic [7:0]            line_group;
  logic                  line_row_start;
  logic                  line_row_end;
  logic [10:0]           line_y;
  logic                  line_frame_end;

  center_lines #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_lines (
    .clk              (clk),
    .rst_n            (reset_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_camera      (beat_camera),
    .beat_width       (beat_width),
    .beat_height      (beat_height),
    .beat_threshold   (beat_threshold),
    .credit           (hmin_credit),
    .queue_count      (queue_count),
    .group_done       (group_done),
    .frame_done       (frame_done),
    .frame_camera     (frame_camera),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_threshold  (frame_threshold),
    .line_valid       (line_valid),
    .line_buffers     (line_buffers),
    .line_current     (line_current),
    .line_select      (line_select),
    .line_rows_valid  (line_rows_valid),
    .line_group       (line_group),
    .line_row_start   (line_row_start),
    .line_row_end     (line_row_end),
    .line_y           (line_y),
    .line_frame_end   (line_frame_end)
  );

  // --------------------------------------------------------------------------
  // Window maximum
  // --------------------------------------------------------------------------

  logic            group_valid;
  logic [7:0][7:0] group_maximum;
  logic [7:0]      group_earlier_left;
  logic [7:0]      group_earlier_right;
  logic [7:0]      group_center_ok;
  logic [7:0][7:0] group_score;
  logic [7:0]      group_index;
  logic            group_row_start;
  logic            group_row_end;
  logic [10:0]     group_y;
  logic            group_y_valid;
  logic            group_frame_end;

  center_vmax u_vmax (
    .clk                 (clk),
    .rst_n               (reset_n),
    .line_valid          (line_valid),
    .line_buffers        (line_buffers),
    .line_current        (line_current),
    .line_select         (line_select),
    .line_rows_valid     (line_rows_valid),
    .line_group          (line_group),
    .line_row_start      (line_row_start),
    .line_row_end        (line_row_end),
    .line_y              (line_y),
    .line_frame_end      (line_frame_end),
    .group_valid         (group_valid),
    .group_maximum       (group_maximum),
    .group_earlier_left  (group_earlier_left),
    .group_earlier_right (group_earlier_right),
    .group_center_ok     (group_center_ok),
    .group_score         (group_score),
    .group_index         (group_index),
    .group_row_start     (group_row_start),
    .group_row_end       (group_row_end),
    .group_y             (group_y),
    .group_y_valid       (group_y_valid),
    .group_frame_end     (group_frame_end)
  );

  logic [1:0]       push_valid;
  logic [1:0][30:0] push_entry;

  center_hmax u_hmax (
    .clk                 (clk),
    .rst_n               (reset_n),
    .group_valid         (group_valid),
    .group_maximum       (group_maximum),
    .group_earlier_left  (group_earlier_left),
    .group_earlier_right (group_earlier_right),
    .group_center_ok     (group_center_ok),
    .group_score         (group_score),
    .group_index         (group_index),
    .group_row_start     (group_row_start),
    .group_row_end       (group_row_end),
    .group_y             (group_y),
    .group_y_valid       (group_y_valid),
    .group_frame_end     (group_frame_end),
    .frame_threshold     (frame_threshold),
    .frame_camera        (frame_camera),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .push_valid          (push_valid),
    .push_entry          (push_entry),
    .group_done          (group_done),
    .frame_done          (frame_done)
  );

  // --------------------------------------------------------------------------
  // Sort and output list
  // --------------------------------------------------------------------------

  logic              list_free;
  logic              list_load;
  logic [31:0][21:0] sort_entries;
  logic [5:0]        sort_count;
  logic [2:0]        sort_camera;
  logic [11:0]       sort_width;
  logic [11:0]       sort_height;

  center_sort #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sort (
    .clk          (clk),
    .rst_n        (reset_n),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .queue_count  (queue_count),
    .list_free    (list_free),
    .list_load    (list_load),
    .list_entries (sort_entries),
    .list_count   (sort_count),
    .list_camera  (sort_camera),
    .list_width   (sort_width),
    .list_height  (sort_height)
  );

  center_list u_list (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .load        (list_load),
    .entries     (sort_entries),
    .count       (sort_count),
    .camera      (sort_camera),
    .width       (sort_width),
    .height      (sort_height),
    .free        (list_free),
    .taken       (taken),
    .list_valid  (list_valid),
    .list_count  (list_count),
    .list_camera (list_camera),
    .list_width  (list_width),
    .list_height (list_height),
    .list0_coord (list0_coord),
    .list1_coord (list1_coord),
    .list2_coord (list2_coord),
    .list3_coord (list3_coord)
  );

endmodule
