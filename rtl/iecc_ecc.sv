// ECC partition

module iecc_ecc #(
    parameter int PAIRQ_DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst_n,

    // channel 0 fabric request
    input  logic         fab0_req_valid,
    output logic         fab0_req_ready,
    input  logic         fab0_req_write,
    input  logic [33:5]  fab0_req_addr,
    input  logic [7:0]   fab0_req_tag,
    input  logic [255:0] fab0_req_data,
    input  logic [31:0]  fab0_req_mask,

    // channel 0 fabric response
    output logic         fab0_rsp_valid,
    input  logic         fab0_rsp_ready,
    output logic [7:0]   fab0_rsp_tag,
    output logic [255:0] fab0_rsp_data,
    output logic [7:0]   fab0_rsp_err,

    // channel 0 controller command
    output logic         mc0_cmd_valid,
    input  logic         mc0_cmd_ready,
    output logic         mc0_cmd_write,
    output logic [23:0]  mc0_cmd_row,
    output logic [5:0]   mc0_cmd_col,
    output logic [7:0]   mc0_cmd_tag,

    // channel 0 controller write data
    output logic         mc0_wd_valid,
    input  logic         mc0_wd_ready,
    output logic [255:0] mc0_wd_data,
    output logic [31:0]  mc0_wd_mask,

    // channel 0 controller read data
    input  logic         mc0_rd_valid,
    output logic         mc0_rd_ready,
    input  logic [255:0] mc0_rd_data,
    input  logic [7:0]   mc0_rd_tag,

    // channel 1 fabric request
    input  logic         fab1_req_valid,
    output logic         fab1_req_ready,
    input  logic         fab1_req_write,
    input  logic [33:5]  fab1_req_addr,
    input  logic [7:0]   fab1_req_tag,
    input  logic [255:0] fab1_req_data,
    input  logic [31:0]  fab1_req_mask,

    // channel 1 fabric response
    output logic         fab1_rsp_valid,
    input  logic         fab1_rsp_ready,
    output logic [7:0]   fab1_rsp_tag,
    output logic [255:0] fab1_rsp_data,
    output logic [7:0]   fab1_rsp_err,

    // channel 1 controller command
    output logic         mc1_cmd_valid,
    input  logic         mc1_cmd_ready,
    output logic         mc1_cmd_write,
    output logic [23:0]  mc1_cmd_row,
    output logic [5:0]   mc1_cmd_col,
    output logic [7:0]   mc1_cmd_tag,

    // channel 1 controller write data
    output logic         mc1_wd_valid,
    input  logic         mc1_wd_ready,
    output logic [255:0] mc1_wd_data,
    output logic [31:0]  mc1_wd_mask,

    // channel 1 controller read data
    input  logic         mc1_rd_valid,
    output logic         mc1_rd_ready,
    input  logic [255:0] mc1_rd_data,
    input  logic [7:0]   mc1_rd_tag,

    // control from the shell
    input  logic         ctl_flush,
    input  logic         ctl_bist,
    output logic [1:0]   ctl_clean,
    output logic [1:0]   ctl_idle,
    output logic [1:0]   ctl_work,
    output logic         bist_busy,
    output logic         bist_done,
    output logic         bist_fail,
    output logic [9:0]   bist_macro_fail,

    // scan
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    logic       rst_n_q;
    logic       test_en;
    logic       test_clear;
    logic       test_write;
    logic       test_read;
    logic [7:0] test_addr;
    logic       test_data;
    logic       test_expect;
    logic [4:0] ch0_test_fail;
    logic [4:0] ch1_test_fail;
    logic       unused_scan_in;

    // partition reset register
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // channel 0
    ecc_channel #(
        .PAIRQ_DEPTH (PAIRQ_DEPTH)
    ) u_ch0 (
        .clk         (clk),
        .rst_n       (rst_n_q),

        .req_valid   (fab0_req_valid),
        .req_ready   (fab0_req_ready),
        .req_write   (fab0_req_write),
        .req_addr    (fab0_req_addr),
        .req_tag     (fab0_req_tag),
        .req_data    (fab0_req_data),
        .req_mask    (fab0_req_mask),

        .rsp_valid   (fab0_rsp_valid),
        .rsp_ready   (fab0_rsp_ready),
        .rsp_tag     (fab0_rsp_tag),
        .rsp_data    (fab0_rsp_data),
        .rsp_err     (fab0_rsp_err),

        .cmd_valid   (mc0_cmd_valid),
        .cmd_ready   (mc0_cmd_ready),
        .cmd_write   (mc0_cmd_write),
        .cmd_row     (mc0_cmd_row),
        .cmd_col     (mc0_cmd_col),
        .cmd_tag     (mc0_cmd_tag),

        .wd_valid    (mc0_wd_valid),
        .wd_ready    (mc0_wd_ready),
        .wd_data     (mc0_wd_data),
        .wd_mask     (mc0_wd_mask),

        .rd_valid    (mc0_rd_valid),
        .rd_ready    (mc0_rd_ready),
        .rd_data     (mc0_rd_data),
        .rd_tag      (mc0_rd_tag),

        .flush       (ctl_flush),
        .clean       (ctl_clean[0]),
        .idle        (ctl_idle[0]),
        .work        (ctl_work[0]),

        .bist_en     (test_en),
        .bist_clear  (test_clear),
        .bist_write  (test_write),
        .bist_read   (test_read),
        .bist_addr   (test_addr),
        .bist_data   (test_data),
        .bist_expect (test_expect),
        .bist_fail   (ch0_test_fail),

        .scan_en     (scan_en)
    );

    // channel 1
    ecc_channel #(
        .PAIRQ_DEPTH (PAIRQ_DEPTH)
    ) u_ch1 (
        .clk         (clk),
        .rst_n       (rst_n_q),

        .req_valid   (fab1_req_valid),
        .req_ready   (fab1_req_ready),
        .req_write   (fab1_req_write),
        .req_addr    (fab1_req_addr),
        .req_tag     (fab1_req_tag),
        .req_data    (fab1_req_data),
        .req_mask    (fab1_req_mask),

        .rsp_valid   (fab1_rsp_valid),
        .rsp_ready   (fab1_rsp_ready),
        .rsp_tag     (fab1_rsp_tag),
        .rsp_data    (fab1_rsp_data),
        .rsp_err     (fab1_rsp_err),

        .cmd_valid   (mc1_cmd_valid),
        .cmd_ready   (mc1_cmd_ready),
        .cmd_write   (mc1_cmd_write),
        .cmd_row     (mc1_cmd_row),
        .cmd_col     (mc1_cmd_col),
        .cmd_tag     (mc1_cmd_tag),

        .wd_valid    (mc1_wd_valid),
        .wd_ready    (mc1_wd_ready),
        .wd_data     (mc1_wd_data),
        .wd_mask     (mc1_wd_mask),

        .rd_valid    (mc1_rd_valid),
        .rd_ready    (mc1_rd_ready),
        .rd_data     (mc1_rd_data),
        .rd_tag      (mc1_rd_tag),

        .flush       (ctl_flush),
        .clean       (ctl_clean[1]),
        .idle        (ctl_idle[1]),
        .work        (ctl_work[1]),

        .bist_en     (test_en),
        .bist_clear  (test_clear),
        .bist_write  (test_write),
        .bist_read   (test_read),
        .bist_addr   (test_addr),
        .bist_data   (test_data),
        .bist_expect (test_expect),
        .bist_fail   (ch1_test_fail),

        .scan_en     (scan_en)
    );

    ecc_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .start       (ctl_bist),
        .busy        (bist_busy),
        .done        (bist_done),
        .fail        (bist_fail),
        .macro_fail  (bist_macro_fail),
        .bist_en     (test_en),
        .bist_clear  (test_clear),
        .bist_write  (test_write),
        .bist_read   (test_read),
        .bist_addr   (test_addr),
        .bist_data   (test_data),
        .bist_expect (test_expect),
        .ch0_fail    (ch0_test_fail),
        .ch1_fail    (ch1_test_fail)
    );

    // Tie off scan here, because the flow stitches the chains after synthesis
    assign scan_out       = 24'd0;
    assign unused_scan_in = ^scan_in;

endmodule
