// Output stage of one lane: end offsets, tail reads and byte packing into 32-byte beats.
module veleta_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic [26:0]  out_base,         // bits 31:5

  // rows from the lane
  input  logic         lane_valid,
  output logic         lane_ready,
  input  logic [1:0]   lane_keep,
  input  logic         lane_last,
  input  logic [15:0]  lane_length,
  input  logic [47:0]  lane_offset,
  input  logic [255:0] lane_data,

  // offset replies
  output logic         ofs_valid,
  input  logic         ofs_ready,
  output logic [63:0]  ofs,
  output logic [1:0]   ofs_keep,
  output logic         ofs_last,

  // tail reads
  output logic [1:0]   tail_req_valid,
  output logic [39:0]  tail_req_row,
  input  logic [1:0]   tail_req_grant,
  input  logic [1:0]   tail_rsp_valid,
  input  logic [1:0]   tail_rsp_hit,
  input  logic [255:0] tail_rsp_data,

  // beats to the write master
  output logic         beat_valid,
  input  logic         beat_grant,
  output logic [26:0]  beat_address,     // bits 31:5
  output logic [255:0] beat_data,
  output logic [31:0]  beat_strobe,

  output logic         drained
);

  function automatic logic [4:0] chunk_count(input logic keep, input logic [7:0] length);
    if (!keep) begin
      return 5'd0;
    end
    if (length > 8'd16) begin
      return 5'd16;
    end
    return length[4:0];
  endfunction

  function automatic logic [127:0] rotate_bytes(input logic [127:0] row, input int amount);
    return (row << (8 * amount)) | (row >> (128 - 8 * amount));
  endfunction

  // Rotates a heap row left by whole bytes in three steps of base 3 (0/1/2,
  // 0/3/6 and 0/9). Each step is an AND-OR over enabled one-hot selects, not
  // a mux on the amount bits, because that maps to one AO222 or AO22 per bit.
  // The result is zero when enable is low.
  function automatic logic [127:0] rotate_row(input logic [127:0] row, input logic [3:0] amount,
                                              input logic enable);
    logic [2:0]   ones;
    logic [2:0]   threes;
    logic [1:0]   nines;
    logic [127:0] step1;
    logic [127:0] step2;

    ones   = '0;
    threes = '0;
    nines  = '0;
    ones[2'(amount % 4'd3)]            = enable;
    threes[2'((amount / 4'd3) % 4'd3)] = enable;
    nines[1'(amount / 4'd9)]           = enable;

    step1 = ({128{ones[0]}} & row) | ({128{ones[1]}} & rotate_bytes(row, 1)) | ({128{ones[2]}} & rotate_bytes(row, 2));
    step2 = ({128{threes[0]}} & step1) | ({128{threes[1]}} & rotate_bytes(step1, 3)) | ({128{threes[2]}} & rotate_bytes(step1, 6));
    return ({128{nines[0]}} & step2) | ({128{nines[1]}} & rotate_bytes(step2, 9));
  endfunction

  // Thermometer code: bit q is set when q >= value.
  function automatic logic [31:0] at_or_above(input logic [4:0] value);
    logic [31:0] result;
    for (int position = 0; position < 32; position++) begin
      result[position] = 5'(position) >= value;
    end
    return result;
  endfunction

  // PACKING STATE
  logic [4:0]   fill_position;             // next byte within the open beat
  logic [1:0]   full_beats;                // complete beats waiting in the slots
  logic [2:0]   head_slot;                 // one-hot, oldest beat
  logic [4:0]   head_low;                  // first byte of the head beat not yet written out
  logic [26:0]  head_address;
  logic         room;

  assign room = full_beats != 2'd2;

  // TAIL AND REPLY STATE
  logic         row0_packed;               // row 0 packed, row 1 still in the input register
  logic         tail_active;
  logic [3:0]   tail_rows_left;            // tail rows not yet packed
  logic [3:0]   request_rows_left;         // tail rows not yet requested
  logic [3:0]   tail_last_count;           // bytes in the last tail row, 0 for 16
  logic [19:0]  tail_row;                  // next tail row to pack
  logic [19:0]  request_row;
  logic         drop_now;
  logic         drop_next;
  logic         reply_skid_valid;
  logic         last_taken;

  // INPUT REGISTER
  // The lane's beat is registered before any packing logic, with one skid
  // entry (the queued beat) behind it.
  logic         pair_valid;
  logic         pair_ready;
  logic         take_pair;
  logic         pair_load;
  logic         pair_clk;
  logic [1:0]   pair_keep;
  logic         pair_last;
  logic [15:0]  pair_length;
  logic [47:0]  pair_offset;
  logic [255:0] pair_data;
  logic         queue_valid;
  logic         queue_load;
  logic         queue_clk;
  logic [1:0]   queued_keep;
  logic         queued_last;
  logic [15:0]  queued_length;
  logic [47:0]  queued_offset;
  logic [255:0] queued_data;

  assign pair_load  = (!pair_valid || take_pair) && (queue_valid || lane_valid);
  assign queue_load = lane_valid && !queue_valid && pair_valid && !take_pair;

  // lane_ready is always the inverse of queue_valid. It is kept as a flop of
  // its own that drives only the lane's port, because the lane uses it
  // combinationally and the select fanout of queue_valid would delay it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      queue_valid <= 1'b0;
      lane_ready  <= 1'b1;
    end else begin
      if (!pair_valid || take_pair) begin
        pair_valid <= queue_valid || lane_valid;
      end
      queue_valid <= queue_valid ? !take_pair : queue_load;
      lane_ready  <= lane_ready ? !queue_load : take_pair;
    end
  end

  // Keep and last are reset as in the lane, because the pair hold reads them
  // whether or not the register is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_keep <= '0;
      pair_last <= 1'b0;
    end else if (pair_load) begin
      pair_keep <= queue_valid ? queued_keep : lane_keep;
      pair_last <= queue_valid ? queued_last : lane_last;
    end
  end

  veleta_clock_gate u_pair_clock_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_length <= queue_valid ? queued_length : lane_length;
    pair_offset <= queue_valid ? queued_offset : lane_offset;
    pair_data   <= queue_valid ? queued_data : lane_data;
  end

  veleta_clock_gate u_queue_clock_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queued_keep   <= lane_keep;
    queued_last   <= lane_last;
    queued_length <= lane_length;
    queued_offset <= lane_offset;
    queued_data   <= lane_data;
  end

  // PAIR ROWS
  logic [7:0]   length0;
  logic [7:0]   length1;
  logic [23:0]  offset0;
  logic [23:0]  offset1;
  logic         long0;
  logic         long1;
  logic         hold_pair;
  logic         pair_pack;

  assign length0 = pair_length[7:0];
  assign length1 = pair_length[15:8];
  assign offset0 = pair_offset[23:0];
  assign offset1 = pair_offset[47:24];
  assign long0   = pair_keep[0] && length0 > 8'd16;
  assign long1   = pair_keep[1] && length1 > 8'd16;

  // When row 0 is long, only its first chunk is packed and the pair is left
  // in the input register until the handshake. Row 1 is packed from there
  // once the tail of row 0 is done.
  assign hold_pair  = !row0_packed && long0 && pair_keep[1];
  assign pair_pack  = pair_valid && !tail_active && room && !reply_skid_valid;
  assign pair_ready = !tail_active && room && !reply_skid_valid && !hold_pair;
  assign take_pair  = pair_valid && pair_ready;

  // TAIL RESPONSE
  logic         response_live;
  logic         accept_row0;
  logic         accept_row1;
  logic         reject;
  logic [4:0]   tail_last_bytes;
  logic [4:0]   tail_count0;
  logic [4:0]   tail_count1;
  logic [3:0]   tail_rows_after;

  assign response_live   = tail_active && tail_rsp_valid[0] && !drop_now;
  assign accept_row0     = response_live && tail_rsp_hit[0] && room;
  assign accept_row1     = accept_row0 && tail_rsp_valid[1] && tail_rsp_hit[1];
  assign reject          = response_live && !(accept_row0 && (accept_row1 || !tail_rsp_valid[1]));
  assign tail_last_bytes = {tail_last_count == 4'd0, tail_last_count};
  assign tail_count0     = tail_rows_left == 4'd1 ? tail_last_bytes : 5'd16;
  assign tail_count1     = tail_rows_left == 4'd2 ? tail_last_bytes : 5'd16;
  assign tail_rows_after = tail_rows_left - 4'(accept_row0) - 4'(accept_row1);

  // CHUNK SELECT
  // Chunk A (row 0) and chunk B (row 1) are packed in this order at the fill
  // position. The counts do not depend on the handshakes, which only gate the
  // writes.
  logic         pick_pair;
  logic [127:0] chunk_a_data;
  logic [3:0]   chunk_a_start;
  logic [4:0]   chunk_a_count;
  logic         chunk_a_taken;
  logic [127:0] chunk_b_data;
  logic [3:0]   chunk_b_start;
  logic [4:0]   chunk_b_count;
  logic         chunk_b_taken;

  assign pick_pair    = !tail_active && pair_valid;
  assign chunk_a_data = ({128{tail_active}} & tail_rsp_data[127:0]) | ({128{pick_pair}} & pair_data[127:0]);
  assign chunk_b_data = ({128{tail_active}} & tail_rsp_data[255:128]) | ({128{pick_pair}} & pair_data[255:128]);

  always_comb begin
    if (tail_active) begin
      chunk_a_start = 4'd0;
      chunk_a_count = tail_count0;
      chunk_a_taken = accept_row0;
      chunk_b_start = 4'd0;
      chunk_b_count = tail_count1;
      chunk_b_taken = accept_row1;
    end else begin
      chunk_a_start = offset0[3:0];
      chunk_a_count = row0_packed ? 5'd0 : chunk_count(pair_keep[0], length0);
      chunk_a_taken = pair_pack;
      chunk_b_start = offset1[3:0];
      chunk_b_count = !row0_packed && long0 ? 5'd0 : chunk_count(pair_keep[1], length1);
      chunk_b_taken = pair_pack;
    end
  end

  // BYTE ALIGNMENT
  // A chunk never holds more than 16 bytes, so rotating it within one heap
  // row and repeating that row over the beat puts every byte in place.
  logic [5:0]   split_position;
  logic [5:0]   end_position;
  logic [5:0]   fill_sum;
  logic [31:0]  above_fill;
  logic [31:0]  below_split;
  logic [31:0]  below_end;
  logic [31:0]  from_a;
  logic [31:0]  from_b;
  logic [127:0] aligned_a;
  logic [127:0] aligned_b;
  logic [255:0] packed_data;

  assign split_position = 6'(fill_position) + 6'(chunk_a_count);
  assign end_position   = split_position + 6'(chunk_b_count);
  assign fill_sum       = chunk_b_taken ? end_position : chunk_a_taken ? split_position : 6'(fill_position);
  assign above_fill     = at_or_above(fill_position);
  assign below_split    = ~at_or_above(split_position[4:0]);
  assign below_end      = ~at_or_above(end_position[4:0]);
  assign from_a         = split_position[5] ? above_fill | below_split : above_fill & below_split;
  assign from_b         = (end_position[5] ? above_fill | below_end : above_fill & below_end) & ~from_a;
  assign aligned_a      = rotate_row(chunk_a_data, fill_position[3:0] - chunk_a_start, tail_active || pair_valid);
  assign aligned_b      = rotate_row(chunk_b_data, fill_position[3:0] + chunk_a_count[3:0] - chunk_b_start,
                                     tail_active || pair_valid);

  for (genvar position = 0; position < 32; position++) begin : g_pack
    assign packed_data[8*position +: 8] = ({8{from_a[position]}} & aligned_a[8*(position % 16) +: 8])
                                        | ({8{from_b[position]}} & aligned_b[8*(position % 16) +: 8]);
  end

  // SLOTS
  // A pack writes every byte of the open slot from the fill position up and
  // every byte of the spill slot below it. Bytes past the packed chunks are
  // don't-care: the strobes come from the positions, and later packs
  // overwrite them. Bytes below the fill position belong to the next beat.
  logic              packing;
  logic [2:0]        open_slot;
  logic [2:0]        spill_slot;
  logic [2:0][255:0] slot_data;

  assign packing = chunk_a_taken || chunk_b_taken;

  always_comb begin
    case (full_beats)
      2'd0:    open_slot = head_slot;
      2'd1:    open_slot = {head_slot[1:0], head_slot[2]};
      default: open_slot = {head_slot[0], head_slot[2:1]};
    endcase
  end

  assign spill_slot = {open_slot[1:0], open_slot[2]};

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic [31:0] slot_write;

    assign slot_write = {32{packing}} & (({32{open_slot[slot]}} & above_fill) | ({32{spill_slot[slot]}} & ~above_fill));

    for (genvar position = 0; position < 32; position++) begin : g_byte
      logic       byte_clk;
      logic [7:0] stored;

      veleta_clock_gate u_byte_clock_gate (
        .clk         (clk),
        .enable      (slot_write[position]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        stored <= packed_data[8*position +: 8];
      end

      assign slot_data[slot][8*position +: 8] = stored;
    end
  end

  // BEAT OFFER
  // A complete beat is offered at once. A partial one is offered only when
  // nothing is packed in this cycle and no tail or held pair is waiting, so an
  // isolated row reaches the write master in the cycle after it is packed.
  // The head beat holds bytes head_low up to the fill position, or up to its
  // end once it is complete.
  logic head_open;
  logic head_written;
  logic nothing_to_pack;
  logic emit;
  logic emit_full;

  assign head_open       = full_beats == 2'd0;
  assign head_written    = !head_open || head_low < fill_position;
  assign nothing_to_pack = !pair_pack && !tail_active && !row0_packed;
  assign beat_valid      = !head_open || (head_written && nothing_to_pack);
  assign beat_address    = head_address;
  assign beat_strobe     = at_or_above(head_low) & (head_open ? ~above_fill : '1);
  assign emit            = beat_valid && beat_grant;
  assign emit_full       = emit && !head_open;

  always_comb begin
    beat_data = '0;
    for (int slot = 0; slot < 3; slot++) begin
      beat_data = beat_data | ({256{head_slot[slot]}} & slot_data[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_position <= '0;
      full_beats    <= '0;
      head_slot     <= 3'b001;
      head_low      <= '0;
      head_address  <= '0;
    end else if (job_start) begin
      fill_position <= '0;
      full_beats    <= '0;
      head_slot     <= 3'b001;
      head_low      <= '0;
      head_address  <= out_base;
    end else begin
      fill_position <= fill_sum[4:0];
      full_beats    <= full_beats + 2'(fill_sum[5]) - 2'(emit_full);
      if (emit_full) begin
        head_slot    <= {head_slot[1:0], head_slot[2]};
        head_low     <= '0;
        head_address <= head_address + 27'd1;
      end else if (emit) begin
        head_low <= fill_position;
      end
    end
  end

  // PAIR HOLD
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      row0_packed <= 1'b0;
    end else if (take_pair) begin
      row0_packed <= 1'b0;
    end else if (pair_pack && hold_pair) begin
      row0_packed <= 1'b1;
    end
  end

  // TAIL READS
  // Responses come two cycles after the grant. A miss, or a response that
  // finds no free slot, is rejected: the two grants still in flight are
  // dropped and the requests restart at the first row not packed.
  logic        tail_begin;
  logic [7:0]  tail_begin_length;
  logic [19:0] tail_begin_row;
  logic [19:0] tail_row_after;

  always_comb begin
    tail_begin        = 1'b0;
    tail_begin_length = length1;
    tail_begin_row    = offset1[23:4];
    if (pair_pack && !row0_packed && long0) begin
      tail_begin        = 1'b1;
      tail_begin_length = length0;
      tail_begin_row    = offset0[23:4];
    end else if (pair_pack && long1) begin
      tail_begin = 1'b1;
    end
  end

  assign tail_req_valid[0] = tail_active && request_rows_left != 4'd0 && room;
  assign tail_req_valid[1] = tail_req_valid[0] && request_rows_left != 4'd1;
  assign tail_req_row      = {request_row + 20'd1, request_row};
  assign tail_row_after    = accept_row1 ? tail_row + 20'd2 : accept_row0 ? tail_row + 20'd1 : tail_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      drop_now    <= 1'b0;
      drop_next   <= 1'b0;
    end else begin
      drop_now  <= drop_next || reject;
      drop_next <= reject;
      if (tail_begin) begin
        tail_active <= 1'b1;
      end else if (accept_row0 && tail_rows_after == 4'd0) begin
        tail_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_begin) begin
      tail_rows_left    <= 4'((tail_begin_length - 8'd1) >> 4);
      request_rows_left <= 4'((tail_begin_length - 8'd1) >> 4);
      tail_last_count   <= tail_begin_length[3:0];
      tail_row          <= tail_begin_row + 20'd1;
      request_row       <= tail_begin_row + 20'd1;
    end else begin
      tail_rows_left <= tail_rows_after;
      tail_row       <= tail_row_after;
      if (reject) begin
        request_rows_left <= tail_rows_after;
        request_row       <= tail_row_after;
      end else if (tail_req_grant[1]) begin
        request_rows_left <= request_rows_left - 4'd2;
        request_row       <= request_row + 20'd2;
      end else if (tail_req_grant[0]) begin
        request_rows_left <= request_rows_left - 4'd1;
        request_row       <= request_row + 20'd1;
      end
    end
  end

  // OFFSET REPLIES
  // The upper half of the reply register always holds the end offset of the
  // last row replied, so it doubles as the running offset. The skid register
  // keeps only lengths, and its offsets are summed when it is moved out.
  logic        reply_out_clk;
  logic        reply_skid_clk;
  logic        reply_load;
  logic        skid_load;
  logic [18:0] reply_skid;                 // last, keep, lengths
  logic [18:0] reply_source;
  logic [7:0]  add0;
  logic [7:0]  add1;
  logic [9:0]  low_sum0;
  logic [9:0]  low_sum1;
  logic [9:0]  save_sum;
  logic [9:0]  save_majority;
  logic [9:0]  save_carry;
  logic [22:0] high_next;
  logic [31:0] end0;
  logic [31:0] end1;

  assign reply_source = reply_skid_valid ? reply_skid : {pair_last, pair_keep, pair_length};
  assign add0         = reply_source[16] ? reply_source[7:0] : 8'd0;
  assign add1         = reply_source[17] ? reply_source[15:8] : 8'd0;
  assign low_sum0     = 10'(ofs[40:32]) + 10'(add0);

  // Both end offsets come from the running offset through one carry chain each. The second one
  // adds its two lengths in carry-save form first, so it does not wait for the first sum.
  assign save_sum      = 10'(ofs[40:32]) ^ 10'(add0) ^ 10'(add1);
  assign save_majority = (10'(ofs[40:32]) & 10'(add0)) | (10'(ofs[40:32]) & 10'(add1)) | (10'(add0) & 10'(add1));
  assign save_carry    = {save_majority[8:0], 1'b0};
  assign low_sum1      = save_sum + save_carry;
  assign high_next    = ofs[63:41] + 23'd1;
  assign end0         = {low_sum0[9] ? high_next : ofs[63:41], low_sum0[8:0]};
  assign end1         = {low_sum1[9] ? high_next : ofs[63:41], low_sum1[8:0]};
  assign reply_load   = (!ofs_valid || ofs_ready) && (reply_skid_valid || take_pair);
  assign skid_load    = ofs_valid && !ofs_ready && take_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofs_valid        <= 1'b0;
      reply_skid_valid <= 1'b0;
      last_taken       <= 1'b0;
    end else begin
      if (!ofs_valid || ofs_ready) begin
        ofs_valid        <= reply_skid_valid || take_pair;
        reply_skid_valid <= 1'b0;
      end else begin
        reply_skid_valid <= reply_skid_valid || take_pair;
      end
      if (job_start) begin
        last_taken <= 1'b0;
      end else if (take_pair) begin
        last_taken <= last_taken || pair_last;
      end
    end
  end

  veleta_clock_gate u_reply_out_clock_gate (
    .clk         (clk),
    .enable      (reply_load || job_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_out_clk)
  );

  veleta_clock_gate u_reply_skid_clock_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (reply_skid_clk)
  );

  always_ff @(posedge reply_out_clk) begin
    if (!rst_n || job_start) begin
      ofs      <= '0;
      ofs_keep <= '0;
      ofs_last <= 1'b0;
    end else begin
      ofs      <= {end1, end0};
      ofs_keep <= reply_source[17:16];
      ofs_last <= reply_source[18];
    end
  end

  always_ff @(posedge reply_skid_clk) begin
    reply_skid <= {pair_last, pair_keep, pair_length};
  end

  // DRAIN
  assign drained = last_taken && !tail_active && !row0_packed && !ofs_valid && !reply_skid_valid
                 && head_open && head_low == fill_position;

endmodule
