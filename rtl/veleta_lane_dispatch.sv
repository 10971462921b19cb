// Row dispatcher of a lane with the miss register and the code stage register.
module veleta_lane_dispatch #(
  parameter int PENDING_DEPTH = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,

  input  logic            beat_valid,
  input  logic [63:0]     beat_id,
  input  logic [1:0]      beat_keep,
  input  logic            beat_last,
  output logic [1:0]      beat_taken,
  output logic            beat_done,
  output logic            beat_end,

  output logic [2:0][25:0] query_page,
  input  logic [2:0]       query_resident,
  output logic            miss_valid,
  output logic            dispatch_page_valid,
  output logic [25:0]     dispatch_page,

  input  logic [5:0]      queue_tail,
  input  logic            queue_room,
  output logic [1:0]      queue_allocate,

  output logic [1:0]      bank_read,
  output logic [1:0][7:0] bank_address,
  input  logic            fill_write,

  output logic [1:0]      code_valid,
  output logic            code_stale,      // words lost to a fill write
  output logic [1:0][7:0] code_address,
  output logic [1:0][5:0] code_queue_index
);

  logic [31:0]      first_row;
  logic [31:0]      second_row;
  logic             first_present;
  logic             second_present;
  logic [31:0]      miss_row;
  logic [5:0]       miss_queue_index;
  logic             main_ok;
  logic [5:0]       miss_distance;
  logic             miss_go;
  logic             miss_free;
  logic             first_go;
  logic             first_miss;
  logic             first_taken;
  logic             second_go;
  logic             second_miss;
  logic             second_taken;
  logic [1:0]       slot_valid;
  logic [1:0][7:0]  slot_address;
  logic [1:0][5:0]  slot_queue_index;
  logic             code_load;

  // ROW SELECTION
  assign first_row = beat_keep[0] ? beat_id[31:0] : beat_id[63:32];
  assign second_row = beat_id[63:32];
  assign first_present = |beat_keep;
  assign second_present = &beat_keep;

  assign query_page[0] = first_row[31:6];
  assign query_page[1] = second_row[31:6];
  assign query_page[2] = miss_row[31:6];

  // MISS ROW LIMIT
  // Rows younger than the waiting miss row may take pending entries that are
  // not freed before it leaves, so at most PENDING_DEPTH - 1 of them are let
  // through. Otherwise the miss row could find the table full and stop the lane.
  assign miss_distance = queue_tail - miss_queue_index;
  assign main_ok = beat_valid & queue_room & (!miss_valid | (miss_distance <= 6'(PENDING_DEPTH - 2)));

  // SLOT ASSIGNMENT
  assign miss_go = miss_valid & query_resident[2];
  assign miss_free = !miss_valid | miss_go;

  assign first_go = main_ok & first_present & query_resident[0] & !(miss_go & (miss_row[0] == first_row[0]));
  assign first_miss = main_ok & first_present & !query_resident[0] & miss_free;
  assign first_taken = first_go | first_miss;

  assign second_go = first_taken & second_present & query_resident[1] & !(miss_go & (miss_row[0] == second_row[0])) & !(first_go & (first_row[0] == second_row[0]));
  assign second_miss = first_taken & second_present & !query_resident[1] & miss_free & !first_miss;
  assign second_taken = second_go | second_miss;

  // The code stage loads when the pipeline advances and its words are on the
  // bank outputs. A stale stage passes a bubble and reads its words again.
  assign code_load = advance & !code_stale;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic miss_here;
    logic first_here;
    logic second_here;

    assign miss_here = miss_go & (miss_row[0] == 1'(s));
    assign first_here = first_go & (first_row[0] == 1'(s));
    assign second_here = second_go & (second_row[0] == 1'(s));
    assign slot_valid[s] = miss_here | first_here | second_here;
    assign slot_address[s] = miss_here ? {miss_row[8:6], miss_row[5:1]} : first_here ? {first_row[8:6], first_row[5:1]} : {second_row[8:6], second_row[5:1]};
    assign slot_queue_index[s] = miss_here ? miss_queue_index : first_here ? queue_tail : queue_tail + 6'd1;

    // A held code stage reads its word again, since the bank output is
    // valid only in the cycle after an access.
    assign bank_read[s] = code_load ? slot_valid[s] : code_valid[s];
    assign bank_address[s] = code_load ? slot_address[s] : code_address[s];
  end

  // BEAT AND QUEUE
  assign beat_taken[0] = code_load & first_taken & beat_keep[0];
  assign beat_taken[1] = code_load & ((first_taken & !beat_keep[0]) | second_taken);
  assign beat_done = code_load & beat_valid & ((beat_keep & ~{second_taken | (first_taken & !beat_keep[0]), first_taken & beat_keep[0]}) == 2'b00);
  assign beat_end = beat_done & beat_last;
  assign queue_allocate = code_load ? {second_taken, first_taken} : 2'b00;

  assign dispatch_page_valid = code_load & (miss_go | first_go | second_go);
  assign dispatch_page = second_go ? second_row[31:6] : first_go ? first_row[31:6] : miss_row[31:6];

  // MISS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      miss_valid <= 1'b0;
    else if (code_load)
      miss_valid <= first_miss | second_miss | (miss_valid & !miss_go);
  end

  always_ff @(posedge clk) begin
    if (code_load & first_miss) begin
      miss_row <= first_row;
      miss_queue_index <= queue_tail;
    end else if (code_load & second_miss) begin
      miss_row <= second_row;
      miss_queue_index <= queue_tail + 6'd1;
    end
  end

  // CODE STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 2'b00;
      code_stale <= 1'b0;
    end else begin
      if (code_load)
        code_valid <= slot_valid;
      code_stale <= fill_write & (code_load ? |slot_valid : |code_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      code_address <= slot_address;
      code_queue_index <= slot_queue_index;
    end
  end

endmodule
