// Response merge of one channel

module shell_rsp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ecc_path,
    input  logic         ecc_in_reset,

    // requests taken by the partition
    input  logic         ecc_req_taken,
    input  logic [7:0]   ecc_req_tag,

    // partition responses, clamped
    input  logic         ecc_rsp_valid,
    input  logic [7:0]   ecc_rsp_tag,
    input  logic [255:0] ecc_rsp_data,
    input  logic [7:0]   ecc_rsp_err,

    // bypass read data
    input  logic         byp_rsp_valid,
    output logic         byp_rsp_take,
    input  logic [7:0]   byp_rsp_tag,
    input  logic [255:0] byp_rsp_data,

    // configuration replies and write acknowledgements
    input  logic         cfg_push,
    input  logic [7:0]   cfg_tag,
    input  logic [1:0]   cfg_kind,
    input  logic         ack_push,
    input  logic [7:0]   ack_tag,
    input  logic         reserve,
    output logic         credit,

    // register values for replies
    input  logic [31:0]  read_id,
    input  logic [31:0]  read_ctrl,
    input  logic [31:0]  read_status,

    // request register hold while lost tags are answered
    output logic         drain_hold,

    // response register
    input  logic [2:0]   rsp_ready,
    output logic [2:0]   rsp_allow,
    output logic         rsp_push,
    output logic [7:0]   rsp_tag,
    output logic [255:0] rsp_data,
    output logic [7:0]   rsp_err
);

    localparam int DEPTH = 8;

    localparam logic [1:0] KIND_ZERO   = 2'd0;
    localparam logic [1:0] KIND_ID     = 2'd1;
    localparam logic [1:0] KIND_CTRL   = 2'd2;
    localparam logic [1:0] KIND_STATUS = 2'd3;

    // reply queue
    logic [7:0] queue_tag_q  [DEPTH];
    logic [1:0] queue_kind_q [DEPTH];
    logic [2:0] write_ptr_q;
    logic [2:0] read_ptr_q;
    logic [3:0] count_q;
    logic [3:0] reserved_q;
    logic [2:0] ack_slot;
    logic       queue_ready;
    logic       queue_pop;

    assign queue_ready = (count_q != 4'd0);
    assign ack_slot    = write_ptr_q + {2'd0, cfg_push};
    assign credit      = (reserved_q != 4'(DEPTH));

    always_ff @(posedge clk) begin
        if (cfg_push) begin
            queue_tag_q[write_ptr_q]  <= cfg_tag;
            queue_kind_q[write_ptr_q] <= cfg_kind;
        end
        if (ack_push) begin
            queue_tag_q[ack_slot]  <= ack_tag;
            queue_kind_q[ack_slot] <= KIND_ZERO;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            count_q     <= '0;
            reserved_q  <= '0;
        end else begin
            write_ptr_q <= write_ptr_q + {2'd0, cfg_push} + {2'd0, ack_push};
            read_ptr_q  <= read_ptr_q + {2'd0, queue_pop};
            count_q     <= count_q + {3'd0, cfg_push} + {3'd0, ack_push} - {3'd0, queue_pop};
            reserved_q  <= reserved_q + {3'd0, reserve} - {3'd0, queue_pop};
        end
    end

    // Reply data is read at the head, because a held CTRL write waits for every earlier reply
    logic [7:0]  queue_tag;
    logic [31:0] queue_data;

    assign queue_tag = queue_tag_q[read_ptr_q];

    always_comb begin
        case (queue_kind_q[read_ptr_q])
            KIND_ID:     queue_data = read_id;
            KIND_CTRL:   queue_data = read_ctrl;
            KIND_STATUS: queue_data = read_status;
            default:     queue_data = '0;
        endcase
    end

    // partition tags
    logic [255:0] taken_q;
    logic [255:0] taken_d;
    logic         draining_q;
    logic         draining_d;
    logic         ecc_win;
    logic         answer_load;
    logic [7:0]   clear_tag;
    logic         candidate_valid_q;
    logic [7:0]   candidate_q;

    // A lost tag is cleared when its answer is loaded, a served tag when the partition answers it
    assign clear_tag = draining_q ? candidate_q : ecc_rsp_tag;

    // Decode each tag from four one-hot pairs of its bits
    logic [3:0][3:0] set_part;
    logic [3:0][3:0] clear_part;
    logic [255:0]    set_mask;
    logic [255:0]    clear_mask;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        for (genvar value = 0; value < 4; value++) begin : g_value
            assign set_part[pair][value]   = (ecc_req_tag[2*pair +: 2] == 2'(value))
                                           & ((pair != 0) | ecc_req_taken);
            assign clear_part[pair][value] = (clear_tag[2*pair +: 2] == 2'(value))
                                           & ((pair != 0) | answer_load | ecc_win);
        end
    end

    for (genvar tag = 0; tag < 256; tag++) begin : g_tag
        assign set_mask[tag]   = set_part[3][tag / 64] & set_part[2][(tag / 16) % 4]
                               & set_part[1][(tag / 4) % 4] & set_part[0][tag % 4];
        assign clear_mask[tag] = clear_part[3][tag / 64] & clear_part[2][(tag / 16) % 4]
                               & clear_part[1][(tag / 4) % 4] & clear_part[0][tag % 4];
    end

    assign taken_d = (taken_q | set_mask) & ~clear_mask;

    // Answer every tag still held after a partition reset before the partition takes new requests.
    // The registered vector is tested, which is safe because a reset lasts at least two edges.
    assign draining_d = (ecc_in_reset | draining_q) & (taken_q != 256'd0);
    assign drain_hold = draining_d;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_q    <= '0;
            draining_q <= 1'b0;
        end else begin
            taken_q    <= taken_d;
            draining_q <= draining_d;
        end
    end

    // lost tag scan
    logic [15:0] group_q;
    logic [15:0] group_bits;
    logic [3:0]  group_index;
    logic [3:0]  first_bit;
    logic        answer_valid_q;
    logic [7:0]  answer_tag_q;
    logic        answer_taken;

    always_comb begin
        group_bits  = '0;
        group_index = '0;
        for (int group = 0; group < 16; group++) begin
            group_bits  = group_bits | ({16{group_q[group]}} & taken_q[16*group +: 16]);
            group_index = group_index | ({4{group_q[group]}} & 4'(group));
        end
    end

    // Pick the lowest tag of the group
    always_comb begin
        first_bit = 4'd0;
        for (int index = 15; index >= 0; index--) begin
            if (group_bits[index]) begin
                first_bit = 4'(index);
            end
        end
    end

    // Pick a candidate in one cycle and answer it in the next, to keep the scan off the tag vector's update
    logic pick;

    assign pick        = draining_q & ~candidate_valid_q & (group_bits != 16'd0);
    assign answer_load = candidate_valid_q & ~answer_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_q           <= 16'd1;
            candidate_valid_q <= 1'b0;
            answer_valid_q    <= 1'b0;
        end else begin
            if (group_bits == 16'd0) begin
                group_q <= {group_q[14:0], group_q[15]};
            end
            candidate_valid_q <= pick | (candidate_valid_q & ~answer_load);
            answer_valid_q    <= answer_load | (answer_valid_q & ~answer_taken);
        end
    end

    always_ff @(posedge clk) begin
        if (pick) begin
            candidate_q <= {group_index, first_bit};
        end
        if (answer_load) begin
            answer_tag_q <= candidate_q;
        end
    end

    // turns
    logic byp_win;
    logic main_win;
    logic others;
    logic other_win;
    logic pick_answer;
    logic prefer_answer_q;
    logic main_allow;

    assign ecc_win      = ecc_path & rsp_ready[2] & ecc_rsp_valid;
    assign byp_win      = ~ecc_path & rsp_ready[1] & byp_rsp_valid;
    assign main_win     = ecc_win | byp_win;
    assign byp_rsp_take = byp_win;

    assign others       = queue_ready | answer_valid_q;
    assign other_win    = rsp_ready[0] & ~main_win & others;
    assign pick_answer  = answer_valid_q & (~queue_ready | prefer_answer_q);
    assign answer_taken = other_win & pick_answer;
    assign queue_pop    = other_win & ~pick_answer;

    // Give the next cycle to the shell's own replies after the main source took one while they waited
    assign main_allow = ~(main_win & others);
    assign rsp_allow  = {main_allow & ecc_path, main_allow, 1'b1};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefer_answer_q <= 1'b0;
        end else if (other_win) begin
            prefer_answer_q <= ~pick_answer;
        end
    end

    // response select
    assign rsp_push = main_win | other_win;

    assign rsp_tag  = ({8{ecc_win}} & ecc_rsp_tag)
                    | ({8{byp_win}} & byp_rsp_tag)
                    | ({8{answer_taken}} & answer_tag_q)
                    | ({8{queue_pop}} & queue_tag);
    assign rsp_data = ({256{ecc_win}} & ecc_rsp_data)
                    | ({256{byp_win}} & byp_rsp_data)
                    | {224'd0, {32{queue_pop}} & queue_data};
    assign rsp_err  = ({8{ecc_win}} & ecc_rsp_err)
                    | ({8{answer_taken}} & 8'hAA);

endmodule
