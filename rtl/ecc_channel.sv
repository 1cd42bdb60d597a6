// ECC channel

module ecc_channel #(
    parameter int PAIRQ_DEPTH = 12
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
    output logic         work,

    // memory test bus of the five macros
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


    localparam logic [2:0] READ = 3'd0;
    localparam logic [2:0] WRITE = 3'd1;
    localparam logic [2:0] PARTIAL = 3'd2;
    localparam logic [2:0] MERGED = 3'd3;
    localparam logic [2:0] FILL = 3'd4;
    localparam logic [2:0] CLEAN = 3'd5;
    localparam int ACKS = 32;

    // stage 1
    logic         s1_valid;
    logic         s1_write;
    logic         s1_partial;
    logic [28:0]  s1_sector;
    logic [7:0]   s1_tag;
    logic [255:0] s1_data;
    logic [31:0]  s1_mask;

    // stage 2
    logic         s2_valid;
    logic         s2_write;
    logic         s2_partial;
    logic [28:0]  s2_sector;
    logic [7:0]   s2_tag;
    logic [255:0] s2_data;
    logic [31:0]  s2_mask;
    logic [23:0]  s2_row;
    logic [5:0]   s2_data_col;
    logic [5:0]   s2_parity_col;
    logic [2:0]   s2_slot;
    logic [7:0]   s2_index;

    // The channel names a line by its row and parity column, so the remap's line tag is not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]  s2_line_tag;
    /* verilator lint_on UNUSEDSIGNAL */

    logic         transfer;
    logic         s1_advance;
    logic         s2_leave;
    logic         s1_clk;
    logic         s2_clk;

    // cycle-2 candidate
    logic         pick_fill;
    logic         pick_merged;
    logic         pick_clean;
    logic         pick_request;
    logic         pick_any;
    logic [2:0]   pick_kind;
    logic [7:0]   pick_index;
    logic [2:0]   pick_slot;
    logic [29:0]  pick_line;
    logic [5:0]   pick_data_col;
    logic [7:0]   pick_tag;
    logic [255:0] pick_data;
    logic [31:0]  pick_check;
    logic [31:0]  encoded;
    logic [1:0]   pick_halves;
    logic         pick_port_free;
    logic         pick_room;
    logic         pick_wait;
    logic         clean_blocked;
    logic         go;

    // resources
    logic [4:0]   queue_free_entries;
    logic [4:0]   queue_free_slots;
    logic [5:0]   pending_bursts_q;
    logic [5:0]   pending_slots_q;
    logic [3:0]   pending_fills_q;
    logic [5:0]   pending_acks_q;
    logic [5:0]   pending_bursts_d;
    logic [5:0]   pending_slots_d;
    logic [3:0]   pending_fills_d;
    logic [5:0]   pending_acks_d;
    logic [2:0]   need_bursts;
    logic [1:0]   need_slots;
    logic         need_fill;
    logic         need_ack;
    logic         need_track;
    logic [3:0]   fill_free;
    logic [$clog2(ACKS):0] ack_count;
    logic         track_next_room;

    // unit links
    logic [1:0]   candidate_halves;
    logic         candidate_may_dirty;
    logic         dispatch_writeback;
    logic [17:0]  pick_line_tag;
    logic         pick_writeback;
    logic         pick_allocation;
    logic         candidate_sure_hit;
    logic         candidate_hit_ending;
    logic         dispatch_allocation;
    logic         candidate_other_in_flight;
    logic         candidate_other_in_pipeline;
    logic         clean_index_busy;
    logic [2:0]   request_kind;
    logic         next_index_busy;
    logic         hazard_next;
    logic         port_tag_write;
    logic         port_data_write;
    logic [1:0]   port_drain_halves;
    logic         fill_request;
    logic [2:0]   fill_request_id;
    logic [7:0]   fill_request_index;
    logic [29:0]  fill_request_line;
    logic         clean_request;
    logic [7:0]   clean_index;
    logic         clean_step;
    logic         dirty_any;
    logic         flush_active;
    logic         fill_allowed;
    logic [4:0]   queue_issue_fill;
    logic [2:0]   lookup_fill;
    logic [31:0]  waiter_slot;
    logic         waiter_done;
    logic [31:0]  decode_check;
    logic         queue_issue_valid;
    logic [4:0]   queue_issue_entry;
    logic [4:0]   queue_fill_entry;
    logic [4:0]   reserve_entry;
    logic         track_valid;
    logic [4:0]   track_entry;
    logic [7:0]   track_tag;
    logic [31:0]  track_slot;
    logic         track_wait;
    logic [2:0]   track_fill;
    logic         activate_valid;
    logic [4:0]   activate_entry;
    logic [7:0]   activate_tag;
    logic         activate_held;
    logic [2:0]   activate_hold_fill;
    logic         activate_depend;
    logic         activate_depend_new;
    logic [4:0]   activate_depend_entry;
    logic         parity_read_insert;
    logic [23:0]  parity_read_row;
    logic [5:0]   parity_read_col;
    logic [7:0]   parity_read_tag;
    logic         writeback_insert;
    logic [23:0]  writeback_row;
    logic [5:0]   writeback_col;
    logic [255:0] writeback_data;
    logic         writeback_match;
    logic         writeback_any;
    logic         release_valid;
    logic [2:0]   release_fill;
    logic         ack_push;
    logic [7:0]   ack_tag;
    logic [7:0]   ack_err;
    logic         dispatch_valid;
    logic [2:0]   dispatch_kind;
    logic         cache_busy;
    logic         cache_work;
    logic         choose_valid;
    logic [4:0]   choose_entry;
    logic         track_empty;
    logic         queue_empty;
    logic         merge_empty;
    logic         response_empty;
    logic [2:0]   cache_fail;
    logic [1:0]   merge_fail;
    logic         merge_wait;
    logic         clean_pinned;
    logic         next_pinned;
    logic         result_valid;
    logic [255:0] result_data;
    logic [7:0]   result_err;
    logic [3:0]   result_poison;
    logic [3:0]   result_entry;
    logic [7:0]   result_tag;
    logic [7:0]   result_index;
    logic [2:0]   result_slot;
    logic [17:0]  result_line_tag;
    logic [23:0]  result_row;
    logic [5:0]   result_col;
    logic [5:0]   result_parity_col;

    // read return
    logic         buffer_valid_q;
    logic [7:0]   buffer_tag_q;
    logic [255:0] buffer_data_q;
    logic         beat_valid;
    logic [7:0]   beat_tag;
    logic [255:0] beat_data;
    logic         beat_read;
    logic         beat_merge;
    logic         beat_fill;
    logic         arrival;
    logic         consume_read;
    logic         consume_merge;
    logic         consume_fill;
    logic         consume;
    logic         buffer_valid_d;
    logic         buffer_clk;
    logic [31:0]  lookup_slot;
    logic [7:0]   lookup_tag;
    logic         lookup_wait;
    logic         buffer_wait_q;
    logic [2:0]   buffer_fill_q;
    logic [31:0]  buffer_slot_q;
    logic [7:0]   buffer_owner_q;
    logic [7:0]   beat_owner;
    logic         merge_write;
    logic         decode_advance;
    logic [255:0] decode_data;
    logic [7:0]   decode_err;
    logic         r1_valid;
    logic         r1_merge;
    logic [7:0]   r1_tag;
    logic         decoder_free;
    logic         read_taken;
    logic         merging_q;

    // request transfer
    assign transfer = req_valid & req_ready;

    // stage 1
    assign s1_advance = s1_valid & (~s2_valid | s2_leave);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (transfer) begin
            s1_valid <= 1'b1;
        end else if (s1_advance) begin
            s1_valid <= 1'b0;
        end
    end

    clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_write <= req_write;
        s1_partial <= req_write & (req_mask != 32'hffff_ffff);
        s1_sector <= req_addr;
        s1_tag <= req_tag;
        s1_data <= req_data;
        s1_mask <= req_mask;
    end

    // remap
    ecc_remap u_remap (
        .clk        (clk),
        .load       (transfer),
        .sector     (req_addr),
        .advance    (s1_advance),
        .row        (s2_row),
        .data_col   (s2_data_col),
        .parity_col (s2_parity_col),
        .slot       (s2_slot),
        .index      (s2_index),
        .line_tag   (s2_line_tag)
    );

    // stage 2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else if (s1_advance) begin
            s2_valid <= 1'b1;
        end else if (s2_leave) begin
            s2_valid <= 1'b0;
        end
    end

    clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_advance),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_write <= s1_write;
        s2_partial <= s1_partial;
        s2_sector <= s1_sector;
        s2_tag <= s1_tag;
        s2_data <= s1_data;
        s2_mask <= s1_mask;
    end

    // Pick the operation for cycle 3: fill, merged write, clean, then the request
    assign pick_fill = fill_request;
    assign pick_merged = ~fill_request & result_valid;
    assign pick_clean = ~fill_request & ~result_valid & clean_request;
    assign pick_request = ~fill_request & ~result_valid & ~clean_request & s2_valid;
    assign pick_any = fill_request | result_valid | clean_request | s2_valid;

    always_comb begin
        pick_kind = s2_partial ? PARTIAL : (s2_write ? WRITE : READ);
        pick_index = s2_index;
        pick_slot = s2_slot;
        pick_line = {s2_row, s2_parity_col};
        pick_data_col = s2_data_col;
        pick_tag = s2_tag;
        pick_line_tag = s2_sector[28:11];
        if (pick_fill) begin
            pick_kind = FILL;
            pick_index = fill_request_index;
            pick_slot = 3'd0;
            pick_line = fill_request_line;
        end else if (pick_merged) begin
            pick_kind = MERGED;
            pick_index = result_index;
            pick_slot = result_slot;
            pick_line = {result_row, result_parity_col};
            pick_data_col = result_col;
            pick_tag = result_tag;
            pick_line_tag = result_line_tag;
        end else if (pick_clean) begin
            pick_kind = CLEAN;
            pick_index = clean_index;
            pick_slot = 3'd0;
        end
    end

    // check bytes of the write, poisoned words inverted
    assign pick_data = pick_merged ? result_data : s2_data;

    ecc_encode u_encode (
        .data  (pick_data),
        .check (encoded)
    );

    for (genvar word = 0; word < 4; word++) begin : g_poison
        assign pick_check[8*word +: 8] = encoded[8*word +: 8] ^ {8{pick_merged & result_poison[word]}};
    end

    assign request_kind = s2_partial ? PARTIAL : (s2_write ? WRITE : READ);
    assign pick_halves = pick_request ? candidate_halves : 2'b11;

    // Treat every drain as a port conflict, so that the decision does not wait for the dirty pick
    assign pick_port_free = ~(port_tag_write & (pick_kind != FILL))
        & ~(port_data_write & (pick_kind == READ || pick_kind == WRITE || pick_kind == PARTIAL || pick_kind == MERGED))
        & ~|port_drain_halves;

    // Check room for the worst case, and reserve only what the lookup can need. A read or full
    // write whose line is in the line buffer needs only its own burst, as the request port counts
    // it, so that a request accepted on that count never stalls stage 2.
    assign pick_writeback = candidate_may_dirty & pick_request;
    assign pick_allocation = ~candidate_sure_hit & pick_request;

    always_comb begin
        need_bursts = 3'd0;
        need_slots = 2'd0;
        need_fill = 1'b0;
        need_ack = 1'b0;
        need_track = 1'b0;
        case (pick_kind)
            READ: begin
                need_bursts = candidate_sure_hit ? 3'd1 : 3'd3;
                need_slots = candidate_sure_hit ? 2'd0 : 2'd1;
                need_fill = 1'b1;
                need_track = 1'b1;
            end
            WRITE: begin
                need_bursts = candidate_sure_hit ? 3'd1 : 3'd3;
                need_slots = candidate_sure_hit ? 2'd1 : 2'd2;
                need_fill = 1'b1;
                need_ack = 1'b1;
            end
            PARTIAL: begin
                need_bursts = 3'd4;
                need_slots = 2'd2;
                need_fill = 1'b1;
                need_ack = 1'b1;
                need_track = 1'b1;
            end
            CLEAN: begin
                need_bursts = 3'd1;
                need_slots = 2'd1;
            end
            default: begin
            end
        endcase
    end

    assign pick_room = ({1'b0, queue_free_entries} >= pending_bursts_q + 6'(need_bursts))
        & ({1'b0, queue_free_slots} >= pending_slots_q + 6'(need_slots))
        & (fill_free >= pending_fills_q + 4'(need_fill))
        & (7'(ack_count) + 7'(pending_acks_q) + 7'(need_ack) <= 7'(ACKS))
        & (~need_track | choose_valid);

    // waits of the request
    assign pick_wait = merge_wait | candidate_other_in_flight | writeback_match | candidate_other_in_pipeline;
    assign clean_blocked = clean_pinned | clean_index_busy;

    assign go = pick_any & ~bist_en & pick_port_free & pick_room
        & ~(pick_request & pick_wait) & ~(pick_clean & clean_blocked);
    assign s2_leave = go & pick_request;
    assign clean_step = pick_clean & ~bist_en & (go | clean_blocked);

    // reservation counts
    always_comb begin
        pending_bursts_d = pending_bursts_q;
        pending_slots_d = pending_slots_q;
        pending_fills_d = pending_fills_q;
        pending_acks_d = pending_acks_q;
        if (go) begin
            case (pick_kind)
                READ: begin
                    pending_bursts_d = pending_bursts_d + 6'(pick_allocation) + 6'(pick_writeback);
                    pending_slots_d = pending_slots_d + 6'(pick_writeback);
                    pending_fills_d = pending_fills_d + 4'(pick_allocation);
                end
                WRITE: begin
                    pending_bursts_d = pending_bursts_d + 6'(pick_allocation) + 6'(pick_writeback);
                    pending_slots_d = pending_slots_d + 6'(pick_writeback);
                    pending_fills_d = pending_fills_d + 4'(pick_allocation);
                    pending_acks_d = pending_acks_d + 6'd1;
                end
                PARTIAL: begin
                    pending_bursts_d = pending_bursts_d + 6'd1 + 6'(pick_allocation) + 6'(pick_writeback);
                    pending_slots_d = pending_slots_d + 6'd1 + 6'(pick_writeback);
                    pending_fills_d = pending_fills_d + 4'(pick_allocation);
                    pending_acks_d = pending_acks_d + 6'd1;
                end
                MERGED: begin
                    pending_bursts_d = pending_bursts_d - 6'd1;
                    pending_slots_d = pending_slots_d - 6'd1;
                end
                CLEAN: begin
                    pending_bursts_d = pending_bursts_d + 6'd1;
                    pending_slots_d = pending_slots_d + 6'd1;
                end
                default: begin
                end
            endcase
        end
        if (dispatch_valid) begin
            case (dispatch_kind)
                READ, WRITE, PARTIAL: begin
                    pending_bursts_d = pending_bursts_d - 6'(dispatch_allocation) - 6'(dispatch_writeback);
                    pending_slots_d = pending_slots_d - 6'(dispatch_writeback);
                    pending_fills_d = pending_fills_d - 4'(dispatch_allocation);
                    if (dispatch_kind == WRITE) begin
                        pending_acks_d = pending_acks_d - 6'd1;
                    end
                end
                MERGED: begin
                    pending_acks_d = pending_acks_d - 6'd1;
                end
                CLEAN: begin
                    pending_bursts_d = pending_bursts_d - 6'd1;
                    pending_slots_d = pending_slots_d - 6'd1;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_bursts_q <= 6'd0;
            pending_slots_q <= 6'd0;
            pending_fills_q <= 4'd0;
            pending_acks_q <= 6'd0;
        end else begin
            pending_bursts_q <= pending_bursts_d;
            pending_slots_q <= pending_slots_d;
            pending_fills_q <= pending_fills_d;
            pending_acks_q <= pending_acks_d;
        end
    end

    // request port
    logic        s1_valid_d;
    logic        s2_valid_d;
    logic [5:0]  bursts_next;
    logic [5:0]  slots_next;
    logic [3:0]  fills_next;
    logic        room_next;
    logic        next_sure_hit;
    logic [5:0]  next_need_bursts;
    logic [5:0]  next_need_slots;
    logic        stall_next;
    logic        s2_stays;
    logic        room_stay;

    assign s1_valid_d = transfer | (s1_valid & ~s1_advance);
    assign s2_valid_d = s1_advance | (s2_valid & ~s2_leave);

    // Count the room after this edge, ignoring the entries that free
    assign bursts_next = {1'b0, queue_free_entries} - 6'(go && (pick_request || pick_merged)) - 6'(parity_read_insert) - 6'(writeback_insert);
    assign slots_next = {1'b0, queue_free_slots} - 6'(go & (pick_kind == WRITE || pick_kind == MERGED)) - 6'(writeback_insert);
    assign fills_next = fill_free - 4'(parity_read_insert);
    assign next_need_bursts = next_sure_hit ? 6'd1 : 6'd3;
    assign next_need_slots = 6'(s1_write) + (next_sure_hit ? 6'd0 : 6'd1);
    assign room_next = (bursts_next >= pending_bursts_d + next_need_bursts)
        & (slots_next >= pending_slots_d + next_need_slots)
        & (fills_next >= pending_fills_d + 4'd1)
        & (7'(ack_count) + 7'(pending_acks_d) <= 7'(ACKS - 2))
        & track_next_room;

    // Count the room of a request that stays in stage 2 after this edge's inserts and dispatches
    assign room_stay = (bursts_next >= pending_bursts_d + 6'(need_bursts))
        & (slots_next >= pending_slots_d + 6'(need_slots))
        & (fills_next >= pending_fills_d + 4'(need_fill))
        & (7'(ack_count) + 7'(pending_acks_d) + 7'(need_ack) < 7'(ACKS))
        & (~need_track | choose_valid);

    // Accept a request only where it can surely move on, because the ready is registered. A request
    // that stays in stage 2 is judged on the next cycle, so a write-back queued or a line-buffer change
    // at this edge stops it too.
    assign s2_stays = s2_valid & ~s2_leave;
    assign stall_next = ~room_next | hazard_next
        | fill_request | consume_fill | result_valid | merging_q | consume_merge | flush_active | flush
        | (s2_stays & (~pick_request | ~room_stay | pick_wait | s2_partial | writeback_insert | candidate_hit_ending))
        | (~s2_stays & (s1_partial | next_index_busy | next_pinned | writeback_any | writeback_insert));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= ~bist_en & (~s1_valid_d | ~s2_valid_d | ~stall_next);
        end
    end

    // parity cache
    ecc_pcache u_pcache (
        .clk                         (clk),
        .rst_n                       (rst_n),
        .scan_en                     (scan_en),
        .candidate_kind              (request_kind),
        .candidate_index             (s2_index),
        .candidate_half              (s2_slot[2]),
        .candidate_line              ({s2_row, s2_parity_col}),
        .candidate_halves            (candidate_halves),
        .candidate_may_dirty         (candidate_may_dirty),
        .candidate_sure_hit          (candidate_sure_hit),
        .candidate_hit_ending        (candidate_hit_ending),
        .candidate_other_in_flight   (candidate_other_in_flight),
        .candidate_other_in_pipeline (candidate_other_in_pipeline),
        .clean_index_busy            (clean_index_busy),
        .next_index                  (s1_sector[10:3]),
        .next_line_tag               (s1_sector[28:11]),
        .next_index_busy             (next_index_busy),
        .next_sure_hit               (next_sure_hit),
        .hazard_next                 (hazard_next),
        .port_tag_write              (port_tag_write),
        .port_data_write             (port_data_write),
        .port_drain_halves           (port_drain_halves),
        .issue_valid                 (go),
        .issue_kind                  (pick_kind),
        .issue_index                 (pick_index),
        .issue_slot                  (pick_slot),
        .issue_line                  (pick_line),
        .issue_halves                (pick_halves),
        .issue_line_tag              (pick_line_tag),
        .issue_writeback             (pick_writeback),
        .issue_allocation            (pick_allocation),
        .issue_check                 (pick_check),
        .issue_tag                   (pick_tag),
        .issue_err                   (result_err),
        .issue_entry                 (reserve_entry),
        .issue_tracker               (choose_entry),
        .issue_fill                  (fill_request_id),
        .fill_request                (fill_request),
        .fill_request_id             (fill_request_id),
        .fill_request_index          (fill_request_index),
        .fill_request_line           (fill_request_line),
        .flush                       (flush),
        .clean_request               (clean_request),
        .clean_index                 (clean_index),
        .clean_step                  (clean_step),
        .dirty_any                   (dirty_any),
        .fill_valid                  (consume_fill),
        .fill_id                     (beat_tag[2:0]),
        .fill_data                   (beat_data),
        .queue_issue_valid           (queue_issue_valid),
        .queue_issue_entry           (queue_issue_entry),
        .queue_fill_entry            (queue_fill_entry),
        .queue_issue_tag             (queue_issue_fill),
        .fill_allowed                (fill_allowed),
        .waiter_done                 (waiter_done),
        .waiter_fill                 (buffer_fill_q),
        .waiter_index                (buffer_slot_q[2:0]),
        .waiter_slot                 (waiter_slot),
        .track_valid                 (track_valid),
        .track_entry                 (track_entry),
        .track_tag                   (track_tag),
        .track_slot                  (track_slot),
        .track_wait                  (track_wait),
        .track_fill                  (track_fill),
        .activate_valid              (activate_valid),
        .activate_entry              (activate_entry),
        .activate_tag                (activate_tag),
        .activate_held               (activate_held),
        .activate_hold_fill          (activate_hold_fill),
        .activate_depend             (activate_depend),
        .activate_depend_new         (activate_depend_new),
        .activate_depend_entry       (activate_depend_entry),
        .parity_read_insert          (parity_read_insert),
        .parity_read_row             (parity_read_row),
        .parity_read_col             (parity_read_col),
        .parity_read_tag             (parity_read_tag),
        .writeback_insert            (writeback_insert),
        .writeback_row               (writeback_row),
        .writeback_col               (writeback_col),
        .writeback_data              (writeback_data),
        .release_valid               (release_valid),
        .release_fill                (release_fill),
        .ack_push                    (ack_push),
        .ack_tag                     (ack_tag),
        .ack_err                     (ack_err),
        .dispatch_valid              (dispatch_valid),
        .dispatch_kind               (dispatch_kind),
        .dispatch_writeback          (dispatch_writeback),
        .dispatch_allocation         (dispatch_allocation),
        .fill_free                   (fill_free),
        .flush_active                (flush_active),
        .busy                        (cache_busy),
        .work                        (cache_work),
        .bist_en                     (bist_en),
        .bist_clear                  (bist_clear),
        .bist_write                  (bist_write),
        .bist_read                   (bist_read),
        .bist_addr                   (bist_addr),
        .bist_data                   (bist_data),
        .bist_expect                 (bist_expect),
        .bist_fail                   (cache_fail)
    );

    // pairing queue
    ecc_pairq #(
        .DEPTH (PAIRQ_DEPTH)
    ) u_pairq (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .free_entries          (queue_free_entries),
        .free_slots            (queue_free_slots),
        .reserve_offer         (pick_request | pick_merged),
        .reserve_valid         (go & (pick_request | pick_merged)),
        .reserve_write         (pick_kind == WRITE || pick_kind == MERGED),
        .reserve_row           (pick_line[29:6]),
        .reserve_col           (pick_data_col),
        .reserve_data          (pick_data),
        .reserve_entry         (reserve_entry),
        .activate_valid        (activate_valid),
        .activate_entry        (activate_entry),
        .activate_tag          (activate_tag),
        .activate_held         (activate_held),
        .activate_hold_fill    (activate_hold_fill),
        .activate_depend       (activate_depend),
        .activate_depend_new   (activate_depend_new),
        .activate_depend_entry (activate_depend_entry),
        .fill_insert           (parity_read_insert),
        .fill_row              (parity_read_row),
        .fill_col              (parity_read_col),
        .fill_tag              (parity_read_tag),
        .fill_entry            (queue_fill_entry),
        .writeback_insert      (writeback_insert),
        .writeback_row         (writeback_row),
        .writeback_col         (writeback_col),
        .writeback_data        (writeback_data),
        .release_valid         (release_valid),
        .release_fill          (release_fill),
        .match_row             (s2_row[5:0]),
        .match_col             (s2_parity_col),
        .writeback_match       (writeback_match),
        .writeback_any         (writeback_any),
        .fill_allowed          (fill_allowed),
        .issue_valid           (queue_issue_valid),
        .issue_entry           (queue_issue_entry),
        .issue_fill            (queue_issue_fill),
        .cmd_valid             (cmd_valid),
        .cmd_ready             (cmd_ready),
        .cmd_write             (cmd_write),
        .cmd_row               (cmd_row),
        .cmd_col               (cmd_col),
        .cmd_tag               (cmd_tag),
        .wd_valid              (wd_valid),
        .wd_ready              (wd_ready),
        .wd_data               (wd_data),
        .wd_mask               (wd_mask),
        .empty                 (queue_empty)
    );

    // merger
    ecc_rmw u_rmw (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .candidate_sector  (s2_sector),
        .candidate_wait    (merge_wait),
        .clean_index       (clean_index),
        .clean_pinned      (clean_pinned),
        .next_index        (s1_sector[10:3]),
        .next_pinned       (next_pinned),
        .allocate_offer    (pick_request & (pick_kind == PARTIAL)),
        .allocate          (go & (pick_kind == PARTIAL)),
        .allocate_entry    (choose_entry[3:0]),
        .allocate_sector   (s2_sector),
        .allocate_data     (s2_data),
        .allocate_mask     (s2_mask),
        .allocate_row      (s2_row),
        .allocate_col      (s2_data_col),
        .write_busy        (merge_write),
        .merge_start       (consume_merge),
        .merge_entry       (beat_tag[3:0]),
        .merge_tag         (beat_owner),
        .old_data          (decode_data),
        .old_err           (decode_err),
        .result_valid      (result_valid),
        .result_taken      (go & pick_merged),
        .result_data       (result_data),
        .result_err        (result_err),
        .result_poison     (result_poison),
        .result_entry      (result_entry),
        .result_tag        (result_tag),
        .result_index      (result_index),
        .result_slot       (result_slot),
        .result_line_tag   (result_line_tag),
        .result_row        (result_row),
        .result_col        (result_col),
        .result_parity_col (result_parity_col),
        .empty             (merge_empty),
        .bist_en           (bist_en),
        .bist_clear        (bist_clear),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_expect       (bist_expect),
        .bist_fail         (merge_fail)
    );

    // read tracker
    ecc_rdtrack u_rdtrack (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .choose_low          (s2_partial),
        .choose_valid        (choose_valid),
        .choose_entry        (choose_entry),
        .next_room           (track_next_room),
        .allocate            (go & (pick_kind == READ || pick_kind == PARTIAL)),
        .allocate_entry      (choose_entry),
        .write_valid         (track_valid),
        .write_entry         (track_entry),
        .write_tag           (track_tag),
        .write_slot          (track_slot),
        .write_wait          (track_wait),
        .write_fill          (track_fill),
        .lookup_entry        (rd_tag[4:0]),
        .lookup_slot         (lookup_slot),
        .lookup_tag          (lookup_tag),
        .lookup_wait         (lookup_wait),
        .lookup_fill         (lookup_fill),
        .release_valid       (consume_read),
        .release_entry       (beat_tag[4:0]),
        .merge_release_valid (go & pick_merged),
        .merge_release_entry (result_entry),
        .empty               (track_empty)
    );

    // read return
    assign arrival = rd_valid & rd_ready;
    assign beat_valid = buffer_valid_q | arrival;
    assign beat_tag = buffer_valid_q ? buffer_tag_q : rd_tag;
    assign beat_data = buffer_valid_q ? buffer_data_q : rd_data;
    assign beat_read = beat_valid & (beat_tag[7:5] == 3'b000);
    assign beat_merge = beat_valid & (beat_tag[7:5] == 3'b010);
    assign beat_fill = beat_valid & (beat_tag[7:5] == 3'b100);

    assign decoder_free = ~r1_valid | r1_merge | read_taken;

    // A read whose slot waits on a fill passes the return buffer, which takes the slot from the fill buffer
    assign consume_read = beat_read & decoder_free & (buffer_valid_q | ~lookup_wait);
    assign consume_merge = beat_merge & decoder_free & (buffer_valid_q | ~lookup_wait)
        & ~result_valid & ~merging_q & ~merge_write;
    assign consume_fill = beat_fill;
    // Count a waiting read's slot as taken from the return buffer alone, which keeps rd_tag out of the count
    assign waiter_done = buffer_valid_q & buffer_wait_q & decoder_free
        & ((buffer_tag_q[7:5] == 3'b000) | ((buffer_tag_q[7:5] == 3'b010) & ~result_valid & ~merging_q & ~merge_write));
    assign beat_owner = buffer_valid_q ? buffer_owner_q : lookup_tag;

    always_comb begin
        if (!buffer_valid_q) begin
            decode_check = lookup_slot;
        end else if (buffer_wait_q) begin
            decode_check = waiter_slot;
        end else begin
            decode_check = buffer_slot_q;
        end
    end
    assign consume = consume_read | consume_merge | consume_fill;
    assign decode_advance = consume_read | consume_merge;

    assign buffer_valid_d = beat_valid & ~consume;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid_q <= 1'b0;
            rd_ready <= 1'b0;
            merging_q <= 1'b0;
        end else begin
            buffer_valid_q <= buffer_valid_d;
            rd_ready <= ~buffer_valid_d;
            merging_q <= consume_merge;
        end
    end

    // Load every arriving beat with its tracker entry, so that a buffered beat never looks up the tracker
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (arrival),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_tag_q <= rd_tag;
        buffer_data_q <= rd_data;
        buffer_wait_q <= lookup_wait;
        buffer_fill_q <= lookup_fill;
        buffer_slot_q <= lookup_slot;
        buffer_owner_q <= lookup_tag;
    end

    // decoder
    ecc_decode u_decode (
        .clk      (clk),
        .advance  (decode_advance),
        .data     (beat_data),
        .check    (decode_check),
        .data_out (decode_data),
        .err_out  (decode_err)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
        end else if (decode_advance) begin
            r1_valid <= 1'b1;
        end else if (decoder_free) begin
            r1_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_advance) begin
            r1_merge <= beat_merge;
            r1_tag <= beat_owner;
        end
    end

    // responses
    ecc_rsp #(
        .DEPTH (ACKS)
    ) u_rsp (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read_valid (r1_valid & ~r1_merge),
        .read_tag   (r1_tag),
        .read_data  (decode_data),
        .read_err   (decode_err),
        .read_taken (read_taken),
        .ack_push   (ack_push),
        .ack_tag    (ack_tag),
        .ack_err    (ack_err),
        .ack_count  (ack_count),
        .rsp_valid  (rsp_valid),
        .rsp_ready  (rsp_ready),
        .rsp_tag    (rsp_tag),
        .rsp_data   (rsp_data),
        .rsp_err    (rsp_err),
        .empty      (response_empty)
    );

    // status
    logic idle_d;
    logic work_d;

    assign idle_d = ~s1_valid & ~s2_valid & ~cache_busy & queue_empty & track_empty & merge_empty
        & ~buffer_valid_q & ~r1_valid & response_empty;

    // Count what holds a burst or queues one without a new request
    assign work_d = s1_valid | s2_valid | cache_work | ~queue_empty | ~merge_empty;

    logic running_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            clean <= 1'b0;
        end else begin
            running_q <= 1'b1;
            clean <= idle_d & ~dirty_any;
        end
    end

    // Show idle and work in the same cycle, because the shell judges the channel in the last cycle
    // before isolation closes the clamps
    assign idle = running_q & idle_d;
    assign work = running_q & work_d;

    assign bist_fail = {merge_fail[1], merge_fail[0], cache_fail[2], cache_fail[1], cache_fail[0]};

    // A request arrives only where stage 1 can take it
    request_room: assert property (@(posedge clk) disable iff (!rst_n)
        !transfer || !s1_valid || s1_advance);

    // The return buffer and the port never deliver in one cycle
    single_beat: assert property (@(posedge clk) disable iff (!rst_n)
        !(buffer_valid_q && arrival));

    // A read that waits on a fill is decoded only from the return buffer
    slot_ready: assert property (@(posedge clk) disable iff (!rst_n)
        !(consume_read || consume_merge) || !lookup_wait || buffer_valid_q);

endmodule
