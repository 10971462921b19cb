// Filter copy s is read in the cycle before slot s holds a probe, at the probe's set.
module filter_read (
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

  logic [1:0]      probe_valid;
  logic [1:0][6:0] probe_set;

  veleta_lane_filter dut (
    .clk, .rst_n, .scan_en, .advance, .code_valid, .code_stale, .code_queue_index, .bank_data,
    .insert_fire, .insert_code, .insert_set, .insert_way, .last_valid, .last_code, .last_set, .last_way,
    .clear_valid, .clear_set, .clear_way,
    .probe_valid, .probe_null (), .probe_code (), .probe_set, .probe_queue_index (), .probe_duplicate (),
    .probe_insert_way (), .probe_insert_enable (), .probe_pair_equal ()
  );

  // RESET AT THE START
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk)
    if (!rst_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;

  always_comb
    if (reset_edges != 2'd2)
      assume (!rst_n);

  always_comb
    assume (!scan_en);

  // READS
  logic [1:0]      read_last;
  logic [1:0][6:0] read_set;

  always_ff @(posedge clk) begin
    read_last <= {dut.g_copy[1].u_copy.read_enable, dut.g_copy[0].u_copy.read_enable};
    read_set <= {dut.g_copy[1].u_copy.read_address, dut.g_copy[0].u_copy.read_address};
  end

  always_comb
    if (reset_edges == 2'd2)
      for (int s = 0; s < 2; s++)
        if (probe_valid[s])
`ifdef PLANTED
          assert (read_last[s] && read_set[s] == probe_set[1 - s]);
`else
          assert (read_last[s] && read_set[s] == probe_set[s]);
`endif

endmodule
