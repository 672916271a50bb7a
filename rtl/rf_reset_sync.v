// Reset synchronizer that asserts at once and releases through two flops.

module rf_reset_sync (
  input  clk,
  input  rst_n,
  output open_next,
  output port_open,
  output logic_rst
);

  reg stage1;
  reg stage2;
  reg seen_meta;
  reg seen_sync;
  reg logic_rst_q;
  reg logic_rst_d;
  reg port_open_q;

  // SYNCHRONIZER
  // Only these two flops have an asynchronous reset, and they stay out of
  // the scan chains.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // ASSERTION SYNCHRONIZER
  // stage2 falls at any time when the reset asserts, so two plain flops take
  // it into the domain before any ready or reset flop samples it. Ready and
  // logic reset then follow one registered signal and always fall in order.
  always @(posedge clk) begin
    seen_meta <= ~stage2;
    seen_sync <= seen_meta;
  end

  wire seen = seen_sync;  // reset asserted, or not yet released

  // LOGIC RESET AND PORT OPENING
  always @(posedge clk) begin
    logic_rst_q <= seen;
    logic_rst_d <= logic_rst_q;
    port_open_q <= open_next;
  end

  // Ready flops take open_next in their AND term, so they fall at the first
  // edge of a reset and rise one edge after the logic leaves it.
  assign open_next = ~(seen | logic_rst_q | logic_rst_d);
  assign port_open = port_open_q;
  assign logic_rst = logic_rst_q;

endmodule
