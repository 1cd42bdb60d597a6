// Scoreboard of both channels

module iecc_scoreboard
  import iecc_ref_pkg::*;
(
  input  logic         clk,
  input  logic         live,
  input  logic [2:0]   block_reset_history,
  input  logic [2:0]   ecc_reset_history,
  input  logic [63:0]  now,
  input  logic         pwr_iso_en,

  input  logic         fab0_req_valid,
  input  logic         fab0_req_ready,
  input  logic [1:0]   fab0_req_op,
  input  logic [33:0]  fab0_req_addr,
  input  logic [7:0]   fab0_req_tag,
  input  logic [255:0] fab0_req_data,
  input  logic [31:0]  fab0_req_mask,
  input  logic         fab0_req_hint,
  input  logic         fab0_rsp_valid,
  input  logic         fab0_rsp_ready,
  input  logic [7:0]   fab0_rsp_tag,
  input  logic [255:0] fab0_rsp_data,
  input  logic [7:0]   fab0_rsp_err,
  input  logic         mc0_cmd_valid,
  input  logic         mc0_cmd_ready,
  input  logic         mc0_cmd_write,
  input  logic [23:0]  mc0_cmd_row,
  input  logic [5:0]   mc0_cmd_col,
  input  logic [7:0]   mc0_cmd_tag,
  input  logic         mc0_wd_valid,
  input  logic         mc0_wd_ready,
  input  logic [255:0] mc0_wd_data,
  input  logic [31:0]  mc0_wd_mask,
  input  logic         mc0_rd_valid,
  input  logic         mc0_rd_ready,
  input  logic [255:0] mc0_rd_data,
  input  logic [7:0]   mc0_rd_tag,

  input  logic         fab1_req_valid,
  input  logic         fab1_req_ready,
  input  logic [1:0]   fab1_req_op,
  input  logic [33:0]  fab1_req_addr,
  input  logic [7:0]   fab1_req_tag,
  input  logic [255:0] fab1_req_data,
  input  logic [31:0]  fab1_req_mask,
  input  logic         fab1_req_hint,
  input  logic         fab1_rsp_valid,
  input  logic         fab1_rsp_ready,
  input  logic [7:0]   fab1_rsp_tag,
  input  logic [255:0] fab1_rsp_data,
  input  logic [7:0]   fab1_rsp_err,
  input  logic         mc1_cmd_valid,
  input  logic         mc1_cmd_ready,
  input  logic         mc1_cmd_write,
  input  logic [23:0]  mc1_cmd_row,
  input  logic [5:0]   mc1_cmd_col,
  input  logic [7:0]   mc1_cmd_tag,
  input  logic         mc1_wd_valid,
  input  logic         mc1_wd_ready,
  input  logic [255:0] mc1_wd_data,
  input  logic [31:0]  mc1_wd_mask,
  input  logic         mc1_rd_valid,
  input  logic         mc1_rd_ready,
  input  logic [255:0] mc1_rd_data,
  input  logic [7:0]   mc1_rd_tag
);

  localparam int HIT_LATENCY_LIMIT = 5;
  localparam logic [1:0] KIND_BYPASS = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_PARITY = 2'd2;

  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic ecc;
    logic [28:0] sector;
    logic [5:0] register;
    logic [255:0] expect_data;
    logic [255:0] data_care;
    logic [7:0] expect_err;
    logic [7:0] err_care;
    logic lost_ok;
    logic hint;
    logic held;
    logic status;
    logic [63:0] accept_edge;
    logic [63:0] data_edge;
    logic burst_done;
    logic beat_done;
    logic data_seen;
    logic [255:0] beat_data;
  } pending_t;

  typedef struct packed {
    logic [255:0] data;
    logic known;
  } plain_entry_t;

  typedef struct packed {
    logic [23:0] row;
    logic [5:0] col;
    logic write;
    logic [7:0] tag;
  } bypass_credit_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] tag;
    logic [28:0] sector;
  } read_command_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] tag;
    logic guard;
  } write_command_t;

  // checked state
  int errors;
  logic trace;
  logic ctrl_enable;
  int cmd_flush_writes;
  int cmd_bist_writes;
  logic [63:0] edge_number;

  // statistics, per channel
  int accepted[2];
  int accepted_reads[2];
  int accepted_writes[2];
  int accepted_partials[2];
  int answered[2];
  int lost_answers[2];
  bit lost_tag_seen[2][256];
  int dropped[2];
  int data_bursts[2];
  int parity_bursts[2];
  int bypass_bursts[2];
  logic [63:0] last_accept_edge[2];
  logic last_accept_ecc[2];
  int hit_latency_max;
  int hit_latency_count;
  int checked_reads;

  pending_t pending[2][256];
  ecc_entry_t ecc_store[logic [29:0]];
  plain_entry_t plain_store[logic [29:0]];
  bit touched[logic [26:0]];
  bit at_risk[logic [26:0]];
  int ecc_credit[logic [30:0]];
  bypass_credit_t bypass_credits[2][$];
  read_command_t read_commands[2][$];
  write_command_t write_commands[2][$];
  logic [26:0] group_list[$];
  bit burst_order[logic [29:0]][$];
  logic order_on[2];
  logic [63:0] return_edge[logic [30:0]];
  int hold_count;
  logic [63:0] iso_changed_at;
  logic [63:0] ecc_reset_changed_at;
  logic iso_before;
  logic ecc_reset_before;
  logic ecc_act_before;

  // previous edge, for the stability checks
  logic rsp_waiting[2];
  logic [271:0] rsp_payload[2];
  logic cmd_waiting[2];
  logic [38:0] cmd_payload[2];
  logic wd_waiting[2];
  logic [287:0] wd_payload[2];

  // sampled ports
  logic req_valid[2];
  logic req_ready[2];
  logic [1:0] req_op[2];
  logic [33:0] req_addr[2];
  logic [7:0] req_tag[2];
  logic [255:0] req_data[2];
  logic [31:0] req_mask[2];
  logic req_hint[2];
  logic rsp_valid[2];
  logic rsp_ready[2];
  logic [7:0] rsp_tag[2];
  logic [255:0] rsp_data[2];
  logic [7:0] rsp_err[2];
  logic cmd_valid[2];
  logic cmd_ready[2];
  logic cmd_write[2];
  logic [23:0] cmd_row[2];
  logic [5:0] cmd_col[2];
  logic [7:0] cmd_tag[2];
  logic wd_valid[2];
  logic wd_ready[2];
  logic [255:0] wd_data[2];
  logic [31:0] wd_mask[2];
  logic rd_valid[2];
  logic rd_ready[2];
  logic [255:0] rd_data[2];
  logic [7:0] rd_tag[2];

  assign req_valid[0] = fab0_req_valid;
  assign req_ready[0] = fab0_req_ready;
  assign req_op[0] = fab0_req_op;
  assign req_addr[0] = fab0_req_addr;
  assign req_tag[0] = fab0_req_tag;
  assign req_data[0] = fab0_req_data;
  assign req_mask[0] = fab0_req_mask;
  assign req_hint[0] = fab0_req_hint;
  assign rsp_valid[0] = fab0_rsp_valid;
  assign rsp_ready[0] = fab0_rsp_ready;
  assign rsp_tag[0] = fab0_rsp_tag;
  assign rsp_data[0] = fab0_rsp_data;
  assign rsp_err[0] = fab0_rsp_err;
  assign cmd_valid[0] = mc0_cmd_valid;
  assign cmd_ready[0] = mc0_cmd_ready;
  assign cmd_write[0] = mc0_cmd_write;
  assign cmd_row[0] = mc0_cmd_row;
  assign cmd_col[0] = mc0_cmd_col;
  assign cmd_tag[0] = mc0_cmd_tag;
  assign wd_valid[0] = mc0_wd_valid;
  assign wd_ready[0] = mc0_wd_ready;
  assign wd_data[0] = mc0_wd_data;
  assign wd_mask[0] = mc0_wd_mask;
  assign rd_valid[0] = mc0_rd_valid;
  assign rd_ready[0] = mc0_rd_ready;
  assign rd_data[0] = mc0_rd_data;
  assign rd_tag[0] = mc0_rd_tag;

  assign req_valid[1] = fab1_req_valid;
  assign req_ready[1] = fab1_req_ready;
  assign req_op[1] = fab1_req_op;
  assign req_addr[1] = fab1_req_addr;
  assign req_tag[1] = fab1_req_tag;
  assign req_data[1] = fab1_req_data;
  assign req_mask[1] = fab1_req_mask;
  assign req_hint[1] = fab1_req_hint;
  assign rsp_valid[1] = fab1_rsp_valid;
  assign rsp_ready[1] = fab1_rsp_ready;
  assign rsp_tag[1] = fab1_rsp_tag;
  assign rsp_data[1] = fab1_rsp_data;
  assign rsp_err[1] = fab1_rsp_err;
  assign cmd_valid[1] = mc1_cmd_valid;
  assign cmd_ready[1] = mc1_cmd_ready;
  assign cmd_write[1] = mc1_cmd_write;
  assign cmd_row[1] = mc1_cmd_row;
  assign cmd_col[1] = mc1_cmd_col;
  assign cmd_tag[1] = mc1_cmd_tag;
  assign wd_valid[1] = mc1_wd_valid;
  assign wd_ready[1] = mc1_wd_ready;
  assign wd_data[1] = mc1_wd_data;
  assign wd_mask[1] = mc1_wd_mask;
  assign rd_valid[1] = mc1_rd_valid;
  assign rd_ready[1] = mc1_rd_ready;
  assign rd_data[1] = mc1_rd_data;
  assign rd_tag[1] = mc1_rd_tag;

  initial begin
    errors = 0;
    trace = $test$plusargs("trace");
    ctrl_enable = 1'b0;
    cmd_flush_writes = 0;
    cmd_bist_writes = 0;
    edge_number = '0;
    hit_latency_max = 0;
    hit_latency_count = 0;
    checked_reads = 0;
    hold_count = 0;
    iso_changed_at = '0;
    ecc_reset_changed_at = '0;
    iso_before = 1'b1;
    ecc_reset_before = 1'b1;
    ecc_act_before = 1'b0;
    for (int ch = 0; ch < 2; ch++) begin
      accepted[ch] = 0;
      accepted_reads[ch] = 0;
      accepted_writes[ch] = 0;
      accepted_partials[ch] = 0;
      answered[ch] = 0;
      lost_answers[ch] = 0;
      dropped[ch] = 0;
      data_bursts[ch] = 0;
      parity_bursts[ch] = 0;
      bypass_bursts[ch] = 0;
      last_accept_edge[ch] = '0;
      last_accept_ecc[ch] = 1'b0;
      rsp_waiting[ch] = 1'b0;
      rsp_payload[ch] = '0;
      cmd_waiting[ch] = 1'b0;
      cmd_payload[ch] = '0;
      wd_waiting[ch] = 1'b0;
      wd_payload[ch] = '0;
      order_on[ch] = 1'b1;
      for (int t = 0; t < 256; t++) begin
        pending[ch][t] = '0;
        lost_tag_seen[ch][t] = 1'b0;
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", edge_number, text);
  endfunction

  // models of what each channel stores
  function automatic logic [29:0] sector_key(int ch, logic [28:0] sector);
    return {ch[0], sector};
  endfunction

  function automatic logic [26:0] group_key(int ch, logic [25:0] group);
    return {ch[0], group};
  endfunction

  // The DRAM starts as zeros, which is also a valid ECC-on image of zero data.
  function automatic ecc_entry_t ecc_get(int ch, logic [28:0] sector);
    ecc_entry_t entry;
    logic [29:0] key;
    key = sector_key(ch, sector);
    if (ecc_store.exists(key)) return ecc_store[key];
    entry = '0;
    entry.known = 1'b1;
    return entry;
  endfunction

  function automatic void ecc_put(int ch, logic [28:0] sector, ecc_entry_t entry);
    ecc_store[sector_key(ch, sector)] = entry;
  endfunction

  function automatic void ecc_forget(int ch, logic [28:0] sector);
    ecc_entry_t entry;
    entry = ecc_get(ch, sector);
    entry.known = 1'b0;
    ecc_put(ch, sector, entry);
  endfunction

  function automatic plain_entry_t plain_get(int ch, logic [28:0] sector);
    plain_entry_t entry;
    logic [29:0] key;
    key = sector_key(ch, sector);
    if (plain_store.exists(key)) return plain_store[key];
    entry = '0;
    entry.known = 1'b1;
    return entry;
  endfunction

  function automatic void plain_put(int ch, logic [28:0] sector, plain_entry_t entry);
    plain_store[sector_key(ch, sector)] = entry;
  endfunction

  // Forget what the ECC-on map holds at a place that a bypass write changes
  function automatic void bypass_wrote(int ch, off_place_t place);
    int unsigned group;
    int unsigned slot;
    if (place.col == 6'd63) return;
    group = place_group(place.row, place.col);
    slot = 32'(place.col) % 9;
    if (slot == 8) begin
      for (int s = 0; s < 8; s++) ecc_forget(ch, {group[25:0], 3'(s)});
    end else begin
      ecc_forget(ch, {group[25:0], 3'(slot)});
    end
  endfunction

  // Forget what the ECC-off map holds at a place that an ECC-on write changes
  function automatic void ecc_wrote(int ch, logic [23:0] row, logic [5:0] col);
    plain_entry_t entry;
    if (row[23]) return;
    entry = plain_get(ch, {row[22:0], col});
    entry.known = 1'b0;
    plain_put(ch, {row[22:0], col}, entry);
  endfunction

  // Mark every sector of the groups that may have lost parity as unknown
  function automatic void forget_groups(int ch, logic only_at_risk);
    logic [26:0] key;
    if (only_at_risk) begin
      if (at_risk.first(key)) begin
        do begin
          if (key[26] == ch[0]) begin
            for (int slot = 0; slot < 8; slot++) ecc_forget(ch, {key[25:0], 3'(slot)});
          end
        end while (at_risk.next(key));
      end
    end else if (touched.first(key)) begin
      do begin
        if (key[26] == ch[0]) begin
          for (int slot = 0; slot < 8; slot++) ecc_forget(ch, {key[25:0], 3'(slot)});
        end
      end while (touched.next(key));
    end
    clear_at_risk(ch);
  endfunction

  function automatic void clear_at_risk(int ch);
    logic [26:0] key;
    logic [26:0] doomed[$];
    if (at_risk.first(key)) begin
      do begin
        if (key[26] == ch[0]) doomed.push_back(key);
      end while (at_risk.next(key));
    end
    foreach (doomed[i]) at_risk.delete(doomed[i]);
  endfunction

  function automatic void clear_ecc_credits(int ch);
    logic [30:0] key;
    logic [30:0] doomed[$];
    if (ecc_credit.first(key)) begin
      do begin
        if (key[30] == ch[0]) doomed.push_back(key);
      end while (ecc_credit.next(key));
    end
    foreach (doomed[i]) ecc_credit.delete(doomed[i]);
  endfunction

  // interface for the test
  function automatic int outstanding(int ch);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) begin
      if (pending[ch][t].valid) count++;
    end
    return count;
  endfunction

  // Return the lowest tag of a channel that has not yet had a lost-request answer, or -1
  function automatic int first_tag_not_lost(int ch);
    for (int t = 0; t < 256; t++) begin
      if (!lost_tag_seen[ch][t]) return t;
    end
    return -1;
  endfunction

  function automatic int lost_tag_count(int ch);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) count += int'(lost_tag_seen[ch][t]);
    return count;
  endfunction

  // Record that a channel was seen clean: its DRAM parity now matches the model
  function automatic void mark_clean(int ch);
    logic [29:0] key;
    int left;
    left = 0;
    if (order_on[ch] && burst_order.first(key)) begin
      do begin
        if (key[29] == ch[0]) left += burst_order[key].size();
      end while (burst_order.next(key));
    end
    if (left != 0) fail($sformatf("channel %0d: clean with %0d data bursts of accepted requests never issued", ch, left));
    clear_order(ch);
    order_on[ch] = 1'b1;
    clear_at_risk(ch);
    clear_ecc_credits(ch);
  endfunction

  // burst order per sector
  function automatic void clear_order(int ch);
    logic [29:0] key;
    logic [29:0] doomed[$];
    if (burst_order.first(key)) begin
      do begin
        if (key[29] == ch[0]) doomed.push_back(key);
      end while (burst_order.next(key));
    end
    foreach (doomed[i]) burst_order.delete(doomed[i]);
  endfunction

  function automatic void expect_burst(int ch, logic [28:0] sector, bit write);
    if (order_on[ch]) burst_order[sector_key(ch, sector)].push_back(write);
  endfunction

  // Hold a data burst to the acceptance order of the requests to its sector, where either burst is a write
  function automatic void check_order(int ch, logic [28:0] sector, bit write);
    logic [29:0] key;
    int found;
    key = sector_key(ch, sector);
    if (!order_on[ch] || !burst_order.exists(key) || burst_order[key].size() == 0) return;
    found = -1;
    foreach (burst_order[key][i]) begin
      if (found < 0 && burst_order[key][i] == write) found = i;
    end
    if (found < 0) return;
    if (found != 0) begin
      if (write) fail($sformatf("channel %0d: write burst to sector 0x%07h passes the read of a request accepted before it", ch, sector));
      else fail($sformatf("channel %0d: read burst to sector 0x%07h passes the write of a request accepted before it", ch, sector));
    end
    burst_order[key].delete(found);
  endfunction

  // Hold a bypass burst behind the ECC-on bursts still owed at its place, where either burst is a write. An ECC-on
  // request is taken only once every bypass request before it has been answered, so every burst still owed there is older.
  function automatic void check_bypass_order(int ch, logic [23:0] row, logic [5:0] col, bit write);
    int unsigned group;
    logic [29:0] key;
    if (!order_on[ch] || col == 6'd63 || col % 9 == 8) return;
    group = place_group(row, col);
    if (group >= GROUP_LIMIT) return;
    key = sector_key(ch, {group[25:0], 3'(col % 9)});
    if (!burst_order.exists(key)) return;
    foreach (burst_order[key][i]) begin
      if (burst_order[key][i] || write) begin
        fail($sformatf("channel %0d: bypass %s burst at row 0x%06h column %0d passes the ECC-on %s of sector 0x%07h, accepted before it",
                       ch, write ? "write" : "read", row, col, burst_order[key][i] ? "write" : "read", {group[25:0], 3'(col % 9)}));
        return;
      end
    end
  endfunction

  // Return the edge at which the last read data of a sector or of a group's parity arrived, or 0
  function automatic logic [63:0] returned_at(int ch, logic parity, logic [28:0] sector);
    logic [30:0] key;
    key = {ch[0], parity, parity ? {sector[28:3], 3'd0} : sector};
    return return_edge.exists(key) ? return_edge[key] : '0;
  endfunction

  function automatic int build_group_list(int ch);
    logic [26:0] key;
    group_list.delete();
    if (touched.first(key)) begin
      do begin
        if (key[26] == ch[0]) group_list.push_back(key);
      end while (touched.next(key));
    end
    return group_list.size();
  endfunction

  function automatic logic [25:0] group_at(int index);
    return group_list[index][25:0];
  endfunction

  function automatic ecc_entry_t ecc_expect(int ch, logic [28:0] sector);
    return ecc_get(ch, sector);
  endfunction

  function automatic logic ecc_known(int ch, logic [28:0] sector);
    ecc_entry_t entry;
    entry = ecc_get(ch, sector);
    return entry.known;
  endfunction

  function automatic logic plain_known(int ch, logic [28:0] sector);
    plain_entry_t entry;
    entry = plain_get(ch, sector);
    return entry.known;
  endfunction

  // Flip a stored data bit; the test flips the same bit in the DRAM
  function automatic void inject_data(int ch, logic [28:0] sector, int bit_index);
    ecc_entry_t entry;
    entry = ecc_get(ch, sector);
    entry.data[bit_index] = ~entry.data[bit_index];
    ecc_put(ch, sector, entry);
  endfunction

  function automatic void inject_check(int ch, logic [28:0] sector, int bit_index);
    ecc_entry_t entry;
    entry = ecc_get(ch, sector);
    entry.check[bit_index] = ~entry.check[bit_index];
    entry.check_flip[bit_index / 8] = 1'b1;
    ecc_put(ch, sector, entry);
  endfunction

  // request side
  function automatic void accept_request(int ch, logic ecc_path);
    pending_t entry;
    ecc_entry_t stored;
    plain_entry_t plain;
    sector_result_t decoded;
    merge_result_t merged;
    on_place_t on;
    off_place_t off;
    bypass_credit_t credit;
    logic [28:0] sector;
    logic [7:0] tag;
    logic [3:0] loose;
    int bit_index;
    tag = req_tag[ch];
    sector = req_addr[ch][33:5];
    if (trace) $display("trace %0d: channel %0d request tag %0d op %0d addr 0x%09h mask 0x%08h%s", edge_number, ch, tag,
                        req_op[ch], req_addr[ch], req_mask[ch], ecc_path ? " ecc" : "");
    if (pending[ch][tag].valid) fail($sformatf("channel %0d: request with tag %0d accepted while that tag is outstanding", ch, tag));
    entry = '0;
    entry.valid = 1'b1;
    entry.op = req_op[ch];
    entry.sector = sector;
    entry.register = req_addr[ch][7:2];
    entry.hint = req_hint[ch];
    entry.accept_edge = edge_number;
    entry.data_care = '1;
    entry.err_care = '1;
    accepted[ch]++;
    last_accept_edge[ch] = edge_number;
    last_accept_ecc[ch] = ecc_path && !req_op[ch][1];
    if (hold_count > 0) fail($sformatf("channel %0d: request accepted while a CTRL write is held", ch));

    case (req_op[ch])
      OP_CFG_WRITE: begin
      end
      OP_CFG_READ: begin
        case (entry.register)
          REG_ID: entry.expect_data[31:0] = ID_VALUE;
          REG_CTRL: begin
            entry.expect_data[0] = ctrl_enable;
            entry.data_care[31:1] = '0;
          end
          REG_STATUS: begin
            entry.status = 1'b1;
            entry.data_care[31:0] = '0;
          end
          default: begin
          end
        endcase
      end
      default: begin
        entry.ecc = ecc_path;
        if (req_op[ch] == OP_READ) accepted_reads[ch]++;
        if (req_op[ch] == OP_WRITE) accepted_writes[ch]++;
        if (req_op[ch] == OP_WRITE && req_mask[ch] != FULL_MASK) accepted_partials[ch]++;
        if (ecc_path) begin
          on = on_place(sector);
          touched[group_key(ch, sector[28:3])] = 1'b1;
          stored = ecc_get(ch, sector);
          if (req_op[ch] == OP_READ) begin
            ecc_credit[{ch[0], 1'b0, sector}]++;
            expect_burst(ch, sector, 1'b0);
            if (stored.known) begin
              decoded = decode_sector(stored.data, stored.check);
              entry.expect_data = decoded.data;
              entry.expect_err = decoded.flags;
              for (int k = 0; k < 4; k++) begin
                if (stored.loose[k]) entry.err_care[2 * k] = 1'b0;
              end
              if (stored.check_flip != '0) begin
                stored.loose = stored.loose | stored.check_flip;
                stored.check_flip = '0;
                ecc_put(ch, sector, stored);
              end
            end else begin
              entry.data_care = '0;
              entry.err_care = '0;
            end
          end else begin
            ecc_credit[{ch[0], 1'b1, sector}]++;
            at_risk[group_key(ch, sector[28:3])] = 1'b1;
            ecc_wrote(ch, on.row, on.data_col);
            ecc_wrote(ch, on.row, on.parity_col);
            if (req_mask[ch] != FULL_MASK) expect_burst(ch, sector, 1'b0);
            expect_burst(ch, sector, 1'b1);
            if (req_mask[ch] == FULL_MASK) begin
              stored = '0;
              stored.data = req_data[ch];
              stored.check = encode_sector(req_data[ch]);
              stored.known = 1'b1;
              ecc_put(ch, sector, stored);
            end else begin
              ecc_credit[{ch[0], 1'b0, sector}]++;
              if (stored.known) begin
                merged = merge(stored.data, stored.check, req_data[ch], req_mask[ch]);
                entry.expect_err = merged.flags;
                loose = '0;
                for (int k = 0; k < 4; k++) begin
                  if (&req_mask[ch][8 * k +: 8]) continue;
                  if (stored.loose[k]) entry.err_care[2 * k] = 1'b0;
                  bit_index = syndrome_bit(stored.data[64 * k +: 64], stored.check[8 * k +: 8]);

                  // The write burst may keep a corrected bit that lies in a byte it does not enable.
                  if (stored.loose[k] || (bit_index >= 0 && !req_mask[ch][8 * k + bit_index / 8])) loose[k] = 1'b1;
                end
                stored.data = merged.data;
                stored.check = merged.check;
                stored.loose = loose;
                stored.check_flip = '0;
                ecc_put(ch, sector, stored);
              end else begin
                entry.err_care = '0;
              end
            end
          end
        end else begin
          off = off_place(sector);
          plain = plain_get(ch, sector);
          credit.row = off.row;
          credit.col = off.col;
          credit.write = req_op[ch] == OP_WRITE;
          credit.tag = tag;
          bypass_credits[ch].push_back(credit);
          if (req_op[ch] == OP_READ) begin
            entry.expect_data = plain.data;
            if (!plain.known) entry.data_care = '0;
          end else begin
            bypass_wrote(ch, off);
            if (plain.known || req_mask[ch] == FULL_MASK) begin
              plain.data = (plain.data & ~mask_bits(req_mask[ch])) | (req_data[ch] & mask_bits(req_mask[ch]));
              plain.known = 1'b1;
            end
            plain_put(ch, sector, plain);
          end
        end
      end
    endcase
    pending[ch][tag] = entry;
  endfunction

  // response side
  function automatic void accept_response(int ch);
    pending_t entry;
    logic [7:0] tag;
    logic [255:0] data_care;
    logic [7:0] err_care;
    logic [255:0] expect_data;
    logic stable_iso;
    logic stable_ecc;
    int latency;
    tag = rsp_tag[ch];
    entry = pending[ch][tag];
    if (trace) $display("trace %0d: channel %0d response tag %0d err 0x%02h data 0x%016h", edge_number, ch, tag, rsp_err[ch],
                        rsp_data[ch][63:0]);
    if (!entry.valid) begin
      fail($sformatf("channel %0d: response with tag %0d, which no outstanding request has", ch, tag));
      return;
    end
    answered[ch]++;
    pending[ch][tag].valid = 1'b0;
    if (entry.held) hold_count--;
    if (entry.lost_ok && rsp_err[ch] == LOST_FLAGS && rsp_data[ch] == '0) begin
      lost_answers[ch]++;
      lost_tag_seen[ch][tag] = 1'b1;
      return;
    end
    data_care = entry.data_care;
    err_care = entry.err_care;
    expect_data = entry.expect_data;

    // Check the STATUS fields that follow from the bench's own inputs
    if (entry.status) begin
      stable_iso = iso_changed_at + 4 < entry.accept_edge;
      stable_ecc = ecc_reset_changed_at + 4 < entry.accept_edge;
      data_care[6] = 1'b1;
      data_care[25:16] = '1;
      if (stable_iso) begin
        data_care[0] = 1'b1;
        expect_data[0] = pwr_iso_en;
        if (pwr_iso_en) data_care[6:2] = '1;
      end
      if (stable_ecc) begin
        data_care[1] = 1'b1;
        expect_data[1] = !ecc_reset_history[0];
      end
    end

    if ((rsp_data[ch] & data_care) != (expect_data & data_care)) begin
      fail($sformatf("channel %0d: tag %0d op %0d sector 0x%07h accepted at cycle %0d: data\n  got    %064h\n  expect %064h\n  care   %064h",
                     ch, tag, entry.op, entry.sector, entry.accept_edge, rsp_data[ch], expect_data, data_care));
    end
    if ((rsp_err[ch] & err_care) != (entry.expect_err & err_care)) begin
      fail($sformatf("channel %0d: tag %0d op %0d sector 0x%07h accepted at cycle %0d: flags 0x%02h, expected 0x%02h (care 0x%02h)",
                     ch, tag, entry.op, entry.sector, entry.accept_edge, rsp_err[ch], entry.expect_err, err_care));
    end
    if ((entry.op == OP_READ) && entry.ecc && data_care != '0) checked_reads++;

    // bypass rules
    if (!entry.ecc && entry.op == OP_READ) begin
      if (!entry.data_seen) begin
        fail($sformatf("channel %0d: bypass read tag %0d answered before its read data arrived", ch, tag));
      end else if (rsp_data[ch] != entry.beat_data) begin
        fail($sformatf("channel %0d: bypass read tag %0d returns data other than the controller's", ch, tag));
      end
    end
    if (!entry.ecc && entry.op == OP_WRITE && !(entry.burst_done && entry.beat_done)) begin
      fail($sformatf("channel %0d: bypass write tag %0d answered before its command and data beat were taken", ch, tag));
    end

    // read-hit latency
    if (entry.hint && entry.data_edge != '0) begin
      latency = 32'(edge_number - entry.data_edge);
      hit_latency_count++;
      if (latency > hit_latency_max) hit_latency_max = latency;
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("channel %0d: read hit tag %0d answered %0d cycles after its read data, limit %0d",
                       ch, tag, latency, HIT_LATENCY_LIMIT));
      end
    end
  endfunction

  // controller side
  function automatic void accept_command(int ch);
    bypass_credit_t credit;
    read_command_t read_command;
    write_command_t write_command;
    int found;
    int unsigned group;
    logic [28:0] sector;
    logic [30:0] key;
    if (trace) $display("trace %0d: channel %0d command %s row 0x%06h column %0d tag %0d", edge_number, ch,
                        cmd_write[ch] ? "write" : "read", cmd_row[ch], cmd_col[ch], cmd_tag[ch]);
    found = -1;
    foreach (bypass_credits[ch][i]) begin
      credit = bypass_credits[ch][i];
      if (found < 0 && credit.row == cmd_row[ch] && credit.col == cmd_col[ch] && credit.write == cmd_write[ch]
          && (cmd_write[ch] || credit.tag == cmd_tag[ch])) found = i;
    end
    if (found >= 0) begin
      credit = bypass_credits[ch][found];
      for (int i = 0; i < found; i++) begin
        if (bypass_credits[ch][i].row == credit.row && bypass_credits[ch][i].col == credit.col
            && (bypass_credits[ch][i].write || credit.write)) begin
          fail($sformatf("channel %0d: bypass burst of tag %0d (write %0d) passes that of tag %0d (write %0d), accepted before it", ch,
                         credit.tag, credit.write, bypass_credits[ch][i].tag, bypass_credits[ch][i].write));
        end
      end
      bypass_credits[ch].delete(found);
      bypass_bursts[ch]++;
      check_bypass_order(ch, credit.row, credit.col, credit.write);
      if (pending[ch][credit.tag].burst_done) fail($sformatf("channel %0d: second burst for bypass request tag %0d", ch, credit.tag));
      pending[ch][credit.tag].burst_done = 1'b1;
      if (cmd_write[ch]) begin
        write_command.kind = KIND_BYPASS;
        write_command.tag = credit.tag;
        write_command.guard = 1'b0;
        write_commands[ch].push_back(write_command);
      end else begin
        read_command.kind = KIND_BYPASS;
        read_command.tag = credit.tag;
        read_command.sector = '0;
        read_commands[ch].push_back(read_command);
      end
      return;
    end

    write_command.kind = KIND_DATA;
    write_command.tag = '0;
    write_command.guard = 1'b0;
    read_command.kind = KIND_DATA;
    read_command.tag = cmd_tag[ch];
    read_command.sector = '0;
    if (cmd_col[ch] == 6'd63) begin
      fail($sformatf("channel %0d: command at column 63 (row 0x%06h), which no request maps to", ch, cmd_row[ch]));
    end else begin
      group = place_group(cmd_row[ch], cmd_col[ch]);
      if (group >= GROUP_LIMIT) begin
        fail($sformatf("channel %0d: command at row 0x%06h, beyond the last group", ch, cmd_row[ch]));
      end else if (cmd_col[ch] % 9 == 8) begin
        parity_bursts[ch]++;
        write_command.kind = KIND_PARITY;
        read_command.kind = KIND_PARITY;
        read_command.sector = {group[25:0], 3'd0};
        if (!touched.exists(group_key(ch, group[25:0]))) begin
          fail($sformatf("channel %0d: parity burst for group 0x%07h, which no request touched", ch, group));
        end
      end else begin
        data_bursts[ch]++;
        sector = {group[25:0], 3'(cmd_col[ch] % 9)};
        read_command.sector = sector;
        key = {ch[0], cmd_write[ch], sector};
        if (!ecc_credit.exists(key) || ecc_credit[key] <= 0) begin
          fail($sformatf("channel %0d: %s burst at row 0x%06h column %0d (sector 0x%07h), which no accepted request needs",
                         ch, cmd_write[ch] ? "write" : "read", cmd_row[ch], cmd_col[ch], sector));
        end else begin
          ecc_credit[key]--;
          check_order(ch, sector, cmd_write[ch]);
        end
      end
    end
    if (cmd_write[ch]) write_commands[ch].push_back(write_command);
    else read_commands[ch].push_back(read_command);
  endfunction

  function automatic void accept_beat(int ch);
    write_command_t command;
    if (trace) $display("trace %0d: channel %0d write beat mask 0x%08h data 0x%016h", edge_number, ch, wd_mask[ch],
                        wd_data[ch][63:0]);
    if (write_commands[ch].size() == 0) begin
      fail($sformatf("channel %0d: write data beat with no write command accepted before it", ch));
      return;
    end
    command = write_commands[ch].pop_front();
    if (command.guard) begin
      if (wd_mask[ch] != '0) fail($sformatf("channel %0d: beat of a write command owed across an ECC reset has mask 0x%08h, not zero", ch, wd_mask[ch]));
      return;
    end
    if (command.kind == KIND_BYPASS) begin
      if (wd_mask[ch] != req_mask_of(ch, command.tag) ||
          (wd_data[ch] & mask_bits(wd_mask[ch])) != (req_data_of(ch, command.tag) & mask_bits(wd_mask[ch]))) begin
        fail($sformatf("channel %0d: bypass write tag %0d: beat data or mask differs from the request's", ch, command.tag));
      end
      pending[ch][command.tag].beat_done = 1'b1;
    end
  endfunction

  // bypass write data, kept per tag for the beat check
  logic [255:0] bypass_data[2][256];
  logic [31:0] bypass_mask[2][256];

  function automatic logic [255:0] req_data_of(int ch, logic [7:0] tag);
    return bypass_data[ch][tag];
  endfunction

  function automatic logic [31:0] req_mask_of(int ch, logic [7:0] tag);
    return bypass_mask[ch][tag];
  endfunction

  function automatic void accept_read_data(int ch);
    read_command_t command;
    int chosen;
    if (read_commands[ch].size() == 0) begin
      fail($sformatf("channel %0d: read data with no read command outstanding", ch));
      return;
    end
    command = read_commands[ch].pop_front();
    if (trace) $display("trace %0d: channel %0d read data tag %0d data 0x%016h", edge_number, ch, rd_tag[ch], rd_data[ch][63:0]);
    if (command.kind != KIND_BYPASS) return_edge[{ch[0], command.kind == KIND_PARITY, command.sector}] = edge_number;
    if (command.kind == KIND_BYPASS) begin
      pending[ch][command.tag].data_seen = 1'b1;
      pending[ch][command.tag].beat_data = rd_data[ch];
    end else if (command.kind == KIND_DATA) begin
      chosen = -1;
      for (int t = 0; t < 256; t++) begin
        if (pending[ch][t].valid && pending[ch][t].ecc && pending[ch][t].op == OP_READ && pending[ch][t].hint
            && pending[ch][t].sector == command.sector && pending[ch][t].data_edge == '0) begin
          if (chosen < 0 || pending[ch][t].accept_edge < pending[ch][chosen].accept_edge) chosen = t;
        end
      end
      if (chosen >= 0) pending[ch][chosen].data_edge = edge_number;
    end
  endfunction

  // resets
  function automatic void block_reset();
    plain_entry_t plain;
    for (int ch = 0; ch < 2; ch++) begin
      for (int t = 0; t < 256; t++) begin
        if (pending[ch][t].valid) begin
          dropped[ch]++;
          if (!pending[ch][t].ecc && pending[ch][t].op == OP_WRITE) begin
            plain = plain_get(ch, pending[ch][t].sector);
            plain.known = 1'b0;
            plain_put(ch, pending[ch][t].sector, plain);
          end
        end
        pending[ch][t] = '0;
      end
      forget_groups(ch, 1'b0);
      clear_ecc_credits(ch);
      clear_order(ch);
      order_on[ch] = 1'b1;
      bypass_credits[ch].delete();
      read_commands[ch].delete();
      write_commands[ch].delete();
      rsp_waiting[ch] = 1'b0;
      cmd_waiting[ch] = 1'b0;
      wd_waiting[ch] = 1'b0;
    end
    ctrl_enable = 1'b0;
    hold_count = 0;
  endfunction

  function automatic void ecc_reset();
    for (int ch = 0; ch < 2; ch++) begin
      for (int t = 0; t < 256; t++) begin
        if (pending[ch][t].valid && pending[ch][t].ecc) pending[ch][t].lost_ok = 1'b1;
      end
      forget_groups(ch, 1'b1);

      // The bursts of lost requests may or may not have issued, so the order is checked again once the channel is clean.
      clear_order(ch);
      order_on[ch] = 1'b0;

      // Keep the credits: a request still held in the shell is answered normally after the reset.
      foreach (write_commands[ch][i]) begin
        if (write_commands[ch][i].kind != KIND_BYPASS) write_commands[ch][i].guard = 1'b1;
      end
    end
  endfunction

  // every edge
  always @(posedge clk) begin
    logic block_act;
    logic block_quiet;
    logic ecc_act;
    logic ecc_quiet;
    logic ecc_path;
    logic ctrl_written[2];
    logic ctrl_value[2];
    logic request_seen[2];
    if (live) begin
      edge_number = now + 1;
      block_act = !block_reset_history[1];
      block_quiet = !block_reset_history[2];
      ecc_act = !ecc_reset_history[1];
      ecc_quiet = !ecc_reset_history[2];
      ecc_path = ctrl_enable && !pwr_iso_en;
      if (pwr_iso_en != iso_before) iso_changed_at = edge_number;
      if (ecc_reset_history[0] != ecc_reset_before) ecc_reset_changed_at = edge_number;
      iso_before = pwr_iso_en;
      ecc_reset_before = ecc_reset_history[0];

      for (int ch = 0; ch < 2; ch++) begin
        // no transfer in reset
        if (block_quiet) begin
          if (req_valid[ch] && req_ready[ch]) fail($sformatf("channel %0d: request transfer while the block is in reset", ch));
          if (rsp_valid[ch] && rsp_ready[ch]) fail($sformatf("channel %0d: response transfer while the block is in reset", ch));
          if (cmd_valid[ch] && cmd_ready[ch]) fail($sformatf("channel %0d: command transfer while the block is in reset", ch));
          if (wd_valid[ch] && wd_ready[ch]) fail($sformatf("channel %0d: write data transfer while the block is in reset", ch));
          if (rd_valid[ch] && rd_ready[ch]) fail($sformatf("channel %0d: read data transfer while the block is in reset", ch));
        end else if (ecc_quiet && ecc_path) begin
          if (req_valid[ch] && req_ready[ch]) fail($sformatf("channel %0d: request accepted with ECC on while the ECC domain is in reset", ch));
          if (cmd_valid[ch] && cmd_ready[ch]) fail($sformatf("channel %0d: command sent with ECC on while the ECC domain is in reset", ch));
        end

        // valid and payload held until the transfer
        if (!block_quiet) begin
          if (rsp_waiting[ch] && !(rsp_valid[ch] && {rsp_tag[ch], rsp_data[ch], rsp_err[ch]} == rsp_payload[ch])) begin
            fail($sformatf("channel %0d: response valid or payload changed before its transfer", ch));
          end
          if (!ecc_quiet && cmd_waiting[ch] && !(cmd_valid[ch] && {cmd_write[ch], cmd_row[ch], cmd_col[ch], cmd_tag[ch]} == cmd_payload[ch])) begin
            fail($sformatf("channel %0d: command valid or payload changed before its transfer", ch));
          end
          if (!ecc_quiet && wd_waiting[ch] && !(wd_valid[ch] && {wd_data[ch], wd_mask[ch]} == wd_payload[ch])) begin
            fail($sformatf("channel %0d: write data valid or payload changed before its transfer", ch));
          end
        end
        rsp_waiting[ch] = rsp_valid[ch] && !rsp_ready[ch];
        rsp_payload[ch] = {rsp_tag[ch], rsp_data[ch], rsp_err[ch]};
        cmd_waiting[ch] = cmd_valid[ch] && !cmd_ready[ch];
        cmd_payload[ch] = {cmd_write[ch], cmd_row[ch], cmd_col[ch], cmd_tag[ch]};
        wd_waiting[ch] = wd_valid[ch] && !wd_ready[ch];
        wd_payload[ch] = {wd_data[ch], wd_mask[ch]};
      end

      // responses, then requests
      for (int ch = 0; ch < 2; ch++) begin
        if (rsp_valid[ch] && rsp_ready[ch]) accept_response(ch);
      end
      for (int ch = 0; ch < 2; ch++) begin
        ctrl_written[ch] = 1'b0;
        ctrl_value[ch] = 1'b0;
        request_seen[ch] = req_valid[ch] && req_ready[ch];
        if (request_seen[ch]) begin
          if (req_op[ch] == OP_WRITE) begin
            bypass_data[ch][req_tag[ch]] = req_data[ch];
            bypass_mask[ch][req_tag[ch]] = req_mask[ch];
          end
          accept_request(ch, ecc_path);
          if (req_op[ch] == OP_CFG_WRITE && req_addr[ch][7:2] == REG_CTRL) begin
            ctrl_written[ch] = 1'b1;
            ctrl_value[ch] = req_data[ch][0];
          end
          if (req_op[ch] == OP_CFG_WRITE && req_addr[ch][7:2] == REG_CMD) begin
            if (req_data[ch][0]) cmd_flush_writes++;
            if (req_data[ch][1]) cmd_bist_writes++;
          end
        end
      end

      // Hold every later request until the requests before a CTRL write are answered
      if (ctrl_written[0] || ctrl_written[1]) begin
        ctrl_enable = ctrl_written[1] ? ctrl_value[1] : ctrl_value[0];
        hold_count = 0;
        for (int ch = 0; ch < 2; ch++) begin
          for (int t = 0; t < 256; t++) begin
            pending[ch][t].held = pending[ch][t].valid && !(request_seen[ch] && 8'(t) == req_tag[ch] && ctrl_written[ch]);
            if (pending[ch][t].held) hold_count++;
          end
        end
      end

      for (int ch = 0; ch < 2; ch++) begin
        if (cmd_valid[ch] && cmd_ready[ch]) accept_command(ch);
        if (wd_valid[ch] && wd_ready[ch]) accept_beat(ch);
        if (rd_valid[ch] && rd_ready[ch]) accept_read_data(ch);
      end

      if (block_act) begin
        block_reset();
      end else if (ecc_act && !ecc_act_before) begin
        ecc_reset();
      end
      ecc_act_before = ecc_act || block_act;
    end
  end

endmodule
