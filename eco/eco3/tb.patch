diff -ruN a/tb/adc_driver.sv b/tb/adc_driver.sv
--- a/tb/adc_driver.sv	2026-12-24 02:39:48.253448064 +0000
+++ b/tb/adc_driver.sv	2026-12-24 02:39:48.256688693 +0000
@@ -106,12 +106,38 @@
     tone = 1;
   endtask
 
+  // The same tone with sample n taken at edge first_edge + n, and uniform noise of up to +/-noise LSBs.
+  // Sample n carries A at n mod 4 = 3 and -A at n mod 4 = 1, which the front end turns into +8 A on bb_i.
+  bit          tone_aligned = 0;
+  int          tone_noise = 0;
+  logic [31:0] tone_noise_state = 32'h1234_5678;
+
+  task automatic start_aligned_tone(input longint edge_index, input int amplitude, input int noise);
+    first_edge = edge_index;
+    tone_amplitude = 12'(amplitude);
+    tone_noise = noise;
+    tone = 0;
+    tone_aligned = 1;
+  endtask
+
+  function automatic logic [11:0] aligned_tone_next(input longint index);
+    int code;
+    tone_noise_state = tone_noise_state ^ (tone_noise_state << 13);
+    tone_noise_state = tone_noise_state ^ (tone_noise_state >> 17);
+    tone_noise_state = tone_noise_state ^ (tone_noise_state << 5);
+    code = int'(tone_noise_state % 32'(2 * tone_noise + 1)) - tone_noise;
+    if (index[0]) code += index[1] ? int'($signed(tone_amplitude)) : -int'($signed(tone_amplitude));
+    return code[11:0];
+  endfunction
+
   // Sample n is taken by the core at edge first_edge + n, so it is driven one edge earlier
   always @(posedge clk) begin
     longint index;
     index = core_cycle + 1 - first_edge;
     if (tone) begin
       adc_data <= core_cycle[0] ? 12'd0 : core_cycle[1] ? -tone_amplitude : tone_amplitude;
+    end else if (tone_aligned) begin
+      adc_data <= index < 0 ? 12'd0 : aligned_tone_next(index);
     end else if (first_edge < 0 || count == 0 || index < 0) begin
       adc_data <= 12'd0;
     end else if (synthesize) begin
@@ -140,6 +166,7 @@
     first_edge = edge_index;
     repeat_file = loop;
     tone = 0;
+    tone_aligned = 0;
   endtask
 
   function automatic longint samples_played();
diff -ruN a/tb/decoder_model.sv b/tb/decoder_model.sv
--- a/tb/decoder_model.sv	2026-12-24 02:39:48.253833355 +0000
+++ b/tb/decoder_model.sv	2026-12-24 02:39:48.256927039 +0000
@@ -43,11 +43,16 @@
     rise_cycles.delete();
   endtask
 
+  // The port flops clear at the third clock edge after rst_n falls, so tc_valid must be low before the fourth
+  int reset_edges = 0;
+
   always @(posedge clk) begin
+    reset_edges = rst_n ? 0 : reset_edges + 1;
+
     // Handshake and hold checks on the values before this edge
     if (monitor_on) begin
       if (!rst_n) begin
-        if (tc_valid) fail("tc_valid high while the core is in reset");
+        if (tc_valid && reset_edges > 3) fail("tc_valid high while the core is in reset");
         stalled = 0;
         valid_before = 0;
       end else begin
diff -ruN a/tb/test_chip_polarity.svh b/tb/test_chip_polarity.svh
--- a/tb/test_chip_polarity.svh	2026-12-24 02:39:48.253951196 +0000
+++ b/tb/test_chip_polarity.svh	2026-12-24 02:39:48.257266504 +0000
@@ -479,11 +479,12 @@
   @(posedge core_clk);
   #(period_ns / 4.0);
   core_rst_n = 1'b0;
-  #(0.5);
-  check(mod_range_chip === 1'b0, $sformatf("%s: mod_range_chip %b just after the core reset asserted", what,
-                                           mod_range_chip));
+  repeat (3) @(posedge core_clk);
+  @(negedge core_clk);
+  check(mod_range_chip === 1'b0, $sformatf("%s: mod_range_chip %b after the third core edge of the core reset",
+                                           what, mod_range_chip));
   wrong = 0;
-  repeat (24) begin
+  repeat (20) begin
     @(negedge core_clk);
     if (mod_range_chip !== 1'b0) wrong++;
   end
diff -ruN a/tb/test_datapath.svh b/tb/test_datapath.svh
--- a/tb/test_datapath.svh	2026-12-24 02:39:48.254017480 +0000
+++ b/tb/test_datapath.svh	2026-12-24 02:39:48.257330885 +0000
@@ -378,9 +378,10 @@
   return sample_data[position];
 endfunction
 
-// A reset stops a capture at once. The write of word SNAP_RESET_WORD is registered at the sample edge of
-// its odd sample and performed by SNAP0 at the next edge, and the core reset asserts between the two, after
-// the falling clock edge, so that word keeps the first capture's samples.
+// The write of word SNAP_RESET_WORD is registered at the sample edge of its odd sample and performed by SNAP0
+// at the next edge. core_rst_n falls between the two, after the falling clock edge, and the core reset
+// asserts one edge after the write, so the capture stops with that word written and the next keeps the first
+// capture's samples.
 localparam int SNAP_RESET_WORD = 40;
 
 task automatic test_snapshot();
@@ -441,7 +442,7 @@
   wrong = 0;
   for (int k = 0; k < 1024; k++) begin
     reg_read(WIN_SNAP + 16'(4 * k), data, resp);
-    if (k < 2 * SNAP_RESET_WORD) begin
+    if (k < 2 * (SNAP_RESET_WORD + 1)) begin
       expected = model_sample(second_index + k);
     end else begin
       expected = model_sample(first_index + k);
@@ -458,8 +459,93 @@
     end
   end
   checks++;
-  $display("%s: captures from baseband samples %0d and %0d, the second stopped at word %0d, %0d of 1024 samples differ",
+  $display("%s: captures from baseband samples %0d and %0d, the second stopped after word %0d, %0d of 1024 samples differ",
            test, first_index, second_index, SNAP_RESET_WORD, wrong);
+
+  snapshot_standby(first_index, second_index, SNAP_RESET_WORD + 1);
+endtask
+
+// Second part of the snapshot run: a capture paused by standby at the sample edge of one SNAP0 word's odd
+// sample, and a core reset in standby. The write command of that word is registered at the last edge that
+// the root gate passes, and the SRAM would perform it at the next gated edge; the reset clears the command
+// first, so the word keeps its old value. The root gate stops the seventh core_clk edge after the retire
+// edge of the REQ = 1 write, which comes one axi_clk cycle (two core edges) after its handshake edge. The
+// case starts again from the power-on reset, so that its baseband stream applies; the SRAMs keep the words
+// of the first part, whose captures started at old_second (words up to old_words - 1) and old_first.
+localparam int SNAP_STANDBY_WORD = 24;
+localparam int STANDBY_RETIRE_TO_LAST_GATED = 6;
+
+task automatic snapshot_standby(input int old_first, input int old_second, input int old_words);
+  logic [31:0] data;
+  logic [31:0] expected;
+  logic [1:0] resp;
+  longint handshake_cycle;
+  longint command_edge;
+  longint request_handshake;
+  int third_index;
+  int wrong;
+
+  start_case("snapshot", 32'h1 << IRQ_SNAP_DONE);
+  wait_model_clock(header_value(H_SNAP_AFTER));
+
+  // A capture; the standby request is handshaken so that the last gated edge is the command edge of word
+  // SNAP_STANDBY_WORD
+  reg_write(REG_SNAP_CTRL, 32'h1, resp, handshake_cycle);
+  check(resp === RESP_OKAY, "third SNAP_CTRL write not OKAY");
+  third_index = capture_first_index(handshake_cycle);
+  command_edge = edge0 + longint'(header_value(H_FIRST_SAMPLE)) + 8 * (third_index + 2 * SNAP_STANDBY_WORD + 1) + 1;
+  request_handshake = command_edge - STANDBY_RETIRE_TO_LAST_GATED - 2;
+  check(request_handshake > core_cycle + 16, "third capture started too late for its standby request");
+  if (model_sample(third_index + 2 * SNAP_STANDBY_WORD + 1) === 32'hxxxx_xxxx) begin
+    fail("snapshot case does not hold the samples of the third capture");
+  end
+  while (core_cycle < request_handshake) @(posedge core_clk);
+  reg_write(REG_STANDBY, 32'h1 << STANDBY_REQ, resp, handshake_cycle);
+  check(resp === RESP_OKAY, "STANDBY write not OKAY");
+  check(handshake_cycle == request_handshake,
+        $sformatf("STANDBY write handshaken at core edge %0d, planned %0d", handshake_cycle, request_handshake));
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h1 << STANDBY_ACK, 64, "standby acknowledge");
+  read_expect(REG_SNAP_STATUS, 32'h1, 32'h1);
+
+  // A core reset in standby, then the exit
+  core_clocks(20);
+  core_rst_n = 1'b0;
+  core_clocks(8);
+  #(1.0);
+  core_rst_n = 1'b1;
+  wait_core_ready();
+  read_expect(REG_STANDBY, (32'h1 << STANDBY_REQ) | (32'h1 << STANDBY_ACK) | (32'h1 << STANDBY_CORE_READY),
+              32'h7);
+  write_ok(REG_STANDBY, 32'h0);
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h0, 64, "standby exit");
+  read_expect(REG_SNAP_STATUS, 32'h0, 32'h1);
+
+  // Every sample: this capture's below the word whose command the reset cleared, the first part's from that
+  // word on
+  wrong = 0;
+  for (int k = 0; k < 1024; k++) begin
+    reg_read(WIN_SNAP + 16'(4 * k), data, resp);
+    if (k < 2 * SNAP_STANDBY_WORD) begin
+      expected = model_sample(third_index + k);
+    end else if (k < 2 * old_words) begin
+      expected = model_sample(old_second + k);
+    end else begin
+      expected = model_sample(old_first + k);
+    end
+    if ($isunknown(expected)) begin
+      fail("snapshot case does not hold the samples of this capture");
+      break;
+    end
+    if (resp !== RESP_OKAY || data !== expected) begin
+      wrong++;
+      if (wrong <= 5) begin
+        fail($sformatf("snapshot sample %0d is 0x%08h %s, expected 0x%08h", k, data, resp_name(resp), expected));
+      end
+    end
+  end
+  checks++;
+  $display("%s: a third capture from baseband sample %0d paused by standby at word %0d, %0d of 1024 samples differ",
+           test, third_index, SNAP_STANDBY_WORD, wrong);
 endtask
 
 // One telecommand segment from reset; the decoder holds tc_ready low until `queued` words wait, then follows
diff -ruN a/tb/test_lock.svh b/tb/test_lock.svh
--- a/tb/test_lock.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/test_lock.svh	2026-12-24 02:39:48.257386629 +0000
@@ -0,0 +1,218 @@
+// Run lock: the lock detector restarted by a standby exit, and the level of a window shortened while it runs
+
+// A window of LOCK_WINDOW 0 holds 64 samples of 8 clocks. With RX_EN set at edge E, the restarted window takes
+// its first sample at one of the edges E + 1 to E + 8 and its last 63 samples later. The level and the lock
+// flag follow at the next two edges, and mod_valid one edge after the flag.
+localparam int LOCK_RISE_FIRST = 63 * 8 + 4;
+localparam int LOCK_RISE_LAST  = LOCK_RISE_FIRST + 7;
+
+// A standby exit with RX_EN set restarts the detector at the first gated edge. It comes after the retire edge
+// of the STANDBY write, two edges after its handshake, and before the bus side can see ACK low.
+localparam int EXIT_RESTART_FIRST = 2;
+localparam int EXIT_RESTART_LAST  = 8;
+
+// LOCK_WINDOW 4 holds 1,024 samples. LOOP_CTRL = 0 is written 600 samples into the second window, so the
+// window ends at the next sample with 600 samples in its sum.
+localparam int LONG_WINDOW_SAMPLES = 1024;
+localparam int SHORTENED_SAMPLES   = 600;
+localparam int LEVEL_THRESH        = 2000;
+
+// A core register takes a write at the third core edge after its handshake
+localparam int WRITE_EFFECT_LATENCY = CTRL_TO_FIRST_EDGE - 1;
+
+// mod_valid after every core edge, taken at the falling edge that follows it
+bit   lock_trace_on = 0;
+logic lock_trace [longint];
+
+always @(negedge core_clk) begin
+  if (lock_trace_on) lock_trace[core_cycle] = mod_valid;
+end
+
+function automatic longint first_valid_edge(input longint first, input longint last);
+  for (longint n = first; n <= last; n++) begin
+    if (lock_trace.exists(n) && lock_trace[n] === 1'b1) return n;
+  end
+  return -1;
+endfunction
+
+function automatic int edges_with_valid(input longint first, input longint last, input logic value);
+  int count;
+  count = 0;
+  for (longint n = first; n <= last; n++) begin
+    if (lock_trace.exists(n) && lock_trace[n] === value) count++;
+  end
+  return count;
+endfunction
+
+// Lock on a zero input, standby, exit, then RX_EN set again if it was cleared
+task automatic lock_standby_exit(input bit rx_kept, input bit bus_reset, input string what);
+  logic [31:0] data;
+  logic [1:0]  resp;
+  longint      exit_cycle;
+  longint      enable_cycle;
+  longint      restart_edge;
+  longint      restart_last;
+  longint      rise;
+
+  power_on_reset();
+  write_ok(REG_IRQ_ENABLE, 32'h1 << IRQ_LOCK_CHANGE);
+  write_ok(REG_LOCK_THRESH, 32'h0);
+  write_ok(REG_LOOP_CTRL, 32'h0);
+  write_ok(REG_CTRL, CTRL_RX | CTRL_MOD);
+  core_clocks(1500);
+  read_ok(REG_STATUS, data);
+  check(data[STATUS_LOCKED] === 1'b1, $sformatf("%s: LOCKED clear on the zero input before standby", what));
+  check(mod_valid === 1'b1, $sformatf("%s: mod_valid low with the lock declared before standby", what));
+  clear_irq(IRQ_LOCK_CHANGE);
+  if (!rx_kept) begin
+    write_ok(REG_CTRL, CTRL_MOD);
+    core_clocks(100);
+    check(mod_valid === 1'b0, $sformatf("%s: mod_valid high with RX_EN clear", what));
+    read_ok(REG_IRQ_STATUS, data);
+    check(data[IRQ_LOCK_CHANGE] === 1'b0, $sformatf("%s: LOCK_CHANGE set by clearing RX_EN", what));
+  end
+
+  write_ok(REG_STANDBY, 32'h1 << STANDBY_REQ);
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h1 << STANDBY_ACK, 64, $sformatf("%s: standby entry", what));
+  core_clocks(150);
+
+  // Exit by a STANDBY write, or by an AXI reset that clears REQ
+  lock_trace.delete();
+  lock_trace_on = 1;
+  exit_cycle = core_cycle;
+  if (bus_reset) begin
+    #(2.0);
+    axi_rst_n = 1'b0;
+    axi_clocks(4);
+    #(1.0);
+    axi_rst_n = 1'b1;
+    poll(REG_STANDBY, 32'h7, 32'h1 << STANDBY_CORE_READY, 64, $sformatf("%s: standby exit", what));
+  end else begin
+    reg_write(REG_STANDBY, 32'h0, resp, exit_cycle);
+    check(resp === RESP_OKAY, $sformatf("%s: STANDBY write answered %s", what, resp_name(resp)));
+    poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h0, 64, $sformatf("%s: standby exit", what));
+  end
+  core_clocks(rx_kept ? 20 : 100);
+
+  // The detector restarts from unlocked, and the fall of the lock flag is an event
+  read_ok(REG_STATUS, data);
+  check(data[STATUS_LOCKED] === 1'b0, $sformatf("%s: LOCKED reads 1 after the standby exit", what));
+  read_ok(REG_IRQ_STATUS, data);
+  $display("%s: %s, IRQ_STATUS 0x%08h after the exit", test, what, data);
+  if (!bus_reset) begin
+    check(data[IRQ_LOCK_CHANGE] === 1'b1,
+          $sformatf("%s: LOCK_CHANGE not set by the fall of the lock flag at the exit", what));
+  end
+
+  // mod_valid rises only on a whole window taken after the restart
+  if (rx_kept) begin
+    restart_edge = exit_cycle + EXIT_RESTART_FIRST;
+    restart_last = exit_cycle + EXIT_RESTART_LAST;
+  end else begin
+    check(edges_with_valid(exit_cycle, core_cycle, 1'b1) == 0,
+          $sformatf("%s: mod_valid high after the exit with RX_EN clear", what));
+    reg_write(REG_CTRL, CTRL_RX | CTRL_MOD, resp, enable_cycle);
+    check(resp === RESP_OKAY, $sformatf("%s: CTRL write answered %s", what, resp_name(resp)));
+    restart_edge = enable_cycle + WRITE_EFFECT_LATENCY;
+    restart_last = restart_edge;
+  end
+  wait_core_cycle(restart_last + LOCK_RISE_LAST + 16);
+  rise = first_valid_edge(exit_cycle, core_cycle - 2);
+  check(rise < 0 || rise >= restart_edge + LOCK_RISE_FIRST,
+        $sformatf("%s: mod_valid rose at edge %0d, %0d edges after the restart, before a whole window", what,
+                  rise, rise - restart_edge));
+  check(rise >= 0 && rise <= restart_last + LOCK_RISE_LAST,
+        $sformatf("%s: mod_valid not high by edge %0d, %0d edges after the restart", what,
+                  restart_last + LOCK_RISE_LAST, LOCK_RISE_LAST));
+  $display("%s: %s, mod_valid rose %0d edges after the restart edge %0d", test, what, rise - restart_edge,
+           restart_edge);
+  read_ok(REG_STATUS, data);
+  check(data[STATUS_LOCKED] === 1'b1, $sformatf("%s: LOCKED clear after the new window", what));
+  lock_trace_on = 0;
+endtask
+
+// An fs/4 tone that gives about 8 x amplitude on bb_i, the loop off, LOCK_WINDOW shortened in the second window
+task automatic lock_window_shortened(input int amplitude, input string what);
+  logic [31:0] data;
+  logic [1:0]  resp;
+  longint      enable_edge;
+  longint      handshake_cycle;
+  longint      window_start;
+  longint      shorten_edge;
+  longint      watch_end;
+  int          level;
+  int          expected;
+  int          samples;
+  bit          locking;
+
+  expected = 8 * amplitude;
+  locking = amplitude > 0;
+  power_on_reset();
+  write_ok(REG_LOCK_THRESH, LEVEL_THRESH);
+  write_ok(REG_IRQ_ENABLE, 32'h1 << IRQ_LOCK_CHANGE);
+  write_ok(REG_LOOP_CTRL, 32'h40);
+  fork
+    begin
+      @(u_axi.write_handshake);
+      u_adc.start_aligned_tone(u_axi.write_handshake_cycle + CTRL_TO_FIRST_EDGE, amplitude, 30);
+    end
+  join_none
+  reg_write(REG_CTRL, CTRL_RX | CTRL_MOD, resp, handshake_cycle);
+  check(resp === RESP_OKAY, $sformatf("%s: CTRL write answered %s", what, resp_name(resp)));
+  enable_edge = handshake_cycle + WRITE_EFFECT_LATENCY;
+
+  // A whole window of the tone
+  wait_core_cycle(enable_edge + 8 * LONG_WINDOW_SAMPLES + 2000);
+  read_ok(REG_LOCK_LEVEL, data);
+  level = int'($signed(data[15:0]));
+  check(level > expected - expected / 10 && level < expected + expected / 10 ||
+        level < expected - expected / 10 && level > expected + expected / 10,
+        $sformatf("%s: LOCK_LEVEL %0d after a whole window, the tone gives about %0d", what, level, expected));
+  read_ok(REG_STATUS, data);
+  check(data[STATUS_LOCKED] === locking, $sformatf("%s: LOCKED %b after a whole window of level %0d", what,
+                                                    data[STATUS_LOCKED], level));
+  clear_irq(IRQ_LOCK_CHANGE);
+
+  // LOOP_CTRL = 0 in the second window
+  lock_trace.delete();
+  lock_trace_on = 1;
+  window_start = enable_edge + 1 + 8 * LONG_WINDOW_SAMPLES;
+  wait_core_cycle(window_start + 8 * SHORTENED_SAMPLES - WRITE_EFFECT_LATENCY - 2);
+  reg_write(REG_LOOP_CTRL, 32'h0, resp, handshake_cycle);
+  check(resp === RESP_OKAY, $sformatf("%s: LOOP_CTRL write answered %s", what, resp_name(resp)));
+  shorten_edge = handshake_cycle + WRITE_EFFECT_LATENCY;
+  samples = int'((shorten_edge - window_start) / 8);
+  check(samples >= 500 && samples <= 900,
+        $sformatf("%s: LOCK_WINDOW shortened %0d samples into the window", what, samples));
+
+  // The level of the shortened window saturates
+  wait_core_cycle(shorten_edge + 16);
+  read_ok(REG_LOCK_LEVEL, data);
+  check(data[15:0] === (locking ? 16'h7FFF : 16'h8000),
+        $sformatf("%s: LOCK_LEVEL 0x%04h at the end of the shortened window, expected 0x%04h", what, data[15:0],
+                  locking ? 16'h7FFF : 16'h8000));
+
+  // Lock, interrupt and mod_valid unchanged through the next three windows
+  watch_end = shorten_edge + 3 * 8 * 64;
+  wait_core_cycle(watch_end + 2);
+  read_ok(REG_STATUS, data);
+  check(data[STATUS_LOCKED] === locking, $sformatf("%s: LOCKED %b after the shortened window", what,
+                                                    data[STATUS_LOCKED]));
+  read_ok(REG_IRQ_STATUS, data);
+  check(data[IRQ_LOCK_CHANGE] === 1'b0, $sformatf("%s: LOCK_CHANGE set by the shortened window", what));
+  check(edges_with_valid(window_start, watch_end, !locking) == 0,
+        $sformatf("%s: mod_valid %b in %0d clocks around the shortened window", what, !locking,
+                  edges_with_valid(window_start, watch_end, !locking)));
+  lock_trace_on = 0;
+  $display("%s: %s, whole window level %0d, LOCK_WINDOW shortened %0d samples into the next", test, what, level,
+           samples);
+endtask
+
+task automatic test_lock();
+  watchdog_us = 2000.0;
+  lock_standby_exit(1'b0, 1'b0, "exit by STANDBY write with RX_EN clear");
+  lock_standby_exit(1'b0, 1'b1, "exit by AXI reset with RX_EN clear");
+  lock_standby_exit(1'b1, 1'b0, "exit by STANDBY write with RX_EN set");
+  lock_window_shortened(700, "positive level");
+  lock_window_shortened(-700, "negative level");
+endtask
diff -ruN a/tb/test_resets.svh b/tb/test_resets.svh
--- a/tb/test_resets.svh	2026-12-24 02:39:48.254164365 +0000
+++ b/tb/test_resets.svh	2026-12-24 02:39:48.257764587 +0000
@@ -275,4 +275,88 @@
   read_ok(WIN_CORR, data);
   core_clocks(400);
   check(mod_freq_word === turnaround_word(RESET_TEST_F, 880, 749), "mod_freq_word wrong after the core reset");
+
+  // Core reset just before an edge, during a capture
+  core_reset_between_edges(0.97, 1'b0, "core reset 0.03 of a period before an edge");
+endtask
+
+// Ports may change only at core_clk rising edges
+bit      edge_watch_on = 0;
+realtime core_rise_time = -1.0;
+bit      edge_faults [string];
+
+always @(posedge core_clk) core_rise_time = $realtime;
+
+task automatic edge_watch(input string name);
+  if (edge_watch_on && $realtime != core_rise_time && !edge_faults.exists(name)) begin
+    edge_faults[name] = 1;
+    fail($sformatf("%s changed %0.3f ns after a core_clk rising edge", name, $realtime - core_rise_time));
+  end
+endtask
+
+always @(mod_freq_word)
+  if (edge_watch_on) edge_watch("mod_freq_word");
+always @(mod_valid)
+  if (edge_watch_on) edge_watch("mod_valid");
+always @(mod_range_chip)
+  if (edge_watch_on) edge_watch("mod_range_chip");
+always @(tc_data)
+  if (edge_watch_on) edge_watch("tc_data");
+always @(tc_valid)
+  if (edge_watch_on) edge_watch("tc_valid");
+
+// Core reset asserted `offset` core periods (0.5 to 1) after an edge, with a capture running and mod_valid
+// high (and tc_valid high holding a word, with `tc_held`). The core reset asserts at the second edge after
+// core_rst_n falls, and the ports hold until then and clear at the third. The snapshot run checks the words
+// written before such a reset.
+task automatic core_reset_between_edges(input real offset, input bit tc_held, input string what);
+  logic [31:0] data;
+  logic [31:0] held_word;
+  logic [15:0] held_tc;
+  longint      assert_edge;
+
+  edge_faults.delete();
+  edge_watch_on = 1;
+  write_ok(REG_SNAP_CTRL, 32'h1);
+  core_clocks(40);
+  read_ok(REG_SNAP_STATUS, data);
+  check(data[0] === 1'b1, $sformatf("%s: no capture running before the reset", what));
+  check(mod_valid === 1'b1, $sformatf("%s: mod_valid low before the reset", what));
+  if (tc_held) check(tc_valid === 1'b1, $sformatf("%s: tc_valid low before the reset", what));
+
+  @(negedge core_clk);
+  assert_edge = core_cycle;
+  held_word = mod_freq_word;
+  held_tc = tc_data;
+  #((offset - 0.5) * period_ns);
+  core_rst_n = 1'b0;
+
+  for (int edge_number = 1; edge_number <= 3; edge_number++) begin
+    @(negedge core_clk);
+    if (edge_number < 3) begin
+      check(mod_valid === 1'b1 && mod_freq_word === held_word,
+            $sformatf("%s: mod_valid %b, mod_freq_word 0x%08h after edge %0d of the reset, held 0x%08h", what,
+                      mod_valid, mod_freq_word, edge_number, held_word));
+      if (tc_held) begin
+        check(tc_valid === 1'b1 && tc_data === held_tc,
+              $sformatf("%s: tc_valid %b, tc_data 0x%04h after edge %0d of the reset, held 0x%04h", what,
+                        tc_valid, tc_data, edge_number, held_tc));
+      end
+    end
+  end
+  check(mod_valid === 1'b0 && mod_freq_word === 32'h0 && mod_range_chip === 1'b0,
+        $sformatf("%s: modulator port %b 0x%08h %b after the third edge of the reset", what, mod_valid,
+                  mod_freq_word, mod_range_chip));
+  check(tc_valid === 1'b0 && tc_data === 16'h0,
+        $sformatf("%s: decoder port %b 0x%04h after the third edge of the reset", what, tc_valid, tc_data));
+  $display("%s: %s, core_rst_n asserted %0.2f periods after edge %0d", test, what, offset, assert_edge);
+
+  core_clocks(10);
+  @(posedge axi_clk);
+  #(1.0);
+  core_rst_n = 1'b1;
+  wait_core_ready();
+  core_clocks(16);
+  edge_watch_on = 0;
+  read_expect(REG_SNAP_STATUS, 32'h0, 32'h1);
 endtask
diff -ruN a/tb/test_tc_level.svh b/tb/test_tc_level.svh
--- a/tb/test_tc_level.svh	2026-12-24 02:39:48.254370621 +0000
+++ b/tb/test_tc_level.svh	2026-12-24 02:39:48.257498359 +0000
@@ -345,14 +345,8 @@
 
   write_threshold(2);
   expect_tc_level(1, "before the core reset");
-  #(period_ns / 4.0);
-  core_rst_n = 1'b0;
-  core_clocks(10);
-  check(tc_valid === 1'b0, "tc_valid high during the core reset");
-  @(posedge axi_clk);
-  #(1.0);
-  core_rst_n = 1'b1;
-  wait_core_ready();
+  core_reset_between_edges(0.6, 1'b1, "core reset 0.6 of a period after an edge");
+  check(tc_valid === 1'b0, "tc_valid high after the core reset");
   read_expect(REG_TC_CFG, 32'h0, 32'hFFFF_FFFF);
   expect_level(0, "after the core reset");
   expect_tc_level(1, "after the core reset");
diff -ruN a/tb/xpdr_tb.sv b/tb/xpdr_tb.sv
--- a/tb/xpdr_tb.sv	2026-12-24 02:39:48.254071321 +0000
+++ b/tb/xpdr_tb.sv	2026-12-24 02:39:48.257607593 +0000
@@ -192,12 +192,16 @@
   `include "test_datapath.svh"
   `include "test_tc_level.svh"
   `include "test_chip_polarity.svh"
+  `include "test_lock.svh"
 
-  // Port checks that hold in every run
+  // Port checks that hold in every run. The core reset asserts at the second core_clk edge after core_rst_n
+  // falls and the port flops clear at the third, so mod_valid must be low before the fourth.
   bit port_checks_on = 0;
+  int core_reset_edges = 0;
 
   always @(posedge core_clk) begin
-    if (port_checks_on && !core_rst_n && mod_valid) begin
+    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
+    if (port_checks_on && core_reset_edges > 3 && mod_valid) begin
       fail("mod_valid high while the core is in reset");
     end
   end
@@ -257,6 +261,7 @@
       "snapshot":    test_snapshot();
       "tc_level":    test_tc_level();
       "chip_polarity": test_chip_polarity();
+      "lock":        test_lock();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     finish_run();
