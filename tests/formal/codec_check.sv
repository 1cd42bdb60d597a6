// Codec proof harness

module codec_check #(
    parameter int MAX_ERRORS = 1
) (
    input logic         clk,
    input logic         advance,
    input logic [255:0] data,
    input logic [1:0]   error_count [4],
    input logic [6:0]   first_position [4],
    input logic [6:0]   second_position [4]
);

    logic [31:0]  check;
    logic [31:0]  expected_check;
    logic [255:0] data_out;
    logic [7:0]   err_out;

    logic [71:0]  word_error [4];
    logic [7:0]   position_column [72];
    logic [31:0]  expected_syndrome;
    logic [255:0] data_error;
    logic [31:0]  check_error;

    logic [255:0] sent_data;
    logic [255:0] sent_error;
    logic [1:0]   sent_count [4];
    logic         captured = 1'b0;

    // Build the check matrix columns from their definition
    function automatic logic [63:0][7:0] columns();
        int found;
        found = 0;
        columns = '0;
        for (int weight = 3; weight <= 5; weight += 2) begin
            for (int value = 0; value < 256; value++) begin
                if ($countones(value) == weight && found < 64) begin
                    columns[found] = 8'(value);
                    found++;
                end
            end
        end
    endfunction

    localparam logic [63:0][7:0] COLUMN = columns();

    ecc_encode u_encode (
        .data(data),
        .check(check)
    );

    ecc_decode u_decode (
        .clk(clk),
        .advance(advance),
        .data(data ^ data_error),
        .check(check ^ check_error),
        .data_out(data_out),
        .err_out(err_out)
    );

    // reference encoder
    always_comb begin
        expected_check = 32'd0;
        for (int word = 0; word < 4; word++) begin
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                if (data[64*word+bit_index]) begin
                    expected_check[8*word +: 8] ^= COLUMN[bit_index];
                end
            end
        end
    end

    always_comb begin
        code: assert (check == expected_check);
    end

    // Place up to MAX_ERRORS flipped bits in each stored word, check bits at 64 to 71
    for (genvar word = 0; word < 4; word++) begin : g_error
        assign word_error[word] = (error_count[word] >= 2'd1 ? 72'd1 << first_position[word] : 72'd0) ^ (error_count[word] == 2'd2 ? 72'd1 << second_position[word] : 72'd0);
        assign data_error[64*word +: 64] = word_error[word][63:0];
        assign check_error[8*word +: 8] = word_error[word][71:64];
    end

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            assume (32'(error_count[word]) <= MAX_ERRORS);
            assume (first_position[word] < 7'd72);
            assume (second_position[word] < 7'd72);
            assume (first_position[word] != second_position[word]);
        end
    end

    // Predict the syndrome from the flipped positions
    for (genvar position = 0; position < 72; position++) begin : g_position
        if (position < 64) begin : g_data
            assign position_column[position] = COLUMN[position];
        end else begin : g_check
            assign position_column[position] = 8'd1 << (position - 64);
        end
    end

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            expected_syndrome[8*word +: 8] = 8'd0;
            if (error_count[word] >= 2'd1) begin
                expected_syndrome[8*word +: 8] ^= position_column[first_position[word]];
            end
            if (error_count[word] == 2'd2) begin
                expected_syndrome[8*word +: 8] ^= position_column[second_position[word]];
            end
        end
    end

    always_comb begin
        syndrome_0: assert (u_decode.syndrome[7:0] == expected_syndrome[7:0]);
        syndrome_1: assert (u_decode.syndrome[15:8] == expected_syndrome[15:8]);
        syndrome_2: assert (u_decode.syndrome[23:16] == expected_syndrome[23:16]);
        syndrome_3: assert (u_decode.syndrome[31:24] == expected_syndrome[31:24]);
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            sent_data <= data;
            sent_error <= data_error;
            sent_count <= error_count;
            captured <= 1'b1;
        end
    end

    // decoded words and flags
    always_comb begin
        if (captured) begin
            for (int word = 0; word < 4; word++) begin
                if (sent_count[word] == 2'd0) begin
                    assert (data_out[64*word +: 64] == sent_data[64*word +: 64]);
                    assert (err_out[2*word +: 2] == 2'b00);
                end else if (sent_count[word] == 2'd1) begin
                    assert (data_out[64*word +: 64] == sent_data[64*word +: 64]);
                    assert (err_out[2*word +: 2] == 2'b01);
                end else begin
                    assert (data_out[64*word +: 64] == (sent_data[64*word +: 64] ^ sent_error[64*word +: 64]));
                    assert (err_out[2*word +: 2] == 2'b10);
                end
            end
        end
    end

    always_comb begin
        cover (captured && err_out == 8'b10011000);
    end

endmodule
