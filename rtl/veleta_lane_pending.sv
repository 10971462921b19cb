// Pending table of a lane: one entry per unique code whose rows await their strings.
module veleta_lane_pending #(
  parameter int PENDING_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0][29:0]  match_code,
  input  logic [1:0][6:0]   match_set,
  input  logic              alloc_fire,
  input  logic              alloc_slot,
  input  logic              alloc_owns,
  input  logic              alloc_pair,
  input  logic [6:0]        alloc_set,
  input  logic              alloc_way,
  output logic              free_any,
  output logic [$clog2(PENDING_DEPTH)-1:0] free_index,

  input  logic [1:0]        join_valid,
  output logic [1:0][$clog2(PENDING_DEPTH)-1:0] join_index,

  input  logic              ret_valid,
  input  logic [$clog2(PENDING_DEPTH)-1:0] ret_tag,
  input  logic [7:0]        ret_length,
  input  logic [23:0]       ret_offset,
  input  logic [127:0]      ret_data,
  output logic              clear_valid,
  output logic [6:0]        clear_set,
  output logic              clear_way,
  output logic [PENDING_DEPTH-1:0] entry_done,

  input  logic [1:0]        leave_valid,
  input  logic [1:0][5:0]   leave_entry,
  output logic [1:0][7:0]   read_length,
  output logic [1:0][23:0]  read_offset,
  output logic [1:0][127:0] read_data
);

  localparam int D = PENDING_DEPTH;
  localparam int TAG_WIDTH = $clog2(PENDING_DEPTH);

  logic [D-1:0]        entry_valid;
  logic [D-1:0]        entry_owns;
  logic [D-1:0]        entry_current;
  logic [D-1:0][6:0]   entry_count;
  logic [D-1:0][29:7]  entry_code;       // bits [6:0] follow from the set
  logic [D-1:0][6:0]   entry_set;
  logic [D-1:0]        entry_way;
  logic [D-1:0][159:0] entry_result;     // length, offset, heap row

  logic [D-1:0]        first_free;
  logic [D-1:0]        alloc_hit;
  logic [D-1:0]        return_hit;
  logic [1:0][D-1:0]   code_equal;
  logic [1:0][D-1:0]   join_hit;
  logic [D-1:0]        owns_clear;
  logic [D-1:0]        current_clear;
  logic [1:0]          decrement_valid;
  logic [1:0][5:0]     decrement_entry;
  logic                returned_valid;
  logic [TAG_WIDTH-1:0] returned_tag;

  // FREE ENTRY
  always_comb begin
    first_free = '0;
    free_index = '0;
    for (int e = D - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
        free_index = TAG_WIDTH'(e);
      end
    end
  end

  assign free_any = !(&entry_valid);
  assign alloc_hit = alloc_fire ? first_free : '0;

  // CODE COMPARE
  for (genvar e = 0; e < D; e++) begin : g_match
    assign code_equal[0][e] = (entry_code[e] == match_code[0][29:7]) & (entry_set[e] == match_set[0]);
    assign code_equal[1][e] = (entry_code[e] == match_code[1][29:7]) & (entry_set[e] == match_set[1]);
    assign join_hit[0][e] = join_valid[0] & entry_valid[e] & entry_current[e] & code_equal[0][e];
    assign join_hit[1][e] = join_valid[1] & entry_valid[e] & entry_current[e] & code_equal[1][e];
    assign return_hit[e] = ret_valid & (ret_tag == TAG_WIDTH'(e));
    assign owns_clear[e] = alloc_fire & alloc_owns & entry_owns[e] & (entry_set[e] == alloc_set) & (entry_way[e] == alloc_way);
    assign current_clear[e] = alloc_fire & entry_valid[e] & (alloc_slot ? code_equal[1][e] : code_equal[0][e]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_join
    always_comb begin
      join_index[s] = '0;
      for (int e = 0; e < D; e++)
        join_index[s] = join_index[s] | (join_hit[s][e] ? TAG_WIDTH'(e) : '0);
    end
  end

  // RETURN
  // The result and the done bit are written at the return edge. The in-flight
  // flop is cleared one edge later from the registered tag, which keeps the
  // tag port off the entry and set decode. A row compared in the cycle after
  // the return still sees the flop and joins as a duplicate. Its entry
  // cannot be freed before that join, because rows that leave lower the row
  // count one cycle late. The flop is cleared only while the entry still
  // owns its way.
  always_ff @(posedge clk) begin
    if (!rst_n)
      returned_valid <= 1'b0;
    else
      returned_valid <= ret_valid;
  end

  always_ff @(posedge clk) begin
    returned_tag <= ret_tag;
  end

  assign clear_valid = returned_valid & entry_owns[returned_tag];
  assign clear_set = entry_set[returned_tag];
  assign clear_way = entry_way[returned_tag];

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
      entry_code[e] <= alloc_slot ? match_code[1][29:7] : match_code[0][29:7];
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
      entry_result[e] <= {ret_length, ret_offset, ret_data};
    end
  end

  // RESULT READ
  // The read ports are AND-OR selects on a decoded entry number, which map
  // onto AO222 cells better than a mux tree.
  for (genvar r = 0; r < 2; r++) begin : g_read
    logic [D-1:0]        select;
    logic [159:0][D-1:0] column;
    logic [159:0]        word;

    for (genvar e = 0; e < D; e++) begin : g_select
      assign select[e] = leave_entry[r] == 6'(e);
      for (genvar b = 0; b < 160; b++) begin : g_bit
        assign column[b][e] = entry_result[e][b];
      end
    end

    for (genvar b = 0; b < 160; b++) begin : g_word
      assign word[b] = |(column[b] & select);
    end

    assign {read_length[r], read_offset[r], read_data[r]} = word;
  end

endmodule
