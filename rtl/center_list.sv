// ============================================================================
// center_list.sv : finished list held for the lanes
// ============================================================================

module center_list (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load,
  input  logic [31:0][21:0]     entries,
  input  logic [5:0]            count,
  input  logic [2:0]            camera,
  input  logic [11:0]           width,
  input  logic [11:0]           height,
  output logic                  free,

  input  logic                  taken,
  output logic                  list_valid,
  output logic [5:0]            list_count,
  output logic [2:0]            list_camera,
  output logic [11:0]           list_width,
  output logic [11:0]           list_height,
  output logic [703:0]          list0_coord,
  output logic [703:0]          list1_coord,
  output logic [703:0]          list2_coord,
  output logic [703:0]          list3_coord
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic full;

  assign free = !full;

  // list_valid follows full one cycle late. A load right after a take therefore shows
  // list_valid no earlier than three cycles after the take reached this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full       <= 1'b0;
      list_valid <= 1'b0;
    end else begin
      full       <= load | (full & !taken);
      list_valid <= full & !taken;
    end
  end

  // --------------------------------------------------------------------------
  // List registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count  <= '0;
      list_camera <= '0;
      list_width  <= '0;
      list_height <= '0;
    end else if (load) begin
      list_count  <= count;
      list_camera <= camera;
      list_width  <= width;
      list_height <= height;
    end
  end

  // One gated copy of the coordinates for each lane, placed on the edge facing that lane
  logic [3:0]         copy_clock;
  logic [3:0][703:0]  copy_coord;

  for (genvar lane = 0; lane < 4; lane++) begin : g_copy
    pfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (copy_clock[lane])
    );

    always_ff @(posedge copy_clock[lane]) begin
      copy_coord[lane] <= entries;
    end
  end

  assign list0_coord = copy_coord[0];
  assign list1_coord = copy_coord[1];
  assign list2_coord = copy_coord[2];
  assign list3_coord = copy_coord[3];

endmodule
