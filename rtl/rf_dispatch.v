// Dispatch register: instruction fields and the three operands to the lanes.
module rf_dispatch #(
    parameter NUM_COLLECTORS = 2
) (
    input                             clk,
    input                             logic_rst,
    input                             open_next,
    input                             scan_en,

    input                             ctl_valid,
    input      [NUM_COLLECTORS-1:0]   ctl_cid,
    input      [2:0]                  ctl_warp,
    input      [5:0]                  ctl_dst,
    input      [2:0]                  ctl_kind,
    input      [31:0]                 ctl_info,
    input      [2:0]                  ctl_used,
    input      [1536*NUM_COLLECTORS-1:0] operands,

    output reg                        dsp_valid,
    output reg [2:0]                  dsp_warp,
    output reg [5:0]                  dsp_dst,
    output reg [2:0]                  dsp_kind,
    output reg [31:0]                 dsp_info,
    output     [511:0]                dsp_src_a,
    output     [511:0]                dsp_src_b,
    output     [511:0]                dsp_src_c
);

    wire dispatch = ctl_valid & open_next;

    // FIELDS
    always @(posedge clk) begin
        dsp_valid <= dispatch;
    end

    always @(posedge clk) begin
        if (logic_rst) begin
            dsp_warp <= 3'd0;
            dsp_dst <= 6'd0;
            dsp_kind <= 3'd0;
            dsp_info <= 32'd0;
        end else if (dispatch) begin
            dsp_warp <= ctl_warp;
            dsp_dst <= ctl_dst;
            dsp_kind <= ctl_kind;
            dsp_info <= ctl_info;
        end
    end

    // COLLECTOR SELECT
    reg [1535:0] selected;
    integer collector;

    always @(*) begin
        selected = 1536'd0;
        for (collector = 0; collector < NUM_COLLECTORS; collector = collector + 1)
            selected = selected | ({1536{ctl_cid[collector]}} & operands[1536*collector +: 1536]);
    end

    // OPERANDS
    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
            wire       clk_a;
            wire       clk_b;
            wire       clk_c;
            reg [31:0] src_a;
            reg [31:0] src_b;
            reg [31:0] src_c;

            rf_clock_gate u_gate_a (
                .clk       (clk),
                .enable    (dispatch & ctl_used[0]),
                .scan_en   (scan_en),
                .gated_clk (clk_a)
            );

            rf_clock_gate u_gate_b (
                .clk       (clk),
                .enable    (dispatch & ctl_used[1]),
                .scan_en   (scan_en),
                .gated_clk (clk_b)
            );

            rf_clock_gate u_gate_c (
                .clk       (clk),
                .enable    (dispatch & ctl_used[2]),
                .scan_en   (scan_en),
                .gated_clk (clk_c)
            );

            always @(posedge clk_a) begin
                src_a <= selected[32*slice +: 32];
            end

            always @(posedge clk_b) begin
                src_b <= selected[512+32*slice +: 32];
            end

            always @(posedge clk_c) begin
                src_c <= selected[1024+32*slice +: 32];
            end

            assign dsp_src_a[32*slice +: 32] = src_a;
            assign dsp_src_b[32*slice +: 32] = src_b;
            assign dsp_src_c[32*slice +: 32] = src_c;
        end
    endgenerate

endmodule
