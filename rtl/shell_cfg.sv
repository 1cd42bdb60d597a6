// Configuration registers

module shell_cfg (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             iso_q,
    input  logic             iso_next,
    input  logic             ecc_in_reset,
    input  logic             ecc_reset_next,

    // configuration lane of each request register
    input  logic [1:0]       cfg_valid,
    output logic [1:0]       cfg_take,
    input  logic [1:0]       cfg_read,
    input  logic [1:0][5:0]  cfg_reg,
    input  logic [1:0][31:0] cfg_data,
    input  logic [1:0][7:0]  cfg_tag,

    // replies
    input  logic [1:0]       reply_credit,
    output logic [1:0]       reply_push,
    output logic [1:0][7:0]  reply_tag,
    output logic [1:0][1:0]  reply_kind,

    // port transfers
    input  logic [1:0]       req_accept,
    input  logic [1:0]       req_ctrl_write,
    input  logic [1:0]       rsp_accept,
    output logic [1:0]       req_allow,

    // partition lanes toward the controller
    input  logic [1:0]       owed_q,
    input  logic [1:0]       owed_d,
    output logic [1:0]       ecc_lanes,

    // partition state, clamped
    input  logic [1:0]       ecc_req_taken,
    input  logic [1:0]       ctl_clean,
    input  logic [1:0]       ctl_idle,
    input  logic [1:0]       ctl_work,
    input  logic             bist_busy,
    input  logic             bist_done,
    input  logic             bist_fail,
    input  logic [9:0]       bist_macro_fail,
    output logic             ctl_flush,
    output logic             ctl_bist,
    output logic             bist_hold,

    // register values
    output logic             ecc_en_q,
    output logic [31:0]      read_id,
    output logic [31:0]      read_ctrl,
    output logic [31:0]      read_status
);

    localparam logic [5:0] REG_ID     = 6'd0;
    localparam logic [5:0] REG_CTRL   = 6'd1;
    localparam logic [5:0] REG_CMD    = 6'd2;
    localparam logic [5:0] REG_STATUS = 6'd3;

    localparam logic [1:0] KIND_ZERO   = 2'd0;
    localparam logic [1:0] KIND_ID     = 2'd1;
    localparam logic [1:0] KIND_CTRL   = 2'd2;
    localparam logic [1:0] KIND_STATUS = 2'd3;

    // request decode
    logic [1:0]      ctrl_write;
    logic [1:0]      cmd_write;
    logic [1:0][1:0] read_kind;

    assign cfg_take = cfg_valid & reply_credit;

    for (genvar channel = 0; channel < 2; channel++) begin : g_decode
        assign ctrl_write[channel] = cfg_take[channel] & ~cfg_read[channel] & (cfg_reg[channel] == REG_CTRL);
        assign cmd_write[channel]  = cfg_take[channel] & ~cfg_read[channel] & (cfg_reg[channel] == REG_CMD);

        assign read_kind[channel] = ~cfg_read[channel]                 ? KIND_ZERO
                                  : (cfg_reg[channel] == REG_ID)     ? KIND_ID
                                  : (cfg_reg[channel] == REG_CTRL)   ? KIND_CTRL
                                  : (cfg_reg[channel] == REG_STATUS) ? KIND_STATUS
                                  : KIND_ZERO;
    end

    // outstanding requests
    logic [1:0][8:0] outstanding_q;

    for (genvar channel = 0; channel < 2; channel++) begin : g_count
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                outstanding_q[channel] <= '0;
            end else if (req_accept[channel] & ~rsp_accept[channel]) begin
                outstanding_q[channel] <= outstanding_q[channel] + 9'd1;
            end else if (rsp_accept[channel] & ~req_accept[channel]) begin
                outstanding_q[channel] <= outstanding_q[channel] - 9'd1;
            end
        end
    end

    // held CTRL writes
    logic            ctrl_hold_q;
    logic            ctrl_hold_d;
    logic [1:0]      pending_q;
    logic [1:0]      pending_value_q;
    logic [1:0][7:0] pending_tag_q;
    logic            ecc_quiet;
    logic            commit;
    logic            ecc_en_d;

    // Wait for the partition only while it is powered and not isolated
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ecc_quiet <= 1'b0;
        end else begin
            ecc_quiet <= iso_q | (&ctl_idle);
        end
    end

    assign commit = ctrl_hold_q & (|pending_q) & ecc_quiet
                  & (outstanding_q[0] == {8'd0, pending_q[0]})
                  & (outstanding_q[1] == {8'd0, pending_q[1]});

    // Keep channel 1's value when both channels write CTRL at one edge
    assign ecc_en_d = commit ? (pending_q[1] ? pending_value_q[1] : pending_value_q[0]) : ecc_en_q;

    assign ctrl_hold_d = (ctrl_hold_q & ~commit) | (|req_ctrl_write);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl_hold_q <= 1'b0;
            pending_q   <= '0;
            ecc_en_q    <= 1'b0;
        end else begin
            ctrl_hold_q <= ctrl_hold_d;
            pending_q   <= (pending_q & ~{2{commit}}) | ctrl_write;
            ecc_en_q    <= ecc_en_d;
        end
    end

    for (genvar channel = 0; channel < 2; channel++) begin : g_pending
        always_ff @(posedge clk) begin
            if (ctrl_write[channel]) begin
                pending_value_q[channel] <= cfg_data[channel][0];
                pending_tag_q[channel]   <= cfg_tag[channel];
            end
        end
    end

    // replies
    for (genvar channel = 0; channel < 2; channel++) begin : g_reply
        assign reply_push[channel] = (cfg_take[channel] & ~ctrl_write[channel]) | (commit & pending_q[channel]);
        assign reply_tag[channel]  = (commit & pending_q[channel]) ? pending_tag_q[channel] : cfg_tag[channel];
        assign reply_kind[channel] = (commit & pending_q[channel]) ? KIND_ZERO : read_kind[channel];
    end

    // commands
    logic flush_request;
    logic bist_request;
    logic bist_start;
    logic bist_pending_q;
    logic bist_pending_d;

    assign flush_request = |(cmd_write & {cfg_data[1][0], cfg_data[0][0]});
    assign bist_request  = |(cmd_write & {cfg_data[1][1], cfg_data[0][1]});

    // Ignore a BIST command while a run is starting or running
    assign bist_start = bist_request & ~bist_pending_q & ~bist_busy;

    // Cover the cycles between the command and the partition's busy flag
    assign bist_pending_d = ~iso_q & ~ecc_in_reset & (bist_start | (bist_pending_q & ~bist_busy));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctl_flush      <= 1'b0;
            ctl_bist       <= 1'b0;
            bist_pending_q <= 1'b0;
        end else begin
            ctl_flush      <= flush_request;
            ctl_bist       <= bist_start;
            bist_pending_q <= bist_pending_d;
        end
    end

    // request ports
    logic ecc_block_next;

    // Close the ports with ECC on while the partition is in reset, judged like the request's path
    assign ecc_block_next = ~iso_next & ecc_en_d & (ecc_in_reset | ecc_reset_next);

    // Mark a partition whose work flag is set with ECC on as the clamps close, or that is sent a flush under
    // isolation with ECC on, because the bursts it queues leave only once isolation drops. The mark
    // keeps the partition's lanes after isolation drops until the partition is idle, and with ECC_EN
    // cleared it closes the port, under isolation too, so that no bypass burst passes the partition's.
    logic [1:0] drain_q;
    logic [1:0] drain_d;
    logic [1:0] work_q;
    logic       iso_last_q;
    logic       iso_first;

    // Keep the last open cycle's view, since the clamps hide the partition from the first edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            iso_last_q <= 1'b1;
            work_q     <= '0;
        end else begin
            iso_last_q <= iso_q;
            work_q     <= {2{ecc_en_q}} & (ctl_work | {2{ctl_flush}});
        end
    end

    assign iso_first = iso_q & ~iso_last_q;

    for (genvar channel = 0; channel < 2; channel++) begin : g_lanes
        assign drain_d[channel] = ~ecc_in_reset
                                & ((iso_first & work_q[channel])
                                 | (iso_q & ecc_en_q & ctl_flush)
                                 | (drain_q[channel] & (iso_q | ~ctl_idle[channel])));

        assign ecc_lanes[channel] = ~iso_q & (ecc_en_q | owed_q[channel] | drain_q[channel]);

        // Close the port while the partition's bursts would meet bypass bursts in the shell or at the controller
        assign req_allow[channel] = ~ctrl_hold_d & ~ecc_block_next
                                  & ~(owed_d[channel] & (iso_next | ~ecc_en_d))
                                  & ~(drain_d[channel] & ~ecc_en_d);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_q <= '0;
        end else begin
            drain_q <= drain_d;
        end
    end

    // Keep requests out of the partition while BIST starts or runs; configuration requests still pass
    assign bist_hold = bist_pending_d | bist_busy;

    // status
    logic [31:0] status_q;
    logic [1:0]  taken_q;
    logic [1:0]  clean_shown;

    // Show a channel as not clean from the edge at which a request enters it, because the
    // partition's registered clean flag follows one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_q <= '0;
        end else begin
            taken_q <= ecc_req_taken;
        end
    end

    assign clean_shown = ctl_clean & ~ecc_req_taken & ~taken_q;

    always_ff @(posedge clk) begin
        status_q <= {6'd0, bist_macro_fail, 9'd0, bist_fail, bist_done, bist_busy | bist_pending_q,
                     clean_shown, ecc_in_reset, iso_q};
    end

    assign read_id     = 32'h1ECC_0100;
    assign read_ctrl   = {31'd0, ecc_en_q};
    assign read_status = status_q;

endmodule
