// Shared dictionary cache: lookup crossbar, offset banks, heap line cache, returns and fills.
module veleta_cache
  import veleta_pkg::TAG_WIDTH;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // LANE SIDE
  input  logic [3:0]    lkup_valid,
  output logic [3:0]    lkup_ready,
  input  logic [119:0]  lkup_code,
  input  logic [4*TAG_WIDTH-1:0] lkup_tag,
  output logic [3:0]    ret_valid,
  output logic [4*TAG_WIDTH-1:0] ret_tag,
  output logic [31:0]   ret_length,
  output logic [95:0]   ret_offset,
  output logic [511:0]  ret_data,
  input  logic [3:0]    col_req_valid,
  output logic [3:0]    col_req_ready,
  input  logic [103:0]  col_req_page,
  output logic [3:0]    col_fill_valid,
  input  logic [3:0]    col_fill_ready,
  output logic [255:0]  col_fill_data,

  // TAIL SIDE
  input  logic [7:0]    tail_req_valid,
  input  logic [159:0]  tail_req_row,
  output logic [7:0]    tail_req_grant,
  output logic [7:0]    tail_rsp_valid,
  output logic [7:0]    tail_rsp_hit,
  output logic [1023:0] tail_rsp_data,

  // JOB
  input  logic          job_start,
  input  logic [23:0]   dict_base,
  input  logic [27:0]   heap_base,
  input  logic [95:0]   col_base,
  input  logic [7:0]    len_limit,
  output logic [2:0]    over_limit_count,
  output logic          read_error,
  output logic          idle,

  // AXI4 READ MASTER
  output logic          mem_arvalid,
  input  logic          mem_arready,
  output logic [31:0]   mem_araddr,
  output logic [3:0]    mem_arid,
  output logic [7:0]    mem_arlen,
  output logic [2:0]    mem_arsize,
  output logic [1:0]    mem_arburst,
  input  logic          mem_rvalid,
  output logic          mem_rready,
  input  logic [255:0]  mem_rdata,
  input  logic [3:0]    mem_rid,
  input  logic [1:0]    mem_rresp,
  input  logic          mem_rlast
);

  // CROSSBAR TO BANKS
  logic [3:0]   lookup_valid;
  logic [3:0]   lookup_accept;
  logic [119:0] lookup_code;
  logic [4*TAG_WIDTH-1:0] lookup_tag;
  logic [7:0]   lookup_lane;
  logic         xbar_idle;

  // BANKS TO DATA CACHE
  logic [3:0]   bank_read_valid;
  logic [79:0]  bank_read_row;
  logic [3:0]   bank_read_grant;
  logic [511:0] read_data;
  logic [3:0]   read_hit;
  logic         line_wait;
  logic         line_filled;
  logic         data_idle;

  // BANKS TO RETURN CROSSBAR
  logic [3:0]   return_valid;
  logic [7:0]   return_lane;
  logic [4*TAG_WIDTH-1:0] return_tag;
  logic [31:0]  return_length;
  logic [95:0]  return_offset;
  logic [511:0] return_data;
  logic [3:0]   return_pop;

  // FILLS
  logic [3:0]   page_request;
  logic [95:0]  page_number;
  logic [3:0]   page_accept;
  logic [3:0]   page_write;
  logic [5:0]   page_word;
  logic [31:0]  page_data;
  logic [3:0]   page_done;
  logic         line_request;
  logic [15:0]  line_number;
  logic         line_accept;
  logic         line_write;
  logic [3:0]   line_row;
  logic         line_last;
  logic [127:0] line_data;
  logic         fill_idle;

  // Length compares of the four offset banks, kept as named nets because the B0 sticky over-limit bit is fed from them.
  (* keep *) logic [3:0] over_limit;
  logic [3:0] bank_idle;

  veleta_lookup_xbar u_lookup_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lkup_valid  (lkup_valid),
    .lkup_ready  (lkup_ready),
    .lkup_code   (lkup_code),
    .lkup_tag    (lkup_tag),
    .bank_valid  (lookup_valid),
    .bank_accept (lookup_accept),
    .bank_code   (lookup_code),
    .bank_tag    (lookup_tag),
    .bank_lane   (lookup_lane),
    .idle        (xbar_idle)
  );

  veleta_cache_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .len_limit     (len_limit),
    .lookup_valid  (lookup_valid[0]),
    .lookup_code   (lookup_code[29:0]),
    .lookup_tag    (lookup_tag[0*TAG_WIDTH +: TAG_WIDTH]),
    .lookup_lane   (lookup_lane[1:0]),
    .lookup_accept (lookup_accept[0]),
    .read_valid    (bank_read_valid[0]),
    .read_row      (bank_read_row[19:0]),
    .read_grant    (bank_read_grant[0]),
    .read_data     (read_data[127:0]),
    .read_hit      (read_hit[0]),
    .line_wait     (line_wait),
    .line_filled   (line_filled),
    .return_valid  (return_valid[0]),
    .return_lane   (return_lane[1:0]),
    .return_tag    (return_tag[0*TAG_WIDTH +: TAG_WIDTH]),
    .return_length (return_length[7:0]),
    .return_offset (return_offset[23:0]),
    .return_data   (return_data[127:0]),
    .return_pop    (return_pop[0]),
    .page_request  (page_request[0]),
    .page_number   (page_number[23:0]),
    .page_accept   (page_accept[0]),
    .page_write    (page_write[0]),
    .page_word     (page_word),
    .page_data     (page_data),
    .page_done     (page_done[0]),
    .over_limit    (over_limit[0]),
    .idle          (bank_idle[0])
  );

  veleta_cache_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .len_limit     (len_limit),
    .lookup_valid  (lookup_valid[1]),
    .lookup_code   (lookup_code[59:30]),
    .lookup_tag    (lookup_tag[1*TAG_WIDTH +: TAG_WIDTH]),
    .lookup_lane   (lookup_lane[3:2]),
    .lookup_accept (lookup_accept[1]),
    .read_valid    (bank_read_valid[1]),
    .read_row      (bank_read_row[39:20]),
    .read_grant    (bank_read_grant[1]),
    .read_data     (read_data[255:128]),
    .read_hit      (read_hit[1]),
    .line_wait     (line_wait),
    .line_filled   (line_filled),
    .return_valid  (return_valid[1]),
    .return_lane   (return_lane[3:2]),
    .return_tag    (return_tag[1*TAG_WIDTH +: TAG_WIDTH]),
    .return_length (return_length[15:8]),
    .return_offset (return_offset[47:24]),
    .return_data   (return_data[255:128]),
    .return_pop    (return_pop[1]),
    .page_request  (page_request[1]),
    .page_number   (page_number[47:24]),
    .page_accept   (page_accept[1]),
    .page_write    (page_write[1]),
    .page_word     (page_word),
    .page_data     (page_data),
    .page_done     (page_done[1]),
    .over_limit    (over_limit[1]),
    .idle          (bank_idle[1])
  );

  veleta_cache_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .len_limit     (len_limit),
    .lookup_valid  (lookup_valid[2]),
    .lookup_code   (lookup_code[89:60]),
    .lookup_tag    (lookup_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .lookup_lane   (lookup_lane[5:4]),
    .lookup_accept (lookup_accept[2]),
    .read_valid    (bank_read_valid[2]),
    .read_row      (bank_read_row[59:40]),
    .read_grant    (bank_read_grant[2]),
    .read_data     (read_data[383:256]),
    .read_hit      (read_hit[2]),
    .line_wait     (line_wait),
    .line_filled   (line_filled),
    .return_valid  (return_valid[2]),
    .return_lane   (return_lane[5:4]),
    .return_tag    (return_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .return_length (return_length[23:16]),
    .return_offset (return_offset[71:48]),
    .return_data   (return_data[383:256]),
    .return_pop    (return_pop[2]),
    .page_request  (page_request[2]),
    .page_number   (page_number[71:48]),
    .page_accept   (page_accept[2]),
    .page_write    (page_write[2]),
    .page_word     (page_word),
    .page_data     (page_data),
    .page_done     (page_done[2]),
    .over_limit    (over_limit[2]),
    .idle          (bank_idle[2])
  );

  veleta_cache_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .len_limit     (len_limit),
    .lookup_valid  (lookup_valid[3]),
    .lookup_code   (lookup_code[119:90]),
    .lookup_tag    (lookup_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .lookup_lane   (lookup_lane[7:6]),
    .lookup_accept (lookup_accept[3]),
    .read_valid    (bank_read_valid[3]),
    .read_row      (bank_read_row[79:60]),
    .read_grant    (bank_read_grant[3]),
    .read_data     (read_data[511:384]),
    .read_hit      (read_hit[3]),
    .line_wait     (line_wait),
    .line_filled   (line_filled),
    .return_valid  (return_valid[3]),
    .return_lane   (return_lane[7:6]),
    .return_tag    (return_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .return_length (return_length[31:24]),
    .return_offset (return_offset[95:72]),
    .return_data   (return_data[511:384]),
    .return_pop    (return_pop[3]),
    .page_request  (page_request[3]),
    .page_number   (page_number[95:72]),
    .page_accept   (page_accept[3]),
    .page_write    (page_write[3]),
    .page_word     (page_word),
    .page_data     (page_data),
    .page_done     (page_done[3]),
    .over_limit    (over_limit[3]),
    .idle          (bank_idle[3])
  );

  veleta_data_cache u_data_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .bank_read_valid (bank_read_valid),
    .bank_read_row   (bank_read_row),
    .bank_read_grant (bank_read_grant),
    .tail_req_valid  (tail_req_valid),
    .tail_req_row    (tail_req_row),
    .tail_req_grant  (tail_req_grant),
    .tail_rsp_valid  (tail_rsp_valid),
    .tail_rsp_hit    (tail_rsp_hit),
    .tail_rsp_data   (tail_rsp_data),
    .read_data       (read_data),
    .read_hit        (read_hit),
    .line_request    (line_request),
    .line_number     (line_number),
    .line_accept     (line_accept),
    .line_wait       (line_wait),
    .line_filled     (line_filled),
    .line_write      (line_write),
    .line_row        (line_row),
    .line_last       (line_last),
    .line_data       (line_data),
    .idle            (data_idle)
  );

  veleta_return_xbar u_return_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_valid  (return_valid),
    .bank_lane   (return_lane),
    .bank_tag    (return_tag),
    .bank_length (return_length),
    .bank_offset (return_offset),
    .bank_data   (return_data),
    .bank_pop    (return_pop),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_length  (ret_length),
    .ret_offset  (ret_offset),
    .ret_data    (ret_data)
  );

  veleta_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dict_base      (dict_base),
    .heap_base      (heap_base),
    .col_base       (col_base),
    .col_req_valid  (col_req_valid),
    .col_req_ready  (col_req_ready),
    .col_req_page   (col_req_page),
    .col_fill_valid (col_fill_valid),
    .col_fill_ready (col_fill_ready),
    .col_fill_data  (col_fill_data),
    .page_request   (page_request),
    .page_number    (page_number),
    .page_accept    (page_accept),
    .page_write     (page_write),
    .page_word      (page_word),
    .page_data      (page_data),
    .page_done      (page_done),
    .line_request   (line_request),
    .line_number    (line_number),
    .line_accept    (line_accept),
    .line_write     (line_write),
    .line_row       (line_row),
    .line_last      (line_last),
    .line_data      (line_data),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr),
    .mem_arid       (mem_arid),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rdata      (mem_rdata),
    .mem_rid        (mem_rid),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .read_error     (read_error),
    .idle           (fill_idle)
  );

  // JOB STATUS
  assign over_limit_count = {1'b0, over_limit[0]} + {1'b0, over_limit[1]} + {1'b0, over_limit[2]} + {1'b0, over_limit[3]};
  assign idle = xbar_idle & (&bank_idle) & data_idle & fill_idle;

endmodule
