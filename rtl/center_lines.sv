// ============================================================================
// center_lines.sv : input FIFO, row sequencer and six line buffers
// ============================================================================

module center_lines #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               beat_valid,
  input  logic [63:0]                        beat_data,
  input  logic                               beat_first,
  input  logic                               beat_last,
  input  logic [2:0]                         beat_camera,
  input  logic [11:0]                        beat_width,
  input  logic [11:0]                        beat_height,
  input  logic [7:0]                         beat_threshold,
  output logic                               credit,

  input  logic [$clog2(QUEUE_DEPTH+1)-1:0]   queue_count,
  input  logic                               group_done,
  input  logic                               frame_done,

  output logic [2:0]                         frame_camera,
  output logic [11:0]                        frame_width,
  output logic [11:0]                        frame_height,
  output logic [7:0]                         frame_threshold,

  output logic                               line_valid,
  output logic [5:0][63:0]                   line_buffers,
  output logic [63:0]                        line_current,
  output logic [5:0]                         line_select,
  output logic [6:0]                         line_rows_valid,
  output logic [7:0]                         line_group,
  output logic                               line_row_start,
  output logic                               line_row_end,
  output logic [10:0]                        line_y,
  output logic                               line_frame_end
);

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  logic [3:0][63:0] fifo_data;
  logic [3:0]       fifo_first;
  logic [3:0]       fifo_last;
  logic [3:0][2:0]  fifo_camera;
  logic [3:0][11:0] fifo_width;
  logic [3:0][11:0] fifo_height;
  logic [3:0][7:0]  fifo_threshold;
  logic [1:0]       fifo_write_pointer;
  logic [1:0]       fifo_read_pointer;
  logic [2:0]       fifo_count;
  logic             fifo_pop;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo_data[fifo_write_pointer]      <= beat_data;
      fifo_first[fifo_write_pointer]     <= beat_first;
      fifo_last[fifo_write_pointer]      <= beat_last;
      fifo_camera[fifo_write_pointer]    <= beat_camera;
      fifo_width[fifo_write_pointer]     <= beat_width;
      fifo_height[fifo_write_pointer]    <= beat_height;
      fifo_threshold[fifo_write_pointer] <= beat_threshold;
    end
  end

  // No full check, because the top sends only against credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      credit             <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 2'(beat_valid);
      fifo_read_pointer  <= fifo_read_pointer + 2'(fifo_pop);
      fifo_count         <= fifo_count + 3'(beat_valid) - 3'(fifo_pop);
      credit             <= fifo_pop;
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [11:0] head_width;

  assign head_valid  = fifo_count != 3'd0;
  assign head_data   = fifo_data[fifo_read_pointer];
  assign head_first  = fifo_first[fifo_read_pointer];
  assign head_last   = fifo_last[fifo_read_pointer];
  assign head_width  = fifo_width[fifo_read_pointer];

  // --------------------------------------------------------------------------
  // Row sequencer
  // --------------------------------------------------------------------------

  // A frame waits in DRAIN until its token is queued, so that the frame settings
  // stay valid for the whole pipeline behind the sequencer
  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    FLUSH,
    DRAIN
  } state_t;

  // y is the window center row, three rows behind the incoming one
  localparam logic [10:0] FIRST_Y = 11'h7fd;

  state_t      state;
  logic [7:0]  group;
  logic [7:0]  last_group;
  logic [10:0] y;
  logic [5:0]  write_buffer;
  logic [5:0]  older_rows_valid;
  logic [1:0]  flush_row;
  logic [3:0]  groups_in_flight;
  logic        read_cycle;
  logic        write_cycle;

  logic        room;
  logic        launch_beat;
  logic        launch_flush;
  logic        launch;
  logic        drop;
  logic [7:0]  row_last_group;
  logic        row_end;
  logic        frame_end;

  // Every group in flight can still push two peaks, and one slot is kept for the frame token
  assign room = 6'(queue_count) + {1'b0, groups_in_flight, 1'b0} + 6'd3 <= 6'(QUEUE_DEPTH);

  assign launch_beat  = head_valid & !read_cycle & room & ((state == FRAME) | ((state == IDLE) & head_first));
  assign launch_flush = !read_cycle & room & (state == FLUSH);
  assign launch       = launch_beat | launch_flush;
  assign drop         = head_valid & (state == IDLE) & !head_first;
  assign fifo_pop     = launch_beat | drop;

  assign row_last_group = (state == IDLE) ? 8'(head_width[11:3] - 9'd1) : last_group;
  assign row_end        = group == row_last_group;
  assign frame_end      = launch_flush & row_end & (flush_row == 2'd2);

  // Frame settings
  always_ff @(posedge clk) begin
    if ((state == IDLE) & launch_beat) begin
      frame_camera    <= fifo_camera[fifo_read_pointer];
      frame_width     <= head_width;
      frame_height    <= fifo_height[fifo_read_pointer];
      frame_threshold <= fifo_threshold[fifo_read_pointer];
      last_group      <= row_last_group;
    end
  end

  // State and position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      group            <= '0;
      y                <= FIRST_Y;
      write_buffer     <= 6'b000001;
      older_rows_valid <= '0;
      flush_row        <= '0;
      groups_in_flight <= '0;
      read_cycle       <= 1'b0;
      write_cycle      <= 1'b0;
    end else begin
      read_cycle       <= launch;
      write_cycle      <= read_cycle;
      groups_in_flight <= groups_in_flight + 4'(launch) - 4'(group_done);

      if (launch & row_end) begin
        group            <= '0;
        y                <= y + 11'd1;
        write_buffer     <= {write_buffer[4:0], write_buffer[5]};
        older_rows_valid <= {older_rows_valid[4:0], launch_beat};
      end else if (launch) begin
        group <= group + 8'd1;
      end

      if (launch_flush & row_end) begin
        flush_row <= flush_row + 2'd1;
      end

      case (state)
        IDLE: begin
          if (launch_beat & head_last) begin
            state <= FLUSH;
          end else if (launch_beat) begin
            state <= FRAME;
          end
        end
        FRAME: begin
          if (launch_beat & head_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (frame_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (frame_done) begin
            state            <= IDLE;
            group            <= '0;
            y                <= FIRST_Y;
            older_rows_valid <= '0;
            flush_row        <= '0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  logic [5:0]       ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [63:0]      ram_write_data;
  logic [5:0][63:0] ram_read_data;

  logic [5:0]       read_buffer;
  logic [6:0]       read_rows_valid;
  logic             read_row_start;
  logic             read_row_end;
  logic [10:0]      read_y;
  logic             read_frame_end;

  // Beat held through its read and write cycles
  always_ff @(posedge clk) begin
    if (launch) begin
      ram_address     <= group;
      ram_write_data  <= launch_beat ? head_data : 64'd0;
      read_buffer     <= write_buffer;
      read_rows_valid <= {older_rows_valid, launch_beat};
      read_row_start  <= group == 8'd0;
      read_row_end    <= row_end;
      read_y          <= y;
      read_frame_end  <= frame_end;
    end
  end

  // Read all six, then write the current beat over the oldest row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end else if (launch) begin
      ram_enable <= '1;
      ram_write  <= 1'b0;
    end else if (read_cycle) begin
      ram_enable <= read_buffer & {6{read_rows_valid[0]}};
      ram_write  <= read_rows_valid[0];
    end else begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end
  end

  for (genvar buffer = 0; buffer < 6; buffer++) begin : g_buffer
    pfu_sram_line u_line (
      .clk        (clk),
      .enable     (ram_enable[buffer]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[buffer])
    );
  end

  // --------------------------------------------------------------------------
  // Memory output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= write_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      line_buffers    <= ram_read_data;
      line_current    <= ram_write_data;
      line_select     <= read_buffer;
      line_rows_valid <= read_rows_valid;
      line_group      <= ram_address;
      line_row_start  <= read_row_start;
      line_row_end    <= read_row_end;
      line_y          <= read_y;
      line_frame_end  <= read_frame_end;
    end
  end

endmodule
