// ============================================================================
// top_hist.sv : instance-by-class vote histogram in two banks
// ============================================================================

module top_hist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vote_valid,
  input  logic        vote_end,
  input  logic [4:0]  vote_instance,
  input  logic [2:0]  vote_column,

  input  logic        load_valid,
  input  logic        load_bank,
  output logic [1:0]  bank_clear,
  output logic        hist_ready,

  output logic        count_valid,
  output logic        count_end,
  output logic [4:0]  count_instance,
  output logic [2:0]  count_column,
  output logic [20:0] count_value
);

  localparam logic [6:0] LAST_WORD = 7'd95;

  function automatic logic [20:0] saturating_increment(input logic [20:0] value);
    return (&value) ? value : value + 21'd1;
  endfunction

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic       vote_bank;
  logic       issue_vote;
  logic       issue_end;
  logic       issue_bank;
  logic [6:0] issue_address;
  logic [1:0] issue_field;
  logic [4:0] issue_instance;
  logic [2:0] issue_column;
  logic [6:0] word_offset;
  logic [1:0] field_index;
  logic [6:0] instance_base;

  // Word 3(n-1) + c div 3, field c mod 3
  always_comb begin
    case (vote_column)
      3'd0:    {word_offset, field_index} = {7'd0, 2'd0};
      3'd1:    {word_offset, field_index} = {7'd0, 2'd1};
      3'd2:    {word_offset, field_index} = {7'd0, 2'd2};
      3'd3:    {word_offset, field_index} = {7'd1, 2'd0};
      3'd4:    {word_offset, field_index} = {7'd1, 2'd1};
      3'd5:    {word_offset, field_index} = {7'd1, 2'd2};
      3'd6:    {word_offset, field_index} = {7'd2, 2'd0};
      default: {word_offset, field_index} = {7'd2, 2'd1};
    endcase
  end

  assign instance_base = {1'b0, vote_instance, 1'b0} + {2'b00, vote_instance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_bank  <= 1'b0;
      issue_vote <= 1'b0;
      issue_end  <= 1'b0;
    end else begin
      issue_vote <= vote_valid;
      issue_end  <= vote_end;
      if (vote_end)
        vote_bank <= ~vote_bank;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank     <= vote_bank;
    issue_address  <= instance_base + word_offset;
    issue_field    <= field_index;
    issue_instance <= vote_instance;
    issue_column   <= vote_column;
  end

  // ==========================================================================
  // Modify stage
  // ==========================================================================

  logic        modify_vote;
  logic        modify_end;
  logic        modify_bank;
  logic [6:0]  modify_address;
  logic [1:0]  modify_field;
  logic [4:0]  modify_instance;
  logic [2:0]  modify_column;
  logic        modify_from_write;
  logic        modify_from_written;

  logic        write_vote;
  logic        write_end;
  logic        write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_word;
  logic [63:0] written_word;

  logic [63:0]      read_data [2];
  logic [63:0]      memory_word;
  logic [63:0]      base_word;
  logic [2:0][20:0] incremented;
  logic [63:0]      modified_word;
  logic [20:0]      modified_count;

  // Forwarding matches, compared one cycle early
  always_ff @(posedge clk) begin
    modify_from_write   <= issue_vote && modify_vote && ({issue_bank, issue_address} == {modify_bank, modify_address});
    modify_from_written <= issue_vote && write_vote && ({issue_bank, issue_address} == {write_bank, write_address});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_vote <= 1'b0;
      modify_end  <= 1'b0;
    end else begin
      modify_vote <= issue_vote;
      modify_end  <= issue_end;
    end
  end

  always_ff @(posedge clk) begin
    modify_bank     <= issue_bank;
    modify_address  <= issue_address;
    modify_field    <= issue_field;
    modify_instance <= issue_instance;
    modify_column   <= issue_column;
  end

  // Read-modify-write beside the memories. The word of the vote one ahead is
  // still in the write register, and the word of the vote two ahead lands at
  // the same edge that read this one. Both are taken from the pipeline.
  assign memory_word = read_data[modify_bank];
  assign base_word   = modify_from_write ? write_word : (modify_from_written ? written_word : memory_word);

  assign incremented[0] = saturating_increment(base_word[20:0]);
  assign incremented[1] = saturating_increment(base_word[41:21]);
  assign incremented[2] = saturating_increment(base_word[62:42]);

  always_comb begin
    modified_word = {1'b0, base_word[62:0]};
    case (modify_field)
      2'd0:    modified_word[20:0]  = incremented[0];
      2'd1:    modified_word[41:21] = incremented[1];
      default: modified_word[62:42] = incremented[2];
    endcase
  end

  assign modified_count = incremented[modify_field];

  // ==========================================================================
  // Write stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_vote <= 1'b0;
      write_end  <= 1'b0;
    end else begin
      write_vote <= modify_vote;
      write_end  <= modify_end;
    end
  end

  always_ff @(posedge clk) begin
    write_bank    <= modify_bank;
    write_address <= modify_address;
    write_word    <= modified_word;
    written_word  <= write_word;
  end

  // New count to the majority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_end   <= 1'b0;
    end else begin
      count_valid <= modify_vote;
      count_end   <= modify_end;
    end
  end

  always_ff @(posedge clk) begin
    count_instance <= modify_instance;
    count_column   <= modify_column;
    count_value    <= modified_count;
  end

  // ==========================================================================
  // Bank clear
  // ==========================================================================

  logic [1:0]      clear_active;
  logic [1:0][6:0] clear_address;

  // A bank is cleared once the last vote of its frame has been written, and
  // both are cleared after reset.
  for (genvar bank = 0; bank < 2; bank++) begin : g_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_active[bank]  <= 1'b1;
        clear_address[bank] <= 7'd0;
        bank_clear[bank]    <= 1'b0;
      end else begin
        if (clear_active[bank])
          clear_address[bank] <= clear_address[bank] + 7'd1;
        else
          clear_address[bank] <= 7'd0;

        if (clear_active[bank] && clear_address[bank] == LAST_WORD)
          clear_active[bank] <= 1'b0;
        else if (write_end && write_bank == bank)
          clear_active[bank] <= 1'b1;

        if (load_valid && load_bank == bank)
          bank_clear[bank] <= 1'b0;
        else if (clear_active[bank] && clear_address[bank] == LAST_WORD)
          bank_clear[bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hist_ready <= 1'b0;
    else if (&bank_clear)
      hist_ready <= 1'b1;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_write;
    logic [6:0]  bank_address;
    logic [63:0] bank_data;
    logic [63:0] bank_read;
    logic        bank_read_enable;

    assign bank_write       = clear_active[bank] || (write_vote && write_bank == bank);
    assign bank_address     = clear_active[bank] ? clear_address[bank] : write_address;
    assign bank_data        = clear_active[bank] ? 64'd0 : write_word;
    assign bank_read_enable = issue_vote && issue_bank == bank;
    assign read_data[bank]  = bank_read;

    pfu_sram_hist u_memory (
      .clk           (clk),
      .read_enable   (bank_read_enable),
      .read_address  (issue_address),
      .read_data     (bank_read),
      .write_enable  (bank_write),
      .write_address (bank_address),
      .write_data    (bank_data),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
