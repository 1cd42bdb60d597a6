// ECC-off path of one channel

module shell_bypass (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ecc_lanes,

    // bypass lane of the request register
    input  logic         req_valid,
    output logic         req_take,
    input  logic         req_write,
    input  logic [33:5]  req_addr,
    input  logic [7:0]   req_tag,
    input  logic [255:0] req_data,
    input  logic [31:0]  req_mask,
    input  logic         ack_credit,
    output logic         ack_reserve,

    // partition command and write data, clamped
    input  logic         ecc_cmd_valid,
    input  logic         ecc_cmd_write,
    input  logic [23:0]  ecc_cmd_row,
    input  logic [5:0]   ecc_cmd_col,
    input  logic [7:0]   ecc_cmd_tag,
    input  logic         ecc_wd_valid,
    input  logic [255:0] ecc_wd_data,
    input  logic [31:0]  ecc_wd_mask,
    output logic         ecc_cmd_sent,
    output logic         ecc_beat_sent,

    // guard
    input  logic         guard_busy,
    input  logic         guard_beat,

    // command register
    input  logic [1:0]   cmd_ready,
    output logic         cmd_push,
    output logic         cmd_write,
    output logic [23:0]  cmd_row,
    output logic [5:0]   cmd_col,
    output logic [7:0]   cmd_tag,

    // write data register
    input  logic         wd_ecc_ready,
    input  logic         wd_room,
    output logic         wd_push,
    output logic [255:0] wd_data,
    output logic [31:0]  wd_mask,
    output logic [7:0]   wd_tag,
    output logic         wd_ack,

    // beats taken by the controller
    input  logic         wd_accept,
    input  logic         wd_accept_ack,
    input  logic [7:0]   wd_accept_tag,

    // write acknowledgements
    output logic         ack_push,
    output logic [7:0]   ack_tag,

    // bypass lane of the read data register
    input  logic         rd_valid,
    output logic         rd_take,
    input  logic [255:0] rd_data,
    input  logic [7:0]   rd_tag,

    // read data toward the response merge
    output logic         rsp_valid,
    input  logic         rsp_take,
    output logic [7:0]   rsp_tag,
    output logic [255:0] rsp_data
);

    // request issue
    logic take_read;
    logic take_write;

    assign take_read  = req_valid & ~req_write & cmd_ready[0] & ~guard_busy;
    assign take_write = req_valid & req_write & cmd_ready[0] & wd_room & ack_credit & ~guard_busy;

    assign req_take    = take_read | take_write;
    assign ack_reserve = take_write;

    // partition transfers
    assign ecc_cmd_sent  = ecc_lanes & ecc_cmd_valid & cmd_ready[1];
    assign ecc_beat_sent = ecc_lanes & ecc_wd_valid & wd_ecc_ready;

    // Select the bypass with its own lane valid, which is never set while the partition has the lanes, so that each bit is one AND-OR gate
    logic ecc_select;
    logic byp_select;

    assign ecc_select = ecc_lanes;
    assign byp_select = req_valid;

    // command select
    assign cmd_push  = ecc_lanes ? ecc_cmd_sent : req_take;
    assign cmd_write = (ecc_select & ecc_cmd_write) | (byp_select & req_write);
    assign cmd_row   = ({24{ecc_select}} & ecc_cmd_row) | ({24{byp_select}} & {1'b0, req_addr[33:11]});
    assign cmd_col   = ({6{ecc_select}} & ecc_cmd_col) | ({6{byp_select}} & req_addr[10:5]);
    assign cmd_tag   = ({8{ecc_select}} & ecc_cmd_tag) | ({8{byp_select}} & req_tag);

    // Fill owed beats with whatever data is at hand, because their mask is zero
    assign wd_push = guard_beat | (ecc_lanes ? ecc_beat_sent : take_write);
    assign wd_data = ({256{ecc_select}} & ecc_wd_data) | ({256{byp_select}} & req_data);
    assign wd_mask = ({32{ecc_select & ~guard_beat}} & ecc_wd_mask) | ({32{byp_select & ~guard_beat}} & req_mask);
    assign wd_ack  = ~ecc_lanes & ~guard_beat;
    assign wd_tag  = req_tag;

    // Acknowledge a write once its beat is taken, since its command went first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_push <= 1'b0;
        end else begin
            ack_push <= wd_accept & wd_accept_ack;
        end
    end

    always_ff @(posedge clk) begin
        ack_tag <= wd_accept_tag;
    end

    // read data to responses
    assign rsp_valid = rd_valid;
    assign rsp_tag   = rd_tag;
    assign rsp_data  = rd_data;
    assign rd_take   = rsp_take;

endmodule
