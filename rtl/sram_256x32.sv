// 256x32 SRAM wrapper

module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,

    // functional port
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,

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

    logic        test_access;
    logic        test_read;
    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [31:0] macro_wdata;
    logic        test_read_q;
    logic        mismatch_q;
    logic        mismatch_valid_q;

    // test access
    assign test_access = bist_write | bist_read;
    assign test_read   = bist_en & bist_read;

    // macro input select
    assign macro_ce    = bist_en ? test_access : ce;
    assign macro_we    = bist_en ? bist_write : we;
    assign macro_addr  = bist_en ? bist_addr : addr;
    assign macro_wdata = bist_en ? {32{bist_data}} : wdata;

    fakeram7_256x32 u_macro (
        .rd_out  (rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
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
        mismatch_q <= |(rdata ^ {32{bist_expect}});
    end

    // sticky fail flag
    always_ff @(posedge clk) begin
        if (!rst_n || bist_clear)
            bist_fail <= 1'b0;
        else if (mismatch_valid_q && mismatch_q)
            bist_fail <= 1'b1;
    end

endmodule
