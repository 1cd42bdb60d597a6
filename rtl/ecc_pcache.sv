// Parity cache

module ecc_pcache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // candidate of cycle 2
    input  logic [2:0]   candidate_kind,
    input  logic [7:0]   candidate_index,
    input  logic         candidate_half,
    input  logic [29:0]  candidate_line,
    output logic [1:0]   candidate_halves,
    output logic         candidate_may_dirty,
    output logic         candidate_sure_hit,
    output logic         candidate_hit_ending,
    output logic         candidate_other_in_flight,
    output logic         candidate_other_in_pipeline,
    output logic         clean_index_busy,

    // conservative look at the next cycle's candidate
    input  logic [7:0]   next_index,
    input  logic [17:0]  next_line_tag,
    output logic         next_index_busy,
    output logic         next_sure_hit,
    output logic         hazard_next,

    // port use at the coming edge
    output logic         port_tag_write,
    output logic         port_data_write,
    output logic [1:0]   port_drain_halves,

    // operation leaving cycle 2
    input  logic         issue_valid,
    input  logic [2:0]   issue_kind,
    input  logic [7:0]   issue_index,
    input  logic [2:0]   issue_slot,
    input  logic [29:0]  issue_line,
    input  logic [1:0]   issue_halves,
    input  logic [17:0]  issue_line_tag,
    input  logic         issue_writeback,
    input  logic         issue_allocation,
    input  logic [31:0]  issue_check,
    input  logic [7:0]   issue_tag,
    input  logic [7:0]   issue_err,
    input  logic [4:0]   issue_entry,
    input  logic [4:0]   issue_tracker,
    input  logic [2:0]   issue_fill,

    // fill operations
    output logic         fill_request,
    output logic [2:0]   fill_request_id,
    output logic [7:0]   fill_request_index,
    output logic [29:0]  fill_request_line,

    // flush sequencer
    input  logic         flush,
    output logic         clean_request,
    output logic [7:0]   clean_index,
    input  logic         clean_step,
    output logic         dirty_any,

    // returning fill
    input  logic         fill_valid,
    input  logic [2:0]   fill_id,
    input  logic [255:0] fill_data,

    // pairing-queue events
    input  logic         queue_issue_valid,
    input  logic [4:0]   queue_issue_entry,
    input  logic [4:0]   queue_fill_entry,
    input  logic [4:0]   queue_issue_tag,
    output logic         fill_allowed,

    // reads that take their slot from a fill
    input  logic         waiter_done,
    input  logic [2:0]   waiter_fill,
    input  logic [2:0]   waiter_index,
    output logic [31:0]  waiter_slot,

    // tracker write at dispatch
    output logic         track_valid,
    output logic [4:0]   track_entry,
    output logic [7:0]   track_tag,
    output logic [31:0]  track_slot,
    output logic         track_wait,
    output logic [2:0]   track_fill,

    // pairing-queue activation and parity bursts at dispatch
    output logic         activate_valid,
    output logic [4:0]   activate_entry,
    output logic [7:0]   activate_tag,
    output logic         activate_held,
    output logic [2:0]   activate_hold_fill,
    output logic         activate_depend,
    output logic         activate_depend_new,
    output logic [4:0]   activate_depend_entry,
    output logic         parity_read_insert,
    output logic [23:0]  parity_read_row,
    output logic [5:0]   parity_read_col,
    output logic [7:0]   parity_read_tag,
    output logic         writeback_insert,
    output logic [23:0]  writeback_row,
    output logic [5:0]   writeback_col,
    output logic [255:0] writeback_data,
    output logic         release_valid,
    output logic [2:0]   release_fill,

    // acknowledgement at dispatch
    output logic         ack_push,
    output logic [7:0]   ack_tag,
    output logic [7:0]   ack_err,

    // dispatch, for the resource counts
    output logic         dispatch_valid,
    output logic [2:0]   dispatch_kind,
    output logic         dispatch_writeback,
    output logic         dispatch_allocation,

    output logic [3:0]   fill_free,
    output logic         flush_active,
    output logic         busy,
    output logic         work,

    // memory test bus
    input  logic         bist_en,
    input  logic         bist_clear,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_expect,
    output logic [2:0]   bist_fail
);

    localparam logic [2:0] READ = 3'd0;
    localparam logic [2:0] WRITE = 3'd1;
    localparam logic [2:0] PARTIAL = 3'd2;
    localparam logic [2:0] MERGED = 3'd3;
    localparam logic [2:0] FILL = 3'd4;
    localparam logic [2:0] CLEAN = 3'd5;

    // line state
    logic [255:0] valid_q;
    logic [255:0] dirty_q;

    // line buffer and write-back register
    logic         buffer_valid_q;
    logic [7:0]   buffer_index_q;
    logic [29:0]  buffer_line_q;
    logic [17:0]  buffer_line_tag_q;
    logic         buffer_tag_known_q;
    logic [1:0]   buffer_changed_q;
    logic [31:0]  buffer_slot_q [8];
    logic         drain_valid_q;
    logic [7:0]   drain_index_q;
    logic [29:0]  drain_line_q;
    logic [1:0]   drain_halves_q;
    logic [255:0] drain_data_q;

    // in-flight table
    logic [7:0]   fill_busy_q;
    logic [7:0]   fill_index_q [8];
    logic [29:0]  fill_line_q [8];
    logic [7:0]   fill_written_q [8];
    logic [7:0]   fill_queued_q;
    logic [4:0]   fill_entry_q [8];

    logic [7:0]   fill_owned_q;
    logic [5:0]   fill_waiters_q [8];
    logic [7:0]   fill_live;

    // fill buffers
    logic [1:0]   buffer_valid_b;
    logic [1:0]   buffer_loaded_b;
    logic [1:0]   buffer_sent_b;
    logic [2:0]   buffer_owner_q [2];
    logic [255:0] buffer_data_b [2];
    logic [1:0]   buffer_free;
    logic [1:0]   buffer_ready;
    logic         buffer_assign;
    logic         buffer_choice;
    logic [255:0] dispatch_buffer;
    logic [255:0] waiter_buffer;

    // stage 3
    logic         s3_valid;
    logic [2:0]   s3_kind;
    logic [7:0]   s3_index;
    logic [2:0]   s3_slot;
    logic [29:0]  s3_line;
    logic [31:0]  s3_check;
    logic [7:0]   s3_tag;
    logic [7:0]   s3_err;
    logic [4:0]   s3_entry;
    logic [4:0]   s3_tracker;
    logic [2:0]   s3_fill;
    logic [1:0]   s3_halves;
    logic [17:0]  s3_line_tag;
    logic         s3_writeback;
    logic         s3_allocation;

    // stage 4
    logic         s4_valid;
    logic [2:0]   s4_kind;
    logic [7:0]   s4_index;
    logic [2:0]   s4_slot;
    logic [29:0]  s4_line;
    logic [31:0]  s4_check;
    logic [7:0]   s4_tag;
    logic [7:0]   s4_err;
    logic [4:0]   s4_entry;
    logic [4:0]   s4_tracker;
    logic [2:0]   s4_fill;
    logic [29:0]  s4_stored;
    logic [17:0]  s4_line_tag;
    logic         s4_writeback;
    logic         s4_allocation;

    // stage 5
    logic         s5_valid;
    logic [2:0]   s5_kind;
    logic [7:0]   s5_index;
    logic [2:0]   s5_slot;
    logic [29:0]  s5_line;
    logic [31:0]  s5_check;
    logic [7:0]   s5_tag;
    logic [7:0]   s5_err;
    logic [4:0]   s5_entry;
    logic [4:0]   s5_tracker;
    logic [2:0]   s5_fill;
    logic         s5_miss;
    logic         s5_in_flight;
    logic         s5_victim_dirty;
    logic         s5_clean;
    logic [29:0]  s5_resident;
    logic [2:0]   s5_new_fill;
    logic [255:0] s5_capture;
    logic         s5_writeback;
    logic         s5_allocation;
    logic [17:0]  s5_line_tag;

    // allocation of the previous dispatch
    logic         last_valid_q;
    logic [7:0]   last_index_q;
    logic [29:0]  last_line_q;

    // flush sequencer
    logic         flush_active_q;
    logic [7:0]   flush_index_q;
    logic         flush_dirty_q;
    logic         flush_dirty_here;
    logic         flush_dirty_after;

    // macro ports
    logic [127:0] data_lo_rdata;
    logic [127:0] data_hi_rdata;
    // Bits 31 and 30 of the tag word are not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  tag_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         data_lo_ce;
    logic         data_hi_ce;
    logic         tag_ce;
    logic [7:0]   tag_addr;

    logic         s4_lookup;
    logic         s4_writer;
    logic         s5_writer;
    logic         s5_same;
    logic         s5_allocates;
    logic [29:0]  s4_resident;
    logic         s4_resident_valid;
    logic         s4_dirty;
    logic         s4_hit;
    logic [7:0]   s4_fill_match;
    logic         s4_table_in_flight;
    logic [2:0]   s4_table_fill;
    logic         s4_in_flight;
    logic [2:0]   s4_k;
    logic [2:0]   s4_new_fill;
    logic         s4_buffer_match;
    logic         s4_drain_match;
    logic [255:0] s4_capture;
    logic         s4_miss;
    logic         s4_clean;

    logic         s5_buffer_match;
    logic         s5_drain_match;
    logic [255:0] line_now;
    logic         s5_buffer_own;
    logic [2:0]   s5_k;
    logic         s5_written;
    logic [255:0] fill_image;
    logic         buffer_load;
    logic         buffer_drop;
    logic         slot_write;
    logic         drain_load;
    logic [31:0]  buffer_next [8];

    // operation classes
    function automatic logic is_lookup(logic [2:0] kind);
        return kind == READ || kind == WRITE || kind == PARTIAL || kind == MERGED;
    endfunction

    function automatic logic is_writer(logic [2:0] kind);
        return kind == WRITE || kind == MERGED || kind == FILL;
    endfunction

    // halves read by the candidate
    // A line in the line buffer is resident, so a lookup of it hits and has no victim
    assign candidate_sure_hit = buffer_valid_q && buffer_index_q == candidate_index && buffer_line_q == candidate_line;
    assign candidate_may_dirty = (dirty_q[candidate_index]
        | (s3_valid & (s3_index == candidate_index) & is_writer(s3_kind))
        | (s4_valid & (s4_index == candidate_index) & is_writer(s4_kind))
        | (s5_valid & (s5_index == candidate_index) & is_writer(s5_kind)))
        & ~candidate_sure_hit;

    always_comb begin
        if ((candidate_kind == READ || candidate_kind == PARTIAL) && !candidate_may_dirty) begin
            candidate_halves = candidate_half ? 2'b10 : 2'b01;
        end else begin
            candidate_halves = 2'b11;
        end
    end

    // index checks for the waits of cycle 2
    logic [7:0] candidate_fill_match;
    logic [7:0] next_fill_match;
    logic [7:0] clean_fill_match;

    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            candidate_fill_match[entry] = fill_busy_q[entry] && fill_index_q[entry] == candidate_index;
            next_fill_match[entry] = fill_busy_q[entry] && fill_index_q[entry] == next_index;
            clean_fill_match[entry] = fill_busy_q[entry] && fill_index_q[entry] == flush_index_q;
        end
    end

    always_comb begin
        candidate_other_in_flight = 1'b0;
        for (int entry = 0; entry < 8; entry++) begin
            if (candidate_fill_match[entry] && fill_line_q[entry] != candidate_line) begin
                candidate_other_in_flight = 1'b1;
            end
        end
    end

    // Treat a clean in cycles 3 to 5 as a change of the whole index
    function automatic logic other_line(logic valid, logic [2:0] kind, logic [7:0] index, logic [29:0] line, logic [7:0] want_index, logic [29:0] want_line);
        return valid && index == want_index && ((is_lookup(kind) && line != want_line) || kind == CLEAN);
    endfunction

    function automatic logic same_index(logic valid, logic [2:0] kind, logic [7:0] index, logic [7:0] want_index);
        return valid && index == want_index && kind != FILL;
    endfunction

    // Name the line of a request by the upper sector bits, which stage 1 already holds
    function automatic logic other_tag(logic valid, logic [2:0] kind, logic [7:0] index, logic [17:0] line_tag, logic [7:0] want_index, logic [17:0] want_tag);
        return valid && index == want_index && (!is_lookup(kind) || line_tag != want_tag);
    endfunction

    assign candidate_other_in_pipeline = other_line(s3_valid, s3_kind, s3_index, s3_line, candidate_index, candidate_line)
        | other_line(s4_valid, s4_kind, s4_index, s4_line, candidate_index, candidate_line)
        | other_line(s5_valid, s5_kind, s5_index, s5_line, candidate_index, candidate_line);

    assign clean_index_busy = |clean_fill_match
        | same_index(s3_valid, s3_kind, s3_index, flush_index_q)
        | same_index(s4_valid, s4_kind, s4_index, flush_index_q)
        | same_index(s5_valid, s5_kind, s5_index, flush_index_q);

    assign next_index_busy = |next_fill_match
        | other_tag(issue_valid, issue_kind, issue_index, issue_line_tag, next_index, next_line_tag)
        | other_tag(s3_valid, s3_kind, s3_index, s3_line_tag, next_index, next_line_tag)
        | other_tag(s4_valid, s4_kind, s4_index, s4_line_tag, next_index, next_line_tag)
        | other_tag(s5_valid, s5_kind, s5_index, s5_line_tag, next_index, next_line_tag);

    // A line buffer that loads or drops at this edge may no longer hold the waiting candidate's line
    assign candidate_hit_ending = candidate_sure_hit & (buffer_load | buffer_drop);

    // Prove a hit for the next cycle's candidate where the line buffer holds its line and nothing ahead changes it
    assign next_sure_hit = buffer_valid_q & buffer_tag_known_q & (buffer_index_q == next_index) & (buffer_line_tag_q == next_line_tag)
        & ~buffer_load & ~buffer_drop;

    // stage 3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= issue_valid;
        end
    end

    logic s3_clk;

    clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_kind <= issue_kind;
        s3_index <= issue_index;
        s3_slot <= issue_slot;
        s3_line <= issue_line;
        s3_check <= issue_check;
        s3_tag <= issue_tag;
        s3_err <= issue_err;
        s3_entry <= issue_entry;
        s3_tracker <= issue_tracker;
        s3_fill <= issue_fill;
        s3_halves <= issue_halves;
        s3_line_tag <= issue_line_tag;
        s3_writeback <= issue_writeback;
        s3_allocation <= issue_allocation;
    end

    // tag RAM
    assign port_tag_write = s5_valid & s5_miss;
    assign tag_ce = port_tag_write | (issue_valid & (issue_kind != FILL));
    assign tag_addr = port_tag_write ? s5_index : issue_index;

    sram_256x32 u_tag (
        .clk         (clk),
        .rst_n       (rst_n),
        .ce          (tag_ce),
        .we          (port_tag_write),
        .addr        (tag_addr),
        .wdata       ({2'b00, s5_line}),
        .rdata       (tag_rdata),
        .bist_en     (bist_en),
        .bist_clear  (bist_clear),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[2])
    );

    // Read the parity data at the end of cycle 3, except a half that the write-back register drains
    assign data_lo_ce = drain_valid_q & drain_halves_q[0] | s3_valid & s3_halves[0];
    assign data_hi_ce = drain_valid_q & drain_halves_q[1] | s3_valid & s3_halves[1];

    sram_256x128 u_data_lo (
        .clk         (clk),
        .rst_n       (rst_n),
        .ce          (data_lo_ce),
        .we          (drain_valid_q & drain_halves_q[0]),
        .addr        ((drain_valid_q & drain_halves_q[0]) ? drain_index_q : s3_index),
        .wdata       (drain_data_q[127:0]),
        .rdata       (data_lo_rdata),
        .bist_en     (bist_en),
        .bist_clear  (bist_clear),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[0])
    );

    sram_256x128 u_data_hi (
        .clk         (clk),
        .rst_n       (rst_n),
        .ce          (data_hi_ce),
        .we          (drain_valid_q & drain_halves_q[1]),
        .addr        ((drain_valid_q & drain_halves_q[1]) ? drain_index_q : s3_index),
        .wdata       (drain_data_q[255:128]),
        .rdata       (data_hi_rdata),
        .bist_en     (bist_en),
        .bist_clear  (bist_clear),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .bist_fail   (bist_fail[1])
    );

    // stage 4
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    logic s4_clk;

    clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    // Pick the line state of the index in cycle 3, with the change that the dispatch makes at this edge
    logic s3_line_valid;
    logic s3_line_dirty;
    logic s4_line_valid;
    logic s4_line_dirty;

    always_comb begin
        s3_line_valid = valid_q[s3_index];
        s3_line_dirty = dirty_q[s3_index];
        if (s5_valid && s5_index == s3_index) begin
            if (s5_miss) begin
                s3_line_valid = 1'b1;
                s3_line_dirty = s5_kind == WRITE;
            end else if (s5_kind == WRITE || s5_kind == MERGED) begin
                s3_line_dirty = 1'b1;
            end else if (s5_clean) begin
                s3_line_valid = 1'b0;
                s3_line_dirty = 1'b0;
            end
        end
    end

    always_ff @(posedge s4_clk) begin
        s4_line_valid <= s3_line_valid;
        s4_line_dirty <= s3_line_dirty;
        s4_kind <= s3_kind;
        s4_index <= s3_index;
        s4_slot <= s3_slot;
        s4_line <= s3_line;
        s4_check <= s3_check;
        s4_tag <= s3_tag;
        s4_err <= s3_err;
        s4_entry <= s3_entry;
        s4_tracker <= s3_tracker;
        s4_fill <= s3_fill;
        s4_stored <= tag_rdata[29:0];
        s4_line_tag <= s3_line_tag;
        s4_writeback <= s3_writeback;
        s4_allocation <= s3_allocation;
    end

    assign s4_lookup = is_lookup(s4_kind);
    assign s4_writer = is_writer(s4_kind);
    assign s5_writer = is_writer(s5_kind);
    assign s5_same = s5_valid && s5_index == s4_index;
    assign s5_allocates = s5_same & s5_miss;

    // Take the newer tag, valid and dirty state from the two dispatches after the tag read
    always_comb begin
        if (s5_allocates) begin
            s4_resident = s5_line;
        end else if (last_valid_q && last_index_q == s4_index) begin
            s4_resident = last_line_q;
        end else begin
            s4_resident = s4_stored;
        end
        if (s4_kind == FILL) begin
            s4_resident = s4_line;
        end
    end

    always_comb begin
        s4_resident_valid = s4_line_valid;
        s4_dirty = s4_line_dirty;
        if (s5_allocates) begin
            s4_resident_valid = 1'b1;
            s4_dirty = s5_kind == WRITE;
        end else if (s5_same && s5_clean) begin
            s4_resident_valid = 1'b0;
            s4_dirty = 1'b0;
        end else if (s5_same && (s5_kind == WRITE || s5_kind == MERGED)) begin
            s4_dirty = 1'b1;
        end
    end

    assign s4_hit = s4_resident_valid && s4_resident == s4_line;
    assign s4_miss = s4_lookup & ~s4_hit;

    // in-flight check
    always_comb begin
        s4_table_fill = 3'd0;
        for (int entry = 0; entry < 8; entry++) begin
            s4_fill_match[entry] = fill_busy_q[entry] && fill_index_q[entry] == s4_index;
            if (s4_fill_match[entry]) begin
                s4_table_fill = 3'(entry);
            end
        end
    end

    assign s4_table_in_flight = |s4_fill_match & ~(s5_valid && s5_kind == FILL && s5_fill == s4_table_fill);
    assign s4_in_flight = s5_allocates | s4_table_in_flight;
    assign s4_k = s5_allocates ? s5_new_fill : s4_table_fill;

    // Choose a free fill entry for a miss, past the one the dispatch takes now
    always_comb begin
        s4_new_fill = 3'd0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (!fill_live[entry] && !(s5_valid && s5_miss && s5_new_fill == 3'(entry))) begin
                s4_new_fill = 3'(entry);
            end
        end
    end

    assign s4_clean = s4_kind == CLEAN && s4_resident_valid && s4_dirty && !s4_in_flight;

    // capture with forwarding
    assign s4_buffer_match = buffer_valid_q && buffer_index_q == s4_index && buffer_line_q == s4_resident;
    assign s4_drain_match = drain_valid_q && drain_index_q == s4_index && drain_line_q == s4_resident;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            if (s4_buffer_match) begin
                s4_capture[32*slot +: 32] = buffer_slot_q[slot];
            end else if (s4_drain_match) begin
                s4_capture[32*slot +: 32] = drain_data_q[32*slot +: 32];
            end else if (slot < 4) begin
                s4_capture[32*slot +: 32] = data_lo_rdata[32*slot +: 32];
            end else begin
                s4_capture[32*slot +: 32] = data_hi_rdata[32*(slot-4) +: 32];
            end
        end
    end

    // Warn the request port when the next dispatch may stop cycle 2
    logic s4_buffer_next;

    assign s4_buffer_next = (s5_valid && s5_writer) ? (s5_index == s4_index && s5_line == s4_line)
        : (buffer_valid_q && buffer_index_q == s4_index && buffer_line_q == s4_line);
    assign hazard_next = s4_valid & (s4_miss | (s4_kind == CLEAN) | (s4_writer & ~s4_buffer_next));

    // stage 5
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    logic s5_clk;

    clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always_ff @(posedge s5_clk) begin
        s5_kind <= s4_kind;
        s5_index <= s4_index;
        s5_slot <= s4_slot;
        s5_line <= s4_line;
        s5_check <= s4_check;
        s5_tag <= s4_tag;
        s5_err <= s4_err;
        s5_entry <= s4_entry;
        s5_tracker <= s4_tracker;
        s5_fill <= (s4_kind == FILL) ? s4_fill : s4_k;
        s5_miss <= s4_miss;
        s5_in_flight <= (s4_in_flight | s4_miss) & s4_lookup;
        s5_victim_dirty <= s4_miss & s4_resident_valid & s4_dirty;
        s5_clean <= s4_clean;
        s5_resident <= s4_resident;
        s5_new_fill <= s4_new_fill;
        s5_writeback <= s4_writeback;
        s5_allocation <= s4_allocation;
        s5_line_tag <= s4_line_tag;
        s5_capture <= s4_capture;
    end

    // Take the line buffer's or write-back register's copy once more
    assign s5_buffer_match = buffer_valid_q && buffer_index_q == s5_index && buffer_line_q == s5_resident;
    assign s5_drain_match = drain_valid_q && drain_index_q == s5_index && drain_line_q == s5_resident;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            if (s5_buffer_match) begin
                line_now[32*slot +: 32] = buffer_slot_q[slot];
            end else if (s5_drain_match) begin
                line_now[32*slot +: 32] = drain_data_q[32*slot +: 32];
            end else begin
                line_now[32*slot +: 32] = s5_capture[32*slot +: 32];
            end
        end
    end

    // slot source of a read or partial write
    assign s5_k = s5_miss ? s5_new_fill : s5_fill;
    assign s5_written = ~s5_miss & fill_written_q[s5_k][s5_slot];

    assign dispatch_valid = s5_valid;
    assign dispatch_kind = s5_kind;
    assign dispatch_writeback = s5_writeback;
    assign dispatch_allocation = s5_allocation;

    assign track_valid = s5_valid & (s5_kind == READ || s5_kind == PARTIAL);
    assign track_entry = s5_tracker;
    assign track_tag = s5_tag;
    assign track_fill = s5_k;
    assign track_wait = s5_in_flight & ~s5_written;
    assign track_slot = track_wait ? {29'd0, s5_slot} : line_now[32*s5_slot +: 32];

    // activation of the operation's own burst
    assign activate_valid = s5_valid & (s5_kind == READ || s5_kind == WRITE || s5_kind == PARTIAL || s5_kind == MERGED);
    assign activate_entry = s5_entry;
    assign activate_tag = {(s5_kind == PARTIAL) ? 2'b01 : 2'b00, 1'b0, s5_tracker};
    assign activate_held = (s5_kind == PARTIAL) & s5_in_flight;
    assign activate_hold_fill = s5_k;
    assign activate_depend = s5_in_flight & (s5_miss | fill_queued_q[s5_k]);
    assign activate_depend_new = s5_miss;
    assign activate_depend_entry = fill_entry_q[s5_k];

    // parity read of an allocation
    assign parity_read_insert = s5_valid & s5_miss;
    assign parity_read_row = s5_line[29:6];
    assign parity_read_col = s5_line[5:0];
    assign parity_read_tag = {2'b10, 3'b000, s5_new_fill};

    // write-back of a dirty victim or a cleaned line
    assign writeback_insert = s5_valid & ((s5_miss & s5_victim_dirty) | s5_clean);
    assign writeback_row = s5_resident[29:6];
    assign writeback_col = s5_resident[5:0];
    assign writeback_data = line_now;
    assign port_data_write = s5_valid & ((s5_miss & s5_victim_dirty) | (s5_kind == CLEAN));

    // fill merge under the written-slot mask
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            fill_image[32*slot +: 32] = fill_written_q[s5_fill][slot] ? line_now[32*slot +: 32] : dispatch_buffer[32*slot +: 32];
        end
    end

    assign release_valid = s5_valid & (s5_kind == FILL);
    assign release_fill = s5_fill;

    // acknowledgement
    assign ack_push = s5_valid & (s5_kind == WRITE || s5_kind == MERGED);
    assign ack_tag = s5_tag;
    assign ack_err = (s5_kind == MERGED) ? s5_err : 8'd0;

    // line buffer moves
    assign s5_buffer_own = buffer_valid_q && buffer_index_q == s5_index && buffer_line_q == s5_line;
    assign slot_write = s5_valid & (s5_kind == WRITE || s5_kind == MERGED) & s5_buffer_own;
    assign buffer_load = s5_valid & s5_writer & ~(s5_buffer_own & (s5_kind != FILL));
    assign buffer_drop = s5_valid & s5_buffer_match & (s5_miss | s5_clean);
    assign drain_load = buffer_load & buffer_valid_q & ~s5_buffer_own & ~buffer_drop & (buffer_changed_q != 2'b00);
    assign port_drain_halves = drain_load ? buffer_changed_q : 2'b00;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            if (s5_kind == FILL) begin
                buffer_next[slot] = fill_image[32*slot +: 32];
            end else if (3'(slot) == s5_slot) begin
                buffer_next[slot] = s5_check;
            end else begin
                buffer_next[slot] = line_now[32*slot +: 32];
            end
        end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_buffer
        logic slot_clk;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (buffer_load | (slot_write & (s5_slot == 3'(slot)))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [31:0] slot_value;

        always_ff @(posedge slot_clk) begin
            slot_value <= buffer_next[slot];
        end

        assign buffer_slot_q[slot] = slot_value;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_en) begin
            buffer_valid_q <= 1'b0;
            buffer_tag_known_q <= 1'b0;
            buffer_changed_q <= 2'b00;
            drain_valid_q <= 1'b0;
        end else begin
            drain_valid_q <= drain_load;
            if (buffer_load) begin
                buffer_valid_q <= 1'b1;
                buffer_tag_known_q <= s5_kind != FILL;
                buffer_changed_q <= (s5_kind == FILL) ? 2'b11 : (s5_slot[2] ? 2'b10 : 2'b01);
            end else if (slot_write) begin
                buffer_changed_q[s5_slot[2]] <= 1'b1;
            end else if (buffer_drop) begin
                buffer_valid_q <= 1'b0;
            end
        end
    end

    logic buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_index_q <= s5_index;
        buffer_line_q <= s5_line;
        buffer_line_tag_q <= s5_line_tag;
    end

    logic drain_clk;

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_load),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
        drain_index_q <= buffer_index_q;
        drain_line_q <= buffer_line_q;
        drain_halves_q <= buffer_changed_q;
        for (int slot = 0; slot < 8; slot++) begin
            drain_data_q[32*slot +: 32] <= buffer_slot_q[slot];
        end
    end

    // line state updates
    always_ff @(posedge clk) begin
        if (!rst_n || bist_en) begin
            valid_q <= '0;
            dirty_q <= '0;
        end else if (s5_valid) begin
            if (s5_miss) begin
                valid_q[s5_index] <= 1'b1;
                dirty_q[s5_index] <= s5_kind == WRITE;
            end else if (s5_kind == WRITE || s5_kind == MERGED) begin
                dirty_q[s5_index] <= 1'b1;
            end else if (s5_clean) begin
                valid_q[s5_index] <= 1'b0;
                dirty_q[s5_index] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_valid_q <= 1'b0;
        end else begin
            last_valid_q <= s5_valid & s5_miss;
        end
    end

    logic last_clk;

    clock_gate u_last_gate (
        .clk         (clk),
        .enable      (s5_valid),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
        last_index_q <= s5_index;
        last_line_q <= s5_line;
    end

    // in-flight table
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_busy_q <= '0;
            fill_queued_q <= '0;
            fill_owned_q <= '0;
        end else begin
            for (int entry = 0; entry < 8; entry++) begin
                if (queue_issue_valid && fill_queued_q[entry] && fill_entry_q[entry] == queue_issue_entry) begin
                    fill_queued_q[entry] <= 1'b0;
                end
                if (buffer_free[0] && buffer_owner_q[0] == 3'(entry) || buffer_free[1] && buffer_owner_q[1] == 3'(entry)) begin
                    fill_owned_q[entry] <= 1'b0;
                end
            end
            if (buffer_assign) begin
                fill_owned_q[queue_issue_tag[2:0]] <= 1'b1;
            end
            if (s5_valid && s5_kind == FILL) begin
                fill_busy_q[s5_fill] <= 1'b0;
            end
            if (s5_valid && s5_miss) begin
                fill_busy_q[s5_new_fill] <= 1'b1;
                fill_queued_q[s5_new_fill] <= 1'b1;
            end
        end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_fill_entry
        logic        entry_clk;
        logic [7:0]  index_value;
        logic [29:0] line_value;
        logic [4:0]  queue_value;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (s5_valid && s5_miss && s5_new_fill == 3'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            index_value <= s5_index;
            line_value <= s5_line;
            queue_value <= queue_fill_entry;
        end

        assign fill_index_q[entry] = index_value;
        assign fill_line_q[entry] = line_value;
        assign fill_entry_q[entry] = queue_value;
    end

    always_ff @(posedge clk) begin
        if (s5_valid && s5_miss) begin
            fill_written_q[s5_new_fill] <= (s5_kind == WRITE) ? 8'(1 << s5_slot) : 8'd0;
        end else if (s5_valid && (s5_kind == WRITE || s5_kind == MERGED) && s5_in_flight) begin
            fill_written_q[s5_fill][s5_slot] <= 1'b1;
        end
    end

    // Count the reads that take their slot from each fill
    for (genvar entry = 0; entry < 8; entry++) begin : g_waiters
        logic waiter_add;
        logic waiter_remove;

        assign waiter_add = track_valid && track_wait && s5_k == 3'(entry);
        assign waiter_remove = waiter_done && waiter_fill == 3'(entry);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                fill_waiters_q[entry] <= 6'd0;
            end else begin
                fill_waiters_q[entry] <= fill_waiters_q[entry] + 6'(waiter_add) - 6'(waiter_remove);
            end
        end

        assign fill_live[entry] = fill_busy_q[entry] | fill_owned_q[entry] | (fill_waiters_q[entry] != 6'd0);
    end

    // fill buffers
    assign fill_allowed = ~buffer_valid_b[0] | ~buffer_valid_b[1];
    assign buffer_assign = queue_issue_valid & (queue_issue_tag[4:3] == 2'b10);
    assign buffer_choice = buffer_valid_b[0];

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_fill_buffer
        logic         data_clk;
        logic         data_load;
        logic [255:0] data_value;

        // Keep a buffer until its fill has merged and every read that waits on it has its data
        assign buffer_free[buffer] = buffer_valid_b[buffer] & buffer_loaded_b[buffer]
            & ~fill_busy_q[buffer_owner_q[buffer]] & (fill_waiters_q[buffer_owner_q[buffer]] == 6'd0);
        assign data_load = fill_valid && buffer_valid_b[buffer] && buffer_owner_q[buffer] == fill_id;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                buffer_valid_b[buffer] <= 1'b0;
                buffer_loaded_b[buffer] <= 1'b0;
                buffer_sent_b[buffer] <= 1'b0;
            end else begin
                if (buffer_assign && buffer_choice == 1'(buffer)) begin
                    buffer_valid_b[buffer] <= 1'b1;
                    buffer_loaded_b[buffer] <= 1'b0;
                    buffer_sent_b[buffer] <= 1'b0;
                end else if (buffer_free[buffer]) begin
                    buffer_valid_b[buffer] <= 1'b0;
                end
                if (data_load) begin
                    buffer_loaded_b[buffer] <= 1'b1;
                end
                if (issue_valid && issue_kind == FILL && buffer_owner_q[buffer] == issue_fill && buffer_valid_b[buffer]) begin
                    buffer_sent_b[buffer] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (buffer_assign && buffer_choice == 1'(buffer)) begin
                buffer_owner_q[buffer] <= queue_issue_tag[2:0];
            end
        end

        clock_gate u_fill_gate (
            .clk         (clk),
            .enable      (data_load),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_value <= fill_data;
        end

        assign buffer_data_b[buffer] = data_value;
    end

    assign buffer_ready[0] = buffer_valid_b[0] & buffer_loaded_b[0] & ~buffer_sent_b[0];
    assign buffer_ready[1] = buffer_valid_b[1] & buffer_loaded_b[1] & ~buffer_sent_b[1];
    assign fill_request = |buffer_ready;
    assign fill_request_id = buffer_ready[0] ? buffer_owner_q[0] : buffer_owner_q[1];
    assign fill_request_index = fill_index_q[fill_request_id];
    assign fill_request_line = fill_line_q[fill_request_id];

    // fill data of a dispatching fill, and the slot of a returning read that waits
    assign dispatch_buffer = (buffer_valid_b[1] && buffer_owner_q[1] == s5_fill) ? buffer_data_b[1] : buffer_data_b[0];
    assign waiter_buffer = (buffer_valid_b[1] && buffer_owner_q[1] == waiter_fill) ? buffer_data_b[1] : buffer_data_b[0];
    assign waiter_slot = waiter_buffer[32*waiter_index +: 32];

    // Pick the dirty bit of the walk's index a cycle ahead, so that the walk starts from flops. A stale bit only
    // makes a clean find a clean line, or leaves a dirty line to the next walk.
    assign clean_request = flush_active_q & flush_dirty_q;
    assign clean_index = flush_index_q;
    assign dirty_any = |dirty_q;

    always_ff @(posedge clk) begin
        if (!rst_n || bist_en) begin
            flush_active_q <= 1'b0;
            flush_index_q <= 8'd0;
        end else if (flush) begin
            flush_active_q <= 1'b1;
            flush_index_q <= 8'd0;
        end else if (flush_active_q && (clean_step || !clean_request)) begin
            flush_index_q <= flush_index_q + 8'd1;
            if (flush_index_q == 8'd255 && !dirty_any) begin
                flush_active_q <= 1'b0;
            end
        end
    end

    assign flush_dirty_here = dirty_q[flush_index_q];
    assign flush_dirty_after = dirty_q[flush_index_q + 8'd1];

    always_ff @(posedge clk) begin
        if (!rst_n || bist_en || flush) begin
            flush_dirty_q <= 1'b0;
        end else if (flush_active_q && (clean_step || !clean_request)) begin
            flush_dirty_q <= flush_dirty_after;
        end else begin
            flush_dirty_q <= flush_dirty_here;
        end
    end

    always_comb begin
        fill_free = 4'd0;
        for (int entry = 0; entry < 8; entry++) begin
            fill_free = fill_free + 4'(~fill_live[entry]);
        end
    end

    assign flush_active = flush_active_q;
    assign busy = s3_valid | s4_valid | s5_valid | (|fill_live) | (|buffer_valid_b) | flush_active_q | drain_valid_q;

    // Count the operations and the walk that can still queue a burst. A fill queues none, and a walk
    // queues none once no line is dirty.
    assign work = (s3_valid & (s3_kind != FILL)) | (s4_valid & (s4_kind != FILL)) | (s5_valid & (s5_kind != FILL))
        | (flush_active_q & dirty_any);

    // The in-flight check of a partial write and its hold complete in one cycle
    held_after_check: assert property (@(posedge clk) disable iff (!rst_n)
        !$past(s4_valid && s4_kind == PARTIAL && (s4_in_flight || s4_miss)) || (activate_valid && activate_held));

    // The arbiter keeps every macro access alone on its port
    no_tag_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(port_tag_write && issue_valid && issue_kind != FILL));
    no_data_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(drain_valid_q && s3_valid && |(drain_halves_q & s3_halves)));
    reserved_allocation: assert property (@(posedge clk) disable iff (!rst_n)
        !(s5_valid && s5_miss && !s5_allocation));
    reserved_writeback: assert property (@(posedge clk) disable iff (!rst_n)
        !(s5_valid && s5_miss && s5_victim_dirty && !s5_writeback));
    merged_hits: assert property (@(posedge clk) disable iff (!rst_n)
        !(s5_valid && s5_kind == MERGED && (s5_miss || s5_in_flight)));

endmodule
