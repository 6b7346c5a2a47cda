// ============================================================================
// lane_list.sv : list register, center fan-out and class lookup
// ============================================================================

module lane_list #(
  parameter  int NUM_DU     = 8,
  localparam int PASSES     = (32 + NUM_DU - 1) / NUM_DU,
  localparam int PASS_WIDTH = $clog2(PASSES)
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [5:0]               list_count,
  input  logic [18:0]              list_mask,
  input  logic [703:0]             list_coord,
  input  logic [PASS_WIDTH-1:0]    pass_next,
  input  logic [4:0]               class_index,
  output logic [NUM_DU*22-1:0]     center,
  output logic [NUM_DU-1:0]        entry_valid,
  output logic                     vote,
  output logic [2:0]               column
);

  // --------------------------------------------------------------------------
  // List register
  // --------------------------------------------------------------------------

  logic         list_clock;
  logic [703:0] coord;
  logic [5:0]   count;
  logic [18:0]  mask;

  pfu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (list_clock)
  );

  always_ff @(posedge list_clock) begin
    coord <= list_coord;
    count <= list_count;
    mask  <= list_mask;
  end

  // --------------------------------------------------------------------------
  // Fan-out by pass
  // --------------------------------------------------------------------------

  logic [NUM_DU*22-1:0] center_next;
  logic [NUM_DU-1:0]    valid_next;

  always_comb begin
    center_next = '0;
    valid_next  = '0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int unit = 0; unit < NUM_DU; unit++) begin
        if (pass_next == PASS_WIDTH'(pass) && pass * NUM_DU + unit < 32) begin
          center_next[22*unit +: 22] = coord[22*(pass*NUM_DU+unit) +: 22];
          valid_next[unit]           = 6'(pass * NUM_DU + unit) < count;
        end
      end
    end
  end

  // Centers are selected a cycle ahead of their pass, to keep the pass
  // multiplexer out of the distance units.
  always_ff @(posedge clk) begin
    center      <= center_next;
    entry_valid <= valid_next;
  end

  // --------------------------------------------------------------------------
  // Thing class and column
  // --------------------------------------------------------------------------

  logic [18:0] below;
  logic        class_in_mask;
  logic        list_empty;
  logic [4:0]  ordinal;
  logic        thing;

  // Mask bits below the class
  always_ff @(posedge clk) begin
    below         <= mask & ((19'd1 << class_index) - 19'd1);
    class_in_mask <= mask[class_index];
    list_empty    <= count == 6'd0;
  end

  // Column and thing flag
  always_comb begin
    ordinal = '0;
    for (int c = 0; c < 19; c++) begin
      ordinal = ordinal + 5'(below[c]);
    end
    thing = class_in_mask && ordinal < 5'd8;
  end

  // Recomputed every cycle. A pixel keeps the value seen at its last pass.
  always_ff @(posedge clk) begin
    vote   <= thing && !list_empty;
    column <= thing ? ordinal[2:0] : 3'd0;
  end

endmodule
