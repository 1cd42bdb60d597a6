// Address remap

module ecc_remap (
    input  logic        clk,
    input  logic        load,
    input  logic [28:0] sector,
    input  logic        advance,
    output logic [23:0] row,
    output logic [5:0]  data_col,
    output logic [5:0]  parity_col,
    output logic [2:0]  slot,
    output logic [7:0]  index,
    output logic [17:0] line_tag
);

    logic [25:0] group;
    logic [52:0] partial [9];
    logic [52:0] first_sum [3];
    logic [52:0] first_carry [3];
    logic [52:0] second_sum [2];
    logic [52:0] second_carry [2];
    logic [52:0] third_sum;
    logic [52:0] third_carry;
    logic [52:0] fourth_sum;
    logic [52:0] fourth_carry;

    logic [52:0] sum_q;
    logic [52:0] carry_q;
    logic [25:0] group_q;
    logic [2:0]  slot_q;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [52:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]  fraction;
    logic [2:0]  remainder;

    assign group = sector[28:3];

    // Form the partial products of group * 76695845 (ceil(2**29 / 7)). Bits 52 to 29 of the product are
    // group / 7 for every 26-bit group. The terms at shifts 0 and 26 do not overlap, so they share a row.
    assign partial[0] = {1'b0, group, group};
    for (genvar term = 1; term < 9; term++) begin : g_partial
        assign partial[term] = 53'(group) << (3 * term - 1);
    end

    // carry-save level 1
    for (genvar triple = 0; triple < 3; triple++) begin : g_first
        assign first_sum[triple] = partial[3*triple] ^ partial[3*triple+1] ^ partial[3*triple+2];
        assign first_carry[triple] = ((partial[3*triple] & partial[3*triple+1]) | (partial[3*triple] & partial[3*triple+2]) | (partial[3*triple+1] & partial[3*triple+2])) << 1;
    end

    // carry-save level 2
    assign second_sum[0] = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    assign second_carry[0] = ((first_sum[0] & first_carry[0]) | (first_sum[0] & first_sum[1]) | (first_carry[0] & first_sum[1])) << 1;
    assign second_sum[1] = first_carry[1] ^ first_sum[2] ^ first_carry[2];
    assign second_carry[1] = ((first_carry[1] & first_sum[2]) | (first_carry[1] & first_carry[2]) | (first_sum[2] & first_carry[2])) << 1;

    // carry-save level 3
    assign third_sum = second_sum[0] ^ second_carry[0] ^ second_sum[1];
    assign third_carry = ((second_sum[0] & second_carry[0]) | (second_sum[0] & second_sum[1]) | (second_carry[0] & second_sum[1])) << 1;

    // carry-save level 4
    assign fourth_sum = third_sum ^ third_carry ^ second_carry[1];
    assign fourth_carry = ((third_sum & third_carry) | (third_sum & second_carry[1]) | (third_carry & second_carry[1])) << 1;

    // stage 1
    always_ff @(posedge clk) begin
        if (load) begin
            sum_q <= fourth_sum;
            carry_q <= fourth_carry;
            group_q <= group;
            slot_q <= sector[2:0];
        end
    end

    // product
    prefix_adder #(
        .WIDTH(53)
    ) u_adder (
        .a(sum_q),
        .b(carry_q),
        .sum(product)
    );

    // Take group % 7 from the top fraction bits. The fraction is (group % 7) / 7 plus less than 3/56, so
    // each remainder has its own codes, and codes 1, 8, 10 and 15 never occur.
    assign fraction = product[28:25];

    always_comb begin
        case (fraction)
            4'd2, 4'd3: remainder = 3'd1;
            4'd4, 4'd5: remainder = 3'd2;
            4'd6, 4'd7: remainder = 3'd3;
            4'd9: remainder = 3'd4;
            4'd11, 4'd12: remainder = 3'd5;
            4'd13, 4'd14: remainder = 3'd6;
            default: remainder = 3'd0;
        endcase
    end

    // stage 2
    always_ff @(posedge clk) begin
        if (advance) begin
            row <= product[52:29];
            data_col <= {remainder, slot_q} + 6'(remainder);
            parity_col <= {remainder + 3'd1, remainder};
            slot <= slot_q;
            index <= group_q[7:0];
            line_tag <= group_q[25:8];
        end
    end

endmodule
