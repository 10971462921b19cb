// Filter way for an insert: the way holding the code, else an invalid way, else the way not inserted last.
module veleta_lane_victim (
  input  logic [1:0] hit,
  input  logic [1:0] valid,
  input  logic [1:0] in_flight,
  input  logic       age,         // way inserted last
  output logic       insert_way,
  output logic       insert_enable
);

  assign insert_enable = !(hit[0] & in_flight[0]) & !(hit[1] & in_flight[1]);

  always_comb begin
    if (hit[0])
      insert_way = 1'b0;
    else if (hit[1])
      insert_way = 1'b1;
    else if (!valid[0])
      insert_way = 1'b0;
    else if (!valid[1])
      insert_way = 1'b1;
    else
      insert_way = !age;
  end

endmodule
