// ============================================================================
// pfu_lane.sv : lane partition, class and instance per pixel
// ============================================================================

module pfu_lane #(
  parameter int NUM_DU = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         rec_valid,
  input  logic [183:0] rec_data,
  input  logic [10:0]  rec_x,
  input  logic [10:0]  rec_y,
  input  logic         rec_last,
  output logic         rec_credit,
  input  logic         list_load,
  input  logic [5:0]   list_count,
  input  logic [18:0]  list_mask,
  input  logic [703:0] list_coord,
  output logic         list_done,
  output logic         res_valid,
  output logic [4:0]   res_class,
  output logic [5:0]   res_instance,
  output logic         res_vote,
  output logic [2:0]   res_column,
  output logic         res_last,
  input  logic         res_credit
);

  localparam int PASSES     = (32 + NUM_DU - 1) / NUM_DU;
  localparam int PASS_WIDTH = $clog2(PASSES);
  localparam int INFO_WIDTH = 10;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  logic         reset_n;
  logic         rec_valid_q;
  logic [183:0] rec_data_q;
  logic [10:0]  rec_x_q;
  logic [10:0]  rec_y_q;
  logic         rec_last_q;
  logic         list_load_q;
  logic         res_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid_q  <= 1'b0;
      list_load_q  <= 1'b0;
      res_credit_q <= 1'b0;
    end else begin
      rec_valid_q  <= rec_valid;
      list_load_q  <= list_load;
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    rec_data_q <= rec_data;
    rec_x_q    <= rec_x;
    rec_y_q    <= rec_y;
    rec_last_q <= rec_last;
  end

  // --------------------------------------------------------------------------
  // Record ring
  // --------------------------------------------------------------------------

  logic         read_request;
  logic         read_granted;
  logic         record_available;
  logic         record_strobe;
  logic [206:0] record;
  logic [151:0] record_logits;
  logic [15:0]  record_dx;
  logic [15:0]  record_dy;
  logic [10:0]  record_x;
  logic [10:0]  record_y;
  logic         record_last;

  lane_tiles u_tiles (
    .clk              (clk),
    .reset_n          (reset_n),
    .write_valid      (rec_valid_q),
    .write_record     ({rec_last_q, rec_y_q, rec_x_q, rec_data_q}),
    .read_request     (read_request),
    .read_granted     (read_granted),
    .record_available (record_available),
    .record_strobe    (record_strobe),
    .record           (record)
  );

  // Tile word fields
  assign record_logits = record[151:0];
  assign record_dx     = record[167:152];
  assign record_dy     = record[183:168];
  assign record_x      = record[194:184];
  assign record_y      = record[205:195];
  assign record_last   = record[206];

  // --------------------------------------------------------------------------
  // Read scheduling
  // --------------------------------------------------------------------------

  logic                  waiting_for_list;
  logic [3:0]            result_credits;
  logic [PASS_WIDTH-1:0] read_wait;

  // A read is allowed in the cycle of list_load_q. The list register loads
  // at the end of that cycle, two cycles before the first pass of the record.
  assign read_request = (~waiting_for_list | list_load_q)
                      & record_available
                      & (result_credits != 4'd0)
                      & (read_wait == '0);

  // Reads are spaced by PASSES cycles. The vote, class and last registers
  // hold a pixel for exactly that long, so the spacing must not shrink.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_wait <= '0;
    end else if (read_granted) begin
      read_wait <= PASS_WIDTH'(PASSES - 1);
    end else if (read_wait != '0) begin
      read_wait <= read_wait - 1'b1;
    end
  end

  // Wait for a list
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_for_list <= 1'b1;
    end else if (list_load_q) begin
      waiting_for_list <= 1'b0;
    end else if (record_strobe && record_last) begin
      waiting_for_list <= 1'b1;
    end
  end

  // Result credits, reserved at the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_credits <= 4'd8;
    end else if (read_granted && !res_credit_q) begin
      result_credits <= result_credits - 4'd1;
    end else if (res_credit_q && !read_granted) begin
      result_credits <= result_credits + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= read_granted;
    end
  end

  // --------------------------------------------------------------------------
  // Class and vote
  // --------------------------------------------------------------------------

  logic [4:0]  best_class;
  logic [16:0] vote_x;
  logic [16:0] vote_y;
  logic        pixel_last;

  lane_argmax u_argmax (
    .clk         (clk),
    .load        (record_strobe),
    .logits      (record_logits),
    .class_index (best_class)
  );

  lane_vote u_vote (
    .clk      (clk),
    .load     (record_strobe),
    .x        (record_x),
    .y        (record_y),
    .offset_x (record_dx),
    .offset_y (record_dy),
    .vote_x   (vote_x),
    .vote_y   (vote_y)
  );

  always_ff @(posedge clk) begin
    if (record_strobe) begin
      pixel_last <= record_last;
    end
  end

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  logic                  pass_valid;
  logic [PASS_WIDTH-1:0] pass_index;
  logic [PASS_WIDTH-1:0] pass_next;
  logic                  pass_first;
  logic                  pass_last;

  assign pass_first = pass_index == '0;
  assign pass_last  = pass_index == PASS_WIDTH'(PASSES - 1);

  always_comb begin
    pass_next = pass_index;
    if (record_strobe) begin
      pass_next = '0;
    end else if (pass_valid && !pass_last) begin
      pass_next = pass_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_valid <= 1'b0;
      pass_index <= '0;
    end else begin
      pass_valid <= record_strobe | (pass_valid & ~pass_last);
      pass_index <= pass_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_done <= 1'b0;
    end else begin
      list_done <= pass_valid & pass_last & pixel_last;
    end
  end

  // --------------------------------------------------------------------------
  // List and distances
  // --------------------------------------------------------------------------

  logic [NUM_DU*22-1:0]  center;
  logic [NUM_DU-1:0]     entry_valid;
  logic                  class_vote;
  logic [2:0]            class_column;
  logic [INFO_WIDTH-1:0] pixel_info;

  // The list ports are sampled at the edge that ends the cycle after
  // list_load, and the center holds them stable until then.
  lane_list #(
    .NUM_DU (NUM_DU)
  ) u_list (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (list_load_q),
    .list_count  (list_count),
    .list_mask   (list_mask),
    .list_coord  (list_coord),
    .pass_next   (pass_next),
    .class_index (best_class),
    .center      (center),
    .entry_valid (entry_valid),
    .vote        (class_vote),
    .column      (class_column)
  );

  // Pixel fields travel with every pass and are used from the last one. At
  // NUM_DU = 8 the class lookup settles exactly in the cycle of the last pass,
  // so a stage added to the argmax or the lookup needs a later pass start.
  assign pixel_info = {pixel_last, class_vote, class_column, best_class};

  logic                  distance_valid;
  logic                  distance_first;
  logic                  distance_last;
  logic [PASS_WIDTH-1:0] distance_pass;
  logic [INFO_WIDTH-1:0] distance_info;
  logic [NUM_DU*32-1:0]  distance;

  lane_distance #(
    .NUM_DU    (NUM_DU),
    .TAG_WIDTH (2 + PASS_WIDTH + INFO_WIDTH)
  ) u_distance (
    .clk         (clk),
    .reset_n     (reset_n),
    .valid_in    (pass_valid),
    .tag_in      ({pass_first, pass_last, pass_index, pixel_info}),
    .vote_x      (vote_x),
    .vote_y      (vote_y),
    .center      (center),
    .entry_valid (entry_valid),
    .valid_out   (distance_valid),
    .tag_out     ({distance_first, distance_last, distance_pass, distance_info}),
    .distance    (distance)
  );

  // --------------------------------------------------------------------------
  // Nearest center and result
  // --------------------------------------------------------------------------

  logic                  nearest_done;
  logic [INFO_WIDTH-1:0] nearest_info;
  logic [4:0]            nearest_rank;

  lane_nearest #(
    .NUM_DU     (NUM_DU),
    .INFO_WIDTH (INFO_WIDTH)
  ) u_nearest (
    .clk          (clk),
    .reset_n      (reset_n),
    .valid_in     (distance_valid),
    .first_in     (distance_first),
    .last_in      (distance_last),
    .pass_in      (distance_pass),
    .info_in      (distance_info),
    .distance     (distance),
    .done         (nearest_done),
    .info_out     (nearest_info),
    .nearest_rank (nearest_rank)
  );

  lane_result u_result (
    .clk          (clk),
    .reset_n      (reset_n),
    .load         (nearest_done),
    .class_index  (nearest_info[4:0]),
    .column       (nearest_info[7:5]),
    .vote         (nearest_info[8]),
    .pixel_last   (nearest_info[9]),
    .nearest_rank (nearest_rank),
    .res_valid    (res_valid),
    .res_class    (res_class),
    .res_instance (res_instance),
    .res_vote     (res_vote),
    .res_column   (res_column),
    .res_last     (res_last)
  );

endmodule
