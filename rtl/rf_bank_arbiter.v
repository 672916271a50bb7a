// Bank grants for writes and source reads, waiting reads and the collector control pipeline.
module rf_bank_arbiter #(
    parameter NUM_COLLECTORS = 2
) (
    input                           clk,
    input                           logic_rst,

    // issue head
    input                           bind_head,
    input      [31:0]               head_info,
    input      [2:0]                head_warp,
    input      [5:0]                head_dst,
    input      [2:0]                head_kind,
    input      [2:0]                head_used,
    input      [2:0]                head_lead,
    input      [2:0]                head_follow,
    input      [2:0]                head_conflict,
    input      [23:0]               head_bank,
    input      [8:0]                head_row,

    // write requests
    input                           wb_valid,
    input      [2:0]                wb_warp,
    input      [5:0]                wb_reg,
    input                           lr_valid,
    input      [2:0]                lr_warp,
    input      [5:0]                lr_reg,
    output                          lr_grant,

    output reg                      wait_any,
    output                          pair_hold,
    output     [1:0]                ev_read_retry,

    // bank requests, registered in each bank
    output     [7:0]                bank_ce,
    output     [7:0]                bank_wb,
    output     [7:0]                bank_lr,
    output     [47:0]               bank_addr,

    // read landing
    output reg [23:0]               read_sel,
    output reg [3*NUM_COLLECTORS-1:0] land,

    // dispatch control
    output reg                      ctl_valid,
    output reg [NUM_COLLECTORS-1:0] ctl_cid,
    output reg [2:0]                ctl_warp,
    output reg [5:0]                ctl_dst,
    output reg [2:0]                ctl_kind,
    output reg [31:0]               ctl_info,
    output reg [2:0]                ctl_used
);

    // BOUND INSTRUCTION
    reg                      bound_valid;
    reg [NUM_COLLECTORS-1:0] bound_cid;
    reg [31:0]               bound_info;
    reg [2:0]                bound_warp;
    reg [5:0]                bound_dst;
    reg [2:0]                bound_kind;
    reg [2:0]                bound_used;
    reg [2:0]                bound_follow;
    reg [2:0]                bound_conflict;
    reg [23:0]               bound_bank;
    reg [8:0]                bound_row;
    reg [2:0]                waiting;     // leader reads still to be granted

    wire [NUM_COLLECTORS-1:0] next_cid;

    // SOURCE SELECT
    wire        go = wait_any | bind_head;
    wire [2:0]  want = wait_any ? waiting : head_lead;
    wire [2:0]  follow = wait_any ? bound_follow : head_follow;
    wire [2:0]  conflict = wait_any ? bound_conflict : head_conflict;
    wire [23:0] bank = wait_any ? bound_bank : head_bank;
    wire [8:0]  row = wait_any ? bound_row : head_row;
    wire [2:0]  warp = wait_any ? bound_warp : head_warp;
    wire [NUM_COLLECTORS-1:0] cid = wait_any ? bound_cid : next_cid;

    wire [7:0] bank_a = bank[7:0];
    wire [7:0] bank_b = bank[15:8];
    wire [7:0] bank_c = bank[23:16];

    // WRITES
    wire [7:0] wb_bank = {8{wb_valid}} & (8'd1 << {wb_reg[0], wb_reg[2:1]});
    wire [7:0] lr_bank = {8{lr_valid}} & (8'd1 << {lr_reg[0], lr_reg[2:1]});
    wire [7:0] taken = wb_bank | lr_bank;

    wire [7:0] lr_take = lr_bank & ~wb_bank;

    assign lr_grant = |lr_take;

    // READS
    wire [2:0] grant;
    assign grant[0] = want[0] & ~|(bank_a & taken);
    assign grant[1] = want[1] & ~|(bank_b & taken) & ~(conflict[0] & want[0]);
    assign grant[2] = want[2] & ~|(bank_c & taken) & ~(conflict[1] & want[0]) & ~(conflict[2] & want[1]);

    wire [2:0] fire;
    assign fire[0] = grant[0];
    assign fire[1] = follow[0] ? grant[0] : grant[1];
    assign fire[2] = follow[1] ? grant[0] : (follow[2] ? grant[1] : grant[2]);

    wire [7:0] read_bank = ({8{grant[0]}} & bank_a) | ({8{grant[1]}} & bank_b) | ({8{grant[2]}} & bank_c);
    wire [2:0] waiting_next = {3{go}} & want & ~grant;

    // BANK REQUESTS
    assign bank_ce = taken | ({8{go}} & read_bank);
    assign bank_wb = wb_bank;
    assign bank_lr = lr_take;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_addr
            assign bank_addr[6*index +: 6] = wb_bank[index] ? {wb_warp, wb_reg[5:3]} :
                                             lr_bank[index] ? {lr_warp, lr_reg[5:3]} :
                                             (want[0] & bank_a[index]) ? {warp, row[2:0]} :
                                             (want[1] & bank_b[index]) ? {warp, row[5:3]} :
                                             {warp, row[8:6]};
        end
    endgenerate

    // WAITING READS
    always @(posedge clk) begin
        if (logic_rst) begin
            waiting <= 3'd0;
            wait_any <= 1'b0;
            bound_valid <= 1'b0;
        end else begin
            waiting <= waiting_next;
            wait_any <= |waiting_next;
            bound_valid <= bind_head | (bound_valid & wait_any);
        end
    end

    assign ev_read_retry = {1'b0, waiting[0]} + {1'b0, waiting[1]} + {1'b0, waiting[2]};

    // the bound register follows the head until reads wait, so no load enable hangs on bind_head
    always @(posedge clk) begin
        if (~wait_any) begin
            bound_cid <= next_cid;
            bound_info <= head_info;
            bound_warp <= head_warp;
            bound_dst <= head_dst;
            bound_kind <= head_kind;
            bound_used <= head_used;
            bound_follow <= head_follow;
            bound_conflict <= head_conflict;
            bound_bank <= head_bank;
            bound_row <= head_row;
        end
    end

    // LANDING
    reg [NUM_COLLECTORS-1:0] read_cid;

    always @(posedge clk) begin
        read_sel <= {{8{go & fire[2]}} & bank_c, {8{go & fire[1]}} & bank_b, {8{go & fire[0]}} & bank_a};
        read_cid <= cid;
    end

    genvar collector;
    generate
        for (collector = 0; collector < NUM_COLLECTORS; collector = collector + 1) begin : g_land
            always @(posedge clk) begin
                land[3*collector] <= read_cid[collector] & |read_sel[7:0];
                land[3*collector+1] <= read_cid[collector] & |read_sel[15:8];
                land[3*collector+2] <= read_cid[collector] & |read_sel[23:16];
            end
        end
    endgenerate

    // COLLECTOR TURN
    generate
        if (NUM_COLLECTORS == 1) begin : g_single
            reg pair_wait;

            // hold the head for one cycle after a bind or a retry grant
            always @(posedge clk) begin
                if (logic_rst)
                    pair_wait <= 1'b0;
                else
                    pair_wait <= bind_head | (wait_any & |grant);
            end

            assign pair_hold = pair_wait;
            assign next_cid = 1'b1;
        end else begin : g_turn
            reg [NUM_COLLECTORS-1:0] turn;

            always @(posedge clk) begin
                if (logic_rst)
                    turn <= {{(NUM_COLLECTORS-1){1'b0}}, 1'b1};
                else if (bind_head)
                    turn <= {turn[NUM_COLLECTORS-2:0], turn[NUM_COLLECTORS-1]};
            end

            assign pair_hold = 1'b0;
            assign next_cid = turn;
        end
    endgenerate

    // CONTROL PIPELINE
    reg                      stage_valid;
    reg [NUM_COLLECTORS-1:0] stage_cid;
    reg [31:0]               stage_info;
    reg [2:0]                stage_warp;
    reg [5:0]                stage_dst;
    reg [2:0]                stage_kind;
    reg [2:0]                stage_used;

    always @(posedge clk) begin
        if (logic_rst) begin
            stage_valid <= 1'b0;
            ctl_valid <= 1'b0;
        end else begin
            stage_valid <= bound_valid & ~wait_any;
            ctl_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        stage_cid <= bound_cid;
        stage_info <= bound_info;
        stage_warp <= bound_warp;
        stage_dst <= bound_dst;
        stage_kind <= bound_kind;
        stage_used <= bound_used;
        ctl_cid <= stage_cid;
        ctl_info <= stage_info;
        ctl_warp <= stage_warp;
        ctl_dst <= stage_dst;
        ctl_kind <= stage_kind;
        ctl_used <= stage_used;
    end

endmodule
