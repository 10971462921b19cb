// The cache bank with its return head in registers beside the bank that reads its buffer through a pointer.
module return_head
  import veleta_pkg::TAG_WIDTH;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic [7:0]   len_limit,
  input  logic         lookup_valid,
  input  logic [29:0]  lookup_code,
  input  logic [TAG_WIDTH-1:0] lookup_tag,
  input  logic [1:0]   lookup_lane,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         read_hit,
  input  logic         line_wait,
  input  logic         line_filled,
  input  logic         return_pop,
  input  logic         page_accept,
  input  logic         page_write,
  input  logic [5:0]   page_word,
  input  logic [31:0]  page_data,
  input  logic         page_done
);

  // BOTH BANKS
  logic         lookup_accept [2];
  logic         read_valid [2];
  logic [19:0]  read_row [2];
  logic         return_valid [2];
  logic [1:0]   return_lane [2];
  logic [TAG_WIDTH-1:0] return_tag [2];
  logic [7:0]   return_length [2];
  logic [23:0]  return_offset [2];
  logic [127:0] return_data [2];
  logic         page_request [2];
  logic [23:0]  page_number [2];
  logic         over_limit [2];
  logic         idle [2];

  veleta_cache_bank_pointer u_pointer (
    .clk, .rst_n, .scan_en, .job_start, .len_limit,
    .lookup_valid, .lookup_code, .lookup_tag, .lookup_lane, .lookup_accept (lookup_accept[0]),
    .read_valid (read_valid[0]), .read_row (read_row[0]), .read_grant, .read_data, .read_hit, .line_wait, .line_filled,
    .return_valid (return_valid[0]), .return_lane (return_lane[0]), .return_tag (return_tag[0]),
    .return_length (return_length[0]), .return_offset (return_offset[0]), .return_data (return_data[0]), .return_pop,
    .page_request (page_request[0]), .page_number (page_number[0]), .page_accept, .page_write, .page_word, .page_data,
    .page_done, .over_limit (over_limit[0]), .idle (idle[0])
  );

  veleta_cache_bank u_head (
    .clk, .rst_n, .scan_en, .job_start, .len_limit,
    .lookup_valid, .lookup_code, .lookup_tag, .lookup_lane, .lookup_accept (lookup_accept[1]),
    .read_valid (read_valid[1]), .read_row (read_row[1]), .read_grant, .read_data, .read_hit, .line_wait, .line_filled,
    .return_valid (return_valid[1]), .return_lane (return_lane[1]), .return_tag (return_tag[1]),
    .return_length (return_length[1]), .return_offset (return_offset[1]), .return_data (return_data[1]), .return_pop,
    .page_request (page_request[1]), .page_number (page_number[1]), .page_accept, .page_write, .page_word, .page_data,
    .page_done, .over_limit (over_limit[1]), .idle (idle[1])
  );

  // PLANTED DIFFERENCE
  logic [127:0] head_data;

`ifdef PLANTED
  assign head_data = return_data[1] ^ {127'd0, u_head.buffer_count == 2'd2};
`else
  assign head_data = return_data[1];
`endif

  // RESET
  // Both banks are reset at the first edge. The proof task keeps the reset high after it, and the reset
  // task drops it at any edge, with pops of valid returns only, as the return crossbar makes them.
  logic [1:0] phase = 2'd0;       // before the reset edge, right after it, later

  always_ff @(posedge clk)
    if (phase != 2'd2)
      phase <= phase + 2'd1;

  always_comb begin
    assume (!scan_en);
    if (phase == 2'd0)
      assume (!rst_n);
`ifdef RESET
    if (return_pop)
      assume (return_valid[0]);
`else
    if (phase != 2'd0)
      assume (rst_n);
`endif
  end

  // Both offset banks see the same pins (asserted below), so they return the same word.
  always_comb
    assume (u_pointer.offset_word == u_head.offset_word);

  // MATCHING STATE
  // Registers without reset start equal after the reset edge, and so does the storage of the return
  // buffer, with the head where the read pointer points. Reset registers are equal by then anyway.
  localparam int INFO = 34 + TAG_WIDTH;

  logic [127:0] pointer_head_data;
  logic [127:0] pointer_tail_data;
  logic [INFO-1:0] pointer_head_info;
  logic [INFO-1:0] pointer_tail_info;
  logic         pointer_head_hit;
  logic         pointer_tail_hit;

  assign pointer_head_data = u_pointer.buffer_data[u_pointer.read_pointer];
  assign pointer_tail_data = u_pointer.buffer_data[!u_pointer.read_pointer];
  assign pointer_head_info = u_pointer.buffer_info[u_pointer.read_pointer];
  assign pointer_tail_info = u_pointer.buffer_info[!u_pointer.read_pointer];
  assign pointer_head_hit = u_pointer.buffer_hit[u_pointer.read_pointer];
  assign pointer_tail_hit = u_pointer.buffer_hit[!u_pointer.read_pointer];

  always_comb
    if (phase == 2'd1) begin
      assume (u_pointer.xbar_code == u_head.xbar_code);
      assume (u_pointer.xbar_tag == u_head.xbar_tag);
      assume (u_pointer.xbar_lane == u_head.xbar_lane);
      assume (u_pointer.hold_word == u_head.hold_word);
      for (int slot = 0; slot < 4; slot++)
        assume (u_pointer.page_tag[slot] == u_head.page_tag[slot]);
      assume (u_pointer.first_lane == u_head.first_lane);
      assume (u_pointer.first_tag == u_head.first_tag);
      assume (u_pointer.first_length == u_head.first_length);
      assume (u_pointer.first_offset == u_head.first_offset);
      assume (pointer_head_info == u_head.head_info);
      assume (pointer_tail_info == u_head.tail_info);
      assume (pointer_head_data == u_head.head_data);
      assume (pointer_tail_data == u_head.tail_data);
    end

  // SAME STATE AND OUTPUTS
  // After a reset in the middle of a run, the entries that are not held may sit the other way round,
  // so the reset task compares stored entries only while they are held, and the return fields only
  // while the return is valid.
  logic head_held;
  logic tail_held;
  logic return_compared;

  assign head_held = u_head.buffer_count != 2'd0;
  assign tail_held = u_head.buffer_count[1];

`ifdef RESET
  assign return_compared = return_valid[0];
`else
  assign return_compared = 1'b1;
`endif

  always_comb
    if (phase != 2'd0) begin
      assert (u_pointer.u_offset.enable == u_head.u_offset.enable);
      assert (u_pointer.u_offset.write_enable == u_head.u_offset.write_enable);
      assert (u_pointer.u_offset.address == u_head.u_offset.address);
      assert (u_pointer.u_offset.write_data == u_head.u_offset.write_data);

      assert (u_pointer.xbar_valid == u_head.xbar_valid);
      assert (u_pointer.xbar_fresh == u_head.xbar_fresh);
      assert (u_pointer.xbar_held == u_head.xbar_held);
      assert (u_pointer.xbar_code == u_head.xbar_code);
      assert (u_pointer.xbar_tag == u_head.xbar_tag);
      assert (u_pointer.xbar_lane == u_head.xbar_lane);
      assert (u_pointer.hold_word == u_head.hold_word);
      assert (u_pointer.page_pending == u_head.page_pending);
      assert (u_pointer.page_valid == u_head.page_valid);
      for (int slot = 0; slot < 4; slot++)
        assert (u_pointer.page_tag[slot] == u_head.page_tag[slot]);
      assert (u_pointer.first_valid == u_head.first_valid);
      assert (u_pointer.first_issued == u_head.first_issued);
      assert (u_pointer.first_lane == u_head.first_lane);
      assert (u_pointer.first_tag == u_head.first_tag);
      assert (u_pointer.first_length == u_head.first_length);
      assert (u_pointer.first_offset == u_head.first_offset);
      assert (u_pointer.retry_read == u_head.retry_read);
      assert (u_pointer.retry_hold == u_head.retry_hold);

      assert (u_pointer.buffer_count == u_head.buffer_count);
      assert (u_pointer.write_pointer == (u_pointer.read_pointer ^ u_pointer.buffer_count[0]));
      assert (u_head.head_valid == head_held);
      assert (pointer_head_hit == u_head.head_hit);
      assert (pointer_tail_hit == u_head.tail_hit);
`ifdef RESET
      if (head_held) begin
        assert (pointer_head_info == u_head.head_info);
        assert (pointer_head_data == u_head.head_data);
      end
      if (tail_held) begin
        assert (pointer_tail_info == u_head.tail_info);
        assert (pointer_tail_data == u_head.tail_data);
      end
`else
      assert (pointer_head_info == u_head.head_info);
      assert (pointer_tail_info == u_head.tail_info);
      assert (pointer_head_data == u_head.head_data);
      assert (pointer_tail_data == u_head.tail_data);
`endif

      assert (lookup_accept[0] == lookup_accept[1]);
      assert (read_valid[0] == read_valid[1]);
      assert (read_row[0] == read_row[1]);
      assert (return_valid[0] == return_valid[1]);
      assert (page_request[0] == page_request[1]);
      assert (page_number[0] == page_number[1]);
      assert (over_limit[0] == over_limit[1]);
      assert (idle[0] == idle[1]);
      if (return_compared) begin
        assert (return_lane[0] == return_lane[1]);
        assert (return_tag[0] == return_tag[1]);
        assert (return_length[0] == return_length[1]);
        assert (return_offset[0] == return_offset[1]);
        assert (return_data[0] == head_data);
      end
    end

endmodule
