// Memory BIST controller

module ecc_mbist (
    input  logic       clk,
    input  logic       rst_n,

    // control and status
    input  logic       start,
    output logic       busy,
    output logic       done,
    output logic       fail,
    output logic [9:0] macro_fail,

    // test bus of both channels
    output logic       bist_en,
    output logic       bist_clear,
    output logic       bist_write,
    output logic       bist_read,
    output logic [7:0] bist_addr,
    output logic       bist_data,
    output logic       bist_expect,
    input  logic [4:0] ch0_fail,
    input  logic [4:0] ch1_fail
);

    // Keep the bus owned for this many cycles after the last read, so every
    // compare has reached its sticky flag, with room for a register stage
    // each way in the channel
    localparam logic [7:0] DRAIN_CYCLES = 8'd6;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN
    } state_t;

    state_t     state;
    logic [2:0] element;
    logic [7:0] address;
    logic       pair_write;
    logic       pair_element;
    logic       descending;
    logic       op_write;
    logic       word_done;
    logic       last_address;
    logic       last_element;

    // March C- elements
    //   0 up w0, 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up r0
    assign pair_element = (element != 3'd0) && (element != 3'd5);
    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign op_write     = (element == 3'd0) || pair_write;
    assign word_done    = !pair_element || pair_write;
    assign last_address = &address;
    assign last_element = element == 3'd5;

    // sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= IDLE;
            element    <= 3'd0;
            address    <= 8'd0;
            pair_write <= 1'b0;
            busy       <= 1'b0;
            done       <= 1'b0;
            fail       <= 1'b0;
            macro_fail <= 10'd0;
            bist_en    <= 1'b0;
            bist_clear <= 1'b0;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
        end else begin
            bist_clear <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= RUN;
                        element    <= 3'd0;
                        address    <= 8'd0;
                        pair_write <= 1'b0;
                        busy       <= 1'b1;
                        done       <= 1'b0;
                        fail       <= 1'b0;
                        macro_fail <= 10'd0;
                        bist_en    <= 1'b1;
                        bist_clear <= 1'b1;
                    end
                end

                RUN: begin
                    bist_write <= op_write;
                    bist_read  <= !op_write;

                    // Step to the next operation, word and element
                    if (!word_done) begin
                        pair_write <= 1'b1;
                    end else begin
                        pair_write <= 1'b0;
                        address    <= address + 8'd1;
                        if (last_address) begin
                            element <= element + 3'd1;
                            if (last_element)
                                state <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    bist_write <= 1'b0;
                    bist_read  <= 1'b0;

                    // Reuse the address counter to wait for the last compares
                    address <= address + 8'd1;
                    if (address == DRAIN_CYCLES - 8'd1) begin
                        state      <= IDLE;
                        busy       <= 1'b0;
                        done       <= 1'b1;
                        fail       <= |{ch1_fail, ch0_fail};
                        macro_fail <= {ch1_fail, ch0_fail};
                        bist_en    <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Drive the address and patterns, with the read value of the element
    // held through the cycle after each read for the wrappers' compares
    always_ff @(posedge clk) begin
        if (state == RUN) begin
            bist_addr   <= descending ? ~address : address;
            bist_data   <= element[0];
            bist_expect <= !element[0];
        end
    end

endmodule
