`timescale 1ns/1ps

module x_after_reset_tb;

  // INPUTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          pclk = 1'b0;
  reg          presetn = 1'b0;
  reg          iss_valid = 1'b0;
  reg  [63:0]  iss_op = 64'h0;
  reg          lr_valid = 1'b0;
  reg  [2:0]   lr_warp = 3'h0;
  reg  [5:0]   lr_reg = 6'h0;
  reg  [511:0] lr_data = 512'h0;
  reg          wb_valid = 1'b0;
  reg  [2:0]   wb_warp = 3'h0;
  reg  [5:0]   wb_reg = 6'h0;
  reg  [511:0] wb_data = 512'h0;
  reg  [11:0]  apb_paddr = 12'h0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'h0;
  reg  [3:0]   apb_pstrb = 4'h0;
  reg  [2:0]   apb_pprot = 3'h0;
  reg          scan_en = 1'b0;
  reg  [16:0]  scan_in = 17'h0;

  // OUTPUTS
  wire         iss_ready;
  wire [15:0]  iss_busy;
  wire         lr_ready;
  wire         dsp_valid;
  wire [2:0]   dsp_warp;
  wire [5:0]   dsp_dst;
  wire [2:0]   dsp_kind;
  wire [31:0]  dsp_info;
  wire [511:0] dsp_src_a;
  wire [511:0] dsp_src_b;
  wire [511:0] dsp_src_c;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;

  poyang_rf dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .iss_valid(iss_valid), .iss_op(iss_op), .iss_ready(iss_ready), .iss_busy(iss_busy),
    .lr_valid(lr_valid), .lr_warp(lr_warp), .lr_reg(lr_reg), .lr_data(lr_data), .lr_ready(lr_ready),
    .wb_valid(wb_valid), .wb_warp(wb_warp), .wb_reg(wb_reg), .wb_data(wb_data),
    .dsp_valid(dsp_valid), .dsp_warp(dsp_warp), .dsp_dst(dsp_dst), .dsp_kind(dsp_kind), .dsp_info(dsp_info),
    .dsp_src_a(dsp_src_a), .dsp_src_b(dsp_src_b), .dsp_src_c(dsp_src_c),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #3.83;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // CHECK
  wire [113:0] control = {iss_ready, iss_busy, lr_ready, dsp_valid, dsp_warp, dsp_dst, dsp_kind, dsp_info,
                          apb_pready, apb_pslverr, apb_prdata, scan_out};

  integer failures = 0;

  task check_control;
    begin
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X after reset at %0t: iss_ready %b iss_busy %b lr_ready %b dsp_valid %b dsp_warp %b dsp_dst %b dsp_kind %b dsp_info %h apb_pready %b apb_pslverr %b apb_prdata %h scan_out %b",
                   $time, iss_ready, iss_busy, lr_ready, dsp_valid, dsp_warp, dsp_dst, dsp_kind, dsp_info,
                   apb_pready, apb_pslverr, apb_prdata, scan_out);
      end
    end
  endtask

  initial begin
    #66.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    #100.0;
    repeat (40) begin
      @(posedge clk);
      #0.25;
      check_control;
    end
    if (failures != 0) begin
      $display("X_AFTER_RESET FAIL: %0d samples with an unknown control output", failures);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("X_AFTER_RESET PASS");
    $finish;
  end

endmodule

// The kit models its clock gate in the RVT library only, so the LVT cell that
// the RTL names is mapped onto it here.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
