// Two-entry issue buffer with instruction decode and the stage C bind decision.
module rf_issue (
    input             clk,
    input             logic_rst,
    input             open_next,

    input             iss_valid,
    input      [63:0] iss_op,
    output reg        iss_ready,

    input      [15:0] busy,
    input      [63:0] count_high,      // bit 4p+k: pair p has no room for k+1 more registers
    input             wait_any,
    input             pair_hold,

    output            head_valid,
    output            collision,
    output            ceiling,
    output            bind_head,

    output     [31:0] head_info,
    output     [2:0]  head_warp,
    output     [5:0]  head_dst,
    output     [2:0]  head_kind,       // dkind, with reserved codes cleared
    output     [1:0]  head_extra,      // registers of a load minus one
    output     [2:0]  head_used,       // operand ports c, b, a
    output     [2:0]  head_lead,       // ports that issue their own read
    output     [2:0]  head_follow,     // {c rides b, c rides a, b rides a}
    output     [2:0]  head_conflict,   // same bank, different register: {bc, ac, ab}
    output     [23:0] head_bank,       // one-hot physical bank per port
    output     [8:0]  head_row,        // r[5:3] per port
    output     [15:0] head_target,     // warp and group of a load
    output            head_group       // group of src_a
);

    // FIELDS
    wire [31:0] op_info  = iss_op[31:0];
    wire [5:0]  op_src_a = iss_op[37:32];
    wire [5:0]  op_src_b = iss_op[43:38];
    wire [5:0]  op_src_c = iss_op[49:44];
    wire [1:0]  op_nsrc  = iss_op[51:50];
    wire [5:0]  op_dst   = iss_op[57:52];
    wire [2:0]  op_dkind = iss_op[60:58];
    wire [2:0]  op_warp  = iss_op[63:61];

    // DECODE
    wire       op_load = op_dkind[2];
    wire       op_write_back = ~op_dkind[2] & op_dkind[0];
    wire [2:0] op_used = {op_nsrc == 2'd3, op_nsrc[1], op_nsrc != 2'd0};

    wire       op_b_rides_a = op_used[1] & (op_src_b == op_src_a);
    wire       op_c_rides_a = op_used[2] & (op_src_c == op_src_a);
    wire       op_c_rides_b = op_used[2] & (op_src_c == op_src_b) & ~op_c_rides_a;
    wire [2:0] op_follow = {op_c_rides_b, op_c_rides_a, op_b_rides_a};
    wire [2:0] op_lead = op_used & {~op_c_rides_a & ~op_c_rides_b, ~op_b_rides_a, 1'b1};

    wire [2:0] op_conflict;
    assign op_conflict[0] = op_src_b[2:0] == op_src_a[2:0];
    assign op_conflict[1] = op_src_c[2:0] == op_src_a[2:0];
    assign op_conflict[2] = op_src_c[2:0] == op_src_b[2:0];

    // physical bank 4g+b, with g = r[0] and b = r[2:1]
    wire [7:0] op_bank_a = 8'd1 << {op_src_a[0], op_src_a[2:1]};
    wire [7:0] op_bank_b = 8'd1 << {op_src_b[0], op_src_b[2:1]};
    wire [7:0] op_bank_c = 8'd1 << {op_src_c[0], op_src_c[2:1]};

    wire [1:0] op_groups;
    assign op_groups[0] = (op_used[0] & ~op_src_a[0]) | (op_used[1] & ~op_src_b[0]) | (op_used[2] & ~op_src_c[0]) | (op_write_back & ~op_dst[0]);
    assign op_groups[1] = (op_used[0] & op_src_a[0]) | (op_used[1] & op_src_b[0]) | (op_used[2] & op_src_c[0]) | (op_write_back & op_dst[0]);

    wire [7:0]  op_warp_hot = 8'd1 << op_warp;
    wire [15:0] op_mask;
    wire [15:0] op_target;

    genvar warp;
    generate
        for (warp = 0; warp < 8; warp = warp + 1) begin : g_warp
            assign op_mask[2*warp] = op_warp_hot[warp] & op_groups[0];
            assign op_mask[2*warp+1] = op_warp_hot[warp] & op_groups[1];
            assign op_target[2*warp] = op_warp_hot[warp] & op_load & ~op_dst[0];
            assign op_target[2*warp+1] = op_warp_hot[warp] & op_load & op_dst[0];
        end
    endgenerate

    wire [2:0] op_kind = op_load ? op_dkind : {2'b00, op_write_back};

    wire [89:0] entry = {op_info, op_warp, op_dst, op_kind,
                         op_used, op_lead, op_follow, op_conflict,
                         op_bank_c, op_bank_b, op_bank_a, op_src_c[5:3], op_src_b[5:3], op_src_a[5:3],
                         op_src_a[0]};
    wire [33:0] check = {op_dkind[1:0], op_mask, op_target};

    // BUFFER
    reg [89:0]  slot_0;
    reg [89:0]  slot_1;
    reg [33:0]  check_0;
    reg [33:0]  check_1;
    reg         write_ptr;
    reg         read_ptr;
    reg         held;
    reg         full;

    wire accept = iss_valid & iss_ready;

    always @(posedge clk) begin
        if (accept & ~write_ptr) begin
            slot_0 <= entry;
            check_0 <= check;
        end
        if (accept & write_ptr) begin
            slot_1 <= entry;
            check_1 <= check;
        end
    end

    wire full_next = ~bind_head & (full | (held & accept));

    always @(posedge clk) begin
        if (logic_rst) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            held <= 1'b0;
            full <= 1'b0;
        end else begin
            write_ptr <= write_ptr ^ accept;
            read_ptr <= read_ptr ^ bind_head;
            held <= accept | full | (held & ~bind_head);
            full <= full_next;
        end
    end

    always @(posedge clk) begin
        iss_ready <= open_next & ~full_next;
    end

    // HEAD
    wire [89:0] head = read_ptr ? slot_1 : slot_0;

    assign {head_info, head_warp, head_dst, head_kind,
            head_used, head_lead, head_follow, head_conflict,
            head_bank, head_row, head_group} = head;

    assign {head_extra, head_target} = read_ptr ? {check_1[33:32], check_1[15:0]} : {check_0[33:32], check_0[15:0]};
    assign head_valid = held;

    // BIND CHECK
    // both entries are checked and the read pointer picks the result, which keeps it off the long path
    wire [15:0] no_room_0;
    wire [15:0] no_room_1;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
            wire [3:0] high = count_high[4*pair +: 4];

            assign no_room_0[pair] = high[check_0[33:32]];
            assign no_room_1[pair] = high[check_1[33:32]];
        end
    endgenerate

    wire collision_0 = |(check_0[31:16] & busy);
    wire collision_1 = |(check_1[31:16] & busy);
    wire ceiling_0 = |(check_0[15:0] & no_room_0);
    wire ceiling_1 = |(check_1[15:0] & no_room_1);

    assign collision = read_ptr ? collision_1 : collision_0;
    assign ceiling = read_ptr ? ceiling_1 : ceiling_0;
    assign bind_head = held & ~collision & ~ceiling & ~wait_any & ~pair_hold;

endmodule
