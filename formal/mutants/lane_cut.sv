// Pending table and code page buffer of a lane with free outputs, for proofs that hold whatever they return.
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
endmodule

module veleta_lane_code_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_start,
  input  logic [2:0][25:0] query_page,
  output logic [2:0]       query_resident,
  input  logic             miss_valid,
  input  logic             dispatch_page_valid,
  input  logic [25:0]      dispatch_page,
  input  logic [1:0]       bank_read,
  input  logic [1:0][7:0]  bank_address,
  input  logic [1:0]       code_valid,
  input  logic [1:0][7:0]  code_address,
  output logic             fill_write,
  output logic [1:0][31:0] bank_data,
  output logic             col_req_valid,
  input  logic             col_req_ready,
  output logic [25:0]      col_req_page,
  input  logic             col_fill_valid,
  output logic             col_fill_ready,
  input  logic [63:0]      col_fill_data,
  output logic             fill_active
);
endmodule
