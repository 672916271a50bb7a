  // STIMULUS STATE
  localparam int MODE_SCRIPT = 0;
  localparam int MODE_PROGRAM = 1;
  localparam int MODE_RANDOM = 2;

  typedef struct {
    logic [63:0] op;
    int          id;
    longint      earliest;
  } offer_t;

  int           issue_mode /* verilator public_flat_rw */ = MODE_SCRIPT;
  offer_t       script_queue[$];
  bit           offer_valid = 1'b0;
  logic [63:0]  offer_op = '0;
  int           offer_id = 0;
  int           next_id = 1;
  logic [63:0]  op_by_info[bit [31:0]];
  int           id_by_info[bit [31:0]];
  bit           idle_noise /* verilator public_flat_rw */ = 1'b1;  // random payloads while a valid is low

  // Program scheduler
  logic [63:0]  program_ops[8][$];
  int           program_last_warp = 7;
  bit           program_marks_own_load /* verilator public_flat_rw */ = 1'b1;
  bit           last_accept_valid = 1'b0;
  longint       last_accept_edge = -1;
  logic [63:0]  last_accept_op = '0;
  bit           loop_running /* verilator public_flat_rw */ = 1'b0;

  // Write-backs
  write_t       write_schedule[longint];
  bit           write_from_lanes[longint];
  write_t       write_queue[$];
  longint       last_queued_write = 0;  // cycle that drove the last queued write
  bit           lanes_on /* verilator public_flat_rw */ = 1'b0;
  int           lane_latency /* verilator public_flat_rw */ = 6;

  // Load returns
  return_t      return_queue[$];
  bit           lr_offer_valid = 1'b0;
  return_t      lr_offer;
  bit           memory_on /* verilator public_flat_rw */ = 1'b0;
  int           memory_latency /* verilator public_flat_rw */ = 20;
  int           memory_latency_spread /* verilator public_flat_rw */ = 0;
  int           memory_serial = 0;
  longint       memory_last_earliest = 0;
  int           return_gap_percent /* verilator public_flat_rw */ = 0;
  bit           keep_stale_loads = 1'b0;  // load/store unit that breaks the reset rule
  int           lr_origin = 0;            // origin of the payloads on the ports
  int           wb_origin = 0;
  int           issue_gap_percent /* verilator public_flat_rw */ = 0;

  // Random traffic bookkeeping
  int           pending_write[8][64];     // lane write-backs still to come
  int           pending_load[8][64];      // load registers not yet returned
  int           pending_read[8][64];      // offered readers not yet dispatched
  int           direct_write_percent /* verilator public_flat_rw */ = 0;
  int           random_load_percent /* verilator public_flat_rw */ = 25;
  int           random_hot_percent /* verilator public_flat_rw */ = 40;
  int           random_warp_count /* verilator public_flat_rw */ = 8;
  int           random_polite_percent /* verilator public_flat_rw */ = 0;  // offers that avoid busy groups

  // OFFERS
  function automatic int new_offer_id(logic [63:0] op);
    int id;
    id = next_id++;
    op_by_info[op[31:0]] = op;
    id_by_info[op[31:0]] = id;
    return id;
  endfunction

  function automatic logic [63:0] with_info(logic [63:0] op, int id);
    /* verilator no_inline_task */
    return {op[63:32], 32'(id)};
  endfunction

  // Queues one instruction with info set to its id, and returns the id.
  function automatic int issue(logic [63:0] op, longint earliest = 0);
    offer_t entry;
    entry.id = next_id;
    entry.op = with_info(op, entry.id);
    entry.earliest = earliest;
    void'(new_offer_id(entry.op));
    script_queue.push_back(entry);
    return entry.id;
  endfunction

  function automatic void note_accept(logic [63:0] op);
    last_accept_valid = 1'b1;
    last_accept_edge = cycle;
    last_accept_op = op;
    program_last_warp = op_warp(op);
    if (loop_running && first_loop_accept < 0) first_loop_accept = cycle;
  endfunction

  function automatic bit would_collide(logic [63:0] op, logic [15:0] busy);
    /* verilator no_inline_task */
    int warp;
    warp = op_warp(op);
    for (int i = 0; i < op_sources(op); i++) if (busy[2 * warp + (op_source(op, i) & 1)]) return 1'b1;
    if (op_writes(op) && busy[2 * warp + (op_dst(op) & 1)]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void program_pick();
    logic [15:0] busy;
    busy = iss_busy;
    if (program_marks_own_load && last_accept_valid && last_accept_edge == cycle && op_loads(last_accept_op) > 0)
      busy[2 * op_warp(last_accept_op) + (op_dst(last_accept_op) & 1)] = 1'b1;
    for (int k = 1; k <= 8; k++) begin
      int warp;
      warp = (program_last_warp + k) % 8;
      if (program_ops[warp].size() > 0) begin
        if (!would_collide(program_ops[warp][0], busy)) begin
          offer_op = program_ops[warp].pop_front();
          offer_id = new_offer_id(offer_op);
          offer_valid = 1'b1;
          return;
        end
      end
    end
  endfunction

  // RANDOM INSTRUCTIONS
  function automatic int random_register(int warp);
    if (random_chance(random_hot_percent)) return random_range(0, 11);
    return random_range(0, 63);
  endfunction

  function automatic logic [63:0] random_instruction(int id);
    int warp;
    int nsrc;
    int choice;
    int a;
    int b;
    int c;
    int dst;
    logic [2:0] dkind;
    warp = random_range(0, random_warp_count - 1);
    choice = random_range(0, 99);
    nsrc = choice < 8 ? 0 : choice < 25 ? 1 : choice < 45 ? 2 : 3;
    a = random_register(warp);
    b = random_chance(12) ? a : random_register(warp);
    c = random_chance(10) ? a : random_chance(10) ? b : random_register(warp);
    choice = random_range(0, 99);
    if (choice < random_load_percent) begin
      int registers;
      registers = random_range(1, 4);
      dkind = load_kind(registers);
      dst = random_range(0, 63 - 2 * (registers - 1));
    end else begin
      choice = random_range(0, 99);
      dkind = choice < 60 ? KIND_WRITE : choice < 85 ? KIND_NONE : choice < 93 ? 3'b011 : 3'b010;
      dst = random_register(warp);
    end
    return make_op(warp, dkind, dst, nsrc, a, b, c, 32'(id));
  endfunction

  function automatic bit random_legal(logic [63:0] op);
    int warp;
    warp = op_warp(op);
    for (int i = 0; i < op_sources(op); i++) if (pending_write[warp][op_source(op, i)] != 0) return 1'b0;
    for (int i = 0; i < op_loads(op); i++) if (pending_write[warp][op_dst(op) + 2 * i] != 0) return 1'b0;
    if (op_writes(op) && pending_write[warp][op_dst(op)] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void random_pick();
    logic [63:0] op;
    int warp;
    if (random_chance(issue_gap_percent)) return;
    for (int attempt = 0; attempt < 6; attempt++) begin
      op = random_instruction(next_id);
      if (random_chance(random_polite_percent) && would_collide(op, iss_busy)) continue;
      if (random_legal(op)) begin
        warp = op_warp(op);
        offer_op = op;
        offer_id = new_offer_id(op);
        offer_valid = 1'b1;
        for (int i = 0; i < op_sources(op); i++) pending_read[warp][op_source(op, i)]++;
        for (int i = 0; i < op_loads(op); i++) pending_load[warp][op_dst(op) + 2 * i]++;
        if (op_writes(op) && lanes_on) pending_write[warp][op_dst(op)]++;
        return;
      end
    end
  endfunction

  function automatic void clear_pending();
    for (int w = 0; w < 8; w++) begin
      for (int r = 0; r < 64; r++) begin
        pending_write[w][r] = 0;
        pending_load[w][r] = 0;
        pending_read[w][r] = 0;
      end
    end
  endfunction

  function automatic void return_written(int warp, int number);
    if (pending_load[warp][number] > 0) pending_load[warp][number]--;
  endfunction

  // LANES AND MEMORY
  function automatic logic [511:0] lane_result(logic [63:0] op, logic [511:0] a, logic [511:0] b, logic [511:0] c);
    /* verilator no_inline_task */
    logic [511:0] sum;
    int nsrc;
    nsrc = op_sources(op);
    if (nsrc == 0) return replicate(op[31:0]);
    sum = a;
    if (nsrc > 1) sum = lane_sum(sum, b);
    if (nsrc > 2) sum = lane_sum(sum, c);
    return sum;
  endfunction

  function automatic void schedule_write(longint at, int warp, int number, logic [511:0] data, bit from_lanes);
    write_t entry;
    if (write_schedule.exists(at)) begin
      report_error($sformatf("bench: two write-backs planned for cycle %0d", at));
      return;
    end
    entry.warp = warp;
    entry.number = number;
    entry.data = data;
    entry.origin = core_epoch;
    write_schedule[at] = entry;
    write_from_lanes[at] = from_lanes;
  endfunction

  // The lanes and the load/store unit act on dsp_kind alone.
  function automatic void respond_to_dispatch();
    logic [63:0] op;
    int warp;
    if (dsp_valid !== 1'b1 || !core_checks_on) return;
    if (!op_by_info.exists(dsp_info)) begin
      report_error($sformatf("dispatch with unknown info %h", dsp_info));
      return;
    end
    op = op_by_info[dsp_info];
    warp = op_warp(op);
    for (int i = 0; i < op_sources(op); i++) if (pending_read[warp][op_source(op, i)] > 0) pending_read[warp][op_source(op, i)]--;
    if (dsp_kind === KIND_WRITE && lanes_on) begin
      schedule_write(cycle + lane_latency, dsp_warp, dsp_dst, lane_result(op, dsp_src_a, dsp_src_b, dsp_src_c), 1'b1);
    end
    if (dsp_kind[2] === 1'b1 && memory_on) begin
      longint earliest;
      earliest = cycle + memory_latency + random_range(0, memory_latency_spread);
      if (earliest < memory_last_earliest) earliest = memory_last_earliest;
      memory_last_earliest = earliest;
      for (int i = 0; i <= int'(dsp_kind[1:0]); i++) begin
        return_t entry;
        entry.warp = dsp_warp;
        entry.number = int'(dsp_dst) + 2 * i;
        entry.data = pattern(dsp_warp, entry.number, 5000 + memory_serial);
        entry.earliest = earliest;
        entry.origin = core_epoch;
        memory_serial++;
        return_queue.push_back(entry);
      end
    end
  endfunction

  // DIRECT WRITE-BACKS IN RANDOM TRAFFIC
  function automatic bit pick_direct_write(output write_t entry);
    for (int attempt = 0; attempt < 4; attempt++) begin
      entry.warp = random_range(0, random_warp_count - 1);
      entry.number = random_register(entry.warp);
      if (pending_load[entry.warp][entry.number] == 0 && pending_read[entry.warp][entry.number] == 0 &&
          pending_write[entry.warp][entry.number] == 0) begin
        entry.data = pattern(entry.warp, entry.number, 9000 + int'(cycle));
        entry.origin = core_epoch;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CORE INPUT DRIVER
  function automatic void drive_core_inputs();
    write_t write_entry;
    bit write_now;

    // Issue port
    if (last_iss_valid && last_iss_ready && offer_valid) begin
      accepted_at[offer_id] = cycle;
      note_accept(offer_op);
      offer_valid = 1'b0;
    end
    if (!offer_valid) begin
      if (issue_mode == MODE_PROGRAM) begin
        program_pick();
      end else if (issue_mode == MODE_RANDOM) begin
        if (core_phase == PHASE_RUN) random_pick();
      end else if (script_queue.size() > 0 && script_queue[0].earliest <= cycle) begin
        offer_t entry;
        entry = script_queue.pop_front();
        offer_op = entry.op;
        offer_id = entry.id;
        offer_valid = 1'b1;
      end
    end
    iss_valid = offer_valid;
    if (offer_valid) iss_op = offer_op;
    else if (idle_noise) iss_op = {random_word(), random_word()};
    last_iss_valid = offer_valid;
    last_iss_op = offer_op;
    last_iss_id = offer_id;
    last_iss_ready = iss_ready === 1'b1;

    // Write-back port
    write_now = 1'b0;
    if (write_schedule.exists(cycle)) begin
      write_entry = write_schedule[cycle];
      if (write_from_lanes[cycle] && pending_write[write_entry.warp][write_entry.number] > 0)
        pending_write[write_entry.warp][write_entry.number]--;
      write_schedule.delete(cycle);
      write_from_lanes.delete(cycle);
      write_now = 1'b1;
    end else if (write_queue.size() > 0 && core_phase == PHASE_RUN) begin
      write_entry = write_queue.pop_front();
      write_now = 1'b1;
      last_queued_write = cycle;
    end else if (issue_mode == MODE_RANDOM && core_phase == PHASE_RUN && random_chance(direct_write_percent)) begin
      write_now = pick_direct_write(write_entry);
    end
    wb_valid = write_now;
    if (write_now) begin
      wb_warp = 3'(write_entry.warp);
      wb_reg = 6'(write_entry.number);
      wb_data = write_entry.data;
      wb_origin = write_entry.origin;
    end else if (idle_noise) begin
      wb_warp = 3'(random_word());
      wb_reg = 6'(random_word());
      wb_data = pattern(int'(random_word()), 0, 0);
    end
    last_wb_valid = write_now;
    last_wb_entry = write_entry;

    // Load-return port
    if (last_lr_valid && last_lr_ready && lr_offer_valid) begin
      lr_offer_valid = 1'b0;
      lr_accepted_edges.push_back(cycle);
    end
    if (!lr_offer_valid && return_queue.size() > 0 && return_queue[0].earliest <= cycle &&
        !random_chance(return_gap_percent)) begin
      lr_offer = return_queue.pop_front();
      lr_offer_valid = 1'b1;
    end
    lr_valid = lr_offer_valid;
    if (lr_offer_valid) begin
      lr_warp = 3'(lr_offer.warp);
      lr_reg = 6'(lr_offer.number);
      lr_data = lr_offer.data;
      lr_origin = lr_offer.origin;
    end else if (idle_noise) begin
      lr_warp = 3'(random_word());
      lr_reg = 6'(random_word());
      lr_data = pattern(int'(random_word()), 1, 0);
    end
    last_lr_valid = lr_offer_valid;
    last_lr_entry = lr_offer;
    last_lr_ready = lr_ready === 1'b1;
  endfunction

  // Drops everything in flight around a core reset, as the senders would.
  function automatic void drop_traffic();
    script_queue.delete();
    offer_valid = 1'b0;
    for (int w = 0; w < 8; w++) program_ops[w].delete();
    write_schedule.delete();
    write_from_lanes.delete();
    write_queue.delete();
    return_queue.delete();
    lr_offer_valid = 1'b0;
    memory_last_earliest = 0;
    clear_pending();
  endfunction

  // NEIGHBOURS AT E1
  // The issuer, the lanes and the load/store unit drop everything they hold
  // at E1. A load/store unit built with +keep_stale_loads keeps its returns
  // instead, which the port assertion below must catch.
  function automatic void neighbours_reset();
    return_t kept[$];
    bit offer_kept;
    kept = return_queue;
    offer_kept = lr_offer_valid;
    drop_traffic();
    if (keep_stale_loads) begin
      return_queue = kept;
      lr_offer_valid = offer_kept;
    end
  endfunction

  // NEIGHBOUR RULE
  // No write-back or load return of an instruction dispatched before E1
  // reaches the ports after rst_n is released.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_checks_on) begin
      assert (!(lr_valid === 1'b1 && lr_origin != core_epoch))
        else $error("load return for warp %0d r%0d of a dispatch before E1 of core reset %0d, offered after the release",
                    lr_warp, lr_reg, core_epoch);
      assert (!(wb_valid === 1'b1 && wb_origin != core_epoch))
        else $error("write-back for warp %0d r%0d of a dispatch before E1 of core reset %0d, presented after the release",
                    wb_warp, wb_reg, core_epoch);
    end
  end

  function automatic bit core_quiet();
    for (int w = 0; w < 8; w++) if (program_ops[w].size() > 0) return 1'b0;
    return !offer_valid && script_queue.size() == 0 && issue_buffer.size() == 0 && in_flight.size() == 0 &&
           waiting_reads == null && write_schedule.size() == 0 && write_queue.size() == 0 &&
           return_queue.size() == 0 && !lr_offer_valid && return_buffer.size() == 0 && !wb_request &&
           !last_wb_valid;
  endfunction

  // REGISTER SET-UP
  function automatic void queue_write(int warp, int number, logic [511:0] data);
    write_t entry;
    entry.warp = warp;
    entry.number = number;
    entry.data = data;
    entry.origin = core_epoch;
    write_queue.push_back(entry);
  endfunction

  function automatic real core_reset_length();
    real length;
    length = 6.0 * pclk_period;
    if (16.0 * clk_period > length) length = 16.0 * clk_period;
    return length;
  endfunction
