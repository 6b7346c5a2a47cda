// ============================================================================
// pfu_top.sv : Telluride-PFU top level
// ============================================================================

module pfu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [255:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  input  logic [2:0]   pix_tid,
  output logic         pix_tready,

  input  logic [63:0]  hm_tdata,
  input  logic         hm_tvalid,
  input  logic         hm_tlast,
  input  logic         hm_tuser,
  input  logic [2:0]   hm_tid,
  output logic         hm_tready,

  output logic [63:0]  lbl_tdata,
  output logic         lbl_tvalid,
  output logic         lbl_tlast,
  output logic [1:0]   lbl_tuser,
  output logic [2:0]   lbl_tid,
  input  logic         lbl_tready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       top_rst_n;
  logic       center_rst_n;
  logic [3:0] lane_rst_n;
  logic       reg_reset_n;

  top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .top_rst_n    (top_rst_n),
    .center_rst_n (center_rst_n),
    .lane_rst_n   (lane_rst_n),
    .reg_reset_n  (reg_reset_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic             request_level;
  logic             request_write;
  logic [5:0]       request_address;
  logic [31:0]      request_data;
  logic             acknowledge_level;
  logic [31:0]      response_data;
  logic             set_hm_framing;
  logic             set_pix_framing;
  logic             set_camera;
  logic             frame_done;
  logic [7:0]       threshold;
  logic [18:0]      thing_mask;
  logic [7:0][11:0] size_width;
  logic [7:0][11:0] size_height;

  top_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data)
  );

  top_regs u_regs (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data),
    .set_hm_framing    (set_hm_framing),
    .set_pix_framing   (set_pix_framing),
    .set_camera        (set_camera),
    .frame_done        (frame_done),
    .threshold         (threshold),
    .thing_mask        (thing_mask),
    .size_width        (size_width),
    .size_height       (size_height)
  );

  // ==========================================================================
  // Ingress and dispatch
  // ==========================================================================

  logic         hist_ready;
  logic         list_available;
  logic [2:0]   list_camera;
  logic [11:0]  list_width;
  logic [11:0]  list_height;
  logic         claim;
  logic [18:0]  claim_mask;
  logic [3:0]   record_credit;
  logic         pixel_valid;
  logic [183:0] pixel_data;
  logic [10:0]  pixel_x;
  logic [10:0]  pixel_y;
  logic         pixel_last;

  logic         hmin_valid;
  logic [63:0]  hmin_data;
  logic         hmin_first;
  logic         hmin_last;
  logic [2:0]   hmin_camera;
  logic [11:0]  hmin_width;
  logic [11:0]  hmin_height;
  logic [7:0]   hmin_threshold;
  logic         hmin_credit;

  top_ingress u_ingress (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .pix_tid         (pix_tid),
    .pix_tready      (pix_tready),
    .hm_tdata        (hm_tdata),
    .hm_tvalid       (hm_tvalid),
    .hm_tlast        (hm_tlast),
    .hm_tuser        (hm_tuser),
    .hm_tid          (hm_tid),
    .hm_tready       (hm_tready),
    .threshold       (threshold),
    .thing_mask      (thing_mask),
    .size_width      (size_width),
    .size_height     (size_height),
    .set_hm_framing  (set_hm_framing),
    .set_pix_framing (set_pix_framing),
    .set_camera      (set_camera),
    .hist_ready      (hist_ready),
    .list_available  (list_available),
    .list_camera     (list_camera),
    .list_width      (list_width),
    .list_height     (list_height),
    .claim           (claim),
    .claim_mask      (claim_mask),
    .record_credit   (record_credit),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_x         (pixel_x),
    .pixel_y         (pixel_y),
    .pixel_last      (pixel_last),
    .hmin_valid      (hmin_valid),
    .hmin_data       (hmin_data),
    .hmin_first      (hmin_first),
    .hmin_last       (hmin_last),
    .hmin_camera     (hmin_camera),
    .hmin_width      (hmin_width),
    .hmin_height     (hmin_height),
    .hmin_threshold  (hmin_threshold),
    .hmin_credit     (hmin_credit)
  );

  logic [3:0]   rec_valid;
  logic [3:0]   rec_credit;
  logic [183:0] north_data;
  logic [10:0]  north_x;
  logic [10:0]  north_y;
  logic         north_last;
  logic [183:0] south_data;
  logic [10:0]  south_x;
  logic [10:0]  south_y;
  logic         south_last;

  top_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_x       (pixel_x),
    .pixel_y       (pixel_y),
    .pixel_last    (pixel_last),
    .record_credit (record_credit),
    .rec_credit    (rec_credit),
    .rec_valid     (rec_valid),
    .north_data    (north_data),
    .north_x       (north_x),
    .north_y       (north_y),
    .north_last    (north_last),
    .south_data    (south_data),
    .south_x       (south_x),
    .south_y       (south_y),
    .south_last    (south_last)
  );

  // ==========================================================================
  // List handshake
  // ==========================================================================

  logic              center_list_valid;
  logic              list_taken;
  logic [5:0]        center_list_count;
  logic [2:0]        center_list_camera;
  logic [11:0]       center_list_width;
  logic [11:0]       center_list_height;
  logic [3:0][703:0] list_coord;
  logic [3:0]        list_done;
  logic              list_load;
  logic [5:0]        list_count;
  logic [18:0]       list_mask;
  logic [1:0]        bank_clear;
  logic              load_bank;
  logic [2:0]        frame_camera;
  logic [39:0]       frame_map;
  logic              frame_pop;

  top_list u_list (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .center_list_valid  (center_list_valid),
    .center_list_count  (center_list_count),
    .center_list_camera (center_list_camera),
    .center_list_width  (center_list_width),
    .center_list_height (center_list_height),
    .list_taken         (list_taken),
    .list_done          (list_done),
    .list_load          (list_load),
    .list_count         (list_count),
    .list_mask          (list_mask),
    .list_available     (list_available),
    .list_camera        (list_camera),
    .list_width         (list_width),
    .list_height        (list_height),
    .claim              (claim),
    .claim_mask         (claim_mask),
    .bank_clear         (bank_clear),
    .load_bank          (load_bank),
    .frame_camera       (frame_camera),
    .frame_map          (frame_map),
    .frame_pop          (frame_pop)
  );

  // ==========================================================================
  // Merge, histogram, majority and egress
  // ==========================================================================

  logic [3:0]      res_valid;
  logic [3:0][4:0] res_class;
  logic [3:0][5:0] res_instance;
  logic [3:0]      res_vote;
  logic [3:0][2:0] res_column;
  logic [3:0]      res_last;
  logic [3:0]      res_credit;

  logic        beat_room;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [2:0]  beat_camera;
  logic        trailer_done;
  logic        vote_valid;
  logic        vote_end;
  logic [4:0]  vote_instance;
  logic [2:0]  vote_column;
  logic [2:0]  end_camera;
  logic [39:0] end_map;

  top_merge u_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .res_valid     (res_valid),
    .res_class     (res_class),
    .res_instance  (res_instance),
    .res_vote      (res_vote),
    .res_column    (res_column),
    .res_last      (res_last),
    .res_credit    (res_credit),
    .frame_camera  (frame_camera),
    .frame_map     (frame_map),
    .frame_pop     (frame_pop),
    .beat_room     (beat_room),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_camera   (beat_camera),
    .trailer_done  (trailer_done),
    .vote_valid    (vote_valid),
    .vote_end      (vote_end),
    .vote_instance (vote_instance),
    .vote_column   (vote_column),
    .end_camera    (end_camera),
    .end_map       (end_map)
  );

  logic        count_valid;
  logic        count_end;
  logic [4:0]  count_instance;
  logic [2:0]  count_column;
  logic [20:0] count_value;

  top_hist u_hist (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .vote_valid     (vote_valid),
    .vote_end       (vote_end),
    .vote_instance  (vote_instance),
    .vote_column    (vote_column),
    .load_valid     (list_load),
    .load_bank      (load_bank),
    .bank_clear     (bank_clear),
    .hist_ready     (hist_ready),
    .count_valid    (count_valid),
    .count_end      (count_end),
    .count_instance (count_instance),
    .count_column   (count_column),
    .count_value    (count_value)
  );

  logic        trailer_take;
  logic        trailer_valid;
  logic        trailer_last;
  logic [2:0]  trailer_camera;
  logic [63:0] trailer_data;

  top_majority u_majority (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .count_valid    (count_valid),
    .count_end      (count_end),
    .count_instance (count_instance),
    .count_column   (count_column),
    .count_value    (count_value),
    .end_camera     (end_camera),
    .end_map        (end_map),
    .trailer_take   (trailer_take),
    .trailer_valid  (trailer_valid),
    .trailer_last   (trailer_last),
    .trailer_camera (trailer_camera),
    .trailer_data   (trailer_data)
  );

  top_egress u_egress (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_camera    (beat_camera),
    .beat_room      (beat_room),
    .trailer_valid  (trailer_valid),
    .trailer_last   (trailer_last),
    .trailer_camera (trailer_camera),
    .trailer_data   (trailer_data),
    .trailer_take   (trailer_take),
    .trailer_done   (trailer_done),
    .frame_done     (frame_done),
    .lbl_tdata      (lbl_tdata),
    .lbl_tvalid     (lbl_tvalid),
    .lbl_tlast      (lbl_tlast),
    .lbl_tuser      (lbl_tuser),
    .lbl_tid        (lbl_tid),
    .lbl_tready     (lbl_tready)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  assign scan_out[7:0] = 8'd0;

  pfu_center u_center (
    .clk            (clk),
    .rst_n          (center_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .hmin_valid     (hmin_valid),
    .hmin_data      (hmin_data),
    .hmin_first     (hmin_first),
    .hmin_last      (hmin_last),
    .hmin_camera    (hmin_camera),
    .hmin_width     (hmin_width),
    .hmin_height    (hmin_height),
    .hmin_threshold (hmin_threshold),
    .hmin_credit    (hmin_credit),
    .list_valid     (center_list_valid),
    .list_taken     (list_taken),
    .list_count     (center_list_count),
    .list_camera    (center_list_camera),
    .list_width     (center_list_width),
    .list_height    (center_list_height),
    .list0_coord    (list_coord[0]),
    .list1_coord    (list_coord[1]),
    .list2_coord    (list_coord[2]),
    .list3_coord    (list_coord[3])
  );

  // Lanes 0 and 1 take the north record copy, lanes 2 and 3 the south one
  pfu_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .rec_valid    (rec_valid[0]),
    .rec_data     (north_data),
    .rec_x        (north_x),
    .rec_y        (north_y),
    .rec_last     (north_last),
    .rec_credit   (rec_credit[0]),
    .list_load    (list_load),
    .list_count   (list_count),
    .list_mask    (list_mask),
    .list_coord   (list_coord[0]),
    .list_done    (list_done[0]),
    .res_valid    (res_valid[0]),
    .res_class    (res_class[0]),
    .res_instance (res_instance[0]),
    .res_vote     (res_vote[0]),
    .res_column   (res_column[0]),
    .res_last     (res_last[0]),
    .res_credit   (res_credit[0])
  );

  pfu_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .rec_valid    (rec_valid[1]),
    .rec_data     (north_data),
    .rec_x        (north_x),
    .rec_y        (north_y),
    .rec_last     (north_last),
    .rec_credit   (rec_credit[1]),
    .list_load    (list_load),
    .list_count   (list_count),
    .list_mask    (list_mask),
    .list_coord   (list_coord[1]),
    .list_done    (list_done[1]),
    .res_valid    (res_valid[1]),
    .res_class    (res_class[1]),
    .res_instance (res_instance[1]),
    .res_vote     (res_vote[1]),
    .res_column   (res_column[1]),
    .res_last     (res_last[1]),
    .res_credit   (res_credit[1])
  );

  pfu_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32]),
    .rec_valid    (rec_valid[2]),
    .rec_data     (south_data),
    .rec_x        (south_x),
    .rec_y        (south_y),
    .rec_last     (south_last),
    .rec_credit   (rec_credit[2]),
    .list_load    (list_load),
    .list_count   (list_count),
    .list_mask    (list_mask),
    .list_coord   (list_coord[2]),
    .list_done    (list_done[2]),
    .res_valid    (res_valid[2]),
    .res_class    (res_class[2]),
    .res_instance (res_instance[2]),
    .res_vote     (res_vote[2]),
    .res_column   (res_column[2]),
    .res_last     (res_last[2]),
    .res_credit   (res_credit[2])
  );

  pfu_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40]),
    .rec_valid    (rec_valid[3]),
    .rec_data     (south_data),
    .rec_x        (south_x),
    .rec_y        (south_y),
    .rec_last     (south_last),
    .rec_credit   (rec_credit[3]),
    .list_load    (list_load),
    .list_count   (list_count),
    .list_mask    (list_mask),
    .list_coord   (list_coord[3]),
    .list_done    (list_done[3]),
    .res_valid    (res_valid[3]),
    .res_class    (res_class[3]),
    .res_instance (res_instance[3]),
    .res_vote     (res_vote[3]),
    .res_column   (res_column[3]),
    .res_last     (res_last[3]),
    .res_credit   (res_credit[3])
  );

endmodule
