// ============================================================================
// top_regs.sv : register file and its clk-side responder
// ============================================================================

module top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request_level,
  input  logic             request_write,
  input  logic [5:0]       request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge_level,
  output logic [31:0]      response_data,

  input  logic             set_hm_framing,
  input  logic             set_pix_framing,
  input  logic             set_camera,
  input  logic             frame_done,

  output logic [7:0]       threshold,
  output logic [18:0]      thing_mask,
  output logic [7:0][11:0] size_width,
  output logic [7:0][11:0] size_height
);

  localparam logic [31:0] ID_VALUE = 32'h5046_0A00;

  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS      = 6'h01;
  localparam logic [5:0] ADDRESS_FRAME_COUNT = 6'h02;
  localparam logic [5:0] ADDRESS_THRESHOLD   = 6'h03;
  localparam logic [5:0] ADDRESS_THING_MASK  = 6'h04;

  // ==========================================================================
  // Responder
  // ==========================================================================

  logic        request_sync;
  logic [2:0]  wake_count;
  logic        access;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;

  pfu_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // After rst_n the responder waits eight cycles before it answers. A request
  // that was acknowledged just before the reset can then no longer be answered
  // again while the reg_clk side is still taking the first response.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_count <= 3'd0;
    else if (wake_count != 3'd7)
      wake_count <= wake_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access            <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access <= request_sync && !acknowledge_level && !access && wake_count == 3'd7;
      if (access)
        acknowledge_level <= 1'b1;
      else if (!request_sync)
        acknowledge_level <= 1'b0;
    end
  end

  // Request fields are captured once the synchronized level is up
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge_level && !access) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        write_access;
  logic        write_threshold;
  logic        write_mask;
  logic [7:0]  write_size;
  logic        read_status;
  logic [2:0]  status;
  logic [31:0] frame_count;
  logic [11:0] clamped_width;
  logic [11:0] clamped_height;

  // Writes land one cycle after their access, because the ingress reads
  // SIZE, THRESHOLD and THING_MASK one cycle after the beat that latches
  // them. The access fields are still held then.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_access <= 1'b0;
    else
      write_access <= access && access_write;
  end

  assign write_threshold = write_access && access_address == ADDRESS_THRESHOLD;
  assign write_mask      = write_access && access_address == ADDRESS_THING_MASK;
  assign read_status     = access && !access_write && access_address == ADDRESS_STATUS;

  always_comb begin
    for (int c = 0; c < 8; c++)
      write_size[c] = write_access && access_address == 6'(8 + c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold  <= 8'd0;
      thing_mask <= 19'd0;
    end else begin
      if (write_threshold)
        threshold <= access_data[7:0];
      if (write_mask)
        thing_mask <= access_data[18:0];
    end
  end

  // Sticky status, a set in the clearing cycle wins
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= 3'd0;
    else
      status <= (read_status ? 3'd0 : status) | {set_camera, set_pix_framing, set_hm_framing};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_count <= 32'd0;
    else if (frame_done)
      frame_count <= frame_count + 32'd1;
  end

  // ==========================================================================
  // Frame sizes
  // ==========================================================================

  // Width 8 to 2048 in steps of 8, height 1 to 2048
  always_comb begin
    clamped_width = {access_data[11:3], 3'b000};
    if (clamped_width > 12'd2048)
      clamped_width = 12'd2048;
    else if (clamped_width < 12'd8)
      clamped_width = 12'd8;

    clamped_height = access_data[27:16];
    if (clamped_height > 12'd2048)
      clamped_height = 12'd2048;
    else if (clamped_height == 12'd0)
      clamped_height = 12'd1;
  end

  for (genvar c = 0; c < 8; c++) begin : g_size
    logic        size_clk;
    logic        size_enable;
    logic [11:0] width;
    logic [11:0] height;

    assign size_enable = write_size[c] || !rst_n;

    pfu_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (size_enable),
      .test_enable (scan_en),
      .gclk        (size_clk)
    );

    always_ff @(posedge size_clk) begin
      if (!rst_n) begin
        width  <= 12'd64;
        height <= 12'd64;
      end else begin
        width  <= clamped_width;
        height <= clamped_height;
      end
    end

    assign size_width[c]  = width;
    assign size_height[c] = height;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  // STATUS bit 7 is held for the B0 list-full flag. It shares read-data bit 7
  // with THRESHOLD and FRAME_COUNT, which keeps that path built in A0.
  always_comb begin
    case (access_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_STATUS:      read_value = {24'd0, 1'b0, 4'd0, status};
      ADDRESS_FRAME_COUNT: read_value = frame_count;
      ADDRESS_THRESHOLD:   read_value = {24'd0, threshold};
      ADDRESS_THING_MASK:  read_value = {13'd0, thing_mask};
      default: begin
        if (access_address[5:3] == 3'b001)
          read_value = {4'd0, size_height[access_address[2:0]], 4'd0, size_width[access_address[2:0]]};
        else
          read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      response_data <= access_write ? 32'd0 : read_value;
  end

endmodule
