// Filter probe of a lane: probe register, both filter copies, in-flight and age flops, and the compare.
module veleta_lane_filter (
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
  input  logic             clear_way,

  output logic [1:0]       probe_valid,
  output logic [1:0]       probe_null,
  output logic [1:0][29:0] probe_code,
  output logic [1:0][6:0]  probe_set,
  output logic [1:0][5:0]  probe_queue_index,
  output logic [1:0]       probe_duplicate,
  output logic [1:0]       probe_insert_way,
  output logic [1:0]       probe_insert_enable,
  output logic             probe_pair_equal
);

  logic [1:0]       code_pass;
  logic [1:0][6:0]  code_set;
  logic [1:0][63:0] filter_data;
  logic [1:0][127:0] in_flight;        // way, set
  logic [127:0]     age;
  logic [1:0][1:0]  probe_in_flight;  // slot, way
  logic [1:0]       probe_age;
  logic             probe_clk;

  // SET INDEX
  for (genvar s = 0; s < 2; s++) begin : g_set
    assign code_set[s] = bank_data[s][6:0] ^ bank_data[s][13:7] ^ bank_data[s][20:14] ^ bank_data[s][27:21];
  end

  // PROBE REGISTER
  assign code_pass = code_stale ? 2'b00 : code_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_valid <= 2'b00;
    else if (advance)
      probe_valid <= code_pass;
  end

  veleta_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_null <= {bank_data[1][31], bank_data[0][31]};
    probe_code <= {bank_data[1][29:0], bank_data[0][29:0]};
    probe_set <= code_set;
    probe_queue_index <= code_queue_index;
  end

  // FILTER COPIES
  // A held probe reads its set again. Each insert writes one way of both
  // copies through the bit mask, with the valid and pending bits set. The
  // write is blocked in reset because the classify flops are not yet
  // cleared in the first reset cycle.
  for (genvar s = 0; s < 2; s++) begin : g_copy
    veleta_sram_128x64 u_copy (
      .clk           (clk),
      .read_enable   (advance ? code_pass[s] : probe_valid[s]),
      .read_address  (advance ? code_set[s] : probe_set[s]),
      .read_data     (filter_data[s]),
      .write_enable  (insert_fire & rst_n),
      .write_address (insert_set),
      .write_data    ({2{insert_code, 2'b11}}),
      .write_mask    (insert_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );
  end

  // IN-FLIGHT AND AGE FLOPS
  // An insert sets its way even when a return clears the same way in the
  // same cycle, because the return then belongs to the evicted code.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (!rst_n) begin
        in_flight[0][i] <= 1'b0;
        in_flight[1][i] <= 1'b0;
        age[i] <= 1'b0;
      end else begin
        if (insert_fire & (insert_set == 7'(i)) & !insert_way)
          in_flight[0][i] <= 1'b1;
        else if (clear_valid & (clear_set == 7'(i)) & !clear_way)
          in_flight[0][i] <= 1'b0;
        if (insert_fire & (insert_set == 7'(i)) & insert_way)
          in_flight[1][i] <= 1'b1;
        else if (clear_valid & (clear_set == 7'(i)) & clear_way)
          in_flight[1][i] <= 1'b0;
        if (insert_fire & (insert_set == 7'(i)))
          age[i] <= insert_way;
      end
    end
  end

  // SET FLOPS AT THE PROBE EDGE
  // The in-flight and age flops of the probe's set are read at the probe
  // edge from their next state, and kept current while the stage holds, so
  // the compare starts from flops and not from a 128-way selection.
  for (genvar s = 0; s < 2; s++) begin : g_set_flops
    for (genvar w = 0; w < 2; w++) begin : g_way
      always_ff @(posedge clk) begin
        if (!rst_n)
          probe_in_flight[s][w] <= 1'b0;
        else if (advance) begin
          if (insert_fire & (insert_set == code_set[s]) & (insert_way == 1'(w)))
            probe_in_flight[s][w] <= 1'b1;
          else if (clear_valid & (clear_set == code_set[s]) & (clear_way == 1'(w)))
            probe_in_flight[s][w] <= 1'b0;
          else
            probe_in_flight[s][w] <= in_flight[w][code_set[s]];
        end else begin
          if (insert_fire & (insert_set == probe_set[s]) & (insert_way == 1'(w)))
            probe_in_flight[s][w] <= 1'b1;
          else if (clear_valid & (clear_set == probe_set[s]) & (clear_way == 1'(w)))
            probe_in_flight[s][w] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        probe_age[s] <= 1'b0;
      else if (advance)
        probe_age[s] <= (insert_fire & (insert_set == code_set[s])) ? insert_way : age[code_set[s]];
      else if (insert_fire & (insert_set == probe_set[s]))
        probe_age[s] <= insert_way;
    end
  end

  // COMPARE AND WAY SELECT
  // The insert landing at the next edge comes straight from the classify
  // stage. The insert that landed at the read edge is taken from its
  // register because the filter copy returned the old word.
  for (genvar s = 0; s < 2; s++) begin : g_probe
    logic [1:0] stored_valid;
    logic [1:0] stored_hit;
    logic [1:0] insert_on;
    logic [1:0] last_on;
    logic [1:0] way_valid;
    logic [1:0] way_hit;
    logic [1:0] way_in_flight;
    logic       insert_equal;
    logic       last_equal;
    logic       set_age;

    assign insert_equal = insert_code == probe_code[s];
    assign last_equal = last_code == probe_code[s];

    for (genvar w = 0; w < 2; w++) begin : g_way
      assign stored_valid[w] = filter_data[s][32*w + 1];
      assign stored_hit[w] = stored_valid[w] & (filter_data[s][32*w + 2 +: 30] == probe_code[s]);
      assign insert_on[w] = insert_fire & (insert_set == probe_set[s]) & (insert_way == 1'(w));
      assign last_on[w] = last_valid & (last_set == probe_set[s]) & (last_way == 1'(w));
      assign way_hit[w] = insert_on[w] ? insert_equal : last_on[w] ? last_equal : stored_hit[w];
      assign way_valid[w] = insert_on[w] | last_on[w] | stored_valid[w];
      assign way_in_flight[w] = insert_on[w] | probe_in_flight[s][w];
    end

    assign set_age = (insert_fire & (insert_set == probe_set[s])) ? insert_way : probe_age[s];
    assign probe_duplicate[s] = |(way_hit & way_in_flight);

    veleta_lane_victim u_victim (
      .hit           (way_hit),
      .valid         (way_valid),
      .in_flight     (way_in_flight),
      .age           (set_age),
      .insert_way    (probe_insert_way[s]),
      .insert_enable (probe_insert_enable[s])
    );
  end

  assign probe_pair_equal = probe_code[0] == probe_code[1];

endmodule
