// Snoqualmie-IECC testbench

`timescale 1ns / 1ps

module iecc_tb;
  import iecc_ref_pkg::*;

  localparam int MAX_CYCLES = 60000;
  localparam int DRAIN_LIMIT = 8000;
  localparam int ERROR_LIMIT = 40;

  localparam int PROFILE_STREAM = 0;
  localparam int PROFILE_WSTREAM = 1;
  localparam int PROFILE_MIXED = 2;
  localparam int PROFILE_STORM = 3;
  localparam int PROFILE_RANDOM = 4;
  localparam int PROFILE_BYPASS = 5;
  localparam int PROFILE_RESET = 6;
  localparam int PROFILE_PARTIAL = 7;
  localparam int PROFILE_ROOM = 8;

  localparam logic [25:0] MIXED_GROUP = 26'd5;
  localparam logic [25:0] STORM_HOT_BASE = 26'h1000;
  localparam logic [25:0] KNOWN_BASE = 26'h200;
  localparam logic [25:0] SCRATCH_BASE = 26'h300;
  localparam logic [25:0] ERROR_BASE = 26'h400;
  localparam int BIST_CYCLES = 2600;
  localparam int SWEEP_GROUPS = 9;
  localparam int SWEEP_ROUNDS = 64;
  localparam int RACE_DELAYS = 36;
  localparam int ISOLATION_READS = 12;
  localparam logic [25:0] ISOLATION_BASE = 26'h180;
  localparam int SWEEP_READS = 24;
  localparam logic [28:0] SECTOR_500 = 29'h028;
  localparam logic [28:0] SECTOR_520 = 29'h029;
  localparam logic [28:0] SECTOR_600 = 29'h030;
  localparam logic [28:0] SECTOR_10500 = 29'h828;
  localparam logic [28:0] SECTOR_0 = 29'h000;
  localparam logic [28:0] SECTOR_1C000 = 29'hE00;
  localparam logic [28:0] SECTOR_38000 = 29'h1C00;
  localparam logic [31:0] CASE_MASK = 32'h0FF0_00FF;
  localparam int SLOW_PARITY_CYCLES = 60;
  localparam int FLUSH_LIMIT_CYCLES = 2 * 256 + 64;
  localparam int WAITER_ROUNDS = 12;
  localparam int QUEUED_FILL_CYCLES = 120;
  localparam int CLEAN_RACE_DELAYS = 8;
  localparam int ROOM_CYCLES = 10000;
  localparam int DRAIN_ROUNDS = 14;
  localparam logic [25:0] HELD_BASE = 26'h150_0028;
  localparam int HELD_WRITES = 6;
  localparam int HELD_PORT_CYCLES = 400;
  localparam int HELD_ISOLATION_CYCLES = 600;
  localparam int STATUS_LATENCY = 150;
  localparam logic [25:0] ISOLATED_FILL_BASE = 26'h1A0;
  localparam int ISOLATED_FILL_GROUPS = 4;
  localparam int ISOLATED_FILL_LATENCY = 200;
  localparam int ISOLATED_FILL_CYCLES = 400;
  localparam int ISOLATED_PORT_CYCLES = 50;
  localparam int OWED_BEAT_CYCLES = 350;
  localparam int OWED_BEAT_DELAY = 30;
  localparam int OWED_COMMAND_CYCLES = 330;
  localparam int OWED_COMMAND_DELAY = 25;
  localparam int OWED_ISOLATION_CYCLES = 300;
  localparam int OWED_OPEN_CYCLES = 4;
  localparam int OWED_RESET_DELAY = 20;
  localparam int OWED_RESET_LIMIT = 400;
  localparam int OWED_LATENCY = 6;
  localparam int OWED_SLOW_LATENCY = 60;
  localparam int OWED_BYPASS_REQUESTS = 12;
  localparam logic [28:0] OWED_BYPASS_SECTOR = 29'h400_0000;
  localparam int QUEUED_PORT_CYCLES = 300;
  localparam int QUEUED_CTRL_DELAY = 38;
  localparam int QUEUED_OFFER_CYCLES = 20;
  localparam int QUEUED_LIMIT = 400;
  localparam logic [28:0] QUEUED_BYPASS_SECTOR = 29'hC00_0185;
  localparam logic [25:0] QUIET_BASE = 26'h150_0030;
  localparam int QUIET_GROUPS = 4;
  localparam int QUIET_SETTLE = 8;
  localparam int QUIET_LIMIT = 40;
  localparam logic [28:0] QUIET_BYPASS_SECTOR = 29'h400_0100;
  localparam logic [25:0] WALK_BASE = 26'h160_0020;
  localparam int WALK_GROUPS = 4;
  localparam int WALK_TARGET = 2;
  localparam int WALK_CYCLES = 300;
  localparam int WALK_OFFER_CYCLES = 24;
  localparam int WALK_LIMIT = 20;
  localparam int WALK_DRAIN_LIMIT = 400;
  localparam int TRANSFER_FIRST_OFFSET = -1;
  localparam int TRANSFER_LAST_OFFSET = 5;
  localparam int TRANSFER_SETTLE = 20;
  localparam int TRANSFER_OPEN_DELAY = 20;
  localparam int TRANSFER_ISOLATION_CYCLES = 60;
  localparam int TRANSFER_LIMIT = 400;
  localparam logic [28:0] AFTER_FILL_SECTOR = 29'h540_0003;
  localparam int AFTER_FILL_PARITY_LATENCY = 51;
  localparam int AFTER_FILL_FIRST_DELAY = 1;
  localparam int AFTER_FILL_LAST_DELAY = 8;
  localparam int AFTER_FILL_CTRL_DELAY = 4;
  localparam int AFTER_FILL_LIMIT = 200;
  localparam logic [28:0] AFTER_FILL_BYPASS_SECTOR = 29'h400_0200;
  localparam logic [28:0] PIPELINE_SECTOR = 29'hB80_0203;
  localparam int PIPELINE_LAST_OFFSET = 3;
  localparam int PIPELINE_OFFER_CYCLES = 40;
  localparam int PIPELINE_HOLD_CYCLES = 10;
  localparam int PIPELINE_LIMIT = 400;
  localparam logic [28:0] EDGE_SECTOR = 29'hA40_0305;
  localparam int EDGE_SETTLE = 8;
  localparam int EDGE_LIMIT = 60;

  typedef struct packed {
    logic [1:0] op;
    logic [33:0] addr;
    logic [255:0] data;
    logic [31:0] mask;
    logic hint;
  } stimulus_t;

  // clock and resets
  logic clk;
  logic rst_n;
  logic pwr_ecc_rst_n;
  logic pwr_iso_en;
  logic pwr_iso_en_port;
  logic scan_en;
  logic [29:0] scan_in;
  logic [29:0] scan_out;
  logic [63:0] now;
  logic [2:0] block_reset_history;
  logic [2:0] ecc_reset_history;
  logic live;
  real period_ns;
  logic [63:0] seed;
  string test_name;

  // channel 0
  logic         fab0_req_valid;
  logic         fab0_req_ready;
  logic [1:0]   fab0_req_op;
  logic [33:0]  fab0_req_addr;
  logic [7:0]   fab0_req_tag;
  logic [255:0] fab0_req_data;
  logic [31:0]  fab0_req_mask;
  logic         fab0_req_hint;
  logic         fab0_rsp_valid;
  logic         fab0_rsp_ready;
  logic [7:0]   fab0_rsp_tag;
  logic [255:0] fab0_rsp_data;
  logic [7:0]   fab0_rsp_err;
  logic         mc0_cmd_valid;
  logic         mc0_cmd_ready;
  logic         mc0_cmd_write;
  logic [23:0]  mc0_cmd_row;
  logic [5:0]   mc0_cmd_col;
  logic [7:0]   mc0_cmd_tag;
  logic         mc0_wd_valid;
  logic         mc0_wd_ready;
  logic [255:0] mc0_wd_data;
  logic [31:0]  mc0_wd_mask;
  logic         mc0_rd_valid;
  logic         mc0_rd_ready;
  logic [255:0] mc0_rd_data;
  logic [7:0]   mc0_rd_tag;

  // channel 1
  logic         fab1_req_valid;
  logic         fab1_req_ready;
  logic [1:0]   fab1_req_op;
  logic [33:0]  fab1_req_addr;
  logic [7:0]   fab1_req_tag;
  logic [255:0] fab1_req_data;
  logic [31:0]  fab1_req_mask;
  logic         fab1_req_hint;
  logic         fab1_rsp_valid;
  logic         fab1_rsp_ready;
  logic [7:0]   fab1_rsp_tag;
  logic [255:0] fab1_rsp_data;
  logic [7:0]   fab1_rsp_err;
  logic         mc1_cmd_valid;
  logic         mc1_cmd_ready;
  logic         mc1_cmd_write;
  logic [23:0]  mc1_cmd_row;
  logic [5:0]   mc1_cmd_col;
  logic [7:0]   mc1_cmd_tag;
  logic         mc1_wd_valid;
  logic         mc1_wd_ready;
  logic [255:0] mc1_wd_data;
  logic [31:0]  mc1_wd_mask;
  logic         mc1_rd_valid;
  logic         mc1_rd_ready;
  logic [255:0] mc1_rd_data;
  logic [7:0]   mc1_rd_tag;

  iecc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab0_req_valid (fab0_req_valid),
    .fab0_req_ready (fab0_req_ready),
    .fab0_req_op    (fab0_req_op),
    .fab0_req_addr  (fab0_req_addr),
    .fab0_req_tag   (fab0_req_tag),
    .fab0_req_data  (fab0_req_data),
    .fab0_req_mask  (fab0_req_mask),
    .fab0_rsp_valid (fab0_rsp_valid),
    .fab0_rsp_ready (fab0_rsp_ready),
    .fab0_rsp_tag   (fab0_rsp_tag),
    .fab0_rsp_data  (fab0_rsp_data),
    .fab0_rsp_err   (fab0_rsp_err),
    .mc0_cmd_valid  (mc0_cmd_valid),
    .mc0_cmd_ready  (mc0_cmd_ready),
    .mc0_cmd_write  (mc0_cmd_write),
    .mc0_cmd_row    (mc0_cmd_row),
    .mc0_cmd_col    (mc0_cmd_col),
    .mc0_cmd_tag    (mc0_cmd_tag),
    .mc0_wd_valid   (mc0_wd_valid),
    .mc0_wd_ready   (mc0_wd_ready),
    .mc0_wd_data    (mc0_wd_data),
    .mc0_wd_mask    (mc0_wd_mask),
    .mc0_rd_valid   (mc0_rd_valid),
    .mc0_rd_ready   (mc0_rd_ready),
    .mc0_rd_data    (mc0_rd_data),
    .mc0_rd_tag     (mc0_rd_tag),
    .fab1_req_valid (fab1_req_valid),
    .fab1_req_ready (fab1_req_ready),
    .fab1_req_op    (fab1_req_op),
    .fab1_req_addr  (fab1_req_addr),
    .fab1_req_tag   (fab1_req_tag),
    .fab1_req_data  (fab1_req_data),
    .fab1_req_mask  (fab1_req_mask),
    .fab1_rsp_valid (fab1_rsp_valid),
    .fab1_rsp_ready (fab1_rsp_ready),
    .fab1_rsp_tag   (fab1_rsp_tag),
    .fab1_rsp_data  (fab1_rsp_data),
    .fab1_rsp_err   (fab1_rsp_err),
    .mc1_cmd_valid  (mc1_cmd_valid),
    .mc1_cmd_ready  (mc1_cmd_ready),
    .mc1_cmd_write  (mc1_cmd_write),
    .mc1_cmd_row    (mc1_cmd_row),
    .mc1_cmd_col    (mc1_cmd_col),
    .mc1_cmd_tag    (mc1_cmd_tag),
    .mc1_wd_valid   (mc1_wd_valid),
    .mc1_wd_ready   (mc1_wd_ready),
    .mc1_wd_data    (mc1_wd_data),
    .mc1_wd_mask    (mc1_wd_mask),
    .mc1_rd_valid   (mc1_rd_valid),
    .mc1_rd_ready   (mc1_rd_ready),
    .mc1_rd_data    (mc1_rd_data),
    .mc1_rd_tag     (mc1_rd_tag),
    .pwr_iso_en     (pwr_iso_en_port),
    .pwr_ecc_rst_n  (pwr_ecc_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  iecc_fabric fab0 (
    .clk                 (clk),
    .live                (live),
    .block_reset_history (block_reset_history),
    .seed                (seed ^ 64'h0F0F_0000_0000_0001),
    .now                 (now),
    .req_valid           (fab0_req_valid),
    .req_ready           (fab0_req_ready),
    .req_op              (fab0_req_op),
    .req_addr            (fab0_req_addr),
    .req_tag             (fab0_req_tag),
    .req_data            (fab0_req_data),
    .req_mask            (fab0_req_mask),
    .req_hint            (fab0_req_hint),
    .rsp_valid           (fab0_rsp_valid),
    .rsp_ready           (fab0_rsp_ready),
    .rsp_tag             (fab0_rsp_tag),
    .rsp_data            (fab0_rsp_data),
    .rsp_err             (fab0_rsp_err)
  );

  iecc_fabric fab1 (
    .clk                 (clk),
    .live                (live),
    .block_reset_history (block_reset_history),
    .seed                (seed ^ 64'h0F0F_0000_0000_0002),
    .now                 (now),
    .req_valid           (fab1_req_valid),
    .req_ready           (fab1_req_ready),
    .req_op              (fab1_req_op),
    .req_addr            (fab1_req_addr),
    .req_tag             (fab1_req_tag),
    .req_data            (fab1_req_data),
    .req_mask            (fab1_req_mask),
    .req_hint            (fab1_req_hint),
    .rsp_valid           (fab1_rsp_valid),
    .rsp_ready           (fab1_rsp_ready),
    .rsp_tag             (fab1_rsp_tag),
    .rsp_data            (fab1_rsp_data),
    .rsp_err             (fab1_rsp_err)
  );

  iecc_dram dram0 (
    .clk                 (clk),
    .live                (live),
    .block_reset_history (block_reset_history),
    .seed                (seed ^ 64'h0D0D_0000_0000_0001),
    .now                 (now),
    .cmd_valid           (mc0_cmd_valid),
    .cmd_ready           (mc0_cmd_ready),
    .cmd_write           (mc0_cmd_write),
    .cmd_row             (mc0_cmd_row),
    .cmd_col             (mc0_cmd_col),
    .cmd_tag             (mc0_cmd_tag),
    .wd_valid            (mc0_wd_valid),
    .wd_ready            (mc0_wd_ready),
    .wd_data             (mc0_wd_data),
    .wd_mask             (mc0_wd_mask),
    .rd_valid            (mc0_rd_valid),
    .rd_ready            (mc0_rd_ready),
    .rd_data             (mc0_rd_data),
    .rd_tag              (mc0_rd_tag)
  );

  iecc_dram dram1 (
    .clk                 (clk),
    .live                (live),
    .block_reset_history (block_reset_history),
    .seed                (seed ^ 64'h0D0D_0000_0000_0002),
    .now                 (now),
    .cmd_valid           (mc1_cmd_valid),
    .cmd_ready           (mc1_cmd_ready),
    .cmd_write           (mc1_cmd_write),
    .cmd_row             (mc1_cmd_row),
    .cmd_col             (mc1_cmd_col),
    .cmd_tag             (mc1_cmd_tag),
    .wd_valid            (mc1_wd_valid),
    .wd_ready            (mc1_wd_ready),
    .wd_data             (mc1_wd_data),
    .wd_mask             (mc1_wd_mask),
    .rd_valid            (mc1_rd_valid),
    .rd_ready            (mc1_rd_ready),
    .rd_data             (mc1_rd_data),
    .rd_tag              (mc1_rd_tag)
  );

  iecc_scoreboard sb (
    .clk                 (clk),
    .live                (live),
    .block_reset_history (block_reset_history),
    .ecc_reset_history   (ecc_reset_history),
    .now                 (now),
    .pwr_iso_en          (pwr_iso_en_port),
    .fab0_req_valid      (fab0_req_valid),
    .fab0_req_ready      (fab0_req_ready),
    .fab0_req_op         (fab0_req_op),
    .fab0_req_addr       (fab0_req_addr),
    .fab0_req_tag        (fab0_req_tag),
    .fab0_req_data       (fab0_req_data),
    .fab0_req_mask       (fab0_req_mask),
    .fab0_req_hint       (fab0_req_hint),
    .fab0_rsp_valid      (fab0_rsp_valid),
    .fab0_rsp_ready      (fab0_rsp_ready),
    .fab0_rsp_tag        (fab0_rsp_tag),
    .fab0_rsp_data       (fab0_rsp_data),
    .fab0_rsp_err        (fab0_rsp_err),
    .mc0_cmd_valid       (mc0_cmd_valid),
    .mc0_cmd_ready       (mc0_cmd_ready),
    .mc0_cmd_write       (mc0_cmd_write),
    .mc0_cmd_row         (mc0_cmd_row),
    .mc0_cmd_col         (mc0_cmd_col),
    .mc0_cmd_tag         (mc0_cmd_tag),
    .mc0_wd_valid        (mc0_wd_valid),
    .mc0_wd_ready        (mc0_wd_ready),
    .mc0_wd_data         (mc0_wd_data),
    .mc0_wd_mask         (mc0_wd_mask),
    .mc0_rd_valid        (mc0_rd_valid),
    .mc0_rd_ready        (mc0_rd_ready),
    .mc0_rd_data         (mc0_rd_data),
    .mc0_rd_tag          (mc0_rd_tag),
    .fab1_req_valid      (fab1_req_valid),
    .fab1_req_ready      (fab1_req_ready),
    .fab1_req_op         (fab1_req_op),
    .fab1_req_addr       (fab1_req_addr),
    .fab1_req_tag        (fab1_req_tag),
    .fab1_req_data       (fab1_req_data),
    .fab1_req_mask       (fab1_req_mask),
    .fab1_req_hint       (fab1_req_hint),
    .fab1_rsp_valid      (fab1_rsp_valid),
    .fab1_rsp_ready      (fab1_rsp_ready),
    .fab1_rsp_tag        (fab1_rsp_tag),
    .fab1_rsp_data       (fab1_rsp_data),
    .fab1_rsp_err        (fab1_rsp_err),
    .mc1_cmd_valid       (mc1_cmd_valid),
    .mc1_cmd_ready       (mc1_cmd_ready),
    .mc1_cmd_write       (mc1_cmd_write),
    .mc1_cmd_row         (mc1_cmd_row),
    .mc1_cmd_col         (mc1_cmd_col),
    .mc1_cmd_tag         (mc1_cmd_tag),
    .mc1_wd_valid        (mc1_wd_valid),
    .mc1_wd_ready        (mc1_wd_ready),
    .mc1_wd_data         (mc1_wd_data),
    .mc1_wd_mask         (mc1_wd_mask),
    .mc1_rd_valid        (mc1_rd_valid),
    .mc1_rd_ready        (mc1_rd_ready),
    .mc1_rd_data         (mc1_rd_data),
    .mc1_rd_tag          (mc1_rd_tag)
  );

  // test state
  int errors;
  logic [63:0] random_state;
  logic generator_on[2];
  int generator_profile[2];
  int generator_depth;
  int sweep[2];
  logic finishing;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    pwr_ecc_rst_n = 1'b0;
    pwr_iso_en = 1'b1;
    pwr_iso_en_port = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    now = '0;
    block_reset_history = 3'b111;
    ecc_reset_history = 3'b111;
    live = 1'b0;
    errors = 0;
    generator_on[0] = 1'b0;
    generator_on[1] = 1'b0;
    generator_profile[0] = PROFILE_RANDOM;
    generator_profile[1] = PROFILE_RANDOM;
    generator_depth = 4;
    sweep[0] = 0;
    sweep[1] = 0;
    finishing = 1'b0;
    handshake_after_edge = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    random_state = random_seed(seed, 64'h7E57);
  end

  // Hold the assertions off until the reset has acted, because the design's reset registers power up unknown
  initial begin
    $assertoff;
    @(posedge live);
    $asserton;
  end

  // clock
  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Apply the tests' isolation enable at the falling edge from a module process. Verilator does not update the design's
  // combinational logic on a change made inside the test's class tasks, so the design would see pwr_iso_en a cycle late.
  always @(negedge clk) pwr_iso_en_port <= pwr_iso_en;

  // The logic acts on a reset from the second edge after the first edge that samples it.
  always @(posedge clk) begin
    now <= now + 64'd1;
    block_reset_history <= {block_reset_history[1:0], rst_n};
    ecc_reset_history <= {ecc_reset_history[1:0], pwr_ecc_rst_n};
    if (!block_reset_history[1]) live <= 1'b1;
  end

  // Check that no valid or ready output follows an input within a cycle; the bench changes inputs at the falling edge.
  logic [9:0] handshake_outputs;
  logic [9:0] handshake_after_edge;

  assign handshake_outputs = {fab0_req_ready, fab0_rsp_valid, mc0_cmd_valid, mc0_wd_valid, mc0_rd_ready,
                              fab1_req_ready, fab1_rsp_valid, mc1_cmd_valid, mc1_wd_valid, mc1_rd_ready};

  always @(posedge clk) begin
    #(period_ns / 100.0);
    handshake_after_edge = handshake_outputs;
  end

  always @(negedge clk) begin
    #(period_ns / 100.0);
    if (live && handshake_outputs != handshake_after_edge) begin
      fail($sformatf("valid or ready outputs changed between clock edges: 0x%03h after the edge, 0x%03h now",
                     handshake_after_edge, handshake_outputs));
    end
  end

  // error reporting
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", now, text);
  endfunction

  function automatic int total_errors();
    return errors + sb.errors + dram0.errors + dram1.errors;
  endfunction

  // reference vectors
  logic [223:0] address_vectors[0:1023];
  logic [159:0] codec_vectors[0:1023];
  logic [879:0] merge_vectors[0:255];

  // Test sequences and their steps, kept as class methods so that each is compiled once
  class Bench;

    function logic [63:0] random64();
      return random_next(random_state);
    endfunction

    function int random_below(int limit);
      return 32'(random64() % 64'(limit));
    endfunction

    function logic [255:0] random_data();
      return {random64(), random64(), random64(), random64()};
    endfunction

    // Return a partial mask: sometimes zero, sometimes whole words, mostly scattered bytes
    function logic [31:0] random_partial_mask();
      logic [31:0] mask;
      case (random_below(8))
        0: mask = '0;
        1: mask = 32'h0000_00FF << (8 * random_below(4));
        2: mask = 32'h0000_0001 << random_below(32);
        3: mask = ~(32'h0000_00FF << (8 * random_below(4)));
        default: mask = 32'(random64()) & 32'(random64() >> 7);
      endcase
      if (mask == FULL_MASK) mask = 32'hFFFF_FFFE;
      return mask;
    endfunction

    task tick(int cycles = 1);
      repeat (cycles) @(posedge clk);
      #(period_ns / 50.0);
    endtask

    function int push(int ch, stimulus_t stimulus);
      if (ch == 0) return fab0.push(stimulus.op, stimulus.addr, stimulus.data, stimulus.mask, stimulus.hint);
      return fab1.push(stimulus.op, stimulus.addr, stimulus.data, stimulus.mask, stimulus.hint);
    endfunction

    function int queued(int ch);
      return ch == 0 ? fab0.pending() : fab1.pending();
    endfunction

    function int accepted_count(int ch);
      return ch == 0 ? fab0.accepted : fab1.accepted;
    endfunction

    function fabric_record_t record_of(int ch, int ticket);
      return ch == 0 ? fab0.record_of(ticket) : fab1.record_of(ticket);
    endfunction

    function logic answered(int ch, int ticket);
      fabric_record_t record;
      record = record_of(ch, ticket);
      return record.answered;
    endfunction

    function logic taken(int ch, int ticket);
      fabric_record_t record;
      record = record_of(ch, ticket);
      return record.accepted;
    endfunction

    function logic [255:0] response_data(int ch, int ticket);
      fabric_record_t record;
      record = record_of(ch, ticket);
      return record.data;
    endfunction

    function logic [63:0] response_cycle(int ch, int ticket);
      fabric_record_t record;
      record = record_of(ch, ticket);
      return record.answer_cycle;
    endfunction

    function logic [63:0] accept_cycle(int ch, int ticket);
      fabric_record_t record;
      record = record_of(ch, ticket);
      return record.accept_cycle;
    endfunction

    function logic fabric_busy(int ch);
      return ch == 0 ? fab0.busy() : fab1.busy();
    endfunction

    function logic [255:0] dram_peek(int ch, logic [23:0] row, logic [5:0] col);
      return ch == 0 ? dram0.peek(row, col) : dram1.peek(row, col);
    endfunction

    function void dram_flip(int ch, logic [23:0] row, logic [5:0] col, int bit_index);
      if (ch == 0) dram0.flip(row, col, bit_index);
      else dram1.flip(row, col, bit_index);
    endfunction

    function logic dram_idle(int ch);
      return ch == 0 ? dram0.idle() : dram1.idle();
    endfunction

    function void set_controller(int ch, int ready_pct, int beat_pct, int data_pct, int latency_min,
                                           int latency_max);
      if (ch == 0) begin
        dram0.cmd_ready_pct = ready_pct;
        dram0.wd_ready_pct = beat_pct;
        dram0.rd_valid_pct = data_pct;
        dram0.latency_min = latency_min;
        dram0.latency_max = latency_max;
      end else begin
        dram1.cmd_ready_pct = ready_pct;
        dram1.wd_ready_pct = beat_pct;
        dram1.rd_valid_pct = data_pct;
        dram1.latency_min = latency_min;
        dram1.latency_max = latency_max;
      end
    endfunction

    function void set_fabric(int ch, int ready_pct, int gap_pct);
      if (ch == 0) begin
        fab0.rsp_ready_pct = ready_pct;
        fab0.gap_pct = gap_pct;
      end else begin
        fab1.rsp_ready_pct = ready_pct;
        fab1.gap_pct = gap_pct;
      end
    endfunction

    function void set_depth(int ch, int depth);
      if (ch == 0) dram0.depth = depth;
      else dram1.depth = depth;
    endfunction

    function void set_parity_latency(int latency);
      dram0.parity_latency = latency;
      dram1.parity_latency = latency;
    endfunction

    function void set_latency(int latency);
      set_both(100, 100, 100, latency, latency, 100, 0);
    endfunction

    function void start_logs();
      dram0.start_log();
      dram1.start_log();
    endfunction

    function string logged_order(int ch, logic [23:0] row, logic [5:0] col);
      return ch == 0 ? dram0.logged_order(row, col) : dram1.logged_order(row, col);
    endfunction

    function logic logged(int ch, logic write, logic [23:0] row, logic [5:0] col);
      return ch == 0 ? dram0.logged(write, row, col) : dram1.logged(write, row, col);
    endfunction

    function logic [63:0] logged_at(int ch, logic write, logic [23:0] row, logic [5:0] col, logic [63:0] after = '0);
      return ch == 0 ? dram0.logged_cycle(write, row, col, after) : dram1.logged_cycle(write, row, col, after);
    endfunction

    function void set_both(int ready_pct, int beat_pct, int data_pct, int latency_min, int latency_max,
                                     int rsp_pct, int gap_pct);
      for (int ch = 0; ch < 2; ch++) begin
        set_controller(ch, ready_pct, beat_pct, data_pct, latency_min, latency_max);
        set_fabric(ch, rsp_pct, gap_pct);
      end
    endfunction

    function stimulus_t request(logic [1:0] op, logic [33:0] addr, logic [255:0] data, logic [31:0] mask,
                                          logic hint = 1'b0);
      stimulus_t stimulus;
      stimulus.op = op;
      stimulus.addr = addr;
      stimulus.data = data;
      stimulus.mask = mask;
      stimulus.hint = hint;
      return stimulus;
    endfunction

    function void read(int ch, logic [28:0] sector, logic hint = 1'b0);
      void'(push(ch, request(OP_READ, sector_addr(sector), '0, '0, hint)));
    endfunction

    function void write(int ch, logic [28:0] sector, logic [255:0] data, logic [31:0] mask = FULL_MASK);
      void'(push(ch, request(OP_WRITE, sector_addr(sector), data, mask)));
    endfunction

    task wait_response(int ch, int ticket);
      int waited;
      waited = 0;
      while (!answered(ch, ticket)) begin
        tick();
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail($sformatf("channel %0d: no response to request %0d after %0d cycles", ch, ticket, waited));
          return;
        end
      end
    endtask

    task cfg_write(int ch, logic [5:0] number, logic [31:0] value);
      int ticket;
      ticket = push(ch, request(OP_CFG_WRITE, register_addr(number), 256'(value), '0));
      wait_response(ch, ticket);
    endtask

    task cfg_read(int ch, logic [5:0] number, output logic [31:0] value);
      int ticket;
      ticket = push(ch, request(OP_CFG_READ, register_addr(number), '0, '0));
      wait_response(ch, ticket);
      value = response_data(ch, ticket)[31:0];
    endtask

    // Wait until every request of both channels is answered
    task wait_idle(string where = "");
      int waited;
      waited = 0;
      while (fabric_busy(0) || fabric_busy(1) || sb.outstanding(0) != 0 || sb.outstanding(1) != 0) begin
        tick();
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail($sformatf("requests still unanswered after %0d cycles %s (channel 0 %0d, channel 1 %0d)", waited, where,
                         sb.outstanding(0), sb.outstanding(1)));
          return;
        end
      end
    endtask

    task enable_ecc(logic on);
      logic [31:0] value;
      cfg_write(0, REG_CTRL, 32'(on));
      cfg_read(1, REG_CTRL, value);
      $display("[%0d] CTRL.ECC_EN = %0d", now, on);
    endtask

    // Compare the DRAM with the model for every touched group: data, and check bytes in parity sectors
    function void check_dram(int ch);
      int groups;
      int compared;
      int mismatches;
      logic [25:0] group;
      logic [28:0] sector;
      on_place_t place;
      logic [255:0] data;
      logic [255:0] parity;
      ecc_entry_t entry;
      groups = sb.build_group_list(ch);
      compared = 0;
      mismatches = 0;
      for (int g = 0; g < groups; g++) begin
        group = sb.group_at(g);
        for (int slot = 0; slot < 8; slot++) begin
          sector = {group, 3'(slot)};
          entry = sb.ecc_expect(ch, sector);
          if (!entry.known) continue;
          place = on_place(sector);
          data = dram_peek(ch, place.row, place.data_col);
          parity = dram_peek(ch, place.row, place.parity_col);
          for (int k = 0; k < 4; k++) begin
            if (entry.loose[k]) continue;
            compared++;
            if (data[64 * k +: 64] != entry.data[64 * k +: 64] || parity[32 * slot + 8 * k +: 8] != entry.check[8 * k +: 8]) begin
              mismatches++;
              if (mismatches <= 8) begin
                fail($sformatf("channel %0d: DRAM after a clean status, sector 0x%07h word %0d: data %016h check %02h, expected %016h %02h",
                               ch, sector, k, data[64 * k +: 64], parity[32 * slot + 8 * k +: 8], entry.data[64 * k +: 64],
                               entry.check[8 * k +: 8]));
              end
            end
          end
        end
      end
      if (mismatches > 8) fail($sformatf("channel %0d: %0d DRAM words differ from the model", ch, mismatches));
      $display("[%0d] channel %0d DRAM check: %0d groups, %0d words compared, %0d differ", now, ch, groups, compared, mismatches);
    endfunction

    // Flush, wait for both channels clean, then hold the DRAM to the model
    task flush_and_check();
      logic [31:0] status;
      int polls;
      wait_idle("before a flush");
      cfg_write(0, REG_CMD, 32'h1);
      polls = 0;
      do begin
        cfg_read(1, REG_STATUS, status);
        polls++;
        if (polls > 400) begin
          fail($sformatf("STATUS 0x%08h: both channels not clean after a flush", status));
          return;
        end
      end while (!(status[2] && status[3]));
      $display("[%0d] flushed, both channels clean after %0d polls", now, polls);
      for (int ch = 0; ch < 2; ch++) begin
        check_dram(ch);
        sb.mark_clean(ch);
      end
    endtask

    // Poll STATUS until the BIST has shown running and then done; return the last cycle it was seen running
    task wait_bist(int poll_channel, logic [63:0] started, output logic [63:0] last_running);
      logic [31:0] status;
      logic [63:0] asked;
      int polls;
      last_running = '0;
      polls = 0;
      do begin
        asked = now;
        cfg_read(poll_channel, REG_STATUS, status);
        polls++;
        if (polls > 40) begin
          fail($sformatf("STATUS 0x%08h: the BIST never showed running", status));
          return;
        end
      end while (!status[4]);
      polls = 0;
      while (status[4] || !status[5]) begin
        if (status[4]) last_running = asked;
        tick(10);
        asked = now;
        cfg_read(poll_channel, REG_STATUS, status);
        polls++;
        if (polls > 800) begin
          fail($sformatf("STATUS 0x%08h: the BIST did not finish", status));
          return;
        end
      end
      if (status[6] || status[25:16] != '0) fail($sformatf("STATUS 0x%08h: the BIST reports failing macros", status));
      if (now - started < 64'(BIST_CYCLES * 9 / 10) || now - started > 64'(BIST_CYCLES * 11 / 10)) begin
        fail($sformatf("the BIST took about %0d cycles, not about %0d", now - started, BIST_CYCLES));
      end
      $display("[%0d] BIST done about %0d cycles after its start, STATUS 0x%08h", now, now - started, status);
    endtask

    // Run the memory BIST and check that every macro passed
    task run_bist(int start_channel = 0, int poll_channel = 1);
      logic [63:0] started;
      logic [63:0] last_running;
      wait_idle("before the BIST");
      started = now;
      cfg_write(start_channel, REG_CMD, 32'h2);
      wait_bist(poll_channel, started, last_running);
    endtask

    // groups of the last read-back
    logic [25:0] readback_groups[2][$];

    // Read back known sectors of every touched group
    task readback(int limit);
      queue_readback(limit);
      wait_idle("after a read-back");
    endtask

    function void queue_readback(int limit);
      int groups;
      int sent;
      logic [28:0] sector;
      for (int ch = 0; ch < 2; ch++) begin
        groups = sb.build_group_list(ch);
        sent = 0;
        readback_groups[ch].delete();
        for (int g = 0; g < groups && sent < limit; g++) begin
          for (int slot = 0; slot < 8; slot++) begin
            sector = {sb.group_at(g), 3'(slot)};
            if (sb.ecc_known(ch, sector) && sent < limit) begin
              if (readback_groups[ch].size() == 0 || readback_groups[ch][$] != sb.group_at(g)) begin
                readback_groups[ch].push_back(sb.group_at(g));
              end
              read(ch, sector);
              sent++;
            end
          end
        end
        $display("[%0d] channel %0d: read back %0d sectors of %0d groups", now, ch, sent, groups);
      end
    endfunction

    // Write known data to whole groups
    task fill_groups(logic [25:0] base, int count);
      queue_fill(base, count);
      wait_idle("after a fill");
    endtask

    function void queue_fill(logic [25:0] base, int count);
      for (int g = 0; g < count; g++) begin
        for (int slot = 0; slot < 8; slot++) begin
          write(0, {base + 26'(g), 3'(slot)}, random_data());
          write(1, {base + 26'(g), 3'(slot)}, random_data());
        end
      end
    endfunction

    // Make parity lines resident by reading one sector of each group
    task warm_groups(logic [25:0] base, int count);
      for (int g = 0; g < count; g++) begin
        read(0, {base + 26'(g), 3'd0});
        read(1, {base + 26'(g), 3'd0});
      end
      wait_idle("after warming");
    endtask

    // traffic
    function stimulus_t make_stimulus(int ch);
      stimulus_t stimulus;
      logic [25:0] group;
      logic [28:0] sector;
      int pick;
      stimulus = request(OP_READ, '0, '0, '0);
      pick = random_below(100);
      case (generator_profile[ch])
        PROFILE_STREAM: begin
          stimulus = request(OP_READ, sector_addr(29'(sweep[ch] % 512)), '0, '0, 1'b1);
          sweep[ch]++;
        end
        PROFILE_WSTREAM: begin
          group = 26'(sweep[ch] % 128);
          sweep[ch]++;
          stimulus = request(OP_WRITE, sector_addr({group, 3'(random_below(8))}), random_data(), FULL_MASK);
        end
        PROFILE_MIXED: begin
          if (pick < 50) stimulus = request(OP_WRITE, sector_addr({MIXED_GROUP, 3'(random_below(8))}), random_data(), FULL_MASK);
          else stimulus = request(OP_READ, sector_addr(29'(random_below(512))), '0, '0);
        end
        PROFILE_STORM: begin
          if (random_below(2) == 0) group = STORM_HOT_BASE + 26'(random_below(64));
          else group = {18'(random64()), 8'(64 + random_below(192))};
          sector = {group, 3'(random_below(8))};
          if (pick < 25) stimulus = request(OP_READ, sector_addr(sector), '0, '0);
          else if (pick < 62) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), random_partial_mask());
          else stimulus = request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
        end
        PROFILE_RANDOM: begin
          group = {16'd0, 2'(random_below(3)), 8'(8'h10 + random_below(8))};
          sector = {group, 3'(random_below(8))};
          if (pick < 40) stimulus = request(OP_READ, sector_addr(sector), '0, '0);
          else if (pick < 66) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
          else if (pick < 94) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), random_partial_mask());
          else stimulus = request(OP_CFG_READ, register_addr(6'(random_below(5))), '0, '0);
        end
        PROFILE_BYPASS: begin
          case (random_below(8))
            0: sector = 29'h1FFF_FFFF;
            1: sector = 29'h1C00_0000;
            2: sector = 29'h1BFF_FFFF;
            3: sector = 29'h0000_003F + 29'(64 * random_below(4));
            default: sector = 29'(random_below(96));
          endcase
          if (pick < 35) stimulus = request(OP_READ, sector_addr(sector), '0, '0);
          else if (pick < 60) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
          else if (pick < 80) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), random_partial_mask());
          else stimulus = request(OP_CFG_READ, register_addr(6'(random_below(5))), '0, '0);
        end
        PROFILE_PARTIAL: begin
          sector = {STORM_HOT_BASE + 26'(random_below(64)), 3'(random_below(8))};
          stimulus = request(OP_WRITE, sector_addr(sector), random_data(), random_partial_mask());
        end
        PROFILE_ROOM: begin
          // Rows agree in bits 5 to 1, so that a request often meets a queued write-back of its parity column and low row bits.
          group = 26'(7 * (64 * random_below(1 << 17) + random_below(2)) + random_below(7));
          sector = {group, 3'(random_below(8))};
          if (pick < 70) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
          else stimulus = request(OP_READ, sector_addr(sector), '0, '0);
        end
        PROFILE_RESET: begin
          if (pick < 50) begin
            stimulus = request(OP_READ, sector_addr({KNOWN_BASE + 26'(random_below(16)), 3'(random_below(8))}), '0, '0);
          end else begin
            sector = {SCRATCH_BASE + 26'(random_below(32)), 3'(random_below(8))};
            if (pick < 75) stimulus = request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
            else stimulus = request(OP_WRITE, sector_addr(sector), random_data(), random_partial_mask());
          end
        end
        default: begin
        end
      endcase
      return stimulus;
    endfunction

    // Keep a channel's request queue filled while its generator is on
    task generator(int ch);
      int ticket;
      forever begin
        if (generator_on[ch] && queued(ch) < generator_depth) begin
          ticket = push(ch, make_stimulus(ch));
        end else begin
          tick();
        end
      end
    endtask

    function void traffic(logic on, int profile);
      for (int ch = 0; ch < 2; ch++) begin
        generator_on[ch] = on;
        generator_profile[ch] = profile;
      end
    endfunction

    task stop_traffic(string where = "");
      traffic(1'b0, generator_profile[0]);
      wait_idle(where);
    endtask

    // Measure accepted requests per 1,000 cycles of a window on the slower channel
    task measure(int cycles, output int rate, output int rate0, output int rate1);
      int start0;
      int start1;
      start0 = accepted_count(0);
      start1 = accepted_count(1);
      tick(cycles);
      rate0 = (accepted_count(0) - start0) * 1000 / cycles;
      rate1 = (accepted_count(1) - start1) * 1000 / cycles;
      rate = rate0 < rate1 ? rate0 : rate1;
    endtask

    // resets
    task pulse_reset(logic block, logic ecc, int cycles);
      $display("[%0d] %s%s%s low for %0d cycles", now, block ? "rst_n" : "", block && ecc ? " and " : "",
               ecc ? "pwr_ecc_rst_n" : "", cycles);
      if (block) rst_n = 1'b0;
      if (ecc) pwr_ecc_rst_n = 1'b0;
      tick(cycles);
      rst_n = 1'b1;
      pwr_ecc_rst_n = 1'b1;
    endtask

    // Power up with the ECC domain in reset; with domain_up, bring it up as the power sequence says
    task start(logic domain_up);
      $display("[%0d] test %s, seed %0d, clock %0.3f ns", now, test_name, seed, period_ns);
      tick(6);
      rst_n = 1'b1;
      tick(4);
      if (domain_up) begin
        pwr_iso_en = 1'b0;
        tick(4);
        pwr_ecc_rst_n = 1'b1;
        tick(6);
      end
      if (domain_up) $display("[%0d] out of reset, ECC domain up", now);
      else $display("[%0d] out of reset, ECC domain down", now);
    endtask

    task check_vectors();
      on_place_t on;
      off_place_t off;
      word_result_t word;
      merge_result_t merged;
      logic [223:0] address_line;
      logic [159:0] codec_line;
      logic [879:0] merge_line;
      int count;
      int misses;
      for (int i = 0; i < 1024; i++) begin
        address_vectors[i] = '1;
        codec_vectors[i] = '1;
      end
      for (int i = 0; i < 256; i++) merge_vectors[i] = '1;
      $readmemh("tests/cases/address_map.hex", address_vectors);
      $readmemh("tests/cases/codec_word.hex", codec_vectors);
      $readmemh("tests/cases/codec_merge.hex", merge_vectors);
      misses = 0;

      count = 0;
      for (int i = 0; i < 1024 && address_vectors[i] != '1; i++) begin
        address_line = address_vectors[i];
        on = on_place(address_line[220:192]);
        off = off_place(address_line[220:192]);
        count++;
        if (32'(on.row) != address_line[191:160] || 32'(on.data_col) != address_line[159:128]
            || 32'(on.parity_col) != address_line[127:96] || 32'(on.slot) != address_line[95:64]
            || 32'(off.row) != address_line[63:32] || 32'(off.col) != address_line[31:0]) begin
          misses++;
          fail($sformatf("address vector %0d (sector 0x%07h) disagrees with the bench's map", i, address_line[220:192]));
        end
      end
      if (count == 0) fail("no address vectors read from tests/cases/address_map.hex");
      $display("address vectors: %0d checked", count);

      count = 0;
      for (int i = 0; i < 1024 && codec_vectors[i] != '1; i++) begin
        codec_line = codec_vectors[i];
        word = decode_word(codec_line[151:88], codec_line[87:80]);
        count++;
        if (encode_word(codec_line[151:88]) != codec_line[79:72] || word.data != codec_line[71:8]
            || {word.uncorrectable, word.corrected} != codec_line[1:0]) begin
          misses++;
          fail($sformatf("codec vector %0d disagrees with the bench's decoder", i));
        end
      end
      if (count == 0) fail("no codec vectors read from tests/cases/codec_word.hex");
      $display("codec vectors: %0d checked", count);

      count = 0;
      for (int i = 0; i < 256 && merge_vectors[i] != '1; i++) begin
        merge_line = merge_vectors[i];
        merged = merge(merge_line[871:616], merge_line[615:584], merge_line[583:328], merge_line[327:296]);
        count++;
        if (merged.data != merge_line[295:40] || merged.check != merge_line[39:8] || merged.flags != merge_line[7:0]) begin
          misses++;
          fail($sformatf("merge vector %0d disagrees with the bench's merge", i));
        end
      end
      if (count == 0) fail("no merge vectors read from tests/cases/codec_merge.hex");
      $display("merge vectors: %0d checked, %0d disagree in all", count, misses);
    endtask

    // tests
    task test_stream();
      int rate;
      int rate0;
      int rate1;
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 12, 12, 100, 0);
      warm_groups(26'd0, 64);
      $display("[%0d] reads over 64 resident parity lines on both channels", now);
      traffic(1'b1, PROFILE_STREAM);
      tick(400);
      measure(2000, rate, rate0, rate1);
      stop_traffic("after the read stream");
      $display("[%0d] channel 0 %0d, channel 1 %0d reads per 1000 cycles; hit latency at most %0d cycles over %0d reads",
               now, rate0, rate1, sb.hit_latency_max, sb.hit_latency_count);
      $display("FIGURE read_sectors_per_kcycle %0d", rate);
      if (rate < 1000) fail($sformatf("read stream ran at %0d per 1000 cycles, below one request a cycle", rate));
      if (sb.hit_latency_count == 0) fail("no read hit latency was measured");
      flush_and_check();
    endtask

    task test_wstream();
      int rate;
      int rate0;
      int rate1;
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 12, 12, 100, 0);
      warm_groups(26'd0, 128);
      $display("[%0d] full writes, each to another of 128 resident parity lines", now);
      traffic(1'b1, PROFILE_WSTREAM);
      tick(400);
      measure(2000, rate, rate0, rate1);
      stop_traffic("after the write stream");
      $display("[%0d] channel 0 %0d, channel 1 %0d writes per 1000 cycles", now, rate0, rate1);
      $display("FIGURE write_sectors_per_kcycle %0d", rate);
      if (rate < 500) fail($sformatf("write stream ran at %0d per 1000 cycles, below one request every two cycles", rate));
      timed_flush();
      readback(256);
    endtask

    // Dirty all 256 parity lines of both channels, then time a flush with the controller always ready
    task timed_flush();
      logic [31:0] status;
      logic [63:0] started;
      int polls;
      $display("[%0d] every parity line dirty, then CMD.FLUSH within %0d cycles", now, FLUSH_LIMIT_CYCLES);
      for (int g = 0; g < 256; g++) begin
        write(0, {26'(g), 3'(g % 8)}, random_data());
        write(1, {26'(g), 3'(g % 8)}, random_data());
      end
      wait_quiet("before a timed flush");
      tick(100);
      started = now;
      void'(push(0, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0)));
      polls = 0;
      do begin
        cfg_read(1, REG_STATUS, status);
        polls++;
        if (polls > 400) begin
          fail($sformatf("STATUS 0x%08h: both channels not clean after a flush", status));
          return;
        end
      end while (!(status[2] && status[3]));
      $display("[%0d] both channels clean %0d cycles after the flush was written", now, now - started);
      if (now - started > 64'(FLUSH_LIMIT_CYCLES)) begin
        fail($sformatf("a flush of 256 dirty lines took %0d cycles, more than %0d", now - started, FLUSH_LIMIT_CYCLES));
      end
      for (int ch = 0; ch < 2; ch++) begin
        check_dram(ch);
        sb.mark_clean(ch);
      end
    endtask

    task test_mixed();
      int rate;
      int rate0;
      int rate1;
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 12, 12, 100, 0);
      warm_groups(26'd0, 64);
      $display("[%0d] full writes to one parity line with reads of resident lines between them", now);
      traffic(1'b1, PROFILE_MIXED);
      tick(400);
      measure(2000, rate, rate0, rate1);
      stop_traffic("after the mixed stream");
      $display("[%0d] channel 0 %0d, channel 1 %0d requests per 1000 cycles", now, rate0, rate1);
      $display("FIGURE mixed_sectors_per_kcycle %0d", rate);
      if (rate < 1000) fail($sformatf("mixed stream ran at %0d per 1000 cycles, below one request a cycle", rate));
      flush_and_check();
      readback(128);
    endtask

    // Stall the command port until the pairing queue is full, with merged writes landing in its last entries
    task queue_backlog();
      logic [25:0] group;
      logic [28:0] sector;
      int pick;
      $display("[%0d] pairing queue filled behind a stalled command port", now);
      for (int round = 0; round < 16; round++) begin

        // Issue partial writes whose old sectors are held
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 0, 16, 16);
        for (int ch = 0; ch < 2; ch++) begin
          for (int i = 0; i < round % 5; i++) begin
            sector = {STORM_HOT_BASE + 26'(random_below(64)), 3'(random_below(8))};
            write(ch, sector, random_data(), random_partial_mask());
          end
        end
        tick(30);

        // mixed requests with misses behind a stalled command port
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 0, 16, 16);
        for (int ch = 0; ch < 2; ch++) begin
          for (int i = 0; i < 24; i++) begin
            pick = random_below(100);
            if (pick < 20) group = STORM_HOT_BASE + 26'h100 + 26'(random_below(64));
            else group = STORM_HOT_BASE + 26'(random_below(64));
            sector = {group, 3'(random_below(8))};
            if (pick % 3 == 0) read(ch, sector);
            else if (pick % 3 == 1) write(ch, sector, random_data());
            else write(ch, sector, random_data(), random_partial_mask());
          end
        end
        tick(60);

        // Return the held old sectors so that merged writes take the last entries
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 100, 16, 16);
        tick(60);
        for (int ch = 0; ch < 2; ch++) set_controller(ch, round % 2 == 0 ? 100 : 30, 100, 100, 16, 16);
        wait_idle("after the stalled command port");
      end
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 16, 16);
    endtask

    task test_workload();
      int rate;
      int rate0;
      int rate1;
      int commands0;
      int commands1;
      real start_ns;
      real end_ns;
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 16, 16, 100, 0);
      warm_groups(STORM_HOT_BASE, 64);
      $display("[%0d] partial-write storm on both channels", now);
      generator_depth = 8;
      traffic(1'b1, PROFILE_STORM);
      tick(200);
      start_ns = $realtime;
      commands0 = dram0.commands;
      commands1 = dram1.commands;
      measure(4000, rate, rate0, rate1);
      end_ns = $realtime;
      commands0 = dram0.commands - commands0;
      commands1 = dram1.commands - commands1;
      stop_traffic("after the storm");
      $display("[%0d] storm: channel 0 %0d, channel 1 %0d requests per 1000 cycles; %0d and %0d bursts in 4000 cycles", now,
               rate0, rate1, commands0, commands1);
      $display("FIGURE workload_requests_per_kcycle %0d", rate);
      $display("FIGURE workload_bursts_per_kcycle %0d", (commands0 < commands1 ? commands0 : commands1) / 4);
      $display("FIGURE workload_partial_writes %0d", sb.accepted_partials[0] + sb.accepted_partials[1]);
      $display("FIGURE storm_start_ns %0d", int'(start_ns));
      $display("FIGURE storm_end_ns %0d", int'(end_ns));
      generator_depth = 4;

      // Measure partial writes alone over resident lines
      $display("[%0d] partial writes over 64 resident parity lines", now);
      traffic(1'b1, PROFILE_PARTIAL);
      tick(200);
      commands0 = dram0.commands;
      commands1 = dram1.commands;
      measure(1000, rate, rate0, rate1);
      commands0 = dram0.commands - commands0;
      commands1 = dram1.commands - commands1;
      stop_traffic("after the partial writes");
      $display("[%0d] partial writes: channel 0 %0d, channel 1 %0d per 1000 cycles, %0d and %0d bursts", now, rate0, rate1,
               commands0, commands1);
      $display("FIGURE partial_write_sectors_per_kcycle %0d", rate);
      queue_backlog();
      flush_and_check();
      run_bist();
      readback(256);
    endtask

    // Hold read data while partial writes wait for their old sectors, with reads taking the lower tracker entries
    task merge_backlog();
      logic [25:0] base;
      logic [28:0] sector;
      int reads;
      base = 26'h500;
      $display("[%0d] partial writes pending behind held read data, after 16 to 28 held reads", now);
      fill_groups(base, 4);
      for (int round = 0; round < 8; round++) begin
        reads = 16 + 4 * (round % 4);
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 0, 10, 20);

        // reads that keep tracker entries
        for (int ch = 0; ch < 2; ch++) begin
          for (int i = 0; i < reads; i++) read(ch, {base + 26'(2 + (i / 8) % 2), 3'(i % 8)});
        end
        tick(reads + 10);

        // partial writes to 16 distinct sectors, then a read, a full write and a read of each
        for (int ch = 0; ch < 2; ch++) begin
          for (int i = 0; i < 16; i++) begin
            sector = {base + 26'(i / 8), 3'((i + round) % 8)};
            write(ch, sector, random_data(), random_partial_mask());
          end
          for (int i = 0; i < 16; i++) begin
            sector = {base + 26'(i / 8), 3'((i + round) % 8)};
            read(ch, sector);
            if (round >= 4) begin
              write(ch, sector, random_data());
              read(ch, sector);
            end
          end
        end
        tick(80);
        $display("[%0d] round %0d: %0d and %0d requests waiting with read data held", now, round, sb.outstanding(0),
                 sb.outstanding(1));
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 10, 20);
        wait_idle("after the held read data");
      end
      flush_and_check();
      readback(32);
    endtask

    // Follow a miss, or a flush of a dirty line, with a request to the same line after each delay
    task fill_races();
      logic [25:0] group;
      logic [28:0] second;
      $display("[%0d] requests to a line 0 to %0d cycles after its miss", now, RACE_DELAYS - 1);
      set_both(100, 100, 100, 12, 12, 100, 0);
      for (int kind = 0; kind < 3; kind++) begin
        for (int delay = 0; delay < RACE_DELAYS; delay++) begin
          group = {18'(8'h20 + delay), 8'(8'h60 + kind)};
          second = {group, 3'(1 + delay % 7)};
          for (int ch = 0; ch < 2; ch++) read(ch, {group, 3'd0});
          tick(delay);
          for (int ch = 0; ch < 2; ch++) begin
            case (kind)
              0: read(ch, second);
              1: write(ch, second, random_data());
              default: write(ch, second, random_data(), random_partial_mask());
            endcase
            read(ch, second);
          end
          wait_idle("in a race with a fill");
        end
      end

      $display("[%0d] requests to a dirty line 0 to %0d cycles after a flush", now, RACE_DELAYS - 1);
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay < RACE_DELAYS; delay++) begin
          group = {18'(8'h20 + delay), 8'(8'h60 + kind)};
          second = {group, 3'(delay % 8)};
          for (int ch = 0; ch < 2; ch++) write(ch, second, random_data(), random_partial_mask());
          wait_idle("before a race with a flush");
          void'(push(0, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0)));
          tick(delay);
          for (int ch = 0; ch < 2; ch++) begin
            if (kind == 0) read(ch, second);
            else write(ch, second, random_data(), random_partial_mask());
            read(ch, second);
          end
          wait_idle("in a race with a flush");
        end
      end
      flush_and_check();
    endtask

    // Mix reads that take their slot from a fill with reads of resident lines, with most tracker entries taken
    task fill_waiters();
      logic [25:0] resident;
      logic [25:0] missing;
      logic waiting[36];
      int reads;
      resident = 26'h700;
      missing = 26'h720;
      $display("[%0d] reads waiting on a fill among reads of resident lines, %0d rounds", now, WAITER_ROUNDS);
      set_both(100, 100, 100, 12, 12, 100, 0);
      fill_groups(resident, 16);
      fill_groups(missing, WAITER_ROUNDS);
      flush_and_check();

      // Evict each missing group by reading another group of its cache index
      for (int round = 0; round < WAITER_ROUNDS; round++) begin
        for (int ch = 0; ch < 2; ch++) read(ch, {missing + 26'(round) + 26'h100, 3'd0});
      end
      wait_idle("evicting the groups that will miss");

      for (int round = 0; round < WAITER_ROUNDS; round++) begin
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 24, 32);
        set_parity_latency(SLOW_PARITY_CYCLES);
        reads = 24 + random_below(12);
        for (int i = 0; i < reads; i++) waiting[i] = random_below(3) == 0;
        for (int ch = 0; ch < 2; ch++) begin
          for (int i = 0; i < reads; i++) begin
            if (waiting[i]) read(ch, {missing + 26'(round), 3'(i % 8)});
            else read(ch, {resident + 26'((i + round) % 16), 3'(i % 8)});
          end
        end
        wait_idle("reading around a fill");
      end
      set_parity_latency(-1);
      set_both(100, 100, 100, 12, 12, 100, 0);
    endtask

    // Case R4 behind 0 to 15 other merges pending: a miss on another line of a pinned index, at another slot
    task pinned_sweep();
      logic [25:0] filler;
      logic [25:0] group;
      filler = 26'h780;
      $display("[%0d] partial write and a conflicting miss on its index, behind 0 to 15 merges pending", now);
      set_both(100, 100, 100, 12, 12, 100, 0);
      fill_groups(filler, 16);
      for (int pending = 0; pending < 16; pending++) begin
        group = 26'h7A0 + 26'(pending);
        for (int ch = 0; ch < 2; ch++) begin
          for (int slot = 0; slot < 8; slot++) write(ch, {group, 3'(slot)}, random_data());
        end
        wait_idle("before a pinned-line case");
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 40, 40);
        for (int ch = 0; ch < 2; ch++) begin
          for (int i = 0; i < pending; i++) write(ch, {filler + 26'(i), 3'(i % 8)}, random_data(), random_partial_mask());
          write(ch, {group, 3'd1}, random_data(), 32'h0000_FFF0);
          read(ch, {group + 26'h100, 3'd0});
          write(ch, {group + 26'h100, 3'd2}, random_data());
          read(ch, {group, 3'd1});
        end
        wait_idle("in a pinned-line case");
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 12, 12);
      end
      flush_and_check();
    endtask

    // directed cases
    int case_ticket[2];
    int case_tickets[$];

    function stimulus_t read_of(logic [28:0] sector);
      return request(OP_READ, sector_addr(sector), '0, '0);
    endfunction

    function stimulus_t write_of(logic [28:0] sector);
      return request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
    endfunction

    function stimulus_t partial_of(logic [28:0] sector);
      return request(OP_WRITE, sector_addr(sector), random_data(), CASE_MASK);
    endfunction

    task begin_case(string name, string what);
      $display("[%0d] case %s: %s", now, name, what);
      case_tickets.delete();
    endtask

    // Wait for the case's requests and bursts, then print when channel 0 took the requests
    task show_case(string name);
      string cycles;
      wait_quiet({"in case ", name});
      cycles = "";
      foreach (case_tickets[i]) cycles = {cycles, $sformatf(" %0d", accept_cycle(0, case_tickets[i]))};
      $display("[%0d] case %s: channel 0 took its requests at cycles%s", now, name, cycles);
      case_tickets.delete();
    endtask

    task wait_taken();
      int waited;
      waited = 0;
      while (!(taken(0, case_ticket[0]) && taken(1, case_ticket[1]))) begin
        tick();
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail("a request of a directed case was never taken");
          return;
        end
      end
    endtask

    // Present a request on both channels, a given number of cycles after the previous transfer or at once
    task send(stimulus_t stimulus, int gap = 0);
      if (gap > 0) begin
        wait_taken();
        tick(gap - 1);
      end
      for (int ch = 0; ch < 2; ch++) case_ticket[ch] = push(ch, stimulus);
      case_tickets.push_back(case_ticket[0]);
    endtask

    // Present a request on both channels in the cycle after read data of the sector (or its parity) returns
    task send_when_returned(stimulus_t stimulus, logic parity, logic [28:0] sector, logic [63:0] since);
      wait_returned(parity, sector, since);
      send(stimulus);
    endtask

    task wait_returned(logic parity, logic [28:0] sector, logic [63:0] since);
      int waited;
      waited = 0;
      while (!(sb.returned_at(0, parity, sector) > since && sb.returned_at(1, parity, sector) > since)) begin
        tick();
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail($sformatf("read data of sector 0x%07h%s never returned", sector, parity ? " parity" : ""));
          return;
        end
      end
    endtask

    // Wait until both channels are answered and neither controller holds or is offered anything
    task wait_quiet(string where);
      int calm;
      wait_idle(where);
      calm = 0;
      for (int waited = 0; waited < 1000 && calm < 4; waited++) begin
        tick();
        if (dram_idle(0) && dram_idle(1) && !mc0_cmd_valid && !mc1_cmd_valid && !mc0_wd_valid && !mc1_wd_valid) calm++;
        else calm = 0;
      end
      if (calm < 4) fail($sformatf("the controllers did not go quiet %s", where));
    endtask

    // Evict groups 5, 0x105 and 6 by reading other groups of their cache indices
    task clear_case_lines();
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, {26'h205, 3'd0});
        read(ch, {26'h206, 3'd0});
      end
      wait_quiet("while clearing the case lines");
    endtask

    // Fail a case whose request was taken only after the fill it should race
    function void check_before_fill(string name, logic [28:0] sector);
      for (int ch = 0; ch < 2; ch++) begin
        if (sb.returned_at(ch, 1'b1, sector) <= accept_cycle(ch, case_ticket[ch])) begin
          fail($sformatf("case %s: channel %0d took its last request at cycle %0d, not before the parity fill of sector 0x%07h (cycle %0d)",
                         name, ch, accept_cycle(ch, case_ticket[ch]), sector, sb.returned_at(ch, 1'b1, sector)));
        end
      end
    endfunction

    // Compare the logged command order at a sector's data or parity column with the expected one
    function void check_logged(string name, logic [28:0] sector, logic parity, string expected);
      on_place_t place;
      string seen;
      string column;
      place = on_place(sector);
      column = "data";
      if (parity) column = "parity";
      for (int ch = 0; ch < 2; ch++) begin
        seen = logged_order(ch, place.row, parity ? place.parity_col : place.data_col);
        if (seen != expected) begin
          fail($sformatf("case %s: channel %0d: commands at the %s column of sector 0x%07h were %s, expected %s", name, ch,
                         column, sector, seen, expected));
        end else if (ch == 0) begin
          $display("[%0d] case %s: %s column of sector 0x%07h saw %s", now, name, column, sector, seen);
        end
      end
    endfunction

    task read_groups(logic [25:0] first, logic [25:0] second);
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 8; slot++) begin
          read(ch, {first, 3'(slot)});
          read(ch, {second, 3'(slot)});
        end
      end
      wait_idle("reading back two groups");
    endtask

    task evict_under_fill();
      for (int gap = 1; gap <= 9; gap += 8) begin
        begin_case("evict_under_fill", $sformatf("W 0x500 misses, R 0x10500 %0d cycles later with the parity read taking %0d cycles",
                                                 gap, SLOW_PARITY_CYCLES));
        set_latency(10);
        clear_case_lines();
        set_parity_latency(SLOW_PARITY_CYCLES);
        send(write_of(SECTOR_500));
        send(read_of(SECTOR_10500), gap);
        show_case("evict_under_fill");
        check_before_fill("evict_under_fill", SECTOR_500);
        set_parity_latency(-1);
        read_groups(26'h005, 26'h105);
      end
    endtask

    task read_under_fill_write();
      for (int gap = 1; gap <= 6; gap += 5) begin
        begin_case("read_under_fill_write", $sformatf("W 0x500 misses, R 0x500 %0d cycles later, before the fill", gap));
        set_latency(10);
        clear_case_lines();
        start_logs();
        set_parity_latency(SLOW_PARITY_CYCLES);
        send(write_of(SECTOR_500));
        send(read_of(SECTOR_500), gap);
        show_case("read_under_fill_write");
        check_before_fill("read_under_fill_write", SECTOR_500);
        check_logged("read_under_fill_write", SECTOR_500, 1'b0, "WR");

        begin_case("read_under_fill_write", $sformatf("R 0x500 misses, W 0x500 and R 0x500 each %0d cycles later, before the fill",
                                                      gap));
        clear_case_lines();
        start_logs();
        send(read_of(SECTOR_500));
        send(write_of(SECTOR_500), gap);
        send(read_of(SECTOR_500), gap);
        show_case("read_under_fill_write");
        check_before_fill("read_under_fill_write", SECTOR_500);
        check_logged("read_under_fill_write", SECTOR_500, 1'b0, "RWR");
        set_parity_latency(-1);
      end
    endtask

    task same_sector_order();
      begin_case("same_sector_order", "dirty line 5 evicted by R 0x10500 with write data held, then R 0x500 misses on group 5");
      set_latency(10);
      clear_case_lines();
      send(write_of(SECTOR_500));
      wait_quiet("in case same_sector_order");
      start_logs();
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 0, 100, 10, 10);
      send(read_of(SECTOR_10500));
      send(read_of(SECTOR_500), 3);
      tick(40);
      set_latency(10);
      show_case("same_sector_order");
      check_logged("same_sector_order", SECTOR_500, 1'b1, "WR");

      begin_case("same_sector_order", "dirty line 5 cleaned by CMD.FLUSH with write data held, then R 0x500 misses on group 5");
      clear_case_lines();
      send(write_of(SECTOR_500));
      wait_quiet("in case same_sector_order");
      start_logs();
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 0, 100, 10, 10);
      void'(push(0, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0)));
      wait_logged(1'b1, SECTOR_500, 1'b1);
      send(read_of(SECTOR_500));
      tick(30);
      set_latency(10);
      show_case("same_sector_order");
      check_logged("same_sector_order", SECTOR_500, 1'b1, "WR");

      begin_case("same_sector_order", "W 0x500 and R 0x500 back to back on a resident line with write data held");
      clear_case_lines();
      send(read_of(SECTOR_500));
      wait_quiet("in case same_sector_order");
      start_logs();
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 0, 100, 10, 10);
      send(write_of(SECTOR_500));
      send(read_of(SECTOR_500));
      tick(30);
      set_latency(10);
      show_case("same_sector_order");
      check_logged("same_sector_order", SECTOR_500, 1'b0, "WR");
    endtask

    // Evict groups 0, 0x1C0 and 0x380 by reading other groups of their cache indices
    task clear_alias_lines();
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, {26'h100, 3'd0});
        read(ch, {26'h2C0, 3'd0});
        read(ch, {26'h480, 3'd0});
      end
      wait_quiet("while clearing the alias lines");
    endtask

    // Use three rows that agree in bits 5 to 0 and share column 0, so that a partial row compare ties their bursts together.
    task column_alias();
      int latencies[3] = '{8, 20, 40};
      logic [28:0] sectors[3];
      on_place_t places[3];
      sectors = '{SECTOR_1C000, SECTOR_38000, SECTOR_0};
      foreach (sectors[i]) places[i] = on_place(sectors[i]);
      for (int ch = 0; ch < 2; ch++) begin
        foreach (sectors[i]) write(ch, sectors[i], random_data());
      end
      flush_and_check();

      foreach (latencies[i]) begin
        begin_case("column_alias", $sformatf("R 0x1C000, R 0x38000, W 0x0, R 0x1C000, R 0x38000 back to back (rows %0d, %0d and %0d, columns %0d, %0d and %0d), read latency %0d",
                                             places[0].row, places[1].row, places[2].row, places[0].data_col, places[1].data_col,
                                             places[2].data_col, latencies[i]));
        set_latency(latencies[i]);
        clear_alias_lines();
        start_logs();
        send(read_of(SECTOR_1C000));
        send(read_of(SECTOR_38000));
        send(write_of(SECTOR_0));
        send(read_of(SECTOR_1C000));
        send(read_of(SECTOR_38000));
        show_case("column_alias");
        check_logged("column_alias", SECTOR_1C000, 1'b0, "RR");
        check_logged("column_alias", SECTOR_38000, 1'b0, "RR");
        check_logged("column_alias", SECTOR_0, 1'b0, "W");
        foreach (sectors[j]) check_logged("column_alias", sectors[j], 1'b1, "R");
      end
      set_latency(10);

      for (int ch = 0; ch < 2; ch++) begin
        foreach (sectors[i]) read(ch, sectors[i]);
      end
      wait_idle("reading back the alias sectors");
      flush_and_check();
    endtask

    // Wait until both controllers have taken a command at a sector's data or parity column
    task wait_logged(logic write, logic [28:0] sector, logic parity);
      on_place_t place;
      int waited;
      place = on_place(sector);
      waited = 0;
      while (!(logged(0, write, place.row, parity ? place.parity_col : place.data_col)
               && logged(1, write, place.row, parity ? place.parity_col : place.data_col))) begin
        tick();
        waited++;
        if (waited > 400) begin
          fail($sformatf("no command (write %0d) at the column of sector 0x%07h (parity %0d)", write, sector, parity));
          return;
        end
      end
    endtask

    task merge_queue_full();
      int stalled;
      warm_groups(26'h2C0, 4);
      for (int depth = 2; depth <= 4; depth++) begin
        begin_case("merge_queue_full", $sformatf("P 0x500 and 28 younger reads, controller return depth %0d, read data then responses held",
                                                 depth));
        set_latency(10);
        for (int ch = 0; ch < 2; ch++) read(ch, SECTOR_500);
        wait_quiet("in case merge_queue_full");
        for (int ch = 0; ch < 2; ch++) begin
          set_depth(ch, depth);
          set_controller(ch, 100, 100, 0, 10, 10);
        end
        send(partial_of(SECTOR_500));
        tick(4);
        for (int i = 0; i < 28; i++) send(read_of({26'h2C0 + 26'(i / 8), 3'(i % 8)}));
        tick(60);
        stalled = 0;
        for (int ch = 0; ch < 2; ch++) begin
          set_fabric(ch, 0, 0);
          set_controller(ch, 100, 100, 100, 10, 10);
        end
        for (int cycle = 0; cycle < 60; cycle++) begin
          if (mc0_cmd_valid && !mc0_cmd_ready) stalled++;
          tick();
        end
        $display("[%0d] case merge_queue_full: old sector back at cycle %0d, %0d requests waiting on channel 0, its command port stalled in %0d of 60 cycles",
                 now, sb.returned_at(0, 1'b0, SECTOR_500), sb.outstanding(0), stalled);
        for (int ch = 0; ch < 2; ch++) set_fabric(ch, 100, 0);
        show_case("merge_queue_full");
        for (int ch = 0; ch < 2; ch++) set_depth(ch, 64);
      end
    endtask

    // Dispatch a read of a line in flight from queue entry 1 while the line's parity read waits in entry 11.
    // The queue gives each new burst its lowest free entry, and the steps below rely on that.
    task burst_under_queued_fill();
      logic [28:0] buffered;
      logic [28:0] missing[2];
      on_place_t place;
      logic [63:0] parity_cycle;
      logic [63:0] data_cycle;
      buffered = {26'h2C0, 3'd0};
      missing = '{{26'h3F8, 3'd0}, {26'h3F9, 3'd0}};
      begin_case("burst_under_queued_fill", "R 0x500 with its parity read in queue entry 11 behind two slow fills, then R 0x520 in entry 1");
      set_latency(10);
      clear_case_lines();
      send(write_of(buffered));
      wait_quiet("in case burst_under_queued_fill");
      start_logs();

      // Take both fill buffers with two misses whose parity reads return late
      set_parity_latency(QUEUED_FILL_CYCLES);
      send(read_of(missing[0]));
      send(read_of(missing[1]));
      wait_logged(1'b0, missing[1], 1'b1);
      tick(4);

      // Hold the command port until three reads fill the command registers of the channel and the shell
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 100, 10, 10);
      for (int i = 0; i < 3; i++) send(read_of(buffered));
      tick(12);

      // Take entries 0 to 8 in order
      for (int i = 0; i < 9; i++) send(read_of(buffered));
      tick(16);

      // Free entry 0, the oldest, with one command transfer
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 10, 10);
      tick();
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 100, 10, 10);

      // Miss on group 5 into entry 0, two sure hits into 9 and 10, so the parity read takes entry 11
      send(read_of(SECTOR_500));
      send(read_of(buffered));
      send(read_of(buffered));
      tick(10);

      // Drain entries 1 to 10, then read slot 1 of group 5 while its parity read still waits for a buffer
      for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 10, 10);
      tick(14);
      send(read_of(SECTOR_520));
      show_case("burst_under_queued_fill");
      set_parity_latency(-1);

      place = on_place(SECTOR_520);
      for (int ch = 0; ch < 2; ch++) begin
        parity_cycle = logged_at(ch, 1'b0, place.row, place.parity_col);
        data_cycle = logged_at(ch, 1'b0, place.row, place.data_col);
        if (parity_cycle == '0 || data_cycle <= parity_cycle) begin
          fail($sformatf("case burst_under_queued_fill: channel %0d read sector 0x%07h at cycle %0d, not after its group's parity read (cycle %0d)",
                         ch, SECTOR_520, data_cycle, parity_cycle));
        end else if (ch == 0) begin
          $display("[%0d] case burst_under_queued_fill: parity read at cycle %0d, data read at cycle %0d", now, parity_cycle,
                   data_cycle);
        end
      end
    endtask

    // Read a dirty line as the flush walk reaches its index, from each arrival in turn
    task miss_behind_clean();
      logic [28:0] sector;
      on_place_t place;
      logic [31:0] status;
      logic [63:0] written;
      logic [63:0] fetched;
      int polls;
      sector = {26'h302, 3'd4};
      place = on_place(sector);
      set_latency(10);
      for (int delay = 0; delay < CLEAN_RACE_DELAYS; delay++) begin
        begin_case("miss_behind_clean", $sformatf("W 0x%0h, CMD.FLUSH, then R 0x%0h %0d cycles later", sector_addr(sector),
                                                  sector_addr(sector), delay));
        send(write_of(sector));
        wait_quiet("in case miss_behind_clean");
        start_logs();
        void'(push(0, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0)));
        tick(delay);
        send(read_of(sector));
        show_case("miss_behind_clean");

        // The read waits in cycle 2 until the clean has dispatched, then takes three cycles to its own dispatch
        for (int ch = 0; ch < 2; ch++) begin
          written = logged_at(ch, 1'b1, place.row, place.parity_col);
          fetched = logged_at(ch, 1'b0, place.row, place.parity_col, written);
          if (written != '0 && fetched != '0 && fetched < written + 64'd3) begin
            fail($sformatf("case miss_behind_clean: channel %0d read the parity of sector 0x%07h at cycle %0d, %0d cycles after its write-back",
                           ch, sector, fetched, fetched - written));
          end else if (ch == 0 && written != '0 && fetched != '0) begin
            $display("[%0d] case miss_behind_clean: parity write-back at cycle %0d, parity read %0d cycles later", now, written,
                     fetched - written);
          end
        end

        // Wait for the walk to end
        polls = 0;
        do begin
          cfg_read(1, REG_STATUS, status);
          polls++;
          if (polls > 400) begin
            fail($sformatf("STATUS 0x%08h: both channels not clean after a flush", status));
            return;
          end
        end while (!(status[2] && status[3]));
      end
    endtask

    // Cases of the protocol models, each from groups 5, 0x105 and 6 not resident
    task model_cases();
      logic [63:0] since;
      $display("[%0d] cases of the protocol models on groups 5, 0x105 and 6", now);
      set_latency(10);
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 8; slot++) begin
          write(ch, {26'h005, 3'(slot)}, random_data());
          write(ch, {26'h105, 3'(slot)}, random_data());
          write(ch, {26'h006, 3'(slot)}, random_data());
        end
      end
      flush_and_check();

      for (int fast = 0; fast < 2; fast++) begin
        begin_case("first_touch_read", $sformatf("R 0x500 alone, read latency %0d", fast ? 1 : 10));
        set_latency(fast ? 1 : 10);
        clear_case_lines();
        send(read_of(SECTOR_500));
        show_case("first_touch_read");
      end

      for (int latency = 1; latency <= 12; latency++) begin
        begin_case("fill_same_edge", $sformatf("R 0x500, R 0x500 two cycles later, read latency %0d", latency));
        set_latency(latency);
        clear_case_lines();
        send(read_of(SECTOR_500));
        send(read_of(SECTOR_500), 2);
        show_case("fill_same_edge");
        begin_case("fill_same_edge", $sformatf("R 0x500, R 0x520, R 0x500 back to back, read latency %0d", latency));
        clear_case_lines();
        send(read_of(SECTOR_500));
        send(read_of(SECTOR_520));
        send(read_of(SECTOR_500));
        show_case("fill_same_edge");
      end
      set_latency(10);

      begin_case("written_under_fill", "W 0x500, then R 0x500 two cycles later");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(read_of(SECTOR_500), 2);
      show_case("written_under_fill");

      begin_case("raw_fill", "R 0x10500, W 0x10500 one cycle later, then R 0x10500");
      clear_case_lines();
      send(read_of(SECTOR_10500));
      send(write_of(SECTOR_10500), 1);
      send(read_of(SECTOR_10500));
      show_case("raw_fill");

      begin_case("miss_in_flight", "R 0x500, then R 0x10500 one cycle later");
      clear_case_lines();
      send(read_of(SECTOR_500));
      send(read_of(SECTOR_10500), 1);
      show_case("miss_in_flight");

      for (int blocker = 0; blocker < 2; blocker++) begin
        begin_case("miss_on_writeback", blocker ? "as below, with R 0x600 holding the command register, so that the write-back stays queued"
                                                : "W 0x500, CMD.FLUSH once its fill has returned, then W 0x500 with the write-back held at the command port");
        clear_case_lines();
        since = now;
        send(write_of(SECTOR_500));
        wait_returned(1'b1, SECTOR_500, since);
        start_logs();
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 100, 10, 10);
        if (blocker) begin
          send(read_of(SECTOR_600));
          tick(10);
        end
        void'(push(0, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0)));
        if (blocker) tick(30);
        else wait_offered(SECTOR_500);
        send(write_of(SECTOR_500));
        tick(20);
        set_latency(10);
        show_case("miss_on_writeback");
        check_logged("miss_on_writeback", SECTOR_500, 1'b1, "WR");
      end

      begin_case("same_column", "W 0x500, W 0x500 back to back with different data");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(write_of(SECTOR_500));
      show_case("same_column");

      begin_case("back_to_back_miss", "R 0x500, R 0x500 back to back");
      clear_case_lines();
      send(read_of(SECTOR_500));
      send(read_of(SECTOR_500));
      show_case("back_to_back_miss");
      begin_case("back_to_back_miss", "R 0x10500, R 0x10500 back to back");
      clear_case_lines();
      send(read_of(SECTOR_10500));
      send(read_of(SECTOR_10500));
      show_case("back_to_back_miss");

      begin_case("write_behind_miss", "R 0x500, then W 0x500 one cycle later");
      clear_case_lines();
      send(read_of(SECTOR_500));
      send(write_of(SECTOR_500), 1);
      show_case("write_behind_miss");

      begin_case("tag_port", "R 0x500, then R 0x500 three cycles later");
      clear_case_lines();
      send(read_of(SECTOR_500));
      send(read_of(SECTOR_500), 3);
      show_case("tag_port");

      begin_case("register_port", "W 0x500, then W 0x600 four cycles later");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(write_of(SECTOR_600), 4);
      show_case("register_port");

      begin_case("buffer_then_other_line", "W 0x500, W 0x600 one cycle later, then R 0x500");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(write_of(SECTOR_600), 1);
      send(read_of(SECTOR_500));
      show_case("buffer_then_other_line");

      begin_case("forward_at_dispatch", "W 0x500, then R 0x500 one cycle later, read latency 1");
      set_latency(1);
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(read_of(SECTOR_500), 1);
      show_case("forward_at_dispatch");

      begin_case("capture_forward", "W 0x500, then W 0x600 four cycles later, read latency 1");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(write_of(SECTOR_600), 4);
      show_case("capture_forward");
      set_latency(10);

      begin_case("dirty_victim_halves", "W 0x500, then R 0x10500 ten cycles later");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(read_of(SECTOR_10500), 10);
      show_case("dirty_victim_halves");

      begin_case("victim_in_buffer", "R 0x500, then R 0x10500 ten cycles later");
      clear_case_lines();
      send(read_of(SECTOR_500));
      send(read_of(SECTOR_10500), 10);
      show_case("victim_in_buffer");

      begin_case("victim_writeback", "W 0x500, R 0x10500 ten cycles later, then R 0x500");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(read_of(SECTOR_10500), 10);
      send(read_of(SECTOR_500));
      show_case("victim_writeback");

      begin_case("partial_then_read", "P 0x500, then R 0x500 one cycle later");
      clear_case_lines();
      send(partial_of(SECTOR_500));
      send(read_of(SECTOR_500), 1);
      show_case("partial_then_read");

      begin_case("partial_then_write", "P 0x500, then W 0x500 in the cycle after its old sector returns");
      clear_case_lines();
      since = now;
      send(partial_of(SECTOR_500));
      send_when_returned(write_of(SECTOR_500), 1'b0, SECTOR_500, since);
      show_case("partial_then_write");

      begin_case("partial_then_miss", "P 0x500, then R 0x10500 in the cycle after its old sector returns");
      clear_case_lines();
      since = now;
      send(partial_of(SECTOR_500));
      send_when_returned(read_of(SECTOR_10500), 1'b0, SECTOR_500, since);
      show_case("partial_then_miss");

      begin_case("write_then_partial", "W 0x500, then P 0x500 five cycles later");
      clear_case_lines();
      send(write_of(SECTOR_500));
      send(partial_of(SECTOR_500), 5);
      show_case("write_then_partial");

      begin_case("read_then_partial", "R 0x500, then P 0x500 five cycles later, read latency 1");
      set_latency(1);
      clear_case_lines();
      send(read_of(SECTOR_500));
      send(partial_of(SECTOR_500), 5);
      show_case("read_then_partial");
      set_latency(10);

      read_groups(26'h005, 26'h105);
      read_groups(26'h006, 26'h106);
      flush_and_check();
    endtask

    // Wait until both command ports offer the parity write-back of a sector's group
    task wait_offered(logic [28:0] sector);
      on_place_t place;
      int waited;
      place = on_place(sector);
      waited = 0;
      while (!(mc0_cmd_valid && mc0_cmd_write && mc0_cmd_row == place.row && mc0_cmd_col == place.parity_col
               && mc1_cmd_valid && mc1_cmd_write && mc1_cmd_row == place.row && mc1_cmd_col == place.parity_col)) begin
        tick();
        waited++;
        if (waited > 400) begin
          fail($sformatf("the write-back of sector 0x%07h's group was never offered", sector));
          return;
        end
      end
    endtask

    task test_hazards();
      logic [25:0] group_a;
      logic [25:0] group_b;
      logic [28:0] edge_sectors[6];
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 20, 100, 0);

      $display("[%0d] case R1: first touch of a group with a dirty victim, then reads and writes over the missing group", now);
      for (int ch = 0; ch < 2; ch++) begin
        group_a = 26'h020;
        group_b = 26'h120;
        for (int slot = 0; slot < 8; slot++) write(ch, {group_a, 3'(slot)}, random_data());
        read(ch, {group_b, 3'd0});
        write(ch, {group_b, 3'd1}, random_data());
        read(ch, {group_b, 3'd1});
        write(ch, {group_b, 3'd2}, random_data(), 32'h0F0F_00FF);
        read(ch, {group_b, 3'd2});
        read(ch, {group_b, 3'd3});
        write(ch, {group_b, 3'd0}, random_data());
        read(ch, {group_b, 3'd0});
        write(ch, {group_b, 3'd7}, random_data(), 32'h0000_0001);
        read(ch, {group_b, 3'd7});
        group_a = 26'h033;
        read(ch, {group_a, 3'd0});
        write(ch, {group_a, 3'd0}, random_data());
        read(ch, {group_a, 3'd0});
        write(ch, {group_a, 3'd1}, random_data(), 32'hFF00_FF00);
        read(ch, {group_a, 3'd1});
        for (int slot = 2; slot < 8; slot++) read(ch, {group_a, 3'(slot)});
      end
      wait_idle("in case R1");
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 8; slot++) read(ch, {26'h020, 3'(slot)});
        for (int slot = 0; slot < 8; slot++) read(ch, {26'h120, 3'(slot)});
      end
      wait_idle("in case R1");
      flush_and_check();

      $display("[%0d] case R2: back-to-back requests to one cache index, same and different tags", now);
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, 29'h28);
        read(ch, 29'h29);
        write(ch, {26'h045, 3'd2}, random_data());
        read(ch, {26'h145, 3'd0});
        read(ch, {26'h046, 3'd0});
        read(ch, {26'h146, 3'd0});
        read(ch, {26'h046, 3'd1});
        write(ch, {26'h146, 3'd2}, random_data());
        read(ch, {26'h046, 3'd3});
        write(ch, {26'h046, 3'd4}, random_data());
        read(ch, {26'h146, 3'd2});
        write(ch, {26'h047, 3'd0}, random_data());
        write(ch, {26'h047, 3'd1}, random_data());
        read(ch, {26'h047, 3'd0});
        write(ch, {26'h047, 3'd0}, random_data(), 32'h00FF_FF00);
        read(ch, {26'h047, 3'd0});
        write(ch, {26'h247, 3'd5}, random_data());
        write(ch, {26'h047, 3'd5}, random_data());
        read(ch, {26'h247, 3'd5});
        read(ch, {26'h050, 3'd0});
        read(ch, {26'h250, 3'd4});
        read(ch, {26'h150, 3'd0});
        read(ch, {26'h150, 3'd6});
        write(ch, {26'h051, 3'd1}, random_data(), 32'h0000_00FF);
        read(ch, {26'h151, 3'd4});
        read(ch, {26'h251, 3'd2});
        read(ch, {26'h051, 3'd1});
      end
      wait_idle("in case R2");
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, {26'h045, 3'd2});
        read(ch, {26'h047, 3'd5});
      end
      wait_idle("in case R2");
      flush_and_check();

      $display("[%0d] case R3: W(0x500), W(0x600), R(0x500), and an eviction right after a slot write", now);
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, 29'h28);
        read(ch, 29'h30);
      end
      wait_idle("in case R3");
      for (int ch = 0; ch < 2; ch++) begin
        write(ch, 29'h28, random_data());
        write(ch, 29'h30, random_data());
        read(ch, 29'h28);
        read(ch, 29'h30);
        write(ch, {26'h048, 3'd3}, random_data());
        read(ch, {26'h148, 3'd0});
        write(ch, {26'h049, 3'd1}, random_data());
        write(ch, {26'h049, 3'd2}, random_data());
        read(ch, {26'h149, 3'd0});
        read(ch, {26'h049, 3'd1});
        read(ch, {26'h049, 3'd2});
      end
      wait_idle("in case R3");
      for (int ch = 0; ch < 2; ch++) read(ch, {26'h048, 3'd3});
      wait_idle("in case R3");
      flush_and_check();

      $display("[%0d] case R4: a partial write followed by a conflicting miss", now);
      for (int ch = 0; ch < 2; ch++) read(ch, {26'h04B, 3'd0});
      wait_idle("in case R4");
      for (int ch = 0; ch < 2; ch++) begin
        write(ch, {26'h04A, 3'd1}, random_data(), 32'h0000_FFF0);
        read(ch, {26'h14A, 3'd0});
        write(ch, {26'h14A, 3'd2}, random_data());
        write(ch, {26'h04B, 3'd1}, random_data(), 32'h8000_0001);
        read(ch, {26'h14B, 3'd0});
        read(ch, {26'h04B, 3'd1});
        write(ch, {26'h04C, 3'd1}, random_data(), 32'h0F0F_0F0F);
        write(ch, {26'h04C, 3'd2}, random_data(), 32'h0000_0000);
        write(ch, {26'h14C, 3'd0}, random_data());
        write(ch, {26'h04C, 3'd1}, random_data(), 32'hF0F0_F0F0);
        read(ch, {26'h04C, 3'd1});
      end
      wait_idle("in case R4");
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, {26'h04A, 3'd1});
        read(ch, {26'h04C, 3'd2});
        read(ch, {26'h14A, 3'd2});
      end
      wait_idle("in case R4");
      flush_and_check();

      $display("[%0d] case R10: sectors at the top of the map", now);
      edge_sectors[0] = 29'h0000_0000;
      edge_sectors[1] = 29'h1C00_0000;
      edge_sectors[2] = 29'h1BFF_FFFF;
      edge_sectors[3] = 29'h1FFF_FFFF;
      edge_sectors[4] = 29'h1C00_0007;
      edge_sectors[5] = 29'h1FFF_FFF8;
      for (int ch = 0; ch < 2; ch++) begin
        foreach (edge_sectors[i]) write(ch, edge_sectors[i], random_data());
        foreach (edge_sectors[i]) read(ch, edge_sectors[i]);
        write(ch, edge_sectors[3], random_data(), 32'h00FF_00FF);
        read(ch, edge_sectors[3]);
        read(ch, edge_sectors[0]);
      end
      wait_idle("in case R10");
      flush_and_check();

      model_cases();

      evict_under_fill();

      read_under_fill_write();

      same_sector_order();

      column_alias();

      merge_queue_full();
      flush_and_check();

      burst_under_queued_fill();

      miss_behind_clean();
      flush_and_check();

      merge_backlog();

      fill_races();

      fill_waiters();

      pinned_sweep();

      $display("[%0d] parity lines invalidated by the BIST, every case read back from DRAM", now);
      run_bist();
      start_logs();
      readback(512);
      check_refetched("after the BIST");
      flush_and_check();
    endtask

    // Fail each group read back whose parity sector was not read again, since no parity line is valid
    function void check_refetched(string where);
      on_place_t place;
      int missing;
      for (int ch = 0; ch < 2; ch++) begin
        missing = 0;
        foreach (readback_groups[ch][i]) begin
          place = on_place({readback_groups[ch][i], 3'd0});
          if (!logged(ch, 1'b0, place.row, place.parity_col)) begin
            missing++;
            if (missing <= 4) begin
              fail($sformatf("channel %0d: group 0x%07h was read back %s without a parity read", ch, readback_groups[ch][i], where));
            end
          end
        end
        if (readback_groups[ch].size() == 0) fail($sformatf("channel %0d: no group was read back %s", ch, where));
        $display("[%0d] channel %0d: %0d groups read back %s, %0d without a parity read", now, ch,
                 readback_groups[ch].size(), where, missing);
      end
    endfunction

    // Flip bits in the DRAM and in the model alike
    function void flip_data(int ch, logic [28:0] sector, int bit_index);
      on_place_t place;
      place = on_place(sector);
      dram_flip(ch, place.row, place.data_col, bit_index);
      sb.inject_data(ch, sector, bit_index);
    endfunction

    function void flip_check(int ch, logic [28:0] sector, int bit_index);
      on_place_t place;
      place = on_place(sector);
      dram_flip(ch, place.row, place.parity_col, 32 * int'(place.slot) + bit_index);
      sb.inject_check(ch, sector, bit_index);
    endfunction

    function logic [28:0] sweep_sector(logic [25:0] base, int position);
      return {base + 26'd8 + 26'(position / 8), 3'(position % 8)};
    endfunction

    task test_errors();
      logic [25:0] base;
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 20, 100, 0);
      base = ERROR_BASE;
      fill_groups(base, 8 + SWEEP_GROUPS);
      flush_and_check();
      run_bist();

      $display("[%0d] single and double errors in data and parity sectors", now);
      for (int ch = 0; ch < 2; ch++) begin
        for (int k = 0; k < 4; k++) flip_data(ch, {base, 3'd0}, 64 * k + 7 * k + 3 + ch);
        flip_data(ch, {base, 3'd1}, 69);
        flip_data(ch, {base, 3'd1}, 104);
        flip_check(ch, {base, 3'd2}, 19);
        flip_check(ch, {base, 3'd3}, 1);
        flip_check(ch, {base, 3'd3}, 6);
        flip_data(ch, {base, 3'd4}, 200);
        flip_check(ch, {base, 3'd4}, 24);
        flip_data(ch, {base, 3'd5}, 0);
        flip_data(ch, {base, 3'd5}, 1);
        flip_data(ch, {base, 3'd5}, 2);
        for (int slot = 0; slot < 8; slot++) flip_data(ch, {base + 26'd2, 3'(slot)}, 64 * (slot % 4) + 8 * slot + ch);
        for (int slot = 0; slot < 8; slot++) flip_check(ch, {base + 26'd3, 3'(slot)}, 8 * (slot % 4) + slot);
        flip_check(ch, {base + 26'd4, 3'd0}, 31);
        flip_check(ch, {base + 26'd4, 3'd0}, 30);
      end
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 6; slot++) read(ch, {base, 3'(slot)});
        for (int slot = 0; slot < 8; slot++) read(ch, {base + 26'd2, 3'(slot)});
        for (int slot = 0; slot < 8; slot++) read(ch, {base + 26'd3, 3'(slot)});
        read(ch, {base + 26'd4, 3'd0});
      end
      wait_idle("after error reads");

      // Sector i of the sweep carries a single error at position i of each of its four words
      $display("[%0d] a single error at each of the 72 bit positions of every word", now);
      for (int ch = 0; ch < 2; ch++) begin
        for (int position = 0; position < 72; position++) begin
          for (int k = 0; k < 4; k++) begin
            if (position < 64) flip_data(ch, sweep_sector(base, position), 64 * k + position);
            else flip_check(ch, sweep_sector(base, position), 8 * k + position - 64);
          end
        end
      end
      for (int ch = 0; ch < 2; ch++) begin
        for (int position = 0; position < 72; position++) read(ch, sweep_sector(base, position));
      end
      wait_idle("after the bit-position sweep");

      $display("[%0d] case R9: partial writes over corrected and uncorrectable words", now);
      for (int ch = 0; ch < 2; ch++) begin
        flip_data(ch, {base + 26'd1, 3'd0}, 2);
        flip_data(ch, {base + 26'd1, 3'd0}, 33);
        flip_data(ch, {base + 26'd1, 3'd1}, 130);
        flip_data(ch, {base + 26'd1, 3'd1}, 150);
        flip_data(ch, {base + 26'd1, 3'd2}, 70);
        flip_check(ch, {base + 26'd1, 3'd3}, 29);
        flip_data(ch, {base + 26'd1, 3'd4}, 9);
        flip_data(ch, {base + 26'd1, 3'd5}, 250);
        flip_data(ch, {base + 26'd1, 3'd5}, 251);
        flip_data(ch, {base + 26'd1, 3'd6}, 60);
        flip_data(ch, {base + 26'd1, 3'd6}, 61);
      end
      for (int ch = 0; ch < 2; ch++) begin
        write(ch, {base + 26'd1, 3'd0}, random_data(), 32'h0000_FF0F);
        read(ch, {base + 26'd1, 3'd0});
        write(ch, {base + 26'd1, 3'd1}, random_data(), 32'h00FF_0000);
        read(ch, {base + 26'd1, 3'd1});
        write(ch, {base + 26'd1, 3'd2}, random_data(), 32'h0000_00FF);
        read(ch, {base + 26'd1, 3'd2});
        write(ch, {base + 26'd1, 3'd3}, random_data(), 32'h0000_0000);
        read(ch, {base + 26'd1, 3'd3});
        write(ch, {base + 26'd1, 3'd4}, random_data());
        read(ch, {base + 26'd1, 3'd4});
        write(ch, {base + 26'd1, 3'd5}, random_data(), 32'h0000_0000);
        read(ch, {base + 26'd1, 3'd5});
        write(ch, {base + 26'd1, 3'd6}, random_data(), 32'h7F00_0000);
        write(ch, {base + 26'd1, 3'd6}, random_data(), 32'h0000_0001);
        read(ch, {base + 26'd1, 3'd6});
      end
      wait_idle("after the partial writes");

      $display("[%0d] a data error under a resident parity line", now);
      for (int ch = 0; ch < 2; ch++) begin
        flip_data(ch, {base + 26'd5, 3'd0}, 100);
        flip_data(ch, {base + 26'd5, 3'd1}, 100);
        flip_data(ch, {base + 26'd5, 3'd1}, 101);
      end
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, {base + 26'd5, 3'd2});
      end
      wait_idle("after warming group 5");
      for (int ch = 0; ch < 2; ch++) begin
        read(ch, {base + 26'd5, 3'd0});
        read(ch, {base + 26'd5, 3'd1});
      end
      wait_idle("after resident error reads");

      $display("[%0d] errors and poison after a flush and invalidation: read from DRAM again", now);
      flush_and_check();
      run_bist();
      readback(128);

      $display("[%0d] whole writes clear the errors", now);
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 8; slot++) write(ch, {base + 26'd1, 3'(slot)}, random_data());
        for (int slot = 0; slot < 8; slot++) read(ch, {base + 26'd1, 3'(slot)});
        write(ch, {base, 3'd0}, random_data());
        read(ch, {base, 3'd0});
      end
      wait_idle("after the repairs");
      flush_and_check();
    endtask

    // Raise isolation while the running ECC domain holds responses, and check that only the shell's own registers drain
    task isolation_under_traffic();
      logic [271:0] rsp_held[2];
      logic [38:0] cmd_held[2];
      logic [287:0] wd_held[2];
      int answered_before[2];
      int drained;
      $display("[%0d] isolation raised with the ECC domain powered and its responses held", now);
      set_both(100, 100, 100, 10, 10, 0, 0);
      for (int ch = 0; ch < 2; ch++) begin
        for (int i = 0; i < ISOLATION_READS; i++) read(ch, {ISOLATION_BASE + 26'(i), 3'(i % 8)});
      end
      wait_port_settled(40);
      for (int waited = 0; waited < 400 && !(dram_idle(0) && dram_idle(1)); waited++) tick();
      if (queued(0) != 0 || queued(1) != 0) fail("reads still queued at the fabric before isolation");
      if (!dram_idle(0) || !dram_idle(1)) fail("the controller still holds bursts before isolation");
      if (!fab0_rsp_valid || !fab1_rsp_valid) fail("no response held at the fabric ports before isolation");
      pwr_iso_en = 1'b1;
      tick(3);

      // The response registers of the shell may still pass what they held before isolation.
      answered_before[0] = fab0.answered;
      answered_before[1] = fab1.answered;
      set_fabric(0, 100, 0);
      set_fabric(1, 100, 0);
      tick(8);
      for (int ch = 0; ch < 2; ch++) begin
        drained = (ch == 0 ? fab0.answered : fab1.answered) - answered_before[ch];
        if (drained > 2) fail($sformatf("channel %0d: %0d responses left after isolation, more than the shell holds", ch, drained));
      end
      rsp_held[0] = {fab0_rsp_tag, fab0_rsp_data, fab0_rsp_err};
      rsp_held[1] = {fab1_rsp_tag, fab1_rsp_data, fab1_rsp_err};
      cmd_held[0] = {mc0_cmd_write, mc0_cmd_row, mc0_cmd_col, mc0_cmd_tag};
      cmd_held[1] = {mc1_cmd_write, mc1_cmd_row, mc1_cmd_col, mc1_cmd_tag};
      wd_held[0] = {mc0_wd_data, mc0_wd_mask};
      wd_held[1] = {mc1_wd_data, mc1_wd_mask};
      for (int cycle = 0; cycle < 64; cycle++) begin
        if (fab0_rsp_valid || fab1_rsp_valid || mc0_cmd_valid || mc1_cmd_valid || mc0_wd_valid || mc1_wd_valid) begin
          fail($sformatf("a response, command or write beat of the ECC domain is valid with isolation on (0x%02h)",
                         {fab0_rsp_valid, fab1_rsp_valid, mc0_cmd_valid, mc1_cmd_valid, mc0_wd_valid, mc1_wd_valid}));
          break;
        end
        if (rsp_held[0] != {fab0_rsp_tag, fab0_rsp_data, fab0_rsp_err} || rsp_held[1] != {fab1_rsp_tag, fab1_rsp_data, fab1_rsp_err}
            || cmd_held[0] != {mc0_cmd_write, mc0_cmd_row, mc0_cmd_col, mc0_cmd_tag}
            || cmd_held[1] != {mc1_cmd_write, mc1_cmd_row, mc1_cmd_col, mc1_cmd_tag}
            || wd_held[0] != {mc0_wd_data, mc0_wd_mask} || wd_held[1] != {mc1_wd_data, mc1_wd_mask}) begin
          fail("a response, command or write data payload changed with isolation on and no bypass traffic");
          break;
        end
        tick();
      end
      $display("[%0d] shell outputs idle with isolation on; %0d and %0d responses were still in the shell", now,
               fab0.answered - answered_before[0], fab1.answered - answered_before[1]);

      // Reset the domain under isolation, then drop isolation before the reset ends
      pwr_ecc_rst_n = 1'b0;
      tick(20);
      pwr_iso_en = 1'b0;
      tick(4);
      pwr_ecc_rst_n = 1'b1;
      tick(6);
      wait_idle("after the isolation test");
      $display("[%0d] %0d and %0d requests answered as lost after isolation under traffic", now, sb.lost_answers[0],
               sb.lost_answers[1]);
      flush_and_check();
    endtask

    task test_bypass();
      int rate;
      int rate0;
      int rate1;
      logic [31:0] value;
      start(1'b0);
      set_both(90, 80, 90, 6, 24, 85, 10);
      $display("[%0d] ECC domain down, isolation on: writes, reads and configuration reads interleaved", now);
      cfg_read(0, REG_STATUS, value);
      cfg_read(1, REG_ID, value);
      traffic(1'b1, PROFILE_BYPASS);
      tick(1500);
      stop_traffic("after bypass traffic");
      cfg_write(1, REG_CTRL, 32'h1);
      $display("[%0d] CTRL.ECC_EN set while isolation is on: still the bypass", now);
      traffic(1'b1, PROFILE_BYPASS);
      tick(600);
      stop_traffic("after bypass traffic with ECC_EN set");
      cfg_write(1, REG_CTRL, 32'h0);

      $display("[%0d] bypass rate with the controller keeping up", now);
      set_both(100, 100, 100, 8, 8, 100, 0);
      traffic(1'b1, PROFILE_STREAM);
      tick(100);
      measure(1000, rate, rate0, rate1);
      stop_traffic("after the bypass read stream");
      $display("[%0d] bypass reads: channel 0 %0d, channel 1 %0d per 1000 cycles", now, rate0, rate1);
      if (rate < 1000) fail($sformatf("bypass reads ran at %0d per 1000 cycles, below one request a cycle", rate));
      traffic(1'b1, PROFILE_WSTREAM);
      tick(100);
      measure(1000, rate, rate0, rate1);
      stop_traffic("after the bypass write stream");
      $display("[%0d] bypass writes: channel 0 %0d, channel 1 %0d per 1000 cycles", now, rate0, rate1);
      if (rate < 1000) fail($sformatf("bypass writes ran at %0d per 1000 cycles, below one request a cycle", rate));

      $display("[%0d] power up the ECC domain and run ECC traffic", now);
      pwr_iso_en = 1'b0;
      tick(4);
      pwr_ecc_rst_n = 1'b1;
      tick(6);
      enable_ecc(1'b1);
      set_both(90, 80, 90, 6, 24, 85, 10);
      traffic(1'b1, PROFILE_RANDOM);
      tick(800);
      stop_traffic("after ECC traffic");
      flush_and_check();

      isolation_under_traffic();

      isolation_queue();

      $display("[%0d] power down the ECC domain and return to the bypass", now);
      enable_ecc(1'b0);
      pwr_iso_en = 1'b1;
      tick(4);
      pwr_ecc_rst_n = 1'b0;
      tick(6);
      cfg_read(0, REG_STATUS, value);
      traffic(1'b1, PROFILE_BYPASS);
      tick(800);
      stop_traffic("after the last bypass traffic");

      $display("[%0d] power up the ECC domain again", now);
      pwr_iso_en = 1'b0;
      tick(4);
      pwr_ecc_rst_n = 1'b1;
      tick(6);
      enable_ecc(1'b1);

      fill_under_isolation();
    endtask

    // Write CTRL and present a request right behind it, in both directions
    task enable_then_request();
      logic [28:0] sector;
      logic [28:0] other;
      stimulus_t stimulus;
      string where;
      int kind;
      int ticket_ctrl;
      int ticket_request;
      int ticket_other;
      logic on;
      sector = {26'h3A0, 3'd2};
      other = {26'h3A0, 3'd5};
      $display("[%0d] case enable_then_request: sectors 0x%07h and 0x%07h written under both maps", now, sector, other);
      set_both(100, 100, 100, 10, 10, 100, 0);
      for (int turn = 0; turn < 2; turn++) begin
        enable_ecc(turn == 0);
        for (int ch = 0; ch < 2; ch++) begin
          write(ch, sector, random_data());
          write(ch, other, random_data());
        end
        wait_idle("in case enable_then_request");
      end

      // Channel 1 presents the same request at the CTRL write's edge in rounds 0 to 5 and stays idle in rounds 6 to 11.
      // Rounds 12 and 13 put the CTRL write behind a read that waits for its response.
      for (int round = 0; round < 14; round++) begin
        on = round % 2 == 0;
        kind = (round / 2) % 3;
        case (kind)
          0: stimulus = request(OP_READ, sector_addr(sector), '0, '0);
          1: stimulus = request(OP_WRITE, sector_addr(sector), random_data(), FULL_MASK);
          default: stimulus = request(OP_WRITE, sector_addr(sector), random_data(), 32'h00F0_0FF0);
        endcase
        if (round >= 12) stimulus = request(OP_READ, sector_addr(other), '0, '0);
        if (round >= 12) where = "behind a read still waiting for its response";
        else if (round >= 6) where = "with channel 1 idle";
        else where = "with channel 1 presenting it at the same edge";
        $display("[%0d] case enable_then_request: CTRL.ECC_EN = %0d, then op %0d mask 0x%08h at sector 0x%07h, %s", now, on,
                 stimulus.op, stimulus.mask, stimulus.addr[33:5], where);
        if (round >= 12) void'(push(0, request(OP_READ, sector_addr(sector), '0, '0)));
        ticket_ctrl = push(0, request(OP_CFG_WRITE, register_addr(REG_CTRL), 256'(on), '0));
        ticket_request = push(0, stimulus);
        ticket_other = 0;
        if (round < 6) ticket_other = push(1, stimulus);
        if (round >= 12) begin
          while (!taken(0, ticket_ctrl)) tick();
          ticket_other = push(1, stimulus);
        end
        wait_idle("in case enable_then_request");
        if (ticket_other != 0) begin
          $display("[%0d] case enable_then_request: CTRL taken at cycle %0d, the request behind it at cycle %0d, channel 1's at cycle %0d",
                   now, accept_cycle(0, ticket_ctrl), accept_cycle(0, ticket_request), accept_cycle(1, ticket_other));
        end else begin
          $display("[%0d] case enable_then_request: CTRL taken at cycle %0d, the request behind it at cycle %0d", now,
                   accept_cycle(0, ticket_ctrl), accept_cycle(0, ticket_request));
        end
        for (int ch = 0; ch < 2; ch++) begin
          read(ch, sector);
          read(ch, other);
        end
        wait_idle("in case enable_then_request");
      end
      enable_ecc(1'b1);
    endtask

    // Present one configuration write on each channel so that both transfer at one edge
    task same_edge_write(logic [5:0] number, logic [31:0] value0, logic [31:0] value1);
      int ticket0;
      int ticket1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        wait_idle("before a same-edge write");
        while (!(fab0_req_ready && fab1_req_ready)) tick();
        ticket0 = push(0, request(OP_CFG_WRITE, register_addr(number), 256'(value0), '0));
        ticket1 = push(1, request(OP_CFG_WRITE, register_addr(number), 256'(value1), '0));
        wait_response(0, ticket0);
        wait_response(1, ticket1);
        if (accept_cycle(0, ticket0) == accept_cycle(1, ticket1)) begin
          $display("[%0d] register %0d written by both channels at one edge: 0x%08h and 0x%08h", now, number, value0, value1);
          return;
        end
        $display("[%0d] register %0d writes taken at different edges, trying again", now, number);
      end
      fail("could not place two configuration writes at one edge");
    endtask

    task test_config();
      logic [31:0] value;
      logic [63:0] last_running;
      int ticket;
      int polls;
      start(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);

      $display("[%0d] registers after reset", now);
      for (int ch = 0; ch < 2; ch++) begin
        cfg_read(ch, REG_ID, value);
        cfg_read(ch, REG_CTRL, value);
        cfg_read(ch, REG_CMD, value);
        cfg_read(ch, REG_STATUS, value);
        cfg_read(ch, 6'd4, value);
        cfg_read(ch, 6'd17, value);
        cfg_read(ch, 6'd63, value);
      end
      cfg_write(0, 6'd5, 32'hFFFF_FFFF);
      cfg_write(1, 6'd63, 32'hFFFF_FFFF);
      cfg_write(0, REG_ID, 32'h0);
      cfg_write(1, REG_STATUS, 32'hFFFF_FFFF);
      for (int ch = 0; ch < 2; ch++) begin
        cfg_read(ch, 6'd5, value);
        cfg_read(ch, 6'd63, value);
        cfg_read(ch, REG_ID, value);
        cfg_read(ch, REG_CTRL, value);
      end

      $display("[%0d] both channels write CTRL at one edge", now);
      same_edge_write(REG_CTRL, 32'h0, 32'h1);
      cfg_read(0, REG_CTRL, value);
      same_edge_write(REG_CTRL, 32'h1, 32'h0);
      cfg_read(1, REG_CTRL, value);
      same_edge_write(REG_CTRL, 32'h1, 32'h1);
      cfg_read(0, REG_CTRL, value);

      $display("[%0d] CTRL writes with traffic in flight", now);
      fill_groups(KNOWN_BASE, 16);
      set_both(80, 70, 80, 30, 40, 90, 0);
      for (int turn = 0; turn < 2; turn++) begin
        traffic(1'b1, PROFILE_RESET);
        tick(200);
        generator_on[1] = 1'b0;
        while (queued(1) != 0) tick();
        ticket = push(0, request(OP_CFG_WRITE, register_addr(REG_CTRL), 256'(turn == 0 ? 0 : 1), '0));
        while (!taken(0, ticket)) tick();
        $display("[%0d] CTRL = %0d accepted with requests in flight", now, turn == 0 ? 0 : 1);
        generator_on[1] = 1'b1;
        tick(300);
        stop_traffic("after a CTRL write in flight");
      end
      set_both(100, 100, 100, 10, 10, 100, 0);

      $display("[%0d] both channels write CMD at one edge", now);
      fill_groups(SCRATCH_BASE, 16);
      same_edge_write(REG_CMD, 32'h1, 32'h0);
      polls = 0;
      do begin
        cfg_read(1, REG_STATUS, value);
        polls++;
        if (polls > 400) fail($sformatf("STATUS 0x%08h: not clean after CMD.FLUSH from channel 0", value));
      end while (!(value[2] && value[3]) && polls <= 400);
      for (int ch = 0; ch < 2; ch++) begin
        check_dram(ch);
        sb.mark_clean(ch);
      end
      last_running = now;
      same_edge_write(REG_CMD, 32'h0, 32'h2);
      wait_bist(0, last_running, last_running);

      $display("[%0d] clean status with a request held in channel 0", now);
      set_controller(0, 0, 100, 100, 10, 10);
      read(0, {KNOWN_BASE, 3'd1});
      tick(30);
      cfg_read(1, REG_STATUS, value);
      if (value[2]) fail($sformatf("STATUS 0x%08h shows channel 0 clean while it holds a read", value));
      if (!value[3]) fail($sformatf("STATUS 0x%08h shows idle channel 1 not clean", value));
      set_controller(0, 100, 100, 100, 10, 10);
      wait_idle("after the held read");
      tick(20);
      cfg_read(1, REG_STATUS, value);
      if (!value[2]) fail($sformatf("STATUS 0x%08h shows channel 0 not clean after its read", value));

      status_clean();

      $display("[%0d] BIST with a read waiting on channel 0", now);
      cfg_write(0, REG_CMD, 32'h2);
      polls = 0;
      do begin
        cfg_read(1, REG_STATUS, value);
        polls++;
      end while (!value[4] && polls < 40);
      ticket = push(0, request(OP_READ, sector_addr({KNOWN_BASE, 3'd2}), '0, '0));
      wait_bist(1, now, last_running);
      wait_response(0, ticket);
      if (last_running == '0) fail("the BIST was not seen running after the read was presented");
      if (response_cycle(0, ticket) <= last_running) begin
        fail($sformatf("read answered at cycle %0d while the BIST was running at cycle %0d", response_cycle(0, ticket),
                       last_running));
      end
      $display("[%0d] read during the BIST answered at cycle %0d, BIST last seen running at cycle %0d", now,
               response_cycle(0, ticket), last_running);
      readback(128);

      enable_then_request();

      $display("[%0d] STATUS with isolation on and the ECC domain down", now);
      flush_and_check();
      enable_ecc(1'b0);
      pwr_iso_en = 1'b1;
      tick(4);
      pwr_ecc_rst_n = 1'b0;
      tick(8);
      cfg_read(0, REG_STATUS, value);
      if (!value[0] || !value[1]) fail($sformatf("STATUS 0x%08h does not show isolation on and the domain in reset", value));
      cfg_write(0, REG_CTRL, 32'h1);
      read(0, {KNOWN_BASE, 3'd3});
      write(1, {KNOWN_BASE, 3'd3}, random_data());
      read(1, {KNOWN_BASE, 3'd3});
      wait_idle("under isolation");
      cfg_write(0, REG_CTRL, 32'h0);
      pwr_iso_en = 1'b0;
      tick(4);
      pwr_ecc_rst_n = 1'b1;
      tick(8);
      cfg_read(1, REG_STATUS, value);
      if (value[0] || value[1]) fail($sformatf("STATUS 0x%08h still shows isolation or the domain in reset", value));
      enable_ecc(1'b1);
      for (int ch = 0; ch < 2; ch++) begin
        write(ch, {SCRATCH_BASE + 26'd40, 3'd0}, random_data());
        read(ch, {SCRATCH_BASE + 26'd40, 3'd0});
      end
      wait_idle("at the end");
      flush_and_check();
    endtask

    // Wait until a channel's port has taken every queued request or has stopped taking them
    task wait_port_settled(int settle);
      int quiet;
      int before0;
      int before1;
      quiet = 0;
      for (int waited = 0; waited < 400 && quiet < settle; waited++) begin
        before0 = accepted_count(0);
        before1 = accepted_count(1);
        tick();
        if (accepted_count(0) == before0 && accepted_count(1) == before1) quiet++;
        else quiet = 0;
      end
    endtask

    // Reset the ECC domain with reads held inside it, starting each round at a tag not yet answered as lost
    task lost_tag_sweep();
      int next;
      int round;
      $display("[%0d] lost-request answers over all 256 tags of both channels", now);
      set_both(100, 100, 100, 10, 10, 100, 0);
      round = 0;
      while ((sb.first_tag_not_lost(0) >= 0 || sb.first_tag_not_lost(1) >= 0) && round < SWEEP_ROUNDS) begin
        for (int ch = 0; ch < 2; ch++) begin
          set_controller(ch, 0, 100, 100, 10, 10);
          next = sb.first_tag_not_lost(ch);
          if (next < 0) next = 0;
          if (ch == 0) fab0.set_next_tag(8'(next));
          else fab1.set_next_tag(8'(next));
          for (int i = 0; i < SWEEP_READS; i++) read(ch, {KNOWN_BASE + 26'(i % 16), 3'(i / 16 + round)});
        end
        wait_port_settled(12);
        pulse_reset(1'b0, 1'b1, 2);
        tick(3);
        set_both(100, 100, 100, 10, 10, 100, 0);
        wait_idle("after a reset with reads held");
        round++;
        if (total_errors() != 0) break;
      end
      for (int waited = 0; waited < 2000 && !(dram_idle(0) && dram_idle(1)); waited++) tick();
      $display("[%0d] %0d rounds: %0d and %0d tags answered as lost on channels 0 and 1", now, round,
               sb.lost_tag_count(0), sb.lost_tag_count(1));
      for (int ch = 0; ch < 2; ch++) begin
        if (sb.lost_tag_count(ch) != 256) begin
          fail($sformatf("channel %0d: only %0d of 256 tags were answered as lost (first missing %0d)", ch,
                         sb.lost_tag_count(ch), sb.first_tag_not_lost(ch)));
        end
      end
      flush_and_check();
    endtask

    task test_reset_ecc();
      logic [31:0] value;
      int lost;
      int ticket;
      start(1'b1);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);
      fill_groups(KNOWN_BASE, 16);
      flush_and_check();

      for (int turn = 0; turn < 4; turn++) begin
        $display("[%0d] ECC traffic, then pwr_ecc_rst_n alone at its minimum length (turn %0d)", now, turn);
        set_both(80, 50, 80, 20, 40, 80, 0);
        traffic(1'b1, PROFILE_RESET);
        tick(150 + 37 * turn);

        // Hold write data back, or lengthen reads, so that the reset finds beats owed and reads outstanding
        if (turn % 2 == 1) begin
          set_controller(0, 90, 0, 80, 20, 40);
          set_controller(1, 90, 0, 80, 20, 40);
        end
        if (turn >= 2) begin
          set_controller(0, 90, turn == 3 ? 0 : 50, 80, 60, 80);
          set_controller(1, 90, turn == 3 ? 0 : 50, 80, 60, 80);
        end
        tick(40);
        pulse_reset(1'b0, 1'b1, 2);
        tick(3);
        set_both(80, 50, 80, 20, 40, 80, 0);
        tick(150);
        stop_traffic("after an ECC-domain reset");
        for (int waited = 0; waited < 2000 && !(dram_idle(0) && dram_idle(1)); waited++) tick();
        if (!dram_idle(0) || !dram_idle(1)) fail("controller still owed write data or read data taken after the ECC-domain reset");
        flush_and_check();
      end
      lost = sb.lost_answers[0] + sb.lost_answers[1];
      $display("[%0d] %0d requests answered as lost, %0d guard beats of zero mask", now, lost,
               dram0.zero_mask_beats + dram1.zero_mask_beats);
      if (lost == 0) fail("no request was answered as lost across four ECC-domain resets in mid-traffic");
      lost_tag_sweep();

      $display("[%0d] an access in the first cycle after the ECC-domain reset", now);
      set_both(100, 100, 100, 10, 10, 100, 0);
      pwr_ecc_rst_n = 1'b0;
      tick(2);
      pwr_ecc_rst_n = 1'b1;
      read(0, {KNOWN_BASE + 26'd3, 3'd5});
      write(1, {SCRATCH_BASE + 26'd50, 3'd1}, random_data());
      read(1, {SCRATCH_BASE + 26'd50, 3'd1});
      read(1, {KNOWN_BASE + 26'd4, 3'd6});
      wait_idle("after the first access");
      $display("[%0d] first accesses after the reset answered (accepted at cycles %0d and %0d)", now,
               fab0.last_accept_cycle, fab1.last_accept_cycle);

      $display("[%0d] bypass traffic and STATUS across an ECC-domain reset", now);
      flush_and_check();
      enable_ecc(1'b0);
      set_both(90, 80, 90, 6, 20, 90, 0);
      traffic(1'b1, PROFILE_BYPASS);
      tick(100);
      pulse_reset(1'b0, 1'b1, 2);
      tick(100);
      pwr_ecc_rst_n = 1'b0;
      tick(10);
      ticket = push(1, request(OP_CFG_READ, register_addr(REG_STATUS), '0, '0));
      wait_response(1, ticket);
      value = response_data(1, ticket)[31:0];
      if (!value[1]) fail($sformatf("STATUS 0x%08h does not show the ECC domain in reset", value));
      tick(50);
      pwr_ecc_rst_n = 1'b1;
      tick(100);
      stop_traffic("after bypass traffic over an ECC-domain reset");
      cfg_read(0, REG_STATUS, value);
      if (value[1]) fail($sformatf("STATUS 0x%08h still shows the ECC domain in reset", value));

      $display("[%0d] known groups read back with ECC on", now);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);
      for (int ch = 0; ch < 2; ch++) begin
        for (int g = 0; g < 16; g++) read(ch, {KNOWN_BASE + 26'(g), 3'(g % 8)});
      end
      wait_idle("after the read-back");
      flush_and_check();
    endtask

    task test_reset_all();
      logic [31:0] value;
      int dropped;
      start(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);
      write(0, 29'h7000, random_data());
      write(1, 29'h7000, random_data());
      wait_idle("after the setup writes");

      $display("[%0d] bypass traffic, then rst_n alone at its minimum length", now);
      set_both(80, 60, 80, 10, 30, 80, 0);
      traffic(1'b1, PROFILE_BYPASS);
      tick(300);
      generator_on[0] = 1'b0;
      generator_on[1] = 1'b0;
      pulse_reset(1'b1, 1'b0, 2);
      read(0, 29'h7000);
      cfg_read(1, REG_CTRL, value);
      stop_traffic("after rst_n in bypass traffic");
      dropped = sb.dropped[0] + sb.dropped[1];
      $display("[%0d] %0d requests dropped by the reset", now, dropped);
      if (dropped == 0) fail("no request was outstanding at rst_n in mid-traffic");

      $display("[%0d] ECC traffic, then rst_n alone at its minimum length", now);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);
      fill_groups(KNOWN_BASE, 8);
      set_both(80, 60, 80, 20, 40, 80, 0);
      traffic(1'b1, PROFILE_RESET);
      tick(300);
      generator_on[0] = 1'b0;
      generator_on[1] = 1'b0;
      pulse_reset(1'b1, 1'b0, 2);
      cfg_read(1, REG_CTRL, value);
      read(0, 29'h7000);
      stop_traffic("after rst_n in ECC traffic");
      for (int waited = 0; waited < 100 && !(dram_idle(0) && dram_idle(1)); waited++) tick();

      $display("[%0d] ECC on again after the block reset", now);
      enable_ecc(1'b1);
      set_both(90, 80, 90, 10, 30, 90, 0);
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 8; slot++) write(ch, {SCRATCH_BASE + 26'd60, 3'(slot)}, random_data(), slot % 2 == 0 ? FULL_MASK : 32'h0000_FFFF);
        for (int slot = 0; slot < 8; slot++) read(ch, {SCRATCH_BASE + 26'd60, 3'(slot)});
      end
      wait_idle("after ECC traffic");
      flush_and_check();
      run_bist();
      readback(64);
    endtask

    task test_reset_both();
      logic [31:0] value;
      int ticket;
      set_both(85, 70, 85, 6, 30, 85, 0);
      start(1'b1);
      for (int phase = 0; phase < 12; phase++) begin
        enable_ecc(1'b1);
        traffic(1'b1, PROFILE_RESET);
        tick(40 + random_below(80));
        ticket = push(0, request(OP_WRITE, sector_addr({SCRATCH_BASE + 26'(phase), 3'd0}), random_data(), FULL_MASK));
        while (!taken(0, ticket)) tick();
        tick(phase);
        generator_on[0] = 1'b0;
        generator_on[1] = 1'b0;
        $display("[%0d] phase %0d: both resets %0d cycles after a write was accepted", now, phase, phase);
        pulse_reset(1'b1, 1'b1, 2);
        cfg_read(1, REG_CTRL, value);
        read(0, {KNOWN_BASE, 3'(phase % 8)});
        stop_traffic("after both resets");
      end
      $display("[%0d] %0d requests dropped over 12 resets", now, sb.dropped[0] + sb.dropped[1]);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);
      for (int ch = 0; ch < 2; ch++) begin
        for (int slot = 0; slot < 8; slot++) write(ch, {SCRATCH_BASE + 26'd70, 3'(slot)}, random_data());
        for (int slot = 0; slot < 8; slot++) read(ch, {SCRATCH_BASE + 26'd70, 3'(slot)});
      end
      wait_idle("after the last phase");
      flush_and_check();
    endtask

    task test_random();
      start(1'b1);
      enable_ecc(1'b1);
      set_both(70, 60, 70, 2, 30, 70, 20);
      $display("[%0d] random traffic with back-pressure on every port", now);
      traffic(1'b1, PROFILE_RANDOM);
      for (int part = 0; part < 4; part++) begin
        tick(3000);
        $display("[%0d] flush with traffic in flight; %0d and %0d requests so far", now, accepted_count(0), accepted_count(1));
        cfg_write(0, REG_CMD, 32'h1);
      end
      stop_traffic("after random traffic");
      flush_and_check();
      run_bist();
      readback(1024);
      flush_and_check();

      request_room();
      sure_hit_drain();
    endtask

    // Wait for the responses of a list of requests, and fail each one left without
    task wait_answered(int ch, int tickets[$], logic [28:0] sectors[$], int limit, string where);
      int waited;
      logic missing;
      waited = 0;
      do begin
        missing = 1'b0;
        foreach (tickets[i]) begin
          if (!answered(ch, tickets[i])) missing = 1'b1;
        end
        if (missing) tick();
        waited++;
      end while (missing && waited < limit);
      foreach (tickets[i]) begin
        if (!taken(ch, tickets[i])) begin
          fail($sformatf("channel %0d: request for sector 0x%07h was never accepted %s", ch, sectors[i], where));
        end else if (!answered(ch, tickets[i])) begin
          fail($sformatf("channel %0d: request for sector 0x%07h, accepted at cycle %0d, has no response %0d cycles later %s", ch,
                         sectors[i], accept_cycle(ch, tickets[i]), now - accept_cycle(ch, tickets[i]), where));
        end
      end
    endtask

    // Wait until the controller has taken a write burst at the data column of every sector in a list
    task wait_written(int ch, logic [28:0] sectors[$]);
      on_place_t place;
      int waited;
      logic missing;
      waited = 0;
      do begin
        missing = 1'b0;
        foreach (sectors[i]) begin
          place = on_place(sectors[i]);
          if (!logged(ch, 1'b1, place.row, place.data_col)) missing = 1'b1;
        end
        if (missing) tick();
        waited++;
      end while (missing && waited < 400);
      if (missing) fail($sformatf("channel %0d: write bursts of %0d sectors not all taken after %0d cycles", ch, sectors.size(), waited));
    endtask

    // Ten full writes offered one a cycle on channel 1, all missing from reset.
    // Group 0x722593 evicts the dirty line of 0x700693 (index 0x93), and 0x728013 shares that line's parity column
    // and low six row bits, so it waits on the queued write-back while 0x999A61 stands in stage 1.
    task room_sequence();
      logic [25:0] groups[10];
      logic [28:0] sectors[$];
      int tickets[$];
      logic complete;
      groups = '{26'h070_0693, 26'h0A3_367C, 26'h0BB_B9C1, 26'h078_8A04, 26'h0A6_6385, 26'h0B4_A1AD, 26'h072_2593, 26'h072_8013,
                 26'h099_9A61, 26'h0AC_7396};
      $display("[%0d] case request_room: ten full writes on channel 1, the seventh evicting the first's dirty line and the eighth waiting on that write-back",
               now);
      set_both(100, 100, 100, 10, 10, 100, 0);
      foreach (groups[i]) begin
        sectors.push_back({groups[i], 3'd0});
        tickets.push_back(push(1, write_of({groups[i], 3'd0})));
      end
      wait_answered(1, tickets, sectors, 400, "in case request_room");
      complete = 1'b1;
      foreach (tickets[i]) begin
        if (!answered(1, tickets[i])) complete = 1'b0;
      end
      $display("[%0d] case request_room: channel 1 took the writes at cycles %0d to %0d", now, accept_cycle(1, tickets[0]),
               accept_cycle(1, tickets[9]));

      // Read each sector back
      tickets.delete();
      foreach (sectors[i]) tickets.push_back(push(1, read_of(sectors[i])));
      wait_answered(1, tickets, sectors, 400, "reading back case request_room");
      if (complete) flush_and_check();
    endtask

    // Full writes and reads over lines spread across the map, with the command port holding back at random
    task room_traffic();
      $display("[%0d] case request_room: full writes and reads over random lines for %0d cycles, command port ready in 60%% of cycles",
               now, ROOM_CYCLES);
      set_both(60, 90, 100, 10, 20, 100, 0);
      traffic(1'b1, PROFILE_ROOM);
      tick(ROOM_CYCLES);
      stop_traffic("in case request_room");
      $display("[%0d] case request_room: %0d and %0d requests answered in all", now, accepted_count(0), accepted_count(1));
      set_both(100, 100, 100, 10, 10, 100, 0);
      flush_and_check();
    endtask

    // Run both parts of case request_room, each from a block reset, so that no parity line is resident at the start
    task request_room();
      pulse_reset(1'b1, 1'b0, 2);
      tick(4);
      enable_ecc(1'b1);
      room_sequence();

      // Start the random part from a block reset as well, which also drops whatever the first part left unanswered
      pulse_reset(1'b1, 1'b0, 2);
      tick(4);
      enable_ecc(1'b1);
      room_traffic();
    endtask

    // Hold a full write that hits the line buffer in stage 2 on the drain of a write to another line.
    // Once the buffer has moved on, the waiting write needs the room of a miss, and with one write-data
    // slot left it stays in stage 2 while a read stands in stage 1.
    task sure_hit_drain();
      logic [25:0] buffered;
      logic [25:0] other;
      buffered = 26'h6E0;
      other = 26'h6E1;
      set_latency(10);
      for (int writes = 0; writes < DRAIN_ROUNDS; writes++) begin
        begin_case("sure_hit_drain", $sformatf("%0d full writes to group 0x%0h with the command port held, then W 0x%0h, two reads, W 0x%0h and three reads",
                                               writes, buffered, sector_addr({other, 3'd1}), sector_addr({buffered, 3'd3})));

        // Load the line buffer with a changed line
        send(read_of({other, 3'd0}));
        send(write_of({buffered, 3'd0}));
        wait_quiet("in case sure_hit_drain");

        // Fill write-data slots behind a held command port
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 100, 10, 10);
        for (int i = 0; i < writes; i++) send(write_of({buffered, 3'(i % 8)}));

        // Drain the buffer three operations ahead of the write
        send(write_of({other, 3'd1}));
        send(read_of({buffered, 3'd1}));
        send(read_of({buffered, 3'd2}));
        send(write_of({buffered, 3'd3}));
        send(read_of({buffered, 3'd4}));
        send(read_of({buffered, 3'd5}));
        send(read_of({buffered, 3'd6}));
        tick(40);
        for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 10, 10);
        show_case("sure_hit_drain");
      end
      flush_and_check();
    endtask

    // Answer six full writes while their data bursts wait at a held command port, then isolate the domain around them
    task isolation_queue();
      logic [28:0] sectors[$];
      int tickets[$];
      on_place_t place;
      logic [63:0] held;
      int taken_before;
      set_both(100, 100, 100, 10, 10, 100, 0);

      // Make the lines resident and dirty
      $display("[%0d] case isolation_queue: full writes to slot 1 of groups 0x%07h to 0x%07h on channel 0", now, HELD_BASE,
               HELD_BASE + 26'(HELD_WRITES - 1));
      start_logs();
      for (int i = 0; i < HELD_WRITES; i++) begin
        sectors.push_back({HELD_BASE + 26'(i), 3'd1});
        write(0, sectors[i], random_data());
      end
      wait_written(0, sectors);
      wait_quiet("in case isolation_queue");

      // Hold the command port while six writes are answered at dispatch
      sectors.delete();
      start_logs();
      held = now;
      taken_before = dram0.write_commands;
      set_controller(0, 0, 100, 100, 10, 10);
      for (int i = 0; i < HELD_WRITES; i++) begin
        sectors.push_back({HELD_BASE + 26'(i), 3'd2});
        tickets.push_back(push(0, write_of(sectors[i])));
      end
      wait_answered(0, tickets, sectors, 200, "with the command port held in case isolation_queue");
      $display("[%0d] case isolation_queue: %0d writes to slot 2 answered %0d cycles into the hold, %0d write commands taken since it began",
               now, HELD_WRITES, now - held, dram0.write_commands - taken_before);

      // Raise isolation with the bursts still queued, then open the command port under it
      pwr_iso_en = 1'b1;
      $display("[%0d] case isolation_queue: pwr_iso_en raised with the command port held", now);
      while (now - held < 64'(HELD_PORT_CYCLES)) tick();
      set_controller(0, 100, 100, 100, 10, 10);
      $display("[%0d] case isolation_queue: command port open with isolation on", now);
      tick(HELD_ISOLATION_CYCLES);
      pwr_iso_en = 1'b0;
      $display("[%0d] case isolation_queue: pwr_iso_en dropped with CTRL.ECC_EN still 1", now);
      wait_quiet("in case isolation_queue");

      // Every answered write must have reached the controller
      foreach (sectors[i]) begin
        place = on_place(sectors[i]);
        if (!logged(0, 1'b1, place.row, place.data_col)) begin
          fail($sformatf("case isolation_queue: channel 0: write of sector 0x%07h, answered at cycle %0d, never reached the controller (row 0x%06h column %0d)",
                         sectors[i], response_cycle(0, tickets[i]), place.row, place.data_col));
        end
      end

      // Read the sectors back with ECC on
      tickets.delete();
      foreach (sectors[i]) tickets.push_back(push(0, read_of(sectors[i])));
      wait_answered(0, tickets, sectors, 400, "reading back case isolation_queue");
      flush_and_check();
    endtask

    // Read STATUS on channel 0 right behind an ECC read of that channel, while the read's data is still out
    task status_clean();
      int delays[6] = '{1, 2, 3, 4, 8, 32};
      logic [28:0] sector;
      int read_ticket;
      int status_ticket;
      logic [31:0] value;
      int waited;
      set_both(100, 100, 100, STATUS_LATENCY, STATUS_LATENCY, 100, 0);
      sector = {26'h0123, 3'd4};
      foreach (delays[i]) begin
        $display("[%0d] case status_clean: R 0x%0h on channel 0, then STATUS %0d cycles later, read latency %0d", now,
                 sector_addr(sector), delays[i], STATUS_LATENCY);
        read_ticket = push(0, read_of(sector));
        waited = 0;
        while (!taken(0, read_ticket) && waited < 100) begin
          tick();
          waited++;
        end
        if (!taken(0, read_ticket)) fail("case status_clean: the read was never accepted");
        tick(delays[i] - 1);
        status_ticket = push(0, request(OP_CFG_READ, register_addr(REG_STATUS), '0, '0));
        wait_response(0, status_ticket);
        value = response_data(0, status_ticket)[31:0];
        $display("[%0d] case status_clean: read taken at cycle %0d, STATUS taken at cycle %0d and returned 0x%08h at cycle %0d", now,
                 accept_cycle(0, read_ticket), accept_cycle(0, status_ticket), value, response_cycle(0, status_ticket));
        if (accept_cycle(0, status_ticket) != accept_cycle(0, read_ticket) + 64'(delays[i])) begin
          fail($sformatf("case status_clean: STATUS taken at cycle %0d, not %0d cycles after the read (cycle %0d)",
                         accept_cycle(0, status_ticket), delays[i], accept_cycle(0, read_ticket)));
        end
        if (answered(0, read_ticket)) begin
          fail($sformatf("case status_clean: the read was answered at cycle %0d, before its STATUS, so the case did not arise",
                         response_cycle(0, read_ticket)));
        end
        if (value[2]) begin
          fail($sformatf("case status_clean: STATUS 0x%08h, taken %0d cycles after a read on channel 0, shows channel 0 clean with that read outstanding",
                         value, delays[i]));
        end
        if (!value[3]) fail($sformatf("case status_clean: STATUS 0x%08h shows idle channel 1 not clean", value));
        wait_response(0, read_ticket);
        $display("[%0d] case status_clean: read answered at cycle %0d", now, response_cycle(0, read_ticket));
        wait_quiet("in case status_clean");
      end
      set_both(100, 100, 100, 10, 10, 100, 0);
      flush_and_check();
    endtask

    // Return the number of parity reads of a list of groups that the controller has taken since a cycle and not answered
    function int fills_out(int ch, logic [25:0] groups[$], logic [63:0] since);
      on_place_t place;
      int count;
      count = 0;
      foreach (groups[i]) begin
        place = on_place({groups[i], 3'd0});
        if (logged_at(ch, 1'b0, place.row, place.parity_col, since) != '0
            && sb.returned_at(ch, 1'b1, {groups[i], 3'd0}) <= since) begin
          count++;
        end
      end
      return count;
    endfunction

    // Raise isolation over full writes that were answered at dispatch while the parity reads of their lines are out.
    // No request is then outstanding, so isolation may change. In round 0 the controller has taken the parity reads,
    // in round 1 the command port is held so that the first of them waits in the shell's command register.
    task fill_under_isolation();
      logic [25:0] groups[$];
      logic [28:0] written[$];
      logic [28:0] sectors[$];
      int tickets[2][$];
      stimulus_t stimulus;
      logic [63:0] since;
      logic [63:0] raised;
      int out[2];
      int beats[2];
      logic stray[2];
      logic complete;
      string port_note;
      set_both(100, 100, 100, 10, 10, 100, 0);

      // Write every sector of the groups, then evict their lines
      $display("[%0d] case fill_under_isolation: groups 0x%07h to 0x%07h and 0x%07h to 0x%07h written whole, then evicted", now,
               ISOLATED_FILL_BASE, ISOLATED_FILL_BASE + 26'(ISOLATED_FILL_GROUPS - 1), ISOLATED_FILL_BASE + 26'd16,
               ISOLATED_FILL_BASE + 26'(16 + ISOLATED_FILL_GROUPS - 1));
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < ISOLATED_FILL_GROUPS; i++) begin
          for (int ch = 0; ch < 2; ch++) begin
            for (int slot = 0; slot < 8; slot++) write(ch, {ISOLATED_FILL_BASE + 26'(16 * round + i), 3'(slot)}, random_data());
          end
        end
      end
      flush_and_check();
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < ISOLATED_FILL_GROUPS; i++) begin
          for (int ch = 0; ch < 2; ch++) read(ch, {ISOLATED_FILL_BASE + 26'(16 * round + i) + 26'h100, 3'd0});
        end
      end
      wait_quiet("in case fill_under_isolation");

      for (int round = 0; round < 2; round++) begin
        groups.delete();
        written.delete();
        for (int ch = 0; ch < 2; ch++) tickets[ch].delete();
        for (int i = 0; i < ISOLATED_FILL_GROUPS; i++) groups.push_back(ISOLATED_FILL_BASE + 26'(16 * round + i));
        port_note = "";
        if (round == 1) port_note = ", command port held";
        $display("[%0d] case fill_under_isolation: one full write to each of groups 0x%07h to 0x%07h, parity reads taking %0d cycles%s",
                 now, groups[0], groups[$], ISOLATED_FILL_LATENCY, port_note);

        // Miss on every group, each write answered at dispatch
        start_logs();
        since = now;
        set_parity_latency(ISOLATED_FILL_LATENCY);
        if (round == 1) begin
          for (int ch = 0; ch < 2; ch++) set_controller(ch, 0, 100, 100, 10, 10);
        end
        foreach (groups[i]) begin
          written.push_back({groups[i], 3'(3 * i + 1)});
          stimulus = write_of(written[i]);
          for (int ch = 0; ch < 2; ch++) tickets[ch].push_back(push(ch, stimulus));
        end
        for (int ch = 0; ch < 2; ch++) wait_answered(ch, tickets[ch], written, 200, "before isolation in case fill_under_isolation");

        // Check that the case arises
        out[0] = fills_out(0, groups, since);
        out[1] = fills_out(1, groups, since);
        for (int ch = 0; ch < 2; ch++) begin
          if (round == 0 && out[ch] == 0) begin
            fail($sformatf("case fill_under_isolation: channel %0d: no parity read out at the controller when pwr_iso_en rose, so the case did not arise",
                           ch));
          end
        end
        if (round == 1) begin
          if (!(mc0_cmd_valid && !mc0_cmd_write && mc0_cmd_col % 9 == 8) || !(mc1_cmd_valid && !mc1_cmd_write && mc1_cmd_col % 9 == 8)) begin
            fail("case fill_under_isolation: no parity read waits in the shell's command register when pwr_iso_en rises, so the case did not arise");
          end
        end

        // Hold isolation over the parity data
        beats[0] = dram0.read_beats;
        beats[1] = dram1.read_beats;
        stray = '{1'b0, 1'b0};
        pwr_iso_en = 1'b1;
        raised = now;
        if (round == 0) begin
          $display("[%0d] case fill_under_isolation: pwr_iso_en raised with every write answered, %0d and %0d parity reads out at the controller",
                   now, out[0], out[1]);
        end else begin
          $display("[%0d] case fill_under_isolation: pwr_iso_en raised with every write answered and a parity read in the shell's command register",
                   now);
        end
        while (now - raised < 64'(ISOLATED_FILL_CYCLES)) begin
          if (round == 1 && now - raised == 64'(ISOLATED_PORT_CYCLES)) begin
            for (int ch = 0; ch < 2; ch++) set_controller(ch, 100, 100, 100, 10, 10);
            $display("[%0d] case fill_under_isolation: command port open with isolation on", now);
          end
          tick();
          if (fab0_rsp_valid && !stray[0]) begin
            fail($sformatf("case fill_under_isolation: channel 0: response with tag %0d under isolation, with no request outstanding",
                           fab0_rsp_tag));
            stray[0] = 1'b1;
          end
          if (fab1_rsp_valid && !stray[1]) begin
            fail($sformatf("case fill_under_isolation: channel 1: response with tag %0d under isolation, with no request outstanding",
                           fab1_rsp_tag));
            stray[1] = 1'b1;
          end
        end
        pwr_iso_en = 1'b0;
        set_parity_latency(-1);
        $display("[%0d] case fill_under_isolation: pwr_iso_en dropped, %0d and %0d read beats taken from the controller under isolation",
                 now, dram0.read_beats - beats[0], dram1.read_beats - beats[1]);

        // The isolation-enable register clears only at the edge that samples the drop, so a request taken there would still go to the bypass.
        tick(4);

        // Read every sector of the groups back
        sectors.delete();
        for (int ch = 0; ch < 2; ch++) tickets[ch].delete();
        foreach (groups[i]) begin
          for (int slot = 0; slot < 8; slot++) begin
            sectors.push_back({groups[i], 3'(slot)});
            for (int ch = 0; ch < 2; ch++) tickets[ch].push_back(push(ch, read_of(sectors[$])));
          end
        end
        for (int ch = 0; ch < 2; ch++) wait_answered(ch, tickets[ch], sectors, 2000, "reading back case fill_under_isolation");
        complete = 1'b1;
        for (int ch = 0; ch < 2; ch++) begin
          foreach (tickets[ch][i]) begin
            if (!answered(ch, tickets[ch][i])) complete = 1'b0;
          end
        end

        // A parity line left waiting for its fill holds its fill buffer, so a further round could not fill
        if (!complete) begin
          fail("case fill_under_isolation: reads of the written groups left without responses, so the case stops here");
          return;
        end
        wait_quiet("in case fill_under_isolation");
        $display("[%0d] case fill_under_isolation: every sector of the groups read back", now);
        flush_and_check();
      end
    endtask

    // cases of isolation over bursts that the ECC domain owes the controller
    logic [28:0] resident_sectors[$];
    logic [28:0] owed_sectors[$];
    logic [255:0] owed_data[$];
    int owed_tickets[$];
    logic [63:0] owed_since;
    logic [28:0] waiting_sectors[$];
    int waiting_tickets[$];
    logic [28:0] waiting_writes[$];
    logic [255:0] waiting_data[$];
    int status_ticket;

    // Start a case from a block reset with ECC on, so that no parity line is resident and the controller is empty
    task owed_start(string name, string what);
      // Clear what a failed case may have left
      pwr_iso_en = 1'b0;
      pwr_ecc_rst_n = 1'b1;
      pulse_reset(1'b1, 1'b0, 2);
      tick(4);
      enable_ecc(1'b1);
      set_both(100, 100, 100, 10, 10, 100, 0);
      start_logs();
      resident_sectors.delete();
      owed_sectors.delete();
      owed_data.delete();
      owed_tickets.delete();
      waiting_sectors.delete();
      waiting_tickets.delete();
      waiting_writes.delete();
      waiting_data.delete();
      $display("[%0d] case %s: %s", now, name, what);
    endtask

    function void owed_write(logic [28:0] sector);
      stimulus_t stimulus;
      stimulus = write_of(sector);
      owed_sectors.push_back(sector);
      owed_data.push_back(stimulus.data);
      owed_tickets.push_back(push(0, stimulus));
    endfunction

    // Six full writes whose commands the controller takes while it holds their beats, then isolation over them
    task hold_beats(string name);
      logic [2:0] slots[6] = '{3'd2, 3'd3, 3'd5, 3'd6, 3'd2, 3'd4};
      logic [63:0] held;
      int commands;
      int beats;

      // Make the lines resident
      for (int i = 0; i < HELD_WRITES; i++) begin
        resident_sectors.push_back({HELD_BASE + 26'(i), 3'd1});
        write(0, resident_sectors[i], random_data());
      end
      wait_written(0, resident_sectors);
      wait_quiet({"in case ", name});

      // Hold write data while six writes are answered and their commands taken
      held = now;
      owed_since = now;
      commands = dram0.write_commands;
      beats = dram0.beats;
      set_controller(0, 100, 0, 100, 10, 10);
      foreach (slots[i]) owed_write({HELD_BASE + 26'(i), slots[i]});
      wait_answered(0, owed_tickets, owed_sectors, 100, {"with write data held in case ", name});
      for (int waited = 0; waited < 100 && dram0.write_commands - commands < HELD_WRITES; waited++) tick();
      $display("[%0d] case %s: six writes answered %0d cycles into the hold, %0d write commands taken, %0d beats owed", now, name,
               now - held, dram0.write_commands - commands, dram0.owed);
      if (dram0.write_commands - commands != HELD_WRITES || dram0.beats != beats) begin
        fail($sformatf("case %s: %0d write commands and %0d beats taken before isolation, not six commands and no beat, so the case did not arise",
                       name, dram0.write_commands - commands, dram0.beats - beats));
      end

      // Raise isolation, then open the write data port under it
      pwr_iso_en = 1'b1;
      $display("[%0d] case %s: pwr_iso_en raised with every write answered", now, name);
      while (now - held < 64'(OWED_BEAT_CYCLES)) tick();
      set_controller(0, 100, 100, 100, 10, 10);
      tick(OWED_BEAT_DELAY);
      $display("[%0d] case %s: write data port open under isolation, %0d beats taken, %0d still owed", now, name,
               dram0.beats - beats, dram0.owed);
      if (dram0.owed == 0) fail($sformatf("case %s: no beat owed under isolation, so the case did not arise", name));
    endtask

    // Six full writes that miss while the command port is held, then isolation with a parity read in the shell.
    // With hold_beat set, the controller opens its command port under isolation but keeps holding write data.
    task hold_commands(string name, int latency, logic hold_beat);
      logic [2:0] slots[6] = '{3'd7, 3'd2, 3'd5, 3'd5, 3'd2, 3'd6};
      on_place_t place;
      logic [63:0] held;
      int commands;
      int read_beats;

      // Write the groups whole, then evict their lines
      for (int g = 0; g < HELD_WRITES; g++) begin
        for (int slot = 0; slot < 8; slot++) begin
          resident_sectors.push_back({HELD_BASE + 26'(g), 3'(slot)});
          write(0, resident_sectors[$], random_data());
        end
      end
      wait_idle({"in case ", name});
      for (int g = 0; g < HELD_WRITES; g++) read(0, {HELD_BASE + 26'h100 + 26'(g), 3'd0});
      wait_quiet({"in case ", name});

      // Hold the command port while six writes miss and are answered
      held = now;
      owed_since = now;
      set_controller(0, 0, 100, 100, latency, latency);
      foreach (slots[i]) owed_write({HELD_BASE + 26'(i), slots[i]});
      wait_answered(0, owed_tickets, owed_sectors, 100, {"with the command port held in case ", name});
      $display("[%0d] case %s: six writes answered %0d cycles into the hold", now, name, now - held);

      // Raise isolation and check that the first group's parity read waits in the shell's command register
      place = on_place(owed_sectors[0]);
      pwr_iso_en = 1'b1;
      if (!(mc0_cmd_valid && !mc0_cmd_write && mc0_cmd_row == place.row && mc0_cmd_col == place.parity_col)) begin
        fail($sformatf("case %s: no parity read of row 0x%06h column %0d in the shell's command register when pwr_iso_en rises, so the case did not arise",
                       name, place.row, place.parity_col));
      end
      $display("[%0d] case %s: pwr_iso_en raised with the parity read of row 0x%06h column %0d (tag %0d) in the shell's command register",
               now, name, mc0_cmd_row, mc0_cmd_col, mc0_cmd_tag);

      // Open the command port under isolation
      while (now - held < 64'(OWED_COMMAND_CYCLES)) tick();
      commands = dram0.commands;
      read_beats = dram0.read_beats;
      set_controller(0, 100, hold_beat ? 0 : 100, 100, latency, latency);
      tick(OWED_COMMAND_DELAY);
      $display("[%0d] case %s: command port open under isolation%s, %0d commands and %0d read beats taken, %0d beats owed", now, name,
               hold_beat ? " with write data held" : "", dram0.commands - commands, dram0.read_beats - read_beats, dram0.owed);
      if (dram0.commands == commands) fail($sformatf("case %s: the controller took no command under isolation, so the case did not arise", name));
      if (hold_beat && dram0.owed == 0) fail($sformatf("case %s: no beat owed with write data held, so the case did not arise", name));
    endtask

    // Present bypass requests on channel 0, writes and reads in turn, every other sector from a first one, then a STATUS read
    function void present_bypass(int count, logic [28:0] first);
      stimulus_t stimulus;
      logic [28:0] sector;
      for (int i = 0; i < count; i++) begin
        sector = first + 29'(2 * i);
        if (i % 2 == 0) begin
          stimulus = write_of(sector);
          waiting_writes.push_back(sector);
          waiting_data.push_back(stimulus.data);
        end else begin
          stimulus = read_of(sector);
        end
        waiting_sectors.push_back(sector);
        waiting_tickets.push_back(push(0, stimulus));
      end
      status_ticket = push(0, request(OP_CFG_READ, register_addr(REG_STATUS), '0, '0));
    endfunction

    // Wait for the STATUS read held behind the bypass requests, which may be taken no earlier than a given edge
    task check_status_read(string name, logic [63:0] earliest);
      for (int waited = 0; waited < OWED_RESET_LIMIT && !answered(0, status_ticket); waited++) tick();
      if (!answered(0, status_ticket)) begin
        fail($sformatf("case %s: the STATUS read held at channel 0 has no response", name));
      end else if (accept_cycle(0, status_ticket) < earliest) begin
        fail($sformatf("case %s: channel 0 accepted the held STATUS read at cycle %0d, before cycle %0d", name, accept_cycle(0, status_ticket),
                       earliest));
      end
    endtask

    // Check that channel 1, which owes nothing, keeps working under isolation
    task other_channel(string name, logic clear_enable);
      int tickets[$];
      logic [28:0] sectors[$];
      int ticket;
      if (clear_enable) begin
        ticket = push(1, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
        for (int waited = 0; waited < 100 && !answered(1, ticket); waited++) tick();
        if (!answered(1, ticket)) fail($sformatf("case %s: the CTRL write on channel 1 has no response 100 cycles into isolation", name));
        $display("[%0d] case %s: CTRL.ECC_EN cleared through channel 1 under isolation", now, name);
      end
      sectors.push_back(OWED_BYPASS_SECTOR);
      sectors.push_back(OWED_BYPASS_SECTOR);
      tickets.push_back(push(1, write_of(OWED_BYPASS_SECTOR)));
      tickets.push_back(push(1, read_of(OWED_BYPASS_SECTOR)));
      wait_answered(1, tickets, sectors, 100, {"under isolation in case ", name});
    endtask

    // Hold isolation and check that channel 0 takes none of its waiting requests, and that nothing of them appears
    task hold_closed(string name, int cycles);
      off_place_t place;
      int beats;
      int answered_before;
      logic ready_seen;
      beats = dram0.beats;
      answered_before = fab0.answered;
      ready_seen = 1'b0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        tick();
        if (fab0_req_ready && !ready_seen) begin
          fail($sformatf("case %s: fab0_req_ready is high under isolation while the ECC domain of channel 0 owes the controller bursts", name));
          ready_seen = 1'b1;
        end
      end
      if (taken(0, status_ticket)) begin
        fail($sformatf("case %s: channel 0 accepted its STATUS read at cycle %0d under isolation while its ECC domain owed the controller bursts",
                       name, accept_cycle(0, status_ticket)));
      end
      foreach (waiting_tickets[i]) begin
        if (taken(0, waiting_tickets[i])) begin
          fail($sformatf("case %s: channel 0 accepted its request for sector 0x%07h at cycle %0d under isolation while its ECC domain owed the controller bursts",
                         name, waiting_sectors[i], accept_cycle(0, waiting_tickets[i])));
        end
        place = off_place(waiting_sectors[i]);
        if (logged(0, 1'b0, place.row, place.col) || logged(0, 1'b1, place.row, place.col)) begin
          fail($sformatf("case %s: a command at row 0x%06h column %0d reached the controller under isolation while the port held its request", name,
                         place.row, place.col));
        end
      end
      if (dram0.beats != beats) begin
        fail($sformatf("case %s: the controller took %0d beats of channel 0 while the port held its requests", name, dram0.beats - beats));
      end
      if (fab0.answered != answered_before) begin
        fail($sformatf("case %s: %0d responses on channel 0 while the port held its requests", name, fab0.answered - answered_before));
      end
      $display("[%0d] case %s: channel 0 held %0d requests and a STATUS read at its port for %0d cycles under isolation", now, name,
               waiting_tickets.size(), cycles);
    endtask

    // Drop isolation and wait for the requests held at channel 0, which may be taken only once it has dropped.
    // With ECC_EN still set the port must open at once.
    task drop_isolation(string name, logic at_once);
      logic [63:0] dropped;
      pwr_iso_en = 1'b0;
      dropped = now;
      $display("[%0d] case %s: pwr_iso_en dropped", now, name);
      wait_answered(0, waiting_tickets, waiting_sectors, 2000, {"after isolation dropped in case ", name});
      foreach (waiting_tickets[i]) begin
        if (taken(0, waiting_tickets[i]) && accept_cycle(0, waiting_tickets[i]) <= dropped + 64'd1) begin
          fail($sformatf("case %s: channel 0 accepted its request for sector 0x%07h at cycle %0d, before the first edge with isolation off (cycle %0d)",
                         name, waiting_sectors[i], accept_cycle(0, waiting_tickets[i]), dropped + 64'd2));
        end
      end
      if (at_once && taken(0, waiting_tickets[0]) && accept_cycle(0, waiting_tickets[0]) > dropped + 64'(OWED_OPEN_CYCLES)) begin
        fail($sformatf("case %s: channel 0 took its first held request at cycle %0d, not within %0d cycles of the drop of pwr_iso_en (cycle %0d)",
                       name, accept_cycle(0, waiting_tickets[0]), OWED_OPEN_CYCLES, dropped));
      end
      check_status_read(name, dropped + 64'd2);
      $display("[%0d] case %s: channel 0 took the held requests at cycles %0d to %0d", now, name, accept_cycle(0, waiting_tickets[0]),
               accept_cycle(0, waiting_tickets[$]));
    endtask

    // Check the write that the controller applied at each sector's data column: its own data with a full mask, or a zero mask
    function void check_own_writes(string name, logic [28:0] sectors[$], logic [255:0] data[$], logic required, int zeros_expected);
      on_place_t place;
      int position;
      int zeros;
      zeros = 0;
      foreach (sectors[i]) begin
        place = on_place(sectors[i]);
        position = dram0.logged_write(place.row, place.data_col, owed_since);
        if (position < 0) begin
          if (required) begin
            fail($sformatf("case %s: no write reached row 0x%06h column %0d (sector 0x%07h) on channel 0", name, place.row, place.data_col,
                           sectors[i]));
          end
        end else if (dram0.written_mask(position) == '0) begin
          zeros++;
        end else if (dram0.written_mask(position) != FULL_MASK || dram0.written_data(position) != data[i]) begin
          fail($sformatf("case %s: the write of sector 0x%07h reached row 0x%06h column %0d at cycle %0d with mask 0x%08h and low word 0x%016h, not its own 0x%016h",
                         name, sectors[i], place.row, place.data_col, dram0.written_cycle(position), dram0.written_mask(position),
                         dram0.written_data(position)[63:0], data[i][63:0]));
        end
      end
      if (zeros != zeros_expected) begin
        fail($sformatf("case %s: %0d writes of channel 0 were completed with a zero mask, expected %0d", name, zeros, zeros_expected));
      end
    endfunction

    // Read sectors back on one channel and wait for every response
    task read_back(string name, logic [28:0] sectors[$], int ch = 0);
      int tickets[$];
      foreach (sectors[i]) tickets.push_back(push(ch, read_of(sectors[i])));
      wait_answered(ch, tickets, sectors, 1000, {"reading back case ", name});
      $display("[%0d] case %s: %0d sectors read back", now, name, sectors.size());
    endtask

    // Keep write beats owed to the controller under isolation, with a bypass write waiting at channel 0.
    // With bypass set, ECC_EN is cleared through channel 1, so that the waiting write takes the bypass once the beats have left.
    task beats_under_isolation(logic bypass);
      string name;
      string what;
      off_place_t place;
      logic [28:0] sectors[$];
      int position;
      int owed_position;
      on_place_t owed_place;
      if (bypass) begin
        name = "bypass_after_beats";
        what = "owed write beats under isolation, CTRL.ECC_EN cleared through channel 1, a bypass write waiting";
      end else begin
        name = "beats_under_isolation";
        what = "owed write beats under isolation with CTRL.ECC_EN 1, a bypass write waiting";
      end
      owed_start(name, what);
      hold_beats(name);

      // Present the bypass write at the closed port
      present_bypass(1, OWED_BYPASS_SECTOR);
      other_channel(name, bypass);
      hold_closed(name, OWED_ISOLATION_CYCLES);

      // Drop isolation and let the owed beats leave
      drop_isolation(name, !bypass);
      wait_quiet({"in case ", name});
      check_own_writes(name, owed_sectors, owed_data, 1'b1, 0);

      if (bypass) begin
        // Check the bypass write's beat behind the owed beats
        place = off_place(waiting_sectors[0]);
        position = dram0.logged_write(place.row, place.col, owed_since);
        if (position < 0) begin
          fail($sformatf("case %s: the bypass write never reached row 0x%06h column %0d", name, place.row, place.col));
        end else begin
          if (dram0.written_mask(position) != FULL_MASK || dram0.written_data(position) != waiting_data[0]) begin
            fail($sformatf("case %s: the bypass write reached row 0x%06h column %0d with mask 0x%08h and low word 0x%016h, not its own 0x%016h", name,
                           place.row, place.col, dram0.written_mask(position), dram0.written_data(position)[63:0], waiting_data[0][63:0]));
          end
          foreach (owed_sectors[i]) begin
            owed_place = on_place(owed_sectors[i]);
            owed_position = dram0.logged_write(owed_place.row, owed_place.data_col, owed_since);
            if (owed_position > position) begin
              fail($sformatf("case %s: the bypass write was applied at cycle %0d, ahead of the owed write of sector 0x%07h (cycle %0d)", name,
                             dram0.written_cycle(position), owed_sectors[i], dram0.written_cycle(owed_position)));
            end
          end
          $display("[%0d] case %s: bypass write applied at row 0x%06h column %0d at cycle %0d, after the owed beats", now, name, place.row,
                   place.col, dram0.written_cycle(position));
        end
        read_back(name, waiting_sectors);
        enable_ecc(1'b1);
      end else begin
        check_own_writes(name, waiting_writes, waiting_data, 1'b1, 0);
      end

      // Read every written sector back with ECC on
      sectors = resident_sectors;
      foreach (owed_sectors[i]) sectors.push_back(owed_sectors[i]);
      if (!bypass) sectors.push_back(waiting_sectors[0]);
      read_back(name, sectors);
      flush_and_check();
    endtask

    // Parity reads and data writes queued in the ECC domain under isolation, with parity data waiting in the shell,
    // and twelve bypass requests waiting at channel 0. With bypass set, ECC_EN is cleared through channel 1.
    task commands_under_isolation(logic bypass);
      string name;
      string what;
      on_place_t place;
      off_place_t off;
      logic [63:0] last_owed;
      logic [63:0] first_bypass;
      logic [63:0] cycle;
      logic [28:0] sectors[$];
      if (bypass) begin
        name = "bypass_after_commands";
        what = "owed parity reads and writes under isolation, CTRL.ECC_EN cleared through channel 1, bypass requests waiting";
      end else begin
        name = "commands_under_isolation";
        what = "owed parity reads and writes under isolation with CTRL.ECC_EN 1, bypass requests waiting";
      end
      owed_start(name, what);
      hold_commands(name, OWED_LATENCY, 1'b0);

      // Present the bypass requests at the closed port
      present_bypass(OWED_BYPASS_REQUESTS, OWED_BYPASS_SECTOR);
      other_channel(name, bypass);
      hold_closed(name, OWED_ISOLATION_CYCLES);

      // Drop isolation and let the queued bursts leave
      drop_isolation(name, !bypass);
      wait_quiet({"in case ", name});
      check_own_writes(name, owed_sectors, owed_data, 1'b1, 0);

      if (bypass) begin
        // Check that every bypass command follows the bursts of the held writes
        last_owed = '0;
        foreach (owed_sectors[i]) begin
          place = on_place(owed_sectors[i]);
          cycle = logged_at(0, 1'b1, place.row, place.data_col, owed_since);
          if (cycle > last_owed) last_owed = cycle;
          cycle = logged_at(0, 1'b0, place.row, place.parity_col, owed_since);
          if (cycle == '0) begin
            fail($sformatf("case %s: no parity read of row 0x%06h column %0d reached the controller", name, place.row, place.parity_col));
          end
          if (cycle > last_owed) last_owed = cycle;
        end
        first_bypass = '1;
        foreach (waiting_sectors[i]) begin
          off = off_place(waiting_sectors[i]);
          cycle = logged_at(0, i % 2 == 0, off.row, off.col, owed_since);
          if (cycle == '0) fail($sformatf("case %s: no bypass command reached row 0x%06h column %0d", name, off.row, off.col));
          else if (cycle < first_bypass) first_bypass = cycle;
        end
        if (first_bypass <= last_owed) begin
          fail($sformatf("case %s: a bypass command reached the controller at cycle %0d, before the last command of the held writes (cycle %0d)",
                         name, first_bypass, last_owed));
        end
        $display("[%0d] case %s: last command of the held writes at cycle %0d, first bypass command at cycle %0d", now, name, last_owed,
                 first_bypass);
        read_back(name, waiting_writes);
        enable_ecc(1'b1);
      end else begin
        check_own_writes(name, waiting_writes, waiting_data, 1'b1, 0);
      end

      // Read every sector of the groups back with ECC on
      sectors = resident_sectors;
      if (!bypass) begin
        foreach (waiting_sectors[i]) sectors.push_back(waiting_sectors[i]);
      end
      read_back(name, sectors);
      flush_and_check();
    endtask

    // Reset the ECC domain under isolation while it owes the controller beats or read data, with bypass requests waiting.
    // The shell must complete each owed write command with a zero mask, drop the reads' data, and then serve the bypass.
    task reset_under_isolation(logic commands, int length, int latency, logic hold_beat);
      string name;
      int owed;
      int zeros;
      int returns;
      int tickets[$];
      logic [28:0] sectors[$];
      logic [63:0] released;
      stimulus_t stimulus;
      string steps;
      if (commands) begin
        name = "reset_after_commands";
        steps = "commands_under_isolation";
      end else begin
        name = "reset_after_beats";
        steps = "beats_under_isolation";
      end
      owed_start(name, $sformatf("the steps of case %s, then pwr_ecc_rst_n low for %0d cycles under isolation, read latency %0d%s", steps,
                                 length, latency, hold_beat ? ", write data held until the reset" : ""));
      if (commands) hold_commands(name, latency, hold_beat);
      else hold_beats(name);
      present_bypass(commands ? OWED_BYPASS_REQUESTS : 1, OWED_BYPASS_SECTOR);
      hold_closed(name, OWED_RESET_DELAY);

      // Reset the domain with isolation on
      owed = dram0.owed;
      zeros = dram0.zero_mask_beats;
      returns = dram0.return_queue.size();
      $display("[%0d] case %s: %0d write commands owed a beat and %0d read beats due at the controller", now, name, owed, returns);
      pulse_reset(1'b0, 1'b1, length);
      released = now;
      set_controller(0, 100, 100, 100, latency, latency);

      // Wait for the held requests, still under isolation
      wait_answered(0, waiting_tickets, waiting_sectors, OWED_RESET_LIMIT, {"under isolation after the ECC-domain reset in case ", name});
      foreach (waiting_tickets[i]) begin
        if (taken(0, waiting_tickets[i]) && accept_cycle(0, waiting_tickets[i]) < released + 64'd3) begin
          fail($sformatf("case %s: channel 0 accepted its request for sector 0x%07h at cycle %0d, before the ECC-domain reset ended (cycle %0d)",
                         name, waiting_sectors[i], accept_cycle(0, waiting_tickets[i]), released + 64'd3));
        end
      end
      check_status_read(name, released + 64'd3);
      $display("[%0d] case %s: channel 0 took the held requests at cycles %0d to %0d", now, name, accept_cycle(0, waiting_tickets[0]),
               accept_cycle(0, waiting_tickets[$]));

      // Send bypass writes and reads after the reset, and read the held writes back
      for (int i = 0; i < OWED_BYPASS_REQUESTS; i++) begin
        sectors.push_back(OWED_BYPASS_SECTOR + 29'h80 + 29'(2 * i));
        if (i % 2 == 0) stimulus = write_of(sectors[$]);
        else stimulus = read_of(sectors[$]);
        tickets.push_back(push(0, stimulus));
      end
      foreach (waiting_writes[i]) begin
        sectors.push_back(waiting_writes[i]);
        tickets.push_back(push(0, read_of(waiting_writes[i])));
      end
      wait_answered(0, tickets, sectors, OWED_RESET_LIMIT, {"under isolation after the ECC-domain reset in case ", name});
      for (int waited = 0; waited < OWED_RESET_LIMIT && !dram_idle(0); waited++) tick();
      if (!dram_idle(0)) begin
        fail($sformatf("case %s: under isolation after the reset the controller still has %0d beats owed and %0d read beats waiting", name,
                       dram0.owed, dram0.return_queue.size()));
      end
      $display("[%0d] case %s: %0d bypass requests answered under isolation after the reset, %0d zero-mask beats", now, name, tickets.size(),
               dram0.zero_mask_beats - zeros);
      if (dram0.zero_mask_beats - zeros != owed) begin
        fail($sformatf("case %s: %0d zero-mask beats after the reset, expected one for each of the %0d write commands owed a beat", name,
                       dram0.zero_mask_beats - zeros, owed));
      end
      check_own_writes(name, owed_sectors, owed_data, 1'b0, owed);

      // Drop isolation and use the ECC path over the groups again
      pwr_iso_en = 1'b0;
      tick(4);
      $display("[%0d] case %s: pwr_iso_en dropped, groups written whole again with ECC on", now, name);
      sectors.delete();
      for (int g = 0; g < HELD_WRITES; g++) begin
        for (int slot = 0; slot < 8; slot++) begin
          sectors.push_back({HELD_BASE + 26'(g), 3'(slot)});
          write(0, sectors[$], random_data());
        end
      end
      wait_idle({"in case ", name});
      read_back(name, sectors);
      flush_and_check();
    endtask

    // Full writes answered on channel 1 while their data bursts wait in the ECC domain, isolation over them, then
    // CTRL.ECC_EN cleared through channel 0 and a bypass write offered at the ECC-off place of one of the waiting writes
    task bypass_behind_queued_bursts();
      string name;
      logic [2:0] slots[6] = '{3'd2, 3'd5, 3'd5, 3'd4, 3'd2, 3'd6};
      stimulus_t stimulus;
      on_place_t place;
      off_place_t target;
      logic [255:0] target_data;
      logic [255:0] stored;
      logic [63:0] held;
      logic [63:0] dropped;
      logic [63:0] cycle;
      logic [63:0] last_queued;
      logic [28:0] sectors[$];
      int tickets[$];
      int commands;
      int left;
      int position;
      int ctrl_ticket;
      int bypass_ticket;
      logic taken_early;
      name = "bypass_behind_queued_bursts";
      owed_start(name, "data bursts queued in the ECC domain of channel 1 under isolation, CTRL.ECC_EN cleared through channel 0, a bypass write to the place of one of them");

      // Make the lines resident
      for (int i = 0; i < HELD_WRITES; i++) begin
        resident_sectors.push_back({HELD_BASE + 26'(i), 3'd1});
        write(1, resident_sectors[i], random_data());
      end
      wait_written(1, resident_sectors);
      wait_quiet({"in case ", name});

      // Hold the command port while six writes are answered at dispatch
      held = now;
      owed_since = now;
      commands = dram1.commands;
      set_controller(1, 0, 100, 100, 10, 10);
      foreach (slots[i]) begin
        stimulus = write_of({HELD_BASE + 26'(i), slots[i]});
        owed_sectors.push_back({HELD_BASE + 26'(i), slots[i]});
        owed_data.push_back(stimulus.data);
        owed_tickets.push_back(push(1, stimulus));
      end
      wait_answered(1, owed_tickets, owed_sectors, 100, {"with the command port held in case ", name});

      // Raise isolation in the cycle after the last response
      pwr_iso_en = 1'b1;
      $display("[%0d] case %s: six writes answered %0d cycles into the hold, pwr_iso_en raised", now, name, now - held);
      if (dram1.commands != commands) begin
        fail($sformatf("case %s: the controller took %0d commands of channel 1 with its command port held", name, dram1.commands - commands));
      end

      // Open the command port under isolation, so that the shell's registers drain
      while (now - held < 64'(QUEUED_PORT_CYCLES)) tick();
      set_controller(1, 100, 100, 100, 10, 10);
      while (now - held < 64'(QUEUED_PORT_CYCLES + QUEUED_CTRL_DELAY)) tick();
      left = 0;
      foreach (owed_sectors[i]) begin
        place = on_place(owed_sectors[i]);
        if (logged(1, 1'b1, place.row, place.data_col)) left++;
      end
      target = off_place(QUEUED_BYPASS_SECTOR);
      place = on_place(owed_sectors[2]);
      $display("[%0d] case %s: command port open under isolation, %0d of the six data writes taken, %0d beats owed", now, name, left,
               dram1.owed);
      if (logged(1, 1'b1, place.row, place.data_col) || place.row != target.row || place.data_col != target.col) begin
        fail($sformatf("case %s: the data write of row 0x%06h column %0d does not wait in the ECC domain, so the case did not arise", name,
                       target.row, target.col));
      end

      // Clear ECC_EN through channel 0, then offer the bypass write on channel 1
      ctrl_ticket = push(0, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
      for (int waited = 0; waited < 100 && !taken(0, ctrl_ticket); waited++) tick();
      stimulus = write_of(QUEUED_BYPASS_SECTOR);
      target_data = stimulus.data;
      bypass_ticket = push(1, stimulus);
      for (int waited = 0; waited < 100 && !answered(0, ctrl_ticket); waited++) tick();
      if (!answered(0, ctrl_ticket)) fail($sformatf("case %s: the CTRL write on channel 0 has no response under isolation", name));
      $display("[%0d] case %s: CTRL.ECC_EN cleared through channel 0 under isolation, bypass write of row 0x%06h column %0d offered on channel 1",
               now, name, target.row, target.col);

      // Hold isolation with the bypass write at the port, and wait for its response if the port took it
      taken_early = 1'b0;
      for (int waited = 0; waited < QUEUED_LIMIT && (waited < QUEUED_OFFER_CYCLES || sb.outstanding(1) != 0); waited++) begin
        tick();
        if (taken(1, bypass_ticket) && !taken_early) begin
          fail($sformatf("case %s: channel 1 accepted the bypass write at cycle %0d under isolation while its ECC domain held queued bursts",
                         name, accept_cycle(1, bypass_ticket)));
          taken_early = 1'b1;
        end
      end

      // Drop isolation with no request outstanding and let the queued bursts leave
      pwr_iso_en = 1'b0;
      dropped = now;
      $display("[%0d] case %s: pwr_iso_en dropped", now, name);
      tickets.push_back(bypass_ticket);
      sectors.push_back(QUEUED_BYPASS_SECTOR);
      wait_answered(1, tickets, sectors, QUEUED_LIMIT, {"after isolation dropped in case ", name});
      wait_quiet({"in case ", name});

      // Every queued write must reach the controller with its own data before the port takes the bypass write
      last_queued = '0;
      foreach (owed_sectors[i]) begin
        place = on_place(owed_sectors[i]);
        cycle = logged_at(1, 1'b1, place.row, place.data_col, owed_since);
        if (cycle > last_queued) last_queued = cycle;
        position = dram1.logged_write(place.row, place.data_col, owed_since);
        if (position < 0) begin
          fail($sformatf("case %s: the write of sector 0x%07h never reached row 0x%06h column %0d", name, owed_sectors[i], place.row,
                         place.data_col));
        end else if (dram1.written_mask(position) != FULL_MASK || dram1.written_data(position) != owed_data[i]) begin
          fail($sformatf("case %s: the write of sector 0x%07h reached row 0x%06h column %0d with mask 0x%08h and low word 0x%016h, not its own 0x%016h",
                         name, owed_sectors[i], place.row, place.data_col, dram1.written_mask(position),
                         dram1.written_data(position)[63:0], owed_data[i][63:0]));
        end
      end
      if (taken(1, bypass_ticket) && !taken_early) begin
        if (accept_cycle(1, bypass_ticket) < last_queued || accept_cycle(1, bypass_ticket) <= dropped + 64'd1) begin
          fail($sformatf("case %s: channel 1 accepted the bypass write at cycle %0d, before the queued writes had reached the controller (cycle %0d) after isolation dropped (cycle %0d)",
                         name, accept_cycle(1, bypass_ticket), last_queued, dropped));
        end
        $display("[%0d] case %s: last queued write at the controller at cycle %0d, bypass write accepted at cycle %0d", now, name, last_queued,
                 accept_cycle(1, bypass_ticket));
      end

      // The place must keep the bypass write's data
      stored = dram_peek(1, target.row, target.col);
      if (stored != target_data) begin
        fail($sformatf("case %s: row 0x%06h column %0d holds low word 0x%016h once every burst has left, not the bypass write's 0x%016h", name,
                       target.row, target.col, stored[63:0], target_data[63:0]));
      end
      read_back(name, sectors, 1);

      // Read the other written sectors back with ECC on
      enable_ecc(1'b1);
      sectors = resident_sectors;
      foreach (owed_sectors[i]) begin
        if (i != 2) sectors.push_back(owed_sectors[i]);
      end
      read_back(name, sectors, 1);
      flush_and_check();
    endtask

    // Offer a bypass write and read of two sectors on both channels, behind an optional request of one channel,
    // and fail each request not answered within the bound
    task quiet_bypass(string name, string where, int first_channel, int first_ticket);
      int tickets0[$];
      int tickets1[$];
      logic [28:0] sectors0[$];
      logic [28:0] sectors1[$];
      logic [63:0] offered;
      logic [63:0] last;
      logic [28:0] sector;
      int count;
      offered = now;
      if (first_ticket > 0) begin
        if (first_channel == 0) tickets0.push_back(first_ticket);
        else tickets1.push_back(first_ticket);
        if (first_channel == 0) sectors0.push_back('0);
        else sectors1.push_back('0);
      end
      for (int i = 0; i < 2; i++) begin
        sector = QUIET_BYPASS_SECTOR + 29'(i);
        tickets0.push_back(push(0, write_of(sector)));
        tickets0.push_back(push(0, read_of(sector)));
        tickets1.push_back(push(1, write_of(sector)));
        tickets1.push_back(push(1, read_of(sector)));
        repeat (2) sectors0.push_back(sector);
        repeat (2) sectors1.push_back(sector);
      end
      wait_answered(0, tickets0, sectors0, QUIET_LIMIT, {where, " in case ", name});
      wait_answered(1, tickets1, sectors1, QUIET_LIMIT, {where, " in case ", name});
      foreach (tickets0[i]) begin
        if (answered(0, tickets0[i]) && response_cycle(0, tickets0[i]) > offered + 64'(QUIET_LIMIT)) begin
          fail($sformatf("case %s: channel 0: request for sector 0x%07h answered %0d cycles after it was offered %s, more than %0d", name,
                         sectors0[i], response_cycle(0, tickets0[i]) - offered, where, QUIET_LIMIT));
        end
      end
      foreach (tickets1[i]) begin
        if (answered(1, tickets1[i]) && response_cycle(1, tickets1[i]) > offered + 64'(QUIET_LIMIT)) begin
          fail($sformatf("case %s: channel 1: request for sector 0x%07h answered %0d cycles after it was offered %s, more than %0d", name,
                         sectors1[i], response_cycle(1, tickets1[i]) - offered, where, QUIET_LIMIT));
        end
      end
      last = '0;
      count = 0;
      foreach (tickets0[i]) begin
        if (answered(0, tickets0[i])) count++;
        if (answered(0, tickets0[i]) && response_cycle(0, tickets0[i]) > last) last = response_cycle(0, tickets0[i]);
      end
      foreach (tickets1[i]) begin
        if (answered(1, tickets1[i])) count++;
        if (answered(1, tickets1[i]) && response_cycle(1, tickets1[i]) > last) last = response_cycle(1, tickets1[i]);
      end
      $display("[%0d] case %s: %0d of %0d requests answered %s, the last %0d cycles after they were offered", now, name, count,
               tickets0.size() + tickets1.size(), where, last - offered);
    endtask

    // With both channels quiet and no burst queued, raise isolation, clear CTRL.ECC_EN under it, and check that bypass requests
    // still pass on both channels. Isolation rises some cycles after the last response, or in the cycle after it. A full write
    // is answered ahead of its beat, so that the domain's registered idle flag still shows it busy as isolation rises.
    task bypass_after_quiet_isolation();
      string name;
      string when;
      logic [28:0] sectors[$];
      int tickets[$];
      on_place_t place;
      logic [63:0] last_answer;
      int ctrl_ticket;
      int timing;
      int ctrl_channel;
      name = "bypass_after_quiet_isolation";
      for (int round = 0; round < 6; round++) begin
        timing = round / 2;
        ctrl_channel = round % 2;
        case (timing)
          0: when = "some cycles after the last response";
          1: when = "in the cycle after the last response, a read's";
          default: when = "in the cycle after the last response, a full write's";
        endcase
        owed_start(name, $sformatf("round %0d, isolation raised %s, CTRL.ECC_EN cleared through channel %0d under it", round, when,
                                   ctrl_channel));

        // Write the sectors, then read them, so that no burst is queued once the reads are answered
        sectors.delete();
        for (int g = 0; g < QUIET_GROUPS; g++) sectors.push_back({QUIET_BASE + 26'(g), 3'(g)});
        for (int ch = 0; ch < 2; ch++) begin
          foreach (sectors[i]) write(ch, sectors[i], random_data());
        end
        wait_quiet({"in case ", name});
        tickets.delete();
        foreach (sectors[i]) begin
          tickets.push_back(push(0, read_of(sectors[i])));
          tickets.push_back(push(1, read_of(sectors[i])));
        end

        // End with a full write on each channel to a resident line
        if (timing == 2) begin
          wait_quiet({"in case ", name});
          owed_since = now;
          tickets.delete();
          tickets.push_back(push(0, write_of(sectors[QUIET_GROUPS - 1])));
          tickets.push_back(push(1, write_of(sectors[QUIET_GROUPS - 1])));
        end

        // Raise isolation once no request is outstanding
        if (timing == 0) begin
          wait_quiet({"in case ", name});
          tick(QUIET_SETTLE);
        end else begin
          for (int waited = 0; waited < 200 && (fabric_busy(0) || fabric_busy(1)); waited++) tick();
          last_answer = '0;
          foreach (tickets[i]) begin
            if (response_cycle(i % 2, tickets[i]) > last_answer) last_answer = response_cycle(i % 2, tickets[i]);
          end
          if (last_answer != now) begin
            fail($sformatf("case %s: the last request was answered at cycle %0d, not in the cycle before pwr_iso_en rises (cycle %0d), so the case did not arise",
                           name, last_answer, now));
          end
        end
        pwr_iso_en = 1'b1;
        $display("[%0d] case %s: pwr_iso_en raised", now, name);

        // The write bursts must have reached the controller, with their beats, by the edge that first samples isolation
        if (timing == 2) begin
          tick();
          place = on_place(sectors[QUIET_GROUPS - 1]);
          for (int ch = 0; ch < 2; ch++) begin
            if (logged_at(ch, 1'b1, place.row, place.data_col, owed_since) == '0 || !dram_idle(ch)) begin
              fail($sformatf("case %s: channel %0d: the last write's command or beat had not reached the controller when isolation took effect, so the case did not arise",
                             name, ch));
            end
          end
        end

        // Clear ECC_EN under isolation, then offer bypass requests on both channels
        ctrl_ticket = push(ctrl_channel, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
        for (int waited = 0; waited < 100 && !taken(ctrl_channel, ctrl_ticket); waited++) tick();
        quiet_bypass(name, "under isolation", ctrl_channel, ctrl_ticket);

        // Drop isolation with no request outstanding; the ports must still take bypass requests
        for (int waited = 0; waited < QUEUED_LIMIT && (sb.outstanding(0) != 0 || sb.outstanding(1) != 0); waited++) tick();
        pwr_iso_en = 1'b0;
        $display("[%0d] case %s: pwr_iso_en dropped", now, name);
        tick(2);
        quiet_bypass(name, "after isolation dropped", 0, 0);
      end
    endtask

    // Dirty parity lines on channel 0, CMD.FLUSH through channel 1 under isolation or in the cycles before it, then
    // CTRL.ECC_EN cleared through channel 1 and a bypass write offered on channel 0 at the parity place of one dirty line
    task flush_under_isolation_bypass();
      string name;
      string when;
      string outcome;
      stimulus_t stimulus;
      on_place_t place;
      off_place_t target;
      logic [28:0] target_sector;
      logic [255:0] target_data;
      logic [255:0] stored;
      logic [31:0] status;
      logic [28:0] sectors[$];
      int tickets[$];
      logic [63:0] dirtied;
      logic [63:0] sampled;
      logic [63:0] dropped;
      logic [63:0] offered;
      logic [63:0] accepted;
      logic [63:0] cycle;
      logic [63:0] last_writeback;
      int lead;
      int cmd_ticket;
      int ctrl_ticket;
      int bypass_ticket;
      int early_writebacks;
      int late_writebacks;
      int polls;
      int position;
      logic taken_early;
      name = "flush_under_isolation_bypass";

      // Take the ECC-off place of one line's parity sector
      place = on_place({WALK_BASE + 26'(WALK_TARGET), 3'd0});
      target_sector = {place.row[22:0], place.parity_col};
      target = off_place(target_sector);

      // Round 0 flushes under isolation, rounds 1 to 4 take the CMD write 0 to 3 cycles before the edge that first
      // samples pwr_iso_en high, and round 5 lets the walk end before isolation
      for (int round = 0; round < 6; round++) begin
        lead = round - 1;
        if (round == 0) when = "4 cycles after the edge that first samples pwr_iso_en high";
        else if (round == 5) when = "and its walk over before pwr_iso_en rises";
        else when = $sformatf("%0d cycles before the edge that first samples pwr_iso_en high", lead);
        owed_start(name, $sformatf("round %0d, CMD.FLUSH taken on channel 1 %s", round, when));

        // Make the lines resident, then dirty them again with full writes
        sectors.delete();
        for (int g = 0; g < WALK_GROUPS; g++) begin
          sectors.push_back({WALK_BASE + 26'(g), 3'd1});
          write(0, sectors[g], random_data());
        end
        wait_written(0, sectors);
        for (int g = 0; g < WALK_GROUPS; g++) write(0, {WALK_BASE + 26'(g), 3'(g + 2)}, random_data());
        wait_quiet({"in case ", name});
        dirtied = now;

        // Line up the CMD write with the edge that first samples pwr_iso_en high
        if (round == 0) begin
          pwr_iso_en = 1'b1;
          sampled = now + 1;
          tick(4);
          cmd_ticket = push(1, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0));
        end else if (round == 5) begin
          cmd_ticket = push(1, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0));
          for (int waited = 0; waited < WALK_CYCLES && !answered(1, cmd_ticket); waited++) tick();
          while (now < accept_cycle(1, cmd_ticket) + 64'(WALK_CYCLES)) tick();
          wait_quiet({"after the flush in case ", name});
          polls = 0;
          do begin
            cfg_read(1, REG_STATUS, status);
            polls++;
          end while (status[3:2] != 2'b11 && polls < 50);
          if (status[3:2] != 2'b11) fail($sformatf("case %s: STATUS 0x%08h does not show both channels clean after the flush", name, status));
          pwr_iso_en = 1'b1;
          sampled = now + 1;
        end else begin
          cmd_ticket = push(1, request(OP_CFG_WRITE, register_addr(REG_CMD), 256'(1), '0));
          if (lead > 0) tick(lead);
          pwr_iso_en = 1'b1;
          sampled = now + 1;
        end
        for (int waited = 0; waited < 20 && !taken(1, cmd_ticket); waited++) tick();
        if (!taken(1, cmd_ticket)
            || (round == 0 && accept_cycle(1, cmd_ticket) != sampled + 64'd4)
            || (round >= 1 && round <= 4 && accept_cycle(1, cmd_ticket) != sampled - 64'(lead))) begin
          fail($sformatf("case %s: channel 1 took the CMD write at cycle %0d, pwr_iso_en first sampled high at cycle %0d, so the round did not arise",
                         name, accept_cycle(1, cmd_ticket), sampled));
        end
        $display("[%0d] case %s: CMD.FLUSH taken at cycle %0d, pwr_iso_en first sampled high at cycle %0d", now, name,
                 accept_cycle(1, cmd_ticket), sampled);

        // Let the walk end under isolation, so that the write-backs are queued before ECC_EN is cleared
        if (round != 5) begin
          while (now < accept_cycle(1, cmd_ticket) + 64'(WALK_CYCLES)) tick();
        end else begin
          tick(4);
        end

        // Clear ECC_EN through channel 1, then offer the bypass write on channel 0
        ctrl_ticket = push(1, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
        for (int waited = 0; waited < 100 && !taken(1, ctrl_ticket); waited++) tick();
        stimulus = write_of(target_sector);
        target_data = stimulus.data;
        offered = now;
        bypass_ticket = push(0, stimulus);
        for (int waited = 0; waited < 100 && !answered(1, ctrl_ticket); waited++) tick();
        if (!answered(1, ctrl_ticket)) fail($sformatf("case %s: the CTRL write on channel 1 has no response under isolation", name));

        // Hold isolation with the bypass write offered, and wait for its response if the port took it
        for (int waited = 0; waited < WALK_DRAIN_LIMIT && (now < offered + 64'(WALK_OFFER_CYCLES) || sb.outstanding(0) != 0); waited++) tick();
        taken_early = taken(0, bypass_ticket);

        // Drop isolation with no request outstanding and let the queued bursts leave
        pwr_iso_en = 1'b0;
        dropped = now;
        tickets.delete();
        tickets.push_back(bypass_ticket);
        sectors.delete();
        sectors.push_back(target_sector);
        wait_answered(0, tickets, sectors, WALK_DRAIN_LIMIT, {"after isolation dropped in case ", name});
        tickets.delete();
        tickets.push_back(cmd_ticket);
        tickets.push_back(ctrl_ticket);
        sectors.push_back('0);
        wait_answered(1, tickets, sectors, WALK_DRAIN_LIMIT, {"after isolation dropped in case ", name});
        wait_quiet({"in case ", name});
        accepted = accept_cycle(0, bypass_ticket);

        // Every dirty line must be written back, and ahead of the bypass write
        early_writebacks = 0;
        late_writebacks = 0;
        last_writeback = '0;
        for (int g = 0; g < WALK_GROUPS; g++) begin
          place = on_place({WALK_BASE + 26'(g), 3'd0});

          // Find the line's write-back in the write log, passing over the bypass write
          position = dram0.logged_write(place.row, place.parity_col, dirtied);
          while (position >= 0 && dram0.written_data(position) == target_data) begin
            position = dram0.logged_write(place.row, place.parity_col, dram0.written_cycle(position));
          end
          if (position < 0) begin
            fail($sformatf("case %s: the dirty line of group 0x%07h was never written back to row 0x%06h column %0d", name,
                           WALK_BASE + 26'(g), place.row, place.parity_col));
          end else if (dram0.written_cycle(position) > dropped) begin
            late_writebacks++;
          end else begin
            early_writebacks++;
          end

          // The first write command at the place must come ahead of the bypass write
          cycle = logged_at(0, 1'b1, place.row, place.parity_col, dirtied);
          if (cycle > last_writeback) last_writeback = cycle;
          if (taken(0, bypass_ticket) && cycle >= accepted) begin
            fail($sformatf("case %s: the first write to row 0x%06h column %0d (group 0x%07h) reached the controller at cycle %0d, not before channel 0 accepted the bypass write at cycle %0d",
                           name, place.row, place.parity_col, WALK_BASE + 26'(g), cycle, accepted));
          end
        end

        // The flush of rounds 0 to 4 leaves its write-backs queued under isolation, which closes the port, and the walk of
        // round 5 ends before isolation, which leaves the port open
        if (round != 5 && taken_early) begin
          fail($sformatf("case %s: channel 0 accepted the bypass write at cycle %0d under isolation, with the flush's write-backs queued in the ECC domain",
                         name, accepted));
        end
        if (round == 5 && early_writebacks != WALK_GROUPS) begin
          fail($sformatf("case %s: only %0d write-backs reached the controller before isolation, so the round did not arise", name, early_writebacks));
        end
        if (round == 5 && (!taken_early || accepted > offered + 64'(WALK_LIMIT))) begin
          fail($sformatf("case %s: with no write-back waiting, channel 0 took the bypass write %0d cycles after it was offered under isolation, more than %0d",
                         name, taken(0, bypass_ticket) ? accepted - offered : now - offered, WALK_LIMIT));
        end

        // The place must keep the bypass write's data
        stored = dram_peek(0, target.row, target.col);
        if (stored != target_data) begin
          fail($sformatf("case %s: row 0x%06h column %0d holds low word 0x%016h once every burst has left, not the bypass write's 0x%016h", name,
                         target.row, target.col, stored[63:0], target_data[63:0]));
        end
        outcome = taken_early ? $sformatf("under isolation, %0d cycles after it was offered", accepted - offered)
                              : $sformatf("%0d cycles after isolation dropped", accepted - dropped);
        $display("[%0d] case %s: round %0d, CMD answered at cycle %0d, isolation dropped at cycle %0d, %0d write-backs before it and %0d after, the last at cycle %0d, bypass write of row 0x%06h column %0d accepted at cycle %0d, %s",
                 now, name, round, response_cycle(1, cmd_ticket), dropped + 64'd1, early_writebacks, late_writebacks, last_writeback,
                 target.row, target.col, accepted, outcome);
      end
    endtask

    // Raise isolation offset edges after a held controller port of channel 0 opens, while the ECC domain passes the
    // write commands (or beats) of six answered writes into the shell, and return how many it had passed by that edge
    task transfer_round(logic beats, int offset, output int passed_commands, output int passed_beats);
      string name;
      string burst;
      string port;
      logic [2:0] slots[6] = '{3'd2, 3'd3, 3'd5, 3'd6, 3'd2, 3'd4};
      logic [28:0] sectors[$];
      off_place_t place;
      on_place_t owed_place;
      logic [63:0] opened;
      logic [63:0] sampled;
      logic [63:0] dropped;
      logic [63:0] cycle;
      logic [63:0] earliest;
      int commands_before;
      int beats_before;
      int sampled_beats;
      int bypass_writes;
      int held_commands;
      int held_beats;
      int taken_count;
      int position;
      logic owed;
      name = "isolation_at_transfer";
      burst = beats ? "beats" : "commands";
      port = beats ? "write data" : "command";
      owed_start(name, $sformatf("write %s of the ECC domain, pwr_iso_en first sampled high %0d edges after the %s port opens", burst,
                                 offset, port));

      // Make the lines resident
      for (int i = 0; i < HELD_WRITES; i++) begin
        resident_sectors.push_back({HELD_BASE + 26'(i), 3'd1});
        write(0, resident_sectors[i], random_data());
      end
      wait_written(0, resident_sectors);
      wait_quiet({"in case ", name});

      // Hold the ports while six writes are answered
      owed_since = now;
      commands_before = dram0.write_commands;
      beats_before = dram0.beats;
      set_controller(0, beats ? 100 : 0, 0, 100, 10, 10);
      foreach (slots[i]) owed_write({HELD_BASE + 26'(i), slots[i]});
      wait_answered(0, owed_tickets, owed_sectors, 100, {"with the controller ports held in case ", name});
      tick(TRANSFER_SETTLE);
      if (dram0.write_commands - commands_before != (beats ? HELD_WRITES : 0) || dram0.beats != beats_before) begin
        fail($sformatf("case %s: %0d write commands and %0d beats taken before the port opens, so the case did not arise", name,
                       dram0.write_commands - commands_before, dram0.beats - beats_before));
      end

      // Open the held port, and raise isolation so that the edge that first samples it comes offset edges later
      if (offset < 0) begin
        pwr_iso_en = 1'b1;
        tick(-offset);
      end
      set_controller(0, 100, beats ? 100 : 0, 100, 10, 10);
      opened = now + 1;
      if (offset > 0) tick(offset);
      pwr_iso_en = 1'b1;
      sampled = opened + 64'(offset);
      while (now < sampled) tick();
      sampled_beats = dram0.beats;

      // Offer bypass requests from the first cycle of isolation, then open every port under it
      present_bypass(2, OWED_BYPASS_SECTOR);
      tick(TRANSFER_OPEN_DELAY);
      set_controller(0, 100, 100, 100, 10, 10);

      // Wait until no request is outstanding and the port has taken all or none of the offered requests
      for (int waited = 0; waited < TRANSFER_LIMIT; waited++) begin
        taken_count = taken(0, status_ticket) ? 1 : 0;
        foreach (waiting_tickets[i]) begin
          if (taken(0, waiting_tickets[i])) taken_count++;
        end
        if (now >= sampled + 64'(TRANSFER_ISOLATION_CYCLES) && sb.outstanding(0) == 0
            && (taken_count == 0 || taken_count == waiting_tickets.size() + 1)) begin
          break;
        end
        tick();
      end

      // Count what the domain had passed into the shell by the edge that first sampled isolation, since the shell's
      // registers drain under isolation, and what of it reached the controller after that edge
      passed_commands = 0;
      held_commands = 0;
      foreach (owed_sectors[i]) begin
        owed_place = on_place(owed_sectors[i]);
        cycle = logged_at(0, 1'b1, owed_place.row, owed_place.data_col, owed_since);
        if (cycle != '0) passed_commands++;
        if (cycle > sampled) held_commands++;
      end
      place = off_place(waiting_writes[0]);
      bypass_writes = logged(0, 1'b1, place.row, place.col) ? 1 : 0;
      passed_beats = dram0.beats - beats_before - bypass_writes;
      held_beats = dram0.beats - sampled_beats - bypass_writes;
      owed = passed_commands > passed_beats;
      pwr_iso_en = 1'b0;
      dropped = now;
      $display("[%0d] case %s: port open at cycle %0d, isolation from cycle %0d with %0d commands and %0d beats passed into the shell, %0d and %0d of them taken under isolation, pwr_iso_en dropped",
               now, name, opened, sampled, passed_commands, passed_beats, held_commands, held_beats);

      // Check that no more than the shell's two entries of each register reach the controller under isolation
      if (held_commands > 2 || held_beats > 2) begin
        fail($sformatf("case %s: %0d write commands and %0d beats of the ECC domain reached the controller under isolation, more than the shell's registers hold",
                       name, held_commands, held_beats));
      end

      // Check that the port takes nothing under isolation while the domain owes beats
      wait_answered(0, waiting_tickets, waiting_sectors, TRANSFER_LIMIT, {"after isolation dropped in case ", name});
      earliest = owed ? dropped + 64'd2 : '0;
      foreach (waiting_tickets[i]) begin
        if (taken(0, waiting_tickets[i]) && accept_cycle(0, waiting_tickets[i]) < earliest) begin
          fail($sformatf("case %s: channel 0 accepted its request for sector 0x%07h at cycle %0d under isolation while its ECC domain owed %0d beats",
                         name, waiting_sectors[i], accept_cycle(0, waiting_tickets[i]), passed_commands - passed_beats));
        end
      end
      check_status_read(name, earliest);
      $display("[%0d] case %s: channel 0 took the offered requests at cycles %0d to %0d, with %0d beats owed as isolation rose", now,
               name, accept_cycle(0, waiting_tickets[0]), accept_cycle(0, status_ticket), passed_commands - passed_beats);
      wait_quiet({"in case ", name});

      // Check that every write reaches its own place with its own data
      check_own_writes(name, owed_sectors, owed_data, 1'b1, 0);
      if (accept_cycle(0, waiting_tickets[0]) <= dropped) begin
        place = off_place(waiting_writes[0]);
        position = dram0.logged_write(place.row, place.col, owed_since);
        if (position < 0 || dram0.written_mask(position) != FULL_MASK || dram0.written_data(position) != waiting_data[0]) begin
          fail($sformatf("case %s: the bypass write taken under isolation did not reach row 0x%06h column %0d with its own data", name,
                         place.row, place.col));
        end
      end else begin
        check_own_writes(name, waiting_writes, waiting_data, 1'b1, 0);
      end

      // Read the written sectors back with ECC on
      sectors = resident_sectors;
      foreach (owed_sectors[i]) sectors.push_back(owed_sectors[i]);
      read_back(name, sectors);
    endtask

    // Sweep the edge of isolation over the domain's command and beat transfers
    task isolation_at_transfer();
      int passed_commands;
      int passed_beats;
      int passed;
      int fewest;
      int most;
      string burst;
      for (int beats = 0; beats < 2; beats++) begin
        burst = beats == 1 ? "beats" : "commands";
        fewest = HELD_WRITES;
        most = 0;
        for (int offset = TRANSFER_FIRST_OFFSET; offset <= TRANSFER_LAST_OFFSET; offset++) begin
          transfer_round(beats == 1, offset, passed_commands, passed_beats);
          passed = beats == 1 ? passed_beats : passed_commands;
          if (passed < fewest) fewest = passed;
          if (passed > most) most = passed;
        end
        if (most - fewest < 2) begin
          fail($sformatf("case isolation_at_transfer: isolation found the ECC domain with %0d to %0d write %s passed into the shell, so the case did not arise",
                         fewest, most, burst));
        end
      end
      flush_and_check();
    endtask

    // Let a full write's parity data return to a channel that owes nothing else, raise isolation delay edges after that
    // data, clear CTRL.ECC_EN through the other channel, and check that the channel takes bypass requests under isolation
    task fill_round(int ch, int delay);
      string name;
      stimulus_t stimulus;
      on_place_t place;
      logic [28:0] sectors[$];
      logic [255:0] written_data[$];
      int tickets[$];
      int write_ticket;
      int ctrl_ticket;
      int other;
      int accepted;
      int answers;
      logic [63:0] written;
      logic [63:0] returned;
      logic [63:0] sampled;
      logic [63:0] offered;
      logic [63:0] parity_cycle;
      logic [63:0] data_cycle;
      logic [63:0] last_answer;
      name = "isolation_after_fill";
      other = 1 - ch;

      // Both channels use one map, so the write misses on cache index 0 of either channel after a block reset
      place = on_place(AFTER_FILL_SECTOR);
      owed_start(name, $sformatf("channel %0d, pwr_iso_en first sampled high %0d edges after a fill's parity data, CTRL.ECC_EN cleared through channel %0d",
                                 ch, delay, other));

      // Take a full write whose parity line is not resident, and hold its parity data at the controller
      set_parity_latency(AFTER_FILL_PARITY_LATENCY);
      stimulus = write_of(AFTER_FILL_SECTOR);
      write_ticket = push(ch, stimulus);
      for (int waited = 0; waited < AFTER_FILL_LIMIT && !taken(ch, write_ticket); waited++) tick();
      written = accept_cycle(ch, write_ticket);
      for (int waited = 0; waited < AFTER_FILL_LIMIT && sb.returned_at(ch, 1'b1, AFTER_FILL_SECTOR) <= written; waited++) tick();
      returned = sb.returned_at(ch, 1'b1, AFTER_FILL_SECTOR);
      set_parity_latency(-1);

      // Check that the channel holds no request and owes no burst once the parity data is back
      parity_cycle = logged_at(ch, 1'b0, place.row, place.parity_col, written);
      data_cycle = logged_at(ch, 1'b1, place.row, place.data_col, written);
      $display("[%0d] case %s: write of 0x%09h taken at cycle %0d, answered %0d cycles later, parity read of row 0x%06h column %0d and data write of column %0d at %0d and %0d, parity data at %0d",
               now, name, sector_addr(AFTER_FILL_SECTOR), written, response_cycle(ch, write_ticket) - written, place.row,
               place.parity_col, place.data_col, parity_cycle - written, data_cycle - written, returned - written);
      if (returned <= written || now != returned || !answered(ch, write_ticket) || parity_cycle == '0 || data_cycle == '0
          || !dram_idle(ch) || sb.outstanding(ch) != 0 || queued(ch) != 0) begin
        fail($sformatf("case %s: channel %0d still holds a request, burst or read when the parity data returns, so the case did not arise",
                       name, ch));
      end

      // Raise isolation so that the edge delay edges after the parity data samples it first
      if (delay > 1) tick(delay - 1);
      pwr_iso_en = 1'b1;
      sampled = now + 1;
      tick(AFTER_FILL_CTRL_DELAY);

      // Clear ECC_EN through the other channel
      ctrl_ticket = push(other, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
      for (int waited = 0; waited < AFTER_FILL_LIMIT && !answered(other, ctrl_ticket); waited++) tick();
      if (!answered(other, ctrl_ticket)) begin
        fail($sformatf("case %s: the CTRL write on channel %0d has no response %0d cycles after it was offered under isolation", name, other,
                       AFTER_FILL_LIMIT));
      end

      // Offer a bypass write and read of two sectors under isolation
      offered = now;
      for (int i = 0; i < 2; i++) begin
        stimulus = write_of(AFTER_FILL_BYPASS_SECTOR + 29'(i));
        written_data.push_back(stimulus.data);
        tickets.push_back(push(ch, stimulus));
        tickets.push_back(push(ch, read_of(AFTER_FILL_BYPASS_SECTOR + 29'(i))));
        repeat (2) sectors.push_back(AFTER_FILL_BYPASS_SECTOR + 29'(i));
      end
      for (int waited = 0; waited < AFTER_FILL_LIMIT; waited++) begin
        answers = 0;
        foreach (tickets[i]) begin
          if (answered(ch, tickets[i])) answers++;
        end
        if (answers == tickets.size()) break;
        tick();
      end

      // Every bypass request must be taken and answered under isolation, and each read must return its write's data
      accepted = 0;
      answers = 0;
      last_answer = '0;
      foreach (tickets[i]) begin
        if (taken(ch, tickets[i])) accepted++;
        if (answered(ch, tickets[i])) answers++;
        if (answered(ch, tickets[i]) && response_cycle(ch, tickets[i]) > last_answer) last_answer = response_cycle(ch, tickets[i]);
      end
      if (answers != tickets.size()) begin
        fail($sformatf("case %s: channel %0d took %0d and answered %0d of %0d bypass requests in the %0d cycles after they were offered under isolation, although it held no request and owed no burst once its parity data returned at cycle %0d (pwr_iso_en first sampled high at cycle %0d)",
                       name, ch, accepted, answers, tickets.size(), AFTER_FILL_LIMIT, returned, sampled));
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (response_data(ch, tickets[2 * i + 1]) != written_data[i]) begin
            fail($sformatf("case %s: channel %0d: the bypass read of sector 0x%07h under isolation returned low word 0x%016h, not the written 0x%016h",
                           name, ch, sectors[2 * i], response_data(ch, tickets[2 * i + 1])[63:0], written_data[i][63:0]));
          end
        end
        $display("[%0d] case %s: channel %0d answered %0d bypass requests under isolation, the last %0d cycles after they were offered", now,
                 name, ch, answers, last_answer - offered);
      end

      // Drop isolation with no request outstanding, then read the write back with ECC on
      for (int waited = 0; waited < QUEUED_LIMIT && sb.outstanding(ch) != 0; waited++) tick();
      pwr_iso_en = 1'b0;
      $display("[%0d] case %s: pwr_iso_en dropped", now, name);
      wait_answered(ch, tickets, sectors, QUEUED_LIMIT, {"after isolation dropped in case ", name});
      wait_quiet({"in case ", name});
      enable_ecc(1'b1);
      sectors.delete();
      sectors.push_back(AFTER_FILL_SECTOR);
      read_back(name, sectors, ch);
    endtask

    // Sweep the edge of isolation after the parity data on both channels
    task isolation_after_fill();
      for (int ch = 0; ch < 2; ch++) begin
        for (int delay = AFTER_FILL_FIRST_DELAY; delay <= AFTER_FILL_LAST_DELAY; delay++) fill_round(ch, delay);
      end
      flush_and_check();
    endtask

    // Take an ECC-on write of a sector whose parity line is resident, raise isolation offset edges after the edge that
    // transfers its response, clear CTRL.ECC_EN through the other channel, and offer a bypass write and read at the
    // write's data column. With held set, the controller holds its command port while two full writes of the same
    // group fill the shell's command register, so the write's burst is still queued in the partition as isolation rises.
    task pipeline_round(int ch, logic partial, logic held, int offset);
      string name;
      string kind;
      string outcome;
      stimulus_t stimulus;
      on_place_t place;
      on_place_t filler_place;
      off_place_t target;
      logic [28:0] target_sector;
      logic [28:0] sectors[$];
      logic [28:0] fillers[$];
      logic [255:0] old_data;
      logic [255:0] expected;
      logic [255:0] bypass_data;
      logic [255:0] stored;
      logic [255:0] applied;
      logic [31:0] applied_mask;
      logic [63:0] since;
      logic [63:0] written;
      logic [63:0] answered_at;
      logic [63:0] sampled;
      logic [63:0] offered;
      logic [63:0] dropped;
      logic [63:0] command_cycle;
      logic [63:0] applied_at;
      int tickets[$];
      int write_ticket;
      int ctrl_ticket;
      int bypass_ticket;
      int read_ticket;
      int other;
      int position;
      int passed;
      logic left;
      logic taken_early;
      name = "isolation_in_pipeline";
      kind = partial ? "partial" : "full";
      other = 1 - ch;
      place = on_place(PIPELINE_SECTOR);
      target_sector = {place.row[22:0], place.data_col};
      target = off_place(target_sector);
      fillers.push_back({PIPELINE_SECTOR[28:3], 3'd5});
      fillers.push_back({PIPELINE_SECTOR[28:3], 3'd6});
      owed_start(name, $sformatf("channel %0d, a %s write%s, pwr_iso_en first sampled high %0d edges after its response, CTRL.ECC_EN cleared through channel %0d",
                                 ch, kind, held ? " queued behind a held command port" : "", offset, other));

      // Write the sector whole, so that its line is resident and its old data known
      stimulus = write_of(PIPELINE_SECTOR);
      old_data = stimulus.data;
      sectors.push_back(PIPELINE_SECTOR);
      void'(push(ch, stimulus));
      wait_written(ch, sectors);
      wait_quiet({"in case ", name});

      // Take the write, behind two full writes that fill the shell's command register if held. A partial write's
      // old-sector read must reach the controller first, or the write could not be answered.
      since = now;
      stimulus = partial ? partial_of(PIPELINE_SECTOR) : write_of(PIPELINE_SECTOR);
      expected = (old_data & ~mask_bits(stimulus.mask)) | (stimulus.data & mask_bits(stimulus.mask));
      if (held && !partial) begin
        set_controller(ch, 0, 100, 100, 10, 10);
        foreach (fillers[i]) void'(push(ch, write_of(fillers[i])));
      end
      write_ticket = push(ch, stimulus);
      if (held && partial) begin
        for (int waited = 0; waited < PIPELINE_LIMIT && logged_at(ch, 1'b0, place.row, place.data_col, since) == '0; waited++) tick();
        set_controller(ch, 0, 100, 100, 10, 10);
        foreach (fillers[i]) void'(push(ch, write_of(fillers[i])));
      end

      // Raise isolation offset edges after the write's response, with no request outstanding
      for (int waited = 0; waited < PIPELINE_LIMIT && (!answered(ch, write_ticket) || queued(ch) != 0); waited++) tick();
      written = accept_cycle(ch, write_ticket);
      answered_at = response_cycle(ch, write_ticket);
      while (now < answered_at + 64'(offset) - 1) tick();
      if (!answered(ch, write_ticket) || now != answered_at + 64'(offset) - 1 || sb.outstanding(0) != 0 || sb.outstanding(1) != 0) begin
        fail($sformatf("case %s: a request is still outstanding at cycle %0d, so pwr_iso_en may not rise and the round did not arise", name, now));
      end
      pwr_iso_en = 1'b1;
      sampled = now + 1;
      tick();

      // Note whether the write's command and beat had reached the controller by the edge that first samples isolation
      command_cycle = logged_at(ch, 1'b1, place.row, place.data_col, since);
      left = command_cycle != '0 && dram_idle(ch);
      tick();

      // Open the held port under isolation, so that the shell's command register drains and the write stays in the partition
      if (held) begin
        tick(PIPELINE_HOLD_CYCLES);
        set_controller(ch, 100, 100, 100, 10, 10);
        passed = 0;
        for (int waited = 0; waited < PIPELINE_LIMIT && passed < fillers.size(); waited++) begin
          tick();
          passed = 0;
          foreach (fillers[i]) begin
            filler_place = on_place(fillers[i]);
            if (logged_at(ch, 1'b1, filler_place.row, filler_place.data_col, since) != '0) passed++;
          end
        end
        tick(PIPELINE_HOLD_CYCLES);
        if (passed != fillers.size() || logged_at(ch, 1'b1, place.row, place.data_col, since) != '0) begin
          fail($sformatf("case %s: channel %0d: %0d of the two earlier writes reached the controller under isolation, and the %s write's command %s, so the round did not arise",
                         name, ch, passed, kind, logged_at(ch, 1'b1, place.row, place.data_col, since) != '0 ? "did too" : "did not"));
        end
      end

      // Clear ECC_EN through the other channel, then offer a bypass write and read at the write's data column
      ctrl_ticket = push(other, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
      for (int waited = 0; waited < PIPELINE_LIMIT && !taken(other, ctrl_ticket); waited++) tick();
      stimulus = write_of(target_sector);
      bypass_data = stimulus.data;
      offered = now;
      bypass_ticket = push(ch, stimulus);
      read_ticket = push(ch, read_of(target_sector));

      // Hold isolation until the bypass requests are answered or the limit passes, and drop it with none outstanding
      for (int waited = 0; waited < PIPELINE_LIMIT; waited++) begin
        if (answered(other, ctrl_ticket) && answered(ch, bypass_ticket) && answered(ch, read_ticket)) break;
        if (now >= offered + 64'(PIPELINE_OFFER_CYCLES) && sb.outstanding(0) == 0 && sb.outstanding(1) == 0) break;
        tick();
      end
      if (!answered(other, ctrl_ticket)) fail($sformatf("case %s: the CTRL write on channel %0d has no response under isolation", name, other));
      taken_early = taken(ch, bypass_ticket);
      pwr_iso_en = 1'b0;
      dropped = now;
      tickets.push_back(bypass_ticket);
      tickets.push_back(read_ticket);
      sectors.delete();
      repeat (2) sectors.push_back(target_sector);
      wait_answered(ch, tickets, sectors, PIPELINE_LIMIT, {"after isolation dropped in case ", name});
      wait_quiet({"in case ", name});

      // The write must reach its data column with its own data, and its command no later than the port takes the bypass write
      command_cycle = logged_at(ch, 1'b1, place.row, place.data_col, since);
      position = ch == 0 ? dram0.logged_write(place.row, place.data_col, since) : dram1.logged_write(place.row, place.data_col, since);
      applied_at = '0;
      while (position >= 0 && applied_at == '0) begin
        applied = ch == 0 ? dram0.written_data(position) : dram1.written_data(position);
        applied_mask = ch == 0 ? dram0.written_mask(position) : dram1.written_mask(position);
        if (applied == expected && applied_mask == FULL_MASK) begin
          applied_at = ch == 0 ? dram0.written_cycle(position) : dram1.written_cycle(position);
        end else begin
          position = ch == 0 ? dram0.logged_write(place.row, place.data_col, dram0.written_cycle(position))
                             : dram1.logged_write(place.row, place.data_col, dram1.written_cycle(position));
        end
      end
      if (applied_at == '0) begin
        fail($sformatf("case %s: channel %0d: the %s write of sector 0x%07h never reached row 0x%06h column %0d with its own data", name, ch,
                       kind, PIPELINE_SECTOR, place.row, place.data_col));
      end
      if (taken(ch, bypass_ticket) && (command_cycle == '0 || command_cycle > accept_cycle(ch, bypass_ticket))) begin
        fail($sformatf("case %s: channel %0d accepted the bypass write at cycle %0d, and the first write command at row 0x%06h column %0d after the %s write came at cycle %0d",
                       name, ch, accept_cycle(ch, bypass_ticket), place.row, place.data_col, kind, command_cycle));
      end

      // A burst queued in the partition as the clamps close keeps the port shut under isolation. With the write's command
      // and beat at the controller by then, the partition holds no work and the port must stay open.
      if (held && taken_early) begin
        fail($sformatf("case %s: channel %0d accepted the bypass write at cycle %0d under isolation, with the %s write's burst queued in the ECC domain",
                       name, ch, accept_cycle(ch, bypass_ticket), kind));
      end
      if (left && !taken_early) begin
        fail($sformatf("case %s: channel %0d took the bypass write only after isolation dropped, although the %s write's command and beat had reached the controller by the edge that first sampled pwr_iso_en high (cycle %0d)",
                       name, ch, kind, sampled));
      end

      // The place must end with the bypass write's data, and an ECC-off read after isolation must return it
      stored = dram_peek(ch, target.row, target.col);
      if (stored != bypass_data) begin
        fail($sformatf("case %s: channel %0d: row 0x%06h column %0d holds low word 0x%016h once every burst has left, not the bypass write's 0x%016h",
                       name, ch, target.row, target.col, stored[63:0], bypass_data[63:0]));
      end
      tickets.delete();
      tickets.push_back(push(ch, read_of(target_sector)));
      sectors.delete();
      sectors.push_back(target_sector);
      wait_answered(ch, tickets, sectors, PIPELINE_LIMIT, {"reading back case ", name});
      if (answered(ch, tickets[0]) && response_data(ch, tickets[0]) != bypass_data) begin
        fail($sformatf("case %s: channel %0d: the ECC-off read after isolation returned low word 0x%016h, not the bypass write's 0x%016h", name,
                       ch, response_data(ch, tickets[0])[63:0], bypass_data[63:0]));
      end
      outcome = taken_early ? $sformatf("under isolation, %0d cycles after it was offered", accept_cycle(ch, bypass_ticket) - offered)
                            : $sformatf("%0d cycles after isolation dropped", accept_cycle(ch, bypass_ticket) - dropped);
      $display("[%0d] case %s: channel %0d, %s write taken at cycle %0d and answered %0d cycles later, isolation from %0d cycles after it was taken, its data written %0d cycles after it was taken, bypass write accepted at cycle %0d, %s",
               now, name, ch, kind, written, answered_at - written, sampled - written, applied_at - written,
               accept_cycle(ch, bypass_ticket), outcome);
    endtask

    // Sweep the edge of isolation after full and partial writes on both channels, and raise it once over a queued burst
    task isolation_in_pipeline();
      for (int ch = 0; ch < 2; ch++) begin
        for (int partial = 0; partial < 2; partial++) begin
          for (int offset = 1; offset <= PIPELINE_LAST_OFFSET; offset++) pipeline_round(ch, partial == 1, 1'b0, offset);
          pipeline_round(ch, partial == 1, 1'b1, 1);
        end
      end
    endtask

    // Read a sector on one channel and check that the response carries the expected data
    task edge_read(string name, string round, int ch, logic [255:0] expected, string what);
      int tickets[$];
      logic [28:0] sectors[$];
      tickets.push_back(push(ch, read_of(EDGE_SECTOR)));
      sectors.push_back(EDGE_SECTOR);
      wait_answered(ch, tickets, sectors, EDGE_LIMIT, {"reading back case ", name});
      if (answered(ch, tickets[0]) && response_data(ch, tickets[0]) != expected) begin
        fail($sformatf("case %s, %s: %s returned low word 0x%016h, not 0x%016h", name, round, what, response_data(ch, tickets[0])[63:0],
                       expected[63:0]));
      end
    endtask

    // Take a read or write of a sector that holds other data under each map, with its transfer at the edge that first
    // samples a change of pwr_iso_en, or offset edges from it. A request taken at an edge after which isolation is on
    // takes the bypass, and one taken with isolation off after its edge takes the ECC path.
    task edge_round(int number, int ch, logic drop, logic read_request, int offset);
      string name;
      string round;
      string kind;
      string level;
      string position_text;
      string path;
      string place_text;
      stimulus_t stimulus;
      on_place_t on;
      off_place_t off;
      logic [28:0] sectors[$];
      logic [255:0] on_data;
      logic [255:0] off_data;
      logic [255:0] request_data;
      logic [63:0] since;
      logic [63:0] sampled;
      logic [63:0] accepted;
      logic [63:0] on_cycle;
      logic [63:0] off_cycle;
      logic [23:0] written_row;
      logic [5:0] written_col;
      int tickets[$];
      int ticket;
      int ctrl_ticket;
      int other;
      int position;
      int bypass_before;
      logic bypass;
      name = "request_at_isolation_edge";
      kind = read_request ? "read" : "write";
      other = 1 - ch;
      on = on_place(EDGE_SECTOR);
      off = off_place(EDGE_SECTOR);
      bypass = drop ? offset < 0 : offset >= 0;
      path = bypass ? "bypass" : "ECC path";
      level = drop ? "low" : "high";
      position_text = "at";
      if (offset < 0) position_text = "1 edge before";
      if (offset > 0) position_text = "1 edge after";
      round = $sformatf("round %0d (channel %0d, %s taken %s the edge that first samples pwr_iso_en %s)", number, ch, kind,
                        position_text, level);
      owed_start(name, round);

      // Write the sector under each map with its own data
      stimulus = write_of(EDGE_SECTOR);
      on_data = stimulus.data;
      sectors.push_back(EDGE_SECTOR);
      tickets.push_back(push(ch, stimulus));
      wait_answered(ch, tickets, sectors, EDGE_LIMIT, {"writing the sector with ECC on in case ", name});
      cfg_write(ch, REG_CTRL, 32'h0);
      stimulus = write_of(EDGE_SECTOR);
      off_data = stimulus.data;
      tickets.delete();
      tickets.push_back(push(ch, stimulus));
      wait_answered(ch, tickets, sectors, EDGE_LIMIT, {"writing the sector with ECC off in case ", name});
      cfg_write(ch, REG_CTRL, 32'h1);
      wait_quiet({"in case ", name});

      // Raise isolation over the quiet domain for a drop
      if (drop) begin
        pwr_iso_en = 1'b1;
        tick(EDGE_SETTLE);
      end

      // Present the request so that its transfer comes offset edges after the edge that first samples the change
      since = now;
      bypass_before = sb.bypass_bursts[ch];
      stimulus = read_request ? read_of(EDGE_SECTOR) : write_of(EDGE_SECTOR);
      request_data = stimulus.data;
      if (offset > 0) begin
        pwr_iso_en = !drop;
        sampled = now + 1;
        tick();
      end
      ticket = push(ch, stimulus);
      if (offset < 0) tick();
      if (offset <= 0) begin
        pwr_iso_en = !drop;
        sampled = now + 1;
      end
      for (int waited = 0; waited < EDGE_LIMIT && !taken(ch, ticket); waited++) tick();
      accepted = accept_cycle(ch, ticket);
      if (!taken(ch, ticket) || accepted != sampled + 64'(offset)) begin
        fail($sformatf("case %s, %s: the %s was taken at cycle %0d, not at cycle %0d, so the round did not arise", name, round, kind,
                       accepted, sampled + 64'(offset)));
      end else if (sb.last_accept_edge[ch] != accepted || sb.last_accept_ecc[ch] == bypass) begin
        fail($sformatf("case %s, %s: the scoreboard predicted the other path than the %s for the %s taken at cycle %0d", name, round, path,
                       kind, accepted));
      end

      // Wait for the response, under isolation after a rise
      for (int waited = 0; waited < EDGE_LIMIT && !answered(ch, ticket); waited++) tick();
      if (!drop && !bypass) begin
        // Only the domain answers a request of the ECC path, and its outputs are held idle under isolation
        off_cycle = logged_at(ch, !read_request, off.row, off.col, since);
        if (answered(ch, ticket)) begin
          fail($sformatf("case %s, %s: the %s taken at cycle %0d on the ECC path was answered at cycle %0d under isolation", name, round,
                         kind, accepted, response_cycle(ch, ticket)));
        end
        if (off_cycle != '0) begin
          fail($sformatf("case %s, %s: the %s taken at cycle %0d on the ECC path made a command at its ECC-off place (row 0x%06h column %0d) at cycle %0d",
                         name, round, kind, accepted, off.row, off.col, off_cycle));
        end

        // Drop isolation with the request outstanding, which Interface (Power sequence) does not allow in use. Its
        // response may be lost, and the scoreboard checks one that comes against the ECC path.
        pwr_iso_en = 1'b0;
        for (int waited = 0; waited < EDGE_LIMIT && !answered(ch, ticket); waited++) tick();
      end else if (!answered(ch, ticket)) begin
        fail($sformatf("case %s, %s: the %s taken at cycle %0d has no response %0d cycles later, with pwr_iso_en first sampled %s at cycle %0d",
                       name, round, kind, accepted, now - accepted, level, sampled));
      end

      // Clear ECC_EN through the other channel under isolation, so that a bypass write can be read back with ECC off
      if (!drop && !read_request && bypass) begin
        ctrl_ticket = push(other, request(OP_CFG_WRITE, register_addr(REG_CTRL), '0, '0));
        for (int waited = 0; waited < EDGE_LIMIT && !answered(other, ctrl_ticket); waited++) tick();
        if (!answered(other, ctrl_ticket)) begin
          fail($sformatf("case %s, %s: the CTRL write on channel %0d has no response %0d cycles after it was offered under isolation", name,
                         round, other, EDGE_LIMIT));
        end
      end

      // End the round with a block reset under isolation when a request is left unanswered, because isolation may drop
      // only while none is outstanding
      if (sb.outstanding(0) != 0 || sb.outstanding(1) != 0) begin
        $display("[%0d] case %s, %s: requests still outstanding, block reset under isolation", now, name, round);
        pwr_iso_en = 1'b1;
        pulse_reset(1'b1, 1'b0, 2);
        tick(4);
        pwr_iso_en = 1'b0;
        tick(4);
        return;
      end
      wait_quiet({"in case ", name});

      // Check the request's burst: at the ECC-off place on the bypass, at the data column on the ECC path
      on_cycle = logged_at(ch, !read_request, on.row, on.data_col, since);
      off_cycle = logged_at(ch, !read_request, off.row, off.col, since);
      if (bypass) begin
        written_row = off.row;
        written_col = off.col;
        place_text = "ECC-off place";
      end else begin
        written_row = on.row;
        written_col = on.data_col;
        place_text = "data column";
      end
      if ((bypass ? off_cycle : on_cycle) == '0) begin
        fail($sformatf("case %s, %s: the %s taken at cycle %0d should take the %s, and no %s command reached its %s (row 0x%06h column %0d)",
                       name, round, kind, accepted, path, kind, place_text, written_row, written_col));
      end
      if (bypass && on_cycle != '0) begin
        fail($sformatf("case %s, %s: the %s taken at cycle %0d should take the bypass, and a %s command reached its data column (row 0x%06h column %0d) at cycle %0d",
                       name, round, kind, accepted, kind, on.row, on.data_col, on_cycle));
      end
      if (!bypass && off_cycle != '0) begin
        fail($sformatf("case %s, %s: the %s taken at cycle %0d should take the ECC path, and a %s command reached its ECC-off place (row 0x%06h column %0d) at cycle %0d",
                       name, round, kind, accepted, kind, off.row, off.col, off_cycle));
      end
      if (bypass && sb.bypass_bursts[ch] - bypass_before != 1) begin
        fail($sformatf("case %s, %s: the scoreboard matched %0d bypass bursts to the %s taken at cycle %0d, not one", name, round,
                       sb.bypass_bursts[ch] - bypass_before, kind, accepted));
      end
      if (!read_request) begin
        position = ch == 0 ? dram0.logged_write(written_row, written_col, since) : dram1.logged_write(written_row, written_col, since);
        if (position < 0 || (ch == 0 ? dram0.written_data(position) : dram1.written_data(position)) != request_data
            || (ch == 0 ? dram0.written_mask(position) : dram1.written_mask(position)) != FULL_MASK) begin
          fail($sformatf("case %s, %s: the write taken at cycle %0d did not reach its %s with its own data and a full mask", name, round,
                         accepted, place_text));
        end
      end else if (response_data(ch, ticket) != (bypass ? off_data : on_data)) begin
        fail($sformatf("case %s, %s: the read taken at cycle %0d returned low word 0x%016h, not 0x%016h of its %s", name, round, accepted,
                       response_data(ch, ticket)[63:0], bypass ? off_data[63:0] : on_data[63:0], place_text));
      end

      // Drop isolation with nothing outstanding, then read the sector back under each map
      pwr_iso_en = 1'b0;
      tick(EDGE_SETTLE);
      if (!drop && !read_request && bypass) begin
        edge_read(name, round, ch, request_data, "the ECC-off read of the write after isolation");
        cfg_write(ch, REG_CTRL, 32'h1);
      end
      edge_read(name, round, ch, !read_request && !bypass ? request_data : on_data, "the ECC-on read after the round");
      if (dram_peek(ch, off.row, off.col) != (!read_request && bypass ? request_data : off_data)) begin
        fail($sformatf("case %s, %s: the ECC-off place (row 0x%06h column %0d) holds low word 0x%016h at the end of the round", name, round,
                       off.row, off.col, dram_peek(ch, off.row, off.col)[63:0]));
      end
      $display("[%0d] case %s, %s: taken at cycle %0d, pwr_iso_en first sampled %s at cycle %0d, answered %0d cycles later by the %s",
               now, name, round, accepted, level, sampled, response_cycle(ch, ticket) - accepted, path);
    endtask

    // Take requests at each edge of isolation, and one edge before and after it, on both channels
    task request_at_isolation_edge();
      int number;
      number = 0;
      for (int ch = 0; ch < 2; ch++) begin
        for (int read_request = 0; read_request < 2; read_request++) begin
          for (int offset = -1; offset <= 1; offset++) edge_round(number++, ch, 1'b0, read_request == 1, offset);
        end
        for (int offset = -1; offset <= 1; offset++) edge_round(number++, ch, 1'b1, 1'b0, offset);
      end
      flush_and_check();
    endtask

    // Run the cases of isolation over owed bursts, or the one that only names
    task isolation_cases(string only);
      if (!(only inside {"", "beats_under_isolation", "bypass_after_beats", "commands_under_isolation", "bypass_after_commands",
                         "reset_after_beats", "reset_after_commands", "bypass_behind_queued_bursts", "bypass_after_quiet_isolation",
                         "flush_under_isolation_bypass", "isolation_at_transfer", "isolation_after_fill",
                         "isolation_in_pipeline", "request_at_isolation_edge"})) begin
        fail($sformatf("unknown case %s", only));
      end
      if (only == "" || only == "beats_under_isolation") beats_under_isolation(1'b0);
      if (only == "" || only == "bypass_after_beats") beats_under_isolation(1'b1);
      if (only == "" || only == "commands_under_isolation") commands_under_isolation(1'b0);
      if (only == "" || only == "bypass_after_commands") commands_under_isolation(1'b1);
      if (only == "" || only == "reset_after_beats") begin
        for (int length = 2; length <= 4; length++) reset_under_isolation(1'b0, length, OWED_LATENCY, 1'b0);
      end
      if (only == "" || only == "reset_after_commands") begin
        reset_under_isolation(1'b1, 2, OWED_LATENCY, 1'b0);
        reset_under_isolation(1'b1, 3, OWED_LATENCY, 1'b1);
        reset_under_isolation(1'b1, 4, OWED_SLOW_LATENCY, 1'b0);
      end
      if (only == "" || only == "bypass_behind_queued_bursts") bypass_behind_queued_bursts();
      if (only == "" || only == "bypass_after_quiet_isolation") bypass_after_quiet_isolation();
      if (only == "" || only == "flush_under_isolation_bypass") flush_under_isolation_bypass();
      if (only == "" || only == "isolation_at_transfer") isolation_at_transfer();
      if (only == "" || only == "isolation_after_fill") isolation_after_fill();
      if (only == "" || only == "isolation_in_pipeline") isolation_in_pipeline();
      if (only == "" || only == "request_at_isolation_edge") request_at_isolation_edge();
    endtask

    task test_isolation();
      string only;
      if (!$value$plusargs("case=%s", only)) only = "";
      start(1'b1);
      isolation_cases(only);
    endtask

  endclass

  // run
  initial begin
    Bench bench;
    bench = new;
    fork
      bench.generator(0);
      bench.generator(1);
    join_none
    bench.check_vectors();
    case (test_name)
      "workload": bench.test_workload();
      "stream": bench.test_stream();
      "wstream": bench.test_wstream();
      "mixed": bench.test_mixed();
      "hazards": bench.test_hazards();
      "errors": bench.test_errors();
      "bypass": begin
        bench.test_bypass();
        bench.isolation_cases("");
      end
      "isolation": bench.test_isolation();
      "config": bench.test_config();
      "reset_ecc": bench.test_reset_ecc();
      "reset_all": bench.test_reset_all();
      "reset_both": bench.test_reset_both();
      "random": bench.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.wait_idle("at the end");
    finish();
  end

  task automatic finish();
    int total;
    finishing = 1'b1;
    repeat (50) @(posedge clk);
    for (int ch = 0; ch < 2; ch++) begin
      $display("channel %0d: %0d accepted (%0d reads, %0d writes, %0d partial), %0d answered, %0d as lost, %0d dropped; bursts %0d data, %0d parity, %0d bypass",
               ch, sb.accepted[ch], sb.accepted_reads[ch], sb.accepted_writes[ch], sb.accepted_partials[ch], sb.answered[ch],
               sb.lost_answers[ch], sb.dropped[ch], sb.data_bursts[ch], sb.parity_bursts[ch], sb.bypass_bursts[ch]);
    end
    $display("%0d ECC reads checked against the model", sb.checked_reads);
    $display("controller 0: %0d commands queued, %0d read beats waiting, %0d write beats owed; ports cmd %0d/%0d wd %0d/%0d rd %0d/%0d req %0d/%0d rsp %0d/%0d",
             dram0.command_queue.size(), dram0.return_queue.size(), dram0.owed, mc0_cmd_valid, mc0_cmd_ready, mc0_wd_valid,
             mc0_wd_ready, mc0_rd_valid, mc0_rd_ready, fab0_req_valid, fab0_req_ready, fab0_rsp_valid, fab0_rsp_ready);
    $display("controller 1: %0d commands queued, %0d read beats waiting, %0d write beats owed; ports cmd %0d/%0d wd %0d/%0d rd %0d/%0d req %0d/%0d rsp %0d/%0d",
             dram1.command_queue.size(), dram1.return_queue.size(), dram1.owed, mc1_cmd_valid, mc1_cmd_ready, mc1_wd_valid,
             mc1_wd_ready, mc1_rd_valid, mc1_rd_ready, fab1_req_valid, fab1_req_ready, fab1_rsp_valid, fab1_rsp_ready);
    $display("FIGURE cycles %0d", now);
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("testbench found %0d errors", total);
    end
    $finish;
  endtask

  // Stop a run that has gone wrong or hung
  initial begin
    forever begin
      repeat (100) @(posedge clk);
      if (!finishing && total_errors() >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", total_errors());
        finish();
      end
      if (!finishing && now > 64'(MAX_CYCLES)) begin
        fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
        finish();
      end
    end
  end

endmodule
