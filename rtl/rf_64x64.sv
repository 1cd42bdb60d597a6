// 64x64 register file wrapper

module rf_64x64 (
    input  logic        clk,
    input  logic        rst_n,

    // write port
    input  logic        we,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata,

    // read port
    input  logic        re,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,

    // memory test bus
    input  logic        bist_en,
    input  logic        bist_clear,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_expect,
    output logic        bist_fail
);

    logic        test_in_range;
    logic        test_read;
    logic        macro_we;
    logic [5:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic        macro_re;
    logic [5:0]  macro_raddr;
    logic        test_read_q;
    logic        mismatch_q;
    logic        mismatch_valid_q;

    // Skip test addresses beyond the 64 words of this macro
    assign test_in_range = bist_addr[7:6] == 2'b00;
    assign test_read     = bist_en & bist_read & test_in_range;

    // macro input select
    assign macro_we    = bist_en ? bist_write & test_in_range : we;
    assign macro_waddr = bist_en ? bist_addr[5:0] : waddr;
    assign macro_wdata = bist_en ? {64{bist_data}} : wdata;
    assign macro_re    = bist_en ? bist_read & test_in_range : re;
    assign macro_raddr = bist_en ? bist_addr[5:0] : raddr;

    fakeregfile_64x64 u_macro (
        .rdata_out (rdata),
        .raddr_in  (macro_raddr),
        .ren_in    (macro_re),
        .rclk      (clk),
        .waddr_in  (macro_waddr),
        .wen_in    (macro_we),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .wclk      (clk)
    );

    // compare pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            test_read_q      <= 1'b0;
            mismatch_valid_q <= 1'b0;
        end else begin
            test_read_q      <= test_read;
            mismatch_valid_q <= test_read_q;
        end
    end

    // Register the mismatch ahead of the sticky flag, because the macro output
    // arrives late and leaves room for the XOR and OR tree alone
    always_ff @(posedge clk) begin
        mismatch_q <= |(rdata ^ {64{bist_expect}});
    end

    // sticky fail flag
    always_ff @(posedge clk) begin
        if (!rst_n || bist_clear)
            bist_fail <= 1'b0;
        else if (mismatch_valid_q && mismatch_q)
            bist_fail <= 1'b1;
    end

endmodule
