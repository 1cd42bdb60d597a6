// Response merge

module ecc_rsp #(
    parameter int DEPTH = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // read data from the decoder
    input  logic         read_valid,
    input  logic [7:0]   read_tag,
    input  logic [255:0] read_data,
    input  logic [7:0]   read_err,
    output logic         read_taken,

    // write acknowledgements
    input  logic         ack_push,
    input  logic [7:0]   ack_tag,
    input  logic [7:0]   ack_err,
    output logic [$clog2(DEPTH):0] ack_count,

    // response port
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [7:0]   rsp_tag,
    output logic [255:0] rsp_data,
    output logic [7:0]   rsp_err,

    output logic         empty
);

    localparam int POINTER = $clog2(DEPTH);

    logic [7:0]       queue_tag_q [DEPTH];
    logic [7:0]       queue_err_q [DEPTH];
    logic [POINTER-1:0] head_q;
    logic [POINTER-1:0] tail_q;
    logic [POINTER:0] count_q;

    logic       output_free;
    logic       ack_pop;
    logic       output_load;
    logic       data_clk;

    assign output_free = ~rsp_valid | rsp_ready;
    assign read_taken = read_valid & output_free;
    assign ack_pop = output_free & ~read_valid & (count_q != '0);
    assign output_load = read_taken | ack_pop;

    // acknowledgement queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_q <= '0;
            tail_q <= '0;
            count_q <= '0;
        end else begin
            if (ack_push) begin
                tail_q <= tail_q + 1'b1;
            end
            if (ack_pop) begin
                head_q <= head_q + 1'b1;
            end
            count_q <= count_q + (POINTER+1)'(ack_push) - (POINTER+1)'(ack_pop);
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic       entry_clk;
        logic [7:0] tag_value;
        logic [7:0] err_value;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (ack_push && tail_q == POINTER'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            tag_value <= ack_tag;
            err_value <= ack_err;
        end

        assign queue_tag_q[entry] = tag_value;
        assign queue_err_q[entry] = err_value;
    end

    assign ack_count = count_q;

    // output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else if (output_free) begin
            rsp_valid <= output_load;
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // Load zeros for an acknowledgement, because a write's response carries no data
    always_ff @(posedge data_clk) begin
        rsp_tag <= read_valid ? read_tag : queue_tag_q[head_q];
        rsp_err <= read_valid ? read_err : queue_err_q[head_q];
        rsp_data <= read_data & {256{read_valid}};
    end

    assign empty = ~rsp_valid & (count_q == '0);

endmodule
