`timescale 1ns/1ps

module poyang_rf_tb;

  // PORTS
  // Variables that the test sequences set carry the public pragma. Verilator
  // otherwise drops a write from a class task when a loop that waits follows
  // it before the next write.
  logic         clk = 1'b0;
  logic         rst_n /* verilator public_flat_rw */ = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn /* verilator public_flat_rw */ = 1'b0;
  logic         iss_valid = 1'b0;
  logic [63:0]  iss_op = '0;
  logic         iss_ready;
  logic [15:0]  iss_busy;
  logic         lr_valid = 1'b0;
  logic [2:0]   lr_warp = '0;
  logic [5:0]   lr_reg = '0;
  logic [511:0] lr_data = '0;
  logic         lr_ready;
  logic         wb_valid = 1'b0;
  logic [2:0]   wb_warp = '0;
  logic [5:0]   wb_reg = '0;
  logic [511:0] wb_data = '0;
  logic         dsp_valid;
  logic [2:0]   dsp_warp;
  logic [5:0]   dsp_dst;
  logic [2:0]   dsp_kind;
  logic [31:0]  dsp_info;
  logic [511:0] dsp_src_a;
  logic [511:0] dsp_src_b;
  logic [511:0] dsp_src_c;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  // DESIGN
  // A build for another collector count defines RF_COLLECTORS and runs with
  // the matching +collectors plusarg. Sign-off builds never define it.
`ifdef RF_COLLECTORS
  poyang_rf #(.NUM_COLLECTORS(`RF_COLLECTORS)) dut (.*);
`else
  poyang_rf dut (.*);
`endif

  // RUN SETTINGS
  real         clk_period = 1.0;          // ns, from +period_ns
  real         pclk_period = 10.0;
  real         pclk_offset = 3.83;        // first pclk rise, away from every clk edge
  string       test_name = "workload";
  int          seed = 1;
  int          collectors = 2;
  int          loop_slots = 16;           // sustained workload loop length, from +loop
  int          errors = 0;
  bit          finished = 1'b0;
  longint      cycle = 0;                 // rising clk edges so far
  longint      pclk_cycle = 0;            // rising pclk edges so far
  event        core_tick;
  event        apb_tick;

  `include "rf_tb_common.svh"
  `include "rf_tb_model.svh"
  `include "rf_tb_apb.svh"
  `include "rf_tb_traffic.svh"
  `include "rf_tb_tests.svh"

  // SAMPLING PROCESSES
  initial begin
    forever begin
      @(posedge clk);
      #(0.25 * clk_period);
      core_step();
      -> core_tick;
    end
  end

  initial begin
    forever begin
      @(posedge pclk);
      #(0.25 * pclk_period);
      apb_step();
      -> apb_tick;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns());
    report_error($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
    finish_bench();
  end

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
`ifdef RF_COLLECTORS
    collectors = `RF_COLLECTORS;
`endif
    void'($value$plusargs("collectors=%d", collectors));
    void'($value$plusargs("loop=%d", loop_slots));
    if (loop_slots != 16 && loop_slots != 8) begin
      report_error($sformatf("no workload loop of %0d instructions", loop_slots));
      loop_slots = 16;
    end
    keep_stale_loads = $test$plusargs("keep_stale_loads");
    rng_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h9E37_79B9_7F4A_7C15;
    rng_state = (rng_state ^ (rng_state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    rng_state = (rng_state ^ (rng_state >> 27)) * 64'h94D0_49BB_1331_11EB;
    rng_state = rng_state ^ (rng_state >> 31);
    if (rng_state == 0) rng_state = 1;

    // Clocks
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
    join_none

    #1;
    $display("poyang_rf_tb: test %s, seed %0d, clk %.3f ns, %0d collectors, loop of %0d", test_name, seed, clk_period,
             collectors, loop_slots);
    if (test_name == "workload") Tests::queue_workload_setup();
    Tests::start_resets();
    case (test_name)
      "workload": Tests::test_workload();
      "issue":    Tests::test_issue();
      "loads":    Tests::test_loads();
      "apb":      Tests::test_apb();
      "reset":    Tests::test_reset();
      "random":   Tests::test_random();
      "bind_order": Tests::test_bind_order();
      "reset_pending": Tests::test_reset_pending();
      "reset_edge": Tests::test_reset_edge();
      "count_long": Tests::test_count_long();
      default:    report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
