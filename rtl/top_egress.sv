// ============================================================================
// top_egress.sv : label stream with frame trailers
// ============================================================================

module top_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [2:0]  beat_camera,
  output logic        beat_room,

  input  logic        trailer_valid,
  input  logic        trailer_last,
  input  logic [2:0]  trailer_camera,
  input  logic [63:0] trailer_data,
  output logic        trailer_take,
  output logic        trailer_done,
  output logic        frame_done,

  output logic [63:0] lbl_tdata,
  output logic        lbl_tvalid,
  output logic        lbl_tlast,
  output logic [1:0]  lbl_tuser,
  output logic [2:0]  lbl_tid,
  input  logic        lbl_tready
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Label FIFO
  // ==========================================================================

  // Entry {camera, last, first, labels}
  logic [48:0]            fifo [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fill;
  logic [48:0]            head;
  logic [43:0]            beat_labels;
  logic [63:0]            head_data;
  logic                   head_present;
  logic                   fifo_pop;

  // Hold each label as {class[4:0], instance[5:0]}. The zero bits of its
  // 16-bit field are rebuilt at the output instead of stored.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_labels[11*k +: 11] = {beat_data[16*k + 8 +: 5], beat_data[16*k +: 6]};
      head_data[16*k +: 16]   = {3'b000, head[11*k + 6 +: 5], 2'b00, head[11*k +: 6]};
    end
  end

  assign head         = fifo[read_pointer];
  assign head_present = (fill != 3'd0);
  assign beat_room    = (fill != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (beat_valid)
      fifo[write_pointer] <= {beat_camera, beat_last, beat_first, beat_labels};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 2'd1;
      if (fifo_pop)
        read_pointer <= read_pointer + 2'd1;
      fill <= fill + {2'b00, beat_valid} - {2'b00, fifo_pop};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_free;
  logic trailer_mode;

  // Once a frame's last label beat is out, only its trailer may follow
  assign output_free  = !lbl_tvalid || lbl_tready;
  assign fifo_pop     = output_free && !trailer_mode && head_present;
  assign trailer_take = output_free && trailer_mode && trailer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbl_tvalid   <= 1'b0;
      trailer_mode <= 1'b0;
      trailer_done <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      if (output_free)
        lbl_tvalid <= fifo_pop || trailer_take;
      if (fifo_pop && head[45])
        trailer_mode <= 1'b1;
      else if (trailer_take && trailer_last)
        trailer_mode <= 1'b0;
      trailer_done <= trailer_take && trailer_last;
      frame_done   <= lbl_tvalid && lbl_tready && lbl_tlast;
    end
  end

  // Keep the output bits as flops of their own. Bits 15:13 of every field are
  // equal, and synthesis would otherwise merge them into one flop.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbl_tdata <= 64'd0;
      lbl_tuser <= 2'b00;
      lbl_tlast <= 1'b0;
      lbl_tid   <= 3'd0;
    end else if (fifo_pop) begin
      lbl_tdata <= head_data;
      lbl_tuser <= {1'b0, head[44]};
      lbl_tlast <= 1'b0;
      lbl_tid   <= head[48:46];
    end else if (trailer_take) begin
      lbl_tdata <= trailer_data;
      lbl_tuser <= 2'b10;
      lbl_tlast <= trailer_last;
      lbl_tid   <= trailer_camera;
    end
  end

endmodule
