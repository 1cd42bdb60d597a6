// ECC decoder

module ecc_decode (
    input  logic         clk,
    input  logic         advance,
    input  logic [255:0] data,
    input  logic [31:0]  check,
    output logic [255:0] data_out,
    output logic [7:0]   err_out
);

    // check matrix columns of data bits 0 to 63
    localparam logic [7:0] COLUMN [64] = '{
        8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h19,
        8'h1a, 8'h1c, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2a, 8'h2c,
        8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
        8'h4a, 8'h4c, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
        8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8a,
        8'h8c, 8'h91, 8'h92, 8'h94, 8'h98, 8'ha1, 8'ha2, 8'ha4,
        8'ha8, 8'hb0, 8'hc1, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0,
        8'h1f, 8'h2f, 8'h37, 8'h3b, 8'h3d, 8'h3e, 8'h4f, 8'h57
    };

    logic [31:0]  data_check;
    logic [31:0]  syndrome;
    logic [255:0] data_q;
    logic [31:0]  syndrome_q;

    // syndrome
    ecc_encode u_encode (
        .data(data),
        .check(data_check)
    );

    assign syndrome = check ^ data_check;

    always_ff @(posedge clk) begin
        if (advance) begin
            data_q <= data;
            syndrome_q <= syndrome;
        end
    end

    // correction and flags
    for (genvar word = 0; word < 4; word++) begin : g_word
        logic [7:0]  word_syndrome;
        logic [63:0] flip;
        logic [7:0]  check_flip;
        logic        corrected;

        assign word_syndrome = syndrome_q[8*word +: 8];

        // Find the data bit whose column equals the syndrome
        for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
            assign flip[bit_index] = word_syndrome == COLUMN[bit_index];
        end

        assign data_out[64*word +: 64] = data_q[64*word +: 64] ^ flip;

        // Find the check bit whose column equals the syndrome
        for (genvar position = 0; position < 8; position++) begin : g_check
            assign check_flip[position] = word_syndrome == 8'(1 << position);
        end

        assign corrected = |flip | |check_flip;
        assign err_out[2*word] = corrected;
        assign err_out[2*word+1] = |word_syndrome & ~corrected;
    end

endmodule
