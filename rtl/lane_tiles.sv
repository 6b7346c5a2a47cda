// ============================================================================
// lane_tiles.sv : 128-record ring over two tiles
// ============================================================================

module lane_tiles (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_valid,
  input  logic [206:0] write_record,
  input  logic         read_request,
  output logic         read_granted,
  output logic         record_available,
  output logic         record_strobe,
  output logic [206:0] record
);

  // --------------------------------------------------------------------------
  // Ring state
  // --------------------------------------------------------------------------

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         hold_valid;
  logic [206:0] hold_record;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  logic         write_pending;
  logic [206:0] write_word;
  logic         conflict;
  logic         write_first;
  logic         write_granted;

  assign write_pending    = hold_valid | write_valid;
  assign write_word       = hold_valid ? hold_record : write_record;
  assign conflict         = read_request & write_pending & (read_pointer[6] == write_pointer[6]);
  assign record_available = stored != 8'd0;

  // With the hold register full and a new record in the entry register, the
  // held record must be written now and the read waits one cycle.
  assign write_first   = hold_valid & write_valid;
  assign read_granted  = read_request & ~(conflict & write_first);
  assign write_granted = write_pending & ~(conflict & ~write_first);

  // Hold register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= ~write_granted | write_valid;
    end else begin
      hold_valid <= write_valid & ~write_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && (hold_valid || !write_granted)) begin
      hold_record <= write_record;
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      stored        <= 8'd0;
    end else begin
      if (write_granted) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_granted) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (write_granted && !read_granted) begin
        stored <= stored + 8'd1;
      end else if (read_granted && !write_granted) begin
        stored <= stored - 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  logic [1:0]   tile_enable;
  logic [1:0]   tile_write;
  logic [5:0]   tile_address [2];
  logic [255:0] tile_data    [2];
  logic [206:0] tile_output  [2];

  for (genvar tile = 0; tile < 2; tile++) begin : g_tile
    logic reading;
    logic writing;

    assign reading            = read_granted & (read_pointer[6] == 1'(tile));
    assign writing            = write_granted & (write_pointer[6] == 1'(tile));
    assign tile_enable[tile]  = reading | writing;
    assign tile_write[tile]   = writing;
    assign tile_address[tile] = writing ? write_pointer[5:0] : read_pointer[5:0];

    pfu_sram_tile u_tile (
      .clk          (clk),
      .enable       (tile_enable[tile]),
      .write_enable (tile_write[tile]),
      .address      (tile_address[tile]),
      .write_data   ({49'd0, write_word}),
      .read_data    (tile_data[tile])
    );

    // A write also updates rd_out, so this register runs free and the
    // record is taken only in the cycle of record_strobe.
    always_ff @(posedge clk) begin
      tile_output[tile] <= tile_data[tile][206:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic read_delayed;
  logic read_tile_delayed;
  logic record_tile;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_delayed  <= 1'b0;
      record_strobe <= 1'b0;
    end else begin
      read_delayed  <= read_granted;
      record_strobe <= read_delayed;
    end
  end

  always_ff @(posedge clk) begin
    read_tile_delayed <= read_pointer[6];
    record_tile       <= read_tile_delayed;
  end

  assign record = record_tile ? tile_output[1] : tile_output[0];

endmodule
