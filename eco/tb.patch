diff -ruN a/tb/axi_master.sv b/tb/axi_master.sv
--- a/tb/axi_master.sv
+++ b/tb/axi_master.sv
@@ -213,6 +213,103 @@
     write_busy = 0;
   endtask
 
+  // Address and data of one write together, until both handshakes; cycle is -1 on a reset or a timeout
+  task automatic present_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                               output longint cycle);
+    bit aw_done;
+    bit w_done;
+    int waited;
+
+    cycle = -1;
+    awaddr  = addr;
+    awprot  = 3'b000;
+    awvalid = 1'b1;
+    wdata   = data;
+    wstrb   = strb;
+    wvalid  = 1'b1;
+    aw_done = 0;
+    w_done = 0;
+    waited = 0;
+    while (!(aw_done && w_done)) begin
+      @(posedge clk);
+      if (awvalid && awready) aw_done = 1;
+      if (wvalid && wready) w_done = 1;
+      #(drive_ns);
+      if (aw_done) awvalid = 1'b0;
+      if (w_done) wvalid = 1'b0;
+      if (!rst_n) begin
+        awvalid = 1'b0;
+        wvalid  = 1'b0;
+        return;
+      end
+      waited++;
+      if (waited > timeout_cycles) begin
+        fail($sformatf("write 0x%04h not accepted", addr));
+        awvalid = 1'b0;
+        wvalid  = 1'b0;
+        return;
+      end
+    end
+    cycle = core_cycle;
+  endtask
+
+  // Two writes with their handshakes `gap` cycles apart, so that both are outstanding at once; the
+  // responses are taken in order. resp and cycle as for write.
+  task automatic write_pair(input logic [15:0] first_addr, input logic [31:0] first_data,
+                            input logic [15:0] second_addr, input logic [31:0] second_data, input int gap,
+                            output logic [1:0] first_resp, output logic [1:0] second_resp,
+                            output longint first_cycle, output longint second_cycle);
+    logic [1:0] resps[2];
+    int beats;
+    int waited;
+
+    while (write_busy) @(posedge clk);
+    write_busy = 1;
+    first_resp = 2'bxx;
+    second_resp = 2'bxx;
+    second_cycle = -1;
+    leave_edge();
+    present_write(first_addr, first_data, 4'hF, first_cycle);
+    if (first_cycle < 0) begin
+      write_busy = 0;
+      return;
+    end
+    repeat (gap - 1) begin
+      @(posedge clk);
+      #(drive_ns);
+    end
+    present_write(second_addr, second_data, 4'hF, second_cycle);
+    if (second_cycle < 0) begin
+      write_busy = 0;
+      return;
+    end
+
+    wait_bready = 1'b1;
+    beats = 0;
+    waited = 0;
+    while (beats < 2) begin
+      @(posedge clk);
+      if (bvalid && bready) begin
+        resps[beats] = bresp;
+        beats++;
+      end
+      if (!rst_n || waited > timeout_cycles) begin
+        if (rst_n) fail("write pair got no response");
+        #(drive_ns);
+        wait_bready = 1'b0;
+        write_busy = 0;
+        return;
+      end
+      waited++;
+    end
+    first_resp = resps[0];
+    second_resp = resps[1];
+    #(drive_ns);
+    wait_bready = 1'b0;
+    writes_done += 2;
+    write_busy = 0;
+  endtask
+
   // Read one register; resp is 2'bxx when the transfer was cut by an AXI reset
   task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                       output longint handshake_cycle);
diff -ruN a/tb/registers.svh b/tb/registers.svh
--- a/tb/registers.svh
+++ b/tb/registers.svh
@@ -71,6 +71,8 @@
 localparam int BANK_SW_VALID            = 1;
 localparam int BANK_OVERRUN             = 2;
 localparam int TC_CFG_LEVEL_THRESH      = 4;
+localparam int CHIP_AID_T2B             = 16;
+localparam int CHIP_AID_INVERT          = 17;
 
 // Responses
 localparam logic [1:0] RESP_OKAY        = 2'b00;
diff -ruN a/tb/test_chip_polarity.svh b/tb/test_chip_polarity.svh
--- a/tb/test_chip_polarity.svh
+++ b/tb/test_chip_polarity.svh
@@ -0,0 +1,709 @@
+// Run chip_polarity: CHIP_AID.CHIP_INVERT at mod_range_chip, and the map version
+
+// A chip rate of about 0.41 chip per sample, so that the port moves often and irregularly
+localparam logic [31:0] CHIP_TEST_RATE      = 32'h6A09_E667;
+localparam int          CHIP_RECORD_CLOCKS  = 5000;
+localparam int          CHIP_COMPARE_CLOCKS = 1500;
+localparam int          CHIP_POST_WINDOW    = 600;
+
+// Kinds of phase load
+localparam int LOAD_CHANGE    = 0;
+localparam int LOAD_SAME      = 1;
+localparam int LOAD_SPLIT     = 2;
+localparam int LOAD_PORT_HIGH = 3;
+
+// mod_range_chip after every core edge, taken at the falling edge that follows it
+bit   chip_trace_on = 0;
+logic chip_trace [longint];
+
+always @(negedge core_clk) begin
+  if (chip_trace_on) chip_trace[core_cycle] = mod_range_chip;
+end
+
+// Code indices and CHIP_AID as the run expects them
+int          chip_indices[6] = '{0, 0, 0, 0, 0, 0};
+logic [31:0] chip_aid_value = 32'h0;
+int          chip_load_seed = 0;
+int          chip_sample_phase = -1;
+longint      chip_reference_base = -1;
+
+function automatic bit chip_t2b();
+  return chip_aid_value[CHIP_AID_T2B];
+endfunction
+
+function automatic bit chip_invert();
+  return chip_aid_value[CHIP_AID_INVERT];
+endfunction
+
+// Voted chip of the given indices, T4B or T2B, 1 for a chip of -1
+function automatic logic voted_chip(input int indices[6], input bit t2b);
+  int total;
+  int weight;
+  total = 0;
+  for (int n = 0; n < 6; n++) begin
+    weight = (n == 0 && t2b) ? 2 : CODE_VOTE[n];
+    total += CODE_COMPONENTS[n][indices[n]] == "-" ? -weight : weight;
+  end
+  return total < 0;
+endfunction
+
+function automatic int load_field(input logic [21:0] phases, input int n);
+  case (n)
+    0:       return int'(phases[0]);
+    1:       return int'(phases[3:1]);
+    2:       return int'(phases[7:4]);
+    3:       return int'(phases[11:8]);
+    4:       return int'(phases[16:12]);
+    default: return int'(phases[21:17]);
+  endcase
+endfunction
+
+function automatic logic chip_after_load(input logic [21:0] phases, input bit t2b);
+  int indices[6];
+  for (int n = 0; n < 6; n++) begin
+    indices[n] = (chip_indices[n] + load_field(phases, n)) % CODE_COMPONENTS[n].len();
+  end
+  return voted_chip(indices, t2b);
+endfunction
+
+function automatic logic chip_now();
+  return voted_chip(chip_indices, chip_t2b());
+endfunction
+
+function automatic logic port_expected();
+  return chip_now() ^ chip_invert();
+endfunction
+
+function automatic void chip_reset_state();
+  chip_indices = '{0, 0, 0, 0, 0, 0};
+  chip_aid_value = 32'h0;
+  chip_sample_phase = -1;
+endfunction
+
+// A phase load of the wanted kind from a fixed sequence of candidates
+task automatic find_load(input int kind, output logic [21:0] phases);
+  logic now;
+  logic after;
+  bit   found;
+  now = chip_now();
+  found = 0;
+  for (int k = 0; k < 200 && !found; k++) begin
+    chip_load_seed++;
+    phases = 22'(32'(chip_load_seed) * 32'h0002_F1B7 + 32'h0001_5A3C);
+    after = chip_after_load(phases, chip_t2b());
+    case (kind)
+      LOAD_CHANGE: found = after != now;
+      LOAD_SAME:   found = after == now && phases[0] == 1'b1;
+      LOAD_SPLIT:  found = chip_after_load(phases, 1'b0) != chip_after_load(phases, 1'b1);
+      default:     found = (after ^ chip_invert()) == 1'b1;
+    endcase
+  end
+  check(found, $sformatf("no phase load of kind %0d among the candidates", kind));
+endtask
+
+// Port checks
+task automatic expect_port(input int clocks, input string what);
+  logic expected;
+  int   wrong;
+  expected = port_expected();
+  wrong = 0;
+  repeat (clocks) begin
+    @(negedge core_clk);
+    if (mod_range_chip !== expected) wrong++;
+  end
+  check(wrong == 0,
+        $sformatf("%s: mod_range_chip %b in %0d of %0d clocks, the voted chip %b with CHIP_INVERT %b gives %b", what,
+                  mod_range_chip, wrong, clocks, chip_now(), chip_invert(), expected));
+endtask
+
+task automatic expect_trace(input longint first, input longint last, input logic expected, input string what);
+  int     wrong;
+  longint at;
+  wrong = 0;
+  at = -1;
+  for (longint n = first; n <= last; n++) begin
+    if (chip_trace[n] !== expected) begin
+      wrong++;
+      if (at < 0) at = n;
+    end
+  end
+  check(wrong == 0, $sformatf("%s: mod_range_chip not %b after %0d of the core edges %0d to %0d, first at %0d", what,
+                              expected, wrong, first, last, at));
+endtask
+
+function automatic int trace_changes(input longint first, input longint last);
+  int changes;
+  changes = 0;
+  for (longint n = first; n <= last; n++) begin
+    if (chip_trace[n] !== chip_trace[n - 1]) changes++;
+  end
+  return changes;
+endfunction
+
+// CHIP_AID access
+task automatic set_chip_aid(input logic [31:0] value);
+  write_ok(REG_CHIP_AID, value);
+  read_expect(REG_CHIP_AID, value, 32'hFFFF_FFFF);
+  chip_aid_value = value;
+endtask
+
+task automatic strobe_write(input logic [31:0] data, input logic [3:0] strobes, input logic [31:0] expected);
+  logic [1:0] resp;
+  longint     handshake_cycle;
+  u_axi.write(REG_CHIP_AID, data, strobes, resp, handshake_cycle);
+  check(resp === RESP_OKAY, $sformatf("CHIP_AID write with wstrb %b answered %s", strobes, resp_name(resp)));
+  read_expect(REG_CHIP_AID, expected, 32'hFFFF_FFFF);
+  chip_aid_value = expected;
+  core_clocks(2);
+  expect_port(8, $sformatf("after the CHIP_AID write of 0x%08h with wstrb %b", data, strobes));
+endtask
+
+// CODE_CMD.LOAD with the chip NCO at rest. The port changes one edge after the sample edge that applies the
+// load, which gives the phase of the sample edges.
+task automatic code_load(input logic [21:0] phases, input string what);
+  logic [1:0] resp;
+  longint     handshake_cycle;
+  longint     change;
+  logic       port_before;
+  int         changes;
+  int         phase;
+
+  port_before = port_expected();
+  write_ok(REG_CODE_PHASE, {10'h0, phases});
+  reg_write(REG_CODE_CMD, 32'h1, resp, handshake_cycle);
+  check(resp === RESP_OKAY, $sformatf("CODE_CMD write answered %s", resp_name(resp)));
+  core_clocks(20);
+  for (int n = 0; n < 6; n++) begin
+    chip_indices[n] = (chip_indices[n] + load_field(phases, n)) % CODE_COMPONENTS[n].len();
+  end
+  changes = 0;
+  change = -1;
+  for (longint n = handshake_cycle; n < core_cycle; n++) begin
+    if (chip_trace[n] !== chip_trace[n - 1]) begin
+      changes++;
+      change = n;
+    end
+  end
+  if (port_expected() != port_before) begin
+    check(changes == 1, $sformatf("%s: mod_range_chip changed %0d times after the phase load", what, changes));
+    if (changes == 1) begin
+      phase = int'((change - 1) % 8);
+      if (chip_sample_phase >= 0) begin
+        check(phase == chip_sample_phase, $sformatf("%s: the code stepped at phase %0d of 8, before at %0d", what,
+                                                    phase, chip_sample_phase));
+      end
+      chip_sample_phase = phase;
+    end
+  end else begin
+    check(changes == 0, $sformatf("%s: mod_range_chip changed %0d times, the load keeps the chip", what, changes));
+  end
+  expect_port(8, what);
+endtask
+
+// Polarity with the code at rest, under both votes
+task automatic chip_at_rest();
+  logic [21:0] phases;
+
+  write_ok(REG_CTRL, CTRL_RX | CTRL_RANGE);
+  core_clocks(16);
+  expect_port(8, "chip 0 after the reset");
+  for (int round = 0; round < 4; round++) begin
+    find_load(round % 2 == 0 ? LOAD_CHANGE : LOAD_SPLIT, phases);
+    code_load(phases, $sformatf("phase load %0d at rest", round));
+    for (int setting = 0; setting < 4; setting++) begin
+      set_chip_aid((32'(setting[0]) << CHIP_AID_T2B) | (32'(setting[1]) << CHIP_AID_INVERT));
+      core_clocks(2);
+      expect_port(8, $sformatf("phase load %0d at rest, CHIP_AID 0x%08h", round, chip_aid_value));
+    end
+  end
+endtask
+
+// Byte strobes: bits 16 and 17 follow wstrb[2] together, the aiding coefficient its own bytes
+task automatic chip_strobes();
+  logic [21:0] phases;
+
+  set_chip_aid(32'h0);
+  find_load(LOAD_SPLIT, phases);
+  code_load(phases, "phase load before the strobed writes");
+  strobe_write(32'h0003_1234, 4'b0011, 32'h0000_1234);
+  strobe_write(32'h0002_0000, 4'b0100, 32'h0002_1234);
+  strobe_write(32'h0001_FFFF, 4'b1011, 32'h0002_FFFF);
+  strobe_write(32'h0001_0000, 4'b0100, 32'h0001_FFFF);
+  strobe_write(32'h0003_0000, 4'b1100, 32'h0003_FFFF);
+  strobe_write(32'h0000_0000, 4'b1000, 32'h0003_FFFF);
+  strobe_write(32'h0000_0000, 4'b0000, 32'h0003_FFFF);
+  strobe_write(32'hFFFC_5678, 4'b0111, 32'h0000_5678);
+  strobe_write(32'h0002_0000, 4'b0100, 32'h0002_5678);
+  set_chip_aid(32'h0);
+  core_clocks(2);
+  expect_port(8, "CHIP_AID cleared after the strobed writes");
+endtask
+
+// CHIP_AID written while CTRL.RANGE_EN is clear: the port holds, then loads the held chip in the new
+// polarity at the first edge of the unit
+task automatic chip_range_stopped();
+  logic [1:0] resp;
+  longint     aid_cycle;
+  longint     enable_cycle;
+  logic       held;
+  logic [31:0] value;
+
+  for (int round = 0; round < 2; round++) begin
+    write_ok(REG_CTRL, CTRL_RX);
+    core_clocks(4);
+    held = mod_range_chip;
+    check(held === port_expected(), "mod_range_chip wrong when RANGE_EN was cleared");
+    value = chip_aid_value ^ (32'h1 << CHIP_AID_INVERT);
+    reg_write(REG_CHIP_AID, value, resp, aid_cycle);
+    check(resp === RESP_OKAY, $sformatf("CHIP_AID write with RANGE_EN clear answered %s", resp_name(resp)));
+    read_expect(REG_CHIP_AID, value, 32'hFFFF_FFFF);
+    chip_aid_value = value;
+    core_clocks(40);
+    reg_write(REG_CTRL, CTRL_RX | CTRL_RANGE, resp, enable_cycle);
+    check(resp === RESP_OKAY, "CTRL write not OKAY");
+    core_clocks(12);
+    expect_trace(aid_cycle, enable_cycle + CTRL_TO_FIRST_EDGE - 1, held,
+                 $sformatf("CHIP_AID 0x%08h written with RANGE_EN clear", value));
+    expect_trace(enable_cycle + CTRL_TO_FIRST_EDGE, core_cycle - 1, port_expected(),
+                 $sformatf("first edges after RANGE_EN set again with CHIP_AID 0x%08h", value));
+  end
+endtask
+
+// Standby entry and exit; the sample edges may move against the register port's clock
+task automatic chip_standby_cycle();
+  write_ok(REG_STANDBY, 32'h1 << STANDBY_REQ);
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h1 << STANDBY_ACK, 64, "standby entry");
+  write_ok(REG_STANDBY, 32'h0);
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h0, 64, "standby exit");
+  chip_sample_phase = -1;
+endtask
+
+// Standby with CHIP_INVERT set and the code at rest
+task automatic chip_standby_at_rest();
+  logic [21:0] phases;
+  logic [1:0]  resp;
+  longint      ack_cycle;
+  longint      exit_cycle;
+  logic        held;
+
+  set_chip_aid(32'h1 << CHIP_AID_INVERT);
+  find_load(LOAD_PORT_HIGH, phases);
+  code_load(phases, "phase load before standby");
+  write_ok(REG_STANDBY, 32'h1 << STANDBY_REQ);
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h1 << STANDBY_ACK, 64, "standby entry");
+  @(negedge core_clk);
+  ack_cycle = core_cycle;
+  held = mod_range_chip;
+  check(held === port_expected(), "mod_range_chip wrong at the standby acknowledge");
+  read_expect(REG_CHIP_AID, chip_aid_value, 32'hFFFF_FFFF);
+  write_expect(REG_CHIP_AID, 32'h0, RESP_SLVERR);
+  read_expect(REG_CHIP_AID, chip_aid_value, 32'hFFFF_FFFF);
+  write_expect(REG_CODE_CMD, 32'h1, RESP_SLVERR);
+  core_clocks(100);
+  reg_write(REG_STANDBY, 32'h0, resp, exit_cycle);
+  expect_trace(ack_cycle, exit_cycle, held, "standby at rest");
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h0, 64, "standby exit");
+  chip_sample_phase = -1;
+  read_expect(REG_CHIP_AID, chip_aid_value, 32'hFFFF_FFFF);
+  expect_port(16, "after the standby exit");
+  find_load(LOAD_CHANGE, phases);
+  code_load(phases, "phase load after the standby exit");
+endtask
+
+// Sample edges on the core edges at which a register write takes effect (the third after an AXI edge)
+task automatic chip_align_samples();
+  logic [21:0] phases;
+  for (int attempt = 0; attempt < 4; attempt++) begin
+    for (int k = 0; k < 4 && chip_sample_phase < 0; k++) begin
+      find_load(LOAD_CHANGE, phases);
+      code_load(phases, "phase load that finds the sample edges");
+    end
+    if (chip_sample_phase >= 0 && chip_sample_phase % 2 == 0) begin
+      $display("%s: sample edges at phase %0d of 8 after %0d standby cycles", test, chip_sample_phase, attempt);
+      return;
+    end
+    chip_standby_cycle();
+  end
+  fail("no sample edge fell on a core edge at which a register write takes effect");
+endtask
+
+// A phase load that steps the code at sample edge E, and a CHIP_AID write that takes effect `offset` edges
+// from E. At edge N the port loads the chip of the registers before N in the polarity before N.
+task automatic chip_write_at_step(input int offset, input int kind, input bit toggle, input string what);
+  logic [21:0] phases;
+  logic [31:0] value;
+  logic [1:0]  load_resp;
+  logic [1:0]  aid_resp;
+  logic        old_chip;
+  logic        new_chip;
+  logic        old_invert;
+  logic        new_invert;
+  logic        expected;
+  longint      step_edge;
+  longint      effect_edge;
+  longint      load_cycle;
+  longint      aid_cycle;
+  longint      load_seen;
+  longint      aid_seen;
+  longint      at;
+  int          wrong;
+
+  find_load(kind, phases);
+  write_ok(REG_CODE_PHASE, {10'h0, phases});
+  old_chip = chip_now();
+  new_chip = chip_after_load(phases, chip_t2b());
+  old_invert = chip_invert();
+  new_invert = chip_invert() ^ toggle;
+  value = chip_aid_value ^ (32'(toggle) << CHIP_AID_INVERT);
+
+  // Load pulse in the clock two or four before E, write handshake three edges before its effect
+  step_edge = core_cycle + 40;
+  while (step_edge % 8 != chip_sample_phase) step_edge++;
+  effect_edge = step_edge + offset;
+  aid_cycle = effect_edge - 3;
+  load_cycle = offset > 0 ? step_edge - 5 : aid_cycle - 2;
+  while (axi_edge_core_cycle < load_cycle - 2) @(posedge axi_clk);
+  #(1.0);
+  u_axi.write_pair(REG_CODE_CMD, 32'h1, REG_CHIP_AID, value, int'((aid_cycle - load_cycle) / 2), load_resp,
+                   aid_resp, load_seen, aid_seen);
+  check(load_resp === RESP_OKAY && aid_resp === RESP_OKAY,
+        $sformatf("%s: CODE_CMD and CHIP_AID writes answered %s and %s", what, resp_name(load_resp),
+                  resp_name(aid_resp)));
+  check(load_seen == load_cycle && aid_seen == aid_cycle,
+        $sformatf("%s: handshakes at core edges %0d and %0d, planned %0d and %0d", what, load_seen, aid_seen,
+                  load_cycle, aid_cycle));
+  core_clocks(24);
+
+  wrong = 0;
+  at = -1;
+  for (longint n = step_edge - 12; n <= step_edge + 12; n++) begin
+    expected = (n <= step_edge ? old_chip : new_chip) ^ (n <= effect_edge ? old_invert : new_invert);
+    if (chip_trace[n] !== expected) begin
+      wrong++;
+      if (at < 0) at = n;
+    end
+  end
+  check(wrong == 0,
+        $sformatf("%s: mod_range_chip wrong after %0d edges from %0d to %0d, first at %0d", what, wrong,
+                  step_edge - 12, step_edge + 12, at));
+  if (wrong != 0) begin
+    $display("%s: %s: code step at %0d, chip %b to %b, CHIP_INVERT %b to %b from %0d", test, what, step_edge,
+             old_chip, new_chip, old_invert, new_invert, effect_edge);
+  end
+  if (offset == 0) begin
+    check(trace_changes(step_edge - 12, step_edge + 12) <= 1,
+          $sformatf("%s: mod_range_chip changed %0d times around the code step", what,
+                    trace_changes(step_edge - 12, step_edge + 12)));
+  end
+
+  for (int n = 0; n < 6; n++) begin
+    chip_indices[n] = (chip_indices[n] + load_field(phases, n)) % CODE_COMPONENTS[n].len();
+  end
+  chip_aid_value = value;
+  read_expect(REG_CHIP_AID, chip_aid_value, 32'hFFFF_FFFF);
+  expect_port(8, what);
+endtask
+
+task automatic chip_writes_at_steps();
+  chip_write_at_step(0, LOAD_CHANGE, 1'b0, "phase load alone at the planned sample edge");
+  chip_write_at_step(0, LOAD_CHANGE, 1'b1, "CHIP_INVERT set at the edge of a new chip");
+  chip_write_at_step(0, LOAD_CHANGE, 1'b1, "CHIP_INVERT cleared at the edge of a new chip");
+  chip_write_at_step(0, LOAD_SAME, 1'b1, "CHIP_INVERT set at a code step that keeps the chip");
+  chip_write_at_step(-2, LOAD_CHANGE, 1'b1, "CHIP_INVERT cleared two edges before a new chip");
+  chip_write_at_step(2, LOAD_CHANGE, 1'b1, "CHIP_INVERT set two edges after a new chip");
+  set_chip_aid(32'h1 << CHIP_AID_T2B);
+  chip_write_at_step(0, LOAD_CHANGE, 1'b1, "CHIP_INVERT set at the edge of a new T2B chip");
+  chip_write_at_step(0, LOAD_CHANGE, 1'b1, "CHIP_INVERT cleared at the edge of a new T2B chip");
+endtask
+
+// Register traffic that leaves CHIP_AID as it is: CHIP_AID written with its own value and read back, and
+// LOOP_K1 written
+bit chip_traffic_stop = 0;
+bit chip_traffic_running = 0;
+
+task automatic chip_traffic();
+  logic [31:0] data;
+  logic [1:0]  resp;
+  longint      handshake_cycle;
+  int          count;
+  int          reads;
+  count = 0;
+  while (!chip_traffic_stop) begin
+    if (!axi_rst_n) begin
+      axi_clocks(1);
+      continue;
+    end
+    count++;
+    u_axi.write(REG_CHIP_AID, chip_aid_value, 4'hF, resp, handshake_cycle);
+    reads = u_axi.reads_done;
+    u_axi.read(REG_CHIP_AID, data, resp, handshake_cycle);
+    // a read cut by the AXI reset returns no response and is not counted
+    if (u_axi.reads_done == reads + 1 && resp === RESP_OKAY) begin
+      check(data === chip_aid_value, $sformatf("CHIP_AID read 0x%08h in the traffic, expected 0x%08h", data,
+                                               chip_aid_value));
+    end
+    u_axi.write(REG_LOOP_K1, 32'(count & 16'hFFFF), 4'hF, resp, handshake_cycle);
+  end
+  chip_traffic_running = 0;
+endtask
+
+task automatic start_chip_traffic();
+  chip_traffic_stop = 0;
+  chip_traffic_running = 1;
+  fork
+    chip_traffic();
+  join_none
+endtask
+
+task automatic stop_chip_traffic();
+  chip_traffic_stop = 1;
+  wait (!chip_traffic_running);
+endtask
+
+// Core reset alone in the middle of the traffic, optionally once the port is high, with a CHIP_AID read and
+// write presented in the first AXI cycle after it ends
+task automatic chip_core_reset(input bit wait_high, input string what);
+  logic [31:0] data;
+  logic [1:0]  read_resp;
+  logic [1:0]  write_resp;
+  longint      read_cycle;
+  longint      write_cycle;
+  int          wrong;
+
+  start_chip_traffic();
+  axi_clocks(15);
+  if (wait_high) begin
+    for (int i = 0; i < 2000 && mod_range_chip !== 1'b1; i++) @(negedge core_clk);
+    check(mod_range_chip === 1'b1, $sformatf("%s: mod_range_chip never high before the reset", what));
+  end
+  @(posedge core_clk);
+  #(period_ns / 4.0);
+  core_rst_n = 1'b0;
+  #(0.5);
+  check(mod_range_chip === 1'b0, $sformatf("%s: mod_range_chip %b just after the core reset asserted", what,
+                                           mod_range_chip));
+  wrong = 0;
+  repeat (24) begin
+    @(negedge core_clk);
+    if (mod_range_chip !== 1'b0) wrong++;
+  end
+  stop_chip_traffic();
+  read_expect_resp(REG_CHIP_AID, RESP_SLVERR);
+  check(wrong == 0 && mod_range_chip === 1'b0,
+        $sformatf("%s: mod_range_chip high in %0d clocks of the core reset", what, wrong));
+
+  // Release just after an edge where both clocks rise
+  @(posedge axi_clk);
+  #(1.0);
+  core_rst_n = 1'b1;
+  fork
+    u_axi.read(REG_CHIP_AID, data, read_resp, read_cycle);
+    u_axi.write(REG_CHIP_AID, 32'h0003_0000, 4'hF, write_resp, write_cycle);
+  join
+  check(read_resp === RESP_SLVERR && data === 32'h0,
+        $sformatf("%s: CHIP_AID read in the first cycle after the core reset gave 0x%08h %s", what, data,
+                  resp_name(read_resp)));
+  check(write_resp === RESP_SLVERR,
+        $sformatf("%s: CHIP_AID write in the first cycle after the core reset answered %s", what,
+                  resp_name(write_resp)));
+  wait_core_ready();
+  chip_reset_state();
+  read_expect(REG_CHIP_AID, 32'h0, 32'hFFFF_FFFF);
+  read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
+  expect_port(8, $sformatf("%s: after the core reset with the unit stopped", what));
+endtask
+
+// AXI reset alone in the middle of the traffic, with a CHIP_AID read presented in the first cycle after it
+task automatic chip_axi_reset();
+  logic [31:0] data;
+  logic [1:0]  read_resp;
+  logic [1:0]  write_resp;
+  longint      read_cycle;
+  longint      write_cycle;
+  longint      assert_cycle;
+  longint      release_cycle;
+
+  start_chip_traffic();
+  axi_clocks(23);
+  #(3.0);
+  axi_rst_n = 1'b0;
+  assert_cycle = core_cycle;
+  core_clocks(400);
+  check(trace_changes(assert_cycle + 1, core_cycle - 1) > 8,
+        $sformatf("mod_range_chip changed %0d times during the AXI reset", trace_changes(assert_cycle + 1,
+                                                                                       core_cycle - 1)));
+  stop_chip_traffic();
+
+  @(posedge axi_clk);
+  #(1.0);
+  axi_rst_n = 1'b1;
+  release_cycle = axi_edge_core_cycle;
+  fork
+    u_axi.read(REG_CHIP_AID, data, read_resp, read_cycle);
+    u_axi.write(REG_LOOP_K2, 32'h0000_1357, 4'hF, write_resp, write_cycle);
+  join
+  check(read_cycle == release_cycle + 2 * (AXI_READY_AFTER_RESET + 1),
+        $sformatf("CHIP_AID read after the AXI reset accepted %0d axi_clk edges after the release",
+                  (read_cycle - release_cycle) / 2));
+  check(read_resp === RESP_OKAY && data === chip_aid_value,
+        $sformatf("CHIP_AID read in the first cycle after the AXI reset gave 0x%08h %s, expected 0x%08h", data,
+                  resp_name(read_resp), chip_aid_value));
+  check(write_resp === RESP_OKAY, $sformatf("write in the first cycle after the AXI reset answered %s",
+                                            resp_name(write_resp)));
+endtask
+
+// Standby with the code running: the port holds while the root gate is closed
+task automatic chip_standby_running(output longint request_cycle, output longint exit_seen);
+  logic [1:0] resp;
+  longint     ack_cycle;
+  longint     exit_cycle;
+  logic       held;
+
+  reg_write(REG_STANDBY, 32'h1 << STANDBY_REQ, resp, request_cycle);
+  check(resp === RESP_OKAY, "STANDBY write not OKAY");
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h1 << STANDBY_ACK, 64, "standby entry with the code running");
+  @(negedge core_clk);
+  ack_cycle = core_cycle;
+  held = mod_range_chip;
+  read_expect(REG_CHIP_AID, chip_aid_value, 32'hFFFF_FFFF);
+  write_expect(REG_CHIP_AID, 32'h0, RESP_SLVERR);
+  read_expect(REG_CHIP_AID, chip_aid_value, 32'hFFFF_FFFF);
+  core_clocks(200);
+  reg_write(REG_STANDBY, 32'h0, resp, exit_cycle);
+  expect_trace(ack_cycle, exit_cycle, held, "standby with the code running");
+  poll(REG_STANDBY, 32'h1 << STANDBY_ACK, 32'h0, 64, "standby exit with the code running");
+  exit_seen = core_cycle;
+endtask
+
+// The code from a core reset: CHIP_RATE, CHIP_AID when given, then RX_EN and RANGE_EN in one write
+task automatic chip_start_code(input logic [31:0] aid, output longint enable_cycle, output longint aid_cycle);
+  logic [1:0] resp;
+  write_ok(REG_CHIP_RATE, CHIP_TEST_RATE);
+  aid_cycle = -1;
+  if (aid != 32'h0) begin
+    reg_write(REG_CHIP_AID, aid, resp, aid_cycle);
+    check(resp === RESP_OKAY, $sformatf("CHIP_AID write answered %s", resp_name(resp)));
+    chip_aid_value = aid;
+  end
+  reg_write(REG_CTRL, CTRL_RX | CTRL_RANGE, resp, enable_cycle);
+  check(resp === RESP_OKAY, "CTRL write not OKAY");
+endtask
+
+// Clock by clock from the enable, against the reference run with CHIP_INVERT clear
+task automatic compare_runs(input longint base, input longint first, input longint last, input bit inverted,
+                            input string what);
+  int     wrong;
+  longint at;
+  logic   expected;
+  wrong = 0;
+  at = -1;
+  for (longint k = first; k <= last; k++) begin
+    expected = chip_trace[chip_reference_base + k] ^ (inverted && k >= CTRL_TO_FIRST_EDGE);
+    if (chip_trace[base + k] !== expected) begin
+      wrong++;
+      if (at < 0) at = k;
+    end
+  end
+  check(wrong == 0,
+        $sformatf("%s: mod_range_chip differs from the %s reference chip in %0d of %0d clocks, first at enable + %0d",
+                  what, inverted ? "inverted" : "plain", wrong, last - first + 1, at));
+endtask
+
+// After a standby the code is late by the clocks that the root gate was closed, so the window is matched
+// against the reference at every lag
+function automatic longint reference_lag(input longint base, input longint first, input bit inverted);
+  longint k;
+  bit     same;
+  for (longint lag = 0; first - base - lag >= CTRL_TO_FIRST_EDGE; lag++) begin
+    same = 1;
+    for (longint n = first; n < first + CHIP_POST_WINDOW && same; n++) begin
+      k = n - base - lag;
+      if (k >= CHIP_RECORD_CLOCKS || chip_trace[n] !== (chip_trace[chip_reference_base + k] ^ inverted)) same = 0;
+    end
+    if (same) return lag;
+  end
+  return -1;
+endfunction
+
+task automatic compare_after_standby(input longint base, input longint first, input string what);
+  longint lag;
+  lag = reference_lag(base, first, 1'b1);
+  check(lag >= 0,
+        $sformatf("%s: %0d clocks of mod_range_chip match the inverted reference chip at no lag, the plain one at %0d",
+                  what, CHIP_POST_WINDOW, reference_lag(base, first, 1'b0)));
+  check(trace_changes(first, first + CHIP_POST_WINDOW - 1) > 10, $sformatf("%s: mod_range_chip hardly moves", what));
+  if (lag >= 0) $display("%s: %s, the inverted reference chip matches %0d clocks later", test, what, lag);
+endtask
+
+task automatic test_chip_polarity();
+  logic [21:0] phases;
+  longint      inverted_base;
+  longint      cleared_base;
+  longint      aid_cycle;
+  longint      request_cycle;
+  longint      exit_seen;
+
+  watchdog_us = 1000.0;
+  chip_trace_on = 1;
+  power_on_reset();
+
+  // Map version and the new bit
+  read_expect(REG_VERSION, 32'h0003_4E00, 32'hFFFF_FF00);
+  read_expect(REG_CHIP_AID, 32'h0, 32'hFFFF_FFFF);
+  set_chip_aid(32'h1 << CHIP_AID_INVERT);
+  set_chip_aid(32'h1 << CHIP_AID_T2B);
+  write_ok(REG_CHIP_AID, 32'hFFFF_FFFF);
+  read_expect(REG_CHIP_AID, 32'h0003_FFFF, 32'hFFFF_FFFF);
+  set_chip_aid(32'h0);
+  expect_port(8, "reset value with the ranging unit stopped");
+
+  // Code at rest
+  chip_at_rest();
+  chip_strobes();
+  chip_range_stopped();
+  chip_standby_at_rest();
+  chip_align_samples();
+  chip_writes_at_steps();
+
+  // Core reset with both bits set and the port high
+  set_chip_aid((32'h1 << CHIP_AID_T2B) | (32'h1 << CHIP_AID_INVERT));
+  find_load(LOAD_PORT_HIGH, phases);
+  code_load(phases, "phase load before the core reset");
+  chip_core_reset(1'b0, "core reset at rest");
+  write_ok(REG_CTRL, CTRL_RX | CTRL_RANGE);
+  core_clocks(8);
+  expect_port(8, "chip 0 after the core reset");
+  find_load(LOAD_CHANGE, phases);
+  code_load(phases, "phase load after the core reset");
+
+  // Reference: the code running with CHIP_INVERT clear, as release 1.3 gives it
+  chip_core_reset(1'b0, "core reset before the reference run");
+  chip_start_code(32'h0, chip_reference_base, aid_cycle);
+  core_clocks(CHIP_RECORD_CLOCKS + 8);
+  expect_trace(chip_reference_base, chip_reference_base + CTRL_TO_FIRST_EDGE - 1, 1'b0,
+               "reference run before its first edge");
+  check(trace_changes(chip_reference_base, chip_reference_base + CHIP_RECORD_CLOCKS - 1) > 100,
+        $sformatf("the reference chip changes only %0d times",
+                  trace_changes(chip_reference_base, chip_reference_base + CHIP_RECORD_CLOCKS - 1)));
+
+  // The same code inverted, through an AXI reset and a standby
+  chip_core_reset(1'b0, "core reset with the code running");
+  chip_start_code(32'h1 << CHIP_AID_INVERT, inverted_base, aid_cycle);
+  core_clocks(300);
+  chip_axi_reset();
+  core_clocks(100);
+  chip_standby_running(request_cycle, exit_seen);
+  expect_trace(aid_cycle, inverted_base + CTRL_TO_FIRST_EDGE - 1, 1'b0, "CHIP_INVERT set before the first edge");
+  compare_runs(inverted_base, 0, request_cycle - inverted_base, 1'b1,
+               "CHIP_INVERT set, through the AXI reset");
+  core_clocks(CHIP_POST_WINDOW + 16);
+  compare_after_standby(inverted_base, exit_seen + 4, "after the standby exit");
+
+  // Core reset with the port high: the voted chip again
+  chip_core_reset(1'b1, "core reset with CHIP_INVERT set and the code running");
+  chip_start_code(32'h0, cleared_base, aid_cycle);
+  core_clocks(CHIP_COMPARE_CLOCKS + 8);
+  compare_runs(cleared_base, 0, CHIP_COMPARE_CLOCKS, 1'b0, "after the core reset");
+  read_expect(REG_VERSION, 32'h0003_4E00, 32'hFFFF_FF00);
+  chip_trace_on = 0;
+endtask
diff -ruN a/tb/test_registers.svh b/tb/test_registers.svh
--- a/tb/test_registers.svh
+++ b/tb/test_registers.svh
@@ -28,7 +28,7 @@
   register_table.push_back('{REG_LOCK_THRESH, 32'h0,        32'h0000_FFFF,  0});
   register_table.push_back('{REG_RATIO,       32'h02ED_0370, 32'hFFFF_FFFF, 0});
   register_table.push_back('{REG_CHIP_RATE,   32'h0,        32'hFFFF_FFFF,  0});
-  register_table.push_back('{REG_CHIP_AID,    32'h0,        32'h0001_FFFF,  0});
+  register_table.push_back('{REG_CHIP_AID,    32'h0,        32'h0003_FFFF,  0});
   register_table.push_back('{REG_CODE_PHASE,  32'h0,        32'h003F_FFFF,  0});
   register_table.push_back('{REG_BANK_ROUNDS, 32'h10,       32'h0000_FFFF,  0});
   register_table.push_back('{REG_TC_CFG,      32'h0,        32'h0000_1FFF,  0});
@@ -55,7 +55,7 @@
   foreach (register_table[i]) begin
     read_expect(register_table[i].addr, register_table[i].reset_value, 32'hFFFF_FFFF);
   end
-  read_expect(REG_VERSION, 32'h0002_4E00, 32'hFFFF_FF00);
+  read_expect(REG_VERSION, 32'h0003_4E00, 32'hFFFF_FF00);
   read_ok(REG_VERSION, data);
   check(data[7:0] >= 10 && data[7:0] <= 77, $sformatf("VERSION gives %0d lanes", data[7:0]));
   read_expect(REG_STANDBY, 32'h1 << STANDBY_CORE_READY, 32'h7);
@@ -84,7 +84,7 @@
   write_ok(REG_ID, 32'h0);
   read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
   write_ok(REG_VERSION, 32'h0);
-  read_expect(REG_VERSION, 32'h0002_4E00, 32'hFFFF_FF00);
+  read_expect(REG_VERSION, 32'h0003_4E00, 32'hFFFF_FF00);
   write_ok(REG_STATUS, 32'hFFFF_FFFF);
   write_ok(REG_MOD_WORD, 32'hFFFF_FFFF);
   write_ok(REG_BANK_STATUS, 32'hFFFF_FFFF);
diff -ruN a/tb/xpdr_tb.sv b/tb/xpdr_tb.sv
--- a/tb/xpdr_tb.sv
+++ b/tb/xpdr_tb.sv
@@ -191,6 +191,7 @@
   `include "case_data.svh"
   `include "test_datapath.svh"
   `include "test_tc_level.svh"
+  `include "test_chip_polarity.svh"
 
   // Port checks that hold in every run
   bit port_checks_on = 0;
@@ -255,6 +256,7 @@
       "registers":   test_registers();
       "snapshot":    test_snapshot();
       "tc_level":    test_tc_level();
+      "chip_polarity": test_chip_polarity();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     finish_run();
