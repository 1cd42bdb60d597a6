// ECC channel

module ecc_channel #(
    parameter int PAIRQ_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    // fabric request
    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [33:5]  req_addr,
    input  logic [7:0]   req_tag,
    input  logic [255:0] req_data,
    input  logic [31:0]  req_mask,

    // fabric response
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [7:0]   rsp_tag,
    output logic [255:0] rsp_data,
    output logic [7:0]   rsp_err,

    // controller command
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic         cmd_write,
    output logic [23:0]  cmd_row,
    output logic [5:0]   cmd_col,
    output logic [7:0]   cmd_tag,

    // controller write data
    output logic         wd_valid,
    input  logic         wd_ready,
    output logic [255:0] wd_data,
    output logic [31:0]  wd_mask,

    // controller read data
    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [255:0] rd_data,
    input  logic [7:0]   rd_tag,

    // control
    input  logic         flush,
    output logic         clean,
    output logic         idle,

    // memory test bus, shared by the channel's five macros
    input  logic         bist_en,
    input  logic         bist_clear,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_expect,
    output logic [4:0]   bist_fail,

    input  logic         scan_en
);

endmodule
