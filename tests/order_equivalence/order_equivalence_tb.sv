`timescale 1ns/1ps

module order_equivalence_tb;

  localparam int PENDING_DEPTH = 32;

  logic                     clk;
  logic                     rst_n;
  logic                     job_start;
  logic [1:0]               queue_allocate;
  logic                     beat_end;
  logic [1:0]               write_valid;
  logic [1:0][5:0]          write_queue_index;
  logic [1:0][5:0]          write_entry;
  logic [1:0]               write_null;
  logic [PENDING_DEPTH-1:0] entry_done;
  logic [1:0][7:0]          read_length;
  logic [1:0][23:0]         read_offset;
  logic [1:0][127:0]        read_data;
  logic                     out_ready;

  // OUTPUTS, REFERENCE FIRST
  logic [1:0][5:0]   queue_tail;
  logic [1:0]        queue_room;
  logic [1:0]        queue_empty;
  logic [1:0]        ending;
  logic [1:0][1:0]   leave_valid;
  logic [1:0][11:0]  leave_entry;
  logic [1:0]        out_valid;
  logic [1:0][1:0]   out_keep;
  logic [1:0]        out_last;
  logic [1:0][15:0]  out_length;
  logic [1:0][47:0]  out_offset;
  logic [1:0][255:0] out_data;

  veleta_lane_order_reference #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .job_start         (job_start),
    .queue_allocate    (queue_allocate),
    .queue_tail        (queue_tail[0]),
    .queue_room        (queue_room[0]),
    .queue_empty       (queue_empty[0]),
    .beat_end          (beat_end),
    .ending            (ending[0]),
    .write_valid       (write_valid),
    .write_queue_index (write_queue_index),
    .write_entry       (write_entry),
    .write_null        (write_null),
    .entry_done        (entry_done),
    .leave_valid       (leave_valid[0]),
    .leave_entry       (leave_entry[0]),
    .read_length       (read_length),
    .read_offset       (read_offset),
    .read_data         (read_data),
    .out_valid         (out_valid[0]),
    .out_ready         (out_ready),
    .out_keep          (out_keep[0]),
    .out_last          (out_last[0]),
    .out_length        (out_length[0]),
    .out_offset        (out_offset[0]),
    .out_data          (out_data[0])
  );

  veleta_lane_order #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .job_start         (job_start),
    .queue_allocate    (queue_allocate),
    .queue_tail        (queue_tail[1]),
    .queue_room        (queue_room[1]),
    .queue_empty       (queue_empty[1]),
    .beat_end          (beat_end),
    .ending            (ending[1]),
    .write_valid       (write_valid),
    .write_queue_index (write_queue_index),
    .write_entry       (write_entry),
    .write_null        (write_null),
    .entry_done        (entry_done),
    .leave_valid       (leave_valid[1]),
    .leave_entry       (leave_entry[1]),
    .read_length       (read_length),
    .read_offset       (read_offset),
    .read_data         (read_data),
    .out_valid         (out_valid[1]),
    .out_ready         (out_ready),
    .out_keep          (out_keep[1]),
    .out_last          (out_last[1]),
    .out_length        (out_length[1]),
    .out_offset        (out_offset[1]),
    .out_data          (out_data[1])
  );

  // STIMULUS
  // Every input is random. The weights change every phase, so the queue runs
  // full, empty and in between, with writes near the head and the tail.
  // Allocation mostly waits for room, as in the lane, but not always.
  int unsigned cycles;
  int unsigned phase_cycles;
  int unsigned seed;
  int unsigned mismatches;
  int unsigned allocate_weight;
  int unsigned write_weight;
  int unsigned near_weight;
  int unsigned done_weight;
  int unsigned ready_weight;
  int unsigned reset_weight;
  int unsigned leaves;
  int unsigned pairs;
  int unsigned full_cycles;
  int unsigned empty_cycles;

  function automatic logic chance(input int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [5:0] pick_row(input logic [5:0] tail);
    int unsigned choice;
    choice = $urandom_range(99);
    if (choice < near_weight)
      return tail - 6'($urandom_range(4));
    if (choice < 2 * near_weight)
      return tail - 6'(u_reference.occupancy) + 6'($urandom_range(5));
    return 6'($urandom);
  endfunction

  task automatic drive;
    rst_n = !chance(reset_weight);
    job_start = chance(2);
    beat_end = chance(5);
    queue_allocate = {chance(allocate_weight), chance(allocate_weight)};
    if (!queue_room[0] && !chance(5))
      queue_allocate = 2'b00;
    out_ready = chance(ready_weight);
    for (int p = 0; p < 2; p++) begin
      write_valid[p] = chance(write_weight);
      write_queue_index[p] = pick_row(queue_tail[0]);
      write_entry[p] = chance(90) ? 6'($urandom_range(PENDING_DEPTH - 1)) : 6'($urandom);
      write_null[p] = chance(20);
      read_length[p] = 8'($urandom);
      read_offset[p] = 24'($urandom);
      read_data[p] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int e = 0; e < PENDING_DEPTH; e++)
      entry_done[e] = chance(done_weight);
  endtask

  task automatic compare(input int unsigned cycle);
    if ({queue_tail[0], queue_room[0], queue_empty[0], ending[0], leave_valid[0], leave_entry[0],
         out_valid[0], out_keep[0], out_last[0], out_length[0], out_offset[0], out_data[0]}
        !== {queue_tail[1], queue_room[1], queue_empty[1], ending[1], leave_valid[1], leave_entry[1],
             out_valid[1], out_keep[1], out_last[1], out_length[1], out_offset[1], out_data[1]}) begin
      mismatches++;
      if (mismatches <= 10)
        $display("MISMATCH cycle %0d: tail %0d/%0d room %0b/%0b empty %0b/%0b ending %0b/%0b leave %b/%b entry %h/%h out_valid %0b/%0b keep %b/%b last %0b/%0b length %h/%h data_equal %0b",
                 cycle, queue_tail[0], queue_tail[1], queue_room[0], queue_room[1], queue_empty[0], queue_empty[1],
                 ending[0], ending[1], leave_valid[0], leave_valid[1], leave_entry[0], leave_entry[1],
                 out_valid[0], out_valid[1], out_keep[0], out_keep[1], out_last[0], out_last[1],
                 out_length[0], out_length[1], out_data[0] == out_data[1] && out_offset[0] == out_offset[1]);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    phase_cycles = 2000;
    mismatches = 0;
    leaves = 0;
    pairs = 0;
    full_cycles = 0;
    empty_cycles = 0;
    clk = 1'b0;

    // Reset with all the weights at their first phase.
    reset_weight = 100;
    allocate_weight = 50;
    write_weight = 50;
    near_weight = 30;
    done_weight = 50;
    ready_weight = 80;
    drive();
    #1 clk = 1'b1;
    #1 clk = 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % phase_cycles == 0) begin
        allocate_weight = $urandom_range(60);
        write_weight = $urandom_range(90, 10);
        near_weight = $urandom_range(48, 10);
        done_weight = $urandom_range(100);
        ready_weight = $urandom_range(100, 20);
        reset_weight = chance(20) ? 1 : 0;
      end
      drive();
      #0.5;
      compare(cycle);
      leaves += 32'(leave_valid[0][0]) + 32'(leave_valid[0][1]);
      pairs += 32'(u_reference.leave == 2'b11);
      full_cycles += 32'(!queue_room[0]);
      empty_cycles += 32'(queue_empty[0]);
      #0.5 clk = 1'b1;
      #0.5;
      compare(cycle);
      #0.5 clk = 1'b0;
    end

    $display("EQUIVALENCE cycles %0d leaves %0d pairs %0d full %0d empty %0d mismatches %0d", cycles, leaves, pairs, full_cycles, empty_cycles, mismatches);
    if (mismatches == 0)
      $display("EQUIVALENCE PASS");
    else
      $display("EQUIVALENCE FAIL");
    $finish;
  end

endmodule
