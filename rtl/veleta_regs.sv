// AXI4-Lite slave and software registers on cfg_clk.
module veleta_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // register values
  output logic         start_request,
  output logic [3:0]   lane_enable,
  output logic [7:0]   len_limit,
  output logic [23:0]  dict_base,        // bits 31:8
  output logic [23:0]  heap_base,        // bits 31:8
  output logic [95:0]  col_base,         // 4 x bits 31:8
  output logic [107:0] out_base,         // 4 x bits 31:5

  // core side, read directly
  input  logic         status_busy,
  input  logic [3:0]   status_lane_done,
  input  logic         status_over_limit,
  input  logic         status_error,
  input  logic [127:0] fetch_count,
  input  logic [127:0] dup_count,
  input  logic [31:0]  over_limit_total
);

  localparam logic [5:0] WORD_CTRL       = 6'h00;
  localparam logic [5:0] WORD_STATUS     = 6'h01;
  localparam logic [5:0] WORD_LEN_LIMIT  = 6'h02;
  localparam logic [5:0] WORD_DICT_BASE  = 6'h03;
  localparam logic [5:0] WORD_HEAP_BASE  = 6'h04;
  localparam logic [5:0] WORD_COL_BASE   = 6'h08;
  localparam logic [5:0] WORD_OUT_BASE   = 6'h0c;
  localparam logic [5:0] WORD_FETCH      = 6'h10;
  localparam logic [5:0] WORD_DUP        = 6'h14;
  localparam logic [5:0] WORD_OVER_LIMIT = 6'h18;

  // WRITE CHANNEL
  logic        address_held;
  logic        data_held;
  logic        response_pending;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;

  assign cfg_awready = rst_n && !address_held && !response_pending;
  assign cfg_wready  = rst_n && !data_held && !response_pending;
  assign cfg_bvalid  = rst_n && response_pending;
  assign cfg_bresp   = 2'b00;

  assign write_now = address_held && data_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held     <= 1'b0;
      data_held        <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        address_held <= 1'b1;
      end else if (write_now) begin
        address_held <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_held <= 1'b1;
      end else if (write_now) begin
        data_held <= 1'b0;
      end
      if (write_now) begin
        response_pending <= 1'b1;
      end else if (cfg_bready) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_awvalid && cfg_awready) begin
      write_word <= cfg_awaddr[7:2];
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data   <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
  end

  // REGISTERS
  // Each written byte of a register has its own clock gate, opened by a
  // write to that byte and by reset.
  logic start_write;

  assign start_write = write_now && write_word == WORD_CTRL && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= start_write;
    end
  end

  function automatic logic byte_written(input logic [5:0] word, input int index);
    return write_now && write_word == word && write_strobe[index];
  endfunction

  logic       ctrl_clk;
  logic       len_limit_clk;
  logic [2:0] dict_clk;
  logic [2:0] heap_clk;

  veleta_clock_gate u_ctrl_clock_gate (
    .clk         (clk),
    .enable      (byte_written(WORD_CTRL, 0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  veleta_clock_gate u_len_limit_clock_gate (
    .clk         (clk),
    .enable      (byte_written(WORD_LEN_LIMIT, 0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (len_limit_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    lane_enable <= rst_n ? write_data[7:4] : 4'd0;
  end

  always_ff @(posedge len_limit_clk) begin
    len_limit <= rst_n ? write_data[7:0] : 8'hff;
  end

  for (genvar index = 0; index < 3; index++) begin : g_base_byte
    veleta_clock_gate u_dict_clock_gate (
      .clk         (clk),
      .enable      (byte_written(WORD_DICT_BASE, index + 1) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (dict_clk[index])
    );

    veleta_clock_gate u_heap_clock_gate (
      .clk         (clk),
      .enable      (byte_written(WORD_HEAP_BASE, index + 1) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (heap_clk[index])
    );

    logic [7:0] dict_byte;
    logic [7:0] heap_byte;

    always_ff @(posedge dict_clk[index]) begin
      dict_byte <= rst_n ? write_data[8*index + 8 +: 8] : 8'd0;
    end

    always_ff @(posedge heap_clk[index]) begin
      heap_byte <= rst_n ? write_data[8*index + 8 +: 8] : 8'd0;
    end

    assign dict_base[8*index +: 8] = dict_byte;
    assign heap_base[8*index +: 8] = heap_byte;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_base
    logic [2:0] col_clk;
    logic [3:0] out_clk;

    for (genvar index = 0; index < 3; index++) begin : g_col_byte
      veleta_clock_gate u_col_clock_gate (
        .clk         (clk),
        .enable      (byte_written(WORD_COL_BASE + 6'(lane), index + 1) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (col_clk[index])
      );

      logic [7:0] col_byte;

      always_ff @(posedge col_clk[index]) begin
        col_byte <= rst_n ? write_data[8*index + 8 +: 8] : 8'd0;
      end

      assign col_base[24*lane + 8*index +: 8] = col_byte;
    end

    for (genvar index = 0; index < 4; index++) begin : g_out_byte
      veleta_clock_gate u_out_clock_gate (
        .clk         (clk),
        .enable      (byte_written(WORD_OUT_BASE + 6'(lane), index) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk[index])
      );
    end

    logic [2:0] out_low;

    always_ff @(posedge out_clk[0]) begin
      out_low <= rst_n ? write_data[7:5] : 3'd0;
    end

    assign out_base[27*lane +: 3] = out_low;

    for (genvar index = 1; index < 4; index++) begin : g_out_upper
      logic [7:0] out_byte;

      always_ff @(posedge out_clk[index]) begin
        out_byte <= rst_n ? write_data[8*index +: 8] : 8'd0;
      end

      assign out_base[27*lane + 8*index - 5 +: 8] = out_byte;
    end
  end

  // READ CHANNEL
  logic        read_pending;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [5:0]  read_word;

  assign cfg_arready = rst_n && !read_pending;
  assign cfg_rvalid  = rst_n && read_pending;
  assign cfg_rdata   = read_data;
  assign cfg_rresp   = 2'b00;
  assign read_word   = cfg_araddr[7:2];

  always_comb begin
    read_value = ({32{read_word == WORD_CTRL}} & {24'd0, lane_enable, 4'd0})
               | ({32{read_word == WORD_STATUS}} & {22'd0, status_error, status_over_limit, status_lane_done, 3'd0, status_busy})
               | ({32{read_word == WORD_LEN_LIMIT}} & {24'd0, len_limit})
               | ({32{read_word == WORD_DICT_BASE}} & {dict_base, 8'd0})
               | ({32{read_word == WORD_HEAP_BASE}} & {heap_base, 8'd0})
               | ({32{read_word == WORD_OVER_LIMIT}} & over_limit_total);
    for (int lane = 0; lane < 4; lane++) begin
      read_value = read_value
                 | ({32{read_word == WORD_COL_BASE + 6'(lane)}} & {col_base[24*lane +: 24], 8'd0})
                 | ({32{read_word == WORD_OUT_BASE + 6'(lane)}} & {out_base[27*lane +: 27], 5'd0})
                 | ({32{read_word == WORD_FETCH + 6'(lane)}} & fetch_count[32*lane +: 32])
                 | ({32{read_word == WORD_DUP + 6'(lane)}} & dup_count[32*lane +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (cfg_arvalid && cfg_arready) begin
      read_pending <= 1'b1;
    end else if (cfg_rready) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_arvalid && cfg_arready) begin
      read_data <= read_value;
    end
  end

endmodule
