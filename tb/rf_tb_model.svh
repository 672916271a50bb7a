  // INSTRUCTION RECORD
  class Instruction;
    int           id;
    logic [63:0]  op;
    longint       accepted;
    longint       bound;
    longint       dispatch;
    int           reads;                  // distinct source registers
    int           read_number[3];
    bit           read_done[3];
    logic [511:0] read_value[3];
    bit           read_known[3];
    int           source_read[3];         // source index to read index

    function new(int id_in, logic [63:0] op_in, longint accepted_in);
      id = id_in;
      op = op_in;
      accepted = accepted_in;
      bound = -1;
      dispatch = -1;
      reads = 0;
      for (int i = 0; i < 3; i++) begin
        read_number[i] = 0;
        read_done[i] = 1'b0;
        read_value[i] = '0;
        read_known[i] = 1'b0;
        source_read[i] = 0;
      end
    endfunction
  endclass

  typedef struct {
    int           warp;
    int           number;
    logic [511:0] data;
    longint       earliest;
    int           origin;                 // core reset count when it was made
  } return_t;

  typedef struct {
    int           warp;
    int           number;
    logic [511:0] data;
    int           origin;
  } write_t;

  // COUNTER INDICES
  localparam int C_DISPATCHED = 0;
  localparam int C_LOAD_RETURNS = 1;
  localparam int C_WRITE_BACKS = 2;
  localparam int C_HOLD_CYCLES = 3;
  localparam int C_SWAP_POINTS = 4;
  localparam int C_SWAP_HOLD_CYCLES = 5;
  localparam int C_READ_RETRIES = 6;
  localparam int C_CYCLES = 7;
  localparam int S_ORPHAN = 0;
  localparam int S_CEILING = 1;

  // CORE RESET TRACKING
  localparam int PHASE_RUN = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_RELEASE = 2;

  localparam int RESET_EDGE = 3;          // E1 counted from the assertion
  localparam int OPEN_EDGE = 7;           // ready rises at this edge after the release
  localparam real CLOSE_FRACTION = 0.1;   // of a period before an edge

  int           core_phase = PHASE_RESET;
  int           core_epoch = 0;           // core resets seen so far
  longint       reset_edge = -10;        // E1 of the last core reset
  longint       reset_edge_late = -10;   // last edge that may still be E1
  longint       release_edge = -10;      // R1 of the last release
  int           release_edges = 0;
  int           assert_edges = 0;
  realtime      rst_fall_time = 0.0;
  realtime      rst_rise_time = -1.0;
  bit           rst_fall_pending = 1'b0;
  bit           rst_fall_close = 1'b0;
  bit           core_checks_on = 1'b0;
  realtime      clk_edge_time = 0.0;

  always @(posedge clk) clk_edge_time = $realtime;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_fall_pending = 1'b1;
    assert_edges = 0;
    rst_fall_close = clk_edge_time + clk_period - $realtime <= CLOSE_FRACTION * clk_period;
  end

  always @(posedge rst_n) rst_rise_time = $realtime;

  // MODEL STATE
  Instruction   issue_buffer[$];
  Instruction   waiting_reads;           // lost reads still waiting, or null
  Instruction   in_flight[$];            // bound, in dispatch order
  int           outstanding[8][2];
  bit           read_group[8];
  bit           collector_taken = 1'b0;  // bound, or waiting read granted, at the last edge
  return_t      return_buffer[$];
  bit           wb_request = 1'b0;
  write_t       wb_request_entry;
  logic [511:0] shadow[8][64] /* verilator public_flat_rw */;
  bit           shadow_known[8][64] /* verilator public_flat_rw */;

  // INPUTS OF THE LAST CYCLE
  bit           last_iss_valid = 1'b0;
  logic [63:0]  last_iss_op = '0;
  int           last_iss_id = 0;
  bit           last_iss_ready = 1'b0;
  bit           last_lr_valid = 1'b0;
  return_t      last_lr_entry;
  bit           last_lr_ready = 1'b0;
  bit           last_wb_valid = 1'b0;
  write_t       last_wb_entry;

  // HELD OUTPUTS
  bit           held_known = 1'b0;
  logic [2:0]   held_warp = '0;
  logic [5:0]   held_dst = '0;
  logic [2:0]   held_kind = '0;
  logic [31:0]  held_info = '0;
  logic [511:0] held_operand[3];

  // RECORDS FOR DIRECTED CHECKS
  longint       accepted_at[int];
  longint       dispatched_at[int];
  logic [511:0] seen_operand_a[int];
  logic [511:0] seen_operand_b[int];
  logic [511:0] seen_operand_c[int];
  logic [15:0]  busy_seen[longint];
  bit           iss_ready_seen[longint];
  bit           lr_ready_seen[longint];
  longint       lr_accepted_edges[$];
  longint       return_granted_at[$];
  longint       dispatch_count = 0;
  longint       first_loop_accept = -1;
  bit           keep_busy_history /* verilator public_flat_rw */ = 1'b1;
  bit           quiet_now = 1'b0;

  // EVENT COUNTS FOR THE REGISTERS
  // Each counter is known to lie between a low and a high count. They part
  // only where the specification leaves a choice: a hold that overlaps a
  // waiting read, or a CTRL write that the core takes at an unknown cycle.
  longint       count_low[8];
  longint       count_high[8];
  bit           enable_low = 1'b1;       // COUNT_EN certainly 1
  bit           enable_high = 1'b1;      // COUNT_EN possibly 1
  bit [1:0]     status_low = '0;
  bit [1:0]     status_high = '0;
  bit [1:0]     status_touched = '0;     // set while a STATUS write was open
  logic [31:0]  ctrl_value = 32'h1;
  logic [31:0]  ctrl_other = 32'h1;      // the other candidate after an aborted write
  bit           ctrl_unsure = 1'b0;

  function automatic void count_event(int index, bit certain);
    if (certain && enable_low) count_low[index]++;
    if (enable_high) count_high[index]++;
  endfunction

  function automatic void status_event(int index, bit certain);
    if (certain) status_low[index] = 1'b1;
    status_high[index] = 1'b1;
    status_touched[index] = 1'b1;
  endfunction

  function automatic void core_registers_reset();
    for (int i = 0; i < 8; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
    end
    enable_low = 1'b1;
    enable_high = 1'b1;
    status_low = '0;
    status_high = '0;
    ctrl_value = 32'h1;
    ctrl_other = 32'h1;
    ctrl_unsure = 1'b0;
  endfunction

  // HEAD CHECK AND BINDING
  function automatic Instruction bind_head();
    Instruction head;
    int warp;
    bit hold_source;
    bit hold_dest;
    bit hold_ceiling;
    bit hold_read;
    bit hold_collector;
    bit swap;
    bit certain;
    if (issue_buffer.size() == 0) return null;
    head = issue_buffer[0];
    warp = op_warp(head.op);
    hold_source = 1'b0;
    for (int i = 0; i < op_sources(head.op); i++) begin
      if (outstanding[warp][op_source(head.op, i) & 1] != 0) hold_source = 1'b1;
    end
    hold_dest = op_writes(head.op) && outstanding[warp][op_dst(head.op) & 1] != 0;
    hold_ceiling = op_loads(head.op) > 0 && outstanding[warp][op_dst(head.op) & 1] + op_loads(head.op) > 63;
    hold_read = waiting_reads != null;
    hold_collector = collectors == 1 && collector_taken;
    swap = op_sources(head.op) > 0 && (op_source(head.op, 0) & 1) != read_group[warp];
    certain = !(hold_read || hold_collector);
    if (hold_source || hold_dest || hold_ceiling) count_event(C_HOLD_CYCLES, certain);
    if (swap && (hold_source || hold_dest)) count_event(C_SWAP_HOLD_CYCLES, certain);
    if (hold_ceiling) status_event(S_CEILING, certain);
    if (hold_source || hold_dest || hold_ceiling || hold_read || hold_collector) return null;
    void'(issue_buffer.pop_front());
    head.bound = cycle - 1;
    if (swap) count_event(C_SWAP_POINTS, 1'b1);
    if (op_sources(head.op) > 0) read_group[warp] = op_source(head.op, 0) & 1;
    for (int i = 0; i < op_sources(head.op); i++) begin
      int number;
      int found;
      number = op_source(head.op, i);
      found = -1;
      for (int j = 0; j < head.reads; j++) if (head.read_number[j] == number) found = j;
      if (found < 0) begin
        found = head.reads;
        head.read_number[found] = number;
        head.reads++;
      end
      head.source_read[i] = found;
    end
    return head;
  endfunction

  // ARBITRATION OF THE LAST CYCLE
  // Runs for the cycle that ended at this edge. Writes granted at this edge
  // are applied after the reads of the same edge, which see earlier grants.
  function automatic void arbitrate(bit reset_now);
    Instruction bound_now;
    Instruction reader;
    bit taken[8];
    bit return_granted;
    bit return_waiting;
    return_t return_entry;
    bit next_taken;
    bit all_done;
    int warp;

    bound_now = bind_head();
    for (int b = 0; b < 8; b++) taken[b] = 1'b0;

    if (wb_request) taken[bank_of(wb_request_entry.number)] = 1'b1;

    return_granted = 1'b0;
    return_waiting = return_buffer.size() > 0;
    if (return_waiting && !taken[bank_of(return_buffer[0].number)]) begin
      return_entry = return_buffer.pop_front();
      taken[bank_of(return_entry.number)] = 1'b1;
      return_granted = 1'b1;
    end

    next_taken = bound_now != null;
    reader = waiting_reads != null ? waiting_reads : bound_now;
    if (reader != null) begin
      warp = op_warp(reader.op);
      all_done = 1'b1;
      for (int i = 0; i < reader.reads; i++) begin
        if (!reader.read_done[i]) begin
          int bank;
          bank = bank_of(reader.read_number[i]);
          if (!taken[bank]) begin
            taken[bank] = 1'b1;
            reader.read_done[i] = 1'b1;
            reader.read_value[i] = shadow[warp][reader.read_number[i]];
            reader.read_known[i] = shadow_known[warp][reader.read_number[i]];
            if (reader == waiting_reads) next_taken = 1'b1;
          end else begin
            all_done = 1'b0;
            count_event(C_READ_RETRIES, 1'b1);
          end
        end
      end
      if (all_done) begin
        reader.dispatch = cycle + 3;
        waiting_reads = null;
      end else begin
        waiting_reads = reader;
      end
    end
    if (bound_now != null) in_flight.push_back(bound_now);
    collector_taken = next_taken;

    // WRITES AT THIS EDGE
    if (wb_request) begin
      shadow[wb_request_entry.warp][wb_request_entry.number] = wb_request_entry.data;
      shadow_known[wb_request_entry.warp][wb_request_entry.number] = 1'b1;
      count_event(C_WRITE_BACKS, 1'b1);
    end
    if (return_granted) begin
      int group;
      group = return_entry.number & 1;
      if (outstanding[return_entry.warp][group] == 0) begin
        status_event(S_ORPHAN, 1'b1);
      end else begin
        outstanding[return_entry.warp][group]--;
      end
      shadow[return_entry.warp][return_entry.number] = return_entry.data;
      // The core reset leaves a return granted at E1 free to be written or not.
      shadow_known[return_entry.warp][return_entry.number] = !reset_now;
      count_event(C_LOAD_RETURNS, 1'b1);
      return_granted_at.push_back(cycle);
      return_written(return_entry.warp, return_entry.number);
    end else if (return_waiting && reset_now) begin
      shadow_known[return_buffer[0].warp][return_buffer[0].number] = 1'b0;
    end
    if (bound_now != null) begin
      logic [63:0] op;
      op = bound_now.op;
      outstanding[op_warp(op)][op_dst(op) & 1] += op_loads(op);
    end
  endfunction

  function automatic void flush_model();
    issue_buffer.delete();
    in_flight.delete();
    waiting_reads = null;
    return_buffer.delete();
    for (int w = 0; w < 8; w++) begin
      outstanding[w][0] = 0;
      outstanding[w][1] = 0;
      read_group[w] = 1'b0;
    end
    collector_taken = 1'b0;
    wb_request = 1'b0;
    core_registers_reset();
  endfunction

  // ACCEPTANCES AT THIS EDGE
  function automatic void accept_inputs();
    if (last_iss_valid && last_iss_ready) begin
      Instruction entry;
      entry = new(last_iss_id, last_iss_op, cycle);
      issue_buffer.push_back(entry);
    end
    if (last_lr_valid && last_lr_ready) begin
      return_buffer.push_back(last_lr_entry);
    end
    wb_request = last_wb_valid;
    wb_request_entry = last_wb_entry;
  endfunction

  // OUTPUT CHECKS
  function automatic bit at_reset_edge();
    return cycle >= reset_edge && cycle <= reset_edge_late;
  endfunction

  function automatic logic [511:0] operand_port(int index);
    return index == 0 ? dsp_src_a : index == 1 ? dsp_src_b : dsp_src_c;
  endfunction

  function automatic void check_outputs();
    Instruction expected;
    bit running;
    logic [15:0] busy_wanted;
    running = core_phase == PHASE_RUN;

    expected = null;
    if (running && in_flight.size() > 0) begin
      if (in_flight[0].dispatch >= 0 && in_flight[0].dispatch < cycle) begin
        report_error($sformatf("bench model: dispatch of id %0d passed", in_flight[0].id));
        void'(in_flight.pop_front());
      end
      if (in_flight.size() > 0) begin
        if (in_flight[0].dispatch == cycle) expected = in_flight.pop_front();
      end
    end
    if (expected != null) begin
      dispatched_at[expected.id] = cycle;
      dispatch_count++;
      count_event(C_DISPATCHED, 1'b1);
    end

    if (keep_busy_history) begin
      busy_seen[cycle] = iss_busy;
      iss_ready_seen[cycle] = iss_ready;
      lr_ready_seen[cycle] = lr_ready;
    end

    if (!core_checks_on) begin
      held_warp = dsp_warp;
      held_dst = dsp_dst;
      held_kind = dsp_kind;
      held_info = dsp_info;
      for (int i = 0; i < 3; i++) held_operand[i] = operand_port(i);
      held_known = core_checks_on;
      if (expected != null) record_operands(expected);
      return;
    end

    // Ready and busy
    if (iss_ready !== (running && issue_buffer.size() <= 1))
      report_error($sformatf("iss_ready %b, expected %b (buffer %0d, phase %0d)", iss_ready,
                             running && issue_buffer.size() <= 1, issue_buffer.size(), core_phase));
    if (lr_ready !== (running && return_buffer.size() <= 1))
      report_error($sformatf("lr_ready %b, expected %b (buffer %0d, phase %0d)", lr_ready,
                             running && return_buffer.size() <= 1, return_buffer.size(), core_phase));
    busy_wanted = '0;
    for (int w = 0; w < 8; w++) begin
      busy_wanted[2 * w] = outstanding[w][0] != 0;
      busy_wanted[2 * w + 1] = outstanding[w][1] != 0;
    end
    if (!at_reset_edge() && iss_busy !== busy_wanted)
      report_error($sformatf("iss_busy %h, expected %h", iss_busy, busy_wanted));

    // Dispatch
    if (dsp_valid !== (expected != null)) begin
      int expected_id;
      expected_id = 0;
      if (expected != null) expected_id = expected.id;
      report_error($sformatf("dsp_valid %b, expected %b (id %0d)", dsp_valid, expected != null, expected_id));
    end
    if (expected != null) begin
      if (dsp_warp !== 3'(op_warp(expected.op)) || dsp_dst !== 6'(op_dst(expected.op)) ||
          dsp_kind !== op_kind(expected.op) || dsp_info !== expected.op[31:0])
        report_error($sformatf("dispatch fields warp %0d dst %0d kind %b info %h, expected %0d %0d %b %h",
                               dsp_warp, dsp_dst, dsp_kind, dsp_info, op_warp(expected.op),
                               op_dst(expected.op), op_kind(expected.op), expected.op[31:0]));
      for (int i = 0; i < 3; i++) begin
        if (i < op_sources(expected.op)) begin
          int read;
          read = expected.source_read[i];
          if (expected.read_known[read] && operand_port(i) !== expected.read_value[read])
            report_error($sformatf("operand %s of id %0d (warp %0d r%0d) differs: lane 0 seen %h, expected %h",
                                   i == 0 ? "a" : i == 1 ? "b" : "c", expected.id, op_warp(expected.op),
                                   expected.read_number[read], operand_port(i)[31:0],
                                   expected.read_value[read][31:0]));
        end else if (held_known && operand_port(i) !== held_operand[i]) begin
          report_error($sformatf("unused operand %s changed at dispatch of id %0d", i == 0 ? "a" : i == 1 ? "b" : "c",
                                 expected.id));
        end
        held_operand[i] = operand_port(i);
      end
      record_operands(expected);
      held_warp = dsp_warp;
      held_dst = dsp_dst;
      held_kind = dsp_kind;
      held_info = dsp_info;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (held_known && operand_port(i) !== held_operand[i])
          report_error($sformatf("operand %s changed while dsp_valid is low", i == 0 ? "a" : i == 1 ? "b" : "c"));
        held_operand[i] = operand_port(i);
      end
      if (!running && at_reset_edge()) begin
        if (!((dsp_warp === held_warp && dsp_dst === held_dst && dsp_kind === held_kind && dsp_info === held_info) ||
              (dsp_warp === '0 && dsp_dst === '0 && dsp_kind === '0 && dsp_info === '0)))
          report_error("dispatch fields neither held nor zero at the first edge of the core reset");
      end else if (!running) begin
        if (dsp_warp !== '0 || dsp_dst !== '0 || dsp_kind !== '0 || dsp_info !== '0)
          report_error($sformatf("dispatch fields not zero in core reset: warp %0d dst %0d kind %b info %h",
                                 dsp_warp, dsp_dst, dsp_kind, dsp_info));
      end else if (held_known && (dsp_warp !== held_warp || dsp_dst !== held_dst || dsp_kind !== held_kind ||
                                  dsp_info !== held_info)) begin
        report_error("dispatch fields changed while dsp_valid is low");
      end
      held_warp = dsp_warp;
      held_dst = dsp_dst;
      held_kind = dsp_kind;
      held_info = dsp_info;
    end
    held_known = 1'b1;
  endfunction

  function automatic void record_operands(Instruction entry);
    seen_operand_a[entry.id] = dsp_src_a;
    seen_operand_b[entry.id] = dsp_src_b;
    seen_operand_c[entry.id] = dsp_src_c;
  endfunction

  // CORE STEP
  // Runs a quarter period after each clk edge: the model takes the edge,
  // the outputs of the new cycle are checked, and the inputs are driven.
  function automatic void core_step();
    realtime edge_time;
    int previous_phase;
    bit reset_due;
    bit first_edge;
    bit unsure_edge;
    edge_time = $realtime - 0.25 * clk_period;
    cycle++;
    previous_phase = core_phase;
    first_edge = 1'b0;
    unsure_edge = 1'b0;

    // Reset edges
    // After an assertion close to an edge, E1 may come one edge late. Any
    // ready or dsp_valid still high at the third edge shows that it does.
    // When the model expects all three low anyway, the outputs cannot tell,
    // and the transfers of that edge are taken as either kept or discarded.
    if (rst_fall_pending && rst_fall_time < edge_time) assert_edges++;
    reset_due = rst_fall_pending && assert_edges >= RESET_EDGE;
    if (previous_phase == PHASE_RUN) arbitrate(reset_due);
    if (reset_due) begin
      first_edge = 1'b1;
      if (assert_edges == RESET_EDGE && rst_fall_close) begin
        if (iss_ready === 1'b1 || lr_ready === 1'b1 || dsp_valid === 1'b1) first_edge = 1'b0;
        else unsure_edge = !(previous_phase == PHASE_RUN && outputs_due_high());
      end
    end
    if (first_edge) begin
      rst_fall_pending = 1'b0;
      core_phase = PHASE_RESET;
      reset_edge = cycle;
      reset_edge_late = unsure_edge ? cycle + 1 : cycle;
      core_epoch++;
    end else if (!rst_fall_pending && core_phase == PHASE_RESET) begin
      if (rst_n === 1'b1 && rst_rise_time < edge_time && rst_rise_time > rst_fall_time) begin
        core_phase = PHASE_RELEASE;
        release_edges = 1;
        release_edge = cycle;
        core_checks_on = 1'b1;
      end
    end else if (!rst_fall_pending && core_phase == PHASE_RELEASE) begin
      release_edges++;
      if (release_edges == OPEN_EDGE) core_phase = PHASE_RUN;
    end

    if (unsure_edge) forget_edge_transfers();
    if (first_edge) begin
      flush_model();
      neighbours_reset();
    end
    // The ports open at the seventh edge, so the first write-back is sampled
    // at the eighth like the first issue and load-return transfers.
    if (previous_phase == PHASE_RUN && core_phase == PHASE_RUN) begin
      accept_inputs();
    end else begin
      wb_request = 1'b0;
    end
    if (core_phase == PHASE_RUN) begin
      count_event(C_CYCLES, 1'b1);
    end else if (core_phase == PHASE_RELEASE && enable_high) begin
      count_high[C_CYCLES]++;
    end

    check_outputs();
    respond_to_dispatch();
    drive_core_inputs();
    quiet_now = core_quiet();
  endfunction

  // Outputs that a core still running would show at this edge
  function automatic bit outputs_due_high();
    int issue_count;
    int return_count;
    issue_count = issue_buffer.size() + int'(last_iss_valid && last_iss_ready);
    return_count = return_buffer.size() + int'(last_lr_valid && last_lr_ready);
    return issue_count <= 1 || return_count <= 1 || (in_flight.size() > 0 && in_flight[0].dispatch == cycle);
  endfunction

  // Marks what a late E1 would have written: the write-back and load
  // returns taken at this edge, and every return still in the buffer.
  function automatic void forget_edge_transfers();
    if (last_wb_valid) shadow_known[last_wb_entry.warp][last_wb_entry.number] = 1'b0;
    if (last_lr_valid && last_lr_ready) shadow_known[last_lr_entry.warp][last_lr_entry.number] = 1'b0;
    foreach (return_buffer[i]) shadow_known[return_buffer[i].warp][return_buffer[i].number] = 1'b0;
  endfunction
