// Two filters whose copy 0 returns different words differ only in the slot 0 compare.
module filter_cone (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [1:0]       code_valid,
  input  logic             code_stale,
  input  logic [1:0][5:0]  code_queue_index,
  input  logic [1:0][31:0] bank_data,
  input  logic             insert_fire,
  input  logic [29:0]      insert_code,
  input  logic [6:0]       insert_set,
  input  logic             insert_way,
  input  logic             last_valid,
  input  logic [29:0]      last_code,
  input  logic [6:0]       last_set,
  input  logic             last_way,
  input  logic             clear_valid,
  input  logic [6:0]       clear_set,
  input  logic             clear_way
);

  // TWO FILTERS
  logic [1:0]       probe_valid [2];
  logic [1:0]       probe_null [2];
  logic [1:0][29:0] probe_code [2];
  logic [1:0][6:0]  probe_set [2];
  logic [1:0][5:0]  probe_queue_index [2];
  logic [1:0]       probe_duplicate [2];
  logic [1:0]       probe_insert_way [2];
  logic [1:0]       probe_insert_enable [2];
  logic             probe_pair_equal [2];

  for (genvar f = 0; f < 2; f++) begin : g_filter
    veleta_lane_filter u_filter (
      .clk, .rst_n, .scan_en, .advance, .code_valid, .code_stale, .code_queue_index, .bank_data,
      .insert_fire, .insert_code, .insert_set, .insert_way, .last_valid, .last_code, .last_set, .last_way,
      .clear_valid, .clear_set, .clear_way,
      .probe_valid (probe_valid[f]), .probe_null (probe_null[f]), .probe_code (probe_code[f]),
      .probe_set (probe_set[f]), .probe_queue_index (probe_queue_index[f]), .probe_duplicate (probe_duplicate[f]),
      .probe_insert_way (probe_insert_way[f]), .probe_insert_enable (probe_insert_enable[f]),
      .probe_pair_equal (probe_pair_equal[f])
    );
  end

  always_comb
    assume (!scan_en);

  // Copy 1 returns one word to both, copy 0 a word of its own to each
  always_comb
    assume (g_filter[0].u_filter.filter_data[1] == g_filter[1].u_filter.filter_data[1]);

  // ONE STATE AT THE START
  // Any state, the same in both. A cycle that ends in the same state again
  // proves it for every cycle.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first) begin
      assume (g_filter[0].u_filter.probe_valid == g_filter[1].u_filter.probe_valid);
      assume (g_filter[0].u_filter.probe_null == g_filter[1].u_filter.probe_null);
      assume (g_filter[0].u_filter.probe_code == g_filter[1].u_filter.probe_code);
      assume (g_filter[0].u_filter.probe_set == g_filter[1].u_filter.probe_set);
      assume (g_filter[0].u_filter.probe_queue_index == g_filter[1].u_filter.probe_queue_index);
      assume (g_filter[0].u_filter.in_flight == g_filter[1].u_filter.in_flight);
      assume (g_filter[0].u_filter.age == g_filter[1].u_filter.age);
      assume (g_filter[0].u_filter.probe_in_flight == g_filter[1].u_filter.probe_in_flight);
      assume (g_filter[0].u_filter.probe_age == g_filter[1].u_filter.probe_age);
      assume (g_filter[0].u_filter.u_probe_gate.u_cell.enable_latched
              == g_filter[1].u_filter.u_probe_gate.u_cell.enable_latched);
    end

  // SAME STATE AND OUTPUTS BUT THE SLOT 0 COMPARE
  always_comb begin
    assert (g_filter[0].u_filter.in_flight == g_filter[1].u_filter.in_flight);
    assert (g_filter[0].u_filter.age == g_filter[1].u_filter.age);
    assert (g_filter[0].u_filter.probe_in_flight == g_filter[1].u_filter.probe_in_flight);
    assert (g_filter[0].u_filter.probe_age == g_filter[1].u_filter.probe_age);
    assert (probe_valid[0] == probe_valid[1]);
    assert (probe_null[0] == probe_null[1]);
    assert (probe_code[0] == probe_code[1]);
    assert (probe_set[0] == probe_set[1]);
    assert (probe_queue_index[0] == probe_queue_index[1]);
    assert (probe_pair_equal[0] == probe_pair_equal[1]);
    assert (probe_duplicate[0][1] == probe_duplicate[1][1]);
    assert (probe_insert_way[0][1] == probe_insert_way[1][1]);
    assert (probe_insert_enable[0][1] == probe_insert_enable[1][1]);
`ifdef PLANTED
    assert (probe_duplicate[0][0] == probe_duplicate[1][0]);
`endif
  end

  // Both copies are read and written alike
  for (genvar s = 0; s < 2; s++) begin : g_pins
    always_comb begin
      assert (g_filter[0].u_filter.g_copy[s].u_copy.read_enable == g_filter[1].u_filter.g_copy[s].u_copy.read_enable);
      assert (g_filter[0].u_filter.g_copy[s].u_copy.read_address == g_filter[1].u_filter.g_copy[s].u_copy.read_address);
      assert (g_filter[0].u_filter.g_copy[s].u_copy.write_enable == g_filter[1].u_filter.g_copy[s].u_copy.write_enable);
      assert (g_filter[0].u_filter.g_copy[s].u_copy.write_address == g_filter[1].u_filter.g_copy[s].u_copy.write_address);
      assert (g_filter[0].u_filter.g_copy[s].u_copy.write_data == g_filter[1].u_filter.g_copy[s].u_copy.write_data);
      assert (g_filter[0].u_filter.g_copy[s].u_copy.write_mask == g_filter[1].u_filter.g_copy[s].u_copy.write_mask);
    end
  end

endmodule
