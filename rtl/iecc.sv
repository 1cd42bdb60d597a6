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
    input  logic [29:0]  scan_in,
    output logic [29:0]  scan_out
);

    // reset and isolation registers
    logic rst_q;
    logic ecc_rst_q;
    logic shell_rst_n_q;
    logic ecc_domain_rst_n_q;
    logic iso_q;
    logic iso_next;
    logic ecc_en_q;
    logic ecc_path;
    logic req_ecc_path;
    logic ecc_in_reset;
    logic ecc_reset_next;
    logic bist_hold;
    (* keep *) logic clamp;

    always_ff @(posedge clk) begin
        rst_q              <= rst_n;
        ecc_rst_q          <= pwr_ecc_rst_n;
        shell_rst_n_q      <= rst_q;
        ecc_domain_rst_n_q <= rst_q & ecc_rst_q;
    end

    always_ff @(posedge clk) begin
        if (!shell_rst_n_q) begin
            iso_q <= 1'b1;
        end else begin
            iso_q <= pwr_iso_en;
        end
    end

    // value of iso_q after this edge
    assign iso_next = ~shell_rst_n_q | pwr_iso_en;

    assign ecc_in_reset   = ~ecc_domain_rst_n_q;
    assign ecc_reset_next = ~(rst_q & ecc_rst_q);
    assign ecc_path       = ~iso_q & ecc_en_q;

    // Sort a request by the isolation after the edge that takes it, because the shell acts on
    // pwr_iso_en from the edge that first samples it
    assign req_ecc_path   = ~iso_next & ecc_en_q;

    // Hold the clamps open during scan shift, because iso_q is itself in a chain
    assign clamp = iso_q & ~scan_en;

    // channel pins
    logic [1:0]        fab_req_valid;
    logic [1:0]        fab_req_ready;
    logic [1:0][1:0]   fab_req_op;
    logic [1:0][33:0]  fab_req_addr;
    logic [1:0][7:0]   fab_req_tag;
    logic [1:0][255:0] fab_req_data;
    logic [1:0][31:0]  fab_req_mask;
    logic [1:0]        fab_rsp_valid;
    logic [1:0]        fab_rsp_ready;
    logic [1:0][7:0]   fab_rsp_tag;
    logic [1:0][255:0] fab_rsp_data;
    logic [1:0][7:0]   fab_rsp_err;
    logic [1:0]        mc_cmd_valid;
    logic [1:0]        mc_cmd_ready;
    logic [1:0]        mc_cmd_write;
    logic [1:0][23:0]  mc_cmd_row;
    logic [1:0][5:0]   mc_cmd_col;
    logic [1:0][7:0]   mc_cmd_tag;
    logic [1:0]        mc_wd_valid;
    logic [1:0]        mc_wd_ready;
    logic [1:0][255:0] mc_wd_data;
    logic [1:0][31:0]  mc_wd_mask;
    logic [1:0]        mc_rd_valid;
    logic [1:0]        mc_rd_ready;
    logic [1:0][255:0] mc_rd_data;
    logic [1:0][7:0]   mc_rd_tag;

    assign fab_req_valid = {fab1_req_valid, fab0_req_valid};
    assign fab_req_op    = {fab1_req_op, fab0_req_op};
    assign fab_req_addr  = {fab1_req_addr, fab0_req_addr};
    assign fab_req_tag   = {fab1_req_tag, fab0_req_tag};
    assign fab_req_data  = {fab1_req_data, fab0_req_data};
    assign fab_req_mask  = {fab1_req_mask, fab0_req_mask};
    assign fab_rsp_ready = {fab1_rsp_ready, fab0_rsp_ready};
    assign mc_cmd_ready  = {mc1_cmd_ready, mc0_cmd_ready};
    assign mc_wd_ready   = {mc1_wd_ready, mc0_wd_ready};
    assign mc_rd_valid   = {mc1_rd_valid, mc0_rd_valid};
    assign mc_rd_data    = {mc1_rd_data, mc0_rd_data};
    assign mc_rd_tag     = {mc1_rd_tag, mc0_rd_tag};

    assign fab0_req_ready = fab_req_ready[0];
    assign fab1_req_ready = fab_req_ready[1];
    assign fab0_rsp_valid = fab_rsp_valid[0];
    assign fab1_rsp_valid = fab_rsp_valid[1];
    assign fab0_rsp_tag   = fab_rsp_tag[0];
    assign fab1_rsp_tag   = fab_rsp_tag[1];
    assign fab0_rsp_data  = fab_rsp_data[0];
    assign fab1_rsp_data  = fab_rsp_data[1];
    assign fab0_rsp_err   = fab_rsp_err[0];
    assign fab1_rsp_err   = fab_rsp_err[1];
    assign mc0_cmd_valid  = mc_cmd_valid[0];
    assign mc1_cmd_valid  = mc_cmd_valid[1];
    assign mc0_cmd_write  = mc_cmd_write[0];
    assign mc1_cmd_write  = mc_cmd_write[1];
    assign mc0_cmd_row    = mc_cmd_row[0];
    assign mc1_cmd_row    = mc_cmd_row[1];
    assign mc0_cmd_col    = mc_cmd_col[0];
    assign mc1_cmd_col    = mc_cmd_col[1];
    assign mc0_cmd_tag    = mc_cmd_tag[0];
    assign mc1_cmd_tag    = mc_cmd_tag[1];
    assign mc0_wd_valid   = mc_wd_valid[0];
    assign mc1_wd_valid   = mc_wd_valid[1];
    assign mc0_wd_data    = mc_wd_data[0];
    assign mc1_wd_data    = mc_wd_data[1];
    assign mc0_wd_mask    = mc_wd_mask[0];
    assign mc1_wd_mask    = mc_wd_mask[1];
    assign mc0_rd_ready   = mc_rd_ready[0];
    assign mc1_rd_ready   = mc_rd_ready[1];

    // partition side of each channel
    logic [1:0]        ecc_req_valid;
    logic [1:0]        ecc_req_taken;
    logic [1:0]        ecc_req_write;
    logic [1:0][33:5]  ecc_req_addr;
    logic [1:0][7:0]   ecc_req_tag;
    logic [1:0][255:0] ecc_req_data;
    logic [1:0][31:0]  ecc_req_mask;
    logic [1:0]        ecc_rsp_ready;
    logic [1:0]        ecc_cmd_ready;
    logic [1:0]        ecc_wd_ready;
    logic [1:0]        ecc_rd_valid;
    logic [1:0][255:0] ecc_rd_data;
    logic [1:0][7:0]   ecc_rd_tag;

    // partition outputs before the clamps
    logic [1:0]        raw_req_ready;
    logic [1:0]        raw_rsp_valid;
    logic [1:0][7:0]   raw_rsp_tag;
    logic [1:0][255:0] raw_rsp_data;
    logic [1:0][7:0]   raw_rsp_err;
    logic [1:0]        raw_cmd_valid;
    logic [1:0]        raw_cmd_write;
    logic [1:0][23:0]  raw_cmd_row;
    logic [1:0][5:0]   raw_cmd_col;
    logic [1:0][7:0]   raw_cmd_tag;
    logic [1:0]        raw_wd_valid;
    logic [1:0][255:0] raw_wd_data;
    logic [1:0][31:0]  raw_wd_mask;
    logic [1:0]        raw_rd_ready;
    logic [1:0]        raw_clean;
    logic [1:0]        raw_idle;
    logic [1:0]        raw_work;
    logic              raw_bist_busy;
    logic              raw_bist_done;
    logic              raw_bist_fail;
    logic [9:0]        raw_bist_macro_fail;
    logic [23:0]       raw_scan_out;

    // configuration lanes
    logic [1:0]        cfg_valid;
    logic [1:0]        cfg_take;
    logic [1:0]        cfg_read;
    logic [1:0][5:0]   cfg_reg;
    logic [1:0][31:0]  cfg_data;
    logic [1:0][7:0]   cfg_tag;
    logic [1:0]        reply_credit;
    logic [1:0]        reply_push;
    logic [1:0][7:0]   reply_tag;
    logic [1:0][1:0]   reply_kind;
    logic [1:0]        req_accept;
    logic [1:0]        req_ctrl_write;
    logic [1:0]        rsp_accept;
    logic [1:0]        req_allow;
    logic [1:0]        ecc_lanes;
    logic [1:0]        owed_q;
    logic [1:0]        owed_d;
    logic [31:0]       read_id;
    logic [31:0]       read_ctrl;
    logic [31:0]       read_status;

    for (genvar channel = 0; channel < 2; channel++) begin : g_channel

        // clamped partition outputs
        logic         part_req_ready;
        logic         part_rsp_valid;
        logic [7:0]   part_rsp_tag;
        logic [255:0] part_rsp_data;
        logic [7:0]   part_rsp_err;
        logic         part_cmd_valid;
        logic         part_cmd_write;
        logic [23:0]  part_cmd_row;
        logic [5:0]   part_cmd_col;
        logic [7:0]   part_cmd_tag;
        logic         part_wd_valid;
        logic [255:0] part_wd_data;
        logic [31:0]  part_wd_mask;
        logic         part_rd_ready;

        iso_clamp #(
            .WIDTH (604)
        ) u_clamp (
            .clamp (clamp),
            .in    ({raw_req_ready[channel],
                     raw_rsp_valid[channel], raw_rsp_tag[channel], raw_rsp_data[channel], raw_rsp_err[channel],
                     raw_cmd_valid[channel], raw_cmd_write[channel], raw_cmd_row[channel], raw_cmd_col[channel],
                     raw_cmd_tag[channel],
                     raw_wd_valid[channel], raw_wd_data[channel], raw_wd_mask[channel],
                     raw_rd_ready[channel]}),
            .out   ({part_req_ready,
                     part_rsp_valid, part_rsp_tag, part_rsp_data, part_rsp_err,
                     part_cmd_valid, part_cmd_write, part_cmd_row, part_cmd_col, part_cmd_tag,
                     part_wd_valid, part_wd_data, part_wd_mask,
                     part_rd_ready})
        );

        // port registers
        logic [2:0]   req_valid;
        logic [2:0]   req_take;
        logic         drain_hold;
        logic         req_write;
        logic [33:2]  req_addr;
        logic [7:0]   req_tag;
        logic [255:0] req_data;
        logic [31:0]  req_mask;
        logic         rsp_push;
        logic [7:0]   rsp_tag;
        logic [255:0] rsp_data;
        logic [7:0]   rsp_err;
        logic [2:0]   rsp_allow;
        logic [2:0]   rsp_ready;
        logic         cmd_push;
        logic         cmd_write;
        logic [23:0]  cmd_row;
        logic [5:0]   cmd_col;
        logic [7:0]   cmd_tag;
        logic [1:0]   cmd_allow;
        logic [1:0]   cmd_ready;
        logic         wd_push;
        logic [255:0] wd_data;
        logic [31:0]  wd_mask;
        logic [7:0]   wd_tag;
        logic         wd_ack;
        logic         wd_allow;
        logic         wd_ready;
        logic         wd_free;
        logic         wd_room;
        logic         wd_accept;
        logic         wd_accept_ack;
        logic [7:0]   wd_accept_tag;
        logic         ecc_read_accept;
        logic [7:0]   write_owed;
        logic [1:0]   rd_lane;
        logic         rd_drop;
        logic         rd_accept;
        logic [1:0]   rd_valid;
        logic [1:0]   rd_take;
        logic [255:0] rd_data;
        logic [7:0]   rd_tag;
        logic         ecc_flush;

        // Discard the partition's commands, beats and read data in the controller-side registers while it is in
        // reset, also under isolation while it is owed beats or read data
        assign ecc_flush = ecc_in_reset & (ecc_path | owed_q[channel]);

        shell_ports u_ports (
            .clk            (clk),
            .rst_n          (shell_rst_n_q),
            .scan_en        (scan_en),
            .req_ecc_path   (req_ecc_path),
            .ecc_lanes      (ecc_lanes[channel]),
            .ecc_flush      (ecc_flush),
            .fab_req_valid  (fab_req_valid[channel]),
            .fab_req_ready  (fab_req_ready[channel]),
            .fab_req_op     (fab_req_op[channel]),
            .fab_req_addr   (fab_req_addr[channel]),
            .fab_req_tag    (fab_req_tag[channel]),
            .fab_req_data   (fab_req_data[channel]),
            .fab_req_mask   (fab_req_mask[channel]),
            .fab_rsp_valid  (fab_rsp_valid[channel]),
            .fab_rsp_ready  (fab_rsp_ready[channel]),
            .fab_rsp_tag    (fab_rsp_tag[channel]),
            .fab_rsp_data   (fab_rsp_data[channel]),
            .fab_rsp_err    (fab_rsp_err[channel]),
            .mc_cmd_valid   (mc_cmd_valid[channel]),
            .mc_cmd_ready   (mc_cmd_ready[channel]),
            .mc_cmd_write   (mc_cmd_write[channel]),
            .mc_cmd_row     (mc_cmd_row[channel]),
            .mc_cmd_col     (mc_cmd_col[channel]),
            .mc_cmd_tag     (mc_cmd_tag[channel]),
            .mc_wd_valid    (mc_wd_valid[channel]),
            .mc_wd_ready    (mc_wd_ready[channel]),
            .mc_wd_data     (mc_wd_data[channel]),
            .mc_wd_mask     (mc_wd_mask[channel]),
            .mc_rd_valid    (mc_rd_valid[channel]),
            .mc_rd_ready    (mc_rd_ready[channel]),
            .mc_rd_data     (mc_rd_data[channel]),
            .mc_rd_tag      (mc_rd_tag[channel]),
            .req_allow      (req_allow[channel]),
            .req_ecc_hold   (drain_hold | bist_hold),
            .req_accept     (req_accept[channel]),
            .req_ctrl_write (req_ctrl_write[channel]),
            .req_valid      (req_valid),
            .req_take       (req_take),
            .req_write      (req_write),
            .req_addr       (req_addr),
            .req_tag        (req_tag),
            .req_data       (req_data),
            .req_mask       (req_mask),
            .rsp_push       (rsp_push),
            .rsp_tag        (rsp_tag),
            .rsp_data       (rsp_data),
            .rsp_err        (rsp_err),
            .rsp_allow      (rsp_allow),
            .rsp_ready      (rsp_ready),
            .rsp_accept     (rsp_accept[channel]),
            .cmd_push       (cmd_push),
            .cmd_write      (cmd_write),
            .cmd_row        (cmd_row),
            .cmd_col        (cmd_col),
            .cmd_tag        (cmd_tag),
            .cmd_allow      (cmd_allow),
            .cmd_ready      (cmd_ready),
            .ecc_read_accept (ecc_read_accept),
            .wd_push        (wd_push),
            .wd_data        (wd_data),
            .wd_mask        (wd_mask),
            .wd_tag         (wd_tag),
            .wd_ack         (wd_ack),
            .wd_allow       (wd_allow),
            .wd_ready       (wd_ready),
            .wd_free        (wd_free),
            .wd_room        (wd_room),
            .wd_accept      (wd_accept),
            .wd_accept_ack  (wd_accept_ack),
            .wd_accept_tag  (wd_accept_tag),
            .write_owed     (write_owed),
            .rd_lane        (rd_lane),
            .rd_drop        (rd_drop),
            .rd_accept      (rd_accept),
            .rd_valid       (rd_valid),
            .rd_take        (rd_take),
            .rd_data        (rd_data),
            .rd_tag         (rd_tag)
        );

        // partition inputs, straight from the port registers
        assign ecc_req_valid[channel] = req_valid[2];
        assign ecc_req_write[channel] = req_write;
        assign ecc_req_addr[channel]  = req_addr[33:5];
        assign ecc_req_tag[channel]   = req_tag;
        assign ecc_req_data[channel]  = req_data;
        assign ecc_req_mask[channel]  = req_mask;
        assign ecc_rsp_ready[channel] = rsp_ready[2];
        assign ecc_cmd_ready[channel] = cmd_ready[1];
        assign ecc_wd_ready[channel]  = wd_ready;
        assign ecc_rd_valid[channel]  = rd_valid[0];
        assign ecc_rd_data[channel]   = rd_data;
        assign ecc_rd_tag[channel]    = rd_tag;

        // configuration lane
        assign cfg_valid[channel] = req_valid[0];
        assign cfg_read[channel]  = req_write;
        assign cfg_reg[channel]   = req_addr[7:2];
        assign cfg_data[channel]  = req_data[31:0];
        assign cfg_tag[channel]   = req_tag;

        // guard
        logic guard_busy;
        logic guard_next;
        logic guard_beat;
        logic ecc_cmd_sent;
        logic ecc_beat_sent;

        shell_guard u_guard (
            .clk             (clk),
            .rst_n           (shell_rst_n_q),
            .ecc_lanes       (ecc_lanes[channel]),
            .ecc_flush       (ecc_flush),
            .ecc_in_reset    (ecc_in_reset),
            .ecc_reset_next  (ecc_reset_next),
            .ecc_cmd_sent    (ecc_cmd_sent),
            .ecc_cmd_write   (part_cmd_write),
            .ecc_beat_sent   (ecc_beat_sent),
            .ecc_data_taken  (rd_valid[0] & rd_take[0]),
            .owed_d          (owed_d[channel]),
            .owed_q          (owed_q[channel]),
            .ecc_read_accept (ecc_read_accept),
            .rd_accept       (rd_accept),
            .write_owed      (write_owed),
            .wd_free         (wd_free),
            .guard_beat      (guard_beat),
            .rd_lane         (rd_lane),
            .rd_drop         (rd_drop),
            .guard_busy      (guard_busy),
            .guard_next      (guard_next)
        );

        // Keep the partition off the controller ports until the guard is done, and drain it with ECC off.
        // Hold its lane while isolation is on or rises at this edge, because the clamped valid would
        // otherwise let the partition count a command or beat as sent that the shell never takes.
        assign cmd_allow = {~iso_next & (~ecc_lanes[channel] | ~guard_next), 1'b1};
        assign wd_allow  = ~iso_next & (~ecc_lanes[channel] | ~guard_next);

        assign rd_take[0] = part_rd_ready;

        // bypass
        logic         ack_credit;
        logic         ack_reserve;
        logic         ack_push;
        logic [7:0]   ack_tag;
        logic         byp_rsp_valid;
        logic         byp_rsp_take;
        logic [7:0]   byp_rsp_tag;
        logic [255:0] byp_rsp_data;

        shell_bypass u_bypass (
            .clk            (clk),
            .rst_n          (shell_rst_n_q),
            .ecc_lanes      (ecc_lanes[channel]),
            .req_valid      (req_valid[1]),
            .req_take       (req_take[1]),
            .req_write      (req_write),
            .req_addr       (req_addr[33:5]),
            .req_tag        (req_tag),
            .req_data       (req_data),
            .req_mask       (req_mask),
            .ack_credit     (ack_credit),
            .ack_reserve    (ack_reserve),
            .ecc_cmd_valid  (part_cmd_valid),
            .ecc_cmd_write  (part_cmd_write),
            .ecc_cmd_row    (part_cmd_row),
            .ecc_cmd_col    (part_cmd_col),
            .ecc_cmd_tag    (part_cmd_tag),
            .ecc_wd_valid   (part_wd_valid),
            .ecc_wd_data    (part_wd_data),
            .ecc_wd_mask    (part_wd_mask),
            .ecc_cmd_sent   (ecc_cmd_sent),
            .ecc_beat_sent  (ecc_beat_sent),
            .guard_busy     (guard_busy),
            .guard_beat     (guard_beat),
            .cmd_ready      (cmd_ready),
            .cmd_push       (cmd_push),
            .cmd_write      (cmd_write),
            .cmd_row        (cmd_row),
            .cmd_col        (cmd_col),
            .cmd_tag        (cmd_tag),
            .wd_ecc_ready   (wd_ready),
            .wd_room        (wd_room),
            .wd_push        (wd_push),
            .wd_data        (wd_data),
            .wd_mask        (wd_mask),
            .wd_tag         (wd_tag),
            .wd_ack         (wd_ack),
            .wd_accept      (wd_accept),
            .wd_accept_ack  (wd_accept_ack),
            .wd_accept_tag  (wd_accept_tag),
            .ack_push       (ack_push),
            .ack_tag        (ack_tag),
            .rd_valid       (rd_valid[1]),
            .rd_take        (rd_take[1]),
            .rd_data        (rd_data),
            .rd_tag         (rd_tag),
            .rsp_valid      (byp_rsp_valid),
            .rsp_take       (byp_rsp_take),
            .rsp_tag        (byp_rsp_tag),
            .rsp_data       (byp_rsp_data)
        );

        // request lanes
        assign req_take[0] = cfg_take[channel];
        assign req_take[2] = part_req_ready;
        assign ecc_req_taken[channel] = req_valid[2] & part_req_ready;

        // response merge
        shell_rsp u_rsp (
            .clk           (clk),
            .rst_n         (shell_rst_n_q),
            .ecc_path      (ecc_path),
            .ecc_in_reset  (ecc_in_reset),
            .ecc_req_taken (ecc_req_taken[channel]),
            .ecc_req_tag   (req_tag),
            .ecc_rsp_valid (part_rsp_valid),
            .ecc_rsp_tag   (part_rsp_tag),
            .ecc_rsp_data  (part_rsp_data),
            .ecc_rsp_err   (part_rsp_err),
            .byp_rsp_valid (byp_rsp_valid),
            .byp_rsp_take  (byp_rsp_take),
            .byp_rsp_tag   (byp_rsp_tag),
            .byp_rsp_data  (byp_rsp_data),
            .cfg_push      (reply_push[channel]),
            .cfg_tag       (reply_tag[channel]),
            .cfg_kind      (reply_kind[channel]),
            .ack_push      (ack_push),
            .ack_tag       (ack_tag),
            .reserve       (cfg_take[channel] | ack_reserve),
            .credit        (ack_credit),
            .read_id       (read_id),
            .read_ctrl     (read_ctrl),
            .read_status   (read_status),
            .drain_hold    (drain_hold),
            .rsp_ready     (rsp_ready),
            .rsp_allow     (rsp_allow),
            .rsp_push      (rsp_push),
            .rsp_tag       (rsp_tag),
            .rsp_data      (rsp_data),
            .rsp_err       (rsp_err)
        );

        assign reply_credit[channel] = ack_credit;
    end

    // configuration registers
    logic [1:0] ctl_clean;
    logic [1:0] ctl_idle;
    logic [1:0] ctl_work;
    logic       bist_busy;
    logic       bist_done;
    logic       bist_fail;
    logic [9:0] bist_macro_fail;
    logic [23:0] ecc_scan_out;
    logic       ctl_flush;
    logic       ctl_bist;

    iso_clamp #(
        .WIDTH (43)
    ) u_clamp_ctl (
        .clamp (clamp),
        .in    ({raw_clean, raw_idle, raw_work, raw_bist_busy, raw_bist_done, raw_bist_fail, raw_bist_macro_fail,
                 raw_scan_out}),
        .out   ({ctl_clean, ctl_idle, ctl_work, bist_busy, bist_done, bist_fail, bist_macro_fail, ecc_scan_out})
    );

    shell_cfg u_cfg (
        .clk             (clk),
        .rst_n           (shell_rst_n_q),
        .iso_q           (iso_q),
        .iso_next        (iso_next),
        .ecc_in_reset    (ecc_in_reset),
        .ecc_reset_next  (ecc_reset_next),
        .cfg_valid       (cfg_valid),
        .cfg_take        (cfg_take),
        .cfg_read        (cfg_read),
        .cfg_reg         (cfg_reg),
        .cfg_data        (cfg_data),
        .cfg_tag         (cfg_tag),
        .reply_credit    (reply_credit),
        .reply_push      (reply_push),
        .reply_tag       (reply_tag),
        .reply_kind      (reply_kind),
        .req_accept      (req_accept),
        .req_ctrl_write  (req_ctrl_write),
        .rsp_accept      (rsp_accept),
        .req_allow       (req_allow),
        .owed_q          (owed_q),
        .owed_d          (owed_d),
        .ecc_lanes       (ecc_lanes),
        .ecc_req_taken   (ecc_req_taken),
        .ctl_clean       (ctl_clean),
        .ctl_idle        (ctl_idle),
        .ctl_work        (ctl_work),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_macro_fail (bist_macro_fail),
        .ctl_flush       (ctl_flush),
        .ctl_bist        (ctl_bist),
        .bist_hold       (bist_hold),
        .ecc_en_q        (ecc_en_q),
        .read_id         (read_id),
        .read_ctrl       (read_ctrl),
        .read_status     (read_status)
    );

    // scan
    logic [5:0] unused_scan_in;

    assign unused_scan_in = scan_in[5:0];
    assign scan_out       = {ecc_scan_out, 6'd0};

    // partition
    iecc_ecc u_ecc (
        .clk             (clk),
        .rst_n           (rst_q & ecc_rst_q),

        .fab0_req_valid  (ecc_req_valid[0]),
        .fab0_req_ready  (raw_req_ready[0]),
        .fab0_req_write  (ecc_req_write[0]),
        .fab0_req_addr   (ecc_req_addr[0]),
        .fab0_req_tag    (ecc_req_tag[0]),
        .fab0_req_data   (ecc_req_data[0]),
        .fab0_req_mask   (ecc_req_mask[0]),
        .fab0_rsp_valid  (raw_rsp_valid[0]),
        .fab0_rsp_ready  (ecc_rsp_ready[0]),
        .fab0_rsp_tag    (raw_rsp_tag[0]),
        .fab0_rsp_data   (raw_rsp_data[0]),
        .fab0_rsp_err    (raw_rsp_err[0]),
        .mc0_cmd_valid   (raw_cmd_valid[0]),
        .mc0_cmd_ready   (ecc_cmd_ready[0]),
        .mc0_cmd_write   (raw_cmd_write[0]),
        .mc0_cmd_row     (raw_cmd_row[0]),
        .mc0_cmd_col     (raw_cmd_col[0]),
        .mc0_cmd_tag     (raw_cmd_tag[0]),
        .mc0_wd_valid    (raw_wd_valid[0]),
        .mc0_wd_ready    (ecc_wd_ready[0]),
        .mc0_wd_data     (raw_wd_data[0]),
        .mc0_wd_mask     (raw_wd_mask[0]),
        .mc0_rd_valid    (ecc_rd_valid[0]),
        .mc0_rd_ready    (raw_rd_ready[0]),
        .mc0_rd_data     (ecc_rd_data[0]),
        .mc0_rd_tag      (ecc_rd_tag[0]),

        .fab1_req_valid  (ecc_req_valid[1]),
        .fab1_req_ready  (raw_req_ready[1]),
        .fab1_req_write  (ecc_req_write[1]),
        .fab1_req_addr   (ecc_req_addr[1]),
        .fab1_req_tag    (ecc_req_tag[1]),
        .fab1_req_data   (ecc_req_data[1]),
        .fab1_req_mask   (ecc_req_mask[1]),
        .fab1_rsp_valid  (raw_rsp_valid[1]),
        .fab1_rsp_ready  (ecc_rsp_ready[1]),
        .fab1_rsp_tag    (raw_rsp_tag[1]),
        .fab1_rsp_data   (raw_rsp_data[1]),
        .fab1_rsp_err    (raw_rsp_err[1]),
        .mc1_cmd_valid   (raw_cmd_valid[1]),
        .mc1_cmd_ready   (ecc_cmd_ready[1]),
        .mc1_cmd_write   (raw_cmd_write[1]),
        .mc1_cmd_row     (raw_cmd_row[1]),
        .mc1_cmd_col     (raw_cmd_col[1]),
        .mc1_cmd_tag     (raw_cmd_tag[1]),
        .mc1_wd_valid    (raw_wd_valid[1]),
        .mc1_wd_ready    (ecc_wd_ready[1]),
        .mc1_wd_data     (raw_wd_data[1]),
        .mc1_wd_mask     (raw_wd_mask[1]),
        .mc1_rd_valid    (ecc_rd_valid[1]),
        .mc1_rd_ready    (raw_rd_ready[1]),
        .mc1_rd_data     (ecc_rd_data[1]),
        .mc1_rd_tag      (ecc_rd_tag[1]),

        .ctl_flush       (ctl_flush),
        .ctl_bist        (ctl_bist),
        .ctl_clean       (raw_clean),
        .ctl_idle        (raw_idle),
        .ctl_work        (raw_work),
        .bist_busy       (raw_bist_busy),
        .bist_done       (raw_bist_done),
        .bist_fail       (raw_bist_fail),
        .bist_macro_fail (raw_bist_macro_fail),

        .scan_en         (scan_en),
        .scan_in         (scan_in[29:6]),
        .scan_out        (raw_scan_out)
    );

endmodule
