// Lookup crossbar from the four lanes to the four cache banks.
module veleta_lookup_xbar
  import veleta_pkg::TAG_WIDTH;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lkup_valid,
  output logic [3:0]   lkup_ready,
  input  logic [119:0] lkup_code,
  input  logic [4*TAG_WIDTH-1:0] lkup_tag,

  output logic [3:0]   bank_valid,
  input  logic [3:0]   bank_accept,
  output logic [119:0] bank_code,
  output logic [4*TAG_WIDTH-1:0] bank_tag,
  output logic [7:0]   bank_lane,

  output logic         idle
);

  // A queue entry drops code bits [7:6], which name the bank.
  localparam int ENTRY = 28 + TAG_WIDTH;

  logic [15:0]    arriving;       // [4*lane + bank]
  logic [15:0]    queue_empty;
  logic [15:0]    queue_full;
  logic [15:0]    push;
  logic [15:0]    pop;
  logic [15:0]    candidate;      // [4*bank + lane]
  logic [15:0]    grant;
  logic [ENTRY-1:0] head        [16];
  logic [ENTRY-1:0] offered     [16];
  logic [ENTRY-1:0] lane_entry  [4];

  // LANE SIDE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] bank_select;
    logic [3:0] room;

    // The ready is a mux tree rather than an indexed select, so a lane that has never sent a code
    // still shows a known ready in four-state simulation while all its queues have room.
    assign bank_select = lkup_code[30*lane+6 +: 2];
    assign room = ~queue_full[4*lane +: 4];
    assign lkup_ready[lane] = bank_select[1] ? (bank_select[0] ? room[3] : room[2]) : (bank_select[0] ? room[1] : room[0]);
    assign lane_entry[lane] = {lkup_code[30*lane+8 +: 22], lkup_code[30*lane +: 6], lkup_tag[TAG_WIDTH*lane +: TAG_WIDTH]};

    for (genvar bank = 0; bank < 4; bank++) begin : g_queue
      localparam int Q = 4*lane + bank;
      localparam int C = 4*bank + lane;

      assign arriving[Q] = lkup_valid[lane] & (bank_select == 2'(bank)) & ~queue_full[Q];

      // An arriving lookup bypasses an empty queue and is only written when the bank does not take it.
      assign candidate[C] = ~queue_empty[Q] | arriving[Q];
      assign offered[C] = queue_empty[Q] ? lane_entry[lane] : head[Q];
      assign pop[Q] = grant[C] & bank_accept[bank] & ~queue_empty[Q];
      assign push[Q] = arriving[Q] & ~(grant[C] & bank_accept[bank] & queue_empty[Q]);

      veleta_lookup_queue #(
        .WIDTH (ENTRY)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[Q]),
        .push_data (lane_entry[lane]),
        .pop       (pop[Q]),
        .empty     (queue_empty[Q]),
        .full      (queue_full[Q]),
        .head_data (head[Q])
      );
    end
  end

  // BANK ARBITERS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]       lane_grant;
    logic [ENTRY-1:0] entry;

    veleta_round_robin #(
      .COUNT (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate[4*bank +: 4]),
      .advance (bank_accept[bank] & bank_valid[bank]),
      .grant   (lane_grant)
    );

    assign grant[4*bank +: 4] = lane_grant;
    assign bank_valid[bank] = |candidate[4*bank +: 4];

    always_comb begin
      entry = '0;
      for (int lane = 0; lane < 4; lane++) begin
        entry = entry | ({ENTRY{lane_grant[lane]}} & offered[4*bank + lane]);
      end
    end

    assign bank_code[30*bank +: 30] = {entry[TAG_WIDTH+6 +: 22], 2'(bank), entry[TAG_WIDTH +: 6]};
    assign bank_tag[TAG_WIDTH*bank +: TAG_WIDTH] = entry[TAG_WIDTH-1:0];
    assign bank_lane[2*bank +: 2] = {lane_grant[3] | lane_grant[2], lane_grant[3] | lane_grant[1]};
  end

  assign idle = &queue_empty;

endmodule
