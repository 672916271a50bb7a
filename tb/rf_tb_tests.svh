  // PROGRESS
  function automatic void note_step(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  // RUN LIMITS
  function automatic real watchdog_ns();
    case (test_name)
      "workload": return 12000.0 * clk_period + 2000.0;
      "reset":    return 30000.0 * clk_period + 10000.0;
      "count_long": return 2200000.0 * clk_period + 10000.0;
      "apb":      return 12000.0 * clk_period + 10000.0;
      default:    return 16000.0 * clk_period + 4000.0;
    endcase
  endfunction

  function automatic longint latency_of(int id);
    if (!accepted_at.exists(id) || !dispatched_at.exists(id)) begin
      report_error($sformatf("id %0d has no acceptance or dispatch", id));
      return -1;
    end
    return dispatched_at[id] - accepted_at[id];
  endfunction

  function automatic void expect_operand(string what, int id, logic [511:0] wanted);
    if (!seen_operand_a.exists(id)) begin
      report_error($sformatf("%s: id %0d not dispatched", what, id));
    end else if (seen_operand_a[id] !== wanted) begin
      report_error($sformatf("%s: operand a lane 0 %h, expected %h", what, seen_operand_a[id][31:0], wanted[31:0]));
    end
  endfunction

  function automatic void expect_busy(string what, longint at, int bit_index, bit wanted);
    if (!busy_seen.exists(at)) begin
      report_error($sformatf("%s: no iss_busy sample for cycle %0d", what, at));
    end else if (busy_seen[at][bit_index] !== wanted) begin
      report_error($sformatf("%s: iss_busy[%0d] in cycle %0d is %b, expected %b", what, bit_index, at,
                             busy_seen[at][bit_index], wanted));
    end
  endfunction

  // Checks that ids[0..count-1] went out one every spacing cycles, the first
  // at the latency of a lone instruction.
  function automatic void expect_stream(string what, int ids[$], int spacing, int extra);
    longint first;
    first = dispatched_at.exists(ids[0]) ? dispatched_at[ids[0]] : -1;
    expect_equal({what, ": first latency"}, latency_of(ids[0]), 4);
    for (int i = 1; i < ids.size(); i++) begin
      if (!dispatched_at.exists(ids[i])) begin
        report_error($sformatf("%s: id %0d not dispatched", what, ids[i]));
        return;
      end
    end
    expect_equal({what, ": dispatch span"}, dispatched_at[ids[ids.size() - 1]] - first,
                 longint'(spacing) * (ids.size() - 1) + extra);
  endfunction

  function automatic int spacing();
    return collectors == 1 ? 2 : 1;
  endfunction

  // SUSTAINED WORKLOAD
  function automatic logic [63:0] workload_op(int warp, int iteration, int slot, int slots);
    /* verilator no_inline_task */
    int g;
    int h;
    int k;
    logic [31:0] info;
    g = iteration % 2;
    h = 1 - g;
    info = 32'(warp) << 16 | 32'(iteration) << 8 | 32'(slot);
    if (slots == 8)
      case (slot)
        0: return make_op(warp, load_kind(4), register_at(h, 0, 0), 1, register_at(g, 0, 7), 0, 0, info);
        1: return make_op(warp, KIND_WRITE, register_at(g, 3, 2), 3, register_at(g, 0, 0), register_at(g, 1, 0),
                          register_at(g, 2, 0), info);
        2: return make_op(warp, KIND_WRITE, register_at(g, 3, 3), 3, register_at(g, 0, 1), register_at(g, 1, 1),
                          register_at(g, 2, 1), info);
        3: return make_op(warp, KIND_WRITE, register_at(g, 3, 4), 3, register_at(g, 1, 0), register_at(g, 2, 1),
                          register_at(g, 0, 0), info);
        4: return make_op(warp, load_kind(4), register_at(h, 0, 1), 1, register_at(g, 1, 7), 0, 0, info);
        5: return make_op(warp, KIND_WRITE, register_at(g, 3, 5), 3, register_at(g, 2, 0), register_at(g, 0, 1),
                          register_at(g, 1, 1), info);
        6: return make_op(warp, KIND_WRITE, register_at(g, 3, 6), 3, register_at(g, 0, 0), register_at(g, 2, 1),
                          register_at(g, 1, 0), info);
        default: return make_op(warp, KIND_WRITE, register_at(g, 3, 7), 3, register_at(g, 1, 1), register_at(g, 0, 0),
                                register_at(g, 2, 0), info);
      endcase
    if (slot % 4 == 0)
      return make_op(warp, load_kind(4), register_at(h, 0, slot / 4), 1, register_at(g, (slot / 4) % 3, 7), 0, 0, info);
    k = slot - slot / 4 - 1;
    case (k % 4)
      0: return make_op(warp, KIND_WRITE, register_at(g, 3, 4), 3, register_at(g, 0, 0), register_at(g, 1, 0),
                        register_at(g, 2, 0), info);
      1: return make_op(warp, KIND_WRITE, register_at(g, 3, 5), 3, register_at(g, 0, 1), register_at(g, 1, 1),
                        register_at(g, 2, 1), info);
      2: return make_op(warp, KIND_WRITE, register_at(g, 3, 6), 3, register_at(g, 1, 2), register_at(g, 2, 2),
                        register_at(g, 0, 2), info);
      default: return make_op(warp, KIND_WRITE, register_at(g, 3, 7), 3, register_at(g, 2, 3), register_at(g, 0, 3),
                              register_at(g, 1, 3), info);
    endcase
  endfunction

  function automatic void push_return(int warp, int number, longint earliest);
    return_t entry;
    entry.warp = warp;
    entry.number = number;
    entry.data = pattern(warp, number, 7000 + memory_serial);
    entry.earliest = earliest;
    entry.origin = core_epoch;
    memory_serial++;
    return_queue.push_back(entry);
  endfunction

  // TEST SEQUENCES
  // The sequences are static tasks of a class so that the simulator compiles
  // each one apart instead of folding them all into one process.
  class Tests;

    // WAITING
    static task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    static task wait_pclk(int count);
      repeat (count) @(apb_tick);
    endtask

    static task wait_quiet(int limit = 4000);
      int waited;
      waited = 0;
      @(core_tick);
      while (!quiet_now) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          report_error($sformatf("traffic did not drain in %0d cycles (buffer %0d, in flight %0d, returns %0d)",
                                 limit, issue_buffer.size(), in_flight.size(), return_queue.size()));
          finish_bench();
        end
      end
      wait_cycles(3);
    endtask

    // REGISTER SET-UP AND SWEEP
    static task write_registers(int warps, int first, int last, int salt);
      for (int w = 0; w < warps; w++) begin
        for (int r = first; r <= last; r++) queue_write(w, r, pattern(w, r, salt));
      end
      wait_quiet();
    endtask

    // Reads every register of every warp, three at a time, so that the
    // scoreboard compares the whole file.
    static task sweep_registers(int warps = 8);
      for (int w = 0; w < warps; w++) begin
        for (int row = 0; row < 8; row++) begin
          for (int group = 0; group < 2; group++) begin
            void'(issue(make_op(w, KIND_NONE, 0, 3, register_at(group, 0, row), register_at(group, 1, row),
                                register_at(group, 2, row), 0)));
            void'(issue(make_op(w, KIND_NONE, 0, 1, register_at(group, 3, row), 0, 0, 0)));
          end
        end
      end
      wait_quiet();
    endtask

    // RESETS
    static task start_resets();
      rst_n = 1'b0;
      presetn = 1'b0;
      for (int w = 0; w < 8; w++) begin
        for (int r = 0; r < 64; r++) begin
          shadow[w][r] = '0;
          shadow_known[w][r] = 1'b0;
        end
      end
      for (int i = 0; i < 3; i++) held_operand[i] = '0;
      flush_model();
      clear_pending();
      drive_apb_idle();
      #(6.5 * pclk_period);
      presetn = 1'b1;
      rst_n = 1'b1;
      wait_pclk(6);
      wait_cycles(6);
    endtask

    // Waits until the given fraction of a clk cycle after the next edge.
    static task at_core_phase(real fraction);
      @(posedge clk);
      #(fraction * clk_period);
    endtask

    static task at_pclk_phase(real fraction);
      @(posedge pclk);
      #(fraction * pclk_period);
    endtask

    // APB ACCESS
    static task apb_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                           output logic [31:0] result, output bit error, output bit aborted);
      int ticket;
      ticket = apb_post(write, addr, data, strb);
      wait (apb_completed > ticket);
      result = apb_result_data;
      error = apb_result_error;
      aborted = apb_result_aborted;
    endtask

    static task apb_read(logic [11:0] addr, output logic [31:0] result);
      bit error;
      bit aborted;
      apb_access(1'b0, addr, 32'h0, 4'h0, result, error, aborted);
    endtask

    static task apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      logic [31:0] result;
      bit error;
      bit aborted;
      apb_access(1'b1, addr, data, strb, result, error, aborted);
    endtask

    static task read_all_registers();
      logic [31:0] value;
      apb_read(A_ID, value);
      apb_read(A_CTRL, value);
      apb_read(A_STATUS, value);
      for (int i = 0; i < 8; i++) apb_read(A_DISPATCHED + 12'(4 * i), value);
    endtask

    // Posts count transfers with no idle cycle between them
    static task apb_burst(int count);
      int ticket;
      for (int i = 0; i < count; i++) begin
        case (random_range(0, 9))
          0: ticket = apb_post(1'b1, A_CTRL, 32'h1, 4'hF);
          1: ticket = apb_post(1'b1, A_STATUS, 32'h0, 4'hF);
          2: ticket = apb_post(1'b0, 12'h030 + 12'(4 * random_range(0, 50)), 32'h0, 4'h0);
          3: ticket = apb_post(1'b0, A_ID, 32'h0, 4'h0);
          4: ticket = apb_post(1'b0, A_CTRL, 32'h0, 4'h0);
          5: ticket = apb_post(1'b0, A_STATUS, 32'h0, 4'h0);
          default: ticket = apb_post(1'b0, A_DISPATCHED + 12'(4 * random_range(0, 7)), 32'h0, 4'h0);
        endcase
      end
      wait (apb_completed > ticket);
    endtask

    static task read_counter(int index, output logic [31:0] value);
      apb_read(A_DISPATCHED + 12'(4 * index), value);
    endtask

    // SMALL HELPERS
    static task wait_dispatched(int id, int limit = 400);
      int waited;
      waited = 0;
      while (!dispatched_at.exists(id)) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          report_error($sformatf("id %0d was never dispatched", id));
          return;
        end
      end
    endtask

    static task read_count(int index, output longint value);
      logic [31:0] word;
      read_counter(index, word);
      value = longint'(word);
    endtask

    // The set-up writes are queued before the resets end, so that the first
    // is sampled at the first edge at which the port is open.
    static task queue_workload_setup();
      for (int w = 0; w < 8; w++) begin
        for (int r = 0; r < 64; r++) queue_write(w, r, pattern(w, r, 1));
      end
    endtask

    static task test_workload();
      int lone;
      longint latency;
      longint last_dispatch;
      longint first_return = 0;
      longint last_return = 0;
      int dispatch_rate;
      int return_rate;
      int loop_count;
      int iterations;
      int target;
      logic [31:0] info;
      idle_noise = 1'b0;
      keep_busy_history = 1'b0;

      // Set-up, then the lone instruction in the cycle of the last write
      wait (write_queue.size() == 0);
      next_id = 32'h0100_0000;
      lone = issue(make_op(7, KIND_NONE, 0, 3, register_at(0, 0, 0), register_at(0, 1, 0), register_at(0, 2, 0), 0),
                   last_queued_write + 3);
      wait_dispatched(lone, 1000);
      latency = latency_of(lone) + 1;

      // Loop, from the cycle after the lanes capture the lone instruction
      lanes_on = 1'b1;
      lane_latency = 6;
      memory_on = 1'b1;
      memory_latency = 20;
      lr_accepted_edges.delete();
      loop_running = 1'b1;
      program_last_warp = 7;
      iterations = 256 / loop_slots;
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < iterations; i++) begin
          for (int slot = 0; slot < loop_slots; slot++) program_ops[w].push_back(workload_op(w, i, slot, loop_slots));
        end
      end
      issue_mode = MODE_PROGRAM;
      wait_quiet(12000);
      issue_mode = MODE_SCRIPT;
      loop_running = 1'b0;

      // Figures
      last_dispatch = -1;
      loop_count = 0;
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < iterations; i++) begin
          for (int slot = 0; slot < loop_slots; slot++) begin
            info = 32'(w) << 16 | 32'(i) << 8 | 32'(slot);
            if (id_by_info.exists(info) && dispatched_at.exists(id_by_info[info])) begin
              loop_count++;
              if (dispatched_at[id_by_info[info]] > last_dispatch) last_dispatch = dispatched_at[id_by_info[info]];
            end
          end
        end
      end
      expect_equal("loop instructions dispatched", loop_count, 2048);
      expect_equal("loop load returns accepted", lr_accepted_edges.size(), 2048);
      expect_equal("lone instruction acceptance after the last set-up write", accepted_at[lone], last_queued_write + 4);
      dispatch_rate = 0;
      return_rate = 0;
      if (loop_count > 0 && first_loop_accept >= 0)
        dispatch_rate = int'((100 * longint'(loop_count)) / (last_dispatch - first_loop_accept + 1));
      if (lr_accepted_edges.size() > 1) begin
        first_return = lr_accepted_edges[0];
        last_return = lr_accepted_edges[lr_accepted_edges.size() - 1];
        return_rate = int'((100 * longint'(lr_accepted_edges.size())) / (last_return - first_return + 1));
      end
      read_all_registers();
      $display("workload: %0d instructions from edge %0d to edge %0d, %0d load returns from edge %0d to %0d",
               loop_count, first_loop_accept, last_dispatch, lr_accepted_edges.size(), first_return, last_return);
      $display("workload: %0d read retries, %0d hold cycles, %0d swap points, longest APB access %0d phases",
               count_low[C_READ_RETRIES], count_low[C_HOLD_CYCLES], count_low[C_SWAP_POINTS], apb_most_phases);
      $display("FIGURE dispatch_rate_pct %0d", dispatch_rate);
      $display("FIGURE load_return_rate_pct %0d", return_rate);
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != 5) report_error($sformatf("latency of a lone instruction is %0d cycles, expected 5", latency));

      // Two collectors must reach 90% of one per cycle, one collector 45%
      target = collectors == 1 ? 45 : 90;
      if (dispatch_rate < target)
        report_error($sformatf("dispatch rate %0d%% on the loop of %0d, below %0d%%", dispatch_rate, loop_slots, target));
      if (return_rate < target)
        report_error($sformatf("load return rate %0d%% on the loop of %0d, below %0d%%", return_rate, loop_slots, target));
    endtask

    // ISSUE RATE TESTS
    static task test_issue();
      write_registers(8, 0, 23, 1);
      issue_o1();
      issue_o2();
      issue_o3();
      issue_l2();
      sweep_registers();
      read_all_registers();
    endtask

    // O1: a conflict-free stream from 8 warps
    static task issue_o1();
      int ids[$];
      note_step("O1 conflict-free stream");
      for (int i = 0; i < 64; i++) begin
        int g;
        g = (i / 8) % 2;
        ids.push_back(issue(make_op(i % 8, KIND_NONE, i % 64, 3, register_at(g, 0, i % 2), register_at(g, 1, (i / 2) % 2),
                                    register_at(g, 2, (i / 4) % 2), 0)));
      end
      wait_quiet();
      expect_stream("O1 stream", ids, spacing(), 0);
      $display("O1: 64 three-source instructions dispatched in %0d cycles with %0d collectors",
               dispatched_at[ids[63]] - dispatched_at[ids[0]] + 1, collectors);
    endtask

    // O2: r6 = f(r0, r2, r4) on 8 warps with write-backs
    static task issue_o2();
      int latencies[3] = '{5, 8, 11};
      logic [511:0] wanted;
      note_step("O2 write-back loop");
      lanes_on = 1'b1;
      foreach (latencies[k]) begin
        int ids[$];
        lane_latency = latencies[k];
        for (int i = 0; i < 64; i++) ids.push_back(issue(make_op(i % 8, KIND_WRITE, 6, 3, 0, 2, 4, 0)));
        wait_quiet();
        expect_stream($sformatf("O2 loop, lane latency %0d", lane_latency), ids, spacing(), 0);
      end
      for (int w = 0; w < 8; w++) begin
        int id;
        id = issue(make_op(w, KIND_NONE, 0, 1, 6, 0, 0, 0));
        wait_quiet();
        wanted = lane_sum(lane_sum(pattern(w, 0, 1), pattern(w, 2, 1)), pattern(w, 4, 1));
        expect_operand($sformatf("O2 result r6 of warp %0d", w), id, wanted);
      end
      lanes_on = 1'b0;
    endtask

    // O3: same-register pairs and bank conflicts inside one instruction
    static task conflict_stream(string what, int nsrc, int a, int b, int c, int extra);
      int ids[$];
      int conflict;
      for (int i = 0; i < 8; i++) ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 3, 1, 3, 5, 0)));
      conflict = issue(make_op(3, KIND_NONE, 0, nsrc, a, b, c, 0));
      ids.push_back(conflict);
      for (int i = 0; i < 8; i++) ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 3, 9, 11, 13, 0)));
      wait_quiet();
      if (collectors > 1) expect_equal({what, ": latency"}, latency_of(conflict), 4 + extra);
      expect_stream(what, ids, spacing(), extra);
    endtask

    static task issue_o3();
      int ids[$];
      longint retries_before;
      longint retries_after;
      note_step("O3 source pairs and bank conflicts");
      for (int i = 0; i < 32; i++) begin
        case (i % 4)
          0: ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 2, 2, 2, 0, 0)));
          1: ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 3, 0, 2, 0, 0)));
          2: ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 3, 0, 4, 4, 0)));
          default: ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 3, 8, 8, 8, 0)));
        endcase
      end
      wait_quiet();
      expect_stream("O3 same-register sources", ids, spacing(), 0);
      for (int i = 0; i < 32; i++) begin
        int w;
        w = i % 8;
        if (i % 4 == 0 && (seen_operand_a[ids[i]] !== pattern(w, 2, 1) || seen_operand_b[ids[i]] !== pattern(w, 2, 1)))
          report_error("O3: a squared operand did not reach both ports");
        if (i % 4 == 3 && (seen_operand_c[ids[i]] !== pattern(w, 8, 1)))
          report_error("O3: a triple operand did not reach port c");
      end

      read_count(C_READ_RETRIES, retries_before);
      conflict_stream("O3 a and b in bank 0", 3, 0, 8, 4, 1);
      conflict_stream("O3 b and c in bank 0", 3, 2, 0, 8, 1);
      conflict_stream("O3 a and c in bank 0", 3, 0, 2, 16, 1);
      conflict_stream("O3 two sources in bank 4", 2, 1, 9, 0, 1);
      conflict_stream("O3 three sources in bank 0", 3, 0, 8, 16, 2);
      read_count(C_READ_RETRIES, retries_after);
      expect_equal("O3 read retries", retries_after - retries_before, 7);
    endtask

    // L2: instructions without a source
    static task issue_l2();
      int ids[$];
      int lone;
      int move;
      int reader;
      note_step("L2 no-source instructions");
      lone = issue(make_op(3, KIND_NONE, 5, 0, 0, 0, 0, 0));
      wait_quiet();
      expect_equal("L2 lone no-source latency", latency_of(lone), 4);

      for (int i = 0; i < 16; i++) ids.push_back(issue(make_op(i % 8, i % 2 ? 3'b010 : KIND_NONE, i, 0, 0, 0, 0, 0)));
      wait_quiet();
      expect_stream("L2 no-source stream", ids, spacing(), 0);

      ids.delete();
      for (int i = 0; i < 24; i++) begin
        int nsrc;
        nsrc = (i * 5) % 4;
        ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, nsrc, register_at(i % 2, 0, 1), register_at(i % 2, 1, 0),
                                    register_at(i % 2, 2, 1), 0)));
      end
      wait_quiet();
      expect_stream("L2 mixed stream", ids, spacing(), 0);

      lanes_on = 1'b1;
      lane_latency = 6;
      move = issue(make_op(5, KIND_WRITE, 20, 0, 0, 0, 0, 0));
      void'(issue(make_op(6, 3'b011, 21, 0, 0, 0, 0, 0)));
      wait_quiet();
      reader = issue(make_op(5, KIND_NONE, 0, 1, 20, 0, 0, 0));
      wait_quiet();
      expect_operand("L2 move-immediate result", reader, replicate(32'(move)));
      lanes_on = 1'b0;

      memory_on = 1'b1;
      memory_latency = 9;
      ids.delete();
      ids.push_back(issue(make_op(2, load_kind(2), 30, 0, 0, 0, 0, 0)));
      ids.push_back(issue(make_op(2, KIND_NONE, 0, 1, 30, 0, 0, 0)));
      wait_quiet();
      expect_equal("L2 no-source load latency", latency_of(ids[0]), 4);
      memory_on = 1'b0;
    endtask

    // LOAD AND ARBITRATION TESTS
    static task test_loads();
      write_registers(8, 0, 63, 2);
      loads_o4_busy();
      loads_o4_held();
      loads_o4_scheduler();
      loads_o5();
      loads_l3();
      loads_l5();
      loads_same_edge();
      loads_table();
      sweep_registers();
      read_all_registers();
    endtask

    // O4: iss_busy follows the count after each edge
    static task loads_o4_busy();
      int load;
      longint accepted;
      longint first;
      longint second;
      note_step("O4 iss_busy timing");
      load = issue(make_op(3, load_kind(2), 10, 1, 1, 0, 0, 0));
      wait_quiet();
      accepted = accepted_at[load];
      expect_busy("O4 load accepted", accepted, 6, 1'b0);
      expect_busy("O4 load bound", accepted + 1, 6, 1'b1);
      push_return(3, 10, cycle + 2);
      push_return(3, 12, cycle + 7);
      wait_quiet();
      first = lr_accepted_edges[lr_accepted_edges.size() - 2];
      second = lr_accepted_edges[lr_accepted_edges.size() - 1];
      expect_busy("O4 one return left", first + 1, 6, 1'b1);
      expect_busy("O4 last return accepted", second, 6, 1'b1);
      expect_busy("O4 last return granted", second + 1, 6, 1'b0);
    endtask

    // O4: a held reader waits in the buffer and leaves after the last return
    static task loads_o4_held();
      int load;
      int reader;
      int others[$];
      longint holds_before;
      longint holds_after;
      longint last;
      note_step("O4 held reader");
      read_count(C_HOLD_CYCLES, holds_before);
      load = issue(make_op(3, load_kind(4), 20, 1, 1, 0, 0, 0));
      reader = issue(make_op(3, KIND_NONE, 0, 1, 2, 0, 0, 0));
      for (int i = 0; i < 4; i++) others.push_back(issue(make_op(4 + i, KIND_NONE, 0, 3, 0, 2, 4, 0)));
      wait_dispatched(load);
      wait_cycles(12);
      if (dispatched_at.exists(reader)) report_error("O4: the reader left before its group was free");
      if (!iss_ready_seen.exists(cycle) || iss_ready_seen[cycle] !== 1'b0)
        report_error("O4: iss_ready is high with the reader held and a second instruction waiting");
      for (int i = 0; i < 4; i++) push_return(3, 20 + 2 * i, cycle + 3);
      wait_quiet();
      last = lr_accepted_edges[lr_accepted_edges.size() - 1];
      expect_equal("O4 reader dispatch after the last return", dispatched_at[reader], last + 5);
      for (int i = 0; i < 4; i++)
        expect_equal("O4 later instruction", dispatched_at[others[i]], last + 5 + spacing() * (i + 1));
      expect_operand("O4 reader value", reader, shadow[3][2]);
      read_count(C_HOLD_CYCLES, holds_after);
      expect_equal("O4 hold cycles", holds_after - holds_before, last - accepted_at[load]);
    endtask

    // O4: a scheduler that marks its own last load is never held
    static task loads_o4_scheduler();
      longint holds_before;
      longint holds_after;
      note_step("O4 scheduler rule");
      memory_on = 1'b1;
      memory_latency = 20;
      for (int pass = 0; pass < 2; pass++) begin
        program_marks_own_load = pass == 0;
        read_count(C_HOLD_CYCLES, holds_before);
        for (int k = 0; k < 3; k++) begin
          program_ops[2].push_back(make_op(2, load_kind(2), 40, 1, 1, 0, 0, 32'hB000_0000 + 32'(16 * pass + 4 * k)));
          program_ops[2].push_back(make_op(2, KIND_NONE, 0, 3, 0, 2, 4, 32'hB000_0001 + 32'(16 * pass + 4 * k)));
          program_ops[2].push_back(make_op(2, KIND_WRITE, 7, 1, 5, 0, 0, 32'hB000_0002 + 32'(16 * pass + 4 * k)));
        end
        issue_mode = MODE_PROGRAM;
        wait_quiet();
        issue_mode = MODE_SCRIPT;
        read_count(C_HOLD_CYCLES, holds_after);
        // One collector can bind a load a cycle late, which the rule does not cover.
        if (pass == 0 && collectors > 1) expect_equal("O4 holds with the scheduler rule", holds_after - holds_before, 0);
        else if (holds_after == holds_before) report_error("O4: a scheduler blind to its own load saw no hold");
      end
      program_marks_own_load = 1'b1;
      memory_on = 1'b0;
    endtask

    // O5: one load return and one instruction in every cycle
    static task loads_o5();
      int ids[$];
      longint start;
      longint edges[$];
      note_step("O5 returns beside instructions");
      for (int w = 0; w < 8; w++) begin
        void'(issue(make_op(w, load_kind(4), 1, 1, 0, 0, 0, 0)));
        void'(issue(make_op(w, load_kind(4), 9, 1, 0, 0, 0, 0)));
      end
      wait_quiet();
      start = cycle + 3;
      lr_accepted_edges.delete();
      for (int i = 0; i < 64; i++) push_return(i / 8, (i % 8 < 4 ? 1 : 9) + 2 * (i % 4), start);
      for (int i = 0; i < 64; i++)
        ids.push_back(issue(make_op(i % 8, KIND_NONE, 0, 3, register_at(0, 0, i % 8), register_at(0, 1, (i + 3) % 8),
                                    register_at(0, 2, (i + 5) % 8), 0), start));
      wait_quiet();
      expect_stream("O5 instructions beside returns", ids, spacing(), 0);
      expect_equal("O5 returns accepted", lr_accepted_edges.size(), 64);
      if (lr_accepted_edges.size() == 64)
        expect_equal("O5 return span", lr_accepted_edges[63] - lr_accepted_edges[0], 63);
      expect_equal("O5 first return", lr_accepted_edges.size() > 0 ? lr_accepted_edges[0] : -1, start + 1);
    endtask

    // L3: the outstanding count stops at 63
    static task loads_l3();
      int loads[$];
      int held;
      int reader;
      int behind;
      logic [31:0] status;
      longint first;
      note_step("L3 count ceiling");
      apb_write(A_STATUS, 32'h3);
      for (int i = 0; i < 15; i++) loads.push_back(issue(make_op(5, load_kind(4), 32, 1, 1, 0, 0, 0)));
      loads.push_back(issue(make_op(5, load_kind(3), 40, 1, 1, 0, 0, 0)));
      held = issue(make_op(5, load_kind(1), 46, 1, 1, 0, 0, 0));
      reader = issue(make_op(5, KIND_NONE, 0, 1, 0, 0, 0, 0));
      behind = issue(make_op(6, KIND_NONE, 0, 3, 0, 2, 4, 0));
      wait_dispatched(loads[15]);
      wait_cycles(10);
      if (dispatched_at.exists(held)) report_error("L3: a load past 63 outstanding registers was bound");
      expect_busy("L3 count at 63", cycle, 10, 1'b1);
      apb_read(A_STATUS, status);
      if (status[1] !== 1'b1) report_error("L3: STATUS.CEILING not set while a load waits at the ceiling");

      push_return(5, 32, cycle + 2);
      wait (lr_accepted_edges.size() > 0 && !lr_offer_valid && return_queue.size() == 0);
      first = lr_accepted_edges[lr_accepted_edges.size() - 1];
      wait_dispatched(held);
      expect_equal("L3 held load released by one return", dispatched_at[held], first + 5);
      wait_cycles(8);
      if (dispatched_at.exists(reader)) report_error("L3: the reader passed a group with loads outstanding");
      for (int i = 0; i < 14; i++) begin
        for (int j = 0; j < 4; j++) push_return(5, 32 + 2 * j, cycle + 1);
      end
      for (int j = 1; j < 4; j++) push_return(5, 32 + 2 * j, cycle + 1);
      for (int j = 0; j < 3; j++) push_return(5, 40 + 2 * j, cycle + 1);
      push_return(5, 46, cycle + 1);
      wait_quiet();
      expect_equal("L3 reader after the last return", dispatched_at[reader], lr_accepted_edges[lr_accepted_edges.size() - 1] + 5);
      expect_equal("L3 instruction behind the reader", dispatched_at[behind], dispatched_at[reader] + spacing());
      expect_operand("L3 reader value", reader, shadow[5][0]);
      apb_write(A_STATUS, 32'h2);
      apb_read(A_STATUS, status);
      if (status[1] !== 1'b0) report_error("L3: STATUS.CEILING not cleared by writing 1");

      // Every warp and group through the ceiling of every load size
      for (int pair = 0; pair < 16; pair++) pair_sweep(pair / 2, pair % 2);
    endtask

    // Takes one warp and group through a load and a return at one edge,
    // then to 60 outstanding registers, then through loads of 3, 2, 3, 1 and
    // 4 registers while returns arrive every third cycle. The model checks
    // the cycle in which each load is bound.
    static task pair_sweep(int warp, int group);
      int owed[$];
      int sizes[5] = '{3, 2, 3, 1, 4};
      longint at;
      void'(issue(make_op(warp, load_kind(2), group, 0, 0, 0, 0, 0)));
      owed.push_back(group);
      owed.push_back(group + 2);
      wait_quiet();
      at = cycle + 3;
      void'(issue(make_op(warp, load_kind(1), group + 8, 0, 0, 0, 0, 0), at));
      push_return(warp, owed.pop_front(), at);
      owed.push_back(group + 8);
      for (int i = 0; i < 14; i++) begin
        void'(issue(make_op(warp, load_kind(4), group + 16, 0, 0, 0, 0, 0)));
        for (int j = 0; j < 4; j++) owed.push_back(group + 16 + 2 * j);
      end
      void'(issue(make_op(warp, load_kind(2), group + 24, 0, 0, 0, 0, 0)));
      owed.push_back(group + 24);
      owed.push_back(group + 26);
      wait_quiet();
      at = cycle + 4;
      foreach (sizes[i]) void'(issue(make_op(warp, load_kind(sizes[i]), group + 32 + 8 * (i % 3), 0, 0, 0, 0, 0)));
      for (int i = 0; i < 10; i++) push_return(warp, owed.pop_front(), at + 3 * i);
      wait (script_queue.size() == 0 && !offer_valid && issue_buffer.size() == 0);
      wait_cycles(6);
      foreach (sizes[i]) for (int j = 0; j < sizes[i]; j++) owed.push_back(group + 32 + 8 * (i % 3) + 2 * j);
      while (owed.size() > 0) push_return(warp, owed.pop_front(), cycle + 1);
      wait_quiet();
      expect_busy($sformatf("warp %0d group %0d drained", warp, group), cycle, 2 * warp + group, 1'b0);
    endtask

    // A load bound and a return granted at one edge for one warp and group
    static task loads_same_edge();
      longint at;
      int load;
      note_step("load and return at one edge");
      load = issue(make_op(2, load_kind(2), 17, 0, 0, 0, 0, 0));
      wait_quiet();
      at = cycle + 3;
      load = issue(make_op(2, load_kind(1), 21, 0, 0, 0, 0, 0), at);
      push_return(2, 17, at);
      wait_quiet();
      expect_equal("load and return at one edge: return grant", return_granted_at[return_granted_at.size() - 1], at + 2);
      expect_equal("load and return at one edge: load bound", dispatched_at[load], at + 5);
      at = cycle + 3;
      push_return(2, 19, at);
      wait_quiet();
      expect_busy("count 1 after two returns", cycle, 5, 1'b1);
      at = cycle + 3;
      load = issue(make_op(2, load_kind(1), 23, 0, 0, 0, 0, 0), at);
      push_return(2, 21, at);
      wait_quiet();
      expect_busy("count 1 after a load and a return at one edge", cycle, 5, 1'b1);
      push_return(2, 23, cycle + 2);
      wait_quiet();
      expect_busy("count 0 after the last return", cycle, 5, 1'b0);
    endtask

    // L5: an older load never overwrites a younger write-back
    static task loads_l5();
      int load;
      int add;
      int reader;
      logic [511:0] wanted;
      note_step("L5 load then add");
      memory_on = 1'b1;
      memory_latency = 20;
      lanes_on = 1'b1;
      lane_latency = 6;
      wanted = lane_sum(shadow[0][1], shadow[0][3]);
      load = issue(make_op(0, load_kind(1), 2, 1, 1, 0, 0, 0));
      add = issue(make_op(0, KIND_WRITE, 2, 2, 1, 3, 0, 0));
      wait_quiet();
      if (return_granted_at.size() == 0 || dispatched_at[add] <= return_granted_at[return_granted_at.size() - 1])
        report_error("L5: the add was dispatched before the load's return was written");
      reader = issue(make_op(0, KIND_NONE, 0, 1, 2, 0, 0, 0));
      wait_quiet();
      expect_operand("L5 r2 after ld r2 and add r2", reader, wanted);
      memory_on = 1'b0;
      lanes_on = 1'b0;
    endtask

    // BANK ARBITRATION TABLE
    static task loads_table();
      longint at;
      int id;
      int load;
      logic [511:0] data;
      logic [511:0] late;
      logic [31:0] status;
      note_step("bank arbitration table");

      // A write-back sampled at the acceptance edge comes first
      at = cycle + 3;
      data = pattern(1, 8, 77);
      id = issue(make_op(1, KIND_NONE, 0, 1, 8, 0, 0, 0), at);
      schedule_write(at, 1, 8, data, 1'b0);
      wait_quiet();
      expect_equal("write-back at the acceptance edge: acceptance", accepted_at[id], at + 1);
      expect_equal("write-back at the acceptance edge: latency", latency_of(id), 5);
      expect_operand("write-back at the acceptance edge: value", id, data);

      // A write granted at the edge before the read is seen
      at = cycle + 3;
      data = pattern(1, 10, 78);
      schedule_write(at, 1, 10, data, 1'b0);
      id = issue(make_op(1, KIND_NONE, 0, 1, 10, 0, 0, 0), at + 1);
      wait_quiet();
      expect_equal("read after write: latency", latency_of(id), 4);
      expect_operand("read after write: value", id, data);

      // A write-back to another register of the read's bank
      at = cycle + 3;
      schedule_write(at, 3, 8, pattern(3, 8, 79), 1'b0);
      id = issue(make_op(4, KIND_NONE, 0, 1, 0, 0, 0, 0), at);
      wait_quiet();
      expect_equal("write-back against a read: latency", latency_of(id), 5);

      // A load return against a read of another warp
      load = issue(make_op(1, load_kind(1), 1, 0, 0, 0, 0, 0));
      wait_quiet();
      at = cycle + 3;
      push_return(1, 1, at);
      id = issue(make_op(2, KIND_NONE, 0, 1, 9, 0, 0, 0), at);
      wait_quiet();
      expect_equal("load return against a read: latency", latency_of(id), 5);

      // A write-back and a load return on one bank
      load = issue(make_op(2, load_kind(2), 9, 0, 0, 0, 0, 0));
      wait_quiet();
      at = cycle + 3;
      push_return(2, 9, at);
      push_return(2, 11, at);
      schedule_write(at, 6, 1, pattern(6, 1, 80), 1'b0);
      wait_quiet();
      expect_equal("write-back beats a load return", return_granted_at[return_granted_at.size() - 2], at + 3);
      expect_equal("second return after it", return_granted_at[return_granted_at.size() - 1], at + 4);
      if (!lr_ready_seen.exists(at + 2) || lr_ready_seen[at + 2] !== 1'b0)
        report_error("lr_ready high with two returns in the buffer");
      expect_busy("one return left", at + 3, 5, 1'b1);
      expect_busy("both returns written", at + 4, 5, 1'b0);

      // A write-back and an orphan load return on one register
      apb_write(A_STATUS, 32'h3);
      at = cycle + 3;
      data = pattern(4, 17, 81);
      push_return(4, 17, at);
      late = return_queue[return_queue.size() - 1].data;
      schedule_write(at, 4, 17, data, 1'b0);
      wait_quiet();
      id = issue(make_op(4, KIND_NONE, 0, 1, 17, 0, 0, 0));
      wait_quiet();
      expect_operand("write-back then load return on one register", id, late);
      apb_read(A_STATUS, status);
      if (status[0] !== 1'b1) report_error("STATUS.ORPHAN not set by a return with no load outstanding");
      apb_write(A_STATUS, 32'h1);
      apb_read(A_STATUS, status);
      if (status[0] !== 1'b0) report_error("STATUS.ORPHAN not cleared by writing 1");

      // An orphan leaves the count at zero
      push_return(7, 20, cycle + 2);
      wait_quiet();
      expect_busy("orphan return", cycle, 14, 1'b0);
      load = issue(make_op(7, load_kind(1), 22, 0, 0, 0, 0, 0));
      wait_quiet();
      expect_busy("one load after an orphan", cycle, 14, 1'b1);
      push_return(7, 22, cycle + 2);
      wait_quiet();
      expect_busy("its return", cycle, 14, 1'b0);
      id = issue(make_op(7, KIND_NONE, 0, 2, 20, 22, 0, 0));
      wait_quiet();

      // A return held back by write-backs fills the buffer
      load = issue(make_op(6, load_kind(4), 0, 0, 0, 0, 0, 0));
      wait_quiet();
      at = cycle + 3;
      for (int i = 0; i < 4; i++) push_return(6, 2 * i, at);
      for (int i = 0; i < 4; i++) schedule_write(at + i, 5, 8, pattern(5, 8, 90 + i), 1'b0);
      wait_quiet();
      for (int i = 0; i < 4; i++) begin
        if (!lr_ready_seen.exists(at + 2 + i) || lr_ready_seen[at + 2 + i] !== 1'b0)
          report_error($sformatf("lr_ready high in cycle %0d with a blocked return and a second one", at + 2 + i));
      end
    endtask

    // APB TESTS
    static task traffic_burst(int warp);
      int ids[$];
      memory_on = 1'b1;
      memory_latency = 8;
      lanes_on = 1'b1;
      lane_latency = 3;
      ids.push_back(issue(make_op(warp, KIND_NONE, 0, 3, 1, 3, 5, 0)));
      ids.push_back(issue(make_op(warp, load_kind(2), 2, 1, 1, 0, 0, 0)));
      ids.push_back(issue(make_op(warp, KIND_WRITE, 6, 3, 0, 4, 8, 0)));
      ids.push_back(issue(make_op(warp, KIND_NONE, 0, 2, 0, 8, 0, 0)));
      ids.push_back(issue(make_op(warp, KIND_NONE, 0, 0, 0, 0, 0, 0)));
      ids.push_back(issue(make_op(warp, KIND_WRITE, 9, 2, 1, 9, 0, 0)));
      wait_quiet();
      memory_on = 1'b0;
      lanes_on = 1'b0;
    endtask

    static task test_apb();
      logic [31:0] value;
      logic [31:0] first;
      longint earlier[8];
      longint later[8];
      longint first_setup;
      bit error;
      bit aborted;
      logic [11:0] unmapped[$] = '{12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h408,
                                   12'h80C, 12'hFFC, 12'h7F0, 12'h02E ^ 12'h100};
      write_registers(2, 0, 15, 3);

      // Identity and reset values
      apb_read(A_ID, value);
      for (int i = 1; i < 4; i++) apb_read(A_ID + 12'(i), value);
      read_all_registers();

      // Counters against own event counts
      traffic_burst(0);
      traffic_burst(1);
      for (int i = 0; i < 7; i++) read_count(i, earlier[i]);
      expect_equal("DISPATCHED after two bursts", earlier[C_DISPATCHED], 12);
      if (earlier[C_SWAP_POINTS] == 0 || earlier[C_READ_RETRIES] == 0 || earlier[C_HOLD_CYCLES] == 0)
        report_error("the bursts left a counter at zero");

      // COUNT_EN low freezes every counter
      apb_write(A_CTRL, 32'h0);
      apb_read(A_CTRL, value);
      read_count(C_CYCLES, earlier[C_CYCLES]);
      traffic_burst(2);
      for (int i = 0; i < 8; i++) read_count(i, later[i]);
      for (int i = 0; i < 7; i++) expect_equal($sformatf("counter %0d with COUNT_EN low", i), later[i], earlier[i]);
      expect_equal("CYCLES with COUNT_EN low", later[C_CYCLES], earlier[C_CYCLES]);
      apb_write(A_CTRL, 32'h1);
      traffic_burst(3);
      read_count(C_DISPATCHED, later[C_DISPATCHED]);
      expect_equal("DISPATCHED after COUNT_EN", later[C_DISPATCHED], earlier[C_DISPATCHED] + 6);

      // CYCLES advances with the core clock
      read_count(C_CYCLES, earlier[C_CYCLES]);
      first_setup = apb_setup_pclk;
      wait_pclk(7);
      read_count(C_CYCLES, later[C_CYCLES]);
      if (pclk_period / clk_period == real'(int'(pclk_period / clk_period)))
        expect_equal("CYCLES between two reads", later[C_CYCLES] - earlier[C_CYCLES],
                     (apb_setup_pclk - first_setup) * longint'(pclk_period / clk_period));

      // CLEAR
      apb_write(A_CTRL, 32'hFFFF_FFFF);
      apb_read(A_CTRL, value);
      expect_equal("CTRL after writing ones", value, 1);
      for (int i = 0; i < 7; i++) begin
        read_count(i, later[i]);
        expect_equal($sformatf("counter %0d after CLEAR", i), later[i], 0);
      end

      // Byte strobes on CTRL
      traffic_burst(4);
      apb_write(A_CTRL, 32'h0000_0000, 4'b1110);
      apb_read(A_CTRL, value);
      expect_equal("CTRL after a write without byte 0", value, 1);
      apb_write(A_CTRL, 32'hFFFF_FF00, 4'b0001);
      apb_read(A_CTRL, value);
      expect_equal("CTRL after a byte 0 write", value, 0);
      apb_write(A_CTRL, 32'h0000_0003, 4'b0010);
      read_count(C_DISPATCHED, later[C_DISPATCHED]);
      expect_equal("DISPATCHED after CLEAR without its strobe", later[C_DISPATCHED], 6);
      apb_write(A_CTRL, 32'h0000_0001, 4'b0001);

      // STATUS bits and RW1C
      apb_read(A_STATUS, value);
      push_return(1, 13, cycle + 2);
      for (int i = 0; i < 16; i++) void'(issue(make_op(7, load_kind(4), 1, 1, 0, 0, 0, 0)));
      wait_cycles(40);
      apb_read(A_STATUS, value);
      expect_equal("STATUS after an orphan and a ceiling", value, 3);
      apb_write(A_STATUS, 32'h3, 4'b0000);
      apb_write(A_STATUS, 32'h1, 4'b1110);
      apb_write(A_STATUS, 32'h0);
      apb_write(A_CTRL, 32'h1);
      apb_write(A_DISPATCHED, 32'hFFFF_FFFF);
      apb_write(A_ID, 32'h3);
      apb_write(12'h00C, 32'h3);
      apb_read(A_STATUS, value);
      expect_equal("STATUS after writes that clear nothing", value, 3);
      for (int i = 0; i < 64; i++) push_return(7, 1 + 2 * (i % 4), cycle + 1);
      wait_quiet();
      apb_write(A_STATUS, 32'hFFFF_FFFE);
      apb_read(A_STATUS, value);
      expect_equal("STATUS after clearing CEILING", value, 1);
      apb_write(A_STATUS, 32'h1);
      apb_read(A_STATUS, value);
      expect_equal("STATUS after clearing ORPHAN", value, 0);

      // Writes to read-only registers
      apb_write(A_ID, 32'h0);
      apb_read(A_ID, value);
      for (int i = 0; i < 8; i++) apb_write(A_DISPATCHED + 12'(4 * i), 32'h0);
      read_all_registers();

      // Unmapped offsets
      for (int i = 0; i < 6; i++) unmapped.push_back(12'h030 + 12'(random_range(0, 1011)) * 4);
      apb_read(A_DISPATCHED, first);
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], 32'h0, 4'h0, value, error, aborted);
        apb_access(1'b1, unmapped[i], 32'h0, 4'hF, value, error, aborted);
      end
      apb_read(A_CTRL, value);
      expect_equal("CTRL after unmapped writes", value, 1);

      // Back-to-back transfers
      apb_burst(24);

      // Core traffic with counter reads alongside
      issue_mode = MODE_RANDOM;
      lanes_on = 1'b1;
      memory_on = 1'b1;
      memory_latency = 10;
      fork
        wait_cycles(400);
        repeat (6) apb_burst(6);
      join
      issue_mode = MODE_SCRIPT;
      wait_quiet();
      lanes_on = 1'b0;
      memory_on = 1'b0;
      read_all_registers();

      apb_l4();
    endtask

    // L4: core registers during the core reset, and a byte write after presetn
    static task apb_l4();
      logic [31:0] value;
      bit error;
      bit aborted;
      longint kept;
      note_step("L4 core reset and byte writes");

      // Core reset held, APB reset released meanwhile
      apb_write(A_CTRL, 32'h0);
      at_core_phase(0.4);
      rst_n = 1'b0;
      drop_traffic();
      wait_pclk(4);
      presetn = 1'b0;
      #(4.2 * pclk_period);
      presetn = 1'b1;
      wait_pclk(6);
      apb_read(A_ID, value);
      apb_access(1'b1, A_CTRL, 32'h0, 4'hF, value, error, aborted);
      if (!error) report_error("L4: a CTRL write in core reset ended without PSLVERR");
      apb_access(1'b1, A_STATUS, 32'h3, 4'h1, value, error, aborted);
      apb_access(1'b0, A_CTRL, 32'h0, 4'h0, value, error, aborted);
      if (!error) report_error("L4: a CTRL read in core reset ended without PSLVERR");
      for (int i = 0; i < 8; i++) apb_access(1'b0, A_DISPATCHED + 12'(4 * i), 32'h0, 4'h0, value, error, aborted);
      apb_access(1'b1, A_CTRL, 32'h2, 4'h1, value, error, aborted);
      at_core_phase(0.5);
      rst_n = 1'b1;
      wait_pclk(6);
      apb_read(A_CTRL, value);
      expect_equal("L4 CTRL after writes during the core reset", value, 1);

      // Byte write after presetn alone
      traffic_burst(5);
      apb_write(A_CTRL, 32'h0);
      read_count(C_DISPATCHED, kept);
      at_pclk_phase(0.6);
      presetn = 1'b0;
      #(4.0 * pclk_period + 0.3);
      presetn = 1'b1;
      apb_write(A_CTRL, 32'hFFFF_FF00, 4'b0010);
      apb_read(A_CTRL, value);
      expect_equal("L4 CTRL after a byte write behind presetn", value, 0);
      read_count(C_DISPATCHED, kept);
      apb_write(A_CTRL, 32'h0000_0101, 4'b0010);
      apb_read(A_CTRL, value);
      expect_equal("L4 CTRL after a byte 1 write", value, 0);
      apb_write(A_CTRL, 32'h0000_0001, 4'b0001);
      apb_read(A_CTRL, value);
      expect_equal("L4 CTRL after a byte 0 write", value, 1);
    endtask

    // RESET TESTS
    static task random_settings_for_reset();
      lanes_on = 1'b1;
      lane_latency = 4;
      memory_on = 1'b1;
      memory_latency = 12;
      memory_latency_spread = 6;
      direct_write_percent = 10;
      return_gap_percent = 10;
      issue_gap_percent = 10;
    endtask

    // Asserts rst_n at a fraction of a clk cycle, holds it for the minimum
    // length, and checks the first accesses after the release.
    static task core_reset_in_traffic(real fraction, bit check_first);
      longint released;
      int lone;
      int targets[9] = '{56, 58, 60, 62, 48, 50, 52, 54, 40};
      int readers[9];
      logic [511:0] old_value[9];
      bit old_known[9];
      logic [511:0] new_value[9];
      logic [31:0] value;
      note_step($sformatf("rst_n at %.2f of a cycle", fraction));
      at_core_phase(fraction);
      rst_n = 1'b0;
      issue_mode = MODE_SCRIPT;
      drop_traffic();
      #(core_reset_length() + 0.2);
      at_core_phase(0.5);
      if (check_first) begin
        return_t orphan;
        released = cycle + 1;
        foreach (targets[i]) begin
          old_value[i] = shadow[7][targets[i]];
          old_known[i] = shadow_known[7][targets[i]];
          new_value[i] = pattern(7, targets[i], 300 + int'(cycle));
          schedule_write(cycle + 1 + i, 7, targets[i], new_value[i], 1'b0);
        end
        lone = issue(make_op(6, KIND_NONE, 0, 3, 1, 3, 5, 0));
        orphan.warp = 6;
        orphan.number = 63;
        orphan.data = pattern(6, 61, 400 + int'(cycle));
        orphan.earliest = 0;
        orphan.origin = core_epoch;
        return_queue.push_back(orphan);
      end
      rst_n = 1'b1;
      if (!check_first) return;
      wait_quiet();
      expect_equal("first instruction after the core reset: acceptance edge", accepted_at[lone] - released, OPEN_EDGE);
      expect_equal("first instruction after the core reset: latency", latency_of(lone), 4);
      expect_equal("first load return after the core reset: acceptance edge", lr_accepted_edges[lr_accepted_edges.size() - 1] - released, OPEN_EDGE);
      foreach (targets[i]) readers[i] = issue(make_op(7, KIND_NONE, 0, 1, targets[i], 0, 0, 0));
      wait_quiet();
      foreach (targets[i]) begin
        // The write driven in cycle R(i+1) is sampled at edge R(i+2).
        if (i + 2 > OPEN_EDGE) expect_operand($sformatf("write-back sampled at R%0d", i + 2), readers[i], new_value[i]);
        else if (old_known[i]) expect_operand($sformatf("write-back sampled at R%0d", i + 2), readers[i], old_value[i]);
      end
      apb_read(A_CTRL, value);
      expect_equal("CTRL after the core reset", value, 1);
      apb_read(A_STATUS, value);
      expect_equal("STATUS after the core reset and an orphan", value, 1);
      apb_write(A_STATUS, 32'h1);
    endtask

    static task apb_reset_in_traffic(real fraction, int delay);
      logic [31:0] value;
      bit error;
      bit aborted;
      fork
        for (int i = 0; i < 8 && presetn === 1'b1; i++) begin
          case (i % 4)
            0: apb_access(1'b0, A_DISPATCHED, 32'h0, 4'h0, value, error, aborted);
            1: apb_access(1'b1, A_CTRL, 32'h1, 4'hF, value, error, aborted);
            2: apb_access(1'b0, A_CYCLES, 32'h0, 4'h0, value, error, aborted);
            default: apb_access(1'b1, A_STATUS, 32'h0, 4'hF, value, error, aborted);
          endcase
        end
        begin
          wait_pclk(delay);
          at_pclk_phase(fraction);
          presetn = 1'b0;
        end
      join
      #(4.0 * pclk_period + 0.2);
      presetn = 1'b1;
      apb_first_access_after_release();
    endtask

    // The first transfer may start so that its setup phase is sampled at the
    // seventh pclk edge after the release, and ID then ends at the eighth.
    static task apb_first_access_after_release();
      logic [31:0] value;
      wait (apb_phase == PHASE_RELEASE);
      apb_read(A_ID, value);
      expect_equal("first APB access after presetn: setup edge", apb_setup_pclk - apb_release_edge, OPEN_EDGE - 1);
      expect_equal("first APB access after presetn: access phases", apb_result_phases, 1);
      apb_read(A_CTRL, value);
      apb_read(A_DISPATCHED, value);
    endtask

    static task test_reset();
      real fractions[4] = '{0.1, 0.35, 0.6, 0.85};
      real apb_fractions[3] = '{0.15, 0.5, 0.8};
      logic [31:0] value;
      bit error;
      bit aborted;
      int normal;
      write_registers(8, 0, 63, 4);
      random_settings_for_reset();

      // rst_n alone in core traffic
      foreach (fractions[i]) begin
        issue_mode = MODE_RANDOM;
        wait_cycles(100 + random_range(0, 40));
        core_reset_in_traffic(fractions[i], 1'b1);
      end

      // presetn alone in APB and core traffic
      foreach (apb_fractions[i]) begin
        issue_mode = MODE_RANDOM;
        apb_reset_in_traffic(apb_fractions[i], 1 + 2 * i);
      end
      issue_mode = MODE_SCRIPT;
      wait_quiet();

      // Both resets at their minimum lengths, after random traffic
      issue_mode = MODE_RANDOM;
      wait_cycles(150);
      at_pclk_phase(0.3);
      presetn = 1'b0;
      rst_n = 1'b0;
      issue_mode = MODE_SCRIPT;
      drop_traffic();
      #(4.0 * pclk_period + 0.2);
      presetn = 1'b1;
      fork
        apb_first_access_after_release();
        begin
          #(core_reset_length() - 4.0 * pclk_period);
          at_core_phase(0.45);
          rst_n = 1'b1;
        end
      join
      wait_pclk(6);
      apb_read(A_CTRL, value);
      expect_equal("CTRL after both resets", value, 1);

      issue_mode = MODE_RANDOM;
      wait_cycles(100);
      at_pclk_phase(0.7);
      presetn = 1'b0;
      rst_n = 1'b0;
      issue_mode = MODE_SCRIPT;
      drop_traffic();
      #(core_reset_length() + 0.2);
      at_core_phase(0.6);
      rst_n = 1'b1;
      presetn = 1'b1;
      apb_first_access_after_release();
      sweep_registers();

      // Resets in each cycle of a core-register transfer
      // presetn is asserted before its transfer starts, so that E1 falls k
      // edges after the setup edge.
      apb_read(A_CTRL, value);
      normal = apb_result_phases;
      for (int kind = 0; kind < 2; kind++) begin
        for (int read = 0; read < 2; read++) begin
          for (int k = read; k <= normal; k += 2) begin
            apb_write(A_CTRL, 32'(k % 2));
            if (kind == 0) begin
              fork
                apb_access(!read[0], read ? A_DISPATCHED : A_CTRL, 32'((k + 1) % 2), 4'hF, value, error, aborted);
                begin
                  wait (apb_state != APB_IDLE);
                  for (int j = 0; j < k; j++) @(apb_tick);
                  #(0.25 * pclk_period);
                  rst_n = 1'b0;
                end
              join
            end else begin
              fork
                begin
                  wait_pclk(2);
                  apb_access(!read[0], read ? A_DISPATCHED : A_CTRL, 32'((k + 1) % 2), 4'hF, value, error, aborted);
                end
                begin
                  wait_pclk(k + 1);
                  #(0.25 * pclk_period);
                  presetn = 1'b0;
                end
              join
              expect_equal($sformatf("presetn in cycle %0d of a transfer: E1", k), apb_reset_edge - apb_setup_pclk, k);
            end
            if (kind == 0) begin
              drop_traffic();
              #(core_reset_length() + 0.2);
              at_core_phase(0.5);
              rst_n = 1'b1;
              wait_pclk(8);
              apb_read(A_CTRL, value);
              expect_equal($sformatf("CTRL after rst_n in cycle %0d of a transfer", k), value, 1);
            end else begin
              #(4.0 * pclk_period + 0.2);
              presetn = 1'b1;
              apb_first_access_after_release();
            end
          end
        end
      end

      // presetn in the setup phase of transfers that end at once
      for (int i = 0; i < 4; i++) begin
        fork
          begin
            wait_pclk(2);
            apb_access(i[0], i < 2 ? 12'h00C : A_ID, 32'h0, 4'hF, value, error, aborted);
          end
          begin
            wait_pclk(1);
            #(0.25 * pclk_period);
            presetn = 1'b0;
          end
        join
        if (!aborted) report_error("presetn at the setup edge left a transfer that ends at once standing");
        #(4.0 * pclk_period + 0.2);
        presetn = 1'b1;
        apb_first_access_after_release();
      end

      core_reset_in_traffic(0.7, 1'b1);
      sweep_registers();
      read_all_registers();
    endtask

    // COLLECTOR BINDING BEHIND A LOST READ
    // A loses one read (or two) at its bind. B comes in behind it and must
    // wait for the read, and X follows B. Every dispatch edge is the one
    // that the bank arbitration rules give, and the scoreboard checks the
    // fields and operands of each.
    static task test_bind_order();
      int load;
      write_registers(8, 0, 63, 5);
      lanes_on = 1'b1;
      lane_latency = 6;
      memory_on = 1'b1;
      memory_latency = 24;
      bind_case("b loses to a", 0, 8, 2, 0, 0, 1);
      bind_case("c loses to a", 0, 2, 16, 0, 0, 1);
      bind_case("b and c lose to a", 0, 8, 16, 0, 0, 2);
      bind_case("b loses to a write-back", 0, 2, 4, 1, 10, 1);
      bind_case("c loses to a write-back", 0, 2, 4, 1, 12, 1);

      // Returns for the load-return cases come from the test, not the memory
      memory_on = 1'b0;
      load = issue(make_op(5, load_kind(2), 10, 0, 0, 0, 0, 0));
      wait_quiet();
      memory_on = 1'b1;
      bind_case("b loses to a load return", 0, 2, 4, 2, 10, 1);
      bind_case("c loses to a load return", 0, 2, 4, 2, 12, 1);
      lanes_on = 1'b0;
      memory_on = 1'b0;
      unused_ports();
      sweep_registers();
      read_all_registers();
    endtask

    // Ports b and c of instructions that do not use them name src_a
    static task unused_ports();
      int full;
      int ids[$];
      note_step("unused ports naming src_a");
      full = issue(make_op(3, KIND_NONE, 0, 3, 9, 11, 13, 0));
      ids.push_back(issue(make_op(4, KIND_NONE, 0, 1, 5, 5, 5, 0)));
      ids.push_back(issue(make_op(5, KIND_NONE, 0, 2, 7, 3, 7, 0)));
      ids.push_back(issue(make_op(6, KIND_NONE, 0, 1, 0, 0, 0, 0)));
      ids.push_back(issue(make_op(7, KIND_NONE, 0, 2, 8, 2, 8, 0)));
      wait_quiet();
      expect_stream("unused ports", '{full, ids[0], ids[1], ids[2], ids[3]}, spacing(), 0);
      foreach (ids[i]) begin
        if (seen_operand_c[ids[i]] !== seen_operand_c[full])
          report_error($sformatf("unused port c changed at dispatch of id %0d", ids[i]));
        if (i % 2 == 0 && seen_operand_b[ids[i]] !== seen_operand_b[i == 0 ? full : ids[i - 1]])
          report_error($sformatf("unused port b changed at dispatch of id %0d", ids[i]));
      end
    endtask

    // writer: 0 none, 1 a write-back, 2 a load return, sampled or accepted
    // with A and aimed at target, a register of warp 5 in the lost read's bank
    static task bind_case(string what, int a, int b, int c, int writer, int target, int lost);
      longint at;
      int first;
      int second;
      int third;
      longint start;
      int late;
      logic [511:0] value[8][64];
      note_step({"binding: ", what});
      at = cycle + 3;
      if (writer == 1) schedule_write(at, 5, target, pattern(5, target, 600 + int'(at)), 1'b0);
      if (writer == 2) push_return(5, target, at);
      first = issue(make_op(0, 3'b011, 30, 3, a, b, c, 0), at);
      second = issue(make_op(1, KIND_WRITE, 20, 3, 1, 1, 3, 0));
      third = issue(make_op(2, load_kind(2), 40, 3, 5, 7, 9, 0));
      value = shadow;
      wait_quiet();

      start = accepted_at[first];
      late = collectors == 1 ? 1 : 0;
      expect_equal({what, ": A accepted"}, start, at + 1);
      expect_equal({what, ": B accepted"}, accepted_at[second], start + 1);
      expect_equal({what, ": X accepted"}, accepted_at[third], start + 2);
      expect_equal({what, ": A dispatched"}, dispatched_at[first], start + 4 + lost);
      expect_equal({what, ": B dispatched"}, dispatched_at[second], start + 5 + lost + late);
      expect_equal({what, ": X dispatched"}, dispatched_at[third], dispatched_at[second] + spacing());
      if (seen_operand_a[first] !== value[0][a] || seen_operand_b[first] !== value[0][b] ||
          seen_operand_c[first] !== value[0][c])
        report_error({what, ": operands of A"});
      if (seen_operand_a[second] !== value[1][1] || seen_operand_b[second] !== value[1][1] ||
          seen_operand_c[second] !== value[1][3])
        report_error({what, ": operands of B"});
      if (seen_operand_a[third] !== value[2][5] || seen_operand_b[third] !== value[2][7] ||
          seen_operand_c[third] !== value[2][9])
        report_error({what, ": operands of X"});
    endtask

    // CORE RESET WITH RETURNS PENDING
    // Load L1 to r1 of warp 0 and four adds of warp 3 are dispatched before
    // the core reset, with latencies that bring their load return and
    // write-backs after the release. The load/store unit and the lanes drop
    // them at E1, so the load L2 to r1 after the reset owns the register and
    // its count, and its reader sees the data of L2.
    static task test_reset_pending();
      int first_load;
      int second_load;
      int reader;
      int adds[$];
      int readers[$];
      int serial;
      longint returned;
      logic [511:0] old_value[4];
      logic [31:0] status;
      write_registers(8, 0, 63, 7);
      apb_write(A_STATUS, 32'h3);

      note_step("L1 and adds in flight");
      lanes_on = 1'b1;
      lane_latency = 90;
      memory_on = 1'b1;
      memory_latency = 120;
      first_load = issue(make_op(0, load_kind(1), 1, 0, 0, 0, 0, 0));
      for (int i = 0; i < 4; i++) begin
        old_value[i] = shadow[3][40 + 2 * i];
        adds.push_back(issue(make_op(3, KIND_WRITE, 40 + 2 * i, 2, 2 * i, 2 * i + 8, 0, 0)));
      end
      wait_dispatched(adds[3]);
      expect_busy("L1 outstanding", cycle, 1, 1'b1);

      note_step("core reset");
      at_core_phase(0.4);
      rst_n = 1'b0;
      #(core_reset_length() + 0.2);
      at_core_phase(0.5);
      rst_n = 1'b1;
      wait (core_phase == PHASE_RUN);
      expect_busy("count after the reset", cycle, 1, 1'b0);

      note_step("L2 and its reader");
      memory_latency = 30;
      serial = memory_serial;
      second_load = issue(make_op(0, load_kind(1), 1, 0, 0, 0, 0, 0));
      reader = issue(make_op(0, KIND_NONE, 0, 1, 1, 0, 0, 0));
      wait_quiet(400);
      returned = lr_accepted_edges.size() > 0 ? lr_accepted_edges[lr_accepted_edges.size() - 1] : -1;
      expect_equal("L2 return accepted", returned, dispatched_at[second_load] + memory_latency + 1);
      expect_equal("reader after the return of L2", dispatched_at[reader], returned + 5);
      expect_operand("reader of r1 after L2", reader, pattern(0, 1, 5000 + serial));
      for (int i = 0; i < 4; i++) readers.push_back(issue(make_op(3, KIND_NONE, 0, 1, 40 + 2 * i, 0, 0, 0)));
      wait_quiet();
      for (int i = 0; i < 4; i++) expect_operand($sformatf("r%0d of warp 3 after a dropped write-back", 40 + 2 * i),
                                                  readers[i], old_value[i]);
      apb_read(A_STATUS, status);
      expect_equal("STATUS after the reset with returns pending", status, 0);
      lanes_on = 1'b0;
      memory_on = 1'b0;
      sweep_registers();
    endtask

    // RESETS CLOSE TO A CLOCK EDGE
    // Each reset is asserted at offsets across a cycle of its clock, down to
    // 1 ps before an edge, while transfers keep coming up to E1. The
    // scoreboard checks that ready and dsp_valid fall at E1 and that every
    // transfer taken before E1 is carried out, and the register sweep then
    // checks the data that they wrote.
    static task test_reset_edge();
      real fractions[8] = '{0.1, 0.5, 0.9, 0.995, 0.997, 0.999, 0.001, 0.7};
      real apb_fractions[6] = '{0.3, 0.7, 0.9995, 0.9997, 0.9999, 0.0001};
      write_registers(8, 0, 63, 8);
      lanes_on = 1'b1;
      lane_latency = 4;
      memory_on = 1'b1;
      memory_latency = 6;
      foreach (fractions[i]) begin
        queue_steady_traffic(120);
        wait_cycles(50 + random_range(0, 10));
        core_reset_near_edge(fractions[i]);
      end
      queue_steady_traffic(40);
      wait_quiet();
      lanes_on = 1'b0;
      memory_on = 1'b0;
      sweep_registers();
      foreach (apb_fractions[i]) apb_reset_near_edge(apb_fractions[i], i);
      read_all_registers();
    endtask

    // One instruction per cycle and about one load return per cycle. Warps
    // 0 to 3 read group 0 and write back to group 1, and every fourth
    // instruction is a load of four registers to group 1 of warps 4 to 7, so
    // that no instruction is held.
    static task queue_steady_traffic(int count);
      for (int i = 0; i < count; i++) begin
        if (i % 4 == 3)
          void'(issue(make_op(4 + (i / 4) % 4, load_kind(4), register_at(1, 0, (i / 16) % 8), 0, 0, 0, 0, 0)));
        else
          void'(issue(make_op(i % 4, KIND_WRITE, register_at(1, i % 4, (i / 4) % 8), 3, register_at(0, 0, i % 8),
                              register_at(0, 1, (i + 3) % 8), register_at(0, 2, (i + 5) % 8), 0)));
      end
    endtask

    static task core_reset_near_edge(real fraction);
      longint first;
      int taken;
      int returns;
      at_core_phase(fraction);
      rst_n = 1'b0;
      first = cycle + (fraction < 0.25 ? 2 : 1);
      wait (core_phase == PHASE_RESET);
      taken = 0;
      returns = 0;
      foreach (accepted_at[id]) if (accepted_at[id] >= first && accepted_at[id] < reset_edge) taken++;
      foreach (lr_accepted_edges[i]) if (lr_accepted_edges[i] >= first && lr_accepted_edges[i] < reset_edge) returns++;
      $display("rst_n at %.3f of a cycle: E1 at edge %0d after the assertion, %0d instructions and %0d load returns taken before it",
               fraction, reset_edge - first + 1, taken, returns);
      if (reset_edge - first != RESET_EDGE - 1 && !(rst_fall_close && reset_edge - first == RESET_EDGE))
        report_error($sformatf("rst_n at %.3f of a cycle: E1 at edge %0d after the assertion", fraction,
                               reset_edge - first + 1));
      #(core_reset_length() + 0.2);
      at_core_phase(0.5);
      rst_n = 1'b1;
    endtask

    static task apb_reset_near_edge(real fraction, int turn);
      longint first;
      int ended;
      logic [31:0] value;
      bit error;
      bit aborted;
      int written;
      written = 0;
      fork
        while (presetn === 1'b1) begin
          written = 1 - written;
          apb_access(1'b1, A_CTRL, 32'(written), 4'h1, value, error, aborted);
          if (presetn === 1'b1) apb_access(1'b0, A_CTRL, 32'h0, 4'h0, value, error, aborted);
          if (presetn === 1'b1) apb_access(1'b0, turn % 2 ? A_ID : A_DISPATCHED, 32'h0, 4'h0, value, error, aborted);
        end
        begin
          wait_pclk(4 + 3 * turn);
          at_pclk_phase(fraction);
          presetn = 1'b0;
          first = pclk_cycle + (fraction < 0.25 ? 2 : 1);
          ended = apb_transfers;
        end
      join
      wait (apb_phase == PHASE_RESET);
      $display("presetn at %.4f of a cycle: E1 at edge %0d after the assertion, %0d transfers ended before it",
               fraction, apb_reset_edge - first + 1, apb_transfers - ended);
      if (apb_reset_edge - first != RESET_EDGE - 1 && !(presetn_fall_close && apb_reset_edge - first == RESET_EDGE))
        report_error($sformatf("presetn at %.4f of a cycle: E1 at edge %0d after the assertion", fraction,
                               apb_reset_edge - first + 1));
      #(4.0 * pclk_period + 0.2);
      presetn = 1'b1;
      apb_first_access_after_release();
      apb_read(A_CTRL, value);
      apb_write(A_CTRL, 32'h1);
    endtask

    // LONG COUNT
    // A reader held behind a load that never returns makes HOLD_CYCLES and
    // CYCLES count every cycle, long enough to set bit 21 of both.
    static task test_count_long();
      logic [31:0] value;
      int cycles;
      idle_noise = 1'b0;
      keep_busy_history = 1'b0;
      void'(issue(make_op(0, load_kind(1), 1, 0, 0, 0, 0, 0)));
      void'(issue(make_op(0, KIND_NONE, 0, 1, 1, 0, 0, 0)));
      cycles = 1 << 21;
      wait_cycles(cycles);
      read_counter(C_HOLD_CYCLES, value);
      if (value[21] !== 1'b1) report_error($sformatf("HOLD_CYCLES 0x%08h after %0d held cycles", value, cycles));
      read_counter(C_CYCLES, value);
      if (value[21] !== 1'b1) report_error($sformatf("CYCLES 0x%08h after %0d cycles", value, cycles));
      push_return(0, 1, cycle + 1);
      wait_quiet();
    endtask

    // RANDOM TRAFFIC
    static task test_random();
      int length;
      lane_latency = random_range(1, 10);
      lanes_on = 1'b1;
      memory_on = 1'b1;
      memory_latency = random_range(3, 30);
      memory_latency_spread = random_range(0, 12);
      return_gap_percent = random_range(0, 30);
      issue_gap_percent = random_range(0, 35);
      direct_write_percent = random_range(0, 25);
      random_hot_percent = random_range(15, 70);
      random_load_percent = random_range(8, 35);
      random_warp_count = random_chance(25) ? random_range(1, 7) : 8;
      random_polite_percent = random_range(50, 95);
      length = 2500;
      $display("random: lanes %0d, memory %0d+%0d, return gaps %0d%%, issue gaps %0d%%, direct writes %0d%%, %0d warps, %0d%% polite",
               lane_latency, memory_latency, memory_latency_spread, return_gap_percent, issue_gap_percent,
               direct_write_percent, random_warp_count, random_polite_percent);
      write_registers(8, 0, 63, 100 + seed);
      issue_mode = MODE_RANDOM;
      fork
        begin
          wait_cycles(length);
          issue_mode = MODE_SCRIPT;
          direct_write_percent = 0;
        end
        begin
          while (issue_mode == MODE_RANDOM) begin
            logic [31:0] value;
            case (random_range(0, 5))
              0: apb_read(A_STATUS, value);
              1: apb_write(A_STATUS, random_word(), 4'(random_word()));
              2: apb_burst(random_range(2, 5));
              default: read_counter(random_range(0, 7), value);
            endcase
          end
        end
      join
      wait_quiet();
      $display("random: %0d instructions dispatched, %0d read retries, %0d hold cycles",
               dispatch_count, count_low[C_READ_RETRIES], count_low[C_HOLD_CYCLES]);
      sweep_registers();
      read_all_registers();
    endtask

  endclass
