// Channel guard

module shell_guard (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ecc_lanes,
    input  logic       ecc_flush,
    input  logic       ecc_in_reset,
    input  logic       ecc_reset_next,

    // partition transfers through the shell
    input  logic       ecc_cmd_sent,
    input  logic       ecc_cmd_write,
    input  logic       ecc_beat_sent,
    input  logic       ecc_data_taken,
    output logic       owed_d,
    output logic       owed_q,

    // controller transfers
    input  logic       ecc_read_accept,
    input  logic       rd_accept,
    input  logic [7:0] write_owed,

    // write data register
    input  logic       wd_free,
    output logic       guard_beat,

    // read data register
    output logic [1:0] rd_lane,
    output logic       rd_drop,

    output logic       guard_busy,
    output logic       guard_next
);

    logic [8:0] reads_q;
    logic [8:0] reads_d;
    logic [7:0] beats_q;
    logic [7:0] beats_d;
    logic       read_sent;
    logic       read_done;
    logic       ecc_reads;
    logic       drop;

    // partition reads that the controller has taken and not yet answered
    assign read_sent = ecc_read_accept;
    assign read_done = rd_accept & ecc_reads;
    assign ecc_reads = (reads_q != 9'd0);

    // Drop every beat that arrives for a read issued before the reset
    assign drop = (guard_busy | ecc_in_reset) & ecc_reads;

    // Steer beats to the partition while any of its reads is out, also under isolation, because the
    // controller returns them ahead of every later bypass read
    assign rd_lane[0] = ecc_lanes | ecc_reads;
    assign rd_lane[1] = ~rd_lane[0];
    assign rd_drop    = drop;

    always_comb begin
        reads_d = reads_q;
        if (read_sent & ~read_done) begin
            reads_d = reads_q + 9'd1;
        end else if (read_done & ~read_sent) begin
            reads_d = reads_q - 9'd1;
        end
    end

    // Owe one zero-mask beat for every write command the controller holds at the reset.
    // The write data register is flushed in the reset, so the beats start once it ends.
    assign guard_beat = guard_busy & (beats_q != 8'd0) & wd_free & ~ecc_in_reset;

    always_comb begin
        beats_d = beats_q;
        if (ecc_flush) begin
            beats_d = write_owed;
        end else if (guard_beat) begin
            beats_d = beats_q - 8'd1;
        end
    end

    // Count the partition's write commands ahead of their beats and its reads ahead of their data.
    // While either count is not zero the controller-side registers hold partition entries alone,
    // because no bypass request is accepted meanwhile.
    logic [8:0] write_gap_q;
    logic [8:0] write_gap_d;
    logic [8:0] read_gap_q;
    logic [8:0] read_gap_d;
    logic       reset_release;

    assign reset_release = ecc_in_reset & ~ecc_reset_next;

    always_comb begin
        write_gap_d = write_gap_q + {8'd0, ecc_cmd_sent & ecc_cmd_write} - {8'd0, ecc_beat_sent};
        read_gap_d  = read_gap_q + {8'd0, ecc_cmd_sent & ~ecc_cmd_write} - {8'd0, ecc_data_taken};
        if (reset_release) begin
            write_gap_d = '0;
            read_gap_d  = '0;
        end
    end

    assign owed_d = (write_gap_d != 9'd0) | (read_gap_d != 9'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_gap_q <= '0;
            read_gap_q  <= '0;
            owed_q      <= 1'b0;
        end else begin
            write_gap_q <= write_gap_d;
            read_gap_q  <= read_gap_d;
            owed_q      <= owed_d;
        end
    end

    assign guard_next = (ecc_in_reset | guard_busy) & ((reads_d != 9'd0) | (beats_d != 8'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reads_q    <= '0;
            beats_q    <= '0;
            guard_busy <= 1'b0;
        end else begin
            reads_q    <= reads_d;
            beats_q    <= beats_d;
            guard_busy <= guard_next;
        end
    end

endmodule
