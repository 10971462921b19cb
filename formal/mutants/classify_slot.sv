// Two classify stages whose slot 0 compare inputs differ whenever slot 0 holds no probe act alike.
module classify_slot
  import veleta_pkg::PENDING_DEPTH;
(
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
  input  logic [2:0]       other_compare,      // slot 0 compare of the second stage while slot 0 is empty
  input  logic             probe_pair_equal,
  input  logic             free_any,
  input  logic [$clog2(PENDING_DEPTH)-1:0] free_index,
  input  logic [1:0][$clog2(PENDING_DEPTH)-1:0] join_index,
  input  logic             lkup_ready
);

  localparam int TAG = $clog2(PENDING_DEPTH);

  logic [1:0] second_duplicate;
  logic [1:0] second_insert_way;
  logic [1:0] second_insert_enable;

`ifdef PLANTED
  assign second_duplicate = {probe_duplicate[1], other_compare[0]};
`else
  assign second_duplicate = {probe_duplicate[1], probe_valid[0] ? probe_duplicate[0] : other_compare[0]};
`endif
  assign second_insert_way = {probe_insert_way[1], probe_valid[0] ? probe_insert_way[0] : other_compare[1]};
  assign second_insert_enable = {probe_insert_enable[1], probe_valid[0] ? probe_insert_enable[0] : other_compare[2]};

  // TWO STAGES
  logic             advance [2];
  logic [1:0]       class_valid [2];
  logic [1:0][29:0] class_code [2];
  logic [1:0][6:0]  class_set [2];
  logic             insert_fire [2];
  logic [29:0]      insert_code [2];
  logic [6:0]       insert_set [2];
  logic             insert_way [2];
  logic             last_valid [2];
  logic [29:0]      last_code [2];
  logic [6:0]       last_set [2];
  logic             last_way [2];
  logic             alloc_fire [2];
  logic             alloc_slot [2];
  logic             alloc_owns [2];
  logic             alloc_pair [2];
  logic [1:0]       join_valid [2];
  logic [1:0]       write_valid [2];
  logic [1:0][5:0]  write_queue_index [2];
  logic [1:0][5:0]  write_entry [2];
  logic [1:0]       write_null [2];
  logic             lkup_valid [2];
  logic [29:0]      lkup_code [2];
  logic [TAG-1:0]   lkup_tag [2];
  logic             stat_fetch [2];
  logic [1:0]       stat_dup [2];

  for (genvar c = 0; c < 2; c++) begin : g_stage
    veleta_lane_classify #(
      .PENDING_DEPTH (PENDING_DEPTH)
    ) u_classify (
      .clk, .rst_n, .scan_en, .probe_valid, .probe_null, .probe_code, .probe_set, .probe_queue_index,
      .probe_duplicate (c == 0 ? probe_duplicate : second_duplicate),
      .probe_insert_way (c == 0 ? probe_insert_way : second_insert_way),
      .probe_insert_enable (c == 0 ? probe_insert_enable : second_insert_enable),
      .probe_pair_equal, .free_any, .free_index, .join_index,
      .advance (advance[c]), .class_valid (class_valid[c]), .class_code (class_code[c]), .class_set (class_set[c]),
      .insert_fire (insert_fire[c]), .insert_code (insert_code[c]), .insert_set (insert_set[c]),
      .insert_way (insert_way[c]), .last_valid (last_valid[c]), .last_code (last_code[c]), .last_set (last_set[c]),
      .last_way (last_way[c]), .alloc_fire (alloc_fire[c]), .alloc_slot (alloc_slot[c]), .alloc_owns (alloc_owns[c]),
      .alloc_pair (alloc_pair[c]), .join_valid (join_valid[c]), .write_valid (write_valid[c]),
      .write_queue_index (write_queue_index[c]), .write_entry (write_entry[c]), .write_null (write_null[c]),
      .lkup_valid (lkup_valid[c]), .lkup_ready, .lkup_code (lkup_code[c]), .lkup_tag (lkup_tag[c]),
      .stat_fetch (stat_fetch[c]), .stat_dup (stat_dup[c])
    );
  end

  always_comb
    assume (!scan_en);

  // ONE STATE AT THE START
  // Any state, the same in both except the slot 0 compare flops of an empty
  // slot 0. A cycle that ends in such a state again proves it for every cycle.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first) begin
      assume (g_stage[0].u_classify.class_valid == g_stage[1].u_classify.class_valid);
      assume (g_stage[0].u_classify.class_null == g_stage[1].u_classify.class_null);
      assume (g_stage[0].u_classify.class_code == g_stage[1].u_classify.class_code);
      assume (g_stage[0].u_classify.class_set == g_stage[1].u_classify.class_set);
      assume (g_stage[0].u_classify.class_queue_index == g_stage[1].u_classify.class_queue_index);
      assume (g_stage[0].u_classify.class_pair_equal == g_stage[1].u_classify.class_pair_equal);
      assume (g_stage[0].u_classify.class_duplicate[1] == g_stage[1].u_classify.class_duplicate[1]);
      assume (g_stage[0].u_classify.class_insert_way[1] == g_stage[1].u_classify.class_insert_way[1]);
      assume (g_stage[0].u_classify.class_insert_enable[1] == g_stage[1].u_classify.class_insert_enable[1]);
      if (g_stage[0].u_classify.class_valid[0]) begin
        assume (g_stage[0].u_classify.class_duplicate[0] == g_stage[1].u_classify.class_duplicate[0]);
        assume (g_stage[0].u_classify.class_insert_way[0] == g_stage[1].u_classify.class_insert_way[0]);
        assume (g_stage[0].u_classify.class_insert_enable[0] == g_stage[1].u_classify.class_insert_enable[0]);
      end
      assume (g_stage[0].u_classify.last_valid == g_stage[1].u_classify.last_valid);
      assume (g_stage[0].u_classify.last_code == g_stage[1].u_classify.last_code);
      assume (g_stage[0].u_classify.last_set == g_stage[1].u_classify.last_set);
      assume (g_stage[0].u_classify.last_way == g_stage[1].u_classify.last_way);
      assume (g_stage[0].u_classify.lkup_valid == g_stage[1].u_classify.lkup_valid);
      assume (g_stage[0].u_classify.lkup_code == g_stage[1].u_classify.lkup_code);
      assume (g_stage[0].u_classify.lkup_tag == g_stage[1].u_classify.lkup_tag);
      assume (g_stage[0].u_classify.lookup_skid_valid == g_stage[1].u_classify.lookup_skid_valid);
      assume (g_stage[0].u_classify.lookup_skid_code == g_stage[1].u_classify.lookup_skid_code);
      assume (g_stage[0].u_classify.lookup_skid_tag == g_stage[1].u_classify.lookup_skid_tag);
      assume (g_stage[0].u_classify.stat_fetch == g_stage[1].u_classify.stat_fetch);
      assume (g_stage[0].u_classify.stat_dup == g_stage[1].u_classify.stat_dup);
      assume (g_stage[0].u_classify.u_class_gate.u_cell.enable_latched
              == g_stage[1].u_classify.u_class_gate.u_cell.enable_latched);
    end

  // SAME STATE, AND EVERY OUTPUT WHERE ITS CONSUMER READS IT
  // The pending table reads the alloc and insert signals only with
  // alloc_fire, the filter the insert signals only with insert_fire, and the
  // row-order queue a write only with its write_valid bit.
  always_comb begin
    assert (g_stage[0].u_classify.class_null == g_stage[1].u_classify.class_null);
    assert (g_stage[0].u_classify.class_queue_index == g_stage[1].u_classify.class_queue_index);
    assert (g_stage[0].u_classify.class_pair_equal == g_stage[1].u_classify.class_pair_equal);
    assert (g_stage[0].u_classify.class_duplicate[1] == g_stage[1].u_classify.class_duplicate[1]);
    assert (g_stage[0].u_classify.class_insert_way[1] == g_stage[1].u_classify.class_insert_way[1]);
    assert (g_stage[0].u_classify.class_insert_enable[1] == g_stage[1].u_classify.class_insert_enable[1]);
    if (g_stage[0].u_classify.class_valid[0]) begin
      assert (g_stage[0].u_classify.class_duplicate[0] == g_stage[1].u_classify.class_duplicate[0]);
      assert (g_stage[0].u_classify.class_insert_way[0] == g_stage[1].u_classify.class_insert_way[0]);
      assert (g_stage[0].u_classify.class_insert_enable[0] == g_stage[1].u_classify.class_insert_enable[0]);
    end
    assert (g_stage[0].u_classify.lookup_skid_valid == g_stage[1].u_classify.lookup_skid_valid);
    assert (g_stage[0].u_classify.lookup_skid_code == g_stage[1].u_classify.lookup_skid_code);
    assert (g_stage[0].u_classify.lookup_skid_tag == g_stage[1].u_classify.lookup_skid_tag);

    assert (advance[0] == advance[1]);
    assert (class_valid[0] == class_valid[1]);
    assert (class_code[0] == class_code[1]);
    assert (class_set[0] == class_set[1]);
    assert (insert_fire[0] == insert_fire[1]);
    if (insert_fire[0]) begin
      assert (insert_code[0] == insert_code[1]);
      assert (insert_set[0] == insert_set[1]);
      assert (insert_way[0] == insert_way[1]);
    end
    assert (last_valid[0] == last_valid[1]);
    assert (last_code[0] == last_code[1]);
    assert (last_set[0] == last_set[1]);
    assert (last_way[0] == last_way[1]);
    assert (alloc_fire[0] == alloc_fire[1]);
    if (alloc_fire[0]) begin
      assert (alloc_slot[0] == alloc_slot[1]);
      assert (alloc_owns[0] == alloc_owns[1]);
      assert (alloc_pair[0] == alloc_pair[1]);
      assert (insert_set[0] == insert_set[1]);
      assert (insert_way[0] == insert_way[1]);
    end
    assert (join_valid[0] == join_valid[1]);
    assert (write_valid[0] == write_valid[1]);
    for (int s = 0; s < 2; s++)
      if (write_valid[0][s]) begin
        assert (write_queue_index[0][s] == write_queue_index[1][s]);
        assert (write_entry[0][s] == write_entry[1][s]);
        assert (write_null[0][s] == write_null[1][s]);
      end
    assert (lkup_valid[0] == lkup_valid[1]);
    assert (lkup_code[0] == lkup_code[1]);
    assert (lkup_tag[0] == lkup_tag[1]);
    assert (stat_fetch[0] == stat_fetch[1]);
    assert (stat_dup[0] == stat_dup[1]);
  end

endmodule
