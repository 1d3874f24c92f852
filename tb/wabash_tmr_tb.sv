// Wabash-TMR top-level testbench

`timescale 1ns/1ps

// Edges passed by the clock gates. Only the gate-watch bench fills it: its
// model of the kit's gate cell enrols each gate by its instance path and
// notes the time of every edge the gate lets through.
package tmr_gate_pkg;

  string gate_name [$];
  realtime gate_open [$];

  function automatic int enrol(string path);
    gate_name.push_back(path);
    gate_open.push_back(-1.0);
    return gate_name.size() - 1;
  endfunction

endpackage

module wabash_tmr_tb;

  import tmr_ref_pkg::*;

  localparam int SCAN_BITS = 8 * 10 + 7;

  // word sources of the stream drivers
  localparam int GEN_OFF = 0;
  localparam int GEN_POOL = 1;
  localparam int GEN_ANY = 2;
  localparam int GEN_ROTATE = 3;
  localparam int GEN_MIX = 4;
  localparam int GEN_DATA = 5;
  localparam int GEN_QUIET = 6;

  // ports
  logic clk;
  logic rst_n;
  logic evt0_valid;
  logic [95:0] evt0_data;
  wire evt0_ready;
  logic evt1_valid;
  logic [95:0] evt1_data;
  wire evt1_ready;
  logic [31:0] ts_value;
  wire exp0_valid;
  wire [47:0] exp0_data;
  logic exp0_ready;
  wire exp1_valid;
  wire [47:0] exp1_data;
  logic exp1_ready;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  wire [SCAN_BITS-1:0] scan_out;

  wabash_tmr dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt0_valid(evt0_valid),
    .evt0_data(evt0_data),
    .evt0_ready(evt0_ready),
    .evt1_valid(evt1_valid),
    .evt1_data(evt1_data),
    .evt1_ready(evt1_ready),
    .ts_value(ts_value),
    .exp0_valid(exp0_valid),
    .exp0_data(exp0_data),
    .exp0_ready(exp0_ready),
    .exp1_valid(exp1_valid),
    .exp1_data(exp1_data),
    .exp1_ready(exp1_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tmr_ref_model model;

  // run control
  string test_name;
  string only_case;
  bit failed;
  int trace_conn;
  bit lost_off;
  bit show_due;
  real period_ns;
  int unsigned cycle;
  int unsigned watchdog;
  event cycle_done;

  // driven values for the next cycle
  logic rst_next;
  logic [31:0] ts_cur;
  int ts_period;
  int ts_count;
  int ts_step_max;
  int ready_pct [2];
  logic [95:0] evq [2][$];
  int gen_mode [2];
  int gen_idle_pct;
  int data_pct;
  logic [12:0] pool [$];
  int rotate_index;
  logic [12:0] data_conn;
  int data_every;
  bit quiet_random;
  bit noise;

  // reset and handshake state. The event ports rise 281 cycles after the
  // first cycle with rst_n high: the 256-cycle clear, the 16 credits, the
  // two reset registers and the credit path of the far pair (specification,
  // Reset).
  localparam int unsigned READY_CYCLES = 281;
  bit seen_reset;
  bit checking;
  bit in_clear;
  int unsigned clear_count;
  int unsigned clear_cycles;
  bit ready_up;
  bit prev_rst_n;
  int unsigned low_cycles;
  logic [1:0] prev_valid;
  logic [1:0] prev_ready;
  logic [47:0] prev_data [2];
  int unsigned stall_count [2];
  logic [1:0] valid_at_reset;

  // counts
  int unsigned accepted [2];
  int unsigned accepted_events;
  int unsigned expiry_words [2];
  int unsigned slice_words [8];
  int unsigned response_words [2];
  int unsigned resets_seen;
  bit lost_check_on;

  // timestamp age of expiry words, per slice
  int unsigned age_min [8];
  int unsigned age_max [8];

  // handshake of the last response on each stream, and the responses
  // since a directed check cleared the log
  int unsigned response_cycle [2];
  logic [47:0] response_log [2][$];

  // last acceptance on each stream
  int unsigned accept_cycle [2];

  // now_s and cycle of the last expiry word of each connection
  logic [21:0] last_now_s [CONNS];
  int unsigned last_word [CONNS];

  // gate watch: the slices' root gates, then the top's edge-unit gates
  localparam int ROOT_GATES = 8;
  localparam int WATCHED_GATES = ROOT_GATES + 7;
  string watched_gate [WATCHED_GATES];
  int watched_index [WATCHED_GATES];
  bit gates_watched;
  bit gate_check_on;
  realtime gate_check_start;
  realtime tick_time;
  int unsigned tick_open_worst;

  // ------------------------------------------------------------------
  // Word builders

  function automatic logic [12:0] conn_id(int slice, int bank, int row);
    return {8'(row), 2'(bank), 3'(slice)};
  endfunction

  function automatic logic [95:0] event_word(logic [3:0] kind, logic [12:0] conn, logic [7:0] flags,
                                             logic [31:0] echo);
    logic [95:0] w;
    w = '0;
    w[95:92] = kind;
    w[91:84] = flags;
    w[76:64] = conn;
    w[63:32] = echo;
    // Fill reserved fields and unlisted flags, which the design must ignore
    if (noise) begin
      w[83:77] = 7'($urandom);
      w[31:0] = $urandom;
      case (kind)
        SEGMENT: w[91:88] = 4'($urandom);
        TRANSMIT: w[91:89] = 3'($urandom);
        OPEN: w[91:85] = 7'($urandom);
        CLOSE: w[91:84] = 8'($urandom);
        default: ;
      endcase
      if (kind != SEGMENT) w[63:32] = $urandom;
    end
    return w;
  endfunction

  function automatic logic [95:0] reg_word(logic [3:0] kind, logic [7:0] addr, logic [31:0] data);
    logic [95:0] w;
    w = '0;
    w[95:92] = kind;
    w[71:64] = addr;
    if (kind == REG_WRITE) w[31:0] = data;
    if (noise) begin
      w[91:84] = 8'($urandom);
      w[83:77] = 7'($urandom);
      w[63:32] = $urandom;
    end
    return w;
  endfunction

  function automatic logic [31:0] random_echo();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 25) return 32'd0;
    if (pick < 80) return ts_cur - 32'($urandom_range(0, 300));
    if (pick < 90) return $urandom;
    return ts_cur + 32'($urandom_range(1, 100));
  endfunction

  function automatic logic [7:0] segment_flags();
    logic [7:0] f;
    f = '0;
    f[0] = ($urandom_range(0, 99) < 50);
    f[1] = ($urandom_range(0, 99) < 20);
    f[2] = ($urandom_range(0, 99) < data_pct);
    f[3] = ($urandom_range(0, 99) < 10);
    return f;
  endfunction

  function automatic logic [7:0] transmit_flags();
    logic [7:0] f;
    f = '0;
    f[0] = ($urandom_range(0, 99) < 30);
    f[1] = ($urandom_range(0, 99) < 10);
    f[2] = ($urandom_range(0, 99) < 50);
    f[3] = ($urandom_range(0, 99) < 50);
    f[4] = ($urandom_range(0, 99) < 10);
    return f;
  endfunction

  function automatic logic [95:0] traffic_word(logic [12:0] conn);
    if ($urandom_range(0, 1) == 0) return event_word(SEGMENT, conn, segment_flags(), random_echo());
    return event_word(TRANSMIT, conn, transmit_flags(), $urandom);
  endfunction

  function automatic logic [31:0] small_value(logic [7:0] addr);
    case (addr)
      A_RTO_MIN: return 32'($urandom_range(1, 40));
      A_RTO_MAX: return 32'($urandom_range(20, 400));
      A_RTO_INIT: return 32'($urandom_range(5, 200));
      A_G: return 32'($urandom_range(0, 10));
      A_BACKOFF_MAX: return 32'($urandom_range(0, 15));
      A_DACK: return 32'($urandom_range(0, 50));
      A_PERSIST: return 32'($urandom_range(2, 100));
      A_KEEPALIVE: return 32'($urandom_range(20, 300));
      default: return $urandom;
    endcase
  endfunction

  // Draw one word of the random mix
  function automatic logic [95:0] mix_word();
    int pick;
    logic [7:0] addr;
    logic [12:0] conn;
    pick = $urandom_range(0, 999);
    conn = ($urandom_range(0, 99) < 85 && pool.size() != 0) ? pool[$urandom_range(0, pool.size() - 1)]
                                                            : 13'($urandom);
    if (pick < 25) begin
      addr = 8'($urandom_range(0, 9));
      if ($urandom_range(0, 9) == 0) return reg_word(REG_WRITE, addr, 32'h0010_0000 + 32'($urandom_range(1, 5000)));
      return reg_word(REG_WRITE, addr, small_value(addr));
    end
    if (pick < 50) begin
      addr = ($urandom_range(0, 9) == 0) ? 8'($urandom) : 8'($urandom_range(0, 15));
      return reg_word(REG_READ, addr, 32'd0);
    end
    if (pick < 65) begin
      pick = $urandom_range(0, 9);
      return event_word((pick == 0) ? 4'd0 : 4'(6 + pick), conn, 8'($urandom), $urandom);
    end
    if (pick < 110) return event_word(OPEN, pool[$urandom_range(0, pool.size() - 1)], 8'($urandom_range(0, 1)), $urandom);
    if (pick < 125) return event_word(CLOSE, pool[$urandom_range(0, pool.size() - 1)], 8'd0, $urandom);
    return traffic_word(conn);
  endfunction

  // Next word of a stream's source; returns 0 for an idle cycle
  function automatic bit generate_word(int stream, output logic [95:0] w);
    w = '0;
    if (gen_idle_pct != 0 && $urandom_range(0, 99) < gen_idle_pct) return 0;
    case (gen_mode[stream])
      GEN_POOL: w = traffic_word(pool[$urandom_range(0, pool.size() - 1)]);
      GEN_ANY: w = traffic_word(13'($urandom));
      GEN_ROTATE: begin
        w = traffic_word(pool[rotate_index]);
        rotate_index = (rotate_index + 1) % pool.size();
      end
      GEN_MIX: w = mix_word();
      GEN_DATA: begin
        if (data_every > 1 && (cycle % data_every) != 0) return 0;
        w = event_word(SEGMENT, data_conn, 8'h04, 32'd0);
      end
      // Segments with no flags only push the keepalive out
      GEN_QUIET: begin
        if (quiet_random) w = event_word(SEGMENT, pool[$urandom_range(0, pool.size() - 1)], 8'h00, 32'd0);
        else w = event_word(SEGMENT, pool[rotate_index], 8'h00, 32'd0);
        rotate_index = (rotate_index + 1) % pool.size();
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Ending a run

  task automatic fail(string text);
    if (!failed) begin
      failed = 1;
      $display("cycle %0d: %s", cycle, text);
      $display("BENCH FAIL");
      $finish;
    end
    // Stop this process so nothing runs on after the verdict
    wait (1'b0);
  endtask

  function automatic bit is_event(logic [95:0] w);
    return w[95:92] >= SEGMENT && w[95:92] <= CLOSE;
  endfunction

  // ------------------------------------------------------------------
  // Cycle step: check the outputs of this cycle, feed the model, and set
  // the inputs for the next cycle

  task automatic check_output(int stream, logic valid, logic ready, logic [47:0] data);
    // The egress register clears at the first edge with rst_n low, so
    // expN_valid may still be high in that first cycle, with no transfer
    if (!rst_n) begin
      if (valid && low_cycles > 1) fail($sformatf("exp%0d_valid high in cycle %0d of reset", stream, low_cycles));
      return;
    end
    if (prev_rst_n && prev_valid[stream] && !prev_ready[stream]) begin
      if (!valid) fail($sformatf("exp%0d_valid dropped before the transfer", stream));
      if (data !== prev_data[stream])
        fail($sformatf("exp%0d_data changed before the transfer: 0x%012h then 0x%012h", stream, prev_data[stream], data));
    end
    if (!(valid && ready)) return;
    if (data[47:46] == KIND_EXPIRY) begin
      if (int'(data[41:29]) == trace_conn || trace_conn == 8192)
        $display("cycle %0d: trace: expiry of %0d mask 0x%0h backoff %0d now_s %0d on exp%0d; model before: %s", cycle,
                 data[41:29], data[45:42], data[28:25], data[21:0], stream, row_text(model.row_of(int'(data[41:29]))));
      expiry_words[stream]++;
      slice_words[data[31:29]]++;
      last_now_s[data[41:29]] = data[21:0];
      last_word[data[41:29]] = cycle;
      if (model.ts_last.exists(data[21:0]) && cycle > model.ts_last[data[21:0]]) begin
        int unsigned age;
        age = cycle - model.ts_last[data[21:0]];
        if (age < age_min[data[31:29]]) age_min[data[31:29]] = age;
        if (age > age_max[data[31:29]]) age_max[data[31:29]] = age;
      end
      if (!model.expiry(stream, data, cycle)) fail(model.error);
    end else begin
      response_words[stream]++;
      response_cycle[stream] = cycle;
      response_log[stream].push_back(data);
      if (data[45:40] != 6'd0) fail($sformatf("response 0x%012h on exp%0d: reserved bits [45:40] not zero", data, stream));
      if (!model.response(stream, data, cycle)) fail(model.error);
    end
  endtask

  task automatic step();
    logic [1:0] take;
    logic [95:0] w;
    bit reset_now;

    model.note_ts(cycle, ts_value);
    reset_now = !rst_n;
    if (reset_now) low_cycles++;
    else low_cycles = 0;
    if (reset_now) begin
      if (!seen_reset || prev_rst_n) begin
        resets_seen++;
        valid_at_reset = {evt1_valid, evt0_valid};
      end
      seen_reset = 1;
      in_clear = 1;
      clear_count = 0;
      ready_up = 0;
      model.reset(cycle);
    end

    // Judge outputs only once reset has acted
    checking = seen_reset;
    take = 2'b00;
    if (checking) begin
      if (!rst_n && (evt0_ready || evt1_ready)) fail("evt ready high while rst_n is low");
      if (rst_n && in_clear) begin
        if (evt0_ready || evt1_ready) begin
          if (clear_count < 256)
            fail($sformatf("event port ready %0d cycles after reset, before the 256-cycle clear", clear_count));
          // Both ports rise in the same cycle, READY_CYCLES after the first
          // cycle with rst_n high (specification, Reset)
          if (clear_count != READY_CYCLES)
            fail($sformatf("event ports ready %0d cycles after reset, not %0d", clear_count, READY_CYCLES));
          if (!(evt0_ready && evt1_ready))
            fail($sformatf("evt0_ready %0b and evt1_ready %0b in the first ready cycle after reset", evt0_ready, evt1_ready));
          in_clear = 0;
          ready_up = 1;
          clear_cycles = clear_count;
          $display("cycle %0d: event ports ready %0d cycles after reset", cycle, clear_count);
        end else begin
          clear_count++;
          if (clear_count > 4000) fail("event ports never became ready after reset");
        end
      end

      check_output(0, exp0_valid, exp0_ready, exp0_data);
      check_output(1, exp1_valid, exp1_ready, exp1_data);

      // Accept events, stream 0 first
      take[0] = evt0_valid && evt0_ready && rst_n;
      take[1] = evt1_valid && evt1_ready && rst_n;
      for (int s = 0; s < 2; s++) begin
        if (take[s] && is_event(s == 0 ? evt0_data : evt1_data) && int'((s == 0 ? evt0_data : evt1_data) >> 64) % 8192 == trace_conn || (trace_conn == 8192 && take[s]))
          $display("cycle %0d: trace: stream %0d type %0d flags 0x%02h echo %0d now %0d", cycle, s,
                   (s == 0 ? evt0_data[95:92] : evt1_data[95:92]), (s == 0 ? evt0_data[91:84] : evt1_data[91:84]),
                   (s == 0 ? evt0_data[63:32] : evt1_data[63:32]), ts_value);
      end
      if (take[0]) accept_cycle[0] = cycle;
      if (take[1]) accept_cycle[1] = cycle;
      if (take[0]) begin
        model.accept(0, evt0_data, cycle, ts_value);
        accepted[0]++;
        if (is_event(evt0_data)) accepted_events++;
      end
      if (take[1]) begin
        model.accept(1, evt1_data, cycle, ts_value);
        accepted[1]++;
        if (is_event(evt1_data)) accepted_events++;
      end

      // Catch a stream that never moves
      for (int s = 0; s < 2; s++) begin
        if ((s == 0 ? evt0_valid : evt1_valid) && !take[s] && rst_n && !in_clear) stall_count[s]++;
        else stall_count[s] = 0;
        if (stall_count[s] > 5000) fail($sformatf("evt%0d held valid for 5000 cycles without a transfer", s));
      end

      if (show_due && (cycle % 256) == 0)
        $display("cycle %0d: %0d connections due, %0d expiry words so far", cycle, model.due_now(),
                 expiry_words[0] + expiry_words[1]);
      if (lost_check_on && !lost_off && rst_n && (cycle % 64) == 0) begin
        if (!model.check_lost(cycle)) fail(model.error);
      end
    end

    prev_rst_n = rst_n;
    prev_valid = {exp1_valid, exp0_valid};
    prev_ready = {exp1_ready, exp0_ready};
    prev_data[0] = exp0_data;
    prev_data[1] = exp1_data;

    // Set the event streams for the next cycle
    for (int s = 0; s < 2; s++) begin
      if (take[s]) void'(evq[s].pop_front());
      if (evq[s].size() == 0 && gen_mode[s] != GEN_OFF) begin
        if (generate_word(s, w)) evq[s].push_back(w);
      end
    end
    evt0_valid <= (evq[0].size() != 0);
    evt0_data <= (evq[0].size() != 0) ? evq[0][0] : {$urandom, $urandom, $urandom};
    evt1_valid <= (evq[1].size() != 0);
    evt1_data <= (evq[1].size() != 0) ? evq[1][0] : {$urandom, $urandom, $urandom};

    // Set the timestamp, reset and expiry ready
    if (ts_period != 0) begin
      ts_count++;
      if (ts_count >= ts_period) begin
        ts_count = 0;
        ts_cur = ts_cur + 32'($urandom_range(1, ts_step_max));
      end
    end
    if (ts_cur != ts_value) tick_time = $realtime;
    ts_value <= ts_cur;
    rst_n <= rst_next;
    exp0_ready <= ($urandom_range(0, 99) < ready_pct[0]);
    exp1_ready <= ($urandom_range(0, 99) < ready_pct[1]);

    if (cycle >= watchdog) fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    cycle++;
  endtask

  always @(posedge clk) begin
    if (gate_check_on) check_gates();
    step();
    ->cycle_done;
  end

  // ------------------------------------------------------------------
  // Helpers for the tests

  task automatic tick(int n = 1);
    repeat (n) @(cycle_done);
  endtask

  task automatic send(int stream, logic [95:0] w);
    evq[stream].push_back(w);
  endtask

  task automatic wait_sent();
    while (evq[0].size() != 0 || evq[1].size() != 0) tick();
  endtask

  // Wait until a stream has presented a word for four cycles without a transfer
  task automatic wait_stall(int stream);
    int guard;
    guard = 0;
    while (stall_count[stream] < 4) begin
      tick();
      guard++;
      if (guard > 1000) fail($sformatf("bench error: evt%0d never stalled", stream));
    end
  endtask

  task automatic wait_taken(int stream);
    int guard;
    guard = 0;
    while (evq[stream].size() != 0) begin
      tick();
      guard++;
      if (guard > 5000) fail($sformatf("bench error: evt%0d words still waiting after 5000 cycles", stream));
    end
  endtask

  // Wait until every packet is accepted and every response is back
  task automatic sync();
    int guard;
    guard = 0;
    while (evq[0].size() != 0 || evq[1].size() != 0 || model.owed(0) != 0 || model.owed(1) != 0) begin
      tick();
      guard++;
      if (guard > 20000) fail("packets or responses still outstanding after 20000 cycles");
    end
  endtask

  task automatic set_reg(logic [7:0] addr, logic [31:0] value);
    send(0, reg_word(REG_WRITE, addr, value));
  endtask

  task automatic set_ts(logic [31:0] value);
    if (value < ts_cur) fail("bench error: timestamp moved back");
    ts_cur = value;
  endtask

  task automatic wait_ready();
    while (!ready_up) tick();
  endtask

  task automatic start();
    $display("cycle %0d: reset", cycle);
    rst_next = 0;
    tick(4);
    rst_next = 1;
    tick(1);
    wait_ready();
  endtask

  task automatic check_lost_now();
    if (lost_off) return;
    if (!model.check_lost(cycle)) fail(model.error);
  endtask

  // Hold the timestamp and inputs until the design has gone quiet
  task automatic settle(int n);
    int keep;
    keep = ts_period;
    ts_period = 0;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    sync();
    tick(n);
    ts_period = keep;
  endtask

  // Move time to a connection's next deadline, one tick short of it first.
  // Where the model still holds more than one possible row, a deadline that
  // passes without an expiry rules out the rows that expected one.
  task automatic expire_next(logic [12:0] conn);
    logic [63:0] due;
    int unsigned earlier;
    earlier = model.expiry_count[conn];
    for (int attempt = 0; attempt < 8; attempt++) begin
      due = model.next_due(int'(conn));
      if (due == '1) fail($sformatf("bench error: connection %0d has no armed timer", conn));
      if (due > 64'(ts_cur) + 1) begin
        set_ts(32'(due - 1));
        tick(model.lost_bound + 40);
      end
      if (model.expiry_count[conn] != earlier && model.states_of(int'(conn)) == 1 && attempt == 0)
        fail($sformatf("connection %0d expired before its deadline %0d", conn, due));
      if (due > 64'(ts_cur)) set_ts(32'(due));
      tick(model.lost_bound + 40);
      check_lost_now();
      if (model.expiry_count[conn] != earlier) break;
    end
    if (model.expiry_count[conn] == earlier)
      fail($sformatf("connection %0d: no expiry at its deadline %0d", conn, due));
    $display("cycle %0d: connection %0d expired at ts %0d: %s", cycle, conn, due, row_text(model.row_of(int'(conn))));
  endtask

  // Expect an expiry of a timer that is already due, with now_s at the deadline
  task automatic expire_due(logic [12:0] conn, int unsigned earlier, logic [31:0] due);
    tick(model.lost_bound + 40);
    check_lost_now();
    if (model.expiry_count[conn] == earlier) fail($sformatf("connection %0d: no expiry for its deadline %0d", conn, due));
    if (last_now_s[conn] != due[21:0])
      fail($sformatf("connection %0d: expiry with now_s %0d, deadline %0d held on ts_value", conn, last_now_s[conn], due));
    $display("cycle %0d: connection %0d expired at ts %0d: %s", cycle, conn, due, row_text(model.row_of(int'(conn))));
  endtask

  // Open a connection with a short keepalive while the timestamp stands
  // still, hold it there, then expect the keepalive exactly at its deadline
  task automatic keepalive_exact(logic [12:0] conn, int unsigned interval);
    logic [63:0] due;
    int unsigned earlier;
    logic [12:0] list [$];
    set_reg(A_KEEPALIVE, interval);
    sync();
    earlier = model.expiry_count[conn];
    send(0, event_word(OPEN, conn, 8'd0, 32'd0));
    sync();
    due = model.next_due(int'(conn));
    if (due != 64'(ts_cur) + 64'(interval)) fail("bench error: keepalive deadline not at now + KEEPALIVE");
    tick(300);
    if (model.expiry_count[conn] != earlier)
      fail($sformatf("connection %0d expired with the timestamp held short of its deadline", conn));
    expire_next(conn);
    if (64'(last_now_s[conn]) != (due & 64'h3F_FFFF))
      fail($sformatf("connection %0d: keepalive expired with now_s %0d, deadline %0d", conn, last_now_s[conn], due));
    list.push_back(conn);
    close_all(list);
    sync();
  endtask

  task automatic open_pool(bit timestamps);
    foreach (pool[i]) send(i % 2, event_word(OPEN, pool[i], timestamps ? 8'd1 : 8'($urandom_range(0, 1)), $urandom));
    wait_sent();
  endtask

  task automatic report_rate(string name, int unsigned count, int unsigned cycles, real floor);
    real rate;
    rate = real'(count) / real'(cycles);
    $display("%s: %0d events accepted in %0d cycles", name, count, cycles);
    $display("FIGURE %s %0.4f", name, rate);
    if (rate < floor) fail($sformatf("%s %0.4f is below %0.2f", name, rate, floor));
  endtask

  // Stop traffic, let every due timer come out, and check what is owed
  task automatic finish_run();
    int unsigned waited;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    ts_period = 0;
    sync();
    waited = 0;
    while (model.due_now() != 0 && waited < 8000) begin
      tick(64);
      waited += 64;
    end
    tick(200);
    if (model.due_now() != 0)
      $display("cycle %0d: still due after %0d cycles with time stopped:%s", cycle, waited, model.due_list(8));
    check_lost_now();
    if (model.owed(0) != 0 || model.owed(1) != 0) fail("responses still owed at the end");
    $display("%0d events and %0d packets accepted, %0d expiry words (%0d on exp0, %0d on exp1), %0d responses",
             accepted_events, accepted[0] + accepted[1], expiry_words[0] + expiry_words[1],
             expiry_words[0], expiry_words[1], response_words[0] + response_words[1]);
    $display("model: %0d expiries matched, %0d with more than one order, at most %0d states for a connection",
             model.expiries, model.ambiguous, model.hyp_peak);
    $display("expiry delay after the deadline: at most %0d cycles (connection %0d); by 32-cycle bins: %p",
             model.delay_max, model.delay_conn, model.delay_hist);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic use_registers(int rto_min, int rto_max, int rto_init, int backoff_max, int dack, int persist,
                               int keepalive);
    set_reg(A_RTO_MIN, rto_min);
    set_reg(A_RTO_MAX, rto_max);
    set_reg(A_RTO_INIT, rto_init);
    set_reg(A_G, 1);
    set_reg(A_BACKOFF_MAX, backoff_max);
    set_reg(A_DACK, dack);
    set_reg(A_PERSIST, persist);
    set_reg(A_KEEPALIVE, keepalive);
    sync();
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int unsigned count;
    int unsigned w0;
    watchdog = 20000;
    start();
    // Only delayed ACKs come due inside the window, about 0.08 a cycle,
    // below the rate at which the sweeps find sparse due rows (one row per
    // bucket scan of up to 64 rows in each of the eight slices)
    use_registers(3000, 20000, 3000, 6, 40, 3000, 6000);
    data_pct = 8;
    ts_period = 8;
    model.lost_bound = 400;
    $display("cycle %0d: opening all 8192 connections", cycle);
    for (int c = 0; c < CONNS; c++) send(c % 2, event_word(OPEN, 13'(c), 8'($urandom_range(0, 1)), $urandom));
    wait_sent();
    lost_check_on = 1;
    $display("cycle %0d: both streams to uniformly random connections", cycle);
    gen_mode[0] = GEN_ANY;
    gen_mode[1] = GEN_ANY;
    tick(200);
    count = accepted_events;
    w0 = cycle;
    tick(3000);
    count = accepted_events - count;
    $display("measured window: cycles %0d to %0d", w0, cycle);
    report_rate("events_per_cycle", count, cycle - w0, 1.98);
    finish_run();
  endtask

  task automatic run_slice(string name, real floor);
    int unsigned count;
    int unsigned w0;
    int rows [$];
    watchdog = 12000;
    start();
    use_registers(10, 300, 100, 4, 20, 50, 400);
    set_ts(1000);
    for (int r = 0; r < 256; r++) rows.push_back(r);
    rows.shuffle();
    pool.delete();
    if (name == "slice_banks") begin
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 64; i++) pool.push_back(conn_id(0, b, rows[b * 64 + i]));
    end else if (name == "slice_onebank") begin
      for (int i = 0; i < 128; i++) pool.push_back(conn_id(0, 0, rows[i]));
    end else begin
      pool.push_back(conn_id(0, 2, 17));
    end
    $display("cycle %0d: opening %0d connections of slice 0", cycle, pool.size());
    open_pool(0);
    $display("cycle %0d: both streams aimed at slice 0", cycle);
    gen_mode[0] = (name == "slice_onebank") ? GEN_ROTATE : GEN_POOL;
    gen_mode[1] = gen_mode[0];
    tick(200);
    count = accepted_events;
    w0 = cycle;
    tick(1500);
    count = accepted_events - count;
    $display("measured window: cycles %0d to %0d", w0, cycle);
    report_rate({name, "_events_per_cycle"}, count, cycle - w0, floor);
    // With one connection, let time move while events wait in the slice, so
    // each event must take the timestamp of its acceptance
    if (name == "slice_oneconn") begin
      $display("cycle %0d: time moving while the connection's events queue", cycle);
      ts_period = 4;
      tick(600);
    end
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    wait_sent();
    ts_period = 0;
    if (name == "slice_oneconn") begin
      // Drain the saturated FIFO before holding events to the quiet bound
      tick(300);
      model.apply_max = 24;
      for (int i = 0; i < 3; i++) expire_next(pool[0]);
      model.apply_max = 160;
    end
    // Let every timer of the slice come due, rearms included
    $display("cycle %0d: moving time to expire the slice's timers", cycle);
    model.lost_bound = 4000;
    lost_check_on = 1;
    ts_period = 2;
    tick(1200);
    finish_run();
  endtask

  // One due timer at a time in an otherwise idle design, at random phases
  // of the sweep, each held to its slice's bound in cycles from ts_value
  // reaching the deadline to the expiry word. With pairs set, the trials go round the
  // slices, and two rows of one index in another bucket of the same slice
  // are written in consecutive cycles shortly before the deadline, with a
  // timer (delayed ACK, retransmission, persist or keepalive in turn) that
  // comes due 20 ticks later, at 4095 modulo 4096. Those writes must not
  // hold up the lone timer's scan.
  task automatic lone_timers(int trials, bit pairs);
    logic [12:0] conn;
    logic [12:0] pair [$];
    logic [12:0] list [$];
    logic [63:0] due;
    logic [31:0] start_ts;
    logic [7:0] pair_flags;
    regs_t saved;
    int kind;
    int unsigned bound;
    int unsigned worst;
    worst = 0;
    saved = model.regs;
    // Keep every keepalive, and so every summary left by a closed row, far
    // beyond the timestamps of the trials, so that no other scan runs
    set_reg(A_KEEPALIVE, 1000000);
    sync();
    for (int i = 0; i < trials; i++) begin
      conn = 13'($urandom);
      if (pairs) conn[2:0] = 3'(i % 8);
      bound = tick_word_bound(int'(conn[2:0]));
      kind = (i / 8) % 4;
      pair.delete();
      pair.push_back(conn_id(int'(conn[2:0]), 0, (int'(conn[12:5]) + 128) % 256));
      pair.push_back(conn_id(int'(conn[2:0]), 1, (int'(conn[12:5]) + 128) % 256));
      if (pairs) begin
        start_ts = ts_cur + 4096 - (ts_cur % 4096) + 4066;
        set_ts(start_ts);
        // Let the summaries that the last trial's closed rows left behind
        // come due and be scanned once
        tick(200);
      end
      set_reg(A_DACK, 10);
      send(i % 2, event_word(OPEN, conn, 8'd0, 32'd0));
      send(i % 2, event_word(SEGMENT, conn, 8'h04, 32'd0));
      if (pairs) begin
        foreach (pair[k]) send(i % 2, event_word(OPEN, pair[k], 8'd0, 32'd0));
        case (kind)
          0: set_reg(A_DACK, 20);
          1: set_reg(A_RTO_INIT, 20);
          2: set_reg(A_PERSIST, 20);
          default: set_reg(A_KEEPALIVE, 20);
        endcase
      end
      sync();
      due = model.next_due(int'(conn));
      set_ts(32'(due - 1));
      tick($urandom_range(20, 100));
      model.watch_conn = int'(conn);
      model.watch_delay_max = 0;
      model.watch_words = 0;
      if (pairs) begin
        case (kind)
          0: pair_flags = 8'h04;
          1: pair_flags = 8'h08;
          2: pair_flags = 8'h08;
          default: pair_flags = 8'h00;
        endcase
        foreach (pair[k]) send(0, event_word((kind == 1) ? TRANSMIT : SEGMENT, pair[k], pair_flags, 32'd0));
        tick($urandom_range(0, 40));
      end
      set_ts(32'(due));
      tick(bound + 60);
      if (model.watch_words != 1)
        fail($sformatf("connection %0d: %0d expiry words for its lone delayed ACK", conn, model.watch_words));
      if (model.watch_delay_max > worst) worst = model.watch_delay_max;
      if (model.watch_delay_max > bound)
        fail($sformatf("connection %0d: lone delayed ACK expired %0d cycles after ts_value reached its deadline, bound %0d",
                       conn, model.watch_delay_max, bound));
      model.watch_conn = -1;
      list.delete();
      list.push_back(conn);
      if (pairs) begin
        // Let the pair expire before the next trial
        set_reg(A_KEEPALIVE, 1000000);
        set_ts(ts_cur + 20);
        tick(bound + 60);
        foreach (pair[k]) list.push_back(pair[k]);
      end
      close_all(list);
      sync();
    end
    use_registers(saved.rto_min, saved.rto_max, saved.rto_init, saved.backoff_max, saved.dack, saved.persist,
                  saved.keepalive);
    if (pairs) begin
      $display("cycle %0d: %0d lone timers beside freshly written rows, at most %0d cycles from the deadline to the word (bounds %0d %0d %0d %0d by pair)",
               cycle, trials, worst, tick_word_bound(0), tick_word_bound(2), tick_word_bound(4), tick_word_bound(6));
      $display("FIGURE lone_timer_pairs_delay_cycles %0d", worst);
    end else begin
      $display("cycle %0d: %0d lone timers, at most %0d cycles from the deadline to the word (bounds %0d %0d %0d %0d by pair)",
               cycle, trials, worst, tick_word_bound(0), tick_word_bound(2), tick_word_bound(4), tick_word_bound(6));
      $display("FIGURE lone_timer_delay_cycles %0d", worst);
    end
  endtask

  task automatic run_idle();
    int unsigned words;
    int unsigned due_count;
    logic [12:0] lone;
    logic [12:0] list [$];
    logic [31:0] previous;
    logic [31:0] base_ts;
    int unsigned count_before [CONNS];
    realtime ticking;
    watchdog = 60000;
    start();
    use_registers(10, 5000, 600, 12, 40, 1000, 900);
    set_ts(3000);
    $display("cycle %0d: lone due timers at random phases of the sweep", cycle);
    lone_timers(32, 0);
    lone_timers(32, 1);

    // Case from the timer protocol model's counterexamples. One tick per
    // 150 cycles keeps every expiry inside the tick of its deadline, so the
    // words must come exactly KEEPALIVE ticks apart.
    $display("cycle %0d: keepalive of an idle connection every KEEPALIVE ticks", cycle);
    set_reg(A_KEEPALIVE, 3);
    sync();
    lone = conn_id(6, 3, 222);
    send(0, event_word(OPEN, lone, 8'h00, 32'd0));
    sync();
    previous = ts_cur;
    ts_period = 150;
    for (int i = 0; i < 6; i++) begin
      words = model.expiry_count[lone];
      due_count = 0;
      while (model.expiry_count[lone] == words) begin
        tick();
        due_count++;
        if (due_count > 1000) fail($sformatf("connection %0d: no keepalive expiry within 1000 cycles", lone));
      end
      if (last_now_s[lone] != 22'(previous + 3))
        fail($sformatf("connection %0d: keepalive expiry with now_s %0d, previous deadline base %0d and KEEPALIVE 3",
                       lone, last_now_s[lone], previous[21:0]));
      previous = 32'(last_now_s[lone]) | (previous & 32'hFFC0_0000);
    end
    ts_period = 0;
    $display("cycle %0d: six keepalive expiries, each 3 ticks after the last", cycle);
    list.push_back(lone);
    close_all(list);
    set_reg(A_KEEPALIVE, 900);
    set_reg(A_DACK, 40);
    sync();
    set_ts(ts_cur + 1000);
    base_ts = ts_cur;
    $display("cycle %0d: opening all 8192 connections, arming retransmission on 4096", cycle);
    for (int c = 0; c < CONNS; c++) send(c % 2, event_word(OPEN, 13'(c), 8'($urandom_range(0, 1)), $urandom));
    for (int c = 0; c < CONNS; c++)
      if (((c >> 3) % 2) == 0) send(c % 2, event_word(TRANSMIT, 13'(c), 8'h09, $urandom));
    wait_sent();
    settle(300);
    lost_check_on = 1;
    words = expiry_words[0] + expiry_words[1];
    $display("cycle %0d: idle, no events, timestamp still", cycle);
    $display("FIGURE idle_start_ns %0.1f", real'($realtime));
    // Hold every watched gate closed from here. The last word was taken 300
    // cycles ago, more than any unit needs to go idle after it: 7 cycles to
    // the slice input, a full FIFO of one connection's words at one every 6
    // cycles (96), 10 from issue to the drain of the write buffer, 2 to the
    // lowering, and BUCKETS + 3 for the sweep, so 182 at BUCKETS = 64. The
    // lane credits are back 12 cycles after the last entry leaves.
    start_gate_check();
    tick(5000);
    $display("cycle %0d: idle, timestamp moving short of every deadline", cycle);
    ticking = $realtime;
    ts_period = 50;
    tick(5000);
    ts_period = 0;
    $display("FIGURE idle_end_ns %0.1f", real'($realtime));
    end_gate_check(ticking);
    if (expiry_words[0] + expiry_words[1] != words)
      fail($sformatf("%0d expiry words while no deadline was due", expiry_words[0] + expiry_words[1] - words));
    // Every connection comes due at once
    set_ts(base_ts + 950);
    tick(2);
    due_count = model.due_now();
    for (int c = 0; c < CONNS; c++) count_before[c] = model.expiry_count[c];
    $display("cycle %0d: timestamp moved past every deadline, %0d connections due", cycle, due_count);
    if (due_count != CONNS) fail($sformatf("bench error: %0d connections due, expected %0d", due_count, CONNS));
    model.lost_bound = 12000;
    model.nows_window = 8000;
    words = expiry_words[0] + expiry_words[1];
    while (expiry_words[0] + expiry_words[1] - words < CONNS && cycle < watchdog - 1000) tick();
    tick(500);
    $display("cycle %0d: %0d expiry words after the move", cycle, expiry_words[0] + expiry_words[1] - words);
    if (expiry_words[0] + expiry_words[1] - words != CONNS)
      fail($sformatf("%0d expiry words for %0d due connections", expiry_words[0] + expiry_words[1] - words, CONNS));
    for (int c = 0; c < CONNS; c++)
      if (model.expiry_count[c] - count_before[c] != 1)
        fail($sformatf("connection %0d expired %0d times", c, model.expiry_count[c] - count_before[c]));
    finish_run();
  endtask

  task automatic read_all_registers(int stream);
    for (int a = 0; a <= 8; a++) send(stream, reg_word(REG_READ, 8'(a), 32'd0));
  endtask

  task automatic run_reset();
    int unsigned held;
    logic [12:0] a;
    logic [12:0] b;
    logic [12:0] d;
    row_t r;
    watchdog = 60000;
    // Hold the timestamp at zero from the first cycle through the reset
    ts_cur = 0;
    start();
    $display("cycle %0d: timestamp held at zero across reset, then a short keepalive", cycle);
    keepalive_exact(conn_id(4, 3, 77), 25);
    use_registers(5, 500, 40, 5, 10, 30, 600);
    set_reg(A_G, 2);
    sync();
    ts_period = 4;
    ready_pct[0] = 80;
    ready_pct[1] = 80;
    pool.delete();
    for (int i = 0; i < 128; i++) pool.push_back(13'($urandom));
    open_pool(0);
    lost_check_on = 1;
    // Small intervals on 128 busy connections load the sweep beyond its rate
    model.lost_bound = 3000;
    $display("cycle %0d: traffic with reads in flight", cycle);
    gen_mode[0] = GEN_POOL;
    gen_mode[1] = GEN_POOL;
    for (int i = 0; i < 6; i++) begin
      tick(100);
      evq[i % 2].push_back(reg_word(REG_READ, 8'($urandom_range(0, 8)), 0));
    end
    tick(5);
    // Assert reset while both streams present a word, and keep presenting
    // them through reset into the first cycle after it
    $display("cycle %0d: reset asserted with both streams valid", cycle);
    rst_next = 0;
    held = resets_seen;
    tick(2);
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    if (resets_seen == held) fail("bench error: reset not seen");
    if (valid_at_reset != 2'b11) fail("bench error: streams not both valid in the first cycle of reset");
    tick(3);
    rst_next = 1;
    // Offer a word in the first cycle after reset
    send(0, event_word(OPEN, conn_id(5, 1, 9), 8'd0, 32'd0));
    send(1, event_word(OPEN, conn_id(6, 2, 10), 8'd1, 32'd0));
    wait_ready();
    sync();
    model.lost_bound = 160;
    $display("cycle %0d: reading every register after reset", cycle);
    read_all_registers(0);
    read_all_registers(1);
    sync();
    // Rows armed before reset must stay silent
    $display("cycle %0d: moving time past every deadline armed before reset", cycle);
    foreach (pool[i]) send(i % 2, traffic_word(pool[i]));
    wait_sent();
    ts_period = 1;
    tick(800);
    ts_period = 0;
    check_lost_now();
    // Normal work after reset
    set_reg(A_KEEPALIVE, 50);
    sync();
    foreach (pool[i]) if (i < 64) send(i % 2, event_word(OPEN, pool[i], 8'd0, 32'd0));
    wait_sent();
    ts_period = 1;
    tick(200);
    check_lost_now();
    // Reset again, and once more during the clear
    $display("cycle %0d: reset, and again during the clear", cycle);
    gen_mode[0] = GEN_POOL;
    gen_mode[1] = GEN_POOL;
    tick(50);
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    rst_next = 0;
    tick(1);
    rst_next = 1;
    tick(100);
    if (ready_up) fail("event ports ready 100 cycles after reset");
    rst_next = 0;
    tick(1);
    rst_next = 1;
    tick(2);
    wait_ready();
    if (clear_cycles < 256) fail("clear shorter than 256 cycles");
    read_all_registers(0);
    read_all_registers(1);
    sync();
    $display("FIGURE reset_ready_cycles %0d", clear_cycles);

    // With bit 21 set, a slice left at a timestamp of zero would take the
    // new deadline for one in the past
    $display("cycle %0d: timestamp held at a nonzero value across reset, then a short keepalive", cycle);
    // Leave every register away from its reset value first, so the reset
    // must restore the copies in the slices
    use_registers(7, 700, 70, 3, 17, 77, 7000);
    set_reg(A_G, 5);
    sync();
    ts_period = 0;
    set_ts(32'h0030_0000 + (ts_cur & 32'hFFF));
    tick(100);
    rst_next = 0;
    tick(4);
    rst_next = 1;
    tick(1);
    wait_ready();

    // Arm timers with the reset values before the timestamp moves
    a = conn_id(0, 1, 60);
    b = conn_id(1, 2, 61);
    d = conn_id(2, 3, 62);
    send(0, event_word(OPEN, a, 8'h00, 32'd0));
    send(0, event_word(TRANSMIT, a, 8'h09, 32'd0));
    send(1, event_word(OPEN, b, 8'h00, 32'd0));
    send(1, event_word(SEGMENT, b, 8'h0C, 32'd0));
    send(0, event_word(OPEN, d, 8'h01, 32'd0));
    send(0, event_word(SEGMENT, d, 8'h01, ts_cur - 10));
    sync();
    r = model.row_of(int'(a));
    if (!(r.dl[RTO] == 22'(ts_cur + 1000) && r.dl[KAL] == 22'(ts_cur + 600000))) fail("bench error: expected RTO_INIT and KEEPALIVE at reset");
    r = model.row_of(int'(b));
    if (!(r.dl[ACK] == 22'(ts_cur + 40) && r.dl[PER] == 22'(ts_cur + 1000))) fail("bench error: expected DACK and PERSIST at reset");
    r = model.row_of(int'(d));
    if (r.dl[RTO] != 22'(ts_cur + 200)) fail("bench error: expected RTO_MIN at reset");
    keepalive_exact(conn_id(3, 0, 150), 30);
    // Keepalives armed from here on stay out of the way
    set_reg(A_KEEPALIVE, 32'h0010_0000);
    sync();

    $display("cycle %0d: timers under the reset values of the registers", cycle);
    expire_next(b);
    expire_next(d);
    expire_next(b);
    // Timeouts until the backoff reaches the reset ceiling of 12 (RTO_MAX
    // of 120,000 caps the interval from the seventh), and one more
    for (int i = 0; i < 20 && model.row_of(int'(a)).backoff < 4'd12; i++) expire_next(a);
    expire_next(a);
    r = model.row_of(int'(a));
    if (r.backoff != 4'd12) fail("bench error: expected backoff at the reset ceiling of 12");

    reset_in_idle();
    finish_run();
  endtask

  task automatic config_pair(int first, logic [95:0] a, logic [95:0] b);
    send(first, a);
    send(1 - first, b);
    sync();
  endtask

  task automatic run_config();
    logic [31:0] bad [$];
    logic [7:0] unknown [$];
    logic [12:0] conn [$];
    int unsigned count [2];
    logic [12:0] full;
    logic [12:0] target;
    logic [7:0] zero_refused [$];
    logic [7:0] zero_taken [$];
    logic [31:0] old_value;
    logic [31:0] new_value;
    int unsigned first_read;
    int unsigned held_reads;
    int unsigned old_seen;
    int unsigned new_seen;
    int unsigned write_cycle;
    int unsigned earlier;
    logic [31:0] echo;
    row_t r;
    watchdog = 40000;
    noise = 1;
    start();
    $display("cycle %0d: reset values on both streams", cycle);
    read_all_registers(0);
    read_all_registers(1);
    sync();

    $display("cycle %0d: writes in range on both streams", cycle);
    for (int a = 0; a < 8; a++) begin
      config_pair(a % 2, reg_word(REG_WRITE, 8'(a), small_value(8'(a))), reg_word(REG_READ, 8'(a), 0));
      config_pair(1 - a % 2, reg_word(REG_WRITE, 8'(a), small_value(8'(a))), reg_word(REG_READ, 8'(a), 0));
    end

    $display("cycle %0d: range limits", cycle);
    bad = '{32'h0010_0001, 32'h0020_0000, 32'h8000_0005, 32'hFFFF_FFFF, 32'h0011_0000};
    for (int a = 0; a < 8; a++) begin
      if (a == int'(A_BACKOFF_MAX)) begin
        set_reg(8'(a), 15);
        set_reg(8'(a), 16);
        set_reg(8'(a), 32'h8000_0003);
        send(1, reg_word(REG_READ, 8'(a), 0));
        set_reg(8'(a), 0);
        set_reg(8'(a), 31);
        send(1, reg_word(REG_READ, 8'(a), 0));
      end else begin
        set_reg(8'(a), 32'h0010_0000);
        foreach (bad[i]) send(i % 2, reg_word(REG_WRITE, 8'(a), bad[i]));
        send(1, reg_word(REG_READ, 8'(a), 0));
        set_reg(8'(a), 0);
        send(0, reg_word(REG_READ, 8'(a), 0));
      end
      sync();
    end

    $display("cycle %0d: identifier and unknown addresses", cycle);
    send(0, reg_word(REG_WRITE, A_ID, 32'h1234_5678));
    send(1, reg_word(REG_WRITE, A_ID, 32'h544D_5201));
    send(0, reg_word(REG_READ, A_ID, 0));
    unknown = '{8'h09, 8'h0A, 8'h0F, 8'h10, 8'h11, 8'h14, 8'h18, 8'h40, 8'h80, 8'h88, 8'hFF};
    foreach (unknown[i]) begin
      send(i % 2, reg_word(REG_READ, unknown[i], 0));
      send(1 - i % 2, reg_word(REG_WRITE, unknown[i], 32'($urandom_range(0, 100))));
    end
    // Types with no meaning are discarded without a response
    send(0, event_word(4'd0, 13'd5, 8'hFF, 32'd7));
    send(1, event_word(4'd7, 13'd6, 8'hFF, 32'd7));
    send(0, event_word(4'd15, 13'd7, 8'hFF, 32'd7));
    read_all_registers(1);
    sync();

    // Working values for the event checks
    model.apply_max = 24;
    use_registers(5, 400, 30, 6, 10, 20, 3000);
    set_ts(2000);
    conn.delete();
    for (int i = 0; i < 8; i++) conn.push_back(conn_id(i, i % 4, 3 + i));
    foreach (conn[i]) send(i % 2, event_word(OPEN, conn[i], 8'd0, 32'd0));
    sync();

    $display("cycle %0d: events around a write, both orders in one cycle", cycle);
    // stream 0 event before stream 1 write: old value
    config_pair(0, event_word(SEGMENT, conn[0], 8'h04, 32'd0), reg_word(REG_WRITE, A_DACK, 25));
    // stream 0 write before stream 1 event: new value
    config_pair(0, reg_word(REG_WRITE, A_DACK, 45), event_word(SEGMENT, conn[1], 8'h04, 32'd0));
    // write and read of one register in one cycle, both orders
    config_pair(0, reg_word(REG_WRITE, A_PERSIST, 33), reg_word(REG_READ, A_PERSIST, 0));
    config_pair(0, reg_word(REG_READ, A_PERSIST, 0), reg_word(REG_WRITE, A_PERSIST, 44));
    config_pair(0, event_word(SEGMENT, conn[2], 8'h04, 32'd0), event_word(TRANSMIT, conn[2], 8'h10, 32'd0));
    config_pair(1, event_word(TRANSMIT, conn[3], 8'h08, 32'd0), reg_word(REG_WRITE, A_RTO_INIT, 70));
    config_pair(1, reg_word(REG_WRITE, A_RTO_INIT, 90), event_word(TRANSMIT, conn[4], 8'h08, 32'd0));
    for (int i = 0; i < 5; i++) expire_next(conn[i]);
    for (int i = 0; i < 5; i++) expire_next(conn[i]);

    // Events queue in the slice FIFOs from here on
    model.apply_max = 160;

    $display("cycle %0d: write held behind a full slice, younger event for another slice on stream 1", cycle);
    send(1, event_word(OPEN, conn[5], 8'd0, 32'd0));
    sync();
    // Fill slice 3 with events for a closed connection, which change
    // nothing and which the slice takes one every six cycles
    full = conn_id(3, 2, 90);
    for (int i = 0; i < 40; i++) send(0, event_word(SEGMENT, full, 8'h04, 32'd0));
    wait_stall(0);
    old_value = model.regs.dack;
    new_value = old_value + 7;
    send(0, reg_word(REG_WRITE, A_DACK, new_value));
    wait_taken(0);
    write_cycle = accept_cycle[0];
    send(1, event_word(SEGMENT, conn[5], 8'h04, 32'd0));
    wait_taken(1);
    $display("cycle %0d: DACK %0d written at cycle %0d with stream 0 stalled, event for slice 5 accepted at cycle %0d",
             cycle, new_value, write_cycle, accept_cycle[1]);
    sync();
    r = model.row_of(int'(conn[5]));
    if (!(r.arm[ACK] && r.dl[ACK] == 22'(ts_cur + new_value))) fail("bench error: expected the new DACK");
    expire_next(conn[5]);

    // The older event is for slice 4, which has free entries, and waits only
    // behind its own stream's word for the full slice 3
    $display("cycle %0d: older event held behind a full slice, younger event of its connection on the other stream", cycle);
    for (int first = 0; first < 2; first++) begin
      target = conn_id(4, first, 91);
      for (int i = 0; i < 40; i++) send(first, event_word(SEGMENT, full, 8'h04, 32'd0));
      wait_stall(first);
      send(first, event_word(OPEN, target, 8'd0, 32'd0));
      wait_taken(first);
      send(1 - first, event_word(SEGMENT, target, 8'h04, 32'd0));
      wait_taken(1 - first);
      $display("cycle %0d: OPEN on stream %0d accepted at cycle %0d, DATA segment on stream %0d at cycle %0d", cycle,
               first, accept_cycle[first], 1 - first, accept_cycle[1 - first]);
      sync();
      r = model.row_of(int'(target));
      if (!(r.open && r.arm[ACK])) fail("bench error: expected the delayed ACK armed");
      expire_next(target);
      conn.push_back(target);
    end

    $display("cycle %0d: reads held by a stalled exp1, younger write of their register on stream 0", cycle);
    ready_pct[1] = 0;
    tick(4);
    response_log[1].delete();
    old_value = model.regs.persist;
    new_value = old_value + 11;
    first_read = accepted[1];
    for (int i = 0; i < 16; i++) send(1, reg_word(REG_READ, A_PERSIST, 0));
    wait_stall(1);
    held_reads = accepted[1] - first_read;
    send(0, reg_word(REG_WRITE, A_PERSIST, new_value));
    wait_taken(0);
    write_cycle = accept_cycle[0];
    tick(100);
    $display("cycle %0d: %0d reads accepted before the write at cycle %0d, %0d responses out on exp1 so far", cycle,
             held_reads, write_cycle, response_log[1].size());
    ready_pct[1] = 100;
    sync();
    old_seen = 0;
    new_seen = 0;
    foreach (response_log[1][i]) begin
      if (response_log[1][i][47:46] == KIND_DATA && response_log[1][i][31:0] == old_value) old_seen++;
      if (response_log[1][i][47:46] == KIND_DATA && response_log[1][i][31:0] == new_value) new_seen++;
    end
    $display("cycle %0d: reads answered %0d with the old value and %0d with the new", cycle, old_seen, new_seen);
    if (held_reads == 0 || held_reads == 16) fail("bench error: the write did not land among the reads");
    if (old_seen != held_reads || new_seen != 16 - held_reads)
      fail($sformatf("%0d reads were accepted before the write of PERSIST, but %0d returned the old value and %0d the new",
                     held_reads, old_seen, new_seen));

    $display("cycle %0d: writes of zero", cycle);
    zero_refused = '{A_RTO_MIN, A_RTO_MAX, A_PERSIST, A_KEEPALIVE};
    zero_taken = '{A_RTO_INIT, A_G, A_DACK};
    response_log[0].delete();
    foreach (zero_refused[i]) send(0, reg_word(REG_WRITE, zero_refused[i], 32'd0));
    foreach (zero_taken[i]) send(0, reg_word(REG_WRITE, zero_taken[i], 32'd0));
    read_all_registers(1);
    sync();
    foreach (zero_refused[i])
      if (response_log[0][i][47:46] != KIND_ERROR) fail($sformatf("write of 0 to register 0x%02h not refused", zero_refused[i]));
    foreach (zero_taken[i])
      if (response_log[0][zero_refused.size() + i][47:46] != KIND_ACK)
        fail($sformatf("write of 0 to register 0x%02h not accepted", zero_taken[i]));

    // A delayed ACK of zero ticks is due as soon as it is armed
    send(0, event_word(OPEN, conn[6], 8'd0, 32'd0));
    sync();
    earlier = model.expiry_count[conn[6]];
    send(0, event_word(SEGMENT, conn[6], 8'h04, 32'd0));
    expire_due(conn[6], earlier, ts_cur);
    // RTO_INIT of zero is raised to RTO_MIN
    send(0, event_word(OPEN, conn[7], 8'd0, 32'd0));
    send(0, event_word(TRANSMIT, conn[7], 8'h09, 32'd0));
    sync();
    r = model.row_of(int'(conn[7]));
    if (!(r.arm[RTO] && r.dl[RTO] == 22'(ts_cur + model.regs.rto_min))) fail("bench error: expected the RTO at RTO_MIN");
    expire_next(conn[7]);
    use_registers(5, 400, 30, 6, 10, 20, 3000);

    $display("cycle %0d: echo ahead of now", cycle);
    target = conn_id(6, 1, 200);
    for (int i = 0; i < 5; i++) begin
      // Differences 2^32 - 3, 2^31, 2^31 - 1 (saturates), 2^31 + 1, and
      // 2^32 - 2 on Karn's path
      case (i)
        0: echo = ts_cur + 3;
        1: echo = ts_cur - 32'h8000_0000;
        2: echo = ts_cur - 32'h7FFF_FFFF;
        3: echo = ts_cur + 32'h7FFF_FFFF;
        default: echo = ts_cur + 2;
      endcase
      send(0, event_word(OPEN, target, (i == 4) ? 8'h00 : 8'h01, 32'd0));
      if (i == 4) send(0, event_word(TRANSMIT, target, 8'h01, 32'd0));
      send(0, event_word(SEGMENT, target, 8'h01, echo));
      sync();
      r = model.row_of(int'(target));
      if (i == 2 && !(r.srtt == 15'd32760 && r.rttvar == 14'd8190)) fail("bench error: expected a sample of 4095");
      if (i != 2 && !(r.srtt == 0 && r.rttvar == 0)) fail("bench error: expected a sample of zero");
      $display("cycle %0d: now %0d echo %0d: %s", cycle, ts_cur, echo, row_text(r));
      expire_next(target);
    end
    conn.push_back(target);

    $display("cycle %0d: broadcast write with every slice full", cycle);
    model.apply_max = 160;
    model.lost_bound = 1500;
    pool.delete();
    for (int i = 0; i < 8; i++) pool.push_back(conn[i]);
    gen_mode[0] = GEN_POOL;
    gen_mode[1] = GEN_POOL;
    tick(300);
    evq[0].push_back(reg_word(REG_WRITE, A_DACK, 15));
    tick(200);
    evq[1].push_back(reg_word(REG_WRITE, A_KEEPALIVE, 2500));
    evq[0].push_back(reg_word(REG_READ, A_DACK, 0));
    tick(200);
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    sync();

    $display("cycle %0d: both streams aimed at one slice with one credit, each slice in turn", cycle);
    for (int slice = 0; slice < 8; slice++) begin
      pool.delete();
      pool.push_back(conn_id(slice, 1, 40));
      pool.push_back(conn_id(slice, 2, 41));
      open_pool(0);
      count[0] = accepted[0];
      count[1] = accepted[1];
      gen_mode[0] = GEN_POOL;
      gen_mode[1] = GEN_POOL;
      tick(150);
      // order-sensitive pairs on one connection, presented together
      for (int i = 0; i < 10; i++) begin
        evq[0].push_back(event_word((i % 2 == 1) ? OPEN : CLOSE, pool[0], 8'd0, 32'd0));
        evq[1].push_back(event_word((i % 2 == 1) ? CLOSE : OPEN, pool[0], 8'd0, 32'd0));
        tick(20);
      end
      gen_mode[0] = GEN_OFF;
      gen_mode[1] = GEN_OFF;
      sync();
      count[0] = accepted[0] - count[0];
      count[1] = accepted[1] - count[1];
      $display("cycle %0d: slice %0d from both streams: %0d words on stream 0, %0d on stream 1", cycle, slice, count[0], count[1]);
      if (count[1] == 0) fail($sformatf("stream 1 never got an entry of slice %0d", slice));
    end

    // Stream 0 keeps one slice short of entries while stream 1 brings
    // register writes, which need an entry in every slice. A write granted
    // with the last entry gone would overflow that slice's FIFO.
    $display("cycle %0d: register writes on stream 1 while stream 0 fills one slice, each slice in turn", cycle);
    ts_period = 2;
    model.lost_bound = 1500;
    for (int slice = 0; slice < 8; slice++) begin
      pool.delete();
      pool.push_back(conn_id(slice, 0, 60));
      pool.push_back(conn_id(slice, 3, 61));
      open_pool(0);
      gen_mode[0] = GEN_POOL;
      tick(100);
      for (int i = 0; i < 6; i++) begin
        evq[1].push_back(reg_word(REG_WRITE, A_DACK, (i % 2 == 0) ? 7 : 13));
        tick(30);
      end
      gen_mode[0] = GEN_OFF;
      sync();
    end
    ts_period = 0;

    $display("cycle %0d: moving time to expire every timer", cycle);
    model.lost_bound = 160;
    lost_check_on = 1;
    ts_period = 1;
    tick(1500);
    finish_run();
  endtask

  // Hold the timestamp one tick short of each deadline, then on it, and
  // expect one expiry word of every connection at each, with now_s on the
  // deadline
  task automatic expire_each(logic [12:0] conns [$], logic [63:0] dues [$]);
    int unsigned count_before [CONNS];
    foreach (conns[i]) count_before[conns[i]] = model.expiry_count[conns[i]];
    foreach (dues[d]) begin
      set_ts(32'(dues[d] - 1));
      tick(250);
      foreach (conns[i]) if (model.expiry_count[conns[i]] - count_before[conns[i]] != d)
        fail($sformatf("connection %0d: %0d expiries one tick before deadline %0d, expected %0d", conns[i],
                       model.expiry_count[conns[i]] - count_before[conns[i]], dues[d], d));
      set_ts(32'(dues[d]));
      tick(250);
      foreach (conns[i]) begin
        if (model.expiry_count[conns[i]] - count_before[conns[i]] != d + 1)
          fail($sformatf("connection %0d: no expiry at deadline %0d", conns[i], dues[d]));
        if (last_now_s[conns[i]] != dues[d][21:0])
          fail($sformatf("connection %0d: expiry with now_s %0d at deadline %0d", conns[i], last_now_s[conns[i]], dues[d]));
      end
    end
  endtask

  // Intervals at the clamps and with long runs of ones, on one connection
  // of every slice. RTO_MAX of 2^20 - 2 against a value of 2^20 - 1 makes
  // every bit of the clamp compares count, and the sums carry through
  // every bit.
  task automatic intervals_in_every_slice();
    logic [12:0] conns [$];
    logic [12:0] others [$];
    logic [63:0] dues [$];
    logic [63:0] now;

    $display("cycle %0d: intervals of 2^20 - 2 and 2^20 - 1 in every slice", cycle);
    use_registers(1, 32'hF_FFFE, 32'hF_FFFF, 12, 32'hF_FFFF, 32'hF_FFFF, 32'hF_FFFF);
    for (int s = 0; s < 8; s++) conns.push_back(conn_id(s, s % 4, 210));
    foreach (conns[i]) begin
      send(0, event_word(OPEN, conns[i], 8'h00, 32'd0));
      send(0, event_word(SEGMENT, conns[i], 8'h04, 32'd0));
      send(0, event_word(TRANSMIT, conns[i], 8'h19, 32'd0));
    end
    sync();
    now = 64'(ts_cur);
    dues = '{now + 64'hF_FFFE, now + 64'hF_FFFF};
    expire_each(conns, dues);
    close_all(conns);

    $display("cycle %0d: intervals of alternating bits and 2^19 - 1 in every slice", cycle);
    use_registers(1, 32'hF_FFFE, 32'h7_FFFF, 12, 32'h5_5555, 32'h7_FFFF, 32'hA_AAAA);
    conns.delete();
    for (int s = 0; s < 8; s++) conns.push_back(conn_id(s, (s + 1) % 4, 211));
    foreach (conns[i]) begin
      send(1, event_word(OPEN, conns[i], 8'h00, 32'd0));
      send(1, event_word(SEGMENT, conns[i], 8'h04, 32'd0));
      send(1, event_word(TRANSMIT, conns[i], 8'h19, 32'd0));
    end
    sync();
    now = 64'(ts_cur);
    dues = '{now + 64'h5_5555, now + 64'h7_FFFF, now + 64'hA_AAAA};
    expire_each(conns, dues);
    close_all(conns);

    // A base below RTO_MIN is raised to it, and with RTO_MIN above RTO_MAX
    // RTO_MAX wins
    $display("cycle %0d: RTO raised to RTO_MIN, and RTO_MIN above RTO_MAX, in every slice", cycle);
    use_registers(32'h5555, 32'hF_FFFE, 3, 12, 32'hF_FFFF, 32'hF_FFFF, 32'hF_FFFF);
    conns.delete();
    for (int s = 0; s < 8; s++) conns.push_back(conn_id(s, (s + 2) % 4, 212));
    foreach (conns[i]) begin
      send(0, event_word(OPEN, conns[i], 8'h00, 32'd0));
      send(0, event_word(TRANSMIT, conns[i], 8'h09, 32'd0));
    end
    sync();
    set_reg(A_RTO_MIN, 32'hAAAA);
    set_reg(A_RTO_MAX, 32'h5554);
    sync();
    for (int s = 0; s < 8; s++) others.push_back(conn_id(s, (s + 3) % 4, 213));
    foreach (others[i]) begin
      send(1, event_word(OPEN, others[i], 8'h00, 32'd0));
      send(1, event_word(TRANSMIT, others[i], 8'h09, 32'd0));
    end
    sync();
    now = 64'(ts_cur);
    dues = '{now + 64'h5554};
    expire_each(others, dues);
    dues = '{now + 64'h5555};
    expire_each(conns, dues);
    close_all(conns);
    close_all(others);
    sync();
  endtask

  task automatic run_karn();
    logic [12:0] a;
    logic [12:0] b;
    logic [12:0] c;
    logic [12:0] d;
    logic [12:0] e;
    logic [12:0] f;
    logic [31:0] sent;
    row_t r;
    watchdog = 30000;
    start();
    use_registers(1, 100000, 50, 12, 1000, 1000, 1000000);
    set_ts(100000);
    intervals_in_every_slice();
    use_registers(1, 100000, 50, 12, 1000, 1000, 1000000);
    lost_check_on = 1;
    model.apply_max = 24;
    a = conn_id(2, 1, 77);
    b = conn_id(7, 3, 200);
    c = conn_id(4, 0, 5);
    d = conn_id(1, 2, 130);

    $display("cycle %0d: timeout, then an ACK of the retransmission", cycle);
    send(0, event_word(OPEN, a, 8'h00, 32'd0));
    send(0, event_word(TRANSMIT, a, 8'h09, 32'd0));
    sync();
    expire_next(a);
    r = model.row_of(int'(a));
    if (!(r.retx && r.backoff == 1)) fail("bench error: expected retx set and backoff 1");
    send(1, event_word(TRANSMIT, a, 8'h0A, 32'd0));
    sync();
    set_ts(ts_cur + 5);
    send(0, event_word(SEGMENT, a, 8'h01, ts_cur - 3));
    sync();
    r = model.row_of(int'(a));
    if (!(r.rttvar == NO_SAMPLE && r.backoff == 1)) fail("bench error: expected no sample");

    $display("cycle %0d: new data timed, and its ACK", cycle);
    send(1, event_word(TRANSMIT, a, 8'h09, 32'd0));
    sync();
    set_ts(ts_cur + 7);
    send(0, event_word(SEGMENT, a, 8'h01, ts_cur - 7));
    sync();
    r = model.row_of(int'(a));
    if (!(r.srtt == 56 && r.rttvar == 14 && r.backoff == 0)) fail("bench error: expected a first sample of 7");
    expire_next(a);

    $display("cycle %0d: fast retransmit, then an ACK", cycle);
    send(1, event_word(TRANSMIT, a, 8'h02, 32'd0));
    sync();
    send(0, event_word(SEGMENT, a, 8'h01, ts_cur - 200));
    sync();
    r = model.row_of(int'(a));
    if (!(r.srtt == 56 && r.backoff == 1)) fail("bench error: expected no sample after the fast retransmit");
    expire_next(a);

    $display("cycle %0d: zero send time without timestamps", cycle);
    send(1, event_word(TRANSMIT, a, 8'h01, 32'd0));
    sync();
    send(0, event_word(SEGMENT, a, 8'h01, 32'd0));
    sync();
    r = model.row_of(int'(a));
    if (!(r.srtt == 56 && r.backoff == 2 && !r.retx)) fail("bench error: expected no sample for a zero send time");
    expire_next(a);
    expire_next(a);

    $display("cycle %0d: zero echo with timestamps", cycle);
    send(0, event_word(OPEN, b, 8'h01, 32'd0));
    sync();
    send(1, event_word(SEGMENT, b, 8'h01, 32'd0));
    sync();
    r = model.row_of(int'(b));
    if (!(r.srtt == 15'd32760 && r.rttvar == 14'd8190)) fail("bench error: expected a saturated sample");
    expire_next(b);

    $display("cycle %0d: first sample of zero, then a sample of 10", cycle);
    send(0, event_word(OPEN, c, 8'h01, 32'd0));
    sync();
    send(0, event_word(SEGMENT, c, 8'h01, ts_cur));
    sync();
    r = model.row_of(int'(c));
    if (!(r.srtt == 0 && r.rttvar == 0)) fail("bench error: expected a zero sample");
    expire_next(c);
    set_ts(ts_cur + 20);
    send(1, event_word(SEGMENT, c, 8'h01, ts_cur - 10));
    sync();
    r = model.row_of(int'(c));
    if (!(r.srtt == 10 && r.rttvar == 10)) fail("bench error: expected srtt 10 and rttvar 10");
    expire_next(c);

    $display("cycle %0d: zero RTT on the Karn path, and an ACK of all data", cycle);
    send(0, event_word(OPEN, d, 8'h00, 32'd0));
    send(0, event_word(TRANSMIT, d, 8'h09, 32'd0));
    sync();
    send(1, event_word(SEGMENT, d, 8'h01, ts_cur));
    sync();
    r = model.row_of(int'(d));
    if (!(r.srtt == 0 && r.rttvar == 0 && r.arm[RTO])) fail("bench error: expected a zero sample on the Karn path");
    expire_next(d);
    send(1, event_word(SEGMENT, d, 8'h05, ts_cur - 4));
    send(1, event_word(SEGMENT, d, 8'h03, ts_cur - 4));
    sync();
    r = model.row_of(int'(d));
    if (r.arm[RTO] || !r.arm[ACK]) fail("bench error: expected the retransmission timer disarmed");
    expire_next(d);

    // Sequences from the timer protocol model's counterexamples
    $display("cycle %0d: fast retransmit on a fresh connection, then an ACK of the timed segment", cycle);
    e = conn_id(3, 2, 150);
    send(0, event_word(OPEN, e, 8'h00, 32'd0));
    sync();
    sent = ts_cur;
    send(0, event_word(TRANSMIT, e, 8'h09, 32'd0));
    sync();
    set_ts(ts_cur + 5);
    send(0, event_word(TRANSMIT, e, 8'h02, 32'd0));
    sync();
    set_ts(ts_cur + 5);
    send(0, event_word(SEGMENT, e, 8'h01, sent));
    sync();
    r = model.row_of(int'(e));
    if (!(r.rttvar == NO_SAMPLE && r.retx && r.arm[RTO] && r.dl[RTO] == 22'(ts_cur + model.regs.rto_init)))
      fail("bench error: expected no sample and the RTO at RTO_INIT");
    expire_next(e);

    $display("cycle %0d: timeout, retransmission, new data timed, then its ACK", cycle);
    f = conn_id(5, 1, 151);
    send(0, event_word(OPEN, f, 8'h00, 32'd0));
    send(0, event_word(TRANSMIT, f, 8'h08, 32'd0));
    sync();
    expire_next(f);
    send(0, event_word(TRANSMIT, f, 8'h02, 32'd0));
    sync();
    set_ts(ts_cur + 3);
    sent = ts_cur;
    send(0, event_word(TRANSMIT, f, 8'h01, 32'd0));
    sync();
    set_ts(ts_cur + 9);
    send(0, event_word(SEGMENT, f, 8'h01, sent));
    sync();
    r = model.row_of(int'(f));
    if (!(r.srtt == 72 && r.rttvar == 18 && r.backoff == 0 && r.dl[RTO] == 22'(ts_cur + 27)))
      fail("bench error: expected a sample of 9, backoff 0 and an RTO of 27");
    expire_next(f);

    $display("cycle %0d: backoff ceiling", cycle);
    set_reg(A_BACKOFF_MAX, 3);
    sync();
    send(0, event_word(TRANSMIT, b, 8'h08, 32'd0));
    send(0, event_word(SEGMENT, b, 8'h09, 32'd0));
    sync();
    for (int i = 0; i < 5; i++) expire_next(b);
    r = model.row_of(int'(b));
    if (r.backoff != 3) fail("bench error: expected backoff at its ceiling");
    finish_run();
  endtask

  task automatic run_storm();
    int unsigned words;
    int unsigned read_cycle;
    int unsigned latency;
    int unsigned worst;
    real storm_rate;
    watchdog = 40000;
    start();
    use_registers(200, 100000, 100000, 12, 100000, 100000, 100);
    set_ts(3000);
    pool.delete();
    for (int c = 0; c < 4096; c++) pool.push_back(13'(c));
    $display("cycle %0d: opening 4096 connections", cycle);
    open_pool(0);
    settle(100);
    ready_pct[0] = 50;
    ready_pct[1] = 50;
    model.lost_bound = 12000;
    model.nows_window = 12000;
    lost_check_on = 1;
    words = expiry_words[0] + expiry_words[1];
    set_ts(3100);
    $display("cycle %0d: 4096 connections due at once, expiry ready toggling", cycle);
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      tick(400);
      read_cycle = cycle;
      send(i % 2, reg_word(REG_READ, A_KEEPALIVE, 0));
      sync();
      latency = response_cycle[i % 2] - read_cycle;
      $display("cycle %0d: read on stream %0d answered in %0d cycles, %0d expiry words so far",
               cycle, i % 2, latency, expiry_words[0] + expiry_words[1] - words);
      if (latency > worst) worst = latency;
      if (expiry_words[0] + expiry_words[1] - words >= 4096) fail("bench error: storm ended before the read");
    end
    $display("FIGURE storm_response_latency_cycles %0d", worst);
    if (worst > 100) fail($sformatf("response took %0d cycles during the storm, bound 100", worst));
    while (expiry_words[0] + expiry_words[1] - words < 4096 && cycle < watchdog - 1000) tick();
    tick(300);
    if (expiry_words[0] + expiry_words[1] - words != 4096)
      fail($sformatf("%0d expiry words for 4096 due connections", expiry_words[0] + expiry_words[1] - words));

    // Slice 6 alone comes due for 512 rows while both streams send plain
    // segments to closed rows of the same slice. The rearm operations may
    // take one issue slot in four as the specification guarantees them, and
    // the events must keep at least half of the slice's rate.
    $display("cycle %0d: events into slice 6 during its own expiry storm", cycle);
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    set_reg(A_KEEPALIVE, 50);
    sync();
    pool.delete();
    for (int row = 0; row < 128; row++)
      for (int bank = 0; bank < 4; bank++) pool.push_back(conn_id(6, bank, row));
    open_pool(0);
    sync();
    tick(100);
    pool.delete();
    for (int i = 0; i < 64; i++) pool.push_back(conn_id(6, i % 4, 128 + i));
    gen_mode[0] = GEN_QUIET;
    gen_mode[1] = GEN_QUIET;
    tick(200);
    words = expiry_words[0];
    set_ts(ts_cur + 50);
    tick(60);
    read_cycle = accepted_events;
    latency = cycle;
    tick(300);
    storm_rate = real'(accepted_events - read_cycle) / real'(cycle - latency);
    words = expiry_words[0] - words;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    $display("cycle %0d: %0d events accepted in %0d cycles, %0d expiry words of slice 6 so far", cycle,
             accepted_events - read_cycle, cycle - latency, words);
    $display("FIGURE storm_slice_events_per_cycle %0.4f", storm_rate);
    if (words < 50) fail("bench error: slice 6 storm too small");
    if (storm_rate < 0.5) fail($sformatf("slice 6 took %0.4f events a cycle during its expiry storm, floor 0.5", storm_rate));
    wait_sent();
    tick(1000);
    expiry_credits_idle();
    finish_run();
  endtask

  task automatic close_all(logic [12:0] list [$]);
    foreach (list[i]) send(i % 2, event_word(CLOSE, list[i], 8'd0, 32'd0));
    wait_sent();
  endtask

  // ------------------------------------------------------------------
  // Clock gating and idle

  // With DACK at zero a DATA segment arms a delayed ACK that is due as it
  // is written, so its expiry word shows that the event reached its row.
  // Bound from acceptance to the word: 16 cycles to the row write, 2 until
  // the row lowers its summary, BUCKETS + 1 until the woken sweep compares
  // it, and steps 3 to 9 of the expiry delay (86 at BUCKETS = 16). BUCKETS
  // + 1024/BUCKETS is at most 80 over the accepted sizes, so 16 + 2 + 1 +
  // 80 + 22 = 121.
  localparam int unsigned EVENT_WORD_BOUND = 121;

  // Expiry delay of a lone timer from the expiry delay table: 5 cycles to
  // now_s, BUCKETS - 1 for the pointer, 2 to the first read, 1024/BUCKETS -
  // 1 reads ahead, then 4 + 9 + 2 + 4 + 2, so BUCKETS + 1024/BUCKETS + 26
  // for pair 0. That is 106 at BUCKETS = 16 or 64 and 90 at 32, so 106 over
  // the accepted sizes, and a slice of pair k passes k fewer stations.
  function automatic int unsigned tick_word_bound(int slice);
    return 106 - slice / 2;
  endfunction

  // Last edge that a slice's root gate may pass after a tick, in cycles
  // from the first cycle in which the top's ts_value holds it. ts_pin takes
  // the tick 4 cycles later and opens the gate, now_s takes it at the 5th
  // edge (Expiry delay), and the slice then runs BUCKETS + 3 cycles: a pass
  // of the sweep with its extra compare, and the cycle in which the compare
  // stage empties (Sweep wait, Idle power). That is 5 + 16 + 3 = 24 as built.
  localparam int unsigned TICK_GATE_BOUND = 24;

  // Pick out the watched gates among those that enrolled. The design's own
  // bench has none, and then the gate checks do not run.
  task automatic find_gates();
    int found;
    for (int s = 0; s < ROOT_GATES; s++)
      watched_gate[s] = $sformatf("gen_slice[%0d].slice.root_gate", s);
    watched_gate[8] = "ingress0.ingress_gate";
    watched_gate[9] = "ingress1.ingress_gate";
    watched_gate[10] = "steer.steer_gate";
    watched_gate[11] = "config_registers.config_gate";
    watched_gate[12] = "merge.merge_gate";
    watched_gate[13] = "egress0.egress_gate";
    watched_gate[14] = "egress1.egress_gate";
    found = 0;
    foreach (watched_gate[g]) begin
      watched_index[g] = -1;
      foreach (tmr_gate_pkg::gate_name[i])
        if (tmr_gate_pkg::gate_name[i] == {"wabash_tmr_tb.dut.", watched_gate[g], ".icg"}) watched_index[g] = i;
      if (watched_index[g] >= 0) found++;
    end
    gates_watched = (found != 0);
    if (!gates_watched) begin
      $display("cycle %0d: no gate reports in this build, so the gate-close checks do not run", cycle);
      return;
    end
    foreach (watched_gate[g])
      if (watched_index[g] < 0) fail($sformatf("bench error: gate %s did not enrol", watched_gate[g]));
    $display("cycle %0d: watching %0d of %0d enrolled gates", cycle, found, tmr_gate_pkg::gate_name.size());
  endtask

  // Fail on an edge that a watched gate passed after its limit: the start
  // of the check for the edge-unit gates, which no tick opens, and for a
  // root gate the later of that and the last tick's bound
  task automatic check_gates();
    realtime opened;
    realtime limit;
    int unsigned after_tick;
    foreach (watched_index[g]) begin
      opened = tmr_gate_pkg::gate_open[watched_index[g]];
      limit = gate_check_start;
      if (g < ROOT_GATES && tick_time > gate_check_start - real'(TICK_GATE_BOUND) * period_ns) begin
        if (opened > tick_time) begin
          after_tick = int'((opened - tick_time) / period_ns);
          if (after_tick > tick_open_worst) tick_open_worst = after_tick;
        end
        if (tick_time + real'(TICK_GATE_BOUND) * period_ns > limit) limit = tick_time + real'(TICK_GATE_BOUND) * period_ns;
      end
      if (opened > limit + period_ns / 2.0) begin
        if (g < ROOT_GATES && limit > gate_check_start)
          fail($sformatf("%s passed an edge %0d cycles after a tick, bound %0d", watched_gate[g],
                         int'((opened - tick_time) / period_ns), TICK_GATE_BOUND));
        else
          fail($sformatf("%s passed an edge %0d cycles into an idle spell that it should spend closed", watched_gate[g],
                         int'((opened - gate_check_start) / period_ns)));
      end
    end
  endtask

  // Hold the watched gates closed from now on, root gates aside for the
  // bound after each tick
  task automatic start_gate_check();
    find_gates();
    if (!gates_watched) return;
    gate_check_start = $realtime;
    tick_open_worst = 0;
    gate_check_on = 1;
  endtask

  // Stop the check, and make sure that each root gate opened for the ticks
  // since ticking began, so that a watch that sees no edge cannot pass
  task automatic end_gate_check(realtime ticking);
    if (!gate_check_on) return;
    gate_check_on = 0;
    for (int g = 0; g < ROOT_GATES; g++)
      if (tmr_gate_pkg::gate_open[watched_index[g]] <= ticking)
        fail($sformatf("bench error: %s passed no edge while the timestamp moved", watched_gate[g]));
    $display("cycle %0d: root gates closed at most %0d cycles after each tick (bound %0d), edge-unit gates closed throughout",
             cycle, tick_open_worst, TICK_GATE_BOUND);
    $display("FIGURE root_gate_open_after_tick_cycles %0d", tick_open_worst);
  endtask

  int unsigned marked [CONNS];
  int unsigned await_worst;

  function automatic logic [95:0] due_segment(logic [12:0] conn);
    return event_word(SEGMENT, conn, 8'h04, 32'd0);
  endfunction

  // Note the expiry count of each connection before its timer is armed
  function automatic void mark_words(logic [12:0] conns [$]);
    foreach (conns[i]) begin
      marked[conns[i]] = model.expiry_count[conns[i]];
      model.last_delay[conns[i]] = '1;
    end
  endfunction

  function automatic bit words_missing(logic [12:0] conns [$]);
    foreach (conns[i]) if (model.expiry_count[conns[i]] == marked[conns[i]]) return 1;
    return 0;
  endfunction

  function automatic string words_error(logic [12:0] conns [$], int unsigned bound, string what, int unsigned waited);
    int c;
    foreach (conns[i]) begin
      c = int'(conns[i]);
      if (model.expiry_count[c] == marked[c])
        return $sformatf("%s: connection %0d (slice %0d): no expiry word %0d cycles after its timer came due (bound %0d)",
                         what, c, c % 8, waited, bound);
      if (model.expiry_count[c] != marked[c] + 1)
        return $sformatf("%s: connection %0d: %0d expiry words, expected 1", what, c, model.expiry_count[c] - marked[c]);
      if (last_now_s[c] != ts_cur[21:0])
        return $sformatf("%s: connection %0d: expiry with now_s %0d, timestamp %0d", what, c, last_now_s[c], ts_cur[21:0]);
      if (model.last_delay[c] == '1) return $sformatf("bench error: %s: no delay for connection %0d", what, c);
      if (model.last_delay[c] > bound)
        return $sformatf("%s: connection %0d (slice %0d): expiry word %0d cycles after its timer came due, bound %0d",
                         what, c, c % 8, model.last_delay[c], bound);
      if (model.last_delay[c] > await_worst) await_worst = model.last_delay[c];
    end
    return "";
  endfunction

  // Wait for one more expiry word from each marked connection, with now_s
  // on the present timestamp, and hold each to a bound in cycles from the
  // later of its deadline reaching ts_value and the event that armed it
  task automatic await_words(logic [12:0] conns [$], int unsigned bound, string what);
    int unsigned waited;
    string error;
    waited = 0;
    while (words_missing(conns) && waited <= bound + 60) begin
      tick();
      waited++;
    end
    error = words_error(conns, bound, what, waited);
    if (error != "") fail(error);
  endtask

  // Stop the streams and the timestamp and let every unit drain
  task automatic idle_spell(int n);
    ts_period = 0;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    sync();
    tick(n);
  endtask

  // Connections of each slice for the gating cases, one reached on lane 0
  // and one on lane 1, and a third for the work before an event. The first
  // two share a row index, so one scan finds both.
  logic [12:0] gate_conn [8][3];

  task automatic open_gate_conns();
    logic [12:0] list [$];
    for (int s = 0; s < 8; s++) begin
      gate_conn[s][0] = conn_id(s, s % 4, 20 + s);
      gate_conn[s][1] = conn_id(s, (s + 2) % 4, 20 + s);
      gate_conn[s][2] = conn_id(s, (s + 1) % 4, 52 + s);
      for (int j = 0; j < 3; j++) list.push_back(gate_conn[s][j]);
    end
    foreach (list[i]) send(i % 2, event_word(OPEN, list[i], 8'd0, 32'd0));
    sync();
  endtask

  // Work before a trial's event
  localparam int PRIOR_NONE = 0;
  localparam int PRIOR_SEGMENT0 = 1;
  localparam int PRIOR_SEGMENT1 = 2;
  localparam int PRIOR_TICK = 3;

  // One trial: let every unit drain for a spell, start the prior work,
  // then k cycles later present DATA segments on stream 0 to slice0 (lane
  // 0) and on stream 1 to slice1 (lane 1) as chosen. A tick may also come
  // -k cycles after the segments. Each segment must be taken in the first
  // cycle it is valid and expire within the event bound.
  task automatic gate_trial(int spell, int prior, int k, int slice0, int slice1, bit use0, bit use1, string what);
    logic [12:0] list [$];
    int unsigned pushed;
    if (use0) list.push_back(gate_conn[slice0][0]);
    if (use1) list.push_back(gate_conn[slice1][1]);
    idle_spell(spell);
    mark_words(list);
    if (prior == PRIOR_SEGMENT0 || prior == PRIOR_SEGMENT1)
      send((prior == PRIOR_SEGMENT1) ? 1 : 0, event_word(SEGMENT, gate_conn[use0 ? slice0 : slice1][2], 8'h00, 32'd0));
    if (prior == PRIOR_TICK && k > 0) set_ts(ts_cur + 1);
    if (prior != PRIOR_NONE && k > 0) tick(k);
    pushed = cycle;
    if (use0) send(0, due_segment(gate_conn[slice0][0]));
    if (use1) send(1, due_segment(gate_conn[slice1][1]));
    if (prior == PRIOR_TICK && k <= 0) begin
      tick(-k);
      set_ts(ts_cur + 1);
    end
    tick(2 - ((prior == PRIOR_TICK && k < 0) ? ((-k > 2) ? 2 : -k) : 0));
    if (use0 && accept_cycle[0] != pushed + 1) fail($sformatf("%s: evt0 word not taken in the first cycle it was valid", what));
    if (use1 && accept_cycle[1] != pushed + 1) fail($sformatf("%s: evt1 word not taken in the first cycle it was valid", what));
    await_words(list, EVENT_WORD_BOUND, what);
  endtask

  // An event, a register write or a register read as the first word after
  // a long spell with the timestamp still. Stream 0 to one slice and stream
  // 1 to another lead together, both lead together for one slice, which
  // then takes words on lanes 0 and 1 in the same cycle, and each stream
  // leads alone.
  task automatic first_after_idle(int spell);
    logic [12:0] list [$];
    int s;
    $display("cycle %0d: first word after %0d idle cycles, each slice on each lane", cycle, spell);
    await_worst = 0;
    use_registers(5000, 20000, 5000, 6, 0, 5000, 1000000);
    open_gate_conns();
    for (int t = 0; t < 22; t++) begin
      s = t % 8;
      if (t < 8) gate_trial(spell, PRIOR_NONE, 0, s, (s + 3) % 8, 1, 1,
                            $sformatf("after idle, stream 0 to slice %0d and stream 1 to slice %0d", s, (s + 3) % 8));
      else if (t < 16) gate_trial(spell, PRIOR_NONE, 0, s, s, 1, 1, $sformatf("after idle, both lanes of slice %0d", s));
      else gate_trial(spell, PRIOR_NONE, 0, s, s, t % 2 == 0, t % 2 == 1,
                      $sformatf("after idle, stream %0d alone to slice %0d", t % 2, s));
    end
    $display("cycle %0d: events after idle, at most %0d cycles from acceptance to the expiry word (bound %0d)",
             cycle, await_worst, EVENT_WORD_BOUND);

    // Each slice must take the write, or its delayed ACK stays 3 ticks out
    for (int t = 0; t < 4; t++) begin
      if (t % 2 == 0) set_reg(A_DACK, 3);
      idle_spell(spell);
      send(t / 2, reg_word((t % 2 == 0) ? REG_WRITE : REG_READ, A_DACK, 32'd0));
      sync();
      if (t % 2 == 0) begin
        list.delete();
        for (int i = 0; i < 8; i++) list.push_back(gate_conn[i][t / 2]);
        mark_words(list);
        foreach (list[i]) send(i % 2, due_segment(list[i]));
        // Four words share each stream, so allow three more cycles for the merge
        await_words(list, EVENT_WORD_BOUND + 3, $sformatf("DACK of 0 written on stream %0d after idle", t / 2));
      end
    end
    $display("cycle %0d: register write and read after idle on each stream answered, the write applied in every slice", cycle);
  endtask

  // Events around the cycles in which a slice's root gate and the ingress,
  // steering and station gates close: k cycles after a plain segment to
  // another row of the same slice, on the same stream and on the other,
  // and k cycles from a tick, on lane 0, lane 1 and both
  task automatic events_at_gate_close();
    string lane_text [3];
    string after;
    int mode;
    int k;
    int s;
    int prior;
    lane_text = '{"lane 0", "lane 1", "lanes 0 and 1"};
    $display("cycle %0d: events k cycles after a segment or a tick, lanes 0, 1 and both", cycle);
    await_worst = 0;
    use_registers(5000, 20000, 5000, 6, 0, 5000, 1000000);
    open_gate_conns();
    for (int t = 0; t < 120 + 16 + 123; t++) begin
      if (t < 120) begin
        mode = t / 40;
        k = 1 + t % 40;
        prior = (mode == 1) ? PRIOR_SEGMENT1 : PRIOR_SEGMENT0;
      end else if (t < 136) begin
        // The segment on the other stream
        mode = (t - 120) / 8;
        k = 1 + (t - 120) % 8;
        prior = (mode == 1) ? PRIOR_SEGMENT0 : PRIOR_SEGMENT1;
      end else begin
        mode = (t - 136) / 41;
        k = (t - 136) % 41 - 4;
        prior = PRIOR_TICK;
      end
      s = (k + 8 + 3 * mode) % 8;
      if (prior == PRIOR_TICK) after = "from a tick";
      else if ((prior == PRIOR_SEGMENT1) == (mode == 1)) after = "after a segment on the same stream";
      else after = "after a segment on the other stream";
      gate_trial(120, prior, k, s, s, mode != 1, mode != 0,
                 $sformatf("%s of slice %0d, %0d cycles %s", lane_text[mode], s, k, after));
    end
    $display("cycle %0d: events around gate closing, at most %0d cycles from acceptance to the expiry word (bound %0d)",
             cycle, await_worst, EVENT_WORD_BOUND);
    $display("FIGURE gate_close_event_delay_cycles %0d", await_worst);
  endtask

  // Register packets k cycles after another, on the same stream and on the
  // other, around the cycle in which the configuration's gate closes
  task automatic packets_at_gate_close();
    $display("cycle %0d: register packets k cycles after another", cycle);
    for (int k = 1; k <= 24; k++) begin
      idle_spell(60);
      send(k % 2, reg_word(REG_READ, 8'(k % 9), 32'd0));
      tick(k);
      if (k % 3 == 0) send((k / 2) % 2, reg_word(REG_WRITE, A_G, 32'(k % 4)));
      else send((k / 2) % 2, reg_word(REG_READ, 8'((k + 4) % 9), 32'd0));
    end
    set_reg(A_G, 1);
    sync();
  endtask

  // A row that comes due at a tick during its bucket's scan, after the
  // scan has read it. The scan leaves its deadline in the new summary, due
  // by then, and the compares that follow must find it, also when the
  // summary is written in the cycle in which the pointer reads it. The n
  // rows due at the first tick and read later stretch the scan by their
  // rearm operations, which moves that cycle across the pointer's phases.
  task automatic tick_during_scan();
    logic [12:0] late [$];
    logic [12:0] list [$];
    int s;
    $display("cycle %0d: row due at a tick during its bucket's scan, after the scan read it", cycle);
    use_registers(5000, 20000, 5000, 6, 1, 5000, 1000000);
    await_worst = 0;
    for (int n = 1; n <= 24; n++) begin
      s = n % 8;
      late.delete();
      late.push_back(conn_id(s, 0, 112));
      list.delete();
      for (int j = 0; j < n; j++) list.push_back(conn_id(s, (8 + 2 * j) % 4, 112 + (8 + 2 * j) / 4));
      set_reg(A_DACK, 1);
      send(0, event_word(OPEN, late[0], 8'd0, 32'd0));
      foreach (list[i]) send(i % 2, event_word(OPEN, list[i], 8'd0, 32'd0));
      foreach (list[i]) send(i % 2, due_segment(list[i]));
      sync();
      set_reg(A_DACK, 2);
      send(0, due_segment(late[0]));
      sync();
      mark_words(late);
      idle_spell(200);
      set_ts(ts_cur + 1);
      tick(50);
      set_ts(ts_cur + 1);
      await_words(late, 2 * tick_word_bound(s), $sformatf("row due during its bucket's scan, %0d rows due before it", n));
      list.push_back(late[0]);
      close_all(list);
      sync();
    end
    $display("cycle %0d: rows due during their scans, at most %0d cycles from the tick to the word", cycle, await_worst);
  endtask

  // Arm each listed timer DUE ticks out, let every unit drain, then move
  // the timestamp there in DUE steps, the first GAP cycles before the rest,
  // which come one a cycle. The words are held to the bound from the due
  // tick.
  task automatic tick_trial(logic [12:0] list [$], int due, int gap, int unsigned bound, string what);
    set_reg(A_DACK, due);
    foreach (list[i]) send(i % 2, event_word(OPEN, list[i], 8'd0, 32'd0));
    sync();
    mark_words(list);
    foreach (list[i]) send(i % 2, due_segment(list[i]));
    idle_spell(200);
    for (int t = 0; t < due; t++) begin
      set_ts(ts_cur + 1);
      tick((t == 0) ? gap : 1);
    end
    await_words(list, bound, what);
    close_all(list);
    sync();
  endtask

  // A timer due at the next tick while the sweep of its slice waits, in
  // the last row that the scan of each bucket reads, one pair of slices at
  // a time so each stream carries one word. Then the due tick k cycles
  // after another tick, so that it lands in the sweep's pass, its quiet
  // count and its stop, and the third of three ticks in consecutive cycles.
  task automatic ticks_while_waiting();
    logic [12:0] list [$];
    int unsigned worst [4];
    int pair;
    int due;
    int gap;
    string what;
    $display("cycle %0d: timer due at the next tick while the sweep waits, every bucket and pair", cycle);
    use_registers(5000, 20000, 5000, 6, 1, 5000, 1000000);
    foreach (worst[i]) worst[i] = 0;
    for (int t = 0; t < 64 + 40 + 4; t++) begin
      list.delete();
      if (t < 64) begin
        pair = t % 4;
        due = 1;
        gap = 1;
        list.push_back(conn_id(2 * pair, 3, 16 * (t / 4) + 15));
        list.push_back(conn_id(2 * pair + 1, 3, 16 * (t / 4) + 15));
        what = $sformatf("tick while waiting, bucket %0d, pair %0d", t / 4, pair);
      end else if (t < 104) begin
        pair = t % 4;
        due = 2;
        gap = t - 63;
        list.push_back(conn_id(2 * pair, 3, 16 * (t % 16) + 15));
        list.push_back(conn_id(2 * pair + 1, 3, 16 * ((t + 5) % 16) + 15));
        what = $sformatf("due tick %0d cycles after a tick, pair %0d", gap, pair);
      end else begin
        pair = t - 104;
        due = 3;
        gap = 1;
        list.push_back(conn_id(2 * pair, 1, 200 + pair));
        list.push_back(conn_id(2 * pair + 1, 2, 210 + pair));
        what = $sformatf("three ticks in a row, pair %0d", pair);
      end
      if (t == 64) $display("cycle %0d: tick while waiting, worst cycles from the tick to the word by pair: %0d %0d %0d %0d",
                            cycle, worst[0], worst[1], worst[2], worst[3]);
      if (t == 64) $display("cycle %0d: timer due at a tick k cycles after another tick, then at the third of three", cycle);
      await_worst = 0;
      tick_trial(list, due, gap, tick_word_bound(2 * pair), what);
      if (await_worst > worst[pair]) worst[pair] = await_worst;
    end
    $display("cycle %0d: worst cycles from the due tick to the word by pair: %0d %0d %0d %0d (bounds %0d %0d %0d %0d)",
             cycle, worst[0], worst[1], worst[2], worst[3],
             tick_word_bound(0), tick_word_bound(2), tick_word_bound(4), tick_word_bound(6));
    $display("FIGURE tick_while_waiting_delay_cycles %0d", worst[0]);
  endtask

  // Close every row that may hold an armed timer, so that the timestamp
  // may jump by more than 2^20 ticks
  task automatic close_every_row();
    logic [12:0] list [$];
    row_t r;
    for (int c = 0; c < CONNS; c++) begin
      r = model.row_of(c);
      if (r.open || r.arm != 4'd0 || model.states_of(c) > 1) list.push_back(13'(c));
    end
    $display("cycle %0d: closing %0d rows", cycle, list.size());
    close_all(list);
    settle(300);
  endtask

  // A timer due at the tick at which the slices' 22-bit timestamp wraps to
  // zero, with every sweep waiting. Nothing else may be armed, since the
  // timestamp jumps to just short of a multiple of 2^22.
  task automatic tick_wrap();
    logic [12:0] list [$];
    $display("cycle %0d: timer due at a tick that wraps the slices' timestamp to zero", cycle);
    close_every_row();
    use_registers(5000, 20000, 5000, 6, 1, 5000, 1000);
    await_worst = 0;
    for (int p = 0; p < 4; p++) begin
      set_ts(ts_cur | 32'h003F_FFFF);
      tick(300);
      list.delete();
      list.push_back(conn_id(2 * p, 2, 100 + p));
      list.push_back(conn_id(2 * p + 1, 0, 120 + p));
      tick_trial(list, 1, 1, tick_word_bound(2 * p), $sformatf("tick to a multiple of 2^22, pair %0d", p));
      if (ts_cur[21:0] != 22'd0) fail("bench error: timestamp not at a multiple of 2^22");
    end
    $display("cycle %0d: ticks to zero in the slices, at most %0d cycles from the tick to the word", cycle, await_worst);
  endtask

  // Two due rows of one bucket, n reads apart in its scan, in slice 0 and
  // slice 1, come due at one tick. Their words reach the merge and the
  // egress about n cycles apart, so the second one meets every cycle
  // around the closing of those gates.
  task automatic words_at_gate_close();
    logic [12:0] list [$];
    int seen [24];
    int gap;
    $display("cycle %0d: two expiry words n cycles apart on each stream", cycle);
    use_registers(5000, 20000, 5000, 6, 2, 5000, 1000000);
    foreach (seen[i]) seen[i] = 0;
    for (int n = 1; n <= 16; n++) begin
      list.delete();
      for (int s = 0; s < 2; s++) begin
        list.push_back(conn_id(s, 0, 80));
        list.push_back(conn_id(s, n % 4, 80 + n / 4));
      end
      tick_trial(list, 2, 1, 2 * tick_word_bound(0), $sformatf("two words %0d reads apart", n));
      for (int s = 0; s < 2; s++) begin
        gap = int'(last_word[list[2 * s + 1]]) - int'(last_word[list[2 * s]]);
        if (gap < 0) gap = -gap;
        if (gap < 24) seen[gap]++;
      end
    end
    $display("cycle %0d: cycles between the two words at the port, with counts: %p", cycle, seen);
    for (int g = 1; g <= 8; g++) if (seen[g] == 0) fail($sformatf("bench error: no pair of words %0d cycles apart", g));
  endtask

  // Expiry credits that return to an idle slice. With exp0_ready low, the
  // words of due rows in slice 4 fill the egress and the slice's merge
  // buffer, six words in all, and leave the slice with no credit. With six
  // rows it then goes idle, with more it holds words. Raising exp0_ready
  // after a short or a long hold returns the credits, and the slice must
  // then send as many words as before.
  task automatic expiry_credits_idle();
    logic [12:0] rows [$];
    logic [12:0] list [$];
    int unsigned hold;
    int unsigned keep_bound;
    $display("cycle %0d: expiry credits returned to an idle slice", cycle);
    use_registers(5000, 20000, 5000, 6, 0, 5000, 1000000);
    for (int i = 0; i < 16; i++) rows.push_back(conn_id(4, i % 4, 170 + i / 4));
    foreach (rows[i]) send(i % 2, event_word(OPEN, rows[i], 8'd0, 32'd0));
    sync();
    keep_bound = model.lost_bound;
    for (int round = 0; round < 13; round++) begin
      // The last round has every credit back: sixteen rows at once
      hold = (round < 8) ? 30 + 15 * round : (round < 12) ? 1500 : 0;
      list.delete();
      if (round < 12) for (int i = 0; i < 6 + round % 4; i++) list.push_back(rows[(round + i) % 16]);
      else list = rows;
      model.lost_bound = hold + 400;
      ready_pct[0] = (round < 12) ? 0 : 100;
      idle_spell((round < 12) ? 20 : 500);
      mark_words(list);
      foreach (list[i]) send(i % 2, due_segment(list[i]));
      wait_sent();
      tick(150 + hold);
      ready_pct[0] = 100;
      await_words(list, hold + 400, $sformatf("%0d words of slice 4 held for %0d cycles", list.size(), hold + 150));
    end
    model.lost_bound = keep_bound;
    close_all(rows);
    sync();
    $display("cycle %0d: slice 4 sent every word after 12 holds of exp0_ready", cycle);
  endtask

  // Lane credits that reach an idle steering: a burst of plain segments to
  // a closed connection of slice 5 fills its FIFO, which drains one word
  // every six cycles after both streams have stopped, so its last credits
  // arrive while everything else is idle. Returns the words accepted in the
  // first 24 cycles of the burst.
  task automatic lane_burst(output int unsigned taken);
    logic [12:0] conn;
    int unsigned first;
    int guard;
    conn = conn_id(5, 2, 250);
    first = accepted_events;
    for (int i = 0; i < 20; i++) begin
      send(0, event_word(SEGMENT, conn, 8'h00, 32'd0));
      send(1, event_word(SEGMENT, conn, 8'h00, 32'd0));
    end
    guard = 0;
    while (accepted_events == first && guard <= 4000) begin
      tick();
      guard++;
    end
    if (guard > 4000) fail("bench error: lane burst never accepted");
    tick(23);
    taken = accepted_events - first;
    wait_sent();
  endtask

  // Reset while every gate is closed and the sweeps wait, with events and a
  // tick presented in the first cycle after reset; then lane credits across
  // idle, against the burst taken right after that reset
  task automatic reset_in_idle();
    logic [12:0] list [$];
    logic [12:0] fresh [$];
    int unsigned reference;
    int unsigned taken;
    $display("cycle %0d: reset in mid-idle, gates closed and sweeps waiting", cycle);
    use_registers(5000, 20000, 5000, 6, 30, 5000, 60);
    for (int s = 0; s < 8; s++) begin
      list.push_back(conn_id(s, 0, 70 + s));
      list.push_back(conn_id(s, 3, 170 + s));
    end
    foreach (list[i]) send(i % 2, event_word(OPEN, list[i], 8'd0, 32'd0));
    foreach (list[i]) send(i % 2, due_segment(list[i]));
    for (int round = 0; round < 5; round++) begin
      // A reset of one cycle, then one of three, each presenting a tick and
      // words in the first cycle after it; bursts after idle in between
      if (round == 0 || round == 4) begin
        idle_spell(3000);
        rst_next = 0;
        tick((round == 0) ? 1 : 3);
        rst_next = 1;
        set_ts(ts_cur + 1);
      end else begin
        idle_spell((round == 1) ? 300 : 2000);
      end
      if (round < 4) begin
        lane_burst(taken);
        if (round == 0) reference = taken;
        if (round == 0) $display("cycle %0d: lane burst in the first ready cycle after reset: %0d words in its first 24 cycles",
                                 cycle, taken);
        else $display("cycle %0d: lane burst after idle: %0d words in its first 24 cycles", cycle, taken);
        if (taken != reference)
          fail($sformatf("lane burst after idle took %0d words in its first 24 cycles, %0d after reset", taken, reference));
      end
      // Rows armed before the reset stay silent
      if (round == 0) begin
        idle_spell(300);
        ts_period = 1;
        tick(200);
        ts_period = 0;
        check_lost_now();
      end
    end
    for (int s = 0; s < 8; s++) fresh.push_back(conn_id(s, 1, 90 + s));
    for (int pass = 0; pass < 2; pass++) begin
      // Then a one-cycle reset with the timestamp and every now_s at zero,
      // so that no timestamp change opens a slice's gate for it
      if (pass == 1) begin
        close_every_row();
        set_ts((ts_cur | 32'h003F_FFFF) + 32'd1);
        idle_spell(3000);
        $display("cycle %0d: reset in mid-idle with the timestamp at zero in the slices", cycle);
        rst_next = 0;
        tick(1);
        rst_next = 1;
      end
      foreach (fresh[i]) send(i % 2, event_word(OPEN, fresh[i], 8'd0, 32'd0));
      foreach (fresh[i]) send(i % 2, event_word(SEGMENT, fresh[i], 8'h04, 32'd0));
      wait_ready();
      sync();
      foreach (fresh[i]) if (!model.row_of(int'(fresh[i])).arm[ACK]) fail("bench error: expected the delayed ACK armed after reset");
      // Four words share each stream, so allow three more cycles for the merge
      mark_words(fresh);
      set_ts(32'(model.next_due(int'(fresh[0]))));
      await_words(fresh, tick_word_bound(0) + 3, "delayed ACKs armed in the first cycle after reset");
      close_all(fresh);
      sync();
    end
  endtask

  task automatic run_bursts();
    int gaps [$];
    int next_conn;
    logic [12:0] opened [$];
    logic [12:0] same [$];
    logic [63:0] due;
    int burst;
    watchdog = 200000;
    start();
    use_registers(5000, 20000, 5000, 6, 5, 5000, 30);
    set_ts(1500);
    ts_period = 50;
    model.nows_window = 64;
    lost_check_on = 1;
    for (int s = 0; s < 8; s++) begin
      age_min[s] = '1;
      age_max[s] = 0;
    end
    gaps = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 16, 17, 31, 32, 33, 63, 64, 65, 100, 150, 257, 400};
    next_conn = 0;
    $display("cycle %0d: bursts after idle gaps, timestamp one tick per 50 cycles", cycle);
    foreach (gaps[g]) begin
      tick(gaps[g]);
      burst = 1 + g % 6;
      for (int i = 0; i < burst; i++) begin
        for (int s = 0; s < 2; s++) begin
          if (i % 2 == 0 || opened.size() == 0) begin
            opened.push_back(13'(next_conn * 37 + 5));
            send(s, event_word(OPEN, 13'(next_conn * 37 + 5), 8'($urandom_range(0, 1)), 32'd0));
            next_conn++;
          end else begin
            send(s, traffic_word(opened[$urandom_range(0, opened.size() - 1)]));
          end
        end
      end
      wait_sent();
    end
    tick(400);
    check_lost_now();
    for (int s = 0; s < 8; s++)
      $display("slice %0d: expiry words %0d, cycles from the last cycle of now_s to the word %0d to %0d",
               s, slice_words[s], age_min[s], age_max[s]);

    // One deadline in every slice, with time moving one tick a cycle, and
    // nothing else due anywhere
    $display("cycle %0d: one deadline in every slice at the same timestamp", cycle);
    ts_period = 0;
    close_all(opened);
    set_reg(A_KEEPALIVE, 4000);
    set_reg(A_DACK, 300);
    sync();
    for (int s = 0; s < 8; s++) same.push_back(conn_id(s, 2, 99));
    foreach (same[i]) send(0, event_word(OPEN, same[i], 8'd0, 32'd0));
    sync();
    foreach (same[i]) send(1, event_word(SEGMENT, same[i], 8'h04, 32'd0));
    sync();
    due = 64'(ts_cur) + 300;
    set_ts(32'(due - 20));
    tick(300);
    if (model.due_now() != 0) fail("bench error: timers due before the common deadline");
    ts_period = 1;
    tick(200);
    ts_period = 0;
    tick(100);
    check_lost_now();
    for (int s = 0; s < 8; s++) begin
      if (model.expiry_count[same[s]] != 1) fail($sformatf("slice %0d: %0d expiries of its connection", s, model.expiry_count[same[s]]));
      $display("slice %0d: connection %0d due at ts %0d expired with now_s %0d, %0d cycles after now_s was first driven",
               s, same[s], due, last_now_s[same[s]], last_word[same[s]] - model.ts_first[last_now_s[same[s]]]);
    end

    first_after_idle(2000);
    events_at_gate_close();
    packets_at_gate_close();
    tick_during_scan();
    finish_run();
  endtask

  // Events on one connection at a given spacing
  task automatic spaced_trial(logic [12:0] conn, int spacing, int count);
    logic [95:0] w;
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(0, 9);
      if (pick == 0) w = event_word(OPEN, conn, 8'($urandom_range(0, 1)), 32'd0);
      else if (pick == 1) w = event_word(CLOSE, conn, 8'd0, 32'd0);
      else w = traffic_word(conn);
      send(0, w);
      tick(spacing);
    end
  endtask

  // Keep a connection's delayed ACK coming due while DATA segments arrive
  // for it at the rate the slice takes them, with or without its bank
  // flooded by other rows, and hold each expiry to a bound in cycles from
  // the later of the deadline reaching ts_value and the arming event
  task automatic flood_ack(string name, logic [12:0] conn, bit bank_flood, int unsigned bound);
    logic [12:0] list [$];
    int unsigned keep_bound;
    int unsigned keep_scan;
    pool.delete();
    if (bank_flood) begin
      // Closed rows of the same bank, so they load it without arming timers
      for (int i = 0; i < 64; i++) pool.push_back(conn_id(int'(conn[2:0]), int'(conn[4:3]), (int'(conn[12:5]) + 1 + 3 * i) % 256));
    end
    send(0, event_word(OPEN, conn, 8'd0, 32'd0));
    sync();
    keep_bound = model.lost_bound;
    keep_scan = model.scan_cycles;
    model.lost_bound = bound;
    model.scan_cycles = 0;
    model.watch_conn = int'(conn);
    model.watch_delay_max = 0;
    model.watch_words = 0;
    data_conn = conn;
    // Same-connection events issue six cycles apart in the slice
    data_every = bank_flood ? 6 : 1;
    gen_mode[0] = GEN_DATA;
    gen_mode[1] = bank_flood ? GEN_ROTATE : GEN_DATA;
    ts_period = 8;
    tick(6000);
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    wait_sent();
    ts_period = 0;
    tick(bound + 100);
    check_lost_now();
    $display("cycle %0d: connection %0d: %0d delayed-ACK expiries, at most %0d cycles after the deadline (bound %0d)",
             cycle, conn, model.watch_words, model.watch_delay_max, bound);
    $display("FIGURE %s_expiry_delay_cycles %0d", name, model.watch_delay_max);
    if (model.watch_words < 3) fail($sformatf("connection %0d: only %0d delayed-ACK expiries during the flood", conn, model.watch_words));
    if (model.watch_delay_max > bound)
      fail($sformatf("connection %0d: a delayed-ACK expiry came %0d cycles after its deadline, bound %0d",
                     conn, model.watch_delay_max, bound));
    model.watch_conn = -1;
    model.lost_bound = keep_bound;
    model.scan_cycles = keep_scan;
    data_every = 1;
    list.push_back(conn);
    close_all(list);
    sync();
  endtask

  // Scan rows while the other banks' rows of the same index, which share
  // their bucket, are written every few cycles. In slices 0 to 3, bank 0
  // of the row comes due first, bank 1 later, and banks 2 and 3 take plain
  // segments that keep their keepalive far out. Rows 128 away in banks 0
  // and 1 take the same segments, so the write buffers of those banks hold
  // other rows than the ones scanned.
  task automatic scan_beside_writes(int rounds);
    logic [12:0] first [$];
    logic [12:0] later [$];
    logic [12:0] busy [$];
    int unsigned count_before [CONNS];
    int row;
    use_registers(5000, 20000, 5000, 6, 20, 5000, 100000);
    for (int s = 0; s < 4; s++) begin
      row = 40 + 17 * s;
      first.push_back(conn_id(s, 0, row));
      later.push_back(conn_id(s, 1, row));
      busy.push_back(conn_id(s, 2, row));
      busy.push_back(conn_id(s, 3, row));
      busy.push_back(conn_id(s, 0, row + 128));
      busy.push_back(conn_id(s, 1, row + 128));
    end
    pool.delete();
    foreach (first[i]) pool.push_back(first[i]);
    foreach (later[i]) pool.push_back(later[i]);
    foreach (busy[i]) pool.push_back(busy[i]);
    open_pool(0);
    sync();
    foreach (pool[i]) count_before[pool[i]] = model.expiry_count[pool[i]];
    for (int round = 0; round < rounds; round++) begin
      set_reg(A_DACK, 20);
      foreach (first[i]) send(0, event_word(SEGMENT, first[i], 8'h04, 32'd0));
      set_reg(A_DACK, 80);
      foreach (later[i]) send(0, event_word(SEGMENT, later[i], 8'h04, 32'd0));
      sync();
      pool = busy;
      rotate_index = 0;
      gen_mode[0] = GEN_QUIET;
      gen_mode[1] = GEN_QUIET;
      ts_period = 4;
      tick(500);
      gen_mode[0] = GEN_OFF;
      gen_mode[1] = GEN_OFF;
      wait_sent();
      tick(200);
      ts_period = 0;
      tick(200);
      check_lost_now();
    end
    foreach (first[i]) if (model.expiry_count[first[i]] - count_before[first[i]] != rounds)
      fail($sformatf("connection %0d: %0d delayed-ACK expiries in %0d rounds", first[i],
                     model.expiry_count[first[i]] - count_before[first[i]], rounds));
    foreach (later[i]) if (model.expiry_count[later[i]] - count_before[later[i]] != rounds)
      fail($sformatf("connection %0d: %0d delayed-ACK expiries in %0d rounds", later[i],
                     model.expiry_count[later[i]] - count_before[later[i]], rounds));
    close_all(first);
    close_all(later);
    close_all(busy);
    sync();
  endtask

  // Interleave due and later rows in every bank of the given slices, so
  // that rearm operations of the due rows issue while the scan still reads
  // the later ones, which depend on the summaries from then on. The later
  // rows of a slice hold two timers each, in one of four pairs (ACK and
  // persist either way round, retransmission and persist either way
  // round), and no two of their deadlines fall on one tick, so a row left
  // out of a summary shows as an expiry one tick late. With flood set, both
  // streams also send plain segments to closed rows of those slices, some
  // to one row twice in a row, so that events issue from deeper in the
  // window and rearm operations take their turn ahead of waiting events.
  task automatic due_beside_later(int slices [$], bit flood);
    logic [12:0] rows [$];
    logic [12:0] soon [$];
    logic [12:0] late [32][$];
    int unsigned count_before [CONNS];
    int unsigned expected;
    logic [63:0] start;
    int unsigned first;
    int unsigned kind;
    int index;
    use_registers(5, 20000, 20000, 6, 20, 5000, 100000);
    // Rows r and r + 16 are never in one bucket, so they share deadlines
    foreach (slices[i]) begin
      index = 0;
      for (int row = 0; row < 16; row++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int upper = 0; upper < 2; upper++) begin
            rows.push_back(conn_id(slices[i], bank, row + 16 * upper));
            if (((row + bank) % 2) == 0) soon.push_back(conn_id(slices[i], bank, row + 16 * upper));
            else late[index].push_back(conn_id(slices[i], bank, row + 16 * upper));
          end
          if (((row + bank) % 2) != 0) index++;
        end
      end
    end
    pool = rows;
    foreach (rows[i]) count_before[rows[i]] = model.expiry_count[rows[i]];
    open_pool(0);
    foreach (soon[i]) send(i % 2, event_word(SEGMENT, soon[i], 8'h04, 32'd0));
    sync();
    // Later row k: first deadline 200 + 2k ticks out, second one tick after
    for (int k = 0; k < 32; k++) begin
      first = 200 + 2 * k;
      kind = k % 4;
      set_reg(A_DACK, (kind == 0) ? first : first + 1);
      set_reg(A_PERSIST, (kind == 1 || kind == 3) ? first : first + 1);
      set_reg(A_RTO_INIT, (kind == 2) ? first : first + 1);
      foreach (late[k][i]) send(0, event_word((kind < 2) ? SEGMENT : TRANSMIT, late[k][i], (kind < 2) ? 8'h0C : 8'h18, 32'd0));
    end
    sync();
    start = 64'(ts_cur);
    if (flood) begin
      // Half the words go to one row per slice, so it is mostly in flight
      // and words behind it in the window issue first
      pool.delete();
      foreach (slices[i]) begin
        for (int k = 0; k < 3; k++) pool.push_back(conn_id(slices[i], 0, 200));
        pool.push_back(conn_id(slices[i], 1, 201));
        pool.push_back(conn_id(slices[i], 2, 202));
        pool.push_back(conn_id(slices[i], 3, 203));
      end
      quiet_random = 1;
      gen_mode[0] = GEN_QUIET;
      gen_mode[1] = GEN_QUIET;
      model.lost_bound = 1300;
    end
    // Hold the timestamp at the due rows' deadline until they are done
    set_ts(32'(start + 20));
    tick(2);
    if (flood) begin
      tick(1500);
      gen_mode[0] = GEN_OFF;
      gen_mode[1] = GEN_OFF;
      quiet_random = 0;
      wait_sent();
    end
    for (int waited = 0; waited < 4000 && model.due_now() != 0; waited += 64) tick(64);
    tick(200);
    check_lost_now();
    model.lost_bound = 160;
    foreach (soon[i]) if (model.expiry_count[soon[i]] - count_before[soon[i]] != 1)
      fail($sformatf("connection %0d: %0d delayed-ACK expiries, expected 1", soon[i], model.expiry_count[soon[i]] - count_before[soon[i]]));
    // Then step through the later deadlines one tick at a time. Two buckets
    // of a slice come due on each tick, so each tick is held for the lone
    // timer's 106 cycles plus one more scan of up to 64 rows and a margin.
    for (int t = 200; t < 264; t++) begin
      set_ts(32'(start + t));
      tick(200);
      for (int k = 0; k < 32; k++) begin
        first = 200 + 2 * k;
        if (t < first) continue;
        foreach (late[k][i]) begin
          if (model.expiry_count[late[k][i]] - count_before[late[k][i]] != ((t > first) ? 2 : 1))
            fail($sformatf("connection %0d: %0d expiries at %0d ticks, deadlines at %0d and %0d", late[k][i],
                           model.expiry_count[late[k][i]] - count_before[late[k][i]], t, first, first + 1));
          if (t <= first + 1 && last_now_s[late[k][i]] != 22'(start + t))
            fail($sformatf("connection %0d: expiry with now_s %0d where the deadline is %0d", late[k][i],
                           last_now_s[late[k][i]], 22'(start + t)));
        end
      end
    end
    expected = 0;
    foreach (rows[i]) expected += model.expiry_count[rows[i]] - count_before[rows[i]];
    $display("cycle %0d: %0d expiries of %0d rows in %0d slices", cycle, expected, rows.size(), slices.size());
    close_all(rows);
    sync();
  endtask

  // Replays of the slice pipeline model's counterexamples, as closely as
  // the top's ports allow. With nothing contending, the top's latency is
  // fixed, so words accepted k cycles apart on one stream issue k cycles
  // apart in the slice.

  // Lost update: OPEN, then a DATA segment k cycles later on the same stream
  task automatic replay_drained_row();
    logic [12:0] conn;
    logic [12:0] list [$];
    logic [63:0] dues [$];
    int unsigned count_before [CONNS];
    use_registers(5000, 20000, 5000, 6, 4, 5000, 60);
    for (int k = 6; k <= 10; k++) begin
      conn = conn_id(k - 6, 2, 30 + k);
      list.push_back(conn);
      count_before[conn] = model.expiry_count[conn];
      tick(20);
      send(0, event_word(OPEN, conn, 8'h00, 32'd0));
      tick(k);
      send(0, event_word(SEGMENT, conn, 8'h04, 32'd0));
      tick(30);
    end
    sync();
    ts_period = 2;
    tick(400);
    ts_period = 0;
    tick(200);
    check_lost_now();
    foreach (list[i]) begin
      $display("cycle %0d: spacing %0d: connection %0d reported %0d expiries", cycle, i + 6, list[i],
               model.expiry_count[list[i]] - count_before[list[i]]);
      if (model.expiry_count[list[i]] - count_before[list[i]] < 2)
        fail($sformatf("connection %0d (spacing %0d): %0d expiries, expected its delayed ACK and a keepalive",
                       list[i], i + 6, model.expiry_count[list[i]] - count_before[list[i]]));
    end
    close_all(list);
    sync();

    // The same in every slice with a TRANSMIT, which keeps the keepalive
    // deadline that U1 forwarded, so that deadline must come out exact
    list.delete();
    set_reg(A_KEEPALIVE, 100);
    sync();
    for (int s = 0; s < 8; s++) begin
      for (int k = 6; k <= 10; k++) begin
        conn = conn_id(s, k % 4, 40 + k);
        list.push_back(conn);
        tick(20);
        send(0, event_word(OPEN, conn, 8'h00, 32'd0));
        tick(k);
        send(0, event_word(TRANSMIT, conn, 8'h09, 32'd0));
        tick(30);
      end
    end
    sync();
    dues.push_back(model.next_due(int'(list[0])));
    expire_each(list, dues);
    close_all(list);
    sync();
  endtask

  // Scan drops a newly armed deadline: with DACK = 0, a DATA segment for X
  // arms a deadline that is already due, and an event for Y in the same bank
  // eight cycles later keeps the bank busy in the cycle after X's W. Every
  // slice takes a pair per round at its own offset, and the rounds cover
  // 128 phases of the sweep, twice the largest BUCKETS.
  task automatic replay_scan_forward();
    logic [12:0] x [$];
    logic [12:0] y [$];
    int unsigned count_before [CONNS];
    use_registers(5000, 20000, 5000, 6, 0, 5000, 100000);
    for (int j = 0; j < 16; j++) begin
      for (int s = 0; s < 8; s++) begin
        x.push_back(conn_id(s, j % 4, 64 + j));
        y.push_back(conn_id(s, j % 4, 192 + j));
      end
    end
    pool = x;
    open_pool(0);
    pool = y;
    open_pool(0);
    sync();
    foreach (x[i]) count_before[x[i]] = model.expiry_count[x[i]];
    for (int j = 0; j < 16; j++) begin
      for (int s = 0; s < 8; s++) send(0, event_word(SEGMENT, x[8 * j + s], 8'h04, 32'd0));
      for (int s = 0; s < 8; s++) send(0, event_word(SEGMENT, y[8 * j + s], 8'h00, 32'd0));
      tick(504);
    end
    sync();
    tick(200);
    check_lost_now();
    foreach (x[i]) if (model.expiry_count[x[i]] - count_before[x[i]] != 1)
      fail($sformatf("connection %0d: %0d delayed-ACK expiries for a deadline due when written",
                     x[i], model.expiry_count[x[i]] - count_before[x[i]]));
    close_all(x);
    close_all(y);
    sync();
  endtask

  // Scan starved by reads to one bank: distinct open rows of X's bank take
  // plain segments on both streams every cycle for 2,000 cycles, and X's
  // delayed ACK must expire while they last
  task automatic replay_scan_aging();
    logic [12:0] conn;
    logic [12:0] list [$];
    int unsigned earlier;
    int unsigned during;
    use_registers(5000, 20000, 5000, 6, 10, 5000, 100000);
    conn = conn_id(4, 1, 9);
    list.push_back(conn);
    pool.delete();
    for (int i = 0; i < 64; i++) pool.push_back(conn_id(4, 1, 100 + i));
    open_pool(0);
    send(0, event_word(OPEN, conn, 8'h00, 32'd0));
    sync();
    earlier = model.expiry_count[conn];
    send(0, event_word(SEGMENT, conn, 8'h04, 32'd0));
    sync();
    rotate_index = 0;
    // Bound of the flooded bank, as for bank_flood
    model.lost_bound = 1300;
    model.scan_cycles = 0;
    gen_mode[0] = GEN_QUIET;
    gen_mode[1] = GEN_QUIET;
    tick(20);
    set_ts(ts_cur + 10);
    tick(1980);
    model.lost_bound = 160;
    model.scan_cycles = 100;
    during = model.expiry_count[conn] - earlier;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    wait_sent();
    tick(200);
    $display("cycle %0d: connection %0d: %0d delayed-ACK expiries while its bank was flooded", cycle, conn, during);
    if (during != 1) fail($sformatf("connection %0d: %0d delayed-ACK expiries while its bank was flooded, expected 1", conn, during));
    close_all(list);
    close_all(pool);
    sync();
  endtask

  // Rearm reads its row again: an ALL_ACKED segment lands at every offset
  // from 10 cycles before to 104 (the largest BUCKETS + 40) after the cycle
  // in which ts_value reaches the retransmission deadline, one fresh
  // connection per offset. Zero or one retransmission expiry is right.
  task automatic replay_rearm_reread();
    logic [12:0] list [$];
    int unsigned count_before [CONNS];
    logic [63:0] due;
    use_registers(2, 200, 30, 6, 40, 5000, 100000);
    for (int i = 0; i < 115; i++) list.push_back(conn_id(i % 8, (i / 8) % 4, 140 + i / 32));
    pool = list;
    open_pool(0);
    foreach (list[i]) send(i % 2, event_word(TRANSMIT, list[i], 8'h08, 32'd0));
    sync();
    foreach (list[i]) count_before[list[i]] = model.expiry_count[list[i]];
    due = model.next_due(int'(list[0]));
    foreach (list[i]) if (model.next_due(int'(list[i])) != due) fail("bench error: retransmission deadlines differ");
    set_ts(32'(due - 1));
    tick(200);
    for (int offset = -10; offset <= 104; offset++) begin
      if (offset == 0) set_ts(32'(due));
      send(0, event_word(SEGMENT, list[offset + 10], 8'h02, 32'd0));
      tick();
    end
    sync();
    tick(300);
    check_lost_now();
    foreach (list[i]) if (model.expiry_count[list[i]] - count_before[list[i]] > 1)
      fail($sformatf("connection %0d: %0d retransmission expiries around an ACK of all data", list[i],
                     model.expiry_count[list[i]] - count_before[list[i]]));
    close_all(list);
    sync();
  endtask

  // A write of deadlines that are not yet due must not start a scan, which
  // would hold up the scan of a bucket that comes due just after it. In one
  // slice a scan first finds nothing in bucket 3, so that its summary holds
  // no deadline. Row 50 of the bucket then takes an OPEN and a TRANSMIT
  // that arms the retransmission timer 30 ticks out, at a deadline with
  // bits 5 to 15 set, so that a summary lowered below it by any of those
  // bits is due at once. Forty cycles later a tick makes due the delayed ACK
  // of the last row that the scan of bucket 9 reads, and its word is held
  // to the lone timer's bound. Nothing else may be armed, since the
  // timestamp jumps up to 2^16 ticks.
  task automatic writes_before_tick(int slice);
    logic [12:0] written;
    logic [12:0] lone [$];
    logic [12:0] list [$];
    logic [31:0] target;
    written = conn_id(slice, 1, 50);
    lone.push_back(conn_id(slice, 3, 159));
    use_registers(2, 200, 30, 6, 1, 5000, 5);

    // Empty bucket 3 and let a scan find it so
    for (int i = 0; i < 64; i++) list.push_back(conn_id(slice, i % 4, 48 + i / 4));
    close_all(list);
    send(0, event_word(OPEN, written, 8'd0, 32'd0));
    send(0, event_word(CLOSE, written, 8'd0, 32'd0));
    sync();
    set_ts(ts_cur + 6);
    tick(300);

    // Move time to the chosen deadline less 30, then arm the lone timer
    set_reg(A_KEEPALIVE, 100000);
    sync();
    target = ts_cur;
    while (((target + 32'd30) & 32'hFFE0) != 32'hFFE0) target++;
    set_ts(target);
    tick(20);
    send(1, event_word(OPEN, lone[0], 8'd0, 32'd0));
    send(1, due_segment(lone[0]));
    idle_spell(200);

    // Both writes, then the due tick
    mark_words(lone);
    send(0, event_word(OPEN, written, 8'd0, 32'd0));
    send(0, event_word(TRANSMIT, written, 8'h08, 32'd0));
    tick(40);
    set_ts(ts_cur + 1);
    await_words(lone, tick_word_bound(slice), $sformatf("due tick after writes of deadlines not due, slice %0d", slice));
    lone.push_back(written);
    close_all(lone);
    sync();
  endtask

  // A row whose armed deadlines have no earliest modulo 2^22: its delayed
  // ACK, armed due at once, is left 2^20 ticks behind by a jump of the
  // timestamp, and a SEGMENT then arms the keepalive 1,000 ticks and the
  // retransmission timer 2^20 ticks past the new time, while the scan of
  // its bucket runs. The ACK is the only timer due, so once that scan and
  // the rearm operation are done the bucket's summary is not due, and a
  // lone timer of slice 0 that comes due at the next tick is held to the
  // lone timer's bound. Nothing else may be armed.
  task automatic deadlines_without_earliest();
    logic [12:0] stale;
    logic [12:0] lone [$];
    int unsigned earlier;
    int unsigned guard;
    stale = conn_id(0, 3, 79);
    lone.push_back(conn_id(0, 3, 159));
    use_registers(1, 32'h0010_0000, 32'h0010_0000, 6, 0, 5000, 1000);

    // Step round the slices' timestamp 2^20 ticks at a time, so that every
    // summary left behind by closed rows comes due and is scanned empty
    // before the jump below, then start just past zero
    for (int step = 0; step < 4 || ts_cur[21:0] != 22'd0; step++) begin
      set_ts((ts_cur | 32'h000F_FFFF) + 32'd1);
      tick(1500);
    end
    set_ts(ts_cur + 32'd1000);
    send(0, event_word(OPEN, stale, 8'd0, 32'd0));
    idle_spell(200);

    // Delayed ACK due at once, then the jump and the SEGMENT during the scan
    earlier = model.expiry_count[stale];
    send(0, due_segment(stale));
    tick(30);
    set_ts(ts_cur + 32'h0010_0000);
    send(0, event_word(SEGMENT, stale, 8'h01, 32'd0));
    set_reg(A_DACK, 1);
    send(0, event_word(OPEN, lone[0], 8'd0, 32'd0));
    send(0, due_segment(lone[0]));
    guard = 0;
    while (model.expiry_count[stale] == earlier && guard < 400) begin
      tick();
      guard++;
    end
    if (model.expiry_count[stale] == earlier) fail($sformatf("connection %0d: no expiry of its delayed ACK", stale));
    if (!model.row_of(int'(stale)).arm[RTO] || !model.row_of(int'(lone[0])).arm[ACK])
      fail("bench error: retransmission or lone delayed ACK not armed");

    // Tick right after the scan's word
    mark_words(lone);
    set_ts(ts_cur + 1);
    await_words(lone, tick_word_bound(0), "due tick after a row with no earliest deadline");
    lone.push_back(stale);
    close_all(lone);
    sync();
  endtask

  // The scan's compare sees a row that reached W by the cycle of the
  // compare. Row y of a bucket comes due at a tick, and x, read next (same
  // row, next bank), takes a DATA segment with DACK at 0 a chosen number of
  // cycles later, which arms a delayed ACK due at once. By the expiry delay
  // table the read of y is granted 21 - p cycles before its word (pair p),
  // and x is compared 4 cycles after that grant. By the event latency table
  // x reaches W 12 + p cycles after its acceptance. So with the segment
  // accepted 29 or more cycles before the word of y, x must leave the same
  // scan, its word right behind. Any later, the write lowers the scan's
  // value and a later scan finds x, within the event bound. Each trial aims
  // at the last cycle that still counts, from the timing of the one before.
  task automatic scan_meets_write(int slice, int bucket);
    logic [12:0] x;
    logic [12:0] y;
    logic [12:0] list [$];
    int unsigned tick_cycle;
    int aim;
    int slack;
    int hits;
    int unsigned guard;
    x = conn_id(slice, 1, 16 * bucket + 10);
    y = conn_id(slice, 0, 16 * bucket + 10);
    list.push_back(x);
    list.push_back(y);
    use_registers(5000, 20000, 5000, 6, 1, 5000, 100000);
    send(0, event_word(OPEN, x, 8'd0, 32'd0));
    send(1, event_word(OPEN, y, 8'd0, 32'd0));
    sync();

    aim = 45;
    hits = 0;
    for (int t = 0; t < 6; t++) begin
      // y due at the next tick, DACK at 0 for x
      set_reg(A_DACK, 1);
      send(1, due_segment(y));
      sync();
      set_reg(A_DACK, 0);
      sync();
      mark_words(list);
      idle_spell(200);

      // Tick, then the segment for x
      set_ts(ts_cur + 1);
      tick(1);
      tick_cycle = cycle;
      tick(aim - 1);
      send(0, due_segment(x));
      guard = 0;
      while (words_missing(list) && guard < 400) begin
        tick();
        guard++;
      end
      if (words_missing(list)) fail($sformatf("slice %0d: no expiry words %0d cycles after the due tick", slice, guard));

      // Judge x by the word of y
      slack = int'(last_word[y]) - int'(accept_cycle[0]) - 29;
      $display("cycle %0d: slice %0d: segment accepted %0d cycles after the tick, words at %0d and %0d, slack %0d",
               cycle, slice, int'(accept_cycle[0]) - int'(tick_cycle), int'(last_word[y]) - int'(tick_cycle),
               int'(last_word[x]) - int'(tick_cycle), slack);
      if (slack >= 0 && last_word[x] > last_word[y] + 4)
        fail($sformatf("slice %0d: connection %0d written %0d cycles before its scan compared it, expiry word %0d cycles after its neighbour's",
                       slice, x, slack, int'(last_word[x]) - int'(last_word[y])));
      if (int'(last_word[x]) - int'(accept_cycle[0]) > int'(EVENT_WORD_BOUND))
        fail($sformatf("slice %0d: connection %0d: expiry word %0d cycles after its DATA segment, bound %0d",
                       slice, x, int'(last_word[x]) - int'(accept_cycle[0]), EVENT_WORD_BOUND));
      if (slack == 0) hits++;
      aim = aim + slack;
      tick(200);
    end
    if (hits < 2) fail($sformatf("bench error: slice %0d: only %0d writes met the compare of their row", slice, hits));
    close_all(list);
    sync();
  endtask

  task automatic run_cases();
    logic [12:0] conn;
    logic [12:0] quiet [$];
    logic [12:0] busy [$];
    logic [12:0] used [$];
    int rows [$];
    int unsigned earlier;
    int trial;
    logic [63:0] due;
    watchdog = 220000;
    start();
    use_registers(2, 200, 12, 6, 4, 6, 100000);
    set_ts(7000);
    lost_check_on = 1;

    $display("cycle %0d: keepalive expires again after its rearm", cycle);
    set_reg(A_KEEPALIVE, 10);
    sync();
    conn = conn_id(5, 3, 222);
    send(1, event_word(OPEN, conn, 8'd0, 32'd0));
    sync();
    earlier = model.expiry_count[conn];
    ts_period = 16;
    tick(1000);
    ts_period = 0;
    tick(200);
    check_lost_now();
    $display("cycle %0d: %0d keepalive expiries", cycle, model.expiry_count[conn] - earlier);
    if (model.expiry_count[conn] - earlier < 4) fail("keepalive did not keep expiring");
    used.delete();
    used.push_back(conn);
    close_all(used);

    $display("cycle %0d: an event shortly before or after a deadline, 16-cycle latency bound", cycle);
    set_reg(A_KEEPALIVE, 60);
    sync();
    model.apply_max = 16;
    for (int offset = -20; offset <= 100; offset += 5) begin
      conn = conn_id(6 + ((offset / 5) & 1), $urandom_range(0, 3), $urandom_range(0, 255));
      send(0, event_word(OPEN, conn, 8'd0, 32'd0));
      sync();
      due = model.next_due(int'(conn));
      ts_period = 1;
      while (longint'(ts_cur) < longint'(due) + longint'(offset) - 1) tick();
      // Close it, or push its deadline out, near the deadline
      earlier = model.expiry_count[conn];
      if ((offset & 4) == 0) send(0, event_word(CLOSE, conn, 8'd0, 32'd0));
      else send(1, event_word(SEGMENT, conn, 8'h00, 32'd0));
      tick(40);
      ts_period = 0;
      tick(120);
      $display("cycle %0d: %s %0d ticks from the keepalive deadline, %0d expiries", cycle,
               ((offset & 4) == 0) ? "close" : "segment", offset, model.expiry_count[conn] - earlier);
      used.delete();
      used.push_back(conn);
      close_all(used);
    end
    model.apply_max = 160;
    check_lost_now();

    $display("cycle %0d: events on one connection at spacings 1 to 12", cycle);
    use_registers(20, 100, 20, 4, 4, 20, 2000);
    for (int r = 0; r < 256; r++) rows.push_back(r);
    rows.shuffle();
    trial = 0;
    for (int mode = 0; mode < 3; mode++) begin
      // Keep another bank, or other rows of the same bank, busy from
      // stream 1. The rows are closed, so they load the pipeline and the
      // banks without arming timers.
      pool.delete();
      used.delete();
      if (mode == 1) for (int i = 0; i < 32; i++) pool.push_back(conn_id(0, 1, rows[200 + i]));
      if (mode == 2) for (int i = 0; i < 32; i++) pool.push_back(conn_id(0, 0, rows[200 + i]));
      if (mode != 0) gen_mode[1] = GEN_ROTATE;
      for (int spacing = 1; spacing <= 12; spacing++) begin
        conn = conn_id(0, 0, rows[trial]);
        used.push_back(conn);
        send(0, event_word(OPEN, conn, 8'($urandom_range(0, 1)), 32'd0));
        tick(spacing);
        spaced_trial(conn, spacing, 4);
        trial++;
      end
      gen_mode[1] = GEN_OFF;
      wait_sent();
      ts_period = 4;
      tick(600);
      ts_period = 0;
      close_all(used);
      tick(300);
      check_lost_now();
    end

    $display("cycle %0d: timers armed around their bucket's scan", cycle);
    set_reg(A_KEEPALIVE, 100000);
    sync();
    pool.delete();
    for (int i = 0; i < 64; i++) pool.push_back(conn_id(1, i % 4, $urandom_range(0, 255)));
    open_pool(0);
    ts_period = 1;
    // One delayed ACK every 19 cycles walks the arming point across the
    // 32-cycle sweep while staying well below the sweep's rate
    for (int i = 0; i < 64; i++) begin
      if (i % 8 == 0) set_reg(A_DACK, $urandom_range(0, 3));
      send(i % 2, event_word(SEGMENT, pool[i], 8'h04, 32'd0));
      tick(19);
    end
    wait_sent();
    ts_period = 0;
    tick(300);
    check_lost_now();
    close_all(pool);

    use_registers(5000, 20000, 5000, 6, 40, 5000, 100000);
    // Bound for the expiry of a row whose connection takes an event every
    // six cycles: sweep period 64 at most, a scan of up to 64 rows,
    // timestamp delay 12, the rearm's wait for its row and an issue slot 10,
    // pipeline and expiry path 30, so 180, taken as 200
    $display("cycle %0d: delayed ACK due while both streams send DATA segments to its connection every cycle", cycle);
    flood_ack("oneconn_flood", conn_id(2, 1, 33), 0, 200);
    // With the bank saturated by other rows every scan read of that bank may
    // wait 64 cycles: 64 + 16 reads of 66 cycles + 48 other reads + 12 + 10
    // + 30 = 1220, taken as 1300
    $display("cycle %0d: the same with the connection's bank flooded by distinct rows", cycle);
    flood_ack("bank_flood", conn_id(2, 3, 77), 1, 1300);

    $display("cycle %0d: scans while the other banks' rows of the same index are written", cycle);
    scan_beside_writes(4);
    $display("cycle %0d: due and later rows interleaved in every bank of every slice", cycle);
    due_beside_later('{0, 1, 2, 3, 4, 5, 6, 7}, 0);
    $display("cycle %0d: the same in slices 0 to 3 while both streams send events to other rows", cycle);
    due_beside_later('{0, 1, 2, 3}, 1);
    $display("cycle %0d: the same in slices 4 to 7", cycle);
    due_beside_later('{4, 5, 6, 7}, 1);
    use_registers(5000, 20000, 5000, 6, 40, 5000, 100000);

    $display("cycle %0d: replay of the lost update at spacings 6 to 10", cycle);
    replay_drained_row();
    $display("cycle %0d: replay of the scan that dropped a newly armed deadline, 128 phases", cycle);
    replay_scan_forward();
    $display("cycle %0d: replay of the scan starved by reads to one bank", cycle);
    replay_scan_aging();
    $display("cycle %0d: replay of the rearm that must read its row again, 115 offsets", cycle);
    replay_rearm_reread();
    use_registers(5000, 20000, 5000, 6, 40, 5000, 100000);

    $display("cycle %0d: one bank saturated while other rows of the slice are due", cycle);
    quiet.delete();
    busy.delete();
    quiet.push_back(conn_id(2, 1, 10));
    quiet.push_back(conn_id(2, 0, 100));
    for (int i = 0; i < 64; i++) busy.push_back(conn_id(2, 0, 150 + i));
    pool = quiet;
    open_pool(0);
    foreach (quiet[i]) send(i % 2, event_word(SEGMENT, quiet[i], 8'h04, 32'd0));
    wait_sent();
    pool = busy;
    gen_mode[0] = GEN_ROTATE;
    gen_mode[1] = GEN_ROTATE;
    // A scan read of the saturated bank may wait 64 cycles, so one scan of a
    // bucket (up to sixteen rows in that bank) takes up to about 1,100 cycles
    model.lost_bound = 1400;
    model.scan_cycles = 1200;
    tick(200);
    set_ts(ts_cur + 40);
    tick(3000);
    check_lost_now();
    foreach (quiet[i])
      if (model.expiry_count[quiet[i]] == 0) fail($sformatf("connection %0d never expired while its bank was saturated", quiet[i]));
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    wait_sent();
    tick(200);
    model.scan_cycles = 100;
    model.lost_bound = 160;
    close_all(quiet);

    words_at_gate_close();
    tick_wrap();
    ticks_while_waiting();
    $display("cycle %0d: writes of deadlines not due just before a due tick, each slice", cycle);
    close_every_row();
    await_worst = 0;
    for (int s = 0; s < 8; s++) writes_before_tick(s);
    $display("cycle %0d: due ticks after writes, at most %0d cycles from the tick to the word", cycle, await_worst);
    $display("cycle %0d: row whose deadlines have no earliest, beside a due tick", cycle);
    deadlines_without_earliest();
    $display("cycle %0d: a write that meets the scan's compare of its row", cycle);
    scan_meets_write(0, 5);
    finish_run();
  endtask

  // One clock-gating case on its own after reset, chosen with +only=NAME
  task automatic run_gating(string name);
    watchdog = 200000;
    start();
    lost_check_on = 1;
    case (name)
      "first_after_idle": first_after_idle(2000);
      "events_at_gate_close": events_at_gate_close();
      "packets_at_gate_close": packets_at_gate_close();
      "tick_during_scan": tick_during_scan();
      "words_at_gate_close": words_at_gate_close();
      "tick_wrap": tick_wrap();
      "ticks_while_waiting": ticks_while_waiting();
      "expiry_credits_idle": expiry_credits_idle();
      "reset_in_idle": reset_in_idle();
      default: fail($sformatf("unknown case %s", name));
    endcase
    finish_run();
  endtask

  task automatic run_random();
    watchdog = 16000;
    noise = 1;
    start();
    use_registers(5, 200, 40, 6, 10, 30, 150);
    set_ts(32'h003F_FC00);
    pool.delete();
    for (int i = 0; i < 32; i++) pool.push_back(13'($urandom));
    open_pool(0);
    ready_pct[0] = 70;
    ready_pct[1] = 70;
    model.lost_bound = 600;
    lost_check_on = 1;
    ts_period = 4;
    ts_step_max = 2;
    gen_idle_pct = 10;
    $display("cycle %0d: random mix on both streams, time moving fast across 2^22", cycle);
    gen_mode[0] = GEN_MIX;
    gen_mode[1] = GEN_MIX;
    tick(6000);
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    gen_idle_pct = 0;
    wait_sent();
    ts_step_max = 1;
    ts_period = 2;
    tick(800);
    finish_run();
  endtask

  // ------------------------------------------------------------------

  initial begin
    clk = 0;
    rst_n = 0;
    rst_next = 0;
    evt0_valid = 0;
    evt1_valid = 0;
    evt0_data = '0;
    evt1_data = '0;
    ts_value = 0;
    exp0_ready = 1;
    exp1_ready = 1;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    failed = 0;
    watchdog = 60000;
    ts_cur = 1000;
    ts_period = 0;
    ts_count = 0;
    ts_step_max = 1;
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    gen_idle_pct = 0;
    data_pct = 50;
    rotate_index = 0;
    data_conn = '0;
    data_every = 1;
    quiet_random = 0;
    noise = 0;
    seen_reset = 0;
    checking = 0;
    in_clear = 0;
    clear_count = 0;
    clear_cycles = 0;
    ready_up = 0;
    prev_rst_n = 0;
    low_cycles = 0;
    prev_valid = '0;
    prev_ready = '0;
    prev_data[0] = '0;
    prev_data[1] = '0;
    valid_at_reset = '0;
    stall_count[0] = 0;
    stall_count[1] = 0;
    accepted[0] = 0;
    accepted[1] = 0;
    accepted_events = 0;
    expiry_words[0] = 0;
    expiry_words[1] = 0;
    response_words[0] = 0;
    response_words[1] = 0;
    response_cycle[0] = 0;
    response_cycle[1] = 0;
    accept_cycle[0] = 0;
    accept_cycle[1] = 0;
    resets_seen = 0;
    lost_check_on = 0;
    gates_watched = 0;
    gate_check_on = 0;
    tick_time = 0.0;
    for (int s = 0; s < 8; s++) begin
      slice_words[s] = 0;
      age_min[s] = '1;
      age_max[s] = 0;
    end
    for (int c = 0; c < CONNS; c++) begin
      last_now_s[c] = '0;
      last_word[c] = 0;
    end
    model = new();

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace=%d", trace_conn)) trace_conn = -1;
    // Diagnosis only: leave unreported timers to the expiry checks
    lost_off = $test$plusargs("lost_off");
    show_due = $test$plusargs("show_due");
    // Diagnosis only: run one clock-gating case in place of the test
    if (!$value$plusargs("only=%s", only_case)) only_case = "";
    $display("wabash_tmr_tb: test %s, clock period %0.3f ns", test_name, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    if (only_case != "") run_gating(only_case);
    else case (test_name)
      "workload": run_workload();
      "slice_banks": run_slice("slice_banks", 0.9);
      "slice_onebank": run_slice("slice_onebank", 0.45);
      "slice_oneconn": run_slice("slice_oneconn", 0.15);
      "idle": run_idle();
      "reset": run_reset();
      "config": run_config();
      "karn": run_karn();
      "storm": run_storm();
      "bursts": run_bursts();
      "cases": run_cases();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
