// Cache bank: offset page lookup, first-row read and the two-entry return buffer.
module veleta_cache_bank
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
  output logic         lookup_accept,

  output logic         read_valid,
  output logic [19:0]  read_row,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         read_hit,
  input  logic         line_wait,
  input  logic         line_filled,

  output logic         return_valid,
  output logic [1:0]   return_lane,
  output logic [TAG_WIDTH-1:0] return_tag,
  output logic [7:0]   return_length,
  output logic [23:0]  return_offset,
  output logic [127:0] return_data,
  input  logic         return_pop,

  output logic         page_request,
  output logic [23:0]  page_number,
  input  logic         page_accept,
  input  logic         page_write,
  input  logic [5:0]   page_word,
  input  logic [31:0]  page_data,
  input  logic         page_done,

  output logic         over_limit,
  output logic         idle
);

  // CROSSBAR REGISTER
  logic        xbar_valid;
  logic [29:0] xbar_code;
  logic [TAG_WIDTH-1:0] xbar_tag;
  logic [1:0]  xbar_lane;
  logic        xbar_fresh;          // offset word was read at the last edge
  logic        xbar_held;           // offset word is in the hold register
  logic [31:0] hold_word;
  logic [31:0] xbar_word;
  logic        xbar_clk;
  logic        hold_clk;
  logic        xbar_load;
  logic        xbar_ready;
  logic        xbar_move;
  logic        intake_open;

  // PAGE TAGS
  logic [3:0]  page_valid;
  logic [19:0] page_tag [4];
  logic [3:0]  page_tag_clk;
  logic [1:0]  page_slot;
  logic        page_hit;
  logic        page_miss;
  logic        page_pending;

  // OFFSET BANK
  logic        offset_read;
  logic        offset_reread;
  logic [5:0]  held_word_address;
  logic [5:0]  offset_word_address;
  logic [1:0]  offset_slot;
  logic [31:0] offset_word;

  // FIRST-ROW READ
  logic        first_valid;
  logic        first_issued;        // data bank read granted, data arrives in this cycle
  logic        first_waiting;
  logic [1:0]  first_lane;
  logic [TAG_WIDTH-1:0] first_tag;
  logic [7:0]  first_length;
  logic [23:0] first_offset;
  logic        first_clk;
  logic        first_request;
  logic        xbar_request;
  logic        early_select;
  logic [19:0] early_row;

  // RETURN BUFFER
  localparam int INFO = 34 + TAG_WIDTH;

  logic [1:0]   buffer_count;
  logic [1:0]   count_next;
  logic         buffer_write;
  logic         head_write;         // the read goes to the head
  logic         tail_write;
  logic         head_shift;         // the head takes the tail
  logic         tail_read;          // the tail takes the read data
  logic         head_info_load;
  logic         head_data_load;
  logic         tail_load;
  logic [INFO-1:0] read_info;       // lane, tag, length, offset
  logic [INFO-1:0] head_info;
  logic [INFO-1:0] tail_info;
  logic [127:0] head_data;
  logic [127:0] tail_data;
  logic         head_hit;
  logic         tail_hit;
  logic         head_info_clk;
  logic         head_data_clk;
  logic         tail_clk;
  logic         buffer_credit;
  logic         head_valid;
  logic         head_missed;
  logic [23:0]  head_offset;

  // HEAD RETRY
  logic        retry_request;
  logic        retry_read;
  logic        retry_hold;

  // PAGE HIT
  assign page_slot = xbar_code[9:8];
  assign page_hit = page_valid[page_slot] & (page_tag[page_slot] == xbar_code[29:10]);
  assign page_miss = xbar_valid & ~page_hit & ~page_pending;

  // LOOKUP INTAKE
  // A lookup with its word leaves the crossbar register whenever the first-row register is not waiting,
  // granted or not. The intake then never depends on the data bank grant, which arrives late from the
  // offset bank output.
  assign first_waiting = first_valid & ~first_issued;
  assign xbar_ready = xbar_valid & page_hit & (xbar_fresh | xbar_held);
  assign xbar_move = xbar_ready & ~first_waiting;
  assign intake_open = ~buffer_count[1] & ~head_missed;
  assign lookup_accept = (~xbar_valid | xbar_move) & intake_open;
  assign xbar_load = lookup_valid & lookup_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
      xbar_fresh <= 1'b0;
      xbar_held <= 1'b0;
    end else begin
      xbar_valid <= xbar_load | (xbar_valid & ~xbar_move);
      xbar_fresh <= offset_read;
      xbar_held <= ~xbar_move & ~page_miss & (xbar_held | (xbar_fresh & page_hit));
    end
  end

  veleta_clock_gate u_xbar_gate (
    .clk         (clk),
    .enable      (xbar_load),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    xbar_code <= lookup_code;
    xbar_tag <= lookup_tag;
    xbar_lane <= lookup_lane;
  end

  // A fresh word that cannot move on is kept here, so the offset bank never reads a lookup twice.
  veleta_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (xbar_fresh & page_hit & first_waiting),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= offset_word;
  end

  assign xbar_word = xbar_fresh ? offset_word : hold_word;

  // OFFSET BANK ACCESS
  // A lookup parked on a page miss reads its word once the page is valid again.
  assign offset_reread = xbar_valid & ~xbar_fresh & ~xbar_held & page_hit;
  assign offset_read = xbar_load | offset_reread;
  assign offset_slot = xbar_load ? lookup_code[9:8] : xbar_code[9:8];
  assign held_word_address = page_write ? page_word : xbar_code[5:0];
  assign offset_word_address = xbar_load ? lookup_code[5:0] : held_word_address;

  veleta_sram_256x32 u_offset (
    .clk          (clk),
    .enable       (offset_read | page_write),
    .write_enable (page_write),
    .address      ({offset_slot, offset_word_address}),
    .write_data   (page_data),
    .read_data    (offset_word)
  );

  // DATA BANK REQUEST
  // A missed head of the buffer retries after a line fill ends, then keeps its request up until granted.
  // It goes ahead of a waiting first row, which goes ahead of the crossbar register.
  assign head_missed = head_valid & ~head_hit;
  assign head_offset = head_info[23:0];
  assign retry_request = head_missed & ~retry_read & (~line_wait | line_filled | retry_hold);

  // Room is counted for the read that lands in the buffer two edges later, without the pop at that edge.
  assign buffer_write = first_valid & first_issued;
  assign buffer_credit = ({1'b0, buffer_count} + {2'b00, buffer_write} - {2'b00, return_pop}) < 3'd2;

  assign first_request = first_waiting & buffer_credit & ~retry_request;
  assign xbar_request = xbar_move & buffer_credit & ~retry_request;
  assign read_valid = retry_request | first_request | xbar_request;

  // The offset bank output drives the last mux, and every other row comes from flops.
  assign early_select = retry_request | first_waiting | ~xbar_fresh;
  assign early_row = retry_request ? head_offset[23:4] : (first_waiting ? first_offset[23:4] : hold_word[23:4]);
  assign read_row = early_select ? early_row : offset_word[23:4];

  // OVER-LIMIT COMPARE
  // A word is fresh with its page valid exactly once per lookup.
  assign over_limit = xbar_valid & xbar_fresh & page_hit & (offset_word[31:24] > len_limit);

  // PAGE FILL
  // The slot is marked absent from the request on, because only the parked lookup reads this bank meanwhile.
  assign page_number = xbar_code[29:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_pending <= 1'b0;
      page_request <= 1'b0;
    end else begin
      page_pending <= page_miss | (page_pending & ~page_done);
      page_request <= page_miss | (page_request & ~page_accept);
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_page
    logic [19:0] stored_tag;

    always_ff @(posedge clk) begin
      if (!rst_n || job_start) begin
        page_valid[slot] <= 1'b0;
      end else if (page_miss && page_slot == 2'(slot)) begin
        page_valid[slot] <= 1'b0;
      end else if (page_done && page_slot == 2'(slot)) begin
        page_valid[slot] <= 1'b1;
      end
    end

    veleta_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (page_miss & (page_slot == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (page_tag_clk[slot])
    );

    always_ff @(posedge page_tag_clk[slot]) begin
      stored_tag <= xbar_code[29:10];
    end

    assign page_tag[slot] = stored_tag;
  end

  // FIRST-ROW READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_issued <= 1'b0;
      retry_read <= 1'b0;
      retry_hold <= 1'b0;
    end else begin
      first_valid <= xbar_move | first_waiting;
      first_issued <= read_grant & ~retry_request;
      retry_read <= retry_request & read_grant;
      retry_hold <= retry_request & ~read_grant;
    end
  end

  veleta_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (xbar_move),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_lane <= xbar_lane;
    first_tag <= xbar_tag;
    first_length <= xbar_word[31:24];
    first_offset <= xbar_word[23:0];
  end

  // RETURN BUFFER
  // A read goes to the head when the buffer is empty after this edge's pop, and to the tail otherwise.
  // A pop moves the tail to the head. The tail takes the old head at the same edge only so that the return
  // fields of an empty buffer match those of a buffer read through a pointer, which the return head proof checks.
  assign count_next = buffer_count + {1'b0, buffer_write} - {1'b0, return_pop};
  assign head_write = buffer_write & (buffer_count[0] == return_pop);
  assign tail_write = buffer_write & (buffer_count[0] != return_pop);
  assign head_shift = return_pop & ~head_write;
  assign tail_read = tail_write | (return_pop & retry_read);
  assign head_info_load = return_pop | head_write;
  assign head_data_load = head_info_load | retry_read;
  assign tail_load = return_pop | tail_write;
  assign read_info = {first_lane, first_tag, first_length, first_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      buffer_count <= count_next;
      head_valid <= (count_next != 2'd0);
    end
  end

  // HEAD ENTRY
  // A retry read rewrites the head's data and hit flag, or the tail's when the head is popped at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_hit <= 1'b0;
    end else if (head_data_load) begin
      head_hit <= head_shift ? tail_hit : read_hit;
    end
  end

  veleta_clock_gate u_head_info_gate (
    .clk         (clk),
    .enable      (head_info_load),
    .test_enable (scan_en),
    .gated_clk   (head_info_clk)
  );

  veleta_clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      (head_data_load),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_info_clk) begin
    head_info <= head_shift ? tail_info : read_info;
  end

  always_ff @(posedge head_data_clk) begin
    head_data <= head_shift ? tail_data : read_data;
  end

  // TAIL ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_hit <= 1'b0;
    end else if (tail_load) begin
      tail_hit <= tail_read ? read_hit : head_hit;
    end
  end

  veleta_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_info <= tail_write ? read_info : head_info;
    tail_data <= tail_read ? read_data : head_data;
  end

  // RETURN
  assign return_valid = head_valid & head_hit;
  assign return_lane = head_info[INFO-1 -: 2];
  assign return_tag = head_info[32 +: TAG_WIDTH];
  assign return_length = head_info[31:24];
  assign return_offset = head_offset;
  assign return_data = head_data;

  assign idle = ~xbar_valid & ~first_valid & ~head_valid;

endmodule
