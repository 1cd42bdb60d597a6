// Channel controller and DRAM model

module iecc_dram
  import iecc_ref_pkg::*;
(
  input  logic         clk,
  input  logic         live,
  input  logic [2:0]   block_reset_history,
  input  logic [63:0]  seed,
  input  logic [63:0]  now,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [23:0]  cmd_row,
  input  logic [5:0]   cmd_col,
  input  logic [7:0]   cmd_tag,

  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [255:0] wd_data,
  input  logic [31:0]  wd_mask,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_tag
);

  typedef struct packed {
    logic write;
    logic [23:0] row;
    logic [5:0] col;
    logic [7:0] tag;
  } command_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] mask;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [7:0] tag;
    logic [63:0] due;
  } return_t;

  typedef struct packed {
    logic [23:0] row;
    logic [5:0] col;
    logic [255:0] data;
    logic [31:0] mask;
    logic [63:0] cycle;
  } applied_t;

  // settings, changed by the test
  int cmd_ready_pct;
  int wd_ready_pct;
  int rd_valid_pct;
  int latency_min;
  int latency_max;
  int parity_latency;
  int depth;
  logic logging;

  // statistics
  int errors;
  int commands;
  int read_commands;
  int write_commands;
  int beats;
  int zero_mask_beats;
  int read_beats;
  int owed;

  command_t command_queue[$];
  command_t command_log[$];
  logic [63:0] command_log_cycle[$];
  applied_t write_log[$];
  beat_t beat_queue[$];
  return_t return_queue[$];
  logic [255:0] memory[logic [29:0]];
  logic [63:0] last_due;
  logic [63:0] random_state;
  logic seeded;
  logic rd_transfer_seen;

  initial begin
    cmd_ready_pct = 100;
    wd_ready_pct = 100;
    rd_valid_pct = 100;
    latency_min = 12;
    latency_max = 12;
    parity_latency = -1;
    depth = 64;
    logging = 1'b0;
    errors = 0;
    commands = 0;
    read_commands = 0;
    write_commands = 0;
    beats = 0;
    zero_mask_beats = 0;
    read_beats = 0;
    owed = 0;
    last_due = '0;
    random_state = 64'd1;
    seeded = 1'b0;
    rd_transfer_seen = 1'b0;

    // Default unwritten places to zero, because Verilator fetches the entry in peek before its exists test
    memory = '{default: '0};

    cmd_ready = 1'b0;
    wd_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    rd_tag = '0;
  end

  function automatic logic chance(int percent);
    logic [63:0] value;
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    value = random_next(random_state);
    return 32'(value[31:0] % 100) < percent;
  endfunction

  function automatic logic [255:0] peek(logic [23:0] row, logic [5:0] col);
    return memory.exists({row, col}) ? memory[{row, col}] : '0;
  endfunction

  function automatic void flip(logic [23:0] row, logic [5:0] col, int bit_index);
    logic [255:0] value;
    value = peek(row, col);
    value[bit_index] = ~value[bit_index];
    memory[{row, col}] = value;
  endfunction

  function automatic void clear_memory();
    memory.delete();
  endfunction

  // Return the commands logged at one place as a string of R and W, oldest first
  function automatic string logged_order(logic [23:0] row, logic [5:0] col);
    string order;
    order = "";
    foreach (command_log[i]) begin
      if (command_log[i].row == row && command_log[i].col == col) order = {order, command_log[i].write ? "W" : "R"};
    end
    return order;
  endfunction

  function automatic logic logged(logic write, logic [23:0] row, logic [5:0] col);
    foreach (command_log[i]) begin
      if (command_log[i].write == write && command_log[i].row == row && command_log[i].col == col) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Return the cycle of the first logged command of a kind at one place after a given cycle, or 0
  function automatic logic [63:0] logged_cycle(logic write, logic [23:0] row, logic [5:0] col, logic [63:0] after);
    foreach (command_log[i]) begin
      if (command_log[i].write == write && command_log[i].row == row && command_log[i].col == col
          && command_log_cycle[i] > after) begin
        return command_log_cycle[i];
      end
    end
    return '0;
  endfunction

  // Return the position in the write log of the first write applied at one place after a given cycle, or -1
  function automatic int logged_write(logic [23:0] row, logic [5:0] col, logic [63:0] after);
    foreach (write_log[i]) begin
      if (write_log[i].row == row && write_log[i].col == col && write_log[i].cycle > after) return i;
    end
    return -1;
  endfunction

  function automatic logic [255:0] written_data(int position);
    return write_log[position].data;
  endfunction

  function automatic logic [31:0] written_mask(int position);
    return write_log[position].mask;
  endfunction

  function automatic logic [63:0] written_cycle(int position);
    return write_log[position].cycle;
  endfunction

  function automatic void start_log();
    command_log.delete();
    command_log_cycle.delete();
    write_log.delete();
    logging = 1'b1;
  endfunction

  function automatic logic idle();
    return command_queue.size() == 0 && beat_queue.size() == 0 && return_queue.size() == 0 && owed == 0;
  endfunction

  // Execute commands in the order they were taken
  function automatic void execute();
    command_t head;
    beat_t beat;
    return_t entry;
    applied_t applied;
    logic [255:0] bits;
    int latency;
    while (command_queue.size() > 0) begin
      head = command_queue[0];
      if (head.write) begin
        if (beat_queue.size() == 0) break;
        beat = beat_queue.pop_front();
        bits = mask_bits(beat.mask);
        if (beat.mask != '0) memory[{head.row, head.col}] = (peek(head.row, head.col) & ~bits) | (beat.data & bits);
        if (logging) begin
          applied = {head.row, head.col, beat.data, beat.mask, now + 64'd1};
          write_log.push_back(applied);
        end
      end else begin
        latency = latency_min;
        if (latency_max > latency_min) latency += 32'(random_next(random_state) % 64'(latency_max - latency_min + 1));

        // A test can slow parity reads alone; later data still returns in command order.
        if (parity_latency >= 0 && head.col != 6'd63 && head.col % 9 == 8) latency = parity_latency;
        entry.data = peek(head.row, head.col);
        entry.tag = head.tag;
        entry.due = now + 64'(latency);
        if (entry.due < last_due) entry.due = last_due;
        last_due = entry.due;
        return_queue.push_back(entry);
      end
      void'(command_queue.pop_front());
    end
  endfunction

  // transfers
  always @(posedge clk) begin
    if (!seeded) begin
      random_state = seed;
      seeded = 1'b1;
    end
    if (live) begin
      if (cmd_valid && cmd_ready) begin
        command_queue.push_back({cmd_write, cmd_row, cmd_col, cmd_tag});
        commands++;
        if (logging) begin
          command_log.push_back({cmd_write, cmd_row, cmd_col, cmd_tag});
          command_log_cycle.push_back(now + 1);
        end
        if (cmd_write) begin
          write_commands++;
          owed++;
        end else begin
          read_commands++;
        end
      end
      if (wd_valid && wd_ready) begin
        beats++;
        if (wd_mask == '0) zero_mask_beats++;
        if (owed <= 0) begin
          errors++;
          $display("ERROR %m: write data beat with no write command owed one (cycle %0d)", now + 1);
        end else begin
          owed--;
          beat_queue.push_back({wd_data, wd_mask});
        end
      end
      if (rd_valid && rd_ready) begin
        read_beats++;
        void'(return_queue.pop_front());
      end

      // The controller is reset together with the block.
      if (!block_reset_history[1]) begin
        command_queue.delete();
        beat_queue.delete();
        return_queue.delete();
        owed = 0;
        last_due = now;
      end
      execute();
    end
  end

  // Drive the controller's outputs between edges
  always @(negedge clk) begin
    if (!live || !block_reset_history[2]) begin
      cmd_ready = 1'b0;
      wd_ready = 1'b0;
      rd_valid = 1'b0;
    end else begin
      cmd_ready = (command_queue.size() + return_queue.size() < depth) && chance(cmd_ready_pct);
      wd_ready = chance(wd_ready_pct);
      if (rd_valid && rd_transfer_seen) rd_valid = 1'b0;
      if (!rd_valid && return_queue.size() > 0 && return_queue[0].due <= now && chance(rd_valid_pct)) begin
        rd_valid = 1'b1;
        rd_data = return_queue[0].data;
        rd_tag = return_queue[0].tag;
      end
    end
  end

  always @(posedge clk) rd_transfer_seen <= live && rd_valid && rd_ready;

endmodule
