// Fill engine on the AXI4 read master for column pages, offset pages and heap lines.
module veleta_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [23:0]  dict_base,
  input  logic [27:0]  heap_base,
  input  logic [95:0]  col_base,

  input  logic [3:0]   col_req_valid,
  output logic [3:0]   col_req_ready,
  input  logic [103:0] col_req_page,
  output logic [3:0]   col_fill_valid,
  input  logic [3:0]   col_fill_ready,
  output logic [255:0] col_fill_data,

  input  logic [3:0]   page_request,
  input  logic [95:0]  page_number,
  output logic [3:0]   page_accept,
  output logic [3:0]   page_write,
  output logic [5:0]   page_word,
  output logic [31:0]  page_data,
  output logic [3:0]   page_done,

  input  logic         line_request,
  input  logic [15:0]  line_number,
  output logic         line_accept,
  output logic         line_write,
  output logic [3:0]   line_row,
  output logic         line_last,
  output logic [127:0] line_data,

  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [31:0]  mem_araddr,
  output logic [3:0]   mem_arid,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [3:0]   mem_rid,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  output logic         read_error,
  output logic         idle
);

  // REQUEST SELECTION
  logic [8:0]  outstanding;         // one burst per ID
  logic [8:0]  request;
  logic [8:0]  grant;
  logic        issue_valid;
  logic [3:0]  issue_id;
  logic [23:0] issue_base;          // address bits [31:8]
  logic [3:0]  issue_low;           // address bits [7:4]
  logic [23:0] issue_number;        // 256-byte page or line
  logic [23:0] next_base;
  logic [3:0]  next_low;
  logic [23:0] next_number;
  logic        issue_clk;
  logic        address_load;
  logic        address_clk;

  // HOLDING REGISTER
  logic         beat_accept;
  logic         hold_full;
  logic         hold_full_next;
  logic [3:0]   hold_id;
  logic         hold_last;
  logic [255:0] hold_data;
  logic         hold_clk;
  logic [2:0]   step;               // lane piece, offset word or heap row within the beat
  logic         to_lane;
  logic         to_bank;
  logic         piece_taken;
  logic         drained;
  logic         drain_ahead;        // the held beat leaves in the next cycle
  logic [2:0]   beat_count [5];     // offset banks 0 to 3, then the heap line

  // The issue register takes a request only while empty, so no ready depends on mem_arready.
  assign request = {line_request, page_request, col_req_valid} & ~outstanding & {9{~issue_valid}};

  veleta_round_robin #(
    .COUNT (9)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (|request),
    .grant   (grant)
  );

  assign col_req_ready = grant[3:0];
  assign page_accept = grant[7:4];
  assign line_accept = grant[8];

  // ADDRESS OPERANDS
  // Heap base bits [3:0] land in address bits [7:4], so a heap line is 256-byte aligned only with an aligned base.
  always_comb begin
    next_base = '0;
    next_number = '0;
    for (int lane = 0; lane < 4; lane++) begin
      next_base = next_base | ({24{grant[lane]}} & col_base[24*lane +: 24]);
      next_number = next_number | ({24{grant[lane]}} & col_req_page[26*lane +: 24]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      next_base = next_base | ({24{grant[4 + bank]}} & dict_base);
      next_number = next_number | ({24{grant[4 + bank]}} & page_number[24*bank +: 24]);
    end
    next_base = next_base | ({24{grant[8]}} & heap_base[27:4]);
    next_number = next_number | ({24{grant[8]}} & {8'd0, line_number});
  end

  assign next_low = {4{grant[8]}} & heap_base[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (|request) | (issue_valid & ~address_load);
    end
  end

  veleta_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (|request),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_id <= {grant[8], |grant[7:4], grant[2] | grant[3] | grant[6] | grant[7],
                 grant[1] | grant[3] | grant[5] | grant[7]};
    issue_base <= next_base;
    issue_low <= next_low;
    issue_number <= next_number;
  end

  // READ ADDRESS CHANNEL
  assign address_load = issue_valid & (~mem_arvalid | mem_arready);
  assign mem_arlen = 8'd7;
  assign mem_arsize = 3'd5;
  assign mem_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
    end else begin
      mem_arvalid <= address_load | (mem_arvalid & ~mem_arready);
    end
  end

  veleta_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    mem_araddr <= {issue_base + issue_number, issue_low, 4'd0};
    mem_arid <= issue_id;
  end

  // READ DATA CHANNEL
  assign beat_accept = mem_rvalid & mem_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      mem_rready <= 1'b0;
      read_error <= 1'b0;
    end else begin
      hold_full <= hold_full_next;
      mem_rready <= ~hold_full_next | drain_ahead;
      read_error <= beat_accept & (mem_rresp != 2'b00);
    end
  end

  veleta_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_id <= mem_rid;
    hold_last <= mem_rlast;
    hold_data <= mem_rdata;
  end

  // DRAIN
  // A lane takes four 64-bit pieces, an offset bank eight words and the data cache two rows.
  assign to_lane = hold_full & (hold_id[3:2] == 2'b00);
  assign to_bank = hold_full & (hold_id[3:2] == 2'b01);
  assign line_write = hold_full & hold_id[3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign col_fill_valid[lane] = to_lane & (hold_id[1:0] == 2'(lane));
    assign col_fill_data[64*lane +: 64] = hold_data[64*step[1:0] +: 64];
  end

  assign piece_taken = to_lane & col_fill_ready[hold_id[1:0]];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign page_write[bank] = to_bank & (hold_id[1:0] == 2'(bank));
    assign page_done[bank] = page_write[bank] & (step == 3'd7) & hold_last;
  end

  assign page_word = {beat_count[{1'b0, hold_id[1:0]}], step};
  assign page_data = hold_data[32*step +: 32];
  assign line_row = {beat_count[4], step[0]};
  assign line_last = hold_last & step[0];
  assign line_data = step[0] ? hold_data[255:128] : hold_data[127:0];

  assign drained = (piece_taken & (step[1:0] == 2'd3)) | (to_bank & (step == 3'd7)) | (line_write & step[0]);
  assign hold_full_next = beat_accept | (hold_full & ~drained);

  // The next beat is taken in the cycle that the held one leaves, so a beat costs no idle cycle. A lane
  // takes every piece from the end of reset on, so its last piece is known one cycle ahead.
  assign drain_ahead = (piece_taken & (step[1:0] == 2'd2)) | (to_bank & (step == 3'd6)) | (line_write & ~step[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (drained) begin
      step <= 3'd0;
    end else if (piece_taken || to_bank || line_write) begin
      step <= step + 3'd1;
    end
  end

  // BEAT COUNTS AND OUTSTANDING BURSTS
  for (genvar counter = 0; counter < 5; counter++) begin : g_beat
    logic selected;

    assign selected = (counter == 4) ? hold_id[3] : (to_bank & (hold_id[1:0] == 2'(counter)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count[counter] <= 3'd0;
      end else if (drained && selected) begin
        beat_count[counter] <= hold_last ? 3'd0 : beat_count[counter] + 3'd1;
      end
    end
  end

  for (genvar id = 0; id < 9; id++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[id] <= 1'b0;
      end else if (grant[id]) begin
        outstanding[id] <= 1'b1;
      end else if (drained && hold_last && hold_id == 4'(id)) begin
        outstanding[id] <= 1'b0;
      end
    end
  end

  assign idle = ~(|outstanding) & ~issue_valid & ~mem_arvalid & ~hold_full;

endmodule
