// Remap proof harness

module remap_check (
    input logic        clk,
    input logic        load,
    input logic [28:0] sector,
    input logic        advance
);

    logic [23:0] row;
    logic [5:0]  data_col;
    logic [5:0]  parity_col;
    logic [2:0]  slot;
    logic [7:0]  index;
    logic [17:0] line_tag;

    logic [28:0] loaded_sector;
    logic [28:0] output_sector;
    logic        loaded = 1'b0;
    logic        filled = 1'b0;

    logic [59:0] group;
    logic [59:0] term [10];
    logic [59:0] prefix_0;
    logic [59:0] prefix_1;
    logic [59:0] prefix_2;
    logic [59:0] prefix_3;
    logic [59:0] prefix_4;
    logic [59:0] prefix_5;
    logic [59:0] prefix_6;
    logic [59:0] prefix_7;
    logic [59:0] prefix_8;
    logic [59:0] prefix_9;
    logic [59:0] row_sum [3];
    logic [59:0] pair_total [3];
    logic [59:0] first_total;
    logic [52:0] sum_total;
    logic [59:0] stored_group;
    logic [52:0] stored_total;
    logic [59:0] product_times_seven;
    logic [26:0] quotient_times_seven;
    logic [25:0] expected_row;
    logic [25:0] expected_remainder;

    ecc_remap u_remap (
        .clk(clk),
        .load(load),
        .sector(sector),
        .advance(advance),
        .row(row),
        .data_col(data_col),
        .parity_col(parity_col),
        .slot(slot),
        .index(index),
        .line_tag(line_tag)
    );

    // reference pipeline
    always_ff @(posedge clk) begin
        if (load) begin
            loaded_sector <= sector;
            loaded <= 1'b1;
        end
        if (advance) begin
            output_sector <= loaded_sector;
            filled <= filled | loaded;
        end
    end

    // Write the reciprocal 76695845 as the shifts 0, 2, 5, ..., 26 of the group
    assign group = 60'(sector[28:3]);
    assign term[0] = group;

    for (genvar position = 1; position < 10; position++) begin : g_term
        assign term[position] = group << (3 * position - 1);
    end

    // Keep each prefix of the terms a separate net, so that a proof can cut it
    assign prefix_0 = term[0];
    assign prefix_1 = prefix_0 + term[1];
    assign prefix_2 = prefix_1 + term[2];
    assign prefix_3 = prefix_2 + term[3];
    assign prefix_4 = prefix_3 + term[4];
    assign prefix_5 = prefix_4 + term[5];
    assign prefix_6 = prefix_5 + term[6];
    assign prefix_7 = prefix_6 + term[7];
    assign prefix_8 = prefix_7 + term[8];
    assign prefix_9 = prefix_8 + term[9];

    // Seven times each prefix of the terms telescopes to two shifts of the group
    always_comb begin
        seven_0: assert (prefix_0 * 60'd7 == (group << 3) - group);
        seven_1: assert (prefix_1 * 60'd7 == (group << 5) + group * 60'd3);
        seven_2: assert (prefix_2 * 60'd7 == (group << 8) + group * 60'd3);
        seven_3: assert (prefix_3 * 60'd7 == (group << 11) + group * 60'd3);
        seven_4: assert (prefix_4 * 60'd7 == (group << 14) + group * 60'd3);
        seven_5: assert (prefix_5 * 60'd7 == (group << 17) + group * 60'd3);
        seven_6: assert (prefix_6 * 60'd7 == (group << 20) + group * 60'd3);
        seven_7: assert (prefix_7 * 60'd7 == (group << 23) + group * 60'd3);
        seven_8: assert (prefix_8 * 60'd7 == (group << 26) + group * 60'd3);
        seven_9: assert (prefix_9 * 60'd7 == (group << 29) + group * 60'd3);
    end

    // first carry-save level
    assign row_sum[0] = term[0] + term[9] + term[1] + term[2];
    assign row_sum[1] = term[3] + term[4] + term[5];
    assign row_sum[2] = term[6] + term[7] + term[8];
    assign pair_total[0] = 60'(u_remap.first_sum[0]) + 60'(u_remap.first_carry[0]);
    assign pair_total[1] = 60'(u_remap.first_sum[1]) + 60'(u_remap.first_carry[1]);
    assign pair_total[2] = 60'(u_remap.first_sum[2]) + 60'(u_remap.first_carry[2]);
    assign first_total = pair_total[0] + pair_total[1] + pair_total[2];

    always_comb begin
        rows_0: assert (pair_total[0] == row_sum[0]);
        rows_1: assert (pair_total[1] == row_sum[1]);
        rows_2: assert (pair_total[2] == row_sum[2]);
        bound_0: assert (pair_total[0] < 60'h10000100000000);
        bound_1: assert (pair_total[1] < 60'h20000000000);
        bound_2: assert (pair_total[2] < 60'h4000000000000);
        order: assert (first_total == prefix_9);
        first: assert (first_total * 60'd7 == (group << 29) + group * 60'd3);
        first_bound: assert (first_total < 60'h20000000000000);
    end

    // later carry-save levels
    always_comb begin
        level_2: assert ((u_remap.second_sum[0] + u_remap.second_carry[0]) + (u_remap.second_sum[1] + u_remap.second_carry[1]) == first_total[52:0]);
        level_3: assert ((u_remap.third_sum + u_remap.third_carry) + u_remap.second_carry[1] == (u_remap.second_sum[0] + u_remap.second_carry[0]) + (u_remap.second_sum[1] + u_remap.second_carry[1]));
        level_4: assert (u_remap.fourth_sum + u_remap.fourth_carry == (u_remap.third_sum + u_remap.third_carry) + u_remap.second_carry[1]);
    end

    // stage 1 total
    assign sum_total = u_remap.fourth_sum + u_remap.fourth_carry;

    always_comb begin
        total: assert (60'(sum_total) * 60'd7 == (group << 29) + group * 60'd3);
    end

    // stage 1 register
    assign stored_group = 60'(u_remap.group_q);
    assign stored_total = u_remap.sum_q + u_remap.carry_q;

    always_comb begin
        stage_order: assert (loaded || !filled);
        if (loaded) begin
            stage_group: assert (u_remap.group_q == loaded_sector[28:3]);
            stage_slot: assert (u_remap.slot_q == loaded_sector[2:0]);
            stage_total: assert (60'(stored_total) * 60'd7 == (stored_group << 29) + stored_group * 60'd3);
        end
    end

    // stage 2 adder
    always_comb begin
        adder: assert (u_remap.product == stored_total);
    end

    // Split seven times the product into quotient and fraction parts
    assign product_times_seven = 60'(u_remap.product) * 60'd7;
    assign quotient_times_seven = 27'(u_remap.product[52:29]) * 27'd7;

    always_comb begin
        if (product_times_seven == (stored_group << 29) + stored_group * 60'd3) begin
            fraction: assert (quotient_times_seven + 27'(u_remap.remainder) == 27'(u_remap.group_q));
        end
    end

    // reference map
    assign expected_row = output_sector[28:3] / 26'd7;
    assign expected_remainder = output_sector[28:3] % 26'd7;

    always_comb begin
        if (filled) begin
            map_row: assert (row == expected_row[23:0]);
            map_data_col: assert (data_col == 6'(9 * expected_remainder + 26'(output_sector[2:0])));
            map_parity_col: assert (parity_col == 6'(9 * expected_remainder + 26'd8));
            map_slot: assert (slot == output_sector[2:0]);
            map_index: assert (index == output_sector[10:3]);
            map_line_tag: assert (line_tag == output_sector[28:11]);
        end
    end

    always_comb begin
        cover (filled && row == 24'd9586980);
    end

endmodule
