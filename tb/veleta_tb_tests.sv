`timescale 1ns/1ps

package veleta_tb_tests_pkg;
  import veleta_tb_pkg::*;

  // Sequences live in a class because Verilator compiles each method once,
  // where a module task is expanded again at every call.
  class veleta_tests;

    // Waits for the half cycle after the next AXI4-Lite edge.
    static task automatic after_cfg_edge();
      do @(negedge_tick); while (core_edge[0] != 1);
    endtask

    static task automatic cycles(int count);
      repeat (count) @(negedge_tick);
    endtask

    static task automatic cfg_transfer(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                       output logic [31:0] read_data, output bit okay, input bit prompt = 0);
      int ticket;
      cfg_queue.push_back('{write, prompt, address, data, strobe});
      cfg_tickets++;
      ticket = cfg_tickets;
      while (cfg_served < ticket)
        @(negedge_tick);
      read_data = cfg_reply_data;
      okay = cfg_reply_okay;
    endtask

    static task automatic cfg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output bit okay,
                                    input bit prompt = 0);
      logic [31:0] unused;
      cfg_transfer(1, address, data, strobe, unused, okay, prompt);
    endtask

    static task automatic cfg_read(logic [7:0] address, output logic [31:0] data, output bit okay);
      cfg_transfer(0, address, 0, 0, data, okay);
    endtask

    // REGISTER SHADOWS

    static logic [31:0] shadow [logic [7:0]];

    static function automatic logic [31:0] register_mask(logic [7:0] address);
      case (address)
        CTRL: return 32'h0000_00f0;
        LEN_LIMIT: return 32'h0000_00ff;
        DICT_BASE: return 32'hffff_ff00;
        HEAP_BASE: return 32'hffff_ff00;
        default:
          if (address >= COL_BASE && address < COL_BASE + 16 && address[1:0] == 0)
            return 32'hffff_ff00;
          else if (address >= OUT_BASE && address < OUT_BASE + 16 && address[1:0] == 0)
            return 32'hffff_ffe0;
          else
            return 0;
      endcase
    endfunction

    static function automatic void reset_shadow();
      shadow.delete();
      shadow[CTRL] = 0;
      shadow[LEN_LIMIT] = 32'hff;
      shadow[DICT_BASE] = 0;
      shadow[HEAP_BASE] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        shadow[COL_BASE + 8'(4 * lane)] = 0;
        shadow[OUT_BASE + 8'(4 * lane)] = 0;
      end
    endfunction

    static task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                         bit prompt = 0);
      bit okay;
      logic [31:0] bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      cfg_write(address, data, strobe, okay, prompt);
      if (okay && shadow.exists(address))
        shadow[address] = ((shadow[address] & ~bytes) | (data & bytes)) & register_mask(address);
    endtask

    static task automatic read_register(logic [7:0] address, output logic [31:0] data);
      bit okay;
      cfg_read(address, data, okay);
    endtask

    static task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected)
        fail("register", $sformatf("%s (%02h) reads %08h, expected %08h", what, address, value, expected));
    endtask

    static task automatic check_writable_registers();
      foreach (shadow[address])
        expect_register(address, shadow[address], "writable register");
    endtask

    // DATA BUILDING

    static logic [31:0] col_base [4];
    static logic [31:0] out_base [4];
    static logic [31:0] dict_base;
    static logic [31:0] heap_base;
    static logic [31:0] heap_next = 0;
    static int code_length [int unsigned];
    static logic [19:0] code_tag = 0;

    static function automatic void default_bases();
      for (int lane = 0; lane < 4; lane++) begin
        col_base[lane] = 32'h1000_0000 + 32'(lane) * 32'h0100_0000;
        out_base[lane] = 32'h6000_0000 + 32'(lane) * 32'h0100_0000;
      end
      dict_base = 32'h2000_0000;
      heap_base = 32'h4000_0000;
      heap_next = 0;
      code_tag = 20'($urandom);
    endfunction

    static function automatic bit address_taken(logic [31:0] address);
      for (int lane = 0; lane < 4; lane++) begin
        if (address - col_base[lane] < 32'h0010_0000)
          return 1;
        if (address - out_base[lane] < 32'h0010_0000)
          return 1;
      end
      return address - heap_base < 32'h0100_0000;
    endfunction

    static function automatic bit code_usable(logic [29:0] code);
      logic [31:0] entry = dict_base + {code, 2'b00};
      return !address_taken(entry) && !code_length.exists(int'(code));
    endfunction

    static function automatic logic [23:0] heap_alloc(int length);
      logic [31:0] offset;
      if (length > 16 || heap_next[3:0] + length > 16)
        heap_next = (heap_next + 15) & ~32'd15;
      offset = heap_next;
      heap_next += 32'(length);
      return offset[23:0];
    endfunction

    // Writes the offset entry and a fresh string for the code.
    static function automatic void define_code(logic [29:0] code, int length);
      logic [23:0] offset = heap_alloc(length);
      write_word(dict_base + {code, 2'b00}, {8'(length), offset});
      for (int i = 0; i < length; i++)
        write_byte(heap_base + {8'h00, offset} + 32'(i), 8'($urandom));
      code_length[int'(code)] = length;
    endfunction

    // Codes share one tag, so that their sixteen offset pages fit the four
    // page slots of every bank at once. A stray code takes a random tag.
    static function automatic logic [29:0] new_code(int bank, int length, bit stray = 0);
      logic [29:0] code;
      do begin
        code = {stray ? 20'($urandom) : code_tag, 10'($urandom)};
        if (bank >= 0)
          code[7:6] = 2'(bank);
      end while (!code_usable(code));
      define_code(code, length);
      return code;
    endfunction

    static function automatic logic [29:0] new_code_in_set(logic [6:0] set_index, int bank, int length);
      logic [29:0] code;
      do
        code = code_in_set(set_index, 2'(bank));
      while (!code_usable(code));
      define_code(code, length);
      return code;
    endfunction

    static function automatic void set_row(int lane, logic [31:0] row, logic [29:0] code);
      write_word(col_base[lane] + 32'(4 * row), {2'b00, code});
    endfunction

    static function automatic void set_null(int lane, logic [31:0] row);
      write_word(col_base[lane] + 32'(4 * row), 32'h8000_0000 | 32'($urandom_range(32'h3fff_ffff)));
    endfunction

    static function automatic int random_length();
      int pick = $urandom_range(99);
      if (pick < 5)
        return 0;
      if (pick < 35)
        return $urandom_range(4, 1);
      if (pick < 75)
        return $urandom_range(16, 5);
      if (pick < 92)
        return $urandom_range(64, 17);
      return $urandom_range(255, 65);
    endfunction

    // BEATS

    static function automatic void push_beat(int lane, logic [31:0] row0, logic [31:0] row1, logic [1:0] keep = 2'b11,
                                      bit last = 0, int gap = 0, bit probe = 0);
      beat_t beat;
      beat.row0 = keep[0] ? row0 : $urandom;
      beat.row1 = keep[1] ? row1 : $urandom;
      beat.keep = keep;
      beat.last = last;
      beat.probe = probe;
      beat.gap = 16'(gap);
      beat_queue[lane].push_back(beat);
    endfunction

    static function automatic void push_pairs(int lane, int first_pair, int pair_count, int gap = 0);
      for (int pair = first_pair; pair < first_pair + pair_count; pair++)
        push_beat(lane, 32'(2 * pair), 32'(2 * pair + 1), 2'b11, 0, gap);
    endfunction

    static function automatic void push_last(int lane, logic [1:0] keep = 2'b00, logic [31:0] row0 = 0, logic [31:0] row1 = 1);
      push_beat(lane, row0, row1, keep, 1);
    endfunction

    // JOBS

    static task automatic write_job_registers(logic [7:0] limit);
      write_register(LEN_LIMIT, {24'h0, limit});
      write_register(DICT_BASE, dict_base);
      write_register(HEAP_BASE, heap_base);
      for (int lane = 0; lane < 4; lane++) begin
        write_register(COL_BASE + 8'(4 * lane), col_base[lane]);
        write_register(OUT_BASE + 8'(4 * lane), out_base[lane]);
      end
    endtask

    // The job copies are taken from the shadows at the start, as the core
    // takes them from the registers.
    static task automatic start_job(logic [3:0] enable, bit prompt = 0);
      clear_job();
      for (int lane = 0; lane < 4; lane++) begin
        job_col_base[lane] = shadow[COL_BASE + 8'(4 * lane)];
        job_out_base[lane] = shadow[OUT_BASE + 8'(4 * lane)];
      end
      job_dict_base = shadow[DICT_BASE];
      job_heap_base = shadow[HEAP_BASE];
      job_len_limit = shadow[LEN_LIMIT][7:0];
      job_lane_enable = enable;
      job_armed = 1;
      write_register(CTRL, {24'h0, enable, 4'h1}, 4'hf, prompt);
    endtask

    static function automatic bit all_complete();
      for (int lane = 0; lane < 4; lane++)
        if (job_lane_enable[lane] && !lane_complete(lane))
          return 0;
      return 1;
    endfunction

    static function automatic void check_status(logic [31:0] value, bit at_end);
      logic [3:0] done = value[7:4];
`ifdef VELETA_B0
      if (value[8] && over_distinct == 0)
        fail("status_over_limit", "STATUS.over_limit set with no row of the job above the limit");
      if (at_end && value[8] != (over_distinct > 0))
        fail("status_over_limit", $sformatf("STATUS.over_limit %0d at the end of a job with %0d codes above the limit",
             value[8], over_distinct));
`else
      if (value[8])
        fail("status_over_limit", "STATUS.over_limit reads 1 in A0");
`endif
      if (value[31:10] != 0 || value[3:1] != 0)
        fail("status_reserved", $sformatf("STATUS reads %08h", value));
      if (value[9] && !job_error_expected)
        fail("status_error", "STATUS.error set with no error response given");
      if (at_end && value[9] != job_error_expected)
        fail("status_error", $sformatf("STATUS.error %0d, expected %0d", value[9], job_error_expected));
      for (int lane = 0; lane < 4; lane++)
        if (job_lane_enable[lane] && done[lane] && !lane_complete(lane))
          fail("lane_done_early", $sformatf("lane %0d done with %0d replies and %0d of %0d bytes, %0d of %0d responses left",
               lane, expected_ends[lane].size(), bytes_written[lane], bytes_expected[lane], writes_acked[lane], writes_issued[lane]));
      if (!value[0] && !all_complete())
        fail("busy_early", $sformatf("STATUS %08h shows idle before every enabled lane is done", value));
      if (!value[0] && (done & job_lane_enable) != job_lane_enable)
        fail("lane_done", $sformatf("STATUS %08h idle without lane_done for enable %b", value, job_lane_enable));
    endfunction

    static function automatic string read_stall();
      if (r_wait_edges < 100)
        return "";
      return $sformatf("; a read beat of ARID %0d has waited %0d edges for RREADY", r_wait_id, r_wait_edges);
    endfunction

    static task automatic wait_job(int timeout = 20000);
      logic [31:0] value;
      longint limit = core_edge + timeout;
      cycles(8);
      forever begin
        read_register(STATUS, value);
        check_status(value, 0);
        if (!value[0])
          break;
        if (core_edge > limit) begin
          fail("job_timeout", $sformatf("STATUS %08h after %0d cycles; replies left %0d %0d %0d %0d%s", value, timeout,
               expected_ends[0].size(), expected_ends[1].size(), expected_ends[2].size(), expected_ends[3].size(),
               read_stall()));
          break;
        end
        cycles(16);
      end
    endtask

    static task automatic check_counters();
      logic [31:0] fetch;
      logic [31:0] dup;
      logic [31:0] over;
      for (int lane = 0; lane < 4; lane++) begin
        read_register(FETCH_COUNT + 8'(4 * lane), fetch);
        read_register(DUP_COUNT + 8'(4 * lane), dup);
        if (!job_lane_enable[lane] && (fetch != 0 || dup != 0))
          fail("counts_idle_lane", $sformatf("lane %0d not enabled has FETCH %0d DUP %0d", lane, fetch, dup));
        if (fetch + dup != 32'(nonnull_rows[lane]))
          fail("counts_sum", $sformatf("lane %0d FETCH %0d + DUP %0d, expected %0d non-null rows", lane, fetch, dup,
               nonnull_rows[lane]));
        if (fetch < 32'(distinct_codes[lane]))
          fail("counts_fetch", $sformatf("lane %0d FETCH %0d below its %0d distinct codes", lane, fetch, distinct_codes[lane]));
        if (exact_fetch[lane] >= 0 && (fetch != 32'(exact_fetch[lane]) || dup != 32'(exact_dup[lane])))
          fail("counts_exact", $sformatf("lane %0d FETCH %0d DUP %0d, the model gives %0d %0d", lane, fetch, dup,
               exact_fetch[lane], exact_dup[lane]));
      end
      read_register(OVER_LIMIT_COUNT, over);
      if (over < 32'(over_distinct) || over > 32'(over_rows))
        fail("over_limit_count", $sformatf("OVER_LIMIT_COUNT %0d, expected %0d to %0d", over, over_distinct, over_rows));
      if (exact_over >= 0 && over != 32'(exact_over))
        fail("over_limit_count", $sformatf("OVER_LIMIT_COUNT %0d, the model gives %0d", over, exact_over));
    endtask

    static task automatic check_unlisted();
      logic [7:0] unlisted [6] = '{8'h14, 8'h18, 8'h1c, 8'h64, 8'h70, 8'hfc};
      foreach (unlisted[i])
        expect_register(unlisted[i], 0, "unlisted address");
    endtask

    static task automatic finish_job(int timeout = 20000);
      logic [31:0] value;
      wait_job(timeout);
      for (int lane = 0; lane < 4; lane++) begin
        if (!job_lane_enable[lane])
          continue;
        if (expected_ends[lane].size() != 0 || beat_queue[lane].size() != 0)
          fail("job_rows", $sformatf("lane %0d ends with %0d beats unsent and %0d rows unanswered", lane,
               beat_queue[lane].size(), expected_ends[lane].size()));
        if (bytes_written[lane] != bytes_expected[lane])
          fail("job_bytes", $sformatf("lane %0d wrote %0d of %0d string bytes", lane, bytes_written[lane], bytes_expected[lane]));
      end
      read_register(STATUS, value);
      check_status(value, 1);
      if (value[0])
        fail("status_busy", "STATUS.busy after the job");
      check_counters();
      check_writable_registers();
      job_armed = 0;
    endtask

    static task automatic drain(int timeout = 20000);
      longint limit = core_edge + timeout;
      bit busy;
      do begin
        cycles(4);
        busy = 0;
        for (int lane = 0; lane < 4; lane++)
          if (beat_queue[lane].size() != 0 || expected_ends[lane].size() != 0 || bytes_written[lane] != bytes_expected[lane]
              || writes_acked[lane] != writes_issued[lane])
            busy = 1;
        if (core_edge > limit) begin
          fail("drain_timeout", $sformatf("rows left %0d %0d %0d %0d, bytes %0d/%0d %0d/%0d %0d/%0d %0d/%0d%s",
               expected_ends[0].size(), expected_ends[1].size(), expected_ends[2].size(), expected_ends[3].size(),
               bytes_written[0], bytes_expected[0], bytes_written[1], bytes_expected[1],
               bytes_written[2], bytes_expected[2], bytes_written[3], bytes_expected[3], read_stall()));
          break;
        end
      end while (busy);
      cycles(16);
    endtask

    static task automatic wait_sent();
      bit left;
      do begin
        cycles(1);
        left = 0;
        for (int lane = 0; lane < 4; lane++)
          if (beat_queue[lane].size() != 0)
            left = 1;
      end while (left);
      cycles(2);
    endtask

    // RESETS

    // Drives the port low for exactly the given number of rising edges.
    static task automatic pulse_core_reset(int edges = 8);
      rst_n = 0;
      flush = 1;
      cycles(edges);
      rst_n = 1;
      flush = 0;
    endtask

    static task automatic pulse_cfg_reset(int cfg_edges = 8);
      cfg_rst_n = 0;
      cycles(2 * cfg_edges);
      cfg_rst_n = 1;
      reset_shadow();
    endtask

    static task automatic pulse_both_resets();
      fork
        pulse_core_reset(8);
        pulse_cfg_reset(8);
      join
    endtask

    // The core has dropped the job: beats still queued and expected results
    // of a job cut by the reset are forgotten.
    static function automatic void forget_job();
      clear_job();
      job_armed = 0;
      job_lane_enable = 0;
    endfunction

    static task automatic core_reset_mid_job(int edges = 8);
      fork
        pulse_core_reset(edges);
        begin
          cycles(3);
          forget_job();
        end
      join
    endtask

    static task automatic expect_core_cleared();
      expect_register(STATUS, 0, "STATUS after core reset");
      for (int lane = 0; lane < 4; lane++) begin
        expect_register(FETCH_COUNT + 8'(4 * lane), 0, "FETCH_COUNT after core reset");
        expect_register(DUP_COUNT + 8'(4 * lane), 0, "DUP_COUNT after core reset");
      end
      expect_register(OVER_LIMIT_COUNT, 0, "OVER_LIMIT_COUNT after core reset");
    endtask

    // The logic leaves reset two edges of its clock after the port rises, and
    // a transfer offered in the next cycle must be taken at its end.
    static task automatic expect_first_read_taken(logic [7:0] address, output logic [31:0] data);
      bit okay;
      cfg_read(address, data, okay);
      if (cfg_reply_edges != 1)
        fail("first_access", $sformatf("read of %02h right after reset taken after %0d AXI4-Lite edges", address,
             cfg_reply_edges));
    endtask

    static task automatic expect_first_write_taken(logic [7:0] address, logic [31:0] data);
      bit okay;
      cfg_write(address, data, 4'hf, okay, 1);
      if (cfg_reply_edges != 1)
        fail("first_access", $sformatf("write of %02h right after reset taken after %0d AXI4-Lite edges", address,
             cfg_reply_edges));
      if (okay && shadow.exists(address))
        shadow[address] = data & register_mask(address);
    endtask

    // Raises cfg_rst_n in the half cycle after an AXI4-Lite edge, then waits
    // for the two edges of the synchronizer.
    static task automatic cfg_reset_aligned(int cfg_edges = 8);
      after_cfg_edge();
      cfg_rst_n = 0;
      cycles(2 * cfg_edges);
      cfg_rst_n = 1;
      reset_shadow();
      after_cfg_edge();
      after_cfg_edge();
    endtask

    static task automatic core_reset_aligned(int edges = 8);
      rst_n = 0;
      flush = 1;
      cycles(3);
      forget_job();
      cycles(edges - 3);
      rst_n = 1;
      flush = 0;
      cycles(2);
    endtask

    // FIGURES

    static task automatic measure_rows_begin();
      measure_edges.delete();
      measure_amounts.delete();
      measure_rows = 1;
    endtask

    static task automatic measure_bytes_begin();
      measure_edges.delete();
      measure_amounts.delete();
      measure_bytes = 1;
    endtask

    // SHARED SETUPS

    static function automatic void memory_fixed(int latency);
      read_latency_min = latency;
      read_latency_max = latency;
      ar_ready_percent = 100;
      r_valid_percent = 100;
      r_interleave = 0;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      b_delay_max = 0;
      ofs_ready_percent = 100;
      row_valid_percent = 100;
    endfunction

    static function automatic void memory_random(int latency_max);
      read_latency_min = $urandom_range(8, 1);
      read_latency_max = read_latency_min + $urandom_range(latency_max, 0);
      ar_ready_percent = $urandom_range(100, 50);
      r_valid_percent = $urandom_range(100, 50);
      r_interleave = 1;
      aw_ready_percent = $urandom_range(100, 50);
      w_ready_percent = $urandom_range(100, 50);
      b_delay_max = $urandom_range(12, 0);
      ofs_ready_percent = $urandom_range(100, 40);
      row_valid_percent = $urandom_range(100, 50);
    endfunction

    // 64 codes per bank, in one offset page each, with strings of 1 to 4 bytes
    // packed into the first heap lines.
    static function automatic void bank_codes(output logic [29:0] codes [4][64]);
      for (int bank = 0; bank < 4; bank++) begin
        logic [19:0] tag;
        bit clear;
        do begin
          tag = 20'($urandom);
          clear = 1;
          for (int index = 0; index < 64; index++)
            if (!code_usable({tag, 2'b00, 2'(bank), 6'(index)}))
              clear = 0;
        end while (!clear);
        for (int index = 0; index < 64; index++) begin
          codes[bank][index] = {tag, 2'b00, 2'(bank), 6'(index)};
          define_code(codes[bank][index], $urandom_range(4, 1));
        end
      end
    endfunction

    // Every code of one tag, so that the sixteen offset pages fill the four
    // page slots of every bank. The strings of 0 to 4 bytes are packed into
    // one aligned 4 KB of heap, which the data cache holds whole.
    static function automatic void tag_codes(output logic [29:0] codes [1024]);
      logic [19:0] tag;
      bit clear;
      do begin
        tag = 20'($urandom);
        clear = 1;
        for (int index = 0; index < 1024; index++)
          if (!code_usable({tag, 10'(index)}))
            clear = 0;
      end while (!clear);
      heap_next = (heap_next + 4095) & ~32'd4095;
      for (int index = 0; index < 1024; index++) begin
        codes[index] = {tag, 10'(index)};
        define_code(codes[index], $urandom_range(4, 0));
      end
    endfunction

    static function automatic void push_last_all(logic [3:0] enable);
      for (int lane = 0; lane < 4; lane++)
        if (enable[lane])
          push_last(lane, lane == 0 ? 2'b00 : 2'b11, 0, 1);
    endfunction

    static task automatic print_rate(string name, real value);
      $display("FIGURE %s %0.3f", name, value);
    endtask

    // WORKLOAD

    // One warm pass over the column, then two measured passes. A read beat
    // while measuring means a fill, so some measured row was not a hit.
    static task automatic resident_passes(output real rate, output real lookup_rate);
      logic [31:0] fetch_first [4];
      logic [31:0] fetch_last [4];
      longint beats_first;
      int lookups = 0;
      start_job(4'hf);

      // Pages 0 to 6 stay resident, since page 7 is the only prefetch
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 224);
      drain();

      fetch_counts(fetch_first);
      beats_first = read_beats;
      measure_rows_begin();
      for (int pass = 0; pass < 2; pass++)
        for (int lane = 0; lane < 4; lane++)
          push_pairs(lane, 0, 224);
      wait_sent();
      measure_rows = 0;
      drain();
      if (read_beats != beats_first)
        fail("workload_hits", $sformatf("%0d read beats in the measured passes", read_beats - beats_first));
      fetch_counts(fetch_last);
      for (int lane = 0; lane < 4; lane++)
        lookups += int'(fetch_last[lane] - fetch_first[lane]);

      push_last_all(4'hf);
      finish_job();
      rate = steady_rate(16);
      lookup_rate = real'(lookups) / real'(measure_edges[$] - measure_edges[0] + 1);
    endtask

    static task automatic test_workload();
      logic [29:0] dictionary [1024];
      logic [29:0] codes [4][64];
      real rate;
      real lookup_rate;
      memory_fixed(8);
      write_job_registers(8'hff);

      // Random banks, one code per beat
      tag_codes(dictionary);
      for (int lane = 0; lane < 4; lane++)
        for (int pair = 0; pair < 224; pair++) begin
          logic [29:0] code = dictionary[$urandom_range(1023)];
          set_row(lane, 32'(2 * pair), code);
          set_row(lane, 32'(2 * pair + 1), code);
        end
      resident_passes(rate, lookup_rate);
      print_rate("rows_per_cycle", rate);
      print_rate("lookups_per_cycle", lookup_rate);

      // One bank per lane
      bank_codes(codes);
      for (int lane = 0; lane < 4; lane++)
        for (int pair = 0; pair < 256; pair++) begin
          set_row(lane, 32'(2 * pair), codes[lane][(pair * 37) % 64]);
          set_row(lane, 32'(2 * pair + 1), codes[lane][(pair * 37) % 64]);
        end
      resident_passes(rate, lookup_rate);
      print_rate("one_bank_rows_per_cycle", rate);
      if (rate < 7.9)
        fail("one_bank_rate", $sformatf("%0.3f rows per cycle with one bank per lane, the specification gives 8", rate));
    endtask

    // LONG STRINGS AND LATENCY

    static task automatic test_bytes();
      logic [29:0] long_code [4];
      logic [29:0] short_code [4];
      int worst = 0;
      memory_fixed(8);
      for (int lane = 0; lane < 4; lane++) begin
        long_code[lane] = new_code(lane, 240);
        short_code[lane] = {long_code[lane][29:6], long_code[lane][5:0] ^ 6'd1};
        define_code(short_code[lane], 6 + lane);
        for (int row = 0; row < 64; row++)
          set_row(lane, 32'(row), long_code[lane]);
        for (int row = 64; row < 72; row++)
          set_row(lane, 32'(row), short_code[lane]);
      end
      write_job_registers(8'hff);
      start_job(4'hf);

      for (int lane = 0; lane < 4; lane++) begin
        push_beat(lane, 0, 1);
        push_beat(lane, 64, 65);
      end
      drain();

      measure_bytes_begin();
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 12);
      wait_sent();
      drain();
      measure_bytes = 0;
      print_rate("bytes_per_cycle", steady_rate(16));

      measure_bytes_begin();
      push_pairs(0, 0, 16);
      wait_sent();
      drain();
      measure_bytes = 0;
      print_rate("lane_long_string_bytes_per_cycle", steady_rate(16));

      // Isolated hits, one lane at a time, in slot 0 on lanes 0 and 1 and slot 1 on 2 and 3
      for (int lane = 0; lane < 4; lane++) begin
        if (lane < 2)
          push_beat(lane, 66, 0, 2'b01, 0, 0, 1);
        else
          push_beat(lane, 0, 67, 2'b10, 0, 0, 1);
        drain();
        if (probe_latency[lane] < 0)
          fail("latency", $sformatf("lane %0d isolated hit never seen on mem_wdata", lane));
        $display("lane %0d isolated hit latency %0d edges", lane, probe_latency[lane]);
        if (probe_latency[lane] > worst)
          worst = probe_latency[lane];
      end

      push_last_all(4'hf);
      finish_job();
      $display("FIGURE latency_cycles %0d", worst);
    endtask

    // STATED BOUNDS

    static task automatic test_bounds();
      logic [29:0] codes [4][64];
      logic [31:0] fetch_before;
      logic [31:0] fetch_after;
      logic [31:0] fetch_first [4];
      logic [31:0] fetch_last [4];
      logic [31:0] value;
      real rate;
      memory_fixed(8);
      bank_codes(codes);
      write_job_registers(8'hff);

      // Crossbar: one new lookup per lane and cycle on resident pages, both
      // rows of a beat with one code. Lane l sends its k-th beat to bank
      // (l + k) mod 4, so the four lanes meet four different banks in every
      // cycle and the crossbar must pass four codes per cycle.
      for (int lane = 0; lane < 4; lane++)
        for (int pair = 0; pair < 224; pair++) begin
          logic [29:0] code = codes[(lane + pair) % 4][(pair * 37 + 16 * lane) % 64];
          set_row(lane, 32'(2 * pair), code);
          set_row(lane, 32'(2 * pair + 1), code);
        end
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 224);
      drain();
      fetch_counts(fetch_first);
      measure_rows_begin();
      for (int pass = 0; pass < 2; pass++)
        for (int lane = 0; lane < 4; lane++)
          push_pairs(lane, 0, 224);
      wait_sent();
      measure_rows = 0;
      drain();
      fetch_counts(fetch_last);
      for (int lane = 0; lane < 4; lane++)
        if (fetch_last[lane] - fetch_first[lane] != 2 * 224)
          fail("xbar_lookups", $sformatf("lane %0d issued %0d lookups for 448 beats of one code each", lane,
               fetch_last[lane] - fetch_first[lane]));
      rate = steady_rate(16) / 2.0;
      print_rate("xbar_codes_per_cycle", rate);
      if (rate < 4.0)
        fail("xbar_rate", $sformatf("%0.3f unique codes per cycle through the crossbar, the specification gives 4", rate));
      push_last_all(4'hf);
      finish_job();

      // Moving stream: ten fresh pages per lane after a warm start
      for (int lane = 0; lane < 4; lane++)
        for (int pair = 0; pair < 384; pair++) begin
          set_row(lane, 32'(2 * pair), codes[lane][pair % 64]);
          set_row(lane, 32'(2 * pair + 1), codes[lane][pair % 64]);
        end
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 64);
      drain();
      measure_rows_begin();
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 64, 320);
      wait_sent();
      measure_rows = 0;
      drain();
      push_last_all(4'hf);
      finish_job();
      print_rate("moving_stream_rows_per_cycle", steady_rate(16));

      // Random parity: both rows of a beat from one group of eight rows, one code
      for (int lane = 0; lane < 4; lane++)
        for (int row = 0; row < 512; row++)
          set_row(lane, 32'(row), codes[lane][(row >> 3) % 64]);
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 224);
      drain();
      measure_rows_begin();
      for (int lane = 0; lane < 4; lane++)
        for (int beat = 0; beat < 224; beat++) begin
          int group = $urandom_range(55);
          push_beat(lane, 32'(8 * group + $urandom_range(7)), 32'(8 * group + $urandom_range(7)));
        end
      wait_sent();
      measure_rows = 0;
      drain();
      push_last_all(4'hf);
      finish_job();
      print_rate("random_parity_rows_per_cycle", steady_rate(16));

      // Random banks: every cached code of every bank, one lookup per beat
      for (int lane = 0; lane < 4; lane++)
        for (int pair = 0; pair < 224; pair++) begin
          logic [29:0] code = pair < 64 ? codes[lane][pair] : codes[$urandom_range(3)][$urandom_range(63)];
          set_row(lane, 32'(2 * pair), code);
          set_row(lane, 32'(2 * pair + 1), code);
        end
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 64);
      drain();
      fetch_before = 0;
      for (int lane = 0; lane < 4; lane++) begin
        read_register(FETCH_COUNT + 8'(4 * lane), value);
        fetch_before += value;
      end
      measure_rows_begin();
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 64, 160);
      wait_sent();
      measure_rows = 0;
      drain();
      fetch_after = 0;
      for (int lane = 0; lane < 4; lane++) begin
        read_register(FETCH_COUNT + 8'(4 * lane), value);
        fetch_after += value;
      end
      push_last_all(4'hf);
      finish_job();
      print_rate("random_banks_rows_per_cycle", steady_rate(16));
      print_rate("random_banks_lookups_per_cycle",
                 real'(fetch_after - fetch_before) / real'(measure_edges[$] - measure_edges[0] + 1));

      // One value in every row of every lane
      for (int lane = 0; lane < 4; lane++)
        for (int row = 0; row < 448; row++)
          set_row(lane, 32'(row), codes[0][0]);
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++)
        push_beat(lane, 0, 1);
      drain();
      measure_rows_begin();
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 224);
      wait_sent();
      measure_rows = 0;
      drain();
      push_last_all(4'hf);
      finish_job();
      print_rate("one_value_rows_per_cycle", steady_rate(16));
    endtask

    // LOOKUP RACES AND PAGE EDGES

    static task automatic test_races();
      logic [29:0] a;
      logic [29:0] b;
      logic [29:0] c;
      logic [29:0] d;
      logic [29:0] e;
      logic [29:0] f;
      logic [29:0] g;
      logic [29:0] x;
      logic [29:0] y;
      logic [29:0] z;
      logic [29:0] lane_codes [$];
      logic [29:0] codes [$];

      // Repeats and evictions while every fill is slow, so no lookup returns
      // before the lane has classified its last row.
      memory_fixed(60);
      a = new_code(0, 5);
      b = new_code(1, 7);
      c = new_code(2, 3);
      d = new_code(3, 9);
      e = new_code(0, 20);
      f = new_code(1, 2);
      g = new_code(2, 30);
      x = new_code_in_set(7'd5, 0, 4);
      y = new_code_in_set(7'd5, 1, 4);
      z = new_code_in_set(7'd5, 2, 4);
      lane_codes = '{a, a, a, a, b, b, a, b};
      foreach (lane_codes[row])
        set_row(0, 32'(row), lane_codes[row]);
      lane_codes = '{c, c, d, e, d, e, e, d};
      foreach (lane_codes[row])
        set_row(1, 32'(row), lane_codes[row]);
      lane_codes = '{x, y, z, x, x, y};
      foreach (lane_codes[row])
        set_row(2, 32'(row), lane_codes[row]);
      lane_codes = '{f, f, f, f, f, f, g, g};
      foreach (lane_codes[row])
        set_row(3, 32'(row), lane_codes[row]);
      set_null(3, 2);
      set_null(3, 5);
      write_job_registers(8'd8);
      start_job(4'hf);
`ifdef VELETA_B0
      // x and y meet in one classify stage and x takes y's way, so y is
      // fetched without an insert, z takes the free way and the last y is
      // fetched again.
      exact_fetch = '{2, 3, 4, 2};
      exact_dup = '{6, 5, 2, 4};
`else
      exact_fetch = '{2, 3, 5, 2};
      exact_dup = '{6, 5, 1, 4};
`endif
      exact_over = 3;
      // Lane 2 sends one row per beat, so that every insert into the shared
      // set reaches the next row through the forwarding paths alone.
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == 2)
          for (int row = 0; row < 6; row++)
            push_beat(lane, 32'(row), 32'(row), row % 2 == 0 ? 2'b01 : 2'b10);
        else
          push_pairs(lane, 0, 4);
        push_last(lane);
      end
      finish_job();

      // Return in the access, compare or classify cycle of a duplicate: the
      // second row of each code follows the first after 0 to 15 idle cycles.
      memory_fixed(10);
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] warm;
        int index = 0;
        heap_next = (heap_next + 255) & ~32'd255;
        warm = new_code(lane, 3);
        codes.delete();
        for (int sweep = 0; sweep < 16; sweep++) begin
          logic [29:0] code;
          do begin
            code = {warm[29:6], 6'(index)};
            index++;
          end while (!code_usable(code));
          define_code(code, 1 + sweep % 8);
          codes.push_back(code);
        end
        set_row(lane, 0, warm);
        for (int sweep = 0; sweep < 16; sweep++) begin
          set_row(lane, 32'(2 * sweep + 2), codes[sweep]);
          set_row(lane, 32'(2 * sweep + 3), codes[sweep]);
          set_row(lane, 32'(40 + 2 * sweep), codes[sweep]);
        end
      end
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++) begin
        push_beat(lane, 0, 0, 2'b01, 0, lane);
        for (int sweep = 0; sweep < 16; sweep++) begin
          push_beat(lane, 32'(2 * sweep + 2), 0, 2'b01, 0, sweep == 0 ? 200 : 40);
          if (sweep % 2 == 0)
            push_beat(lane, 0, 32'(2 * sweep + 3), 2'b10, 0, sweep);
          else
            push_beat(lane, 32'(40 + 2 * sweep), 0, 2'b01, 0, sweep);
        end
        push_last(lane);
      end
      finish_job();

      // Page edges: rows 511 and 512 in one beat, and pages 0 and 8, which
      // share page slot 0, in one beat and in alternate beats.
      memory_fixed(12);
      ar_ready_percent = 80;
      codes.delete();
      for (int index = 0; index < 24; index++)
        codes.push_back(new_code(-1, random_length()));
      for (int lane = 0; lane < 4; lane++)
        for (int row = 0; row < 1024; row++)
          if ($urandom_range(9) == 0)
            set_null(lane, 32'(row));
          else
            set_row(lane, 32'(row), codes[$urandom_range(codes.size() - 1)]);
      write_job_registers(8'd100);
      start_job(4'hf);
      push_beat(0, 511, 512);
      push_beat(0, 512, 511);
      push_beat(0, 510, 513);
      push_beat(0, 509, 514, 2'b11, 0, 20);
      push_beat(0, 511, 512);
      for (int step = 0; step < 16; step++)
        push_beat(1, 32'(5 + step), 32'(517 + step));
      for (int page = 1; page < 16; page++)
        push_beat(2, 32'(64 * page - 1), 32'(64 * page));
      for (int step = 0; step < 16; step++) begin
        push_beat(3, 32'(step), 0, 2'b01);
        push_beat(3, 32'(512 + step), 0, 2'b01);
      end
      for (int lane = 0; lane < 4; lane++)
        push_last(lane, 2'b01, 32'(1000 + lane));
      finish_job(30000);

      // Odd rows only: replacement in a set whose ways are both valid and
      // not in flight, then inserts that reach a row two cycles later.
      // Rows 0 and 2 fill the set first and return before the slow part.
      memory_fixed(10);
      for (int lane = 0; lane < 4; lane++) begin
        logic [6:0] set_index = 7'(16 + 23 * lane);
        logic [29:0] t;
        logic [29:0] u;
        logic [29:0] w;
        a = new_code_in_set(set_index, lane, 3);
        b = new_code_in_set(set_index, (lane + 1) % 4, 3);
        c = new_code_in_set(set_index, (lane + 2) % 4, 5);
        d = new_code_in_set(set_index, (lane + 3) % 4, 6);
        do t = new_code(lane, 7); while (filter_set(t) == set_index);
        do u = new_code((lane + 1) % 4, 2); while (filter_set(u) == set_index);
        do w = new_code((lane + 2) % 4, 9); while (filter_set(w) == set_index || filter_set(w) == filter_set(u));
        set_row(lane, 0, a);
        set_null(lane, 1);
        set_row(lane, 2, b);
        set_row(lane, 3, d);
        set_row(lane, 5, c);
        set_row(lane, 7, t);
        set_row(lane, 9, t);
        set_row(lane, 11, u);
        set_row(lane, 12, w);
        set_row(lane, 13, u);
        push_beat(lane, 0, 1, 2'b11, 0, 4);
        push_beat(lane, 2, 0, 2'b01, 0, 8);
      end
      start_job(4'hf);
      drain();

      memory_fixed(200);
      for (int lane = 0; lane < 4; lane++) begin
        push_beat(lane, 0, 3, 2'b10);
        push_beat(lane, 0, 5, 2'b10, 0, 3);
        push_beat(lane, 0, 3, 2'b10, 0, 3);
        push_beat(lane, 0, 7, 2'b10, 0, 6);
        push_beat(lane, 0, 9, 2'b10, 0, 1);
        push_beat(lane, 0, 11, 2'b10, 0, 6);
        push_beat(lane, 12, 0, 2'b01);
        push_beat(lane, 0, 13, 2'b10);
        push_last(lane);
      end
      exact_fetch = '{7, 7, 7, 7};
      exact_dup = '{3, 3, 3, 3};
      finish_job(30000);

      return_order();
    endtask

    // Returns of two banks at one lane in one cycle. Lane 3 looks up x in
    // bank 1 and y in bank 0 one cycle apart, and lane 2 looks up z in bank 1
    // with x, so x waits a cycle in bank 1 and meets y at lane 3. After a
    // return from bank 0 the lane takes bank 1 first, so x leaves alone,
    // ahead of y. After a return from bank 3 it takes bank 0 first, and both
    // rows leave together.
    static task automatic return_order();
      logic [29:0] x;
      logic [29:0] y;
      logic [29:0] z;
      logic [29:0] last [4];
      int replies;
      memory_fixed(10);
      x = new_code(1, 3);
      y = new_code(0, 4);
      z = new_code(1, 2);
      last[0] = new_code(0, 1);
      last[1] = new_code(1, 3);
      last[3] = new_code(3, 2);
      set_row(2, 0, x);
      set_row(2, 1, y);
      set_row(2, 2, z);
      set_row(2, 3, last[0]);
      set_row(2, 4, last[1]);
      set_row(2, 5, last[3]);
      set_row(2, 8, z);
      set_row(3, 0, x);
      set_row(3, 1, y);
      set_row(3, 2, last[0]);
      set_row(3, 4, last[1]);
      set_row(3, 6, last[3]);
      set_null(3, 8);
      start_job(4'b1100);

      // Offset pages, heap lines and column pages in place
      push_pairs(2, 0, 3);
      push_beat(3, 8, 0, 2'b01);
      drain();
      cycles(100);

      for (int round = 0; round < 2; round++) begin
        int bank = round == 0 ? 0 : 3;
        push_beat(3, 4, 0, 2'b01);
        drain();
        push_beat(3, bank == 0 ? 2 : 6, 0, 2'b01);
        drain();
        replies = replies_taken[3];
        push_beat(2, 8, 0, 2'b01);
        push_beat(3, 0, 1);
        drain();
        if (replies_taken[3] - replies != 2 - round)
          fail("return_order", $sformatf("lane 3 replied to the rows of x and y in %0d beats after a return from bank %0d",
               replies_taken[3] - replies, bank));
      end
      push_last(2);
      push_last(3);
      finish_job();
    endtask

    // FILTER REPLACEMENT AND WAY OWNERSHIP

    // A code of the shared tag in the given set, in bank 2 or 3. Bit 6 of a
    // code in a set follows from its tag, so only bit 7 of the bank is chosen.
    static function automatic logic [29:0] tagged_code_in_set(logic [6:0] set_index, int length);
      logic [29:0] code;
      do begin
        code = {code_tag, 10'($urandom)};
        code[7] = 1'b1;
        code[6:0] = set_index ^ code[13:7] ^ code[20:14] ^ code[27:21];
      end while (!code_usable(code));
      define_code(code, length);
      return code;
    endfunction

    static function automatic int tagged_bank(logic [6:0] set_index);
      logic [29:0] code = {code_tag, 10'h080};
      code[6:0] = set_index ^ code[13:7] ^ code[20:14] ^ code[27:21];
      return int'(code[7:6]);
    endfunction

    // Lane 0 row of the k-th code, skipping the last row of each column page,
    // which is null and warms the page.
    static function automatic logic [31:0] sweep_row(int k);
      return 32'(k + k / 63);
    endfunction

    static function automatic void push_row(int lane, logic [31:0] row, int gap);
      push_beat(lane, row, row, row[0] ? 2'b10 : 2'b01, 0, gap);
    endfunction

    static task automatic expect_counts(int lane, int fetch, int dup, string where);
      logic [31:0] fetch_now;
      logic [31:0] dup_now;
      read_register(FETCH_COUNT + 8'(4 * lane), fetch_now);
      read_register(DUP_COUNT + 8'(4 * lane), dup_now);
      if (fetch_now != 32'(fetch) || dup_now != 32'(dup))
        fail("counts_step", $sformatf("lane %0d FETCH %0d DUP %0d after %s, expected %0d %0d", lane, fetch_now, dup_now,
             where, fetch, dup));
    endtask

    static task automatic test_evictions();
      logic [29:0] first [128];
      logic [29:0] second [128];
      logic [29:0] third [128];
      logic [29:0] late [128];
      logic [29:0] quick [128];
      logic [29:0] filler [$];
      logic [29:0] blocker [2];
      logic [29:0] owner [2];
      logic [29:0] middle;
      logic [6:0] owned_set;
      int k = 0;
      int row;
      memory_fixed(10);

      // Codes of the sweep. The first code of each set takes a page of its
      // own in bank 0 or 1, so its lookup waits for a page fill and stays in
      // flight over the five rows of its set. The others share the tag of
      // the pages that lane 1 loads into banks 2 and 3.
      for (int set_index = 0; set_index < 128; set_index++) begin
        first[set_index] = new_code_in_set(7'(set_index), set_index % 2, $urandom_range(4, 1));
        second[set_index] = tagged_code_in_set(7'(set_index), $urandom_range(4, 1));
        third[set_index] = tagged_code_in_set(7'(set_index), $urandom_range(4, 1));
      end

      // Codes of the ownership rounds: per round a blocker in bank 3 and an
      // owner in bank 0, each on a page of its own, then 17 fillers and the
      // middle code in bank 2.
      do
        owned_set = 7'($urandom);
      while (tagged_bank(owned_set) != 2);
      for (int round = 0; round < 2; round++) begin
        blocker[round] = new_code_in_set(owned_set + 7'd1, 3, 2);
        owner[round] = new_code_in_set(owned_set, 0, 3);
      end
      for (int set_index = 0; filler.size() < 17; set_index++)
        if (7'(set_index) != owned_set && tagged_bank(7'(set_index)) == 2)
          filler.push_back(tagged_code_in_set(7'(set_index), $urandom_range(4, 1)));
      middle = tagged_code_in_set(owned_set, 3);

      // Codes of the second sweep: a late code on a page of its own and a
      // quick one of the shared tag per set
      for (int set_index = 0; set_index < 128; set_index++) begin
        late[set_index] = new_code_in_set(7'(set_index), set_index % 2, $urandom_range(4, 1));
        quick[set_index] = tagged_code_in_set(7'(set_index), $urandom_range(4, 1));
      end

      // Lane 0 rows, and lane 1 rows with every code of banks 2 and 3
      for (int set_index = 0; set_index < 128; set_index++) begin
        set_row(0, sweep_row(k++), first[set_index]);
        set_row(0, sweep_row(k++), second[set_index]);
        set_row(0, sweep_row(k++), third[set_index]);
      end
      for (int round = 0; round < 2; round++) begin
        set_row(0, sweep_row(k++), blocker[round]);
        set_row(0, sweep_row(k++), owner[round]);
      end
      foreach (filler[index])
        set_row(0, sweep_row(k++), filler[index]);
      set_row(0, sweep_row(k++), middle);
      for (int page = 0; page < 8; page++)
        set_null(0, 32'(64 * page + 63));
      row = 0;
      for (int set_index = 0; set_index < 128; set_index++) begin
        set_row(1, 32'(row++), second[set_index]);
        set_row(1, 32'(row++), third[set_index]);
      end
      foreach (filler[index])
        set_row(1, 32'(row++), filler[index]);
      set_row(1, 32'(row++), middle);
      foreach (quick[set_index])
        set_row(1, 32'(row++), quick[set_index]);

      // Lane 0 rows of the second sweep, on column pages 8 to 14
      k = 0;
      for (int set_index = 0; set_index < 128; set_index++) begin
        set_row(0, 512 + sweep_row(k++), third[set_index]);
        set_row(0, 512 + sweep_row(k++), late[set_index]);
        set_row(0, 512 + sweep_row(k++), quick[set_index]);
      end
      for (int page = 0; page < 7; page++)
        set_null(0, 32'(64 * page + 575));

      write_job_registers(8'hff);
      start_job(4'b0011);

      // Warm-up: column pages 0 to 6 of lane 0 through their null rows, and
      // the offset pages and heap lines through lane 1
      for (int page = 0; page < 7; page++)
        push_row(0, 32'(64 * page + 63), 0);
      push_pairs(1, 0, row / 2);
      drain();

      // Sweep: in every set the first code, the second, the first again
      // twice, the second again, the third and the first once more. The
      // filter must keep the first two codes, so the first code joins its
      // own lookup, also after the second code has returned from the other
      // way. That return must clear its own way's flop, so the second code
      // is fetched again. The third code must then evict the first, so its
      // last row is fetched again. The rows of a set are four cycles apart
      // where an insert precedes, so each choice reads the set's age flop
      // and not a forwarded insert.
      k = 0;
      for (int set_index = 0; set_index < 128; set_index++) begin
        logic [31:0] first_row = sweep_row(k);
        logic [31:0] second_row = sweep_row(k + 1);
        logic [31:0] third_row = sweep_row(k + 2);
        push_row(0, first_row, 60);
        push_row(0, second_row, 3);
        push_row(0, first_row, 0);
        push_row(0, first_row, 12);
        push_row(0, second_row, 3);
        push_row(0, third_row, 3);
        push_row(0, first_row, 0);
        k += 3;
      end
      drain();

      // Checked after each sweep, since a wrong flop can turn a join into a
      // lookup in one sweep and a lookup into a join in the other
      expect_counts(0, 5 * 128, 2 * 128, "the first sweep");

      // Second sweep, with the ways the other way round. The third code
      // returned long ago and is fetched again into its own way, so the
      // late code takes the way of the first and the quick code the way of
      // the third. The late code waits for its page and must still be in
      // flight after the quick code has returned.
      for (int page = 0; page < 7; page++)
        push_row(0, 32'(64 * page + 575), 0);
      drain();
      k = 0;
      for (int set_index = 0; set_index < 128; set_index++) begin
        logic [31:0] third_row = 512 + sweep_row(k);
        logic [31:0] late_row = 512 + sweep_row(k + 1);
        logic [31:0] quick_row = 512 + sweep_row(k + 2);
        push_row(0, third_row, 60);
        push_row(0, late_row, 3);
        push_row(0, quick_row, 3);
        push_row(0, late_row, 12);
        k += 3;
      end
      drain();
      expect_counts(0, 8 * 128, 3 * 128, "the second sweep");

      // Pages 6 and 7 back for the ownership rounds
      push_row(0, 447, 0);
      push_row(0, 511, 0);
      drain();

      // Ownership rounds: the blocker holds the head of the row-order queue,
      // so the fillers keep entries 1 to 17 and the owner takes entry 18.
      // The middle code then takes the other way of the owner's set, which
      // must leave the owner's claim on its own way. The middle code returns
      // long before the owner, whose page is filled after the blocker's, and
      // its return must leave the owner's in-flight flop set, so a row of
      // the owner in between joins. The owner's own return clears the flop,
      // so its row after the drain is fetched again. The owner lands in
      // opposite ways in the two rounds.
      for (int round = 0; round < 2; round++) begin
        push_row(0, sweep_row(384 + 2 * round), 0);
        for (int index = 0; index < 17; index++)
          push_row(0, sweep_row(388 + index), 0);
        push_row(0, sweep_row(385 + 2 * round), 0);
        push_row(0, sweep_row(405), 0);
        push_row(0, sweep_row(385 + 2 * round), 40);
        drain();
        push_row(0, sweep_row(385 + 2 * round), 0);
        drain();
      end

      // Eight lookups and three joins per set, 21 lookups and one join per round
      push_last(0);
      push_last(1);
      exact_fetch[0] = 8 * 128 + 2 * 21;
      exact_dup[0] = 3 * 128 + 2;
      finish_job(40000);
    endtask

    // PENDING TABLE AND ROW-ORDER QUEUE

    static task automatic fetch_counts(output logic [31:0] counts [4]);
      for (int lane = 0; lane < 4; lane++)
        read_register(FETCH_COUNT + 8'(4 * lane), counts[lane]);
    endtask

    static task automatic test_pending();
      logic [29:0] codes [4][$];
      logic [31:0] first_counts [4];
      logic [31:0] last_counts [4];
      logic [29:0] hit [4];
      real rate;
      memory_fixed(10);

      // Rows 0 to 31 are null and rows 32 to 63 hold distinct codes
      for (int lane = 0; lane < 4; lane++) begin
        for (int row = 0; row < 32; row++)
          set_null(lane, 32'(row));
        for (int row = 32; row < 64; row++) begin
          codes[lane].push_back(new_code(-1, $urandom_range(4, 1)));
          set_row(lane, 32'(row), codes[lane][row - 32]);
        end
        hit[lane] = new_code(lane, $urandom_range(4, 1));
        for (int row = 64; row < 128; row++)
          set_row(lane, 32'(row), hit[lane]);
      end
      write_job_registers(8'hff);
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 16, 16);
      drain();

      // Replies held: nulls fill the output path, then every free entry is
      // taken and the lane must stop at exactly PENDING_DEPTH lookups.
      // Entries are taken lowest first. In odd rounds a null row is placed
      // before the thirteenth code, so that the rows of each entry leave
      // through both read ports over the rounds.
      for (int round = 0; round < 6; round++) begin
        fetch_counts(first_counts);
        ofs_ready_percent = 0;
        for (int lane = 0; lane < 4; lane++) begin
          push_pairs(lane, 0, 10);
          if (round % 2 == 0) begin
            push_pairs(lane, 16, 16);
          end else begin
            push_pairs(lane, 16, 6);
            push_beat(lane, 0, 44);
            for (int row = 45; row < 63; row += 2)
              push_beat(lane, 32'(row), 32'(row + 1));
            push_beat(lane, 63, 0, 2'b01);
          end
        end
        cycles(400);
        fetch_counts(last_counts);
        for (int lane = 0; lane < 4; lane++)
          if (last_counts[lane] - first_counts[lane] != PENDING_DEPTH)
            fail("pending_depth", $sformatf("lane %0d issued %0d lookups with its replies held, round %0d, expected %0d",
                 lane, last_counts[lane] - first_counts[lane], round, PENDING_DEPTH));
        ofs_ready_percent = 30 + 10 * round;
        cycles(60);
        ofs_ready_percent = 100;
        drain();
      end

      // Replies held again: entry 0 takes four rows of the lane's hit code
      // and is done long before they leave. It must stay theirs while two
      // new codes take entries behind it.
      ofs_ready_percent = 0;
      for (int lane = 0; lane < 4; lane++) begin
        push_pairs(lane, 0, 10);
        push_beat(lane, 64, 65);
        push_beat(lane, 66, 67);
        push_beat(lane, 32, 33, 2'b11, 0, 60);
      end
      cycles(200);
      ofs_ready_percent = 100;
      drain();

      // Back at full rate: page 1 holds one code per lane, each in the
      // lane's own cache bank, so every lane can take two rows per cycle.
      // The prefetches of page 2 share one fill path and must end before
      // the measurement, since their pieces take the code banks first.
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 32, 32);
      drain();
      cycles(200);
      measure_rows_begin();
      for (int pass = 0; pass < 6; pass++)
        for (int lane = 0; lane < 4; lane++)
          push_pairs(lane, 32, 32);
      wait_sent();
      measure_rows = 0;
      drain();
      rate = steady_rate(16);
      if (rate < 7.9)
        fail("pending_rate", $sformatf("%0.3f rows per cycle after the held rounds, expected 8", rate));
      print_rate("after_held_rows_per_cycle", rate);

      // One row at a time on an empty queue, so that each row reaches the
      // head before it is classified: 64 nulls, then 64 hits, first as
      // single rows and then as pairs.
      for (int pass = 0; pass < 4; pass++) begin
        for (int lane = 0; lane < 4; lane++)
          for (int index = 0; index < 64; index++) begin
            logic [31:0] row = pass % 2 == 0 ? 32'(index % 32) : 32'(32 + index % 32);
            if (pass < 2)
              push_beat(lane, row, row, index % 2 == 0 ? 2'b01 : 2'b10, 0, 14);
            else if (index % 2 == 0)
              push_beat(lane, row, row + 1, 2'b11, 0, 14);
          end
        // One more null shifts the pairs, so that the hits of the last pass
        // take each entry from the other slot position.
        if (pass == 2)
          for (int lane = 0; lane < 4; lane++)
            push_beat(lane, 1, 1, 2'b10, 0, 14);
        drain();
      end

      push_last_all(4'hf);
      finish_job();

      // Prefetch only on a dispatch: a new job whose first rows come late
      // reads exactly page 2 and its prefetch, page 3.
      for (int lane = 0; lane < 4; lane++)
        for (int row = 128; row < 132; row++)
          set_row(lane, 32'(row), codes[lane][row - 128]);
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++) begin
        push_beat(lane, 128, 129, 2'b11, 0, 60);
        push_last(lane, 2'b11, 130, 131);
      end
      finish_job();
      cycles(100);
      for (int lane = 0; lane < 4; lane++)
        if (column_bursts[lane] != 2)
          fail("prefetch_count", $sformatf("lane %0d read %0d column pages, expected 2", lane, column_bursts[lane]));
    endtask

    // CONSECUTIVE JOBS AND REGISTERS

    static task automatic test_jobs();
      logic [29:0] normal [$];
      logic [29:0] over [4][4];
      logic [31:0] new_out_base;
      logic [31:0] value;

      // Reset values
      check_writable_registers();
      expect_register(STATUS, 0, "STATUS after reset");
      for (int lane = 0; lane < 4; lane++) begin
        expect_register(FETCH_COUNT + 8'(4 * lane), 0, "FETCH_COUNT after reset");
        expect_register(DUP_COUNT + 8'(4 * lane), 0, "DUP_COUNT after reset");
      end
      expect_register(OVER_LIMIT_COUNT, 0, "OVER_LIMIT_COUNT after reset");
      check_unlisted();

      // Field masks, byte strobes, read-only and unlisted addresses
      write_register(CTRL, 32'hffff_fffe);
      write_register(LEN_LIMIT, 32'hffff_ff5a);
      write_register(DICT_BASE, 32'hffff_ffff);
      write_register(HEAP_BASE, 32'hffff_ffff);
      for (int lane = 0; lane < 4; lane++) begin
        write_register(COL_BASE + 8'(4 * lane), 32'hffff_ffff);
        write_register(OUT_BASE + 8'(4 * lane), 32'hffff_ffff);
      end
      check_writable_registers();
      write_register(DICT_BASE, 32'h1234_5678, 4'b0101);
      write_register(HEAP_BASE, 32'h9abc_def0, 4'b1010);
      write_register(COL_BASE + 8'd8, 32'h0000_0000, 4'b0110);
      write_register(OUT_BASE + 8'd12, 32'h0000_0000, 4'b1001);
      write_register(LEN_LIMIT, 32'h0000_0000, 4'b1110);
      write_register(CTRL, 32'h0000_0000, 4'b0001);
      write_register(STATUS, 32'hffff_ffff);
      for (int lane = 0; lane < 4; lane++) begin
        write_register(FETCH_COUNT + 8'(4 * lane), 32'hffff_ffff);
        write_register(DUP_COUNT + 8'(4 * lane), 32'hffff_ffff);
      end
      write_register(OVER_LIMIT_COUNT, 32'hffff_ffff);
      write_register(8'h14, 32'hffff_ffff);
      write_register(8'h1c, 32'hffff_ffff);
      write_register(8'h64, 32'hffff_ffff);
      write_register(8'hfc, 32'hffff_ffff);
      check_writable_registers();
      expect_register(STATUS, 0, "STATUS after writes");
      expect_register(FETCH_COUNT + 8'd8, 0, "FETCH_COUNT after a write");
      check_unlisted();
      write_register(CTRL, 0);

      // Job 1: over-limit codes once per lane, and a prefetch of lane 0 held
      // back past the end of the job
      memory_fixed(10);
      for (int index = 0; index < 16; index++)
        normal.push_back(new_code(-1, index == 3 ? 0 : $urandom_range(20, 1)));
      for (int lane = 0; lane < 4; lane++)
        for (int index = 0; index < 4; index++)
          over[lane][index] = new_code(-1, $urandom_range(80, 21));
      for (int lane = 0; lane < 4; lane++) begin
        for (int row = 0; row < 128; row++)
          if ($urandom_range(9) == 0)
            set_null(lane, 32'(row));
          else
            set_row(lane, 32'(row), normal[$urandom_range(15)]);
        for (int index = 0; index < 4; index++)
          set_row(lane, 32'(index * 11 + 3), over[lane][index]);
      end
      hold_enable = 1;
      hold_address = col_base[0] + 32'd256;
      hold_id = 0;
      hold_seen = 0;
      write_job_registers(8'd20);
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++) begin
        push_pairs(lane, 0, 23);
        push_last(lane, 2'b11, 46, 47);
      end
      finish_job(6000);
      if (!hold_seen)
        fail("prefetch", "lane 0 did not prefetch column page 1 while reading page 0");

      // Job 2: the same bases with new strings and new column data; the held
      // fill of the old page 1 returns after the start.
      heap_next += 32'd4096;
      foreach (normal[index]) begin
        code_length.delete(int'(normal[index]));
        define_code(normal[index], index == 3 ? 0 : $urandom_range(24, 1));
      end
      for (int lane = 0; lane < 4; lane++)
        for (int row = 0; row < 128; row++)
          set_row(lane, 32'(row), normal[$urandom_range(15)]);
      write_register(LEN_LIMIT, 32'd12);
      start_job(4'hf);
      fork
        begin
          cycles(30);
          hold_enable = 0;
        end
      join_none
      for (int lane = 0; lane < 4; lane++) begin
        push_pairs(lane, 0, 64);
        push_last(lane);
      end
      finish_job(20000);

      // Job 3: lanes 1 and 3; beats waiting on lanes 0 and 2 must stay there.
      // A start and an output base written during the job change nothing in it.
      ofs_ready_percent = 70;
      for (int lane = 0; lane < 4; lane++)
        push_pairs(lane, 0, 30, lane == 1 ? 3 : 0);
      push_last(1);
      push_last(3);
      start_job(4'b1010);
      cycles(20);
      write_register(CTRL, {24'h0, 4'b0101, 4'h1});
      new_out_base = out_base[1] + 32'h0008_0000;
      write_register(OUT_BASE + 8'd4, new_out_base);
      finish_job();
      flush = 1;
      cycles(2);
      flush = 0;

      // Job 4: lane 1 at its new base with empty strings, lane 2 all null, and
      // one read beat answered with SLVERR
      for (int row = 0; row < 64; row++) begin
        set_row(1, 32'(row), normal[$urandom_range(1) == 0 ? 3 : $urandom_range(15)]);
        set_null(2, 32'(row));
      end
      read_error_countdown = 5;
      start_job(4'b0110);
      push_pairs(1, 0, 32);
      push_last(1, 2'b01, 0);
      push_pairs(2, 0, 32);
      push_last(2);
      finish_job();
      read_error_countdown = -1;

      // Job 5: every non-empty string above a limit of 0; STATUS.error cleared
      for (int lane = 0; lane < 4; lane++)
        for (int row = 0; row < 64; row++)
          set_row(lane, 32'(row), normal[$urandom_range(15)]);
      write_register(LEN_LIMIT, 0);
      start_job(4'hf);
      for (int lane = 0; lane < 4; lane++) begin
        push_pairs(lane, 0, 32);
        push_last(lane);
      end
      finish_job();
      read_register(STATUS, value);
      if (value[9])
        fail("status_error", "STATUS.error still set after a new start");

      // Jobs 6 and 7: a start against the end of a job. The start is judged
      // when cfg_bvalid rises, two edges after the write's handshake, and busy
      // falls at the edge after lane 0's last reply, which is held until one
      // or two edges after that handshake. The first start is taken, the
      // second ignored.
      start_at_reply(1, 1);
      start_at_reply(2, 0);
    endtask

    // Lane 0 alone, one empty last beat and its reply held for the next start
    static task automatic start_at_reply(int reply_edges, bit taken);
      longint reply_edge = -1;
      memory_fixed(10);
      reply_hold_edges = reply_edges;
      start_job(4'b0001);
      reply_hold_mark = cfg_write_edge;
      push_last(0);
      cycles(40);
      fork
        write_register(CTRL, {24'h0, 4'b0001, 4'h1}, 4'hf, 1);
        begin
          while (!last_replied[0])
            @(negedge_tick);
          reply_edge = last_reply_edge[0];
          if (taken) begin
            clear_job();
            job_lane_enable = 4'b0001;
            push_last(0);
          end
        end
      join
      reply_hold_edges = -1;
      if (reply_edge - cfg_write_edge != reply_edges)
        fail("reply_hold", $sformatf("lane 0 last reply at edge %0d, the start's handshake at %0d", reply_edge,
             cfg_write_edge));
      cycles(20);
      finish_job();
    endtask

    // RESETS IN MID-TRAFFIC

    static function automatic void random_plan(output beat_t plan [4][$], input int beats, input int rows);
      for (int lane = 0; lane < 4; lane++) begin
        plan[lane].delete();
        for (int index = 0; index < beats; index++) begin
          beat_t beat;
          int pick = $urandom_range(99);
          beat.row0 = $urandom_range(rows - 1);
          beat.row1 = $urandom_range(rows - 1);
          beat.keep = pick < 85 ? 2'b11 : pick < 92 ? 2'b01 : 2'b10;
          beat.last = index == beats - 1;
          beat.probe = 0;
          beat.gap = $urandom_range(9) == 0 ? 16'($urandom_range(6)) : 16'd0;
          if (beat.last && $urandom_range(3) == 0)
            beat.keep = 2'b00;
          plan[lane].push_back(beat);
        end
      end
    endfunction

    static function automatic void random_columns(logic [29:0] codes [$], int rows, int null_percent);
      for (int lane = 0; lane < 4; lane++)
        for (int row = 0; row < rows; row++)
          if ($urandom_range(99) < null_percent)
            set_null(lane, 32'(row));
          else
            set_row(lane, 32'(row), codes[$urandom_range(codes.size() - 1)]);
    endfunction

    static function automatic void push_plan(beat_t plan [4][$], logic [3:0] enable);
      for (int lane = 0; lane < 4; lane++)
        if (enable[lane])
          foreach (plan[lane][index])
            beat_queue[lane].push_back(plan[lane][index]);
    endfunction

    static task automatic test_core_reset();
      logic [29:0] codes [$];
      beat_t plan [4][$];
      longint limit;
      memory_random(30);
      ofs_ready_percent = 80;
      for (int index = 0; index < 48; index++)
        codes.push_back(new_code(-1, random_length()));
      random_columns(codes, 256, 8);
      random_plan(plan, 100, 256);
      write_job_registers(8'($urandom_range(255)));

      // In the middle of a read burst, with the memory slave reset too
      push_plan(plan, 4'hf);
      start_job(4'hf);
      limit = core_edge + 4000;
      do
        cycles(1);
      while (!(read_mid_burst && write_owed) && core_edge < limit);
      if (core_edge >= limit)
        fail("reset_point", "no read burst and write in flight together");
      core_reset_aligned(8);
      check_writable_registers();
      expect_core_cleared();

      // The same codes again; stale filter contents may only cost lookups
      push_plan(plan, 4'hf);
      start_job(4'hf);
      finish_job(30000);

      // In the middle of output writes, then a start straight after the reset
      w_ready_percent = 60;
      push_plan(plan, 4'hf);
      start_job(4'hf);
      limit = core_edge + 4000;
      do
        cycles(1);
      while (!(w_offered || write_owed) && core_edge < limit);
      if (core_edge >= limit)
        fail("reset_point", "no output write in flight");
      core_reset_aligned(8);
      push_plan(plan, 4'hf);
      start_job(4'hf);
      finish_job(30000);

      // At a write response: rst_n falls in the half cycle after an edge
      // that took a B beat, so the reset reaches the write master's response
      // register at the next edge with that response in it. A response taken
      // before the reset must not be counted after it: each lane's count of
      // outstanding writes starts at zero, so the next job on every lane,
      // the answering one included, must reach done.
      w_ready_percent = 100;
      push_plan(plan, 4'hf);
      start_job(4'hf);
      limit = core_edge + 4000;
      do
        cycles(1);
      while (!b_taken_seen && core_edge < limit);
      if (core_edge >= limit)
        fail("reset_point", "no write response taken");
      $display("reset point: write response of lane %0d taken at edge %0d", b_taken_id, core_edge);
      core_reset_aligned(8);
      expect_core_cleared();
      push_plan(plan, 4'hf);
      start_job(4'hf);
      finish_job(30000);

      reset_end_access();
    endtask

    // Reset end: rst_n rises in the half cycle after an AXI4-Lite edge, so
    // the logic leaves reset at the next AXI4-Lite edge. The start is the
    // first AXI4-Lite write after the reset and every lane offers its first
    // beat from the release on. Edges are counted from the first edge that
    // samples rst_n high (edge 0), so the logic leaves reset at edge 1.
    static task automatic reset_end_access();
      beat_t plan [4][$];
      longint release_edge;
      int ready_edge [4];
      int taken_edge [4];
      int rready_edge = -1;
      int bready_edge = -1;
      int ar_edge = -1;
      int start_edge;
      int skid_before [4];
      int idle_before [4];
      memory_fixed(8);
      random_plan(plan, 60, 128);
      for (int lane = 0; lane < 4; lane++) begin
        plan[lane][0].gap = 0;
        ready_edge[lane] = -1;
        taken_edge[lane] = -1;
      end

      after_cfg_edge();
      rst_n = 0;
      flush = 1;
      cycles(3);
      forget_job();
      cycles(5);
      rst_n = 1;
      flush = 0;
      release_edge = core_edge;
      push_plan(plan, 4'hf);
      for (int lane = 0; lane < 4; lane++) begin
        skid_before[lane] = skid_edges[lane];
        idle_before[lane] = ready_idle_edges[lane];
      end
      fork
        start_job(4'hf, 1);
        for (int step = 0; step < 40; step++) begin
          int index;
          @(negedge_tick);
          index = int'(core_edge - 1 - release_edge);
          if (rready_seen && rready_edge < 0)
            rready_edge = index;
          if (bready_seen && bready_edge < 0)
            bready_edge = index;
          if (ar_taken_seen && ar_edge < 0)
            ar_edge = index;
          for (int lane = 0; lane < 4; lane++) begin
            if (row_ready_seen[lane] && ready_edge[lane] < 0)
              ready_edge[lane] = index;
            if (row_taken_seen[lane] && taken_edge[lane] < 0)
              taken_edge[lane] = index;
          end
        end
      join
      start_edge = int'(cfg_write_edge - release_edge);
      $display("reset end: start taken at edge %0d, mem_rready high from %0d, mem_bready from %0d, first AR at %0d",
               start_edge, rready_edge, bready_edge, ar_edge);
      $display("reset end: row_ready high from %0d %0d %0d %0d, first beats taken at %0d %0d %0d %0d",
               ready_edge[0], ready_edge[1], ready_edge[2], ready_edge[3],
               taken_edge[0], taken_edge[1], taken_edge[2], taken_edge[3]);

      // The first transfer after a reset is due in the first cycle after the
      // logic leaves reset. The AXI4-Lite side takes it at edge 2, but the
      // core's readys are registers and rise at edge 3 at the earliest, so
      // either edge is accepted here. The lanes take beats only in the job,
      // which the start opens at the earliest at edge 2.
      if (start_edge != 1)
        fail("reset_end", $sformatf("the start was taken at edge %0d, not at the edge the logic leaves reset", start_edge));
      if (rready_edge < 2 || rready_edge > 3 || bready_edge < 2 || bready_edge > 3)
        fail("reset_end", $sformatf("mem_rready and mem_bready rise at edges %0d and %0d, expected 2 or 3", rready_edge,
             bready_edge));
      for (int lane = 0; lane < 4; lane++) begin
        if (ready_edge[lane] <= start_edge + 1)
          fail("reset_end", $sformatf("lane %0d row_ready high at edge %0d, before the job", lane, ready_edge[lane]));
        if (taken_edge[lane] != ready_edge[lane])
          fail("reset_end", $sformatf("lane %0d first beat taken at edge %0d, row_ready high from %0d", lane,
               taken_edge[lane], ready_edge[lane]));
      end
      if (ar_edge < 0)
        fail("reset_end", "no read address taken in the first 40 cycles of the job");

      // The rest of the beats with idle cycles on the links, where ready is
      // high with valid low and the skid entry takes beats behind a beat of
      // two rows of one parity
      row_valid_percent = 60;
      finish_job(30000);
      row_valid_percent = 100;
      $display("reset end: beats into the skid entry %0d %0d %0d %0d, cycles of ready without valid %0d %0d %0d %0d",
               skid_edges[0] - skid_before[0], skid_edges[1] - skid_before[1], skid_edges[2] - skid_before[2],
               skid_edges[3] - skid_before[3], ready_idle_edges[0] - idle_before[0],
               ready_idle_edges[1] - idle_before[1], ready_idle_edges[2] - idle_before[2],
               ready_idle_edges[3] - idle_before[3]);
      for (int lane = 0; lane < 4; lane++)
        if (skid_edges[lane] == skid_before[lane] || ready_idle_edges[lane] == idle_before[lane])
          fail("intake_cases", $sformatf("lane %0d: %0d beats into the skid entry, %0d cycles of ready without valid",
               lane, skid_edges[lane] - skid_before[lane], ready_idle_edges[lane] - idle_before[lane]));
    endtask

    static task automatic test_cfg_reset();
      logic [29:0] codes [$];
      beat_t plan [4][$];
      logic [31:0] value;
      memory_random(20);
      for (int index = 0; index < 40; index++)
        codes.push_back(new_code(-1, random_length()));
      random_columns(codes, 256, 8);
      random_plan(plan, 80, 256);

      // AXI4-Lite reset alone in mid-job: the job runs on its copies
      write_job_registers(8'd40);
      push_plan(plan, 4'hf);
      start_job(4'hf);
      cycles(150);
      cfg_reset_aligned(8);
      expect_first_read_taken(STATUS, value);
      check_status(value, 0);
      if (!value[0] && !all_complete())
        fail("cfg_reset_job", "the job stopped at an AXI4-Lite reset");
      check_writable_registers();
      check_unlisted();
      finish_job(30000);

      // Again with a write as the first access after the reset
      write_job_registers(8'd90);
      random_plan(plan, 60, 256);
      push_plan(plan, 4'b1011);
      start_job(4'b1011);
      cycles(100);
      cfg_reset_aligned(8);
      expect_first_write_taken(LEN_LIMIT, 32'h0000_0033);
      check_writable_registers();
      finish_job(30000);

      // An idle reset, a write as the first access, then a job
      cfg_reset_aligned(8);
      expect_first_write_taken(CTRL, 0);
      write_job_registers(8'd200);
      random_plan(plan, 20, 256);
      push_plan(plan, 4'hf);
      start_job(4'hf);
      finish_job(30000);
    endtask

    // RESETS AGAINST AN AXI4-LITE TRANSFER

    static task automatic test_reset_phase();
      logic [29:0] codes [$];
      beat_t plan [4][$];
      logic [31:0] value;
      memory_fixed(6);
      for (int index = 0; index < 8; index++)
        codes.push_back(new_code(-1, $urandom_range(40, 0)));
      random_columns(codes, 64, 10);

      for (int variant = 0; variant < 3; variant++)
        for (int offset = 0; offset < 8; offset++) begin
          logic [7:0] limit = 8'($urandom_range(200, 1));
          bit okay = 0;
          bit core = variant != 1;
          bit cfg = variant != 0;
          logic [3:0] enable = 4'(1 << (offset % 4)) | 4'(1 << ((offset + variant + 1) % 4));

          // A write of LEN_LIMIT, with the reset asserted in core cycle
          // `offset` of it
          after_cfg_edge();
          fork
            cfg_write(LEN_LIMIT, {24'h0, limit}, 4'hf, okay);
            begin
              cycles(offset);
              case (variant)
                0: pulse_core_reset(8);
                1: pulse_cfg_reset(8);
                default: pulse_both_resets();
              endcase
            end
          join
          if (!core && !cfg)
            fail("reset_variant", "no reset");

          if (cfg) begin
            after_cfg_edge();
            after_cfg_edge();
            expect_first_read_taken(LEN_LIMIT, value);
            if (value != 32'hff)
              fail("reset_register", $sformatf("LEN_LIMIT %08h after an AXI4-Lite reset", value));
          end else begin
            cycles(2);
            read_register(STATUS, value);
            if (value != 0)
              fail("reset_status", $sformatf("STATUS %08h after a core reset", value));
            if (!okay)
              fail("reset_transfer", "AXI4-Lite write lost to a core reset alone");
            shadow[LEN_LIMIT] = {24'h0, limit};
          end
          check_writable_registers();
          if (core)
            expect_register(FETCH_COUNT, 0, "FETCH_COUNT after core reset");

          write_job_registers(8'(limit));
          random_plan(plan, 6, 64);
          push_plan(plan, enable);
          start_job(enable);
          finish_job();
        end

      // A read of a core register with the core reset in each of its cycles
      for (int offset = 0; offset < 8; offset++) begin
        bit okay = 0;
        logic [31:0] count_before;
        read_register(FETCH_COUNT + 8'd4, count_before);
        after_cfg_edge();
        fork
          cfg_read(FETCH_COUNT + 8'd4, value, okay);
          begin
            cycles(offset);
            pulse_core_reset(8);
          end
        join
        if (!okay)
          fail("reset_transfer", "AXI4-Lite read lost to a core reset alone");
        else if (value != count_before && value != 0)
          fail("reset_read", $sformatf("FETCH_COUNT[1] read %0d across a core reset, before %0d", value, count_before));
        cycles(4);
      end
    endtask

    // RANDOM TRAFFIC

    static task automatic test_random();
      for (int job = 0; job < 3; job++) begin
        logic [29:0] codes [$];
        logic [3:0] enable = 4'($urandom_range(15, 1));
        int window [4];
        memory_random(40);
        for (int lane = 0; lane < 4; lane++) begin
          col_base[lane] = {4'(lane), 20'($urandom), 8'h00};
          out_base[lane] = {4'(8 + lane), 23'($urandom), 5'h00};
          window[lane] = 64 * $urandom_range(1500);
        end
        heap_base = {4'hc, 20'($urandom), 8'h00};
        dict_base = {24'($urandom), 8'h00};
        heap_next = 0;
        code_tag = 20'($urandom);
        code_length.delete();
        for (int index = 0; index < 36; index++)
          codes.push_back(new_code(-1, random_length(), $urandom_range(4) == 0));
        for (int group = 0; group < 2; group++) begin
          logic [6:0] set_index = 7'($urandom);
          for (int index = 0; index < 3; index++)
            codes.push_back(new_code_in_set(set_index, $urandom_range(3), random_length()));
        end

        for (int lane = 0; lane < 4; lane++) begin
          int row = 0;
          for (int offset = 0; offset < 1024; offset++)
            if ($urandom_range(9) == 0)
              set_null(lane, 32'(window[lane] + offset));
            else
              set_row(lane, 32'(window[lane] + offset), codes[$urandom_range(codes.size() - 1)]);
          if (!enable[lane])
            continue;
          for (int index = 0; index < 60; index++) begin
            int pick = $urandom_range(99);
            logic [1:0] keep = pick < 85 ? 2'b11 : pick < 92 ? 2'b01 : 2'b10;
            logic [31:0] first;
            logic [31:0] second;
            row = $urandom_range(9) == 0 ? $urandom_range(1000) : (row + $urandom_range(3)) % 1000;
            first = 32'(window[lane] + row);
            second = 32'(window[lane] + (($urandom_range(3) == 0) ? $urandom_range(1023) : row + 1));
            push_beat(lane, first, second, keep, 0, $urandom_range(7) == 0 ? $urandom_range(8) : 0);
          end
          if ($urandom_range(3) == 0)
            push_last(lane);
          else
            push_last(lane, 2'b11, 32'(window[lane] + 5), 32'(window[lane] + 6));
        end

        read_error_countdown = job == 1 ? $urandom_range(60) : -1;
        write_error_countdown = job == 2 ? $urandom_range(20) : -1;
        write_job_registers(8'($urandom));
        start_job(enable);
        finish_job(30000);
        read_error_countdown = -1;
        write_error_countdown = -1;
      end
    endtask

    // RATE WHEN FILLS BIND

    // Codes of a dictionary in random order. A code rests for half the
    // dictionary's size before it can be drawn again, so no row repeats a
    // code whose lookup may still be in flight.
    static function automatic void spread_codes(int codes, int count, output int order [$]);
      int pool [$];
      int resting [$];
      order.delete();
      for (int code = 0; code < codes; code++)
        pool.push_back(code);
      for (int index = 0; index < count; index++) begin
        int pick = $urandom_range(pool.size() - 1);
        order.push_back(pool[pick]);
        resting.push_back(pool[pick]);
        pool[pick] = pool[pool.size() - 1];
        void'(pool.pop_back());
        if (resting.size() > codes / 2)
          pool.push_back(resting.pop_front());
      end
    endfunction

    static function automatic int rows_taken();
      int total = 0;
      for (int lane = 0; lane < 4; lane++)
        total += rows_accepted[lane];
      return total;
    endfunction

    static function automatic int bytes_out();
      int total = 0;
      for (int lane = 0; lane < 4; lane++)
        total += bytes_written[lane];
      return total;
    endfunction

    static function automatic longint page_bursts();
      return read_bursts[4] + read_bursts[5] + read_bursts[6] + read_bursts[7];
    endfunction

    static int pairs_sent [4];

    // Tops up every lane's link each cycle, so that no lane runs dry while
    // the rows are counted.
    static task automatic wait_rows(int target, int lane_pairs, string name);
      longint limit = core_edge + 400 * longint'(target - rows_taken()) + 20000;
      while (rows_taken() < target) begin
        for (int lane = 0; lane < 4; lane++)
          while (beat_queue[lane].size() < 4) begin
            if (pairs_sent[lane] == lane_pairs) begin
              fail("fills_rows", $sformatf("%s: lane %0d used every row of its column", name, lane));
              return;
            end
            push_pairs(lane, pairs_sent[lane], 1);
            pairs_sent[lane]++;
          end
        cycles(1);
        if (core_edge > limit) begin
          fail("fills_timeout", $sformatf("%s: %0d of %0d rows taken", name, rows_taken(), target));
          return;
        end
      end
    endtask

    // One job on a dictionary of the given number of strings, every row a
    // new code. A string starts either on a random 16-byte row of a heap of
    // codes * length bytes, since the heap format allows no finer start, or
    // at c * length for code c. Random strings may overlap. Each lane's
    // column holds twice its share of the rows, because the lanes do not
    // keep exactly in step.
    static task automatic fills_job(string dictionary, int codes, int length, bit aligned, int latency, int measured);
      localparam int WARM_ROWS = 512;
      string name = $sformatf("fills_%s_L%0d", dictionary, latency);
      int lane_pairs = (WARM_ROWS + measured) / 4;
      int heap_rows = codes * length / 16;
      int order [$];
      bit defined [int];
      longint first_edge;
      int first_rows;
      int first_bytes;
      longint first_lines;
      longint first_pages;
      real edges;
      real lookups;

      // Dictionary and columns
      memory_words.delete();
      memory_fixed(latency);
      spread_codes(codes, 8 * lane_pairs, order);
      foreach (order[index]) begin
        int code = order[index];
        set_row(index % 4, 32'(index / 4), 30'(code));
        if (!defined.exists(code)) begin
          logic [23:0] offset = aligned ? 24'(code * length) : 24'(16 * $urandom_range(heap_rows - length / 16));
          write_word(dict_base + 32'(4 * code), {8'(length), offset});
          for (int i = 0; i < length; i++)
            write_byte(heap_base + {8'h00, offset} + 32'(i), 8'($urandom));
          defined[code] = 1;
        end
      end

      write_job_registers(8'hff);
      start_job(4'hf);
      pairs_sent = '{0, 0, 0, 0};

      // Steady window, after the lanes' pending tables have filled
      wait_rows(WARM_ROWS, lane_pairs, name);
      first_edge = core_edge;
      first_rows = rows_taken();
      first_bytes = bytes_out();
      first_lines = read_bursts[8];
      first_pages = page_bursts();
      wait_rows(WARM_ROWS + measured, lane_pairs, name);
      edges = real'(core_edge - first_edge);
      lookups = real'(rows_taken() - first_rows);
      print_rate({name, "_cycles_per_code"}, edges / lookups);
      print_rate({name, "_fills_per_lookup"}, real'(read_bursts[8] - first_lines) / lookups);
      print_rate({name, "_page_fills_per_lookup"}, real'(page_bursts() - first_pages) / lookups);
      print_rate({name, "_bytes_per_cycle"}, real'(bytes_out() - first_bytes) / edges);

      for (int lane = 0; lane < 4; lane++) begin
        push_last(lane);
        exact_fetch[lane] = 2 * pairs_sent[lane];
        exact_dup[lane] = 0;
      end
      finish_job(100000);
    endtask

    // Strings of 16 and 32 bytes start on random rows. Strings of 64 bytes
    // are aligned, so each lies in one heap line. The rate swings between
    // windows most with 64-byte strings and with 1,000 codes at L = 50, so
    // those rows are measured longest to keep two seeds within about 2%.
    static task automatic test_fills();
      fills_job("1k_16", 1000, 16, 0, 4, 2000);
      fills_job("1k_64", 1000, 64, 1, 4, 5000);
      fills_job("10k_16", 10000, 16, 0, 4, 1000);
      fills_job("10k_64", 10000, 64, 1, 4, 3000);
      fills_job("100k_32", 100000, 32, 0, 4, 1500);
      fills_job("1k_16", 1000, 16, 0, 50, 8000);
      fills_job("1k_64", 1000, 64, 1, 50, 14000);
      fills_job("10k_16", 10000, 16, 0, 50, 1000);
      fills_job("10k_64", 10000, 64, 1, 50, 2000);
      fills_job("100k_32", 100000, 32, 0, 50, 2500);
    endtask

    // RUNS

    static task automatic power_up();
      default_bases();
      reset_shadow();
      clear_job();
      cycles(4);
      rst_n = 0;
      cfg_rst_n = 0;
      cycles(24);
      rst_n = 1;
      cfg_rst_n = 1;
      cycles(8);
    endtask

    static task automatic run(string name);
      case (name)
        "workload": test_workload();
        "bytes": test_bytes();
        "bounds": test_bounds();
        "races": test_races();
        "evictions": test_evictions();
        "pending": test_pending();
        "jobs": test_jobs();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "reset_phase": test_reset_phase();
        "random": test_random();
        "fills": test_fills();
        default: fail("test", $sformatf("no test named %s", name));
      endcase
    endtask

  endclass

endpackage
