// Port registers of one channel

module shell_ports (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         req_ecc_path,
    input  logic         ecc_lanes,
    input  logic         ecc_flush,

    // fabric request pins
    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    input  logic [1:0]   fab_req_op,
    input  logic [33:0]  fab_req_addr,
    input  logic [7:0]   fab_req_tag,
    input  logic [255:0] fab_req_data,
    input  logic [31:0]  fab_req_mask,

    // fabric response pins
    output logic         fab_rsp_valid,
    input  logic         fab_rsp_ready,
    output logic [7:0]   fab_rsp_tag,
    output logic [255:0] fab_rsp_data,
    output logic [7:0]   fab_rsp_err,

    // controller command pins
    output logic         mc_cmd_valid,
    input  logic         mc_cmd_ready,
    output logic         mc_cmd_write,
    output logic [23:0]  mc_cmd_row,
    output logic [5:0]   mc_cmd_col,
    output logic [7:0]   mc_cmd_tag,

    // controller write data pins
    output logic         mc_wd_valid,
    input  logic         mc_wd_ready,
    output logic [255:0] mc_wd_data,
    output logic [31:0]  mc_wd_mask,

    // controller read data pins
    input  logic         mc_rd_valid,
    output logic         mc_rd_ready,
    input  logic [255:0] mc_rd_data,
    input  logic [7:0]   mc_rd_tag,

    // request register, lanes 0 configuration, 1 bypass, 2 partition
    input  logic         req_allow,
    input  logic         req_ecc_hold,
    output logic         req_accept,
    output logic         req_ctrl_write,
    output logic [2:0]   req_valid,
    input  logic [2:0]   req_take,
    output logic         req_write,
    output logic [33:2]  req_addr,
    output logic [7:0]   req_tag,
    output logic [255:0] req_data,
    output logic [31:0]  req_mask,

    // response register, readies 0 shell, 1 main source, 2 partition
    input  logic         rsp_push,
    input  logic [7:0]   rsp_tag,
    input  logic [255:0] rsp_data,
    input  logic [7:0]   rsp_err,
    input  logic [2:0]   rsp_allow,
    output logic [2:0]   rsp_ready,
    output logic         rsp_accept,

    // command register, readies 0 shell, 1 partition
    input  logic         cmd_push,
    input  logic         cmd_write,
    input  logic [23:0]  cmd_row,
    input  logic [5:0]   cmd_col,
    input  logic [7:0]   cmd_tag,
    input  logic [1:0]   cmd_allow,
    output logic [1:0]   cmd_ready,
    output logic         ecc_read_accept,

    // write data register, registered readies toward the partition and for the guard
    input  logic         wd_push,
    input  logic [255:0] wd_data,
    input  logic [31:0]  wd_mask,
    input  logic [7:0]   wd_tag,
    input  logic         wd_ack,
    input  logic         wd_allow,
    output logic         wd_ready,
    output logic         wd_free,
    output logic         wd_room,
    output logic         wd_accept,
    output logic         wd_accept_ack,
    output logic [7:0]   wd_accept_tag,
    output logic [7:0]   write_owed,

    // read data register, lanes 0 partition, 1 bypass
    input  logic [1:0]   rd_lane,
    input  logic         rd_drop,
    output logic         rd_accept,
    output logic [1:0]   rd_valid,
    input  logic [1:0]   rd_take,
    output logic [255:0] rd_data,
    output logic [7:0]   rd_tag
);

    // request register
    logic       req_push;
    logic [2:0] req_lane;
    logic [1:0] unused_byte_addr;
    logic       unused_req_room;
    logic       unused_rsp_room;
    logic       unused_cmd_room;
    logic       unused_rd_room;

    assign unused_byte_addr = fab_req_addr[1:0];

    assign req_push = fab_req_valid & fab_req_ready;

    assign req_lane[0] = fab_req_op[1];
    assign req_lane[1] = ~fab_req_op[1] & ~req_ecc_path;
    assign req_lane[2] = ~fab_req_op[1] & req_ecc_path;

    assign req_accept     = req_push;
    assign req_ctrl_write = req_push & (fab_req_op == 2'd2) & (fab_req_addr[7:2] == 6'd1);

    reg_slice #(
        .WIDTH   (329),
        .LANES   (3),
        .READIES (1)
    ) u_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (1'b0),
        .in_valid  (req_push),
        .in_lane   (req_lane),
        .in_data   ({fab_req_op[0], fab_req_addr[33:2], fab_req_tag, fab_req_data, fab_req_mask}),
        .in_allow  (req_allow),
        .in_ready  (fab_req_ready),
        .in_room   (unused_req_room),
        .out_hold  ({req_ecc_hold, 2'b00}),
        .out_valid (req_valid),
        .out_ready (req_take),
        .out_data  ({req_write, req_addr, req_tag, req_data, req_mask})
    );

    // response register
    assign rsp_accept = fab_rsp_valid & fab_rsp_ready;

    reg_slice #(
        .WIDTH   (272),
        .LANES   (1),
        .READIES (3)
    ) u_rsp (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (1'b0),
        .in_valid  (rsp_push),
        .in_lane   (1'b1),
        .in_data   ({rsp_tag, rsp_data, rsp_err}),
        .in_allow  (rsp_allow),
        .in_ready  (rsp_ready),
        .in_room   (unused_rsp_room),
        .out_hold  (1'b0),
        .out_valid (fab_rsp_valid),
        .out_ready (fab_rsp_ready),
        .out_data  ({fab_rsp_tag, fab_rsp_data, fab_rsp_err})
    );

    // command register, each entry marked with its source
    logic cmd_from_ecc;
    logic cmd_read_accept;

    reg_slice #(
        .WIDTH   (40),
        .LANES   (1),
        .READIES (2)
    ) u_cmd (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (ecc_flush),
        .in_valid  (cmd_push),
        .in_lane   (1'b1),
        .in_data   ({ecc_lanes, cmd_write, cmd_row, cmd_col, cmd_tag}),
        .in_allow  (cmd_allow),
        .in_ready  (cmd_ready),
        .in_room   (unused_cmd_room),
        .out_hold  (1'b0),
        .out_valid (mc_cmd_valid),
        .out_ready (mc_cmd_ready),
        .out_data  ({cmd_from_ecc, mc_cmd_write, mc_cmd_row, mc_cmd_col, mc_cmd_tag})
    );

    // write credit
    logic       write_cmd_accept;
    logic [7:0] credit_q;
    logic [7:0] credit_d;
    logic       wd_hold;

    assign write_cmd_accept = mc_cmd_valid & mc_cmd_ready & mc_cmd_write;
    assign cmd_read_accept  = mc_cmd_valid & mc_cmd_ready & ~mc_cmd_write;
    assign ecc_read_accept  = cmd_read_accept & cmd_from_ecc;
    assign wd_accept        = mc_wd_valid & mc_wd_ready;

    // Count write commands that the controller has taken ahead of their beats
    always_comb begin
        credit_d = credit_q;
        if (write_cmd_accept & ~wd_accept) begin
            credit_d = credit_q + 8'd1;
        end else if (wd_accept & ~write_cmd_accept) begin
            credit_d = credit_q - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= '0;
        end else begin
            credit_q <= credit_d;
        end
    end

    // Hold each beat back until the controller has taken its command
    assign wd_hold    = (credit_d == 8'd0);
    assign write_owed = credit_d;

    // write data register
    reg_slice #(
        .WIDTH   (297),
        .LANES   (1),
        .READIES (2)
    ) u_wd (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (ecc_flush),
        .in_valid  (wd_push),
        .in_lane   (1'b1),
        .in_data   ({wd_ack, wd_tag, wd_mask, wd_data}),
        .in_allow  ({1'b1, wd_allow}),
        .in_ready  ({wd_free, wd_ready}),
        .in_room   (wd_room),
        .out_hold  (wd_hold),
        .out_valid (mc_wd_valid),
        .out_ready (mc_wd_ready),
        .out_data  ({wd_accept_ack, wd_accept_tag, mc_wd_mask, mc_wd_data})
    );

    // read data register
    logic rd_push;

    // Take a dropped beat at the port without storing it
    assign rd_accept = mc_rd_valid & mc_rd_ready;
    assign rd_push   = rd_accept & ~rd_drop;

    reg_slice #(
        .WIDTH   (264),
        .LANES   (2),
        .READIES (1)
    ) u_rd (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (ecc_flush),
        .in_valid  (rd_push),
        .in_lane   (rd_lane),
        .in_data   ({mc_rd_tag, mc_rd_data}),
        .in_allow  (1'b1),
        .in_ready  (mc_rd_ready),
        .in_room   (unused_rd_room),
        .out_hold  (2'b00),
        .out_valid (rd_valid),
        .out_ready (rd_take),
        .out_data  ({rd_tag, rd_data})
    );

endmodule
