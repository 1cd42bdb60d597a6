// Two-entry register slice

module reg_slice #(
    parameter int WIDTH   = 32,
    parameter int LANES   = 1,
    parameter int READIES = 1
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               flush,

    // input side
    input  logic               in_valid,
    input  logic [LANES-1:0]   in_lane,
    input  logic [WIDTH-1:0]   in_data,
    input  logic [READIES-1:0] in_allow,
    output logic [READIES-1:0] in_ready,
    output logic               in_room,

    // output side
    input  logic [LANES-1:0]   out_hold,
    output logic [LANES-1:0]   out_valid,
    input  logic [LANES-1:0]   out_ready,
    output logic [WIDTH-1:0]   out_data
);

    logic [LANES-1:0] head_lane_q;
    logic [LANES-1:0] skid_lane_q;
    logic [LANES-1:0] head_lane_d;
    logic [LANES-1:0] skid_lane_d;
    logic [WIDTH-1:0] skid_data_q;
    logic             head_full;
    logic             skid_full;
    logic             pop;
    logic             head_free;
    logic             head_load;
    logic             skid_load;
    logic             head_clk;
    logic             skid_clk;
    logic             take_input_q;

    assign head_full = |head_lane_q;
    assign skid_full = |skid_lane_q;
    assign pop       = |(out_valid & out_ready);
    assign head_free = ~head_full | pop;
    assign in_room   = ~skid_full | pop;

    // entry moves
    assign head_load = head_free & (skid_full | in_valid);
    assign skid_load = in_valid & head_full & (pop == skid_full);

    always_comb begin
        head_lane_d = head_lane_q;
        skid_lane_d = skid_lane_q;
        if (head_free) begin
            head_lane_d = skid_full ? skid_lane_q : (in_valid ? in_lane : '0);
            skid_lane_d = (skid_full & in_valid) ? in_lane : '0;
        end else if (!skid_full) begin
            skid_lane_d = in_valid ? in_lane : '0;
        end
    end

    // control state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_lane_q  <= '0;
            skid_lane_q  <= '0;
            out_valid    <= '0;
            in_ready     <= '0;
            take_input_q <= 1'b1;
        end else if (flush) begin
            head_lane_q  <= '0;
            skid_lane_q  <= '0;
            out_valid    <= '0;
            in_ready     <= in_allow;
            take_input_q <= 1'b1;
        end else begin
            head_lane_q  <= head_lane_d;
            skid_lane_q  <= skid_lane_d;
            out_valid    <= head_lane_d & ~out_hold;
            in_ready     <= (|skid_lane_d) ? '0 : in_allow;
            take_input_q <= ~(|skid_lane_d);
        end
    end

    // data registers
    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    // Select with two registers, not one and its inverse, so that each bit maps to one AND-OR gate
    always_ff @(posedge head_clk) begin
        out_data <= ({WIDTH{take_input_q}} & in_data) | ({WIDTH{skid_full}} & skid_data_q);
    end

    always_ff @(posedge skid_clk) begin
        skid_data_q <= in_data;
    end

endmodule
