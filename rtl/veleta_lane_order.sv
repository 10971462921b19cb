// Row-order queue of a lane and its output register.
module veleta_lane_order #(
  parameter int PENDING_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              job_start,

  input  logic [1:0]        queue_allocate,
  output logic [5:0]        queue_tail,
  output logic              queue_room,
  output logic              queue_empty,
  input  logic              beat_end,
  output logic              ending,

  input  logic [1:0]        write_valid,
  input  logic [1:0][5:0]   write_queue_index,
  input  logic [1:0][5:0]   write_entry,
  input  logic [1:0]        write_null,
  input  logic [PENDING_DEPTH-1:0] entry_done,

  output logic [1:0]        leave_valid,
  output logic [1:0][5:0]   leave_entry,
  input  logic [1:0][7:0]   read_length,
  input  logic [1:0][23:0]  read_offset,
  input  logic [1:0][127:0] read_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_keep,
  output logic              out_last,
  output logic [15:0]       out_length,
  output logic [47:0]       out_offset,
  output logic [255:0]      out_data
);

  logic [5:0]       head;
  logic [5:0]       tail;
  logic [6:0]       occupancy;        // tail - head
  logic [63:0][5:0] queue_entry;
  logic [63:0]      queue_null;
  logic [63:0]      queue_classified;
  logic [63:0]      done;             // entry_done widened to the entry number
  logic [5:0][5:0]  row_index;
  logic [5:0][5:0]  row_entry;
  logic [5:0]       row_null;
  logic [5:0]       row_classified;
  logic [5:0][5:0]  row_entry_next;
  logic [5:0]       row_null_next;
  logic [5:0]       row_classified_next;
  logic [1:0][5:0]  head_entry;       // copies of rows head and head + 1
  logic [1:0]       head_null;
  logic [1:0]       head_classified;
  logic [1:0]       head_ready;
  logic             output_free;
  logic [1:0]       leave;
  logic             shift_one;
  logic             shift_two;
  logic             emit_empty;
  logic             load;
  logic [5:0]       head_next;
  logic             last_next;

  // POINTERS
  assign queue_tail = tail;
  assign queue_room = occupancy <= 7'd62;
  assign queue_empty = occupancy == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 6'd0;
      tail <= 6'd0;
      occupancy <= 7'd0;
    end else begin
      head <= head_next;
      tail <= tail + {5'd0, queue_allocate[0]} + {5'd0, queue_allocate[1]};
      occupancy <= occupancy + {6'd0, queue_allocate[0]} + {6'd0, queue_allocate[1]} - {6'd0, leave[0]} - {6'd0, leave[1]};
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic allocate_hit;
    logic [1:0] write_hit;
    logic entry_clk;

    assign allocate_hit = (queue_allocate[0] & (tail == 6'(i))) | (queue_allocate[1] & (tail + 6'd1 == 6'(i)));
    assign write_hit[0] = write_valid[0] & (write_queue_index[0] == 6'(i));
    assign write_hit[1] = write_valid[1] & (write_queue_index[1] == 6'(i));

    always_ff @(posedge clk) begin
      if (allocate_hit)
        queue_classified[i] <= 1'b0;
      else if (|write_hit)
        queue_classified[i] <= 1'b1;
    end

    veleta_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (|write_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_entry[i] <= write_hit[0] ? write_entry[0] : write_entry[1];
      queue_null[i] <= write_hit[0] ? write_null[0] : write_null[1];
    end
  end

  // HEAD ROW COPIES
  // Rows head and head + 1 are held in registers, so the release logic does not wait for
  // a 64:1 selection. Rows head + 2 and head + 3 are read from the queue to refill them,
  // and rows 0 and 1, where head restarts, are read for a reset. Every row takes this
  // cycle's writes and allocation exactly as the queue does.
  for (genvar c = 0; c < 6; c++) begin : g_row
    logic allocate_hit;
    logic [1:0] write_hit;

    if (c < 2) begin : g_copy
      assign row_index[c] = head + 6'(c);
      assign row_entry[c] = head_entry[c];
      assign row_null[c] = head_null[c];
      assign row_classified[c] = head_classified[c];
    end else if (c < 4) begin : g_read
      assign row_index[c] = head + 6'(c);
      assign row_entry[c] = queue_entry[row_index[c]];
      assign row_null[c] = queue_null[row_index[c]];
      assign row_classified[c] = queue_classified[row_index[c]];
    end else begin : g_restart
      assign row_index[c] = 6'(c - 4);
      assign row_entry[c] = queue_entry[c - 4];
      assign row_null[c] = queue_null[c - 4];
      assign row_classified[c] = queue_classified[c - 4];
    end

    assign allocate_hit = (queue_allocate[0] & (tail == row_index[c])) | (queue_allocate[1] & (tail + 6'd1 == row_index[c]));
    assign write_hit[0] = write_valid[0] & (write_queue_index[0] == row_index[c]);
    assign write_hit[1] = write_valid[1] & (write_queue_index[1] == row_index[c]);
    assign row_entry_next[c] = write_hit[0] ? write_entry[0] : write_hit[1] ? write_entry[1] : row_entry[c];
    assign row_null_next[c] = write_hit[0] ? write_null[0] : write_hit[1] ? write_null[1] : row_null[c];
    assign row_classified_next[c] = !allocate_hit & (|write_hit | row_classified[c]);
  end

  // The queue rows have no reset, so during reset the copies load rows 0 and 1,
  // where head restarts, to keep them equal to the queue. The reset selects only at
  // the end, since rst_n arrives late at the lane's port.
  assign shift_two = leave[1];
  assign shift_one = leave[0] & !leave[1];

  for (genvar r = 0; r < 2; r++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_entry[r] <= row_entry_next[r + 4];
        head_null[r] <= row_null_next[r + 4];
        head_classified[r] <= row_classified_next[r + 4];
      end else if (shift_two) begin
        head_entry[r] <= row_entry_next[r + 2];
        head_null[r] <= row_null_next[r + 2];
        head_classified[r] <= row_classified_next[r + 2];
      end else if (shift_one) begin
        head_entry[r] <= row_entry_next[r + 1];
        head_null[r] <= row_null_next[r + 1];
        head_classified[r] <= row_classified_next[r + 1];
      end else begin
        head_entry[r] <= row_entry_next[r];
        head_null[r] <= row_null_next[r];
        head_classified[r] <= row_classified_next[r];
      end
    end
  end

  // HEAD RELEASE
  // A row leaves when it is classified and its entry is done, or when it is
  // null. The second row leaves only together with the first. An entry
  // keeps its done bit until its last row has left.
  assign done = 64'(entry_done);
  assign leave_entry = head_entry;

  for (genvar r = 0; r < 2; r++) begin : g_ready
    assign head_ready[r] = head_classified[r] & (head_null[r] | done[head_entry[r]]) & (occupancy > 7'(r));
  end

  assign output_free = !out_valid | out_ready;
  assign leave[0] = output_free & head_ready[0];
  assign leave[1] = leave[0] & head_ready[1];
  assign leave_valid = leave & ~head_null;
  assign head_next = head + {5'd0, leave[0]} + {5'd0, leave[1]};

  // An empty beat with row_last is sent as keep 00 once every earlier row has left.
  assign emit_empty = output_free & ending & queue_empty;
  assign load = leave[0] | emit_empty;
  assign last_next = ending & (occupancy == {5'd0, leave[1], leave[0] & !leave[1]});

  always_ff @(posedge clk) begin
    if (!rst_n)
      ending <= 1'b0;
    else if (job_start)
      ending <= 1'b0;
    else if (beat_end)
      ending <= 1'b1;
    else if (load & last_next)
      ending <= 1'b0;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= load | (out_valid & !out_ready);
  end

  // The output register loads through a data enable, not a clock gate. Its enable depends on
  // out_ready, which arrives late from the top, and a gate would need it before its early clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_keep <= '0;
      out_last <= 1'b0;
    end else if (load) begin
      out_keep <= leave;
      out_last <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_length <= {head_null[1] ? 8'd0 : read_length[1], head_null[0] ? 8'd0 : read_length[0]};
      out_offset <= {read_offset[1], read_offset[0]};
      out_data <= {read_data[1], read_data[0]};
    end
  end

endmodule
