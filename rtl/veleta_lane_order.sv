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

  logic [6:0]       head;
  logic [6:0]       tail;
  logic [6:0]       occupancy;
  logic [63:0][5:0] queue_entry;
  logic [63:0]      queue_null;
  logic [63:0]      queue_classified;
  logic [63:0]      done;             // entry_done widened to the entry number
  logic [1:0][5:0]  head_index;
  logic [1:0]       head_null;
  logic [1:0]       head_ready;
  logic             output_free;
  logic [1:0]       leave;
  logic             emit_empty;
  logic             load;
  logic [6:0]       head_next;
  logic             last_next;

  // POINTERS
  assign occupancy = tail - head;
  assign queue_tail = tail[5:0];
  assign queue_room = occupancy <= 7'd62;
  assign queue_empty = occupancy == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'd0;
      tail <= 7'd0;
    end else begin
      head <= head_next;
      tail <= tail + {6'd0, queue_allocate[0]} + {6'd0, queue_allocate[1]};
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic allocate_hit;
    logic [1:0] write_hit;
    logic entry_clk;

    assign allocate_hit = (queue_allocate[0] & (tail[5:0] == 6'(i))) | (queue_allocate[1] & (tail[5:0] + 6'd1 == 6'(i)));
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

  // HEAD RELEASE
  // A row leaves when it is classified and its entry is done, or when it is
  // null. The second row leaves only together with the first. An entry
  // keeps its done bit until its last row has left.
  assign done = 64'(entry_done);

  for (genvar r = 0; r < 2; r++) begin : g_head
    assign head_index[r] = head[5:0] + 6'(r);
    assign head_null[r] = queue_null[head_index[r]];
    assign leave_entry[r] = queue_entry[head_index[r]];
    assign head_ready[r] = queue_classified[head_index[r]] & (head_null[r] | done[leave_entry[r]]) & (occupancy > 7'(r));
  end

  assign output_free = !out_valid | out_ready;
  assign leave[0] = output_free & head_ready[0];
  assign leave[1] = leave[0] & head_ready[1];
  assign leave_valid = leave & ~head_null;
  assign head_next = head + {6'd0, leave[0]} + {6'd0, leave[1]};

  // An empty beat with row_last is sent as keep 00 once every earlier row has left.
  assign emit_empty = output_free & ending & queue_empty;
  assign load = leave[0] | emit_empty;
  assign last_next = ending & (head_next == tail);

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
