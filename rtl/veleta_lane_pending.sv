// Pending table of a lane: one entry per unique code whose rows await their strings.
module veleta_lane_pending #(
  parameter int PENDING_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0][29:0]  match_code,
  input  logic              alloc_fire,
  input  logic              alloc_slot,
  input  logic              alloc_owns,
  input  logic              alloc_pair,
  input  logic [6:0]        alloc_set,
  input  logic              alloc_way,
  output logic              free_any,
  output logic [5:0]        free_index,

  input  logic [1:0]        join_valid,
  output logic [1:0][5:0]   join_index,
  output logic [1:0]        join_ready,

  input  logic              ret_valid,
  input  logic [5:0]        ret_tag,
  input  logic [7:0]        ret_length,
  input  logic [23:0]       ret_offset,
  input  logic [127:0]      ret_data,
  output logic              clear_valid,
  output logic [6:0]        clear_set,
  output logic              clear_way,

  input  logic [1:0]        leave_valid,
  input  logic [1:0][5:0]   leave_entry,
  output logic [1:0][7:0]   read_length,
  output logic [1:0][23:0]  read_offset,
  output logic [1:0][127:0] read_data
);

  // Bits needed to count to value, ceiling of log2.
  function automatic int index_bits(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value)
      bits++;
    return bits;
  endfunction

  localparam int D = PENDING_DEPTH;
  localparam int LEVELS = index_bits(PENDING_DEPTH);
  localparam int LEAVES = 1 << LEVELS;

  logic [D-1:0]        entry_valid;
  logic [D-1:0]        entry_done;
  logic [D-1:0]        entry_owns;
  logic [D-1:0]        entry_current;
  logic [D-1:0][6:0]   entry_count;
  logic [D-1:0][29:0]  entry_code;
  logic [D-1:0][6:0]   entry_set;
  logic [D-1:0]        entry_way;
  logic [D-1:0][7:0]   entry_length;
  logic [D-1:0][23:0]  entry_offset;
  logic [D-1:0][127:0] entry_data;

  logic [D-1:0]        first_free;
  logic [D-1:0]        alloc_hit;
  logic [D-1:0]        return_hit;
  logic [1:0][D-1:0]   code_equal;
  logic [1:0][D-1:0]   join_hit;
  logic [D-1:0]        owns_clear;
  logic [D-1:0]        current_clear;
  logic [1:0]          decrement_valid;
  logic [1:0][5:0]     decrement_entry;

  // FREE ENTRY
  always_comb begin
    first_free = '0;
    free_index = 6'd0;
    for (int e = D - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
        free_index = 6'(e);
      end
    end
  end

  assign free_any = !(&entry_valid);
  assign alloc_hit = alloc_fire ? first_free : '0;

  // CODE COMPARE
  for (genvar e = 0; e < D; e++) begin : g_match
    assign code_equal[0][e] = entry_code[e] == match_code[0];
    assign code_equal[1][e] = entry_code[e] == match_code[1];
    assign join_hit[0][e] = join_valid[0] & entry_valid[e] & entry_current[e] & code_equal[0][e];
    assign join_hit[1][e] = join_valid[1] & entry_valid[e] & entry_current[e] & code_equal[1][e];
    assign return_hit[e] = ret_valid & (ret_tag == 6'(e));
    assign owns_clear[e] = alloc_fire & alloc_owns & entry_owns[e] & (entry_set[e] == alloc_set) & (entry_way[e] == alloc_way);
    assign current_clear[e] = alloc_fire & entry_valid[e] & (alloc_slot ? code_equal[1][e] : code_equal[0][e]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_join
    always_comb begin
      join_index[s] = 6'd0;
      join_ready[s] = 1'b0;
      for (int e = 0; e < D; e++) begin
        join_index[s] = join_index[s] | (join_hit[s][e] ? 6'(e) : 6'd0);
        join_ready[s] = join_ready[s] | (join_hit[s][e] & (entry_done[e] | return_hit[e]));
      end
    end
  end

  // RETURN
  // The return clears the in-flight flop of the way only while its entry
  // still owns that way.
  assign clear_valid = ret_valid & entry_owns[ret_tag];
  assign clear_set = entry_set[ret_tag];
  assign clear_way = entry_way[ret_tag];

  // ROW COUNT DECREMENT
  // Rows that leave lower their entry's count one cycle later, which keeps
  // the output release off the count and free logic.
  always_ff @(posedge clk) begin
    if (!rst_n)
      decrement_valid <= 2'b00;
    else
      decrement_valid <= leave_valid;
  end

  always_ff @(posedge clk) begin
    decrement_entry <= leave_entry;
  end

  // ENTRY STATE
  for (genvar e = 0; e < D; e++) begin : g_entry
    logic       alloc_clk;
    logic       result_clk;
    logic [1:0] increment;
    logic [1:0] decrement;
    logic [6:0] count_next;

    assign increment = alloc_hit[e] ? {alloc_pair, !alloc_pair} : {1'b0, join_hit[0][e]} + {1'b0, join_hit[1][e]};
    assign decrement = {1'b0, decrement_valid[0] & (decrement_entry[0] == 6'(e))} + {1'b0, decrement_valid[1] & (decrement_entry[1] == 6'(e))};
    assign count_next = (alloc_hit[e] ? 7'd0 : entry_count[e]) + {5'd0, increment} - {5'd0, decrement};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= alloc_hit[e] | (entry_valid[e] & !(entry_done[e] & (count_next == 7'd0)));
      end
    end

    always_ff @(posedge clk) begin
      entry_count[e] <= count_next;
      if (alloc_hit[e]) begin
        entry_done[e] <= 1'b0;
        entry_owns[e] <= alloc_owns;
        entry_current[e] <= 1'b1;
      end else begin
        entry_done[e] <= entry_done[e] | return_hit[e];
        entry_owns[e] <= entry_owns[e] & !owns_clear[e];
        entry_current[e] <= entry_current[e] & !current_clear[e];
      end
    end

    veleta_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      entry_code[e] <= alloc_slot ? match_code[1] : match_code[0];
      entry_set[e] <= alloc_set;
      entry_way[e] <= alloc_way;
    end

    veleta_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (return_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      entry_length[e] <= ret_length;
      entry_offset[e] <= ret_offset;
      entry_data[e] <= ret_data;
    end
  end

  // RESULT READ
  // Each read port is a binary mux tree over the entries, leaves at
  // LEAVES + e. Leaves past PENDING_DEPTH are tied to zero.
  for (genvar r = 0; r < 2; r++) begin : g_read
    logic [2*LEAVES-1:1][159:0] node;

    for (genvar e = 0; e < LEAVES; e++) begin : g_leaf
      if (e < D) begin : g_used
        assign node[LEAVES + e] = {entry_length[e], entry_offset[e], entry_data[e]};
      end else begin : g_unused
        assign node[LEAVES + e] = '0;
      end
    end

    for (genvar n = 1; n < LEAVES; n++) begin : g_node
      assign node[n] = leave_entry[r][LEVELS - index_bits(n + 1)] ? node[2*n + 1] : node[2*n];
    end

    assign {read_length[r], read_offset[r], read_data[r]} = node[1];
  end

endmodule
