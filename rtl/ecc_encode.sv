// ECC encoder

module ecc_encode (
    input  logic [255:0] data,
    output logic [31:0]  check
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

    // Collect the data bits that feed one check bit
    function automatic logic [63:0] row_mask(logic [2:0] position);
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            row_mask[bit_index] = COLUMN[bit_index][position];
        end
    endfunction

    for (genvar word = 0; word < 4; word++) begin : g_word
        for (genvar position = 0; position < 8; position++) begin : g_check
            localparam logic [63:0] MASK = row_mask(3'(position));

            assign check[8*word+position] = ^(data[64*word +: 64] & MASK);
        end
    end

endmodule
