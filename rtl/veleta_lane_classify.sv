// Classify stage of a lane: classify register, unique and duplicate rows, the insert and the lookup register.
module veleta_lane_classify #(
  parameter int PENDING_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       probe_valid,
  input  logic [1:0]       probe_null,
  input  logic [1:0][29:0] probe_code,
  input  logic [1:0][6:0]  probe_set,
  input  logic [1:0][5:0]  probe_queue_index,
  input  logic [1:0]       probe_duplicate,
  input  logic [1:0]       probe_insert_way,
  input  logic [1:0]       probe_insert_enable,
  input  logic             probe_pair_equal,

  input  logic             free_any,
  input  logic [$clog2(PENDING_DEPTH)-1:0] free_index,
  input  logic [1:0][$clog2(PENDING_DEPTH)-1:0] join_index,

  output logic             advance,
  output logic [1:0]       class_valid,
  output logic [1:0][29:0] class_code,
  output logic [1:0][6:0]  class_set,

  output logic             insert_fire,
  output logic [29:0]      insert_code,
  output logic [6:0]       insert_set,
  output logic             insert_way,
  output logic             last_valid,
  output logic [29:0]      last_code,
  output logic [6:0]       last_set,
  output logic             last_way,

  output logic             alloc_fire,
  output logic             alloc_slot,
  output logic             alloc_owns,
  output logic             alloc_pair,
  output logic [1:0]       join_valid,

  output logic [1:0]       write_valid,
  output logic [1:0][5:0]  write_queue_index,
  output logic [1:0][5:0]  write_entry,
  output logic [1:0]       write_null,

  output logic             lkup_valid,
  input  logic             lkup_ready,
  output logic [29:0]      lkup_code,
  output logic [$clog2(PENDING_DEPTH)-1:0] lkup_tag,
  output logic             stat_fetch,
  output logic [1:0]       stat_dup
);

  logic             class_clk;
  logic [1:0]       class_null;
  logic [1:0][5:0]  class_queue_index;
  logic [1:0]       class_duplicate;
  logic [1:0]       class_insert_way;
  logic [1:0]       class_insert_enable;
  logic             class_pair_equal;
  logic             second_way;
  logic             unique_first;
  logic             unique_second;
  logic             pair;
  logic             can_alloc;
  logic [1:0]       fire;
  logic             lookup_skid_valid;
  logic [29:0]      lookup_skid_code;
  logic [$clog2(PENDING_DEPTH)-1:0] lookup_skid_tag;

  // CLASSIFY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      class_valid <= 2'b00;
    else if (advance)
      class_valid <= probe_valid;
    else
      class_valid <= class_valid & ~fire;
  end

  veleta_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_null <= probe_null;
    class_code <= probe_code;
    class_set <= probe_set;
    class_queue_index <= probe_queue_index;
    class_duplicate <= probe_duplicate;
    class_insert_enable <= probe_insert_enable;
    class_pair_equal <= probe_pair_equal;
  end

  // A second unique row waits here while the first one's insert lands. If
  // that insert took the way chosen for the second row, the second row moves
  // to the other way, which is the choice it would make after the insert.
  assign second_way = class_insert_way[1] ^ (last_valid & (last_set == class_set[1]) & (last_way == class_insert_way[1]));

  always_ff @(posedge clk) begin
    if (advance)
      class_insert_way <= probe_insert_way;
    else
      class_insert_way[1] <= second_way;
  end

  // UNIQUE AND DUPLICATE ROWS
  // Slot 0 goes first. A row of slot 1 with the code of a unique slot 0 row
  // joins that row's new entry in the same cycle. Any other duplicate joins
  // in its first classify cycle, even when the unique row beside it waits,
  // so a held stage never keeps a duplicate from its entry.
  assign unique_first = class_valid[0] & !class_null[0] & !class_duplicate[0];
  assign pair = unique_first & class_valid[1] & !class_null[1] & !class_duplicate[1] & class_pair_equal;
  assign unique_second = class_valid[1] & !class_null[1] & !class_duplicate[1] & !pair;
  assign can_alloc = free_any & !lookup_skid_valid;

  assign fire[0] = class_valid[0] & (!unique_first | can_alloc);
  assign fire[1] = class_valid[1] & (pair ? can_alloc : unique_second ? (!unique_first & can_alloc) : 1'b1);
  assign advance = !(class_valid[0] & !fire[0]) & !(class_valid[1] & !fire[1]);

  assign alloc_slot = !unique_first;
  assign alloc_fire = (unique_first | unique_second) & can_alloc;
  assign alloc_owns = alloc_slot ? class_insert_enable[1] : class_insert_enable[0];
  assign alloc_pair = pair;

  assign join_valid[0] = class_valid[0] & !class_null[0] & class_duplicate[0];
  assign join_valid[1] = class_valid[1] & !class_null[1] & class_duplicate[1];

  // INSERT
  assign insert_fire = alloc_fire & alloc_owns;
  assign insert_code = alloc_slot ? class_code[1] : class_code[0];
  assign insert_set = alloc_slot ? class_set[1] : class_set[0];
  assign insert_way = alloc_slot ? second_way : class_insert_way[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else
      last_valid <= insert_fire;
  end

  always_ff @(posedge clk) begin
    if (insert_fire) begin
      last_code <= insert_code;
      last_set <= insert_set;
      last_way <= insert_way;
    end
  end

  // ROW-ORDER QUEUE WRITES
  assign write_valid = fire;
  assign write_queue_index = class_queue_index;
  assign write_null = class_null;
  // The row-order queue keeps 6-bit entry numbers whatever the depth.
  assign write_entry[0] = 6'(unique_first ? free_index : join_index[0]);
  assign write_entry[1] = 6'((pair | unique_second) ? free_index : join_index[1]);

  // LOOKUP REGISTER
  // A skid entry behind the lookup register keeps lkup_ready off the
  // classify decision and the probe forwarding. A unique row is classified
  // whenever the skid entry is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkup_valid <= 1'b0;
      lookup_skid_valid <= 1'b0;
    end else if (!lkup_valid | lkup_ready) begin
      lkup_valid <= lookup_skid_valid | alloc_fire;
      lookup_skid_valid <= 1'b0;
    end else begin
      lookup_skid_valid <= lookup_skid_valid | alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    if ((!lkup_valid | lkup_ready) & lookup_skid_valid) begin
      lkup_code <= lookup_skid_code;
      lkup_tag <= lookup_skid_tag;
    end else if ((!lkup_valid | lkup_ready) & alloc_fire) begin
      lkup_code <= insert_code;
      lkup_tag <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire & lkup_valid & !lkup_ready) begin
      lookup_skid_code <= insert_code;
      lookup_skid_tag <= free_index;
    end
  end

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_fetch <= 1'b0;
      stat_dup <= 2'd0;
    end else begin
      stat_fetch <= alloc_fire;
      stat_dup <= {1'b0, join_valid[0]} + {1'b0, join_valid[1] | (pair & fire[1])};
    end
  end

endmodule
