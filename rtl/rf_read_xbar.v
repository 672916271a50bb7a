// Three read ports, each an 8:1 select of the banks' read data.
module rf_read_xbar (
    input               clk,
    input      [23:0]   read_sel,     // one-hot bank per port, registered at the grant edge
    input      [4095:0] bank_data,
    output     [1535:0] read_data     // ports {c, b, a}
);

    // SELECT REGISTERS AND PORTS
    // Each 32-bit lane slice has its own copy of the select register, so
    // that no select net runs the length of the datapath band. The copies
    // carry keep, because synthesis otherwise merges them back into one.
    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
            (* keep *) reg [23:0] select;
            reg [95:0] data;

            (* keep *) always @(posedge clk) begin
                select <= read_sel;
            end

            integer port;
            integer bank;

            always @(*) begin
                data = 96'd0;
                for (port = 0; port < 3; port = port + 1)
                    for (bank = 0; bank < 8; bank = bank + 1)
                        data[32*port +: 32] = data[32*port +: 32] | ({32{select[8*port+bank]}} & bank_data[512*bank+32*slice +: 32]);
            end

            assign read_data[32*slice +: 32] = data[31:0];
            assign read_data[512+32*slice +: 32] = data[63:32];
            assign read_data[1024+32*slice +: 32] = data[95:64];
        end
    endgenerate

endmodule
