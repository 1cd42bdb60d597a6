// Prefix adder

module prefix_adder #(
    parameter int WIDTH = 53
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] generated [LEVELS+1];
    logic [WIDTH-1:0] propagated [LEVELS];

    // bit generate and propagate
    assign generated[0] = a & b;
    assign propagated[0] = a ^ b;

    // Kogge-Stone network. Each node drives at most two nodes of the next level, the fan-out of two
    // taken in "Fast problem-size-independent parallel prefix circuits", Introduction.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 2 ** level;

        for (genvar position = 0; position < WIDTH; position++) begin : g_node
            if (position < SPAN) begin : g_pass
                assign generated[level+1][position] = generated[level][position];
            end else begin : g_combine
                assign generated[level+1][position] = generated[level][position] | (propagated[level][position] & generated[level][position-SPAN]);
            end

            if (level + 1 < LEVELS) begin : g_group
                if (position < SPAN) begin : g_pass
                    assign propagated[level+1][position] = propagated[level][position];
                end else begin : g_combine
                    assign propagated[level+1][position] = propagated[level][position] & propagated[level][position-SPAN];
                end
            end
        end
    end

    // sum
    assign sum = propagated[0] ^ {generated[LEVELS][WIDTH-2:0], 1'b0};

endmodule
