  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_DISPATCHED = 12'h010;
  localparam logic [11:0] A_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5052_4601;

  function automatic int counter_index(logic [11:0] offset);
    /* verilator no_inline_task */
    return offset >= 12'h010 && offset <= 12'h02C ? int'((offset - 12'h010) >> 2) : -1;
  endfunction

  function automatic bit core_register(logic [11:0] offset);
    /* verilator no_inline_task */
    return offset == A_CTRL || offset == A_STATUS || counter_index(offset) >= 0;
  endfunction

  // APB MASTER STATE
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  int           apb_state = APB_IDLE;
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } apb_request_t;

  apb_request_t apb_queue[$];             // taken back to back
  int           apb_posted /* verilator public_flat_rw */ = 0;
  int           apb_completed = 0;
  bit           apb_request_write = 1'b0;  // the transfer on the bus
  logic [11:0]  apb_request_addr = '0;
  logic [31:0]  apb_request_data = '0;
  logic [3:0]   apb_request_strb = '0;
  bit           apb_ending = 1'b0;        // pready seen, the transfer ends at the next edge
  int           apb_phases = 0;
  realtime      apb_setup_edge = 0.0;
  longint       apb_setup_pclk = 0;       // pclk edge that samples the setup phase
  logic [31:0]  apb_result_data = '0;
  bit           apb_result_error = 1'b0;
  bit           apb_result_aborted = 1'b0;
  int           apb_result_phases = 0;
  int           apb_most_phases = 0;      // longest core access seen
  int           apb_transfers = 0;
  logic [31:0]  prdata_held = '0;
  int           apb_max_phases = 8;

  // Snapshots at the setup phase
  longint       snap_low[8];
  longint       snap_high[8];
  bit [1:0]     snap_status_low = '0;
  logic [31:0]  ctrl_before = '0;
  bit           ctrl_write_open = 1'b0;
  bit           ctrl_new_enable = 1'b0;

  // APB RESET TRACKING
  int           apb_phase = PHASE_RESET;
  longint       apb_reset_edge = -10;
  int           apb_release_edges = 0;
  longint       apb_release_edge = -10;   // R1 of the last release
  int           apb_assert_edges = 0;
  realtime      presetn_fall_time = 0.0;
  realtime      presetn_rise_time = -1.0;
  bit           presetn_fall_pending = 1'b0;
  bit           presetn_fall_close = 1'b0;
  bit           apb_checks_on = 1'b0;
  realtime      pclk_edge_time = 0.0;

  always @(posedge pclk) pclk_edge_time = $realtime;

  always @(negedge presetn) begin
    presetn_fall_time = $realtime;
    presetn_fall_pending = 1'b1;
    apb_assert_edges = 0;
    presetn_fall_close = pclk_edge_time + pclk_period - $realtime <= CLOSE_FRACTION * pclk_period;
  end

  always @(posedge presetn) presetn_rise_time = $realtime;

  function automatic void drive_apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random_chance(50);
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_pstrb = 4'(random_word());
    apb_pprot = 3'(random_word());
  endfunction

  // CTRL MERGE
  function automatic bit merged_enable(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    /* verilator no_inline_task */
    return strb[0] ? data[0] : old_value[0];
  endfunction

  function automatic bit writes_clear(logic [31:0] data, logic [3:0] strb);
    /* verilator no_inline_task */
    return strb[0] && data[1];
  endfunction

  function automatic logic [1:0] status_clear_mask(logic [31:0] data, logic [3:0] strb);
    /* verilator no_inline_task */
    return strb[0] ? data[1:0] : 2'b00;
  endfunction

  // TRANSFER START
  function automatic void start_transfer();
    logic [11:0] offset;
    apb_request_t request;
    request = apb_queue.pop_front();
    apb_request_write = request.write;
    apb_request_addr = request.addr;
    apb_request_data = request.data;
    apb_request_strb = request.strb;
    apb_state = APB_SETUP;
    apb_ending = 1'b0;
    apb_phases = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_addr;
    apb_pwdata = apb_request_data;
    apb_pstrb = apb_request_write ? apb_request_strb : 4'b0000;
    apb_pprot = 3'(random_word());
    apb_setup_edge = $realtime + 0.75 * pclk_period;
    apb_setup_pclk = pclk_cycle + 1;
    for (int i = 0; i < 8; i++) begin
      snap_low[i] = count_low[i];
      snap_high[i] = count_high[i];
    end
    snap_status_low = status_low;
    status_touched = '0;
    offset = apb_request_addr & 12'hFFC;
    ctrl_write_open = apb_request_write && offset == A_CTRL;
    ctrl_before = ctrl_value;
    if (ctrl_write_open) begin
      ctrl_new_enable = merged_enable(ctrl_value, apb_request_data, apb_request_strb);
      enable_low = enable_low && ctrl_new_enable;
      enable_high = enable_high || ctrl_new_enable;
    end
  endfunction

  // CORE RESET AROUND A TRANSFER
  function automatic bit core_down_for_transfer();
    return rst_n === 1'b0 && rst_fall_time <= apb_setup_edge - 3.0 * pclk_period;
  endfunction

  function automatic bit core_up_for_transfer();
    return rst_n === 1'b1 && rst_rise_time > rst_fall_time && rst_rise_time <= apb_setup_edge - 5.0 * pclk_period;
  endfunction

  function automatic bit reset_during_transfer();
    return rst_fall_time > apb_setup_edge - 2.0 * pclk_period;
  endfunction

  function automatic void settle_enable();
    if (!ctrl_unsure) begin
      enable_low = ctrl_value[0];
      enable_high = ctrl_value[0];
    end else begin
      enable_low = ctrl_value[0] && ctrl_other[0];
      enable_high = ctrl_value[0] || ctrl_other[0];
    end
  endfunction

  // TRANSFER END
  function automatic void finish_transfer();
    logic [11:0] offset;
    bit core;
    bit down;
    bit up;
    bit hit;
    int index;
    offset = apb_request_addr & 12'hFFC;
    core = core_register(offset);
    down = core_down_for_transfer();
    up = core_up_for_transfer();
    hit = reset_during_transfer();
    apb_transfers++;

    if (!core) begin
      if (apb_result_phases != 1)
        report_error($sformatf("APB %s 0x%03h took %0d access phases, expected 1", apb_request_write ? "write" : "read",
                               apb_request_addr, apb_result_phases));
      if (apb_result_error !== (offset != A_ID))
        report_error($sformatf("APB %s 0x%03h pslverr %b, expected %b", apb_request_write ? "write" : "read",
                               apb_request_addr, apb_result_error, offset != A_ID));
      if (offset == A_ID && !apb_request_write && apb_result_data !== ID_VALUE)
        report_error($sformatf("ID read 0x%08h", apb_result_data));
    end else begin
      if (apb_result_phases > apb_most_phases && up) apb_most_phases = apb_result_phases;
      if (down) begin
        if (apb_result_phases != 1 || apb_result_error !== 1'b1)
          report_error($sformatf("APB %s 0x%03h in core reset: %0d phases, pslverr %b, expected 1 phase with pslverr",
                                 apb_request_write ? "write" : "read", apb_request_addr, apb_result_phases,
                                 apb_result_error));
      end else if (up) begin
        if (apb_result_error !== 1'b0)
          report_error($sformatf("APB %s 0x%03h ended with pslverr", apb_request_write ? "write" : "read",
                                 apb_request_addr));
        if (apb_result_phases > apb_max_phases)
          report_error($sformatf("APB %s 0x%03h took %0d access phases, more than %0d",
                                 apb_request_write ? "write" : "read", apb_request_addr, apb_result_phases,
                                 apb_max_phases));
      end

      // Effects and read values
      if (apb_request_write) begin
        if (!apb_result_error && !hit) begin
          if (offset == A_CTRL) begin
            ctrl_value = {31'b0, ctrl_new_enable};
            if (apb_request_strb[0] || !ctrl_unsure) ctrl_unsure = 1'b0;
            if (writes_clear(apb_request_data, apb_request_strb)) begin
              for (int i = 0; i < 8; i++) begin
                count_low[i] = 0;
                count_high[i] = count_high[i] - snap_high[i];
              end
            end
          end else if (offset == A_STATUS) begin
            logic [1:0] mask;
            mask = status_clear_mask(apb_request_data, apb_request_strb);
            status_low &= ~mask;
            status_high &= ~(mask & ~status_touched);
          end
        end
        if (!hit) settle_enable();
      end else if (!apb_result_error && !hit) begin
        if (offset == A_CTRL) begin
          if (ctrl_unsure) begin
            if (apb_result_data !== ctrl_value && apb_result_data !== ctrl_other)
              report_error($sformatf("CTRL read 0x%08h, expected 0x%08h or 0x%08h", apb_result_data, ctrl_value, ctrl_other));
            ctrl_value = apb_result_data;
            ctrl_unsure = 1'b0;
            settle_enable();
          end else if (apb_result_data !== ctrl_value) begin
            report_error($sformatf("CTRL read 0x%08h, expected 0x%08h", apb_result_data, ctrl_value));
          end
        end else if (offset == A_STATUS) begin
          if (apb_result_data[31:2] !== '0 || (apb_result_data[1:0] & ~status_high) != 0 ||
              (snap_status_low & ~apb_result_data[1:0]) != 0)
            report_error($sformatf("STATUS read 0x%08h, expected bits between %b and %b", apb_result_data,
                                   snap_status_low, status_high));
        end else begin
          index = counter_index(offset);
          if (longint'(apb_result_data) < snap_low[index] || longint'(apb_result_data) > count_high[index])
            report_error($sformatf("counter 0x%03h read %0d, expected %0d to %0d", offset, apb_result_data,
                                   snap_low[index], count_high[index]));
        end
      end
    end
    ctrl_write_open = 1'b0;
  endfunction

  function automatic void abort_transfer();
    logic [11:0] offset;
    offset = apb_request_addr & 12'hFFC;
    if (apb_request_write && apb_state == APB_ACCESS || apb_request_write && apb_state == APB_SETUP) begin
      if (offset == A_CTRL) begin
        if (!ctrl_unsure && ctrl_new_enable != ctrl_before[0]) begin
          ctrl_other = {31'b0, ctrl_new_enable};
          ctrl_unsure = 1'b1;
        end
        if (writes_clear(apb_request_data, apb_request_strb)) begin
          for (int i = 0; i < 8; i++) count_low[i] = 0;
        end
        settle_enable();
      end else if (offset == A_STATUS) begin
        status_low &= ~status_clear_mask(apb_request_data, apb_request_strb);
      end
    end
    ctrl_write_open = 1'b0;
    apb_state = APB_IDLE;
    apb_ending = 1'b0;
    apb_result_aborted = 1'b1;
    apb_result_error = 1'b0;
    apb_result_phases = apb_phases;
    drive_apb_idle();
    apb_completed += 1 + apb_queue.size();
    apb_queue.delete();
  endfunction

  // APB STEP
  // Runs a quarter period after each pclk edge, like the core step.
  function automatic void apb_step();
    realtime edge_time;
    bit first_edge;
    bit access;
    edge_time = $realtime - 0.25 * pclk_period;
    pclk_cycle++;
    first_edge = 1'b0;
    // E1 may come one edge late after an assertion close to an edge. A
    // pready still high at the third edge shows that it has.
    if (presetn_fall_pending && presetn_fall_time < edge_time) begin
      apb_assert_edges++;
      if (apb_assert_edges == RESET_EDGE) first_edge = !(presetn_fall_close && apb_pready === 1'b1);
      else if (apb_assert_edges > RESET_EDGE) first_edge = 1'b1;
      if (first_edge) begin
        presetn_fall_pending = 1'b0;
        apb_phase = PHASE_RESET;
        apb_reset_edge = pclk_cycle;
        // The master leaves its transfer at E1 like a master with a
        // synchronous reset, so the slave still sees it at that edge.
        if (apb_state != APB_IDLE && !apb_ending) abort_transfer();
      end
    end else if (apb_phase == PHASE_RESET) begin
      if (presetn === 1'b1 && presetn_rise_time < edge_time && presetn_rise_time > presetn_fall_time) begin
        apb_phase = PHASE_RELEASE;
        apb_release_edges = 1;
        apb_release_edge = pclk_cycle;
        apb_checks_on = 1'b1;
      end
    end else if (apb_phase == PHASE_RELEASE) begin
      apb_release_edges++;
      if (apb_release_edges == OPEN_EDGE) apb_phase = PHASE_RUN;
    end

    // Master
    if (apb_state == APB_ACCESS && apb_ending) begin
      finish_transfer();
      apb_state = APB_IDLE;
      apb_ending = 1'b0;
      apb_result_aborted = 1'b0;
      drive_apb_idle();
      apb_completed++;
    end else if (apb_state == APB_SETUP) begin
      apb_state = APB_ACCESS;
      apb_penable = 1'b1;
    end
    if (apb_state == APB_IDLE && apb_queue.size() > 0 &&
        (apb_phase == PHASE_RUN || apb_phase == PHASE_RELEASE && apb_release_edges >= OPEN_EDGE - 1)) begin
      start_transfer();
    end

    // Checks
    access = apb_state == APB_ACCESS;
    if (access) apb_phases++;
    if (apb_checks_on) begin
      if (!access && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        report_error($sformatf("apb_pready %b apb_pslverr %b outside an access phase", apb_pready, apb_pslverr));
      if (access && apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
        report_error("apb_pslverr high in an access phase that does not end");
      if (access && apb_pready === 1'b1 && !apb_pwrite && apb_pslverr === 1'b0) begin
        prdata_held = apb_prdata;
      end else if (apb_phase != PHASE_RUN && pclk_cycle == apb_reset_edge) begin
        if (apb_prdata !== prdata_held && apb_prdata !== '0) report_error("apb_prdata neither held nor zero at E1");
        prdata_held = apb_prdata;
      end else if (apb_phase != PHASE_RUN) begin
        if (apb_prdata !== '0) report_error($sformatf("apb_prdata 0x%08h in APB reset", apb_prdata));
        prdata_held = '0;
      end else if (apb_prdata !== prdata_held) begin
        report_error($sformatf("apb_prdata changed to 0x%08h from 0x%08h outside a read end", apb_prdata, prdata_held));
        prdata_held = apb_prdata;
      end
    end
    if (access && apb_pready === 1'b1) begin
      apb_ending = 1'b1;
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_result_phases = apb_phases;
    end else if (access && apb_phases > 24) begin
      report_error($sformatf("APB transfer to 0x%03h never ends", apb_request_addr));
      apb_state = APB_IDLE;
      apb_result_aborted = 1'b1;
      drive_apb_idle();
      apb_completed++;
    end
  endfunction

  // Queues a transfer and returns its ticket; a transfer that is queued
  // while another runs follows it with no idle cycle.
  function automatic int apb_post(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    apb_queue.push_back(request);
    apb_posted++;
    return apb_posted - 1;
  endfunction
