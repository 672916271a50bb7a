// Poyang-RF register file and operand delivery block.
module poyang_rf #(
    parameter NUM_COLLECTORS = 2
) (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,

    // issue
    input          iss_valid,
    input  [63:0]  iss_op,
    output         iss_ready,
    output [15:0]  iss_busy,

    // load return
    input          lr_valid,
    input  [2:0]   lr_warp,
    input  [5:0]   lr_reg,
    input  [511:0] lr_data,
    output         lr_ready,

    // write-back
    input          wb_valid,
    input  [2:0]   wb_warp,
    input  [5:0]   wb_reg,
    input  [511:0] wb_data,

    // dispatch
    output         dsp_valid,
    output [2:0]   dsp_warp,
    output [5:0]   dsp_dst,
    output [2:0]   dsp_kind,
    output [31:0]  dsp_info,
    output [511:0] dsp_src_a,
    output [511:0] dsp_src_b,
    output [511:0] dsp_src_c,

    // APB4
    input  [11:0]  apb_paddr,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [31:0]  apb_pwdata,
    input  [3:0]   apb_pstrb,
    input  [2:0]   apb_pprot,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    // scan
    input          scan_en,
    input  [16:0]  scan_in,
    output [16:0]  scan_out
);

    // chains are stitched in the layout
    assign scan_out = 17'd0;

    // RESETS
    wire open_next;
    wire port_open;
    wire logic_rst;
    wire apb_open_next;
    wire apb_logic_rst;

    rf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .open_next (open_next),
        .port_open (port_open),
        .logic_rst (logic_rst)
    );

    rf_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n     (presetn),
        .open_next (apb_open_next),
        .port_open (),
        .logic_rst (apb_logic_rst)
    );

    // ISSUE
    wire        ceiling;
    wire [63:0] count_high;
    wire        wait_any;
    wire        pair_hold;
    wire        head_valid;
    wire        collision;
    wire        bind_head;
    wire [31:0] head_info;
    wire [2:0]  head_warp;
    wire [5:0]  head_dst;
    wire [2:0]  head_kind;
    wire [1:0]  head_extra;
    wire [2:0]  head_used;
    wire [2:0]  head_lead;
    wire [2:0]  head_follow;
    wire [2:0]  head_conflict;
    wire [23:0] head_bank;
    wire [8:0]  head_row;
    wire [15:0] head_target;
    wire        head_group;

    rf_issue u_issue (
        .clk           (clk),
        .logic_rst     (logic_rst),
        .open_next     (open_next),
        .iss_valid     (iss_valid),
        .iss_op        (iss_op),
        .iss_ready     (iss_ready),
        .busy          (iss_busy),
        .count_high    (count_high),
        .wait_any      (wait_any),
        .pair_hold     (pair_hold),
        .head_valid    (head_valid),
        .collision     (collision),
        .ceiling       (ceiling),
        .bind_head     (bind_head),
        .head_info     (head_info),
        .head_warp     (head_warp),
        .head_dst      (head_dst),
        .head_kind     (head_kind),
        .head_extra    (head_extra),
        .head_used     (head_used),
        .head_lead     (head_lead),
        .head_follow   (head_follow),
        .head_conflict (head_conflict),
        .head_bank     (head_bank),
        .head_row      (head_row),
        .head_target   (head_target),
        .head_group    (head_group)
    );

    // LOAD TRACKING
    wire       lr_grant;
    wire       lr_req_valid;
    wire [2:0] lr_req_warp;
    wire [5:0] lr_req_reg;
    wire       ev_hold;
    wire       ev_swap_point;
    wire       ev_swap_hold;
    wire       ev_ceiling;
    wire       ev_orphan;
    wire       ev_load_return;

    rf_swap_tracker u_tracker (
        .clk            (clk),
        .logic_rst      (logic_rst),
        .head_valid     (head_valid),
        .bind_head      (bind_head),
        .collision      (collision),
        .head_warp      (head_warp),
        .head_reads     (head_used[0]),
        .head_group     (head_group),
        .head_target    (head_target),
        .head_extra     (head_extra),
        .lr_grant       (lr_grant),
        .lr_warp        (lr_req_warp),
        .lr_group       (lr_req_reg[0]),
        .ceiling        (ceiling),
        .busy           (iss_busy),
        .count_high     (count_high),
        .ev_hold        (ev_hold),
        .ev_swap_point  (ev_swap_point),
        .ev_swap_hold   (ev_swap_hold),
        .ev_ceiling     (ev_ceiling),
        .ev_orphan      (ev_orphan),
        .ev_load_return (ev_load_return)
    );

    // WRITE PATH
    wire         wb_req_valid;
    wire [2:0]   wb_req_warp;
    wire [5:0]   wb_req_reg;
    wire [511:0] wb_stage;
    wire [511:0] lr_stage;

    rf_write_path u_write_path (
        .clk          (clk),
        .logic_rst    (logic_rst),
        .open_next    (open_next),
        .port_open    (port_open),
        .scan_en      (scan_en),
        .wb_valid     (wb_valid),
        .wb_warp      (wb_warp),
        .wb_reg       (wb_reg),
        .wb_data      (wb_data),
        .lr_valid     (lr_valid),
        .lr_warp      (lr_warp),
        .lr_reg       (lr_reg),
        .lr_data      (lr_data),
        .lr_ready     (lr_ready),
        .wb_req_valid (wb_req_valid),
        .wb_req_warp  (wb_req_warp),
        .wb_req_reg   (wb_req_reg),
        .lr_req_valid (lr_req_valid),
        .lr_req_warp  (lr_req_warp),
        .lr_req_reg   (lr_req_reg),
        .lr_grant     (lr_grant),
        .wb_stage     (wb_stage),
        .lr_stage     (lr_stage)
    );

    // ARBITER
    wire [1:0]                  ev_read_retry;
    wire [7:0]                  bank_ce;
    wire [7:0]                  bank_wb;
    wire [7:0]                  bank_lr;
    wire [47:0]                 bank_addr;
    wire [23:0]                 read_sel;
    wire [3*NUM_COLLECTORS-1:0] land;
    wire                        ctl_valid;
    wire [NUM_COLLECTORS-1:0]   ctl_cid;
    wire [2:0]                  ctl_warp;
    wire [5:0]                  ctl_dst;
    wire [2:0]                  ctl_kind;
    wire [31:0]                 ctl_info;
    wire [2:0]                  ctl_used;

    rf_bank_arbiter #(
        .NUM_COLLECTORS (NUM_COLLECTORS)
    ) u_arbiter (
        .clk           (clk),
        .logic_rst     (logic_rst),
        .bind_head     (bind_head),
        .head_info     (head_info),
        .head_warp     (head_warp),
        .head_dst      (head_dst),
        .head_kind     (head_kind),
        .head_used     (head_used),
        .head_lead     (head_lead),
        .head_follow   (head_follow),
        .head_conflict (head_conflict),
        .head_bank     (head_bank),
        .head_row      (head_row),
        .wb_valid      (wb_req_valid),
        .wb_warp       (wb_req_warp),
        .wb_reg        (wb_req_reg),
        .lr_valid      (lr_req_valid),
        .lr_warp       (lr_req_warp),
        .lr_reg        (lr_req_reg),
        .lr_grant      (lr_grant),
        .wait_any      (wait_any),
        .pair_hold     (pair_hold),
        .ev_read_retry (ev_read_retry),
        .bank_ce       (bank_ce),
        .bank_wb       (bank_wb),
        .bank_lr       (bank_lr),
        .bank_addr     (bank_addr),
        .read_sel      (read_sel),
        .land          (land),
        .ctl_valid     (ctl_valid),
        .ctl_cid       (ctl_cid),
        .ctl_warp      (ctl_warp),
        .ctl_dst       (ctl_dst),
        .ctl_kind      (ctl_kind),
        .ctl_info      (ctl_info),
        .ctl_used      (ctl_used)
    );

    // BANKS
    wire [4095:0] bank_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            rf_bank u_bank (
                .clk       (clk),
                .logic_rst (logic_rst),
                .req_ce    (bank_ce[bank]),
                .req_wb    (bank_wb[bank]),
                .req_lr    (bank_lr[bank]),
                .req_addr  (bank_addr[6*bank +: 6]),
                .wb_data   (wb_stage),
                .lr_data   (lr_stage),
                .rdata     (bank_data[512*bank +: 512])
            );
        end
    endgenerate

    // READ CROSSBAR
    wire [1535:0] read_data;

    rf_read_xbar u_xbar (
        .clk       (clk),
        .read_sel  (read_sel),
        .bank_data (bank_data),
        .read_data (read_data)
    );

    // COLLECTORS
    wire [1536*NUM_COLLECTORS-1:0] operands;

    genvar collector;
    generate
        for (collector = 0; collector < NUM_COLLECTORS; collector = collector + 1) begin : g_collector
            rf_collector u_collector (
                .clk       (clk),
                .scan_en   (scan_en),
                .land      (land[3*collector +: 3]),
                .read_data (read_data),
                .operand   (operands[1536*collector +: 1536])
            );
        end
    endgenerate

    // DISPATCH
    rf_dispatch #(
        .NUM_COLLECTORS (NUM_COLLECTORS)
    ) u_dispatch (
        .clk       (clk),
        .logic_rst (logic_rst),
        .open_next (open_next),
        .scan_en   (scan_en),
        .ctl_valid (ctl_valid),
        .ctl_cid   (ctl_cid),
        .ctl_warp  (ctl_warp),
        .ctl_dst   (ctl_dst),
        .ctl_kind  (ctl_kind),
        .ctl_info  (ctl_info),
        .ctl_used  (ctl_used),
        .operands  (operands),
        .dsp_valid (dsp_valid),
        .dsp_warp  (dsp_warp),
        .dsp_dst   (dsp_dst),
        .dsp_kind  (dsp_kind),
        .dsp_info  (dsp_info),
        .dsp_src_a (dsp_src_a),
        .dsp_src_b (dsp_src_b),
        .dsp_src_c (dsp_src_c)
    );

    // CONTROL AND STATUS
    wire        xfer_start;
    wire        xfer_write;
    wire [3:0]  xfer_addr;
    wire [31:0] xfer_wdata;
    wire [3:0]  xfer_strb;
    wire        xfer_done;
    wire [31:0] xfer_rdata;
    wire        xfer_idle;
    wire        core_up;
    wire        reg_req;
    wire        reg_write;
    wire [3:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [3:0]  reg_strb;
    wire [31:0] reg_rdata;

    rf_csr u_csr (
        .pclk        (pclk),
        .logic_rst   (apb_logic_rst),
        .open_next   (apb_open_next),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .xfer_start  (xfer_start),
        .xfer_write  (xfer_write),
        .xfer_addr   (xfer_addr),
        .xfer_wdata  (xfer_wdata),
        .xfer_strb   (xfer_strb),
        .xfer_done   (xfer_done),
        .xfer_rdata  (xfer_rdata),
        .xfer_idle   (xfer_idle),
        .core_up     (core_up)
    );

    rf_cdc u_cdc (
        .pclk           (pclk),
        .p_logic_rst    (apb_logic_rst),
        .xfer_start     (xfer_start),
        .xfer_write     (xfer_write),
        .xfer_addr      (xfer_addr),
        .xfer_wdata     (xfer_wdata),
        .xfer_strb      (xfer_strb),
        .xfer_done      (xfer_done),
        .xfer_rdata     (xfer_rdata),
        .xfer_idle      (xfer_idle),
        .core_up        (core_up),
        .clk            (clk),
        .c_logic_rst    (logic_rst),
        .core_port_open (port_open),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_strb       (reg_strb),
        .reg_rdata      (reg_rdata)
    );

    rf_core_regs u_core_regs (
        .clk            (clk),
        .logic_rst      (logic_rst),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_strb       (reg_strb),
        .reg_rdata      (reg_rdata),
        .ev_dispatch    (dsp_valid),
        .ev_load_return (ev_load_return),
        .ev_write_back  (wb_req_valid),
        .ev_hold        (ev_hold),
        .ev_swap_point  (ev_swap_point),
        .ev_swap_hold   (ev_swap_hold),
        .ev_read_retry  (ev_read_retry),
        .ev_orphan      (ev_orphan),
        .ev_ceiling     (ev_ceiling)
    );

endmodule
