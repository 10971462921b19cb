// Code page buffer of a lane: two code banks, eight page tags and the page fill.
module veleta_lane_code_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            job_start,

  input  logic [2:0][25:0] query_page,    // first row, second row, miss row
  output logic [2:0]       query_resident,

  input  logic            miss_valid,
  input  logic            dispatch_page_valid,
  input  logic [25:0]     dispatch_page,

  input  logic [1:0]      bank_read,
  input  logic [1:0][7:0] bank_address,
  input  logic [1:0]      code_valid,
  input  logic [1:0][7:0] code_address,
  output logic            fill_write,
  output logic [1:0][31:0] bank_data,

  output logic            col_req_valid,
  input  logic            col_req_ready,
  output logic [25:0]     col_req_page,
  input  logic            col_fill_valid,
  output logic            col_fill_ready,
  input  logic [63:0]     col_fill_data,

  output logic            fill_active
);

  logic [7:0][22:0] page_tag;
  logic [7:0]       page_valid;
  logic [4:0]       piece;
  logic             fill_last;
  logic             dispatched;
  logic             prefetch_valid;
  logic [25:0]      prefetch_base;
  logic [25:0]      prefetch_page;
  logic             prefetch_resident;
  logic             demand;
  logic             prefetch;
  logic [25:0]      request_page;
  logic [1:0]       slot_read;
  logic             request_sent;

  // PAGE TAG LOOKUP
  for (genvar q = 0; q < 3; q++) begin : g_query
    assign query_resident[q] = page_valid[query_page[q][2:0]] & (page_tag[query_page[q][2:0]] == query_page[q][25:3]);
  end

  assign prefetch_resident = page_valid[prefetch_page[2:0]] & (page_tag[prefetch_page[2:0]] == prefetch_page[25:3]);

  // REQUEST
  // A demand miss goes before a prefetch, and no prefetch is made while a row
  // waits because it could take the page slot that the waiting row needs.
  assign demand = miss_valid & !query_resident[2];
  assign prefetch = prefetch_valid & !miss_valid & !prefetch_resident;
  assign request_page = demand ? query_page[2] : prefetch_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      dispatched <= dispatch_page_valid;
      prefetch_valid <= dispatched;
    end
  end

  // The next page number is registered before its tag check, which keeps the
  // incrementer off the request and page tag paths.
  always_ff @(posedge clk) begin
    if (dispatch_page_valid)
      prefetch_base <= dispatch_page;
    prefetch_page <= prefetch_base + 26'd1;
  end

  // The page slot is claimed first and requested in a later cycle, once no
  // row of the code stage reads from it. Rows read their words again after a
  // fill write, so a word of the old page must not be overwritten under them.
  // Rows dispatched after the claim cannot use the slot, because its tag is
  // invalid from the claim on.
  for (genvar s = 0; s < 2; s++) begin : g_slot_read
    assign slot_read[s] = code_valid[s] & (code_address[s][7:5] == col_req_page[2:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_req_valid <= 1'b0;
      request_sent <= 1'b0;
      fill_active <= 1'b0;
    end else if (!fill_active) begin
      request_sent <= 1'b0;
      fill_active <= demand | prefetch;
    end else begin
      col_req_valid <= (col_req_valid & !col_req_ready) | (!request_sent & !(|slot_read));
      request_sent <= request_sent | !(|slot_read);
      fill_active <= !fill_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_active)
      col_req_page <= request_page;
  end

  // FILL
  // A fill piece takes both code banks whenever it arrives. The fill engine
  // holds every read beat in one register, so a lane that waited for its own
  // pipeline before taking a piece could hold back the offset page that its
  // lookups wait for. A code stage read lost to the write is made again.
  always_ff @(posedge clk) begin
    if (!rst_n)
      col_fill_ready <= 1'b0;
    else
      col_fill_ready <= 1'b1;
  end

  assign fill_write = col_fill_valid & col_fill_ready;
  assign fill_last = fill_write & (piece == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n)
      piece <= 5'd0;
    else if (fill_write)
      piece <= piece + 5'd1;
  end

  // PAGE TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid <= 8'd0;
    end else if (job_start) begin
      page_valid <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (!fill_active & (demand | prefetch) & (request_page[2:0] == 3'(p)))
          page_valid[p] <= 1'b0;
        else if (fill_last & (col_req_page[2:0] == 3'(p)))
          page_valid[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_active & (demand | prefetch))
      page_tag[request_page[2:0]] <= request_page[25:3];
  end

  // CODE BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    veleta_sram_256x32 u_bank (
      .clk          (clk),
      .enable       (bank_read[b] | fill_write),
      .write_enable (fill_write),
      .address      (fill_write ? {col_req_page[2:0], piece} : bank_address[b]),
      .write_data   (col_fill_data[32*b +: 32]),
      .read_data    (bank_data[b])
    );
  end

endmodule
