// Memory wrapper and BIST unit testbench

module memory_bist_tb;

    // Busy cycles of one test: the clear cycle, ten passes of 256 operations
    // and five cycles for the last compares
    localparam int BIST_CYCLES = 1 + 10 * 256 + 5;

    localparam int RANDOM_CYCLES = 3000;

    logic       clk = 1'b0;
    logic       rst_n;
    logic       start;
    logic       busy;
    logic       done;
    logic       fail;
    logic [9:0] macro_fail;

    logic       bist_en;
    logic       bist_clear;
    logic       bist_write;
    logic       bist_read;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_expect;
    logic [9:0] wrapper_fail;

    // functional ports, one entry per channel
    logic [1:0]   low_ce;
    logic [1:0]   low_we;
    logic [7:0]   low_addr [2];
    logic [127:0] low_wdata [2];
    logic [127:0] low_rdata [2];
    logic [1:0]   high_ce;
    logic [1:0]   high_we;
    logic [7:0]   high_addr [2];
    logic [127:0] high_wdata [2];
    logic [127:0] high_rdata [2];
    logic [1:0]   tag_ce;
    logic [1:0]   tag_we;
    logic [7:0]   tag_addr [2];
    logic [31:0]  tag_wdata [2];
    logic [31:0]  tag_rdata [2];
    logic [1:0]   merge_ce;
    logic [1:0]   merge_we;
    logic [5:0]   merge_addr [2];
    logic [255:0] merge_wdata [2];
    logic [255:0] merge_rdata [2];
    logic [1:0]   mask_we;
    logic [5:0]   mask_waddr [2];
    logic [63:0]  mask_wdata [2];
    logic [1:0]   mask_re;
    logic [5:0]   mask_raddr [2];
    logic [63:0]  mask_rdata [2];

    // reference contents and expected read data
    logic [127:0] low_ref [2][256];
    logic [127:0] high_ref [2][256];
    logic [31:0]  tag_ref [2][256];
    logic [255:0] merge_ref [2][64];
    logic [63:0]  mask_ref [2][64];
    logic [127:0] low_expect [2];
    logic [127:0] high_expect [2];
    logic [31:0]  tag_expect [2];
    logic [255:0] merge_expect [2];
    logic [63:0]  mask_expect [2];
    logic         expect_valid;
    logic         checking;
    logic         random_traffic;
    logic         test_traffic;

    int errors = 0;
    int cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    ecc_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .busy        (busy),
        .done        (done),
        .fail        (fail),
        .macro_fail  (macro_fail),
        .bist_en     (bist_en),
        .bist_clear  (bist_clear),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_expect (bist_expect),
        .ch0_fail    (wrapper_fail[4:0]),
        .ch1_fail    (wrapper_fail[9:5])
    );

    // five wrappers per channel, test bus order as in the channel
    for (genvar ch = 0; ch < 2; ch++) begin : g_channel
        sram_256x128 u_parity_low (
            .clk         (clk),
            .rst_n       (rst_n),
            .ce          (low_ce[ch]),
            .we          (low_we[ch]),
            .addr        (low_addr[ch]),
            .wdata       (low_wdata[ch]),
            .rdata       (low_rdata[ch]),
            .bist_en     (bist_en),
            .bist_clear  (bist_clear),
            .bist_write  (bist_write),
            .bist_read   (bist_read),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_expect (bist_expect),
            .bist_fail   (wrapper_fail[5 * ch])
        );

        sram_256x128 u_parity_high (
            .clk         (clk),
            .rst_n       (rst_n),
            .ce          (high_ce[ch]),
            .we          (high_we[ch]),
            .addr        (high_addr[ch]),
            .wdata       (high_wdata[ch]),
            .rdata       (high_rdata[ch]),
            .bist_en     (bist_en),
            .bist_clear  (bist_clear),
            .bist_write  (bist_write),
            .bist_read   (bist_read),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_expect (bist_expect),
            .bist_fail   (wrapper_fail[5 * ch + 1])
        );

        sram_256x32 u_parity_tags (
            .clk         (clk),
            .rst_n       (rst_n),
            .ce          (tag_ce[ch]),
            .we          (tag_we[ch]),
            .addr        (tag_addr[ch]),
            .wdata       (tag_wdata[ch]),
            .rdata       (tag_rdata[ch]),
            .bist_en     (bist_en),
            .bist_clear  (bist_clear),
            .bist_write  (bist_write),
            .bist_read   (bist_read),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_expect (bist_expect),
            .bist_fail   (wrapper_fail[5 * ch + 2])
        );

        sram_64x256 u_merge_data (
            .clk         (clk),
            .rst_n       (rst_n),
            .ce          (merge_ce[ch]),
            .we          (merge_we[ch]),
            .addr        (merge_addr[ch]),
            .wdata       (merge_wdata[ch]),
            .rdata       (merge_rdata[ch]),
            .bist_en     (bist_en),
            .bist_clear  (bist_clear),
            .bist_write  (bist_write),
            .bist_read   (bist_read),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_expect (bist_expect),
            .bist_fail   (wrapper_fail[5 * ch + 3])
        );

        rf_64x64 u_merge_masks (
            .clk         (clk),
            .rst_n       (rst_n),
            .we          (mask_we[ch]),
            .waddr       (mask_waddr[ch]),
            .wdata       (mask_wdata[ch]),
            .re          (mask_re[ch]),
            .raddr       (mask_raddr[ch]),
            .rdata       (mask_rdata[ch]),
            .bist_en     (bist_en),
            .bist_clear  (bist_clear),
            .bist_write  (bist_write),
            .bist_read   (bist_read),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_expect (bist_expect),
            .bist_fail   (wrapper_fail[5 * ch + 4])
        );
    end

    // Corrupt the last test read alone, to check the wait for the last compares
    logic late_fault = 1'b0;
    logic late_armed = 1'b0;
    int   last_word_reads = 0;

    always @(posedge clk) begin
        if (start)
            last_word_reads <= 0;
        else if (bist_read && bist_addr == 8'hff)
            last_word_reads <= last_word_reads + 1;
        late_armed <= late_fault && bist_read && bist_addr == 8'hff && last_word_reads == 4;
    end

    always @(negedge clk) begin
        if (late_armed)
            force g_channel[1].u_parity_tags.u_macro.rd_out[9] = 1'b1;
        else
            release g_channel[1].u_parity_tags.u_macro.rd_out[9];
    end

    // random data
    function automatic logic [255:0] random_word();
        logic [255:0] value;
        for (int i = 0; i < 8; i++)
            value[32 * i +: 32] = $urandom();
        return value;
    endfunction

    // Record each read and write in the reference at the edge
    always @(posedge clk) begin
        if (checking) begin
            for (int ch = 0; ch < 2; ch++) begin
                if (low_ce[ch]) begin
                    low_expect[ch] = low_ref[ch][low_addr[ch]];
                    if (low_we[ch])
                        low_ref[ch][low_addr[ch]] = low_wdata[ch];
                end
                if (high_ce[ch]) begin
                    high_expect[ch] = high_ref[ch][high_addr[ch]];
                    if (high_we[ch])
                        high_ref[ch][high_addr[ch]] = high_wdata[ch];
                end
                if (tag_ce[ch]) begin
                    tag_expect[ch] = tag_ref[ch][tag_addr[ch]];
                    if (tag_we[ch])
                        tag_ref[ch][tag_addr[ch]] = tag_wdata[ch];
                end
                if (merge_ce[ch]) begin
                    merge_expect[ch] = merge_ref[ch][merge_addr[ch]];
                    if (merge_we[ch])
                        merge_ref[ch][merge_addr[ch]] = merge_wdata[ch];
                end
                if (mask_re[ch])
                    mask_expect[ch] = mask_ref[ch][mask_raddr[ch]];
                if (mask_we[ch])
                    mask_ref[ch][mask_waddr[ch]] = mask_wdata[ch];
            end
        end
    end

    // Compare the read data of every wrapper, which holds until the next read
    always @(negedge clk) begin
        if (checking && expect_valid) begin
            for (int ch = 0; ch < 2; ch++) begin
                if (low_rdata[ch] !== low_expect[ch] || high_rdata[ch] !== high_expect[ch]
                        || tag_rdata[ch] !== tag_expect[ch] || merge_rdata[ch] !== merge_expect[ch]
                        || mask_rdata[ch] !== mask_expect[ch]) begin
                    errors++;
                    if (errors <= 10)
                        $display("ERROR cycle %0d: channel %0d read data differs from the reference", cycle, ch);
                end
            end
        end
    end

    // Drive random functional traffic, or while the test owns the macros if asked
    always @(negedge clk) begin
        if (test_traffic && !bist_en) begin
            low_ce   <= 2'b00;
            high_ce  <= 2'b00;
            tag_ce   <= 2'b00;
            merge_ce <= 2'b00;
            mask_we  <= 2'b00;
            mask_re  <= 2'b00;
        end else if (random_traffic || test_traffic) begin
            for (int ch = 0; ch < 2; ch++) begin
                low_ce[ch]       <= 1'($urandom());
                low_we[ch]       <= 1'($urandom());
                low_addr[ch]     <= 8'($urandom());
                low_wdata[ch]    <= 128'(random_word());
                high_ce[ch]      <= 1'($urandom());
                high_we[ch]      <= 1'($urandom());
                high_addr[ch]    <= 8'($urandom());
                high_wdata[ch]   <= 128'(random_word());
                tag_ce[ch]       <= 1'($urandom());
                tag_we[ch]       <= 1'($urandom());
                tag_addr[ch]     <= 8'($urandom());
                tag_wdata[ch]    <= 32'($urandom());
                merge_ce[ch]     <= 1'($urandom());
                merge_we[ch]     <= 1'($urandom());
                merge_addr[ch]   <= 6'($urandom());
                merge_wdata[ch]  <= random_word();
                mask_we[ch]      <= 1'($urandom());
                mask_waddr[ch]   <= 6'($urandom());
                mask_wdata[ch]   <= 64'(random_word());
                mask_re[ch]      <= 1'($urandom());
                mask_raddr[ch]   <= 6'($urandom());
            end
        end
    end

    task automatic idle_ports();
        low_ce   = 2'b00;
        high_ce  = 2'b00;
        tag_ce   = 2'b00;
        merge_ce = 2'b00;
        mask_we  = 2'b00;
        mask_re  = 2'b00;
    endtask

    // Write every word through the functional ports, reads included
    task automatic fill_all();
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            for (int ch = 0; ch < 2; ch++) begin
                low_ce[ch]      = 1'b1;
                low_we[ch]      = 1'b1;
                low_addr[ch]    = 8'(address);
                low_wdata[ch]   = 128'(random_word());
                high_ce[ch]     = 1'b1;
                high_we[ch]     = 1'b1;
                high_addr[ch]   = 8'(address);
                high_wdata[ch]  = 128'(random_word());
                tag_ce[ch]      = 1'b1;
                tag_we[ch]      = 1'b1;
                tag_addr[ch]    = 8'(address);
                tag_wdata[ch]   = 32'($urandom());
                merge_ce[ch]    = address < 64;
                merge_we[ch]    = 1'b1;
                merge_addr[ch]  = 6'(address);
                merge_wdata[ch] = random_word();
                mask_we[ch]     = address < 64;
                mask_waddr[ch]  = 6'(address);
                mask_wdata[ch]  = 64'(random_word());
                mask_re[ch]     = 1'b0;
            end
        end
        @(negedge clk);
        idle_ports();
    endtask

    // Read every word and check it against the reference
    task automatic read_all();
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            for (int ch = 0; ch < 2; ch++) begin
                low_ce[ch]     = 1'b1;
                low_we[ch]     = 1'b0;
                low_addr[ch]   = 8'(address);
                high_ce[ch]    = 1'b1;
                high_we[ch]    = 1'b0;
                high_addr[ch]  = 8'(address);
                tag_ce[ch]     = 1'b1;
                tag_we[ch]     = 1'b0;
                tag_addr[ch]   = 8'(address);
                merge_ce[ch]   = address < 64;
                merge_we[ch]   = 1'b0;
                merge_addr[ch] = 6'(address);
                mask_we[ch]    = 1'b0;
                mask_re[ch]    = address < 64;
                mask_raddr[ch] = 6'(address);
            end
        end
        @(negedge clk);
        idle_ports();
    endtask

    task automatic random_phase(input string name);
        $display("cycle %0d: %s, %0d cycles of random functional traffic", cycle, name, RANDOM_CYCLES);
        random_traffic = 1'b1;
        repeat (RANDOM_CYCLES) @(negedge clk);
        random_traffic = 1'b0;
        @(negedge clk);
        idle_ports();
        @(negedge clk);
    endtask

    // Run one test and check its status against the expected failing macros
    task automatic run_bist(input logic [9:0] expected, input string name);
        int busy_cycles;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        busy_cycles = 0;
        while (busy) begin
            if (done) begin
                errors++;
                $display("ERROR cycle %0d: done is high while the test runs", cycle);
            end
            if (busy_cycles == 100) begin
                start = 1'b1;
                @(negedge clk);
                start = 1'b0;
                busy_cycles++;
            end else begin
                @(negedge clk);
                busy_cycles++;
            end
        end
        $display("cycle %0d: %s, busy for %0d cycles, done %0b, fail %0b, failing macros 0x%03x",
                 cycle, name, busy_cycles, done, fail, macro_fail);
        if (busy_cycles != BIST_CYCLES) begin
            errors++;
            $display("ERROR: the test took %0d cycles, expected %0d", busy_cycles, BIST_CYCLES);
        end
        if (!done || fail !== (expected != 10'd0) || macro_fail !== expected) begin
            errors++;
            $display("ERROR: expected done 1, fail %0b, failing macros 0x%03x", expected != 10'd0, expected);
        end
        repeat (20) @(negedge clk);
        if (!done || busy || bist_en || macro_fail !== expected) begin
            errors++;
            $display("ERROR: the status did not hold after the test");
        end
    endtask

    // Force one read data bit of macro k, stuck at 0 for even k and 1 for odd k
    task automatic force_fault(input int k);
        case (k)
            0: force g_channel[0].u_parity_low.u_macro.rd_out[5] = 1'b0;
            1: force g_channel[0].u_parity_high.u_macro.rd_out[127] = 1'b1;
            2: force g_channel[0].u_parity_tags.u_macro.rd_out[17] = 1'b0;
            3: force g_channel[0].u_merge_data.u_macro.rd_out[200] = 1'b1;
            4: force g_channel[0].u_merge_masks.u_macro.rdata_out[0] = 1'b0;
            5: force g_channel[1].u_parity_low.u_macro.rd_out[64] = 1'b1;
            6: force g_channel[1].u_parity_high.u_macro.rd_out[1] = 1'b0;
            7: force g_channel[1].u_parity_tags.u_macro.rd_out[31] = 1'b1;
            8: force g_channel[1].u_merge_data.u_macro.rd_out[0] = 1'b0;
            9: force g_channel[1].u_merge_masks.u_macro.rdata_out[63] = 1'b1;
            default: ;
        endcase
    endtask

    task automatic release_fault(input int k);
        case (k)
            0: release g_channel[0].u_parity_low.u_macro.rd_out[5];
            1: release g_channel[0].u_parity_high.u_macro.rd_out[127];
            2: release g_channel[0].u_parity_tags.u_macro.rd_out[17];
            3: release g_channel[0].u_merge_data.u_macro.rd_out[200];
            4: release g_channel[0].u_merge_masks.u_macro.rdata_out[0];
            5: release g_channel[1].u_parity_low.u_macro.rd_out[64];
            6: release g_channel[1].u_parity_high.u_macro.rd_out[1];
            7: release g_channel[1].u_parity_tags.u_macro.rd_out[31];
            8: release g_channel[1].u_merge_data.u_macro.rd_out[0];
            9: release g_channel[1].u_merge_masks.u_macro.rdata_out[63];
            default: ;
        endcase
    endtask

    // Clear the reference to the all-zero contents a March C- test leaves
    task automatic clear_reference();
        for (int ch = 0; ch < 2; ch++) begin
            for (int address = 0; address < 256; address++) begin
                low_ref[ch][address]  = '0;
                high_ref[ch][address] = '0;
                tag_ref[ch][address]  = '0;
            end
            for (int address = 0; address < 64; address++) begin
                merge_ref[ch][address] = '0;
                mask_ref[ch][address]  = '0;
            end
        end
    endtask

    initial begin
        rst_n          = 1'b0;
        start          = 1'b0;
        checking       = 1'b0;
        expect_valid   = 1'b0;
        random_traffic = 1'b0;
        test_traffic   = 1'b0;
        idle_ports();
        repeat (4) @(negedge clk);
        if (busy !== 1'b0 || done !== 1'b0 || fail !== 1'b0 || macro_fail !== 10'd0
                || bist_en !== 1'b0 || wrapper_fail !== 10'd0) begin
            errors++;
            $display("ERROR: status is not idle in reset");
        end
        rst_n = 1'b1;
        $display("cycle %0d: reset released", cycle);

        // functional ports
        checking = 1'b1;
        fill_all();
        expect_valid = 1'b1;
        $display("cycle %0d: every word written through the functional ports", cycle);
        read_all();
        random_phase("functional ports");
        read_all();

        // Run a test with random functional traffic, which the wrappers must ignore
        checking     = 1'b0;
        expect_valid = 1'b0;
        test_traffic = 1'b1;
        run_bist(10'd0, "test on good models");
        test_traffic = 1'b0;

        // Check the contents the test leaves and the functional ports after it
        clear_reference();
        checking = 1'b1;
        read_all();
        expect_valid = 1'b1;
        read_all();
        $display("cycle %0d: every word reads zero after the test", cycle);
        random_phase("functional ports after the test");
        checking     = 1'b0;
        expect_valid = 1'b0;
        @(negedge clk);

        // one stuck read data bit in each macro in turn
        for (int k = 0; k < 10; k++) begin
            force_fault(k);
            run_bist(10'(1 << k), $sformatf("test with a stuck bit in macro %0d", k));
            release_fault(k);
        end

        run_bist(10'd0, "test after the faults are removed");

        late_fault = 1'b1;
        run_bist(10'h080, "test with a fault in the last read alone");
        late_fault = 1'b0;

        if (errors == 0)
            $display("PASS memory_bist_tb");
        else
            $fatal(1, "FAIL memory_bist_tb, %0d errors", errors);
        $finish;
    end

endmodule
