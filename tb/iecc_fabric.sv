// Fabric port driver

module iecc_fabric
  import iecc_ref_pkg::*;
(
  input  logic         clk,
  input  logic         live,
  input  logic [2:0]   block_reset_history,
  input  logic [63:0]  seed,
  input  logic [63:0]  now,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [33:0]  req_addr,
  output logic [7:0]   req_tag,
  output logic [255:0] req_data,
  output logic [31:0]  req_mask,
  output logic         req_hint,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_tag,
  input  logic [255:0] rsp_data,
  input  logic [7:0]   rsp_err
);

  typedef struct packed {
    logic [1:0] op;
    logic [33:0] addr;
    logic [255:0] data;
    logic [31:0] mask;
    logic hint;
    logic [31:0] ticket;
  } request_t;

  // settings, changed by the test
  int rsp_ready_pct;
  int gap_pct;

  // statistics
  int accepted;
  int answered;
  int outstanding;
  logic [63:0] last_accept_cycle;

  request_t queue[$];
  fabric_record_t records[int];
  logic tag_busy[256];
  int tag_ticket[256];
  int next_ticket;
  logic [7:0] next_tag;
  logic [63:0] random_state;
  logic seeded;
  logic req_transfer_seen;

  initial begin
    rsp_ready_pct = 100;
    gap_pct = 0;
    accepted = 0;
    answered = 0;
    outstanding = 0;
    last_accept_cycle = '0;
    next_ticket = 1;
    next_tag = '0;
    random_state = 64'd1;
    seeded = 1'b0;
    req_transfer_seen = 1'b0;
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_ticket[t] = 0;
    end
    req_valid = 1'b0;
    req_op = '0;
    req_addr = '0;
    req_tag = '0;
    req_data = '0;
    req_mask = '0;
    req_hint = 1'b0;
    rsp_ready = 1'b0;
  end

  function automatic logic chance(int percent);
    logic [63:0] value;
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    value = random_next(random_state);
    return 32'(value[31:0] % 100) < percent;
  endfunction

  // Queue a request and return its ticket; the tag is chosen when the request is presented
  function automatic int push(logic [1:0] op, logic [33:0] addr, logic [255:0] data, logic [31:0] mask, logic hint);
    request_t request;
    fabric_record_t record;
    request.op = op;
    request.addr = addr;
    request.data = data;
    request.mask = mask;
    request.hint = hint;
    request.ticket = 32'(next_ticket);
    record = '0;
    records[next_ticket] = record;
    queue.push_back(request);
    next_ticket++;
    return next_ticket - 1;
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic logic busy();
    return queue.size() != 0 || outstanding != 0;
  endfunction

  function automatic fabric_record_t record_of(int ticket);
    fabric_record_t record;
    record = '0;
    if (records.exists(ticket)) record = records[ticket];
    return record;
  endfunction

  // Make the next request try this tag first
  function automatic void set_next_tag(logic [7:0] tag);
    next_tag = tag;
  endfunction

  // Return a free tag, or -1 when all 256 are waiting for responses
  function automatic int free_tag();
    logic [7:0] tag;
    for (int step = 0; step < 256; step++) begin
      tag = next_tag + 8'(step);
      if (!tag_busy[tag]) return 32'(tag);
    end
    return -1;
  endfunction

  // transfers
  always @(posedge clk) begin
    if (!seeded) begin
      random_state = seed;
      seeded = 1'b1;
    end
    req_transfer_seen <= live && req_valid && req_ready;
    if (live) begin
      if (req_valid && req_ready && queue.size() > 0) begin
        tag_busy[req_tag] = 1'b1;
        tag_ticket[req_tag] = 32'(queue[0].ticket);
        records[queue[0].ticket].accepted = 1'b1;
        records[queue[0].ticket].accept_cycle = now + 1;
        accepted++;
        outstanding++;
        last_accept_cycle = now + 1;
        void'(queue.pop_front());
      end
      if (rsp_valid && rsp_ready && tag_busy[rsp_tag]) begin
        records[tag_ticket[rsp_tag]].answered = 1'b1;
        records[tag_ticket[rsp_tag]].answer_cycle = now + 1;
        records[tag_ticket[rsp_tag]].data = rsp_data;
        records[tag_ticket[rsp_tag]].err = rsp_err;
        tag_busy[rsp_tag] = 1'b0;
        answered++;
        outstanding--;
      end

      // A block reset drops every outstanding request.
      if (!block_reset_history[1]) begin
        for (int t = 0; t < 256; t++) tag_busy[t] = 1'b0;
        outstanding = 0;
      end
    end
  end

  // Drive the port between edges
  always @(negedge clk) begin
    int tag;
    if (!live) begin
      req_valid = 1'b0;
      rsp_ready = 1'b0;
    end else begin
      if (req_valid && req_transfer_seen) req_valid = 1'b0;
      if (!req_valid && queue.size() > 0 && !chance(gap_pct)) begin
        tag = free_tag();
        if (tag >= 0) begin
          next_tag = 8'(tag) + 8'd1;
          req_valid = 1'b1;
          req_op = queue[0].op;
          req_addr = queue[0].addr;
          req_tag = 8'(tag);
          req_data = queue[0].data;
          req_mask = queue[0].mask;
          req_hint = queue[0].hint;
        end
      end
      rsp_ready = chance(rsp_ready_pct);
    end
  end

endmodule
