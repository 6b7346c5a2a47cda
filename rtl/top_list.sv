// ============================================================================
// top_list.sv : list claim, list load and frame records
// ============================================================================

module top_list (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        center_list_valid,
  input  logic [5:0]  center_list_count,
  input  logic [2:0]  center_list_camera,
  input  logic [11:0] center_list_width,
  input  logic [11:0] center_list_height,
  output logic        list_taken,

  input  logic [3:0]  list_done,
  output logic        list_load,
  output logic [5:0]  list_count,
  output logic [18:0] list_mask,

  output logic        list_available,
  output logic [2:0]  list_camera,
  output logic [11:0] list_width,
  output logic [11:0] list_height,
  input  logic        claim,
  input  logic [18:0] claim_mask,

  input  logic [1:0]  bank_clear,
  output logic        load_bank,

  output logic [2:0]  frame_camera,
  output logic [39:0] frame_map,
  input  logic        frame_pop
);

  // ==========================================================================
  // Center list and lane flags
  // ==========================================================================

  logic       list_valid;
  logic [5:0] held_count;
  logic [3:0] done_flag;
  logic [3:0] done_pulse;
  logic [1:0] ignore_count;
  logic       fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      done_pulse <= '0;
    end else begin
      list_valid <= center_list_valid;
      done_pulse <= list_done;
    end
  end

  always_ff @(posedge clk) begin
    held_count  <= center_list_count;
    list_camera <= center_list_camera;
    list_width  <= center_list_width;
    list_height <= center_list_height;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_flag <= 4'hF;
    else if (fire)
      done_flag <= done_pulse;
    else
      done_flag <= done_flag | done_pulse;
  end

  // The registered list_valid still shows the taken list for three cycles
  always_ff @(posedge clk) begin
    if (!rst_n)
      ignore_count <= 2'd0;
    else if (fire)
      ignore_count <= 2'd3;
    else if (ignore_count != 2'd0)
      ignore_count <= ignore_count - 2'd1;
  end

  // ==========================================================================
  // Claim and column map
  // ==========================================================================

  logic        claimed;
  logic [18:0] claimed_mask;
  logic [18:0] map_source;
  logic [18:0] map_work;
  logic [2:0]  map_step;
  logic [39:0] claimed_map;
  logic [18:0] first_bit;
  logic [18:0] rest_bits;
  logic [18:0] second_bit;
  logic [4:0]  first_class;
  logic [4:0]  second_class;

  assign list_available = list_valid && !claimed && ignore_count == 2'd0;

  function automatic logic [4:0] bit_index(input logic [18:0] one_hot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 19; i++)
      index = index | ({5{one_hot[i]}} & 5'(i));
    return index;
  endfunction

  // Two set bits of the mask per cycle, lowest first. The first two are
  // taken from the mask in the claim cycle itself, which makes up for the
  // cycle that the ingress spends on the camera compare.
  assign map_source   = claimed ? map_work : claim_mask;
  assign first_bit    = map_source & (~map_source + 19'd1);
  assign rest_bits    = map_source & ~first_bit;
  assign second_bit   = rest_bits & (~rest_bits + 19'd1);
  assign first_class  = bit_index(first_bit);
  assign second_class = bit_index(second_bit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed  <= 1'b0;
      map_step <= 3'd4;
    end else if (claim) begin
      claimed  <= 1'b1;
      map_step <= 3'd1;
    end else begin
      if (fire)
        claimed <= 1'b0;
      if (map_step != 3'd4)
        map_step <= map_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (claim)
      claimed_mask <= claim_mask;
    if (claim || map_step != 3'd4) begin
      map_work    <= rest_bits & ~second_bit;
      claimed_map <= {second_class, first_class, claimed_map[39:10]};
    end
  end

  // ==========================================================================
  // List load
  // ==========================================================================

  logic next_bank;

  // Lanes drained, list claimed, bank clear
  assign fire = (&done_flag) && list_valid && claimed && ignore_count == 2'd0
                && map_step == 3'd4 && bank_clear[next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_load  <= 1'b0;
      list_taken <= 1'b0;
      next_bank  <= 1'b0;
      load_bank  <= 1'b0;
    end else begin
      list_load  <= fire;
      list_taken <= fire;
      if (fire) begin
        next_bank <= ~next_bank;
        load_bank <= next_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= 6'd0;
      list_mask  <= 19'd0;
    end else if (fire) begin
      list_count <= held_count;
      list_mask  <= claimed_mask;
    end
  end

  // ==========================================================================
  // Frames loaded and not yet merged
  // ==========================================================================

  logic [42:0] frame_queue [2];
  logic        queue_write;
  logic        queue_read;

  assign {frame_camera, frame_map} = frame_queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (fire)
        queue_write <= ~queue_write;
      if (frame_pop)
        queue_read <= ~queue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fire)
      frame_queue[queue_write] <= {list_camera, claimed_map};
  end

endmodule
