// Gather lane: takes row IDs, reads their codes, drops codes already in flight and returns rows in order.
module veleta_lane #(
  parameter int PENDING_DEPTH = veleta_pkg::PENDING_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         job_start,
  input  logic         run,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [63:0]  row_id,
  input  logic [1:0]   row_keep,
  input  logic         row_last,

  output logic         col_req_valid,
  input  logic         col_req_ready,
  output logic [25:0]  col_req_page,
  input  logic         col_fill_valid,
  output logic         col_fill_ready,
  input  logic [63:0]  col_fill_data,

  output logic         lkup_valid,
  input  logic         lkup_ready,
  output logic [29:0]  lkup_code,
  output logic [$clog2(PENDING_DEPTH)-1:0] lkup_tag,

  input  logic         ret_valid,
  input  logic [$clog2(PENDING_DEPTH)-1:0] ret_tag,
  input  logic [7:0]   ret_length,
  input  logic [23:0]  ret_offset,
  input  logic [127:0] ret_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_keep,
  output logic         out_last,
  output logic [15:0]  out_length,
  output logic [47:0]  out_offset,
  output logic [255:0] out_data,

  output logic         stat_fetch,
  output logic [1:0]   stat_dup,
  output logic         idle
);

  logic             advance;

  logic             beat_valid;
  logic [63:0]      beat_id;
  logic [1:0]       beat_keep;
  logic             beat_last;
  logic [1:0]       beat_taken;
  logic             beat_done;
  logic             beat_end;
  logic             skid_valid;

  logic [2:0][25:0] query_page;
  logic [2:0]       query_resident;
  logic             miss_valid;
  logic             dispatch_page_valid;
  logic [25:0]      dispatch_page;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_address;
  logic             fill_write;
  logic [1:0][31:0] bank_data;
  logic             fill_active;

  logic [1:0]       code_valid;
  logic             code_stale;
  logic [1:0][7:0]  code_address;
  logic [1:0][5:0]  code_queue_index;

  logic [1:0]       probe_valid;
  logic [1:0]       probe_null;
  logic [1:0][29:0] probe_code;
  logic [1:0][6:0]  probe_set;
  logic [1:0][5:0]  probe_queue_index;
  logic [1:0]       probe_duplicate;
  logic [1:0]       probe_insert_way;
  logic [1:0]       probe_insert_enable;
  logic             probe_pair_equal;

  logic [1:0]       class_valid;
  logic [1:0][29:0] class_code;
  logic [1:0][6:0]  class_set;
  logic             insert_fire;
  logic [29:0]      insert_code;
  logic [6:0]       insert_set;
  logic             insert_way;
  logic             last_valid;
  logic [29:0]      last_code;
  logic [6:0]       last_set;
  logic             last_way;
  logic             alloc_fire;
  logic             alloc_slot;
  logic             alloc_owns;
  logic             alloc_pair;
  logic [1:0]       join_valid;
  logic [1:0]       write_valid;
  logic [1:0][5:0]  write_queue_index;
  logic [1:0][5:0]  write_entry;
  logic [1:0]       write_null;

  logic             free_any;
  logic [$clog2(PENDING_DEPTH)-1:0] free_index;
  logic [1:0][$clog2(PENDING_DEPTH)-1:0] join_index;
  logic [PENDING_DEPTH-1:0] entry_done;
  logic             clear_valid;
  logic [6:0]       clear_set;
  logic             clear_way;

  logic [1:0]       queue_allocate;
  logic [5:0]       queue_tail;
  logic             queue_room;
  logic             queue_empty;
  logic             ending;
  logic [1:0]       leave_valid;
  logic [1:0][5:0]  leave_entry;
  logic [1:0][7:0]  read_length;
  logic [1:0][23:0] read_offset;
  logic [1:0][127:0] read_data;

  // INTAKE
  veleta_lane_intake u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_start  (job_start),
    .run        (run),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_id     (row_id),
    .row_keep   (row_keep),
    .row_last   (row_last),
    .beat_valid (beat_valid),
    .beat_id    (beat_id),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_taken (beat_taken),
    .beat_done  (beat_done),
    .skid_valid (skid_valid)
  );

  // DISPATCH AND CODE STAGE
  veleta_lane_dispatch #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_dispatch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .advance             (advance),
    .beat_valid          (beat_valid),
    .beat_id             (beat_id),
    .beat_keep           (beat_keep),
    .beat_last           (beat_last),
    .beat_taken          (beat_taken),
    .beat_done           (beat_done),
    .beat_end            (beat_end),
    .query_page          (query_page),
    .query_resident      (query_resident),
    .miss_valid          (miss_valid),
    .dispatch_page_valid (dispatch_page_valid),
    .dispatch_page       (dispatch_page),
    .queue_tail          (queue_tail),
    .queue_room          (queue_room),
    .queue_allocate      (queue_allocate),
    .bank_read           (bank_read),
    .bank_address        (bank_address),
    .fill_write          (fill_write),
    .code_valid          (code_valid),
    .code_stale          (code_stale),
    .code_address        (code_address),
    .code_queue_index    (code_queue_index)
  );

  veleta_lane_code_buffer u_code_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .job_start           (job_start),
    .query_page          (query_page),
    .query_resident      (query_resident),
    .miss_valid          (miss_valid),
    .dispatch_page_valid (dispatch_page_valid),
    .dispatch_page       (dispatch_page),
    .bank_read           (bank_read),
    .bank_address        (bank_address),
    .code_valid          (code_valid),
    .code_address        (code_address),
    .fill_write          (fill_write),
    .bank_data           (bank_data),
    .col_req_valid       (col_req_valid),
    .col_req_ready       (col_req_ready),
    .col_req_page        (col_req_page),
    .col_fill_valid      (col_fill_valid),
    .col_fill_ready      (col_fill_ready),
    .col_fill_data       (col_fill_data),
    .fill_active         (fill_active)
  );

  // FILTER PROBE
  veleta_lane_filter u_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .code_valid          (code_valid),
    .code_stale          (code_stale),
    .code_queue_index    (code_queue_index),
    .bank_data           (bank_data),
    .insert_fire         (insert_fire),
    .insert_code         (insert_code),
    .insert_set          (insert_set),
    .insert_way          (insert_way),
    .last_valid          (last_valid),
    .last_code           (last_code),
    .last_set            (last_set),
    .last_way            (last_way),
    .clear_valid         (clear_valid),
    .clear_set           (clear_set),
    .clear_way           (clear_way),
    .probe_valid         (probe_valid),
    .probe_null          (probe_null),
    .probe_code          (probe_code),
    .probe_set           (probe_set),
    .probe_queue_index   (probe_queue_index),
    .probe_duplicate     (probe_duplicate),
    .probe_insert_way    (probe_insert_way),
    .probe_insert_enable (probe_insert_enable),
    .probe_pair_equal    (probe_pair_equal)
  );

  // CLASSIFY
  veleta_lane_classify #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_classify (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .probe_valid         (probe_valid),
    .probe_null          (probe_null),
    .probe_code          (probe_code),
    .probe_set           (probe_set),
    .probe_queue_index   (probe_queue_index),
    .probe_duplicate     (probe_duplicate),
    .probe_insert_way    (probe_insert_way),
    .probe_insert_enable (probe_insert_enable),
    .probe_pair_equal    (probe_pair_equal),
    .free_any            (free_any),
    .free_index          (free_index),
    .join_index          (join_index),
    .advance             (advance),
    .class_valid         (class_valid),
    .class_code          (class_code),
    .class_set           (class_set),
    .insert_fire         (insert_fire),
    .insert_code         (insert_code),
    .insert_set          (insert_set),
    .insert_way          (insert_way),
    .last_valid          (last_valid),
    .last_code           (last_code),
    .last_set            (last_set),
    .last_way            (last_way),
    .alloc_fire          (alloc_fire),
    .alloc_slot          (alloc_slot),
    .alloc_owns          (alloc_owns),
    .alloc_pair          (alloc_pair),
    .join_valid          (join_valid),
    .write_valid         (write_valid),
    .write_queue_index   (write_queue_index),
    .write_entry         (write_entry),
    .write_null          (write_null),
    .lkup_valid          (lkup_valid),
    .lkup_ready          (lkup_ready),
    .lkup_code           (lkup_code),
    .lkup_tag            (lkup_tag),
    .stat_fetch          (stat_fetch),
    .stat_dup            (stat_dup)
  );

  // PENDING TABLE
  veleta_lane_pending #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .match_code  (class_code),
    .match_set   (class_set),
    .alloc_fire  (alloc_fire),
    .alloc_slot  (alloc_slot),
    .alloc_owns  (alloc_owns),
    .alloc_pair  (alloc_pair),
    .alloc_set   (insert_set),
    .alloc_way   (insert_way),
    .free_any    (free_any),
    .free_index  (free_index),
    .join_valid  (join_valid),
    .join_index  (join_index),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_length  (ret_length),
    .ret_offset  (ret_offset),
    .ret_data    (ret_data),
    .clear_valid (clear_valid),
    .clear_set   (clear_set),
    .clear_way   (clear_way),
    .entry_done  (entry_done),
    .leave_valid (leave_valid),
    .leave_entry (leave_entry),
    .read_length (read_length),
    .read_offset (read_offset),
    .read_data   (read_data)
  );

  // ROW ORDER AND OUTPUT
  veleta_lane_order #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_order (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_start         (job_start),
    .queue_allocate    (queue_allocate),
    .queue_tail        (queue_tail),
    .queue_room        (queue_room),
    .queue_empty       (queue_empty),
    .beat_end          (beat_end),
    .ending            (ending),
    .write_valid       (write_valid),
    .write_queue_index (write_queue_index),
    .write_entry       (write_entry),
    .write_null        (write_null),
    .entry_done        (entry_done),
    .leave_valid       (leave_valid),
    .leave_entry       (leave_entry),
    .read_length       (read_length),
    .read_offset       (read_offset),
    .read_data         (read_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_length        (out_length),
    .out_offset        (out_offset),
    .out_data          (out_data)
  );

  // TEST
  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

  // IDLE
  assign idle = !beat_valid & !skid_valid & !miss_valid & !(|code_valid) & !(|probe_valid) & !(|class_valid)
              & !lkup_valid & queue_empty & !out_valid & !ending & !fill_active;

endmodule
