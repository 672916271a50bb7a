// One register bank: request register, write-data select and the lo and hi macros.
module rf_bank (
    input          clk,
    input          logic_rst,

    input          req_ce,
    input          req_wb,          // write from the write-back stage
    input          req_lr,          // write from the load-return stage
    input  [5:0]   req_addr,

    input  [511:0] wb_data,
    input  [511:0] lr_data,
    output [511:0] rdata
);

    // REQUEST REGISTER
    reg       ce;
    reg       write_wb;
    reg       write_lr;
    reg [5:0] addr;

    always @(posedge clk) begin
        if (logic_rst) begin
            ce <= 1'b0;
            write_wb <= 1'b0;
            write_lr <= 1'b0;
        end else begin
            ce <= req_ce;
            write_wb <= req_wb;
            write_lr <= req_lr;
        end
    end

    always @(posedge clk) begin
        addr <= req_addr;
    end

    // WRITE DATA
    // Each 32-bit lane slice has its own pair of select flops, so that no
    // select net fans out to more than 32 AND-OR cells. The copies carry
    // keep, because synthesis otherwise merges them back into one pair.
    wire         we = write_wb | write_lr;
    wire [511:0] wdata;

    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
            (* keep *) reg select_wb;
            (* keep *) reg select_lr;

            (* keep *) always @(posedge clk) begin
                select_wb <= req_wb & ~logic_rst;
                select_lr <= req_lr & ~logic_rst;
            end

            assign wdata[32*slice +: 32] = ({32{select_wb}} & wb_data[32*slice +: 32]) |
                                           ({32{select_lr}} & lr_data[32*slice +: 32]);
        end
    endgenerate

    // MACROS
    rf_sram_64x256 u_sram_lo (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[255:0]),
        .rdata (rdata[255:0])
    );

    rf_sram_64x256 u_sram_hi (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[511:256]),
        .rdata (rdata[511:256])
    );

endmodule
