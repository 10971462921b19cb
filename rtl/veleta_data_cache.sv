// Direct-mapped heap line cache held in four identical data banks.
module veleta_data_cache (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          job_start,

  input  logic [3:0]    bank_read_valid,
  input  logic [79:0]   bank_read_row,
  output logic [3:0]    bank_read_grant,

  input  logic [7:0]    tail_req_valid,
  input  logic [159:0]  tail_req_row,
  output logic [7:0]    tail_req_grant,
  output logic [7:0]    tail_rsp_valid,
  output logic [7:0]    tail_rsp_hit,
  output logic [1023:0] tail_rsp_data,

  output logic [511:0]  read_data,         // [128*k +: 128] answers cache bank k
  output logic [3:0]    read_hit,

  output logic          line_request,
  output logic [15:0]   line_number,
  input  logic          line_accept,
  output logic          line_wait,
  output logic          line_filled,
  input  logic          line_write,
  input  logic [3:0]    line_row,
  input  logic          line_last,
  input  logic [127:0]  line_data,

  output logic          idle
);

  // REQUESTERS
  // Requester 0 of data bank k is cache bank k, and requester r of 1 to 4 is output stage r - 1.
  logic [19:0] want;                // [5*bank + requester]
  logic [19:0] win;
  logic [19:0] served;
  logic [15:0] first_at;            // [4*bank + stage] request 0 of the stage addresses the bank
  logic [15:0] second_at;
  logic [3:0]  stage_first_grant;
  logic [3:0]  stage_second_grant;
  logic [19:0] requester_row [20];

  // LINE TAGS
  logic        line_busy;
  logic [15:0] line_valid;
  logic [11:0] line_tag [16];
  logic [15:0] tag_clk;
  logic [3:0]  fill_index;
  logic        first_row;
  logic        last_row;

  // ACCESSES
  logic [3:0]  data_enable;
  logic [31:0] data_address;
  logic [3:0]  access_valid;
  logic [15:0] access_line [4];     // heap row bits [19:4]
  logic [3:0]  hit;
  logic [3:0]  miss;
  logic        fill_start;

  // MISS QUEUE
  localparam int MISS_DEPTH = 8;

  logic [3:0]            miss_pick;
  logic [15:0]           miss_line;
  logic                  staged_valid;
  logic [15:0]           staged_line;
  logic                  miss_known;     // line already queued or being filled
  logic                  miss_push;
  logic [MISS_DEPTH-1:0] queue_valid;
  logic [15:0]           queue_line [MISS_DEPTH];
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;

  // TAIL PIPELINE
  logic [7:0]   tail_pending;
  logic [1:0]   tail_bank [4];      // data bank of request 0 of each output stage
  logic [1:0]   tail_rsp_bank [4];
  logic [3:0]   tail_access;
  logic [3:0]   tail_clk;
  logic [127:0] tail_data [4];

  // REQUEST DECODE
  // Every data bank holds every cached row, so cache bank k always reads data bank k. Tail rows keep
  // the row interleave (row R in data bank R[1:0]) to spread the two reads of a stage over two banks.
  for (genvar bank = 0; bank < 4; bank++) begin : g_decode
    assign want[5*bank] = bank_read_valid[bank];
    assign served[5*bank] = win[5*bank];
    assign requester_row[5*bank] = bank_read_row[20*bank +: 20];

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      localparam int F = 4*bank + stage;

      assign first_at[F] = tail_req_valid[2*stage] & (tail_req_row[40*stage +: 2] == 2'(bank));
      assign second_at[F] = tail_req_valid[2*stage+1] & (tail_req_row[40*stage+20 +: 2] == 2'(bank));
      assign want[5*bank + 1 + stage] = first_at[F] | second_at[F];

      // Request 1 is the row after request 0, so in data banks 1 to 3 both share row bits [19:2].
      if (bank == 0) begin : g_carry
        assign requester_row[5*bank + 1 + stage] = {second_at[F] ? tail_req_row[40*stage+22 +: 18] : tail_req_row[40*stage+2 +: 18], 2'd0};
      end else begin : g_same
        assign requester_row[5*bank + 1 + stage] = {tail_req_row[40*stage+2 +: 18], 2'(bank)};
      end
    end
  end

  // OUTPUT STAGE GRANTS
  // Request 1 is granted only with request 0, so a second row that won alone counts as lost.
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_grant
    logic [3:0] first_won;
    logic [3:0] second_won;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign first_won[bank] = win[5*bank + 1 + stage] & first_at[4*bank + stage];
      assign second_won[bank] = win[5*bank + 1 + stage] & second_at[4*bank + stage];
      assign served[5*bank + 1 + stage] = (first_at[4*bank + stage] & stage_first_grant[stage])
                                        | (second_at[4*bank + stage] & stage_second_grant[stage]);
    end

    assign stage_first_grant[stage] = |first_won;
    assign stage_second_grant[stage] = (|second_won) & stage_first_grant[stage];
    assign tail_req_grant[2*stage] = stage_first_grant[stage];
    assign tail_req_grant[2*stage+1] = stage_second_grant[stage];
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank_grant
    assign bank_read_grant[k] = win[5*k];
  end

  // FILL WRITES
  // A fill row is written to all four data banks at once.
  assign fill_index = line_number[3:0];
  assign first_row = line_write & (line_row == 4'd0);
  assign last_row = line_write & line_last;

  // ARBITRATION
  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    logic [4:0]  bank_want;
    logic [4:0]  bank_win;
    logic [4:0]  lost;
    logic [4:0]  after_last;        // requesters behind the last winner
    logic [4:0]  beaten;
    logic [19:0] selected_row;
    logic [15:0] access_index;
    logic [11:0] access_tag;

    assign bank_want = want[5*bank +: 5];

    // The priority order comes from flops: requesters that lost last time go first, then round robin
    // after the last winner. Only the requests themselves arrive late in the cycle.
    for (genvar i = 0; i < 5; i++) begin : g_arbiter
      logic [4:0] ahead;

      for (genvar m = 0; m < 5; m++) begin : g_ahead
        if (m == i) begin : g_self
          assign ahead[m] = 1'b0;
        end else if (m < i) begin : g_lower
          assign ahead[m] = (lost[m] & ~lost[i]) | (~(lost[m] ^ lost[i]) & ~(after_last[i] & ~after_last[m]));
        end else begin : g_higher
          assign ahead[m] = (lost[m] & ~lost[i]) | (~(lost[m] ^ lost[i]) & after_last[m] & ~after_last[i]);
        end
      end

      assign beaten[i] = |(bank_want & ahead);
      assign bank_win[i] = bank_want[i] & ~beaten[i] & ~line_write;
    end

    assign win[5*bank +: 5] = bank_win;

    always_comb begin
      selected_row = '0;
      for (int r = 0; r < 5; r++) begin
        selected_row = selected_row | ({20{bank_win[r]}} & requester_row[5*bank + r]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost <= 5'd0;
        after_last <= 5'd0;
      end else begin
        lost <= bank_want & ~served[5*bank +: 5];
        if (|bank_win) begin
          after_last <= ~({bank_win[3:0], 1'b0} - 5'd1);
        end
      end
    end

    assign data_enable[bank] = line_write | (|bank_win);
    assign data_address[8*bank +: 8] = line_write ? {fill_index, line_row} : selected_row[7:0];

    // LINE TAG CHECK
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_valid[bank] <= 1'b0;
      end else begin
        access_valid[bank] <= |bank_win;
      end
    end

    always_ff @(posedge clk) begin
      access_line[bank] <= selected_row[19:4];
    end

    // The tag is read through a decoded index and an AND-OR tree, which maps smaller than a mux tree.
    assign access_index = 16'd1 << access_line[bank][3:0];

    always_comb begin
      access_tag = '0;
      for (int line = 0; line < 16; line++) begin
        access_tag = access_tag | ({12{access_index[line]}} & line_tag[line]);
      end
    end

    assign hit[bank] = (|(access_index & line_valid)) & (access_tag == access_line[bank][15:4]);
    assign miss[bank] = access_valid[bank] & ~hit[bank];
  end

  // DATA BANKS
  veleta_sram_256x128 u_data0 (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (line_write),
    .address      (data_address[7:0]),
    .write_data   (line_data),
    .read_data    (read_data[127:0])
  );

  veleta_sram_256x128 u_data1 (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (line_write),
    .address      (data_address[15:8]),
    .write_data   (line_data),
    .read_data    (read_data[255:128])
  );

  veleta_sram_256x128 u_data2 (
    .clk          (clk),
    .enable       (data_enable[2]),
    .write_enable (line_write),
    .address      (data_address[23:16]),
    .write_data   (line_data),
    .read_data    (read_data[383:256])
  );

  veleta_sram_256x128 u_data3 (
    .clk          (clk),
    .enable       (data_enable[3]),
    .write_enable (line_write),
    .address      (data_address[31:24]),
    .write_data   (line_data),
    .read_data    (read_data[511:384])
  );

  assign read_hit = hit;

  // LINE FILL
  // Missed lines wait in a queue of distinct lines and are filled one at a time in that order.
  // A requester that retries only after a fill is then not starved by one that retries every cycle.
  veleta_round_robin #(
    .COUNT (4)
  ) u_miss_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (miss),
    .advance (|miss),
    .grant   (miss_pick)
  );

  always_comb begin
    miss_line = '0;
    for (int bank = 0; bank < 4; bank++) begin
      miss_line = miss_line | ({16{miss_pick[bank]}} & access_line[bank]);
    end
  end

  // The picked line is registered before it is compared with the queue, which takes the tag check and
  // the compares out of one cycle. The line of a fill that ended at the last edge still counts as known,
  // because a miss staged during the fill is stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= |miss;
    end
  end

  always_ff @(posedge clk) begin
    staged_line <= miss_line;
  end

  always_comb begin
    miss_known = (line_busy | line_filled) & (line_number == staged_line);
    for (int i = 0; i < MISS_DEPTH; i++) begin
      miss_known = miss_known | (queue_valid[i] & (queue_line[i] == staged_line));
    end
  end

  assign miss_push = staged_valid & ~miss_known & ~(&queue_valid);
  assign fill_start = (|queue_valid) & ~line_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      line_busy <= 1'b0;
      line_request <= 1'b0;
      line_filled <= 1'b0;
    end else begin
      queue_write <= queue_write + 3'(miss_push);
      queue_read <= queue_read + 3'(fill_start);
      line_busy <= fill_start | (line_busy & ~last_row);
      line_request <= fill_start | (line_request & ~line_accept);
      line_filled <= last_row;
    end
  end

  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_miss
    logic [15:0] stored_line;
    logic        entry_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
      end else if (miss_push && queue_write == 3'(i)) begin
        queue_valid[i] <= 1'b1;
      end else if (fill_start && queue_read == 3'(i)) begin
        queue_valid[i] <= 1'b0;
      end
    end

    veleta_clock_gate u_miss_gate (
      .clk         (clk),
      .enable      (miss_push & (queue_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_line <= staged_line;
    end

    assign queue_line[i] = stored_line;
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      line_number <= queue_line[queue_read];
    end
  end

  assign line_wait = line_busy | (|queue_valid) | staged_valid;

  // A line is absent from its first fill row to its last.
  for (genvar line = 0; line < 16; line++) begin : g_line
    logic        selected;
    logic [11:0] stored_tag;

    assign selected = (fill_index == 4'(line));

    always_ff @(posedge clk) begin
      if (!rst_n || job_start) begin
        line_valid[line] <= 1'b0;
      end else if (first_row && selected) begin
        line_valid[line] <= 1'b0;
      end else if (last_row && selected) begin
        line_valid[line] <= 1'b1;
      end
    end

    veleta_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (first_row & selected),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[line])
    );

    always_ff @(posedge tag_clk[line]) begin
      stored_tag <= line_number[15:4];
    end

    assign line_tag[line] = stored_tag;
  end

  // TAIL RESPONSES
  // A data bank output read for a tail is registered once per bank, and each slot selects its bank.
  for (genvar bank = 0; bank < 4; bank++) begin : g_tail_data
    logic [127:0] stored_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_access[bank] <= 1'b0;
      end else begin
        tail_access[bank] <= |win[5*bank+1 +: 4];
      end
    end

    veleta_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk[bank])
    );

    always_ff @(posedge tail_clk[bank]) begin
      stored_data <= read_data[128*bank +: 128];
    end

    assign tail_data[bank] = stored_data;
  end

  // Request 1 is the row after request 0, so it always sits in the next data bank.
  for (genvar stage = 0; stage < 4; stage++) begin : g_tail_stage
    always_ff @(posedge clk) begin
      tail_bank[stage] <= tail_req_row[40*stage +: 2];
      tail_rsp_bank[stage] <= tail_bank[stage];
    end

    for (genvar request = 0; request < 2; request++) begin : g_slot
      localparam int SLOT = 2*stage + request;

      logic [1:0] pending_bank;
      logic [1:0] response_bank;

      assign pending_bank = tail_bank[stage] + 2'(request);
      assign response_bank = tail_rsp_bank[stage] + 2'(request);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tail_pending[SLOT] <= 1'b0;
          tail_rsp_valid[SLOT] <= 1'b0;
          tail_rsp_hit[SLOT] <= 1'b0;
        end else begin
          tail_pending[SLOT] <= tail_req_grant[SLOT];
          tail_rsp_valid[SLOT] <= tail_pending[SLOT];
          tail_rsp_hit[SLOT] <= tail_pending[SLOT] & hit[pending_bank];
        end
      end

      assign tail_rsp_data[128*SLOT +: 128] = tail_data[response_bank];
    end
  end

  assign idle = ~line_wait & ~(|tail_pending) & ~(|tail_rsp_valid);

endmodule
