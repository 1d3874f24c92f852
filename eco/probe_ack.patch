A zero-window probe answers a delayed ACK

diff -ruN a/rtl/tmr_update_pipe.v b/rtl/tmr_update_pipe.v
--- a/rtl/tmr_update_pipe.v
+++ b/rtl/tmr_update_pipe.v
@@ -441,7 +441,9 @@
         end else if (u5_flags[0]) begin
           u5_next[0] = 1'b0;
         end
-        if (u5_flags[2]) begin
+        // A probe carries an acknowledgment too, so it answers a pending
+        // delayed ACK
+        if (u5_flags[2] || u5_flags[4]) begin
           u5_next[5] = 1'b0;
         end
         if (u5_flags[3] && !u5_arm_rto) begin
diff -ruN a/tb/tmr_ref_model.sv b/tb/tmr_ref_model.sv
--- a/tb/tmr_ref_model.sv
+++ b/tb/tmr_ref_model.sv
@@ -297,7 +297,8 @@
         if (s.row.open) begin
           if (e.flags[1]) s.row.retx = 1'b1;
           else if (e.flags[0]) s.row.retx = 1'b0;
-          if (e.flags[2]) s.row.arm[ACK] = 1'b0;
+          // A zero-window probe carries an acknowledgment as well
+          if (e.flags[2] || e.flags[4]) s.row.arm[ACK] = 1'b0;
           if (e.flags[3] && !s.row.arm[RTO]) begin
             s = arm_timer(s, RTO, now, retx_interval(s.row, e.regs), e.cycle);
           end
diff -ruN a/tb/wabash_tmr_tb.sv b/tb/wabash_tmr_tb.sv
--- a/tb/wabash_tmr_tb.sv
+++ b/tb/wabash_tmr_tb.sv
@@ -32,6 +32,7 @@
   localparam int GEN_MIX = 4;
   localparam int GEN_DATA = 5;
   localparam int GEN_QUIET = 6;
+  localparam int GEN_PROBE = 7;
 
   // ports
   logic clk;
@@ -79,6 +80,8 @@
   // run control
   string test_name;
   string only_case;
+  string probe_case;
+  string then_test;
   bit failed;
   int trace_conn;
   bit lost_off;
@@ -146,6 +149,18 @@
   logic [21:0] last_now_s [CONNS];
   int unsigned last_word [CONNS];
 
+  // mask of the last expiry word, delayed-ACK words and the last event
+  // accepted, per connection
+  logic [3:0] last_mask [CONNS];
+  int unsigned ack_words [CONNS];
+  int unsigned last_accept [CONNS];
+
+  // probes without ACK_SENT, those that found the delayed ACK armed in the
+  // model, and segments with a zero echo
+  int unsigned probes_alone;
+  int unsigned probes_on_armed_ack;
+  int unsigned zero_echo_segments;
+
   // gate watch: the slices' root gates, then the top's edge-unit gates
   localparam int ROOT_GATES = 8;
   localparam int WATCHED_GATES = ROOT_GATES + 7;
@@ -237,6 +252,18 @@
     return event_word(TRANSMIT, conn, transmit_flags(), $urandom);
   endfunction
 
+  // A third of the transmits are probes with ACK_SENT clear
+  function automatic logic [95:0] probe_traffic_word(logic [12:0] conn);
+    logic [7:0] f;
+    if ($urandom_range(0, 1) == 0) return event_word(SEGMENT, conn, segment_flags(), random_echo());
+    f = transmit_flags();
+    if ($urandom_range(0, 2) == 0) begin
+      f[4] = 1'b1;
+      f[2] = 1'b0;
+    end
+    return event_word(TRANSMIT, conn, f, $urandom);
+  endfunction
+
   function automatic logic [31:0] small_value(logic [7:0] addr);
     case (addr)
       A_RTO_MIN: return 32'($urandom_range(1, 40));
@@ -283,6 +310,7 @@
     if (gen_idle_pct != 0 && $urandom_range(0, 99) < gen_idle_pct) return 0;
     case (gen_mode[stream])
       GEN_POOL: w = traffic_word(pool[$urandom_range(0, pool.size() - 1)]);
+      GEN_PROBE: w = probe_traffic_word(pool[$urandom_range(0, pool.size() - 1)]);
       GEN_ANY: w = traffic_word(13'($urandom));
       GEN_ROTATE: begin
         w = traffic_word(pool[rotate_index]);
@@ -322,6 +350,20 @@
     return w[95:92] >= SEGMENT && w[95:92] <= CLOSE;
   endfunction
 
+  // Note an accepted event before the model takes it
+  function automatic void note_event(logic [95:0] w);
+    logic [7:0] flags;
+    row_t r;
+    if (!is_event(w)) return;
+    flags = w[91:84];
+    last_accept[w[76:64]] = cycle;
+    if (w[95:92] == SEGMENT && w[63:32] == 32'd0) zero_echo_segments++;
+    if (w[95:92] != TRANSMIT || !flags[4] || flags[2]) return;
+    probes_alone++;
+    r = model.row_of(int'(w[76:64]));
+    if (r.open && r.arm[ACK]) probes_on_armed_ack++;
+  endfunction
+
   // ------------------------------------------------------------------
   // Cycle step: check the outputs of this cycle, feed the model, and set
   // the inputs for the next cycle
@@ -347,6 +389,8 @@
       slice_words[data[31:29]]++;
       last_now_s[data[41:29]] = data[21:0];
       last_word[data[41:29]] = cycle;
+      last_mask[data[41:29]] = data[45:42];
+      if (data[42 + ACK]) ack_words[data[41:29]]++;
       if (model.ts_last.exists(data[21:0]) && cycle > model.ts_last[data[21:0]]) begin
         int unsigned age;
         age = cycle - model.ts_last[data[21:0]];
@@ -418,11 +462,13 @@
       if (take[0]) accept_cycle[0] = cycle;
       if (take[1]) accept_cycle[1] = cycle;
       if (take[0]) begin
+        note_event(evt0_data);
         model.accept(0, evt0_data, cycle, ts_value);
         accepted[0]++;
         if (is_event(evt0_data)) accepted_events++;
       end
       if (take[1]) begin
+        note_event(evt1_data);
         model.accept(1, evt1_data, cycle, ts_value);
         accepted[1]++;
         if (is_event(evt1_data)) accepted_events++;
@@ -671,6 +717,14 @@
     $display("expiry delay after the deadline: at most %0d cycles (connection %0d); by 32-cycle bins: %p",
              model.delay_max, model.delay_conn, model.delay_hist);
     $display("FIGURE cycles %0d", cycle);
+
+    // Hand over to a run that +then names, which resets the design first
+    if (then_test != "") begin
+      $display("cycle %0d: %s passed, %s follows", cycle, test_name, then_test);
+      test_name = then_test;
+      then_test = "";
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1466,10 +1520,12 @@
     $display("cycle %0d: intervals of 2^20 - 2 and 2^20 - 1 in every slice", cycle);
     use_registers(1, 32'hF_FFFE, 32'hF_FFFF, 12, 32'hF_FFFF, 32'hF_FFFF, 32'hF_FFFF);
     for (int s = 0; s < 8; s++) conns.push_back(conn_id(s, s % 4, 210));
+    // Send the probe ahead of the DATA segment, since a probe disarms the
+    // delayed ACK. ZERO_WINDOW keeps the persist deadline that it armed.
     foreach (conns[i]) begin
       send(0, event_word(OPEN, conns[i], 8'h00, 32'd0));
-      send(0, event_word(SEGMENT, conns[i], 8'h04, 32'd0));
       send(0, event_word(TRANSMIT, conns[i], 8'h19, 32'd0));
+      send(0, event_word(SEGMENT, conns[i], 8'h0C, 32'd0));
     end
     sync();
     now = 64'(ts_cur);
@@ -1483,8 +1539,8 @@
     for (int s = 0; s < 8; s++) conns.push_back(conn_id(s, (s + 1) % 4, 211));
     foreach (conns[i]) begin
       send(1, event_word(OPEN, conns[i], 8'h00, 32'd0));
-      send(1, event_word(SEGMENT, conns[i], 8'h04, 32'd0));
       send(1, event_word(TRANSMIT, conns[i], 8'h19, 32'd0));
+      send(1, event_word(SEGMENT, conns[i], 8'h0C, 32'd0));
     end
     sync();
     now = 64'(ts_cur);
@@ -1898,6 +1954,606 @@
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // Zero-window probes
+
+  // Move time to a deadline, one tick short of it first, and expect one
+  // expiry word for each connection there, with the given mask
+  task automatic expect_alone(logic [12:0] conns [$], logic [63:0] due, logic [3:0] mask);
+    int unsigned count_before [CONNS];
+    foreach (conns[i]) count_before[conns[i]] = model.expiry_count[conns[i]];
+    set_ts(32'(due - 1));
+    tick(model.lost_bound + 40);
+    foreach (conns[i]) begin
+      if (model.expiry_count[conns[i]] != count_before[conns[i]])
+        fail($sformatf("connection %0d: expiry with mask 0x%0h and now_s %0d before its deadline %0d", conns[i],
+                       last_mask[conns[i]], last_now_s[conns[i]], due));
+    end
+    set_ts(32'(due));
+    tick(model.lost_bound + 40);
+    check_lost_now();
+    foreach (conns[i]) begin
+      if (model.expiry_count[conns[i]] - count_before[conns[i]] != 1)
+        fail($sformatf("connection %0d: %0d expiry words at its deadline %0d, expected one", conns[i],
+                       model.expiry_count[conns[i]] - count_before[conns[i]], due));
+      if (last_mask[conns[i]] != mask)
+        fail($sformatf("connection %0d: expiry with mask 0x%0h at its deadline %0d, expected 0x%0h", conns[i],
+                       last_mask[conns[i]], due, mask));
+      if (last_now_s[conns[i]] != due[21:0])
+        fail($sformatf("connection %0d: expiry with now_s %0d, deadline %0d held on ts_value", conns[i],
+                       last_now_s[conns[i]], due));
+    end
+    $display("cycle %0d: %0d connections expired at ts %0d with mask 0x%0h", cycle, conns.size(), due, mask);
+  endtask
+
+  // Move time to a given tick and expect no expiry word for the connections
+  task automatic expect_quiet(logic [12:0] conns [$], logic [63:0] horizon, string what);
+    int unsigned count_before [CONNS];
+    foreach (conns[i]) count_before[conns[i]] = model.expiry_count[conns[i]];
+    set_ts(32'(horizon));
+    tick(model.lost_bound + 40);
+    check_lost_now();
+    foreach (conns[i]) begin
+      if (model.expiry_count[conns[i]] != count_before[conns[i]])
+        fail($sformatf("connection %0d: expiry with mask 0x%0h and now_s %0d %s", conns[i], last_mask[conns[i]],
+                       last_now_s[conns[i]], what));
+    end
+    $display("cycle %0d: no expiry of %0d connections up to ts %0d", cycle, conns.size(), horizon);
+  endtask
+
+  // Expect the model to hold the delayed ACK disarmed and the persist timer
+  // at the given deadline
+  task automatic expect_probe_row(logic [12:0] conn, logic [63:0] persist_due);
+    row_t r;
+    r = model.row_of(int'(conn));
+    if (!(!r.arm[ACK] && r.arm[PER] && r.dl[PER] == 22'(persist_due)))
+      fail($sformatf("bench error: connection %0d: expected the delayed ACK disarmed and the persist timer at %0d; model row %s",
+                     conn, persist_due, row_text(r)));
+  endtask
+
+  // A probe disarms an armed delayed ACK, which then never expires. Odd
+  // slices advertise a zero window first, so that their probe finds the
+  // persist timer armed and keeps its deadline.
+  task automatic probe_with_ack_armed();
+    logic [12:0] list [$];
+    logic [12:0] odd [$];
+    logic [12:0] even [$];
+    logic [31:0] armed_at;
+    logic [31:0] probed_at;
+
+    $display("cycle %0d: probe with the delayed ACK armed, one connection per slice", cycle);
+
+    // Pick one connection per slice
+    for (int s = 0; s < 8; s++) begin
+      list.push_back(conn_id(s, s % 4, 20 + s));
+      if (s % 2 == 1) odd.push_back(list[s]);
+      else even.push_back(list[s]);
+    end
+
+    // Arm the delayed ACK, and the persist timer in odd slices
+    foreach (list[i]) begin
+      send(i % 2, event_word(OPEN, list[i], 8'h00, 32'd0));
+      send(i % 2, event_word(SEGMENT, list[i], (i % 2 == 1) ? 8'h0C : 8'h04, 32'd0));
+    end
+    sync();
+    armed_at = ts_cur;
+
+    // Probe ten ticks later
+    probed_at = ts_cur + 10;
+    set_ts(probed_at);
+    foreach (list[i]) send(i % 2, event_word(TRANSMIT, list[i], 8'h10, 32'd0));
+    // Hold time until every probe has reached its row, so that the model
+    // orders them ahead of any rearm
+    settle(model.apply_max + 8);
+    foreach (list[i]) expect_probe_row(list[i], 64'((i % 2 == 1) ? armed_at : probed_at) + 64'(model.regs.persist));
+
+    // Pass the old delayed-ACK deadline, then meet the persist deadlines
+    expect_quiet(list, 64'(armed_at) + 64'(model.regs.dack) + 5, "after a probe disarmed its delayed ACK");
+    expect_alone(odd, 64'(armed_at) + 64'(model.regs.persist), 4'b0100);
+    expect_alone(even, 64'(probed_at) + 64'(model.regs.persist), 4'b0100);
+    close_all(list);
+    sync();
+  endtask
+
+  // A probe leaves a disarmed delayed ACK disarmed: never armed in even
+  // slices, disarmed by its own expiry in odd ones
+  task automatic probe_with_ack_disarmed();
+    logic [12:0] list [$];
+    logic [12:0] odd [$];
+    logic [31:0] probed_at;
+
+    $display("cycle %0d: probe with the delayed ACK disarmed, one connection per slice", cycle);
+
+    // Pick one connection per slice
+    for (int s = 0; s < 8; s++) begin
+      list.push_back(conn_id(s, (s + 1) % 4, 30 + s));
+      if (s % 2 == 1) odd.push_back(list[s]);
+    end
+
+    // Open every row, and let the delayed ACK of odd slices expire
+    foreach (list[i]) send(i % 2, event_word(OPEN, list[i], 8'h00, 32'd0));
+    foreach (odd[i]) send(1, event_word(SEGMENT, odd[i], 8'h04, 32'd0));
+    sync();
+    expect_alone(odd, 64'(ts_cur) + 64'(model.regs.dack), 4'b0010);
+
+    // Probe
+    probed_at = ts_cur + 10;
+    set_ts(probed_at);
+    foreach (list[i]) send(i % 2, event_word(TRANSMIT, list[i], 8'h10, 32'd0));
+    settle(model.apply_max + 8);
+    foreach (list[i]) expect_probe_row(list[i], 64'(probed_at) + 64'(model.regs.persist));
+
+    // Expect the persist timer alone
+    expect_quiet(list, 64'(probed_at) + 64'(model.regs.dack) + 5, "after a probe with the delayed ACK disarmed");
+    expect_alone(list, 64'(probed_at) + 64'(model.regs.persist), 4'b0100);
+    close_all(list);
+    sync();
+  endtask
+
+  // PROBE with ACK_SENT disarms the delayed ACK once, as either flag alone
+  task automatic probe_with_ack_sent();
+    logic [12:0] list [$];
+    logic [31:0] armed_at;
+    logic [31:0] probed_at;
+
+    $display("cycle %0d: probe with ACK_SENT and the delayed ACK armed, one connection per slice", cycle);
+
+    // Pick one connection per slice
+    for (int s = 0; s < 8; s++) list.push_back(conn_id(s, (s + 2) % 4, 40 + s));
+
+    // Arm the delayed ACK
+    foreach (list[i]) begin
+      send(i % 2, event_word(OPEN, list[i], 8'h00, 32'd0));
+      send(i % 2, event_word(SEGMENT, list[i], 8'h04, 32'd0));
+    end
+    sync();
+    armed_at = ts_cur;
+
+    // Probe with ACK_SENT ten ticks later
+    probed_at = ts_cur + 10;
+    set_ts(probed_at);
+    foreach (list[i]) send(i % 2, event_word(TRANSMIT, list[i], 8'h14, 32'd0));
+    settle(model.apply_max + 8);
+    foreach (list[i]) expect_probe_row(list[i], 64'(probed_at) + 64'(model.regs.persist));
+
+    // Pass the old delayed-ACK deadline, then meet the persist deadline
+    expect_quiet(list, 64'(armed_at) + 64'(model.regs.dack) + 5, "after a probe with ACK_SENT");
+    expect_alone(list, 64'(probed_at) + 64'(model.regs.persist), 4'b0100);
+    close_all(list);
+    sync();
+  endtask
+
+  // Probes on a closed row change nothing: never opened in even slices,
+  // closed with the delayed ACK and the persist timer armed in odd ones.
+  // Each row takes PROBE alone, with ACK_SENT, and with DATA_SENT too.
+  task automatic probe_on_closed();
+    logic [12:0] list [$];
+    row_t r;
+
+    $display("cycle %0d: probes on closed connections, one per slice", cycle);
+
+    // Pick one connection per slice
+    for (int s = 0; s < 8; s++) list.push_back(conn_id(s, (s + 3) % 4, 50 + s));
+
+    // Close odd slices' rows with timers armed
+    foreach (list[i]) begin
+      if (i % 2 == 1) begin
+        send(1, event_word(OPEN, list[i], 8'h00, 32'd0));
+        send(1, event_word(SEGMENT, list[i], 8'h0C, 32'd0));
+        send(1, event_word(CLOSE, list[i], 8'h00, 32'd0));
+      end
+    end
+    sync();
+
+    // Probe every row three ways
+    foreach (list[i]) begin
+      send(i % 2, event_word(TRANSMIT, list[i], 8'h10, 32'd0));
+      send(i % 2, event_word(TRANSMIT, list[i], 8'h14, 32'd0));
+      send(i % 2, event_word(TRANSMIT, list[i], 8'h1C, 32'd0));
+    end
+    settle(model.apply_max + 8);
+    foreach (list[i]) begin
+      r = model.row_of(int'(list[i]));
+      if (row_bits(r) != '0)
+        fail($sformatf("bench error: connection %0d: expected a row of zeros; model row %s", list[i], row_text(r)));
+    end
+
+    // Pass every interval that a probe could have armed
+    expect_quiet(list, 64'(ts_cur) + 64'(model.regs.persist) + 64'(model.regs.rto_init) + 64'(model.regs.dack),
+                 "on a closed connection after probes");
+    close_all(list);
+    sync();
+  endtask
+
+  // A DATA segment right behind a probe arms the delayed ACK again at now +
+  // DACK. In the first group the segment comes a cycle after the probe on
+  // the other stream, in the second in the same cycle, where stream 0 and
+  // so the probe goes first.
+  task automatic probe_then_data();
+    logic [12:0] next_cycle [$];
+    logic [12:0] same_cycle [$];
+    logic [12:0] list [$];
+    logic [31:0] armed_at;
+    row_t r;
+
+    $display("cycle %0d: probe then a DATA segment, a cycle apart and in one cycle, on one connection per slice", cycle);
+
+    // Pick two connections per slice, one for each spacing
+    for (int s = 0; s < 8; s++) begin
+      next_cycle.push_back(conn_id(s, s % 4, 60 + s));
+      same_cycle.push_back(conn_id(s, (s + 1) % 4, 70 + s));
+    end
+    list = next_cycle;
+    foreach (same_cycle[i]) list.push_back(same_cycle[i]);
+
+    // Arm the delayed ACK
+    foreach (list[i]) begin
+      send(i % 2, event_word(OPEN, list[i], 8'h00, 32'd0));
+      send(i % 2, event_word(SEGMENT, list[i], 8'h04, 32'd0));
+    end
+    sync();
+    armed_at = ts_cur;
+
+    // Move on 15 ticks, so that the old deadline comes first
+    set_ts(ts_cur + 15);
+
+    // Send the segment a cycle behind the probe
+    foreach (next_cycle[i]) begin
+      send(0, event_word(TRANSMIT, next_cycle[i], 8'h10, 32'd0));
+      tick();
+      send(1, event_word(SEGMENT, next_cycle[i], 8'h04, 32'd0));
+      wait_sent();
+      if (accept_cycle[1] != accept_cycle[0] + 1)
+        fail($sformatf("bench error: connection %0d: probe accepted at cycle %0d and segment at %0d, not a cycle later",
+                       next_cycle[i], accept_cycle[0], accept_cycle[1]));
+    end
+
+    // Send both in one cycle
+    foreach (same_cycle[i]) begin
+      send(0, event_word(TRANSMIT, same_cycle[i], 8'h10, 32'd0));
+      send(1, event_word(SEGMENT, same_cycle[i], 8'h04, 32'd0));
+      wait_sent();
+      if (accept_cycle[1] != accept_cycle[0])
+        fail($sformatf("bench error: connection %0d: probe accepted at cycle %0d and segment at %0d, not in one cycle",
+                       same_cycle[i], accept_cycle[0], accept_cycle[1]));
+    end
+    settle(model.apply_max + 8);
+
+    // Expect the delayed ACK at now + DACK beside the keepalive. The segment
+    // disarms the persist timer, as it carries no ZERO_WINDOW.
+    foreach (list[i]) begin
+      r = model.row_of(int'(list[i]));
+      if (!(r.arm == 4'b1010 && r.dl[ACK] == 22'(ts_cur + model.regs.dack)))
+        fail($sformatf("bench error: connection %0d: expected the delayed ACK at %0d and the keepalive alone beside it; model row %s",
+                       list[i], ts_cur + model.regs.dack, row_text(r)));
+    end
+    expect_alone(list, 64'(ts_cur) + 64'(model.regs.dack), 4'b0010);
+    close_all(list);
+    sync();
+  endtask
+
+  // Probes one cycle apart on stream 0, one connection per offset from 10
+  // cycles before to 104 after the cycle in which ts_value reaches the
+  // deadline that the delayed ACK and the keepalive of every row share.
+  // The keepalive makes the rearm send a word in either order, and the
+  // delayed ACK in its mask says that the rearm went first. From the
+  // deadline on the timestamp steps every cycle, so that now_s names the
+  // cycle in which the rearm issued, five cycles after ts_value held it.
+  // A probe can issue 4 + k cycles after its handshake in a slice of pair
+  // k. With the rearm first, a probe that could issue by the rearm's cycle
+  // was waiting beside it; with the probe first, a rearm that issued six
+  // cycles after the probe's earliest issue waited only for the probe's
+  // row to leave the table of rows in flight. Each round starts the probes
+  // a cycle later and uses another bucket. In the second half stream 1
+  // floods closed rows of one slice, so that its rearms wait for the issue
+  // slot and take their turn ahead of waiting events.
+  task automatic probe_beside_rearm(int rounds);
+    int flood_slice [4] = '{0, 3, 4, 7};
+    logic [12:0] list [$];
+    logic [12:0] flood [$];
+    int unsigned count_before [CONNS];
+    int unsigned ack_before [CONNS];
+    int unsigned rearm_leads [int];
+    int unsigned probe_leads [int];
+    logic [63:0] due;
+    logic [12:0] conn;
+    int flooded;
+    int offset;
+    int earliest;
+    int issue;
+    int lead;
+    int rearm_first;
+    int probe_first;
+    int met_rearm_first;
+    int same_cycle;
+    int met_probe_first;
+    int untimed;
+    int off_offset;
+    int too_close;
+    int round_rearm;
+    int round_met_rearm;
+    int round_met_probe;
+    int round_late;
+    string text;
+    row_t r;
+
+    // Give the delayed ACK and the keepalive one interval, with the persist
+    // interval beyond every round
+    use_registers(1, 100000, 50, 12, 1000, 5000, 1000);
+
+    // Clear the tallies
+    rearm_first = 0;
+    probe_first = 0;
+    met_rearm_first = 0;
+    same_cycle = 0;
+    met_probe_first = 0;
+    untimed = 0;
+    off_offset = 0;
+    too_close = 0;
+    for (int round = 0; round < rounds; round++) begin
+      flooded = (round >= rounds / 2) ? flood_slice[round % 4] : -1;
+      if (flooded >= 0)
+        $display("cycle %0d: probe beside the rearm of its row, round %0d, offsets %0d to %0d, slice %0d flooded",
+                 cycle, round, round - 10, round + 104, flooded);
+      else
+        $display("cycle %0d: probe beside the rearm of its row, round %0d, offsets %0d to %0d", cycle, round,
+                 round - 10, round + 104);
+
+      // Open one connection per offset in the round's bucket
+      list.delete();
+      for (int i = 0; i < 115; i++) list.push_back(conn_id(i % 8, (i / 8) % 4, 96 + 16 * (round % 8) + i / 32));
+      pool = list;
+      open_pool(0);
+      sync();
+
+      // Arm the delayed ACK and the keepalive at one deadline
+      foreach (list[i]) send(i % 2, event_word(SEGMENT, list[i], 8'h04, 32'd0));
+      sync();
+      due = 64'(ts_cur) + 64'(model.regs.dack);
+      foreach (list[i]) begin
+        r = model.row_of(int'(list[i]));
+        if (!(r.arm == 4'b1010 && r.dl[ACK] == 22'(due) && r.dl[KAL] == 22'(due)))
+          fail($sformatf("bench error: connection %0d: expected the delayed ACK and the keepalive at %0d; model row %s",
+                         list[i], due, row_text(r)));
+        count_before[list[i]] = model.expiry_count[list[i]];
+        ack_before[list[i]] = ack_words[list[i]];
+      end
+
+      // Stop a tick short of the deadline
+      set_ts(32'(due - 1));
+      tick(200);
+
+      // Start the flood on closed rows of all four banks, outside the bucket.
+      // The model's event latency is loosened, since the flood's FIFO waits
+      // exceed the directed bound.
+      if (flooded >= 0) begin
+        flood.delete();
+        for (int k = 0; k < 64; k++) flood.push_back(conn_id(flooded, k % 4, k / 4));
+        pool = flood;
+        rotate_index = 0;
+        model.apply_max = 160;
+        gen_mode[1] = GEN_ROTATE;
+      end
+
+      // Probe one row a cycle, stepping the timestamp from the deadline on
+      for (int i = 0; i < 115; i++) begin
+        offset = i - 10 + round;
+        if (offset >= 0) set_ts(32'(due + offset));
+        send(0, event_word(TRANSMIT, list[i], 8'h10, 32'd0));
+        tick();
+      end
+      gen_mode[1] = GEN_OFF;
+
+      // Keep stepping until every rearm has issued, then hold
+      for (int k = 0; k < 400; k++) begin
+        set_ts(ts_cur + 1);
+        tick();
+      end
+      sync();
+      tick(300);
+      check_lost_now();
+      model.apply_max = 24;
+
+      // Judge each row, then place its probe against its rearm
+      round_rearm = 0;
+      round_met_rearm = 0;
+      round_met_probe = 0;
+      round_late = 0;
+      foreach (list[i]) begin
+        conn = list[i];
+        if (model.expiry_count[conn] - count_before[conn] != 1)
+          fail($sformatf("connection %0d: %0d expiry words around its probe, expected one for the keepalive", conn,
+                         model.expiry_count[conn] - count_before[conn]));
+        if (!last_mask[conn][KAL] || ack_words[conn] - ack_before[conn] > 1)
+          fail($sformatf("connection %0d: expiry with mask 0x%0h around its probe, %0d delayed-ACK words", conn,
+                         last_mask[conn], ack_words[conn] - ack_before[conn]));
+        for (int h = 0; h < model.states_of(int'(conn)); h++) begin
+          if (model.hyps[conn][h].cur.row.arm[ACK])
+            fail($sformatf("bench error: connection %0d: the model keeps the delayed ACK armed after the probe", conn));
+        end
+        offset = i - 10 + round;
+        if (int'(last_accept[conn]) - int'(model.ts_first[due[21:0]]) != offset) round_late++;
+        if (last_mask[conn][ACK]) round_rearm++;
+        if (model.ts_first[last_now_s[conn]] != model.ts_last[last_now_s[conn]]) begin
+          untimed++;
+          continue;
+        end
+        issue = int'(model.ts_first[last_now_s[conn]]) + 5;
+        earliest = int'(last_accept[conn]) + 4 + int'(conn[2:0]) / 2;
+        lead = issue - earliest;
+        if (last_mask[conn][ACK]) begin
+          rearm_first++;
+          if (!rearm_leads.exists(lead)) rearm_leads[lead] = 0;
+          rearm_leads[lead]++;
+          if (lead >= 0) begin
+            met_rearm_first++;
+            round_met_rearm++;
+            if (lead == 0) same_cycle++;
+            $display("cycle %0d: connection %0d (slice %0d): probe accepted at cycle %0d could issue at %0d, rearm issued at %0d and went first",
+                     cycle, conn, conn[2:0], last_accept[conn], earliest, issue);
+          end
+        end else begin
+          probe_first++;
+          if (!probe_leads.exists(lead)) probe_leads[lead] = 0;
+          probe_leads[lead]++;
+          if (lead < 6) too_close++;
+          if (lead == 6) begin
+            met_probe_first++;
+            round_met_probe++;
+            $display("cycle %0d: connection %0d (slice %0d): probe accepted at cycle %0d could issue at %0d and went first, rearm issued at %0d",
+                     cycle, conn, conn[2:0], last_accept[conn], earliest, issue);
+          end
+        end
+      end
+      $display("cycle %0d: round %0d: %0d rearms first, %0d probes first; met with the rearm first %0d, with the probe first %0d; %0d probes accepted late",
+               cycle, round, round_rearm, list.size() - round_rearm, round_met_rearm, round_met_probe, round_late);
+      off_offset += round_late;
+      close_all(list);
+      sync();
+    end
+
+    // Report the meetings
+    $display("cycle %0d: %0d probes beside a rearm: %0d with the rearm first, %0d with the probe first, %0d not timed",
+             cycle, rounds * 115, rearm_first, probe_first, untimed);
+    $display("  rearm first while the probe could issue: %0d, %0d of them with the probe arriving in the rearm's cycle",
+             met_rearm_first, same_cycle);
+    $display("  probe first with the rearm six cycles behind its earliest issue: %0d", met_probe_first);
+    text = "";
+    for (int k = -500; k <= 500; k++) if (rearm_leads.exists(k)) text = {text, $sformatf(" %0d:%0d", k, rearm_leads[k])};
+    $display("  cycles from the probe's earliest issue to the rearm, rearm first:%s", text);
+    text = "";
+    for (int k = -500; k <= 500; k++) if (probe_leads.exists(k)) text = {text, $sformatf(" %0d:%0d", k, probe_leads[k])};
+    $display("  cycles from the probe's earliest issue to the rearm, probe first:%s", text);
+    if (off_offset != 0) $display("  %0d probes not accepted at their offset", off_offset);
+    if (too_close != 0) $display("  %0d probes first with the rearm less than six cycles behind", too_close);
+    $display("FIGURE probe_rearm_meetings_rearm_first %0d", met_rearm_first);
+    $display("FIGURE probe_rearm_meetings_probe_first %0d", met_probe_first);
+    if (rearm_first == 0 || probe_first == 0)
+      fail($sformatf("bench error: probes and rearms met in one order only (%0d rearms first, %0d probes first)",
+                     rearm_first, probe_first));
+    if (met_rearm_first == 0 || met_probe_first == 0)
+      fail($sformatf("bench error: probes met the rearm of their row in one order only (%0d rearms first, %0d probes first)",
+                     met_rearm_first, met_probe_first));
+    use_registers(1, 100000, 50, 12, 40, 1000, 1000000);
+  endtask
+
+  // Segments and transmits on 40 connections for 5,000 cycles with time
+  // moving and reserved bits filled, a quarter of the echoes zero and a
+  // third of the transmits probes with ACK_SENT clear
+  task automatic probe_traffic();
+    int unsigned alone_before;
+    int unsigned armed_before;
+    int unsigned zero_before;
+    int unsigned words_before;
+    int unsigned acks_before;
+    int unsigned acks;
+
+    $display("cycle %0d: random traffic with probes and zero echoes, 5000 cycles on 40 connections", cycle);
+
+    // Open the pool with short intervals, and note the counts so far
+    use_registers(5, 200, 40, 6, 10, 30, 150);
+    pool.delete();
+    for (int i = 0; i < 40; i++) pool.push_back(conn_id(i % 8, (i / 8) % 4, 200 + i / 8));
+    open_pool(0);
+    sync();
+    alone_before = probes_alone;
+    armed_before = probes_on_armed_ack;
+    zero_before = zero_echo_segments;
+    words_before = model.expiries;
+    acks_before = 0;
+    foreach (pool[i]) acks_before += ack_words[pool[i]];
+
+    // Run the traffic, reporting every 1,000 cycles
+    model.apply_max = 160;
+    model.lost_bound = 600;
+    noise = 1;
+    data_pct = 70;
+    gen_idle_pct = 30;
+    ts_period = 4;
+    gen_mode[0] = GEN_PROBE;
+    gen_mode[1] = GEN_PROBE;
+    for (int part = 1; part <= 5; part++) begin
+      tick(1000);
+      $display("cycle %0d: %0d cycles of traffic, %0d probes without ACK_SENT, %0d with the delayed ACK armed, %0d expiries matched",
+               cycle, part * 1000, probes_alone - alone_before, probes_on_armed_ack - armed_before,
+               model.expiries - words_before);
+    end
+
+    // Let the timers run out
+    gen_mode[0] = GEN_OFF;
+    gen_mode[1] = GEN_OFF;
+    gen_idle_pct = 0;
+    wait_sent();
+    ts_period = 2;
+    tick(800);
+    ts_period = 0;
+    tick(300);
+    check_lost_now();
+    noise = 0;
+    data_pct = 50;
+
+    // Report what the traffic reached
+    acks = 0;
+    foreach (pool[i]) acks += ack_words[pool[i]];
+    $display("cycle %0d: %0d probes without ACK_SENT, %0d of them with the delayed ACK armed, %0d zero echoes, %0d expiries matched, %0d with the delayed ACK",
+             cycle, probes_alone - alone_before, probes_on_armed_ack - armed_before, zero_echo_segments - zero_before,
+             model.expiries - words_before, acks - acks_before);
+    if (probes_on_armed_ack - armed_before < 100)
+      fail("bench error: fewer than 100 probes found the delayed ACK armed");
+    if (zero_echo_segments - zero_before < 100) fail("bench error: fewer than 100 segments with a zero echo");
+    close_all(pool);
+    sync();
+    model.lost_bound = 160;
+    model.apply_max = 24;
+  endtask
+
+  // Run every case, or the one that +probe_case names
+  function automatic bit probe_chosen(string name);
+    return probe_case == "" || probe_case == name;
+  endfunction
+
+  task automatic run_probe();
+    watchdog = cycle + 120000;
+    start();
+    use_registers(1, 100000, 50, 12, 40, 1000, 1000000);
+    if (ts_cur < 100000) set_ts(100000);
+    lost_check_on = 1;
+    model.apply_max = 24;
+
+    // Run the cases
+    if (probe_case != "" && probe_case != "armed" && probe_case != "disarmed" && probe_case != "ack_sent" &&
+        probe_case != "closed" && probe_case != "then_data" && probe_case != "beside_rearm" && probe_case != "traffic")
+      fail($sformatf("unknown probe case %s", probe_case));
+    if (probe_chosen("armed")) probe_with_ack_armed();
+    if (probe_chosen("disarmed")) probe_with_ack_disarmed();
+    if (probe_chosen("ack_sent")) probe_with_ack_sent();
+    if (probe_chosen("closed")) probe_on_closed();
+    if (probe_chosen("then_data")) probe_then_data();
+    if (probe_chosen("beside_rearm")) probe_beside_rearm(8);
+    if (probe_chosen("traffic")) probe_traffic();
+    finish_run();
+  endtask
+
+  // Start the run of a name
+  task automatic run_named(string name);
+    case (name)
+      "workload": run_workload();
+      "slice_banks": run_slice("slice_banks", 0.9);
+      "slice_onebank": run_slice("slice_onebank", 0.45);
+      "slice_oneconn": run_slice("slice_oneconn", 0.15);
+      "idle": run_idle();
+      "reset": run_reset();
+      "config": run_config();
+      "karn": run_karn();
+      "probe": run_probe();
+      "storm": run_storm();
+      "bursts": run_bursts();
+      "cases": run_cases();
+      "random": run_random();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   task automatic run_storm();
     int unsigned words;
     int unsigned read_cycle;
@@ -3604,38 +4260,39 @@
     for (int c = 0; c < CONNS; c++) begin
       last_now_s[c] = '0;
       last_word[c] = 0;
-    end
+      last_mask[c] = '0;
+      ack_words[c] = 0;
+      last_accept[c] = 0;
+    end
+    probes_alone = 0;
+    probes_on_armed_ack = 0;
+    zero_echo_segments = 0;
     model = new();
 
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_test)) then_test = "";
     if (!$value$plusargs("trace=%d", trace_conn)) trace_conn = -1;
     // Diagnosis only: leave unreported timers to the expiry checks
     lost_off = $test$plusargs("lost_off");
     show_due = $test$plusargs("show_due");
     // Diagnosis only: run one clock-gating case in place of the test
     if (!$value$plusargs("only=%s", only_case)) only_case = "";
+    // Diagnosis only: run one case of the probe run alone
+    if (!$value$plusargs("probe_case=%s", probe_case)) probe_case = "";
     $display("wabash_tmr_tb: test %s, clock period %0.3f ns", test_name, period_ns);
     fork
       forever #(period_ns / 2.0) clk = ~clk;
     join_none
 
     if (only_case != "") run_gating(only_case);
-    else case (test_name)
-      "workload": run_workload();
-      "slice_banks": run_slice("slice_banks", 0.9);
-      "slice_onebank": run_slice("slice_onebank", 0.45);
-      "slice_oneconn": run_slice("slice_oneconn", 0.15);
-      "idle": run_idle();
-      "reset": run_reset();
-      "config": run_config();
-      "karn": run_karn();
-      "storm": run_storm();
-      "bursts": run_bursts();
-      "cases": run_cases();
-      "random": run_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    else begin
+      string previous;
+      do begin
+        previous = test_name;
+        run_named(test_name);
+      end while (test_name != previous);
+    end
   end
 
 endmodule
