// ============================================================================
// reset_check.sv : four-state reset check of pfu_top
// ============================================================================

`timescale 1ns / 1fs

module reset_check;

  localparam int          RST_CYCLES     = 24;
  localparam int          REG_RST_CYCLES = 4;
  localparam int          CLK_SETTLE     = 4;
  localparam int          REG_SETTLE     = 3;
  localparam int          WATCH_CYCLES   = 400;
  localparam int          READ_DELAY     = 8;
  localparam int          READ_TIMEOUT   = 40;
  localparam logic [31:0] ID_VALUE       = 32'h5046_0A00;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         reg_rst_n  = 1'b0;

  logic         pix_tready;
  logic         hm_tready;
  logic [63:0]  lbl_tdata;
  logic         lbl_tvalid;
  logic         lbl_tlast;
  logic [1:0]   lbl_tuser;
  logic [2:0]   lbl_tid;

  logic         reg_req    = 1'b0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [47:0]  scan_out;

  pfu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tdata  (256'd0),
    .pix_tvalid (1'b0),
    .pix_tlast  (1'b0),
    .pix_tuser  (1'b0),
    .pix_tid    (3'd0),
    .pix_tready (pix_tready),
    .hm_tdata   (64'd0),
    .hm_tvalid  (1'b0),
    .hm_tlast   (1'b0),
    .hm_tuser   (1'b0),
    .hm_tid     (3'd0),
    .hm_tready  (hm_tready),
    .lbl_tdata  (lbl_tdata),
    .lbl_tvalid (lbl_tvalid),
    .lbl_tlast  (lbl_tlast),
    .lbl_tuser  (lbl_tuser),
    .lbl_tid    (lbl_tid),
    .lbl_tready (1'b1),
    .reg_req    (reg_req),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (48'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The bench samples on falling edges and moves the resets a quarter period
  // after a rising edge, so no bench action races a flop of the unit.

  realtime clk_period = 1.111;
  realtime reg_period = 5.0;

  initial begin
    #0.3;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(reg_period / 2) reg_clk = ~reg_clk;
  end

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    #(clk_period / 4) rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RST_CYCLES) @(posedge reg_clk);
    #(reg_period / 4) reg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  localparam int SIGNALS = 9;

  bit unknown_now [SIGNALS];
  int unknown_count = 0;
  int clk_samples   = 0;
  int reg_samples   = 0;
  int failures      = 0;
  bit watching      = 1'b1;

  // Reports the first cycle of each run of unknown cycles on one output
  task automatic probe(input int index, input string name, input bit unknown);
    if (unknown && !unknown_now[index])
      $display("X %-10s unknown at %0.3f ns", name, $realtime);
    if (unknown)
      unknown_count++;
    unknown_now[index] = unknown;
  endtask

  int clk_edges = 0;

  // Reduction XOR instead of $isunknown, which misreports wide vectors in Icarus
  always @(negedge clk) begin
    clk_edges++;
    if (watching && clk_edges > CLK_SETTLE) begin
      clk_samples++;
      probe(0, "pix_tready", ^(pix_tready) === 1'bx);
      probe(1, "hm_tready", ^(hm_tready) === 1'bx);
      probe(2, "lbl_tvalid", ^(lbl_tvalid) === 1'bx);
      probe(3, "lbl_tlast", ^(lbl_tlast) === 1'bx);
      probe(4, "lbl_tuser", ^(lbl_tuser) === 1'bx);
      probe(5, "lbl_tid", lbl_tvalid === 1'b1 && ^(lbl_tid) === 1'bx);
      probe(6, "lbl_tdata", lbl_tvalid === 1'b1 && ^(lbl_tdata) === 1'bx);
    end
  end

  int reg_edges = 0;

  always @(negedge reg_clk) begin
    reg_edges++;
    if (watching && reg_edges > REG_SETTLE) begin
      reg_samples++;
      probe(7, "reg_ack", ^(reg_ack) === 1'bx);
      probe(8, "reg_rdata", reg_ack === 1'b1 && ^(reg_rdata) === 1'bx);
    end
  end

  // ==========================================================================
  // ID read
  // ==========================================================================

  logic [31:0] read_data;
  bit          read_done = 1'b0;

  initial begin
    wait (rst_n && reg_rst_n);
    repeat (READ_DELAY) @(negedge reg_clk);
    reg_req = 1'b1;

    for (int cycle = 0; cycle < READ_TIMEOUT && !read_done; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        read_done = 1'b1;
      end
    end

    // Held through the rising edge that sees the ack
    @(negedge reg_clk);
    reg_req = 1'b0;

    if (!read_done) begin
      $display("ERROR ID read not acknowledged within %0d reg_clk cycles", READ_TIMEOUT);
      failures++;
    end else if (^(read_data) === 1'bx) begin
      $display("ERROR ID read returned %h at %0.3f ns", read_data, $realtime);
      failures++;
    end else if (read_data !== ID_VALUE) begin
      $display("ERROR ID read returned %h, expected %h", read_data, ID_VALUE);
      failures++;
    end else begin
      $display("ID read %h", read_data);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (rst_n);
    repeat (WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    // A bench whose clocks never ran has checked nothing
    if (clk_samples < WATCH_CYCLES || reg_samples < WATCH_CYCLES / 5) begin
      $display("ERROR only %0d clk and %0d reg_clk cycles checked", clk_samples, reg_samples);
      failures++;
    end

    if (!read_done) begin
      $display("ERROR no ID read completed");
      failures++;
    end

    $display("checked %0d clk and %0d reg_clk cycles, %0d unknown samples", clk_samples, reg_samples,
             unknown_count);
    $display("outputs at the end: pix_tready %b hm_tready %b lbl_tvalid %b reg_ack %b", pix_tready,
             hm_tready, lbl_tvalid, reg_ack);

    if (failures == 0 && unknown_count == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish(0);
  end

endmodule
