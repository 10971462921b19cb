// A cache bank with and without the reset of retry_read, side by side, from one power-up state.
module bank_retry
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

  veleta_cache_bank u_reset (
    .clk, .rst_n, .scan_en, .job_start, .len_limit,
    .lookup_valid, .lookup_code, .lookup_tag, .lookup_lane, .lookup_accept (lookup_accept[0]),
    .read_valid (read_valid[0]), .read_row (read_row[0]), .read_grant, .read_data, .read_hit, .line_wait, .line_filled,
    .return_valid (return_valid[0]), .return_lane (return_lane[0]), .return_tag (return_tag[0]),
    .return_length (return_length[0]), .return_offset (return_offset[0]), .return_data (return_data[0]), .return_pop,
    .page_request (page_request[0]), .page_number (page_number[0]), .page_accept, .page_write, .page_word, .page_data,
    .page_done, .over_limit (over_limit[0]), .idle (idle[0])
  );

  veleta_cache_bank_mutant u_mutant (
    .clk, .rst_n, .scan_en, .job_start, .len_limit,
    .lookup_valid, .lookup_code, .lookup_tag, .lookup_lane, .lookup_accept (lookup_accept[1]),
    .read_valid (read_valid[1]), .read_row (read_row[1]), .read_grant, .read_data, .read_hit, .line_wait, .line_filled,
    .return_valid (return_valid[1]), .return_lane (return_lane[1]), .return_tag (return_tag[1]),
    .return_length (return_length[1]), .return_offset (return_offset[1]), .return_data (return_data[1]), .return_pop,
    .page_request (page_request[1]), .page_number (page_number[1]), .page_accept, .page_write, .page_word, .page_data,
    .page_done, .over_limit (over_limit[1]), .idle (idle[1])
  );

  always_comb
    assume (!scan_en);

  // The return crossbar pops only a valid return (return_mask), and the
  // data cache grants only a read that is asked for
  always_comb begin
    if (return_pop)
      assume (return_valid[0]);
    if (read_grant)
      assume (read_valid[0]);
  end

  // ONE POWER-UP STATE
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first) begin
      assume (u_reset.xbar_valid == u_mutant.xbar_valid);
      assume (u_reset.xbar_fresh == u_mutant.xbar_fresh);
      assume (u_reset.xbar_held == u_mutant.xbar_held);
      assume (u_reset.xbar_code == u_mutant.xbar_code);
      assume (u_reset.xbar_tag == u_mutant.xbar_tag);
      assume (u_reset.xbar_lane == u_mutant.xbar_lane);
      assume (u_reset.hold_word == u_mutant.hold_word);
      assume (u_reset.page_pending == u_mutant.page_pending);
      assume (u_reset.page_request == u_mutant.page_request);
      assume (u_reset.page_valid == u_mutant.page_valid);
      for (int slot = 0; slot < 4; slot++)
        assume (u_reset.page_tag[slot] == u_mutant.page_tag[slot]);
      assume (u_reset.first_valid == u_mutant.first_valid);
      assume (u_reset.first_issued == u_mutant.first_issued);
      assume (u_reset.first_lane == u_mutant.first_lane);
      assume (u_reset.first_tag == u_mutant.first_tag);
      assume (u_reset.first_length == u_mutant.first_length);
      assume (u_reset.first_offset == u_mutant.first_offset);
      assume (u_reset.retry_read == u_mutant.retry_read);
      assume (u_reset.retry_hold == u_mutant.retry_hold);
      assume (u_reset.buffer_count == u_mutant.buffer_count);
      assume (u_reset.head_valid == u_mutant.head_valid);
      assume (u_reset.head_hit == u_mutant.head_hit);
      assume (u_reset.tail_hit == u_mutant.tail_hit);
      assume (u_reset.head_info == u_mutant.head_info);
      assume (u_reset.tail_info == u_mutant.tail_info);
      assume (u_reset.head_data == u_mutant.head_data);
      assume (u_reset.tail_data == u_mutant.tail_data);
      assume (u_reset.u_xbar_gate.u_cell.enable_latched == u_mutant.u_xbar_gate.u_cell.enable_latched);
      assume (u_reset.u_hold_gate.u_cell.enable_latched == u_mutant.u_hold_gate.u_cell.enable_latched);
      assume (u_reset.u_first_gate.u_cell.enable_latched == u_mutant.u_first_gate.u_cell.enable_latched);
      assume (u_reset.g_page[0].u_page_gate.u_cell.enable_latched == u_mutant.g_page[0].u_page_gate.u_cell.enable_latched);
      assume (u_reset.g_page[1].u_page_gate.u_cell.enable_latched == u_mutant.g_page[1].u_page_gate.u_cell.enable_latched);
      assume (u_reset.g_page[2].u_page_gate.u_cell.enable_latched == u_mutant.g_page[2].u_page_gate.u_cell.enable_latched);
      assume (u_reset.g_page[3].u_page_gate.u_cell.enable_latched == u_mutant.g_page[3].u_page_gate.u_cell.enable_latched);
      assume (u_reset.u_head_info_gate.u_cell.enable_latched == u_mutant.u_head_info_gate.u_cell.enable_latched);
      assume (u_reset.u_head_data_gate.u_cell.enable_latched == u_mutant.u_head_data_gate.u_cell.enable_latched);
      assume (u_reset.u_tail_gate.u_cell.enable_latched == u_mutant.u_tail_gate.u_cell.enable_latched);
    end

  // OFFSET BANK
  // Both offset banks see the same pins (asserted below), so they return the same word.
  always_comb
    assume (u_reset.offset_word == u_mutant.offset_word);

  // SAME STATE
  // retry_read may differ only in the cycle after a reset edge, when the
  // return buffer is empty, and the head entry only while it is empty.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb begin
    assert (u_reset.u_offset.enable == u_mutant.u_offset.enable);
    assert (u_reset.u_offset.write_enable == u_mutant.u_offset.write_enable);
    assert (u_reset.u_offset.address == u_mutant.u_offset.address);
    assert (u_reset.u_offset.write_data == u_mutant.u_offset.write_data);

    assert (u_reset.xbar_valid == u_mutant.xbar_valid);
    assert (u_reset.xbar_fresh == u_mutant.xbar_fresh);
    assert (u_reset.xbar_held == u_mutant.xbar_held);
    assert (u_reset.xbar_code == u_mutant.xbar_code);
    assert (u_reset.xbar_tag == u_mutant.xbar_tag);
    assert (u_reset.xbar_lane == u_mutant.xbar_lane);
    assert (u_reset.hold_word == u_mutant.hold_word);
    assert (u_reset.page_pending == u_mutant.page_pending);
    assert (u_reset.page_valid == u_mutant.page_valid);
    for (int slot = 0; slot < 4; slot++)
      assert (u_reset.page_tag[slot] == u_mutant.page_tag[slot]);
    assert (u_reset.first_valid == u_mutant.first_valid);
    assert (u_reset.first_issued == u_mutant.first_issued);
    assert (u_reset.first_lane == u_mutant.first_lane);
    assert (u_reset.first_tag == u_mutant.first_tag);
    assert (u_reset.first_length == u_mutant.first_length);
    assert (u_reset.first_offset == u_mutant.first_offset);
    assert (u_reset.retry_hold == u_mutant.retry_hold);
    assert (u_reset.buffer_count == u_mutant.buffer_count);
    assert (u_reset.head_valid == u_mutant.head_valid);
    if (reset_seen) begin
      assert (u_reset.buffer_count != 2'd3);
      assert (u_reset.head_valid == (u_reset.buffer_count != 2'd0));
      if (u_reset.first_valid && u_reset.first_issued)
        assert (u_reset.buffer_count != 2'd2);
    end
    if (u_reset.retry_read != u_mutant.retry_read)
      assert (reset_seen && u_reset.buffer_count == 2'd0);
    assert (u_reset.head_info == u_mutant.head_info);
    assert (u_reset.tail_info == u_mutant.tail_info);
    assert (u_reset.tail_hit == u_mutant.tail_hit);
    assert (u_reset.tail_data == u_mutant.tail_data);
    if (!reset_seen || u_reset.buffer_count != 2'd0) begin
      assert (u_reset.head_hit == u_mutant.head_hit);
      assert (u_reset.head_data == u_mutant.head_data);
    end

    // Every output in every cycle, and the return data whenever it is valid
    assert (lookup_accept[0] == lookup_accept[1]);
    assert (read_valid[0] == read_valid[1]);
    assert (read_row[0] == read_row[1]);
    assert (return_valid[0] == return_valid[1]);
    assert (return_lane[0] == return_lane[1]);
    assert (return_tag[0] == return_tag[1]);
    assert (return_length[0] == return_length[1]);
    assert (return_offset[0] == return_offset[1]);
    assert (page_request[0] == page_request[1]);
    assert (page_number[0] == page_number[1]);
    assert (over_limit[0] == over_limit[1]);
    assert (idle[0] == idle[1]);
`ifdef PLANTED
    assert (return_data[0] == return_data[1]);
`else
    if (return_valid[0])
      assert (return_data[0] == return_data[1]);
`endif
  end

endmodule
