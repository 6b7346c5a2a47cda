// ============================================================================
// top_reg_port.sv : register port front end on reg_clk
// ============================================================================

module top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data
);

  logic acknowledge_sync;
  logic take;
  logic finish;

  pfu_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // A new request waits until the acknowledge of the last one has fallen
  assign take   = reg_req && !request_level && !reg_ack && !acknowledge_sync;
  assign finish = request_level && acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= 32'd0;
    end else begin
      if (take)
        request_level <= 1'b1;
      else if (finish)
        request_level <= 1'b0;
      reg_ack <= finish;
      if (finish)
        reg_rdata <= response_data;
    end
  end

  // Held stable while the request level is up
  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write   <= reg_write;
      request_address <= reg_addr[7:2];
      request_data    <= reg_wdata;
    end
  end

endmodule
