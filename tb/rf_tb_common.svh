  // REPORTING
  function automatic void report_error(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors == 30) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) report_error($sformatf("%s: seen %0d, expected %0d", what, seen, wanted));
  endfunction

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // Stop early once a run is clearly broken, so that mutant runs stay short.
  always @(errors) if (errors >= 40) finish_bench();

  // RANDOM NUMBERS
  // An own generator keeps a run the same when the simulator reseeds $urandom.
  longint unsigned rng_state = 64'h1;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // INSTRUCTION FIELDS
  // Helpers that touch no bench state carry no_inline_task, so that Verilator
  // compiles each once instead of at every call.
  localparam logic [2:0] KIND_NONE = 3'b000;
  localparam logic [2:0] KIND_WRITE = 3'b001;

  function automatic logic [2:0] load_kind(int registers);
    /* verilator no_inline_task */
    return {1'b1, 2'(registers - 1)};
  endfunction

  function automatic logic [63:0] make_op(int warp, logic [2:0] dkind, int dst, int nsrc,
                                          int src_a, int src_b, int src_c, logic [31:0] info);
    /* verilator no_inline_task */
    return {3'(warp), dkind, 6'(dst), 2'(nsrc), 6'(src_c), 6'(src_b), 6'(src_a), info};
  endfunction

  function automatic int op_source(logic [63:0] op, int index);
    /* verilator no_inline_task */
    return int'(op[32 + 6 * index +: 6]);
  endfunction

  function automatic int op_sources(logic [63:0] op);
    /* verilator no_inline_task */
    return int'(op[51:50]);
  endfunction

  function automatic int op_dst(logic [63:0] op);
    /* verilator no_inline_task */
    return int'(op[57:52]);
  endfunction

  function automatic int op_warp(logic [63:0] op);
    /* verilator no_inline_task */
    return int'(op[63:61]);
  endfunction

  function automatic int op_loads(logic [63:0] op);
    /* verilator no_inline_task */
    return op[60] ? int'(op[59:58]) + 1 : 0;
  endfunction

  function automatic bit op_writes(logic [63:0] op);
    /* verilator no_inline_task */
    return !op[60] && op[58];
  endfunction

  function automatic logic [2:0] op_kind(logic [63:0] op);
    /* verilator no_inline_task */
    return op[60] ? op[60:58] : {2'b00, op[58]};
  endfunction

  function automatic int bank_of(int number);
    /* verilator no_inline_task */
    return 4 * (number & 1) + ((number >> 1) & 3);
  endfunction

  function automatic int register_at(int group, int bank, int row);
    /* verilator no_inline_task */
    return group + 2 * bank + 8 * row;
  endfunction

  // DATA
  function automatic logic [511:0] pattern(int a, int b, int c);
    /* verilator no_inline_task */
    logic [511:0] result;
    logic [31:0] x;
    for (int lane = 0; lane < 16; lane++) begin
      x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D ^ 32'(lane + 1) * 32'h27D4_EB2F;
      x ^= x >> 15;
      x *= 32'h2C1B_3C6D;
      x ^= x >> 12;
      x *= 32'h297A_2D39;
      x ^= x >> 15;
      result[32 * lane +: 32] = x;
    end
    return result;
  endfunction

  function automatic logic [511:0] lane_sum(logic [511:0] a, logic [511:0] b);
    /* verilator no_inline_task */
    logic [511:0] result;
    for (int lane = 0; lane < 16; lane++) result[32 * lane +: 32] = a[32 * lane +: 32] + b[32 * lane +: 32];
    return result;
  endfunction

  function automatic logic [511:0] replicate(logic [31:0] word);
    /* verilator no_inline_task */
    return {16{word}};
  endfunction
