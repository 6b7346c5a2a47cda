// ============================================================================
// center_sort.sv : peak queue and sorted list of 32
// ============================================================================

module center_sort #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [1:0]                         push_valid,
  input  logic [1:0][30:0]                   push_entry,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]   queue_count,

  input  logic                               list_free,
  output logic                               list_load,
  output logic [31:0][21:0]                  list_entries,
  output logic [5:0]                         list_count,
  output logic [2:0]                         list_camera,
  output logic [11:0]                        list_width,
  output logic [11:0]                        list_height
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Peak queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][30:0]        queue_entry;
  logic [POINTER_BITS-1:0]             queue_write_pointer;
  logic [POINTER_BITS-1:0]             queue_read_pointer;
  logic [POINTER_BITS-1:0]             queue_second_pointer;
  logic [COUNT_BITS-1:0]               ring_count;
  logic [30:0]                         head;
  logic                                head_valid;
  logic                                head_load;
  logic                                head_token;
  logic                                pop;
  logic                                insert;
  logic [1:0]                          pushes;

  assign queue_second_pointer = queue_write_pointer + POINTER_BITS'(1);
  assign pushes               = 2'(push_valid[0]) + 2'(push_valid[1]);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push_valid[0] & (queue_write_pointer == POINTER_BITS'(slot))) begin
        queue_entry[slot] <= push_entry[0];
      end else if (push_valid[1] & (queue_second_pointer == POINTER_BITS'(slot))) begin
        queue_entry[slot] <= push_entry[1];
      end
    end
  end

  // The head is registered so that the insertion compares start from a flop. queue_count
  // covers the ring and the head.
  assign head_load = (ring_count != '0) & (!head_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      ring_count          <= '0;
      queue_count         <= '0;
      head_valid          <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + POINTER_BITS'(pushes);
      queue_read_pointer  <= queue_read_pointer + POINTER_BITS'(head_load);
      ring_count          <= ring_count + COUNT_BITS'(pushes) - COUNT_BITS'(head_load);
      queue_count         <= queue_count + COUNT_BITS'(pushes) - COUNT_BITS'(pop);
      head_valid          <= head_load | (head_valid & !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= queue_entry[queue_read_pointer];
    end
  end

  assign head_token = head[30];

  // A token waits at the head until the output list is free
  assign pop       = head_valid & (!head_token | list_free);
  assign insert    = pop & !head_token;
  assign list_load = pop & head_token;

  // --------------------------------------------------------------------------
  // Sorted list
  // --------------------------------------------------------------------------

  logic [31:0]       entry_valid;
  logic [31:0][7:0]  entry_score;
  logic [31:0][21:0] entry_position;
  logic [7:0]        new_score;
  logic [21:0]       new_position;
  logic [31:0]       beaten;
  logic [31:0]       take_new;

  assign new_score    = head[29:22];
  assign new_position = head[21:0];

  // An equal score stays ahead of the new peak, which came later in raster order
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      beaten[index] = !entry_valid[index] | (new_score > entry_score[index]);
    end
    take_new[0] = beaten[0];
    for (int index = 1; index < 32; index++) begin
      take_new[index] = beaten[index] & !beaten[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      list_count  <= '0;
    end else if (list_load) begin
      entry_valid <= '0;
      list_count  <= '0;
    end else if (insert & (|beaten)) begin
      entry_valid <= {entry_valid[30:0], 1'b1};
      list_count  <= list_count + 6'(list_count != 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      if (take_new[0]) begin
        entry_score[0]    <= new_score;
        entry_position[0] <= new_position;
      end
      for (int index = 1; index < 32; index++) begin
        if (take_new[index]) begin
          entry_score[index]    <= new_score;
          entry_position[index] <= new_position;
        end else if (beaten[index]) begin
          entry_score[index]    <= entry_score[index - 1];
          entry_position[index] <= entry_position[index - 1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame result
  // --------------------------------------------------------------------------

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      list_entries[index] = entry_valid[index] ? entry_position[index] : 22'd0;
    end
  end

  assign list_camera = head[26:24];
  assign list_width  = head[23:12];
  assign list_height = head[11:0];

endmodule
