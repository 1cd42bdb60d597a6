// Read tracker

module ecc_rdtrack (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // entry choice for the operation in cycle 2
    input  logic         choose_low,
    output logic         choose_valid,
    output logic [4:0]   choose_entry,
    output logic         next_room,

    // allocation when the operation leaves cycle 2
    input  logic         allocate,
    input  logic [4:0]   allocate_entry,

    // entry write at dispatch
    input  logic         write_valid,
    input  logic [4:0]   write_entry,
    input  logic [7:0]   write_tag,
    input  logic [31:0]  write_slot,
    input  logic         write_wait,
    input  logic [2:0]   write_fill,

    // lookup by command tag
    input  logic [4:0]   lookup_entry,
    output logic [31:0]  lookup_slot,
    output logic [7:0]   lookup_tag,
    output logic         lookup_wait,
    output logic [2:0]   lookup_fill,

    // release after the data has passed the decoder
    input  logic         release_valid,
    input  logic [4:0]   release_entry,
    input  logic         merge_release_valid,
    input  logic [3:0]   merge_release_entry,

    output logic         empty
);

    logic [31:0] busy_q;
    logic [31:0] wait_q;
    logic [2:0]  fill_q [32];
    logic [7:0]  tag_q [32];
    logic [31:0] slot_q [32];

    logic [31:0] free;
    logic [31:0] candidates;
    logic [4:0]  first_high;
    logic [4:0]  first_low;
    logic        high_found;
    logic [5:0]  free_count;

    assign free = ~busy_q;
    assign candidates = free & (choose_low ? 32'h0000_ffff : 32'hffff_ffff);

    // Prefer the entries above 15 for reads, so that partial writes find a low entry
    always_comb begin
        first_high = 5'd0;
        high_found = 1'b0;
        for (int entry = 31; entry >= 16; entry--) begin
            if (candidates[entry]) begin
                first_high = 5'(entry);
                high_found = 1'b1;
            end
        end
        first_low = 5'd0;
        for (int entry = 15; entry >= 0; entry--) begin
            if (candidates[entry]) begin
                first_low = 5'(entry);
            end
        end
    end

    assign choose_valid = |candidates;
    assign choose_entry = high_found ? first_high : first_low;

    // Keep one entry for the next cycle besides the one this cycle may take
    always_comb begin
        free_count = 6'd0;
        for (int entry = 0; entry < 32; entry++) begin
            free_count = free_count + 6'(free[entry]);
        end
    end

    assign next_room = free_count >= 6'd2;

    // entry state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= '0;
            wait_q <= '0;
        end else begin
            for (int entry = 0; entry < 32; entry++) begin
                if (allocate && allocate_entry == 5'(entry)) begin
                    busy_q[entry] <= 1'b1;
                end else if ((release_valid && release_entry == 5'(entry)) || (merge_release_valid && {1'b0, merge_release_entry} == 5'(entry))) begin
                    busy_q[entry] <= 1'b0;
                end
                if (write_valid && write_entry == 5'(entry)) begin
                    wait_q[entry] <= write_wait;
                end
            end
        end
    end

    // entry fields
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic        written;
        logic        slot_clk;
        logic [31:0] slot_value;
        logic [7:0]  tag_value;
        logic [2:0]  fill_value;

        assign written = write_valid && write_entry == 5'(entry);

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (written),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_value <= write_slot;
            tag_value <= write_tag;
            fill_value <= write_fill;
        end

        assign slot_q[entry] = slot_value;
        assign tag_q[entry] = tag_value;
        assign fill_q[entry] = fill_value;
    end

    // lookup
    assign lookup_slot = slot_q[lookup_entry];
    assign lookup_tag = tag_q[lookup_entry];
    assign lookup_wait = wait_q[lookup_entry];
    assign lookup_fill = fill_q[lookup_entry];

    assign empty = ~|busy_q;

endmodule
