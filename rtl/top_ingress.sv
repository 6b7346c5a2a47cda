// ============================================================================
// top_ingress.sv : pixel and heatmap stream ingress and framing
// ============================================================================

module top_ingress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [255:0]     pix_tdata,
  input  logic             pix_tvalid,
  input  logic             pix_tlast,
  input  logic             pix_tuser,
  input  logic [2:0]       pix_tid,
  output logic             pix_tready,

  input  logic [63:0]      hm_tdata,
  input  logic             hm_tvalid,
  input  logic             hm_tlast,
  input  logic             hm_tuser,
  input  logic [2:0]       hm_tid,
  output logic             hm_tready,

  input  logic [7:0]       threshold,
  input  logic [18:0]      thing_mask,
  input  logic [7:0][11:0] size_width,
  input  logic [7:0][11:0] size_height,
  output logic             set_hm_framing,
  output logic             set_pix_framing,
  output logic             set_camera,

  input  logic             hist_ready,

  input  logic             list_available,
  input  logic [2:0]       list_camera,
  input  logic [11:0]      list_width,
  input  logic [11:0]      list_height,
  output logic             claim,
  output logic [18:0]      claim_mask,

  input  logic [3:0]       record_credit,
  output logic             pixel_valid,
  output logic [183:0]     pixel_data,
  output logic [10:0]      pixel_x,
  output logic [10:0]      pixel_y,
  output logic             pixel_last,

  output logic             hmin_valid,
  output logic [63:0]      hmin_data,
  output logic             hmin_first,
  output logic             hmin_last,
  output logic [2:0]       hmin_camera,
  output logic [11:0]      hmin_width,
  output logic [11:0]      hmin_height,
  output logic [7:0]       hmin_threshold,
  input  logic             hmin_credit
);

  // ==========================================================================
  // Pixel framing and list claim
  // ==========================================================================

  typedef enum logic [1:0] {
    PIXEL_IDLE,
    PIXEL_FRAME,
    PIXEL_DROP,
    PIXEL_CLAIM
  } pixel_state_t;

  // The state keeps its RTL coding, so that the layout's state flops can be
  // compared with the RTL register by register.
  (* fsm_encoding = "none" *) pixel_state_t pixel_state;
  pixel_state_t pixel_mode;
  pixel_state_t pixel_state_next;
  logic         pixel_accept;
  logic         pixel_keep;
  logic [10:0]  accept_x;
  logic [10:0]  accept_y;
  logic [10:0]  width_last;
  logic [10:0]  height_last;
  logic         row_end;
  logic         frame_end;
  logic         start_ready;
  logic         first_taken;
  logic         port_match;
  logic         first_matched;
  logic         first_last;
  logic         first_dropped;

  assign pixel_accept = pix_tvalid && pix_tready;
  assign row_end      = (accept_x == width_last);
  assign frame_end    = row_end && (accept_y == height_last);
  assign claim_mask   = thing_mask;

  // The camera compare of a first beat is registered and the claim is made in
  // the next cycle, so that pix_tid drives no wide load. That claim cycle runs
  // as the frame, the drop or idle, whichever the compare selects.
  always_comb begin
    pixel_mode = pixel_state;
    if (pixel_state == PIXEL_CLAIM) begin
      if (first_matched)
        pixel_mode = PIXEL_FRAME;
      else if (first_last)
        pixel_mode = PIXEL_IDLE;
      else
        pixel_mode = PIXEL_DROP;
    end
  end

  assign claim         = (pixel_state == PIXEL_CLAIM) && first_matched;
  assign first_dropped = (pixel_state == PIXEL_CLAIM) && !first_matched;
  assign set_camera    = first_dropped;

  always_comb begin
    pixel_state_next = pixel_mode;
    pixel_keep       = 1'b0;
    set_pix_framing  = 1'b0;
    case (pixel_mode)
      PIXEL_IDLE: begin
        if (pixel_accept && !pix_tuser) begin
          set_pix_framing = 1'b1;
        end else if (pixel_accept) begin
          pixel_keep       = 1'b1;
          pixel_state_next = PIXEL_CLAIM;
        end
      end
      PIXEL_FRAME: begin
        if (pixel_accept) begin
          pixel_keep      = 1'b1;
          set_pix_framing = pix_tuser || (pix_tlast != frame_end);
          if (frame_end)
            pixel_state_next = PIXEL_IDLE;
        end
      end
      default: begin
        if (pixel_accept && pix_tlast)
          pixel_state_next = PIXEL_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_state <= PIXEL_IDLE;
    else
      pixel_state <= pixel_state_next;
  end

  // First beat, loaded in every idle cycle
  assign port_match  = (pix_tid == list_camera);
  assign first_taken = (pixel_mode == PIXEL_IDLE) && pixel_accept && pix_tuser;

  always_ff @(posedge clk) begin
    if (pixel_mode == PIXEL_IDLE) begin
      first_matched <= port_match;
      first_last    <= pix_tlast;
    end
  end

  // Position of the frame's second beat, set up while idle
  always_ff @(posedge clk) begin
    if (pixel_mode == PIXEL_IDLE) begin
      accept_x    <= 11'd1;
      accept_y    <= 11'd0;
      width_last  <= 11'(list_width - 12'd1);
      height_last <= 11'(list_height - 12'd1);
    end else if (pixel_accept && pixel_mode == PIXEL_FRAME) begin
      accept_x <= row_end ? 11'd0 : accept_x + 11'd1;
      if (row_end)
        accept_y <= accept_y + 11'd1;
    end
  end

  // Between frames pix_tready rises only for a beat that can be taken: one
  // with a claimable list, or a stray beat without tuser seen at the port.
  assign start_ready = list_available || (pixel_mode == PIXEL_IDLE && pix_tvalid && !pix_tuser && !pixel_accept);

  // ==========================================================================
  // Pixel skid buffer
  // ==========================================================================

  // Entry {last, y, x, data}
  localparam int PIXEL_BITS = 207;

  logic                  pixel_pop;
  logic                  pixel_head_valid;
  logic                  pixel_spare_valid;
  logic                  pixel_head_live;
  logic                  pixel_spare_live;
  logic [PIXEL_BITS-1:0] pixel_head;
  logic [PIXEL_BITS-1:0] pixel_spare;
  logic [PIXEL_BITS-1:0] pixel_input;
  logic                  pixel_push;
  logic                  pixel_head_free;
  logic                  pixel_spare_next;
  logic                  pixel_entry_last;
  logic [10:0]           pixel_entry_x;
  logic [10:0]           pixel_entry_y;
  logic                  ready_kept;
  logic                  ready_dropped;

  // First pixel of a frame is taken while idle
  assign pixel_entry_x    = (pixel_mode == PIXEL_IDLE) ? 11'd0 : accept_x;
  assign pixel_entry_y    = (pixel_mode == PIXEL_IDLE) ? 11'd0 : accept_y;
  assign pixel_entry_last = (pixel_mode == PIXEL_FRAME) && (accept_y == height_last) && (accept_x[10:2] == width_last[10:2]);

  // A first beat whose camera differs from the list's leaves the buffer in
  // the claim cycle, before it can be popped. It is the youngest entry, so it
  // is in the spare when the spare holds one and in the head otherwise.
  assign pixel_head_live  = pixel_head_valid && !(first_dropped && !pixel_spare_valid);
  assign pixel_spare_live = pixel_spare_valid && !first_dropped;

  assign pixel_input      = {pixel_entry_last, pixel_entry_y, pixel_entry_x, pix_tdata[183:0]};
  assign pixel_push       = pixel_accept && pixel_keep;
  assign pixel_head_free  = !pixel_head_live || pixel_pop;
  assign pixel_spare_next = !pixel_head_free && (pixel_spare_live || pixel_push);

  // pix_tready after a first beat follows the compare at the port, as if a
  // beat of another camera had never entered the buffer. The spare entry is
  // empty whenever a beat is accepted.
  assign ready_kept    = hist_ready && !pixel_spare_next && (pixel_state_next != PIXEL_IDLE || start_ready);
  assign ready_dropped = hist_ready && (!pix_tlast || start_ready);

  // pix_tready stays low until both histogram banks are clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_head_valid  <= 1'b0;
      pixel_spare_valid <= 1'b0;
      pix_tready        <= 1'b0;
    end else begin
      if (pixel_head_free)
        pixel_head_valid <= pixel_spare_live || pixel_push;
      pixel_spare_valid <= pixel_spare_next;
      pix_tready        <= (first_taken && !port_match) ? ready_dropped : ready_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_head_free)
      pixel_head <= pixel_spare_live ? pixel_spare : pixel_input;
    if (!pixel_spare_live)
      pixel_spare <= pixel_input;
  end

  // ==========================================================================
  // Pixel dispatch
  // ==========================================================================

  // Lane is x mod 4 because the width is a multiple of 8
  assign pixel_data  = pixel_head[183:0];
  assign pixel_x     = pixel_head[194:184];
  assign pixel_y     = pixel_head[205:195];
  assign pixel_last  = pixel_head[206];
  assign pixel_pop   = pixel_head_live && record_credit[pixel_x[1:0]];
  assign pixel_valid = pixel_pop;

  // ==========================================================================
  // Heatmap skid buffer
  // ==========================================================================

  // Entry {tid, tuser, tlast, data}
  localparam int HEAT_BITS = 69;

  logic                 heat_accept;
  logic                 heat_pop;
  logic                 heat_head_valid;
  logic                 heat_spare_valid;
  logic [HEAT_BITS-1:0] heat_head;
  logic [HEAT_BITS-1:0] heat_spare;
  logic [HEAT_BITS-1:0] heat_input;
  logic                 heat_head_free;
  logic                 heat_spare_next;

  assign heat_input      = {hm_tid, hm_tuser, hm_tlast, hm_tdata};
  assign heat_accept     = hm_tvalid && hm_tready;
  assign heat_head_free  = !heat_head_valid || heat_pop;
  assign heat_spare_next = !heat_head_free && (heat_spare_valid || heat_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heat_head_valid  <= 1'b0;
      heat_spare_valid <= 1'b0;
      hm_tready        <= 1'b0;
    end else begin
      if (heat_head_free)
        heat_head_valid <= heat_spare_valid || heat_accept;
      heat_spare_valid <= heat_spare_next;
      hm_tready        <= !heat_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (heat_head_free)
      heat_head <= heat_spare_valid ? heat_spare : heat_input;
    if (!heat_spare_valid)
      heat_spare <= heat_input;
  end

  // ==========================================================================
  // Heatmap settings
  // ==========================================================================

  // Settings {threshold, height, width} of a beat are read in the cycle after
  // it is accepted, through the camera in the spare entry, which copies every
  // accepted beat. Register writes land one cycle after their access, so the
  // values are those from before any write in the beat's own cycle.
  logic        fresh_in_head;
  logic        fresh_in_spare;
  logic [2:0]  fresh_camera;
  logic [31:0] fresh_settings;
  logic [31:0] head_settings;
  logic [31:0] spare_settings;
  logic [31:0] head_settings_now;
  logic [31:0] spare_settings_now;

  assign fresh_camera       = heat_spare[68:66];
  assign fresh_settings     = {threshold, size_height[fresh_camera], size_width[fresh_camera]};
  assign head_settings_now  = fresh_in_head ? fresh_settings : head_settings;
  assign spare_settings_now = fresh_in_spare ? fresh_settings : spare_settings;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_in_head  <= 1'b0;
      fresh_in_spare <= 1'b0;
    end else begin
      fresh_in_head  <= heat_accept && heat_head_free;
      fresh_in_spare <= heat_accept && !heat_head_free;
    end
  end

  always_ff @(posedge clk) begin
    head_settings  <= heat_head_free ? spare_settings_now : head_settings_now;
    spare_settings <= spare_settings_now;
  end

  // ==========================================================================
  // Heatmap framing
  // ==========================================================================

  logic        heat_in_frame;
  logic [7:0]  heat_column;
  logic [10:0] heat_row;
  logic [7:0]  heat_columns_last;
  logic [10:0] heat_rows_last;
  logic [2:0]  heat_credit;
  logic        hmin_credit_pulse;
  logic        heat_send;
  logic        heat_first;
  logic        heat_last;
  logic        heat_tuser;
  logic        heat_tlast;
  logic [11:0] heat_width;
  logic [11:0] heat_height;
  logic [7:0]  columns_last;
  logic [10:0] rows_last;
  logic [7:0]  column_now;
  logic [10:0] row_now;
  logic        row_wrap;

  assign heat_tlast  = heat_head[64];
  assign heat_tuser  = heat_head[65];
  assign heat_width  = head_settings_now[11:0];
  assign heat_height = head_settings_now[23:12];

  // Beat position, taken from the head entry on a frame's first beat
  assign heat_first   = !heat_in_frame;
  assign columns_last = heat_first ? 8'(heat_width[11:3] - 9'd1) : heat_columns_last;
  assign rows_last    = heat_first ? 11'(heat_height - 12'd1) : heat_rows_last;
  assign column_now   = heat_first ? 8'd0 : heat_column;
  assign row_now      = heat_first ? 11'd0 : heat_row;
  assign row_wrap     = (column_now == columns_last);
  assign heat_last    = row_wrap && (row_now == rows_last);

  // The frame ends on its count whatever tlast says
  always_comb begin
    heat_send      = 1'b0;
    heat_pop       = 1'b0;
    set_hm_framing = 1'b0;
    if (heat_head_valid && !heat_in_frame && !heat_tuser) begin
      heat_pop       = 1'b1;
      set_hm_framing = 1'b1;
    end else if (heat_head_valid && heat_credit != 3'd0) begin
      heat_pop       = 1'b1;
      heat_send      = 1'b1;
      set_hm_framing = (heat_tlast != heat_last) || (heat_tuser && heat_in_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heat_in_frame <= 1'b0;
      heat_credit   <= 3'd4;
    end else begin
      if (heat_send)
        heat_in_frame <= !heat_last;
      heat_credit <= heat_credit - {2'b00, heat_send} + {2'b00, hmin_credit_pulse};
    end
  end

  always_ff @(posedge clk) begin
    if (heat_send) begin
      heat_columns_last <= columns_last;
      heat_rows_last    <= rows_last;
      heat_column       <= row_wrap ? 8'd0 : column_now + 8'd1;
      heat_row          <= row_wrap ? row_now + 11'd1 : row_now;
    end
  end

  // ==========================================================================
  // Center input
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hmin_valid        <= 1'b0;
      hmin_credit_pulse <= 1'b0;
    end else begin
      hmin_valid        <= heat_send;
      hmin_credit_pulse <= hmin_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (heat_send) begin
      hmin_data      <= heat_head[63:0];
      hmin_first     <= heat_first;
      hmin_last      <= heat_last;
      hmin_camera    <= heat_head[68:66];
      hmin_width     <= heat_width;
      hmin_height    <= heat_height;
      hmin_threshold <= head_settings_now[31:24];
    end
  end

endmodule
