// Isolation clamp

module iso_clamp #(
    parameter int WIDTH = 1
) (
    input  logic             clamp,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    logic open;

    assign open = ~clamp;

    // Build each bit from a kit AND gate so that synthesis keeps the clamp as gates
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        AND2x2_ASAP7_75t_R u_and (
            .A (in[bit_index]),
            .B (open),
            .Y (out[bit_index])
        );
    end

endmodule
