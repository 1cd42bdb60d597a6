// Snoqualmie-IECC top level

module iecc (
    input  logic         clk,
    input  logic         rst_n,

    // channel 0 fabric request
    input  logic         fab0_req_valid,
    output logic         fab0_req_ready,
    input  logic [1:0]   fab0_req_op,
    input  logic [33:0]  fab0_req_addr,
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
    input  logic [1:0]   fab1_req_op,
    input  logic [33:0]  fab1_req_addr,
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

    // power control
    input  logic         pwr_iso_en,
    input  logic         pwr_ecc_rst_n,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

endmodule
