// Unit testbench of the register port with simple stand-ins for the units


module axi_regs_tb;


  localparam int CORE_HALF = 3571;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  int unsigned clock_skew = 250;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_reset_n;
  logic axi_reset_n;
  logic core_gclk;
  logic range_clk;

  initial begin
    if (!$value$plusargs("skew=%d", clock_skew)) begin
      clock_skew = 250;
    end
    forever #CORE_HALF core_clk = !core_clk;
  end

  // axi_clk rises clock_skew after every second core_clk rising edge
  initial begin
    #(CORE_HALF + clock_skew);
    forever begin
      axi_clk = 1'b1;
      #CORE_PERIOD;
      axi_clk = 1'b0;
      #CORE_PERIOD;
    end
  end

  // AXI signals
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // core side
  logic        root_enable;
  logic        stby_drain;
  logic        lock_restart;
  logic        rx_enable;
  logic        range_enable;
  logic        tc_enable;
  logic        mod_enable;
  logic        f_load;
  logic [39:0] f_load_value;
  logic        f_hold;
  logic [31:0] sweep_rate;
  logic [31:0] sweep_limit;
  logic [31:0] rate_aid;
  logic        loop_enable;
  logic        sweep_enable;
  logic [3:0]  lock_window;
  logic [15:0] gain_k1;
  logic [15:0] gain_k2;
  logic [15:0] gain_k3;
  logic [15:0] lock_threshold;
  logic [39:0] f_word = '0;
  logic        locked = 1'b0;
  logic        sweeping = 1'b0;
  logic [15:0] lock_level = 16'h1234;
  logic [15:0] ratio_num;
  logic [15:0] ratio_den;
  logic [31:0] mod_freq_word = 32'hDEAD_BEEF;
  logic [31:0] chip_rate;
  logic [15:0] chip_aid;
  logic        code_t2b;
  logic [21:0] load_phases;
  logic        phase_load;
  logic [15:0] bank_rounds;
  logic        release_bank;
  logic        sw_bank = 1'b1;
  logic        sw_valid = 1'b1;
  logic        overrun = 1'b0;
  logic [15:0] bank_count = 16'd7;
  logic        bank_event = 1'b0;
  logic        corr_win_rd;
  logic [7:0]  corr_win_addr;
  logic        corr_win_done = 1'b0;
  logic [31:0] corr_win_data = '0;
  logic        corr_win_err = 1'b0;
  logic        subcarrier_16k;
  logic [2:0]  bit_rate_sel;
  logic [15:0] costas_gains;
  logic [15:0] timing_gains;
  logic [8:0]  level_thresh;
  logic        costas_lock = 1'b1;
  logic        bit_lock = 1'b0;
  logic [8:0]  tc_level = 9'd33;
  logic        tc_overflow_event = 1'b0;
  logic        tc_level_event = 1'b0;
  logic        snap_start;
  logic        snap_busy = 1'b0;
  logic        snap_done_event = 1'b0;
  logic        snap_win_rd;
  logic [8:0]  snap_win_addr;
  logic        snap_win_done = 1'b0;
  logic [63:0] snap_win_data = '0;
  logic        snap_win_err = 1'b0;

  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(test_mode), .rst_out_n(core_reset_n));
  reset_sync u_axi_reset (.clk(axi_clk), .rst_in_n(axi_rst_n), .test_mode(test_mode), .rst_out_n(axi_reset_n));
  clock_gate u_root_gate (.clk(core_clk), .enable(root_enable), .test_enable(test_mode), .gated_clk(core_gclk));
  clock_gate u_range_gate (.clk(core_gclk), .enable(range_enable), .test_enable(test_mode), .gated_clk(range_clk));

  axi_regs #(.LANES(26)) dut (
    .axi_clk(axi_clk), .axi_reset_n(axi_reset_n), .core_clk(core_clk), .core_gclk(core_gclk),
    .core_reset_n(core_reset_n), .test_mode(test_mode),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp),
    .irq(irq),
    .root_enable(root_enable), .stby_drain(stby_drain), .lock_restart(lock_restart),
    .rx_enable(rx_enable), .range_enable(range_enable), .tc_enable(tc_enable), .mod_enable(mod_enable),
    .f_load(f_load), .f_load_value(f_load_value), .f_hold(f_hold), .sweep_rate(sweep_rate),
    .sweep_limit(sweep_limit), .rate_aid(rate_aid), .loop_enable(loop_enable), .sweep_enable(sweep_enable),
    .lock_window(lock_window), .gain_k1(gain_k1), .gain_k2(gain_k2), .gain_k3(gain_k3),
    .lock_threshold(lock_threshold), .f_word(f_word), .locked(locked), .sweeping(sweeping),
    .lock_level(lock_level), .ratio_num(ratio_num), .ratio_den(ratio_den), .mod_freq_word(mod_freq_word),
    .chip_rate(chip_rate), .chip_aid(chip_aid), .code_t2b(code_t2b), .load_phases(load_phases),
    .phase_load(phase_load), .bank_rounds(bank_rounds), .release_bank(release_bank), .sw_bank(sw_bank),
    .sw_valid(sw_valid), .overrun(overrun), .bank_count(bank_count), .bank_event(bank_event),
    .corr_win_rd(corr_win_rd), .corr_win_addr(corr_win_addr), .corr_win_done(corr_win_done),
    .corr_win_data(corr_win_data), .corr_win_err(corr_win_err),
    .subcarrier_16k(subcarrier_16k), .bit_rate_sel(bit_rate_sel), .costas_gains(costas_gains),
    .timing_gains(timing_gains), .level_thresh(level_thresh), .costas_lock(costas_lock), .bit_lock(bit_lock),
    .tc_level(tc_level), .tc_overflow_event(tc_overflow_event), .tc_level_event(tc_level_event),
    .snap_start(snap_start), .snap_busy(snap_busy), .snap_done_event(snap_done_event),
    .snap_win_rd(snap_win_rd), .snap_win_addr(snap_win_addr), .snap_win_done(snap_win_done),
    .snap_win_data(snap_win_data), .snap_win_err(snap_win_err)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISS %0t: %s", $time, message);
  endtask

  // Unit stand-ins. The correlator's holds win_err and win_data until its next answer, as the unit does.
  int corr_delay = 3;
  logic corr_refuse = 1'b0;
  int snap_delay = 2;
  int corr_count = -1;
  int snap_count = -1;
  logic [7:0] corr_pending;
  logic [8:0] snap_pending;

  always @(posedge range_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      corr_count <= -1;
      corr_win_done <= 1'b0;
      corr_win_err <= 1'b0;
    end else begin
      corr_win_done <= 1'b0;
      if (corr_win_rd) begin
        corr_count <= corr_delay;
        corr_pending <= corr_win_addr;
      end else if (corr_count == 0) begin
        corr_count <= -1;
        corr_win_done <= 1'b1;
        corr_win_err <= corr_refuse;
        corr_win_data <= {16'hC0DE, 8'h00, corr_pending};
      end else if (corr_count > 0) begin
        corr_count <= corr_count - 1;
      end
    end
  end

  always @(posedge core_gclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      snap_count <= -1;
      snap_win_done <= 1'b0;
      snap_win_err <= 1'b0;
    end else begin
      snap_win_done <= 1'b0;
      snap_win_err <= 1'b0;
      if (snap_win_rd) begin
        snap_count <= snap_delay;
        snap_pending <= snap_win_addr;
      end else if (snap_count == 0) begin
        snap_count <= -1;
        snap_win_done <= 1'b1;
        snap_win_err <= snap_busy;
        snap_win_data <= {16'hB1B1, 7'd0, snap_pending, 16'hA0A0, 7'd0, snap_pending};
      end else if (snap_count > 0) begin
        snap_count <= snap_count - 1;
      end
    end
  end

  // carrier word: high byte is the edge count, low word three times it
  int unsigned gated_edges = 0;
  always @(posedge core_gclk) begin
    gated_edges <= gated_edges + 1;
    f_word <= {8'(gated_edges + 1), 32'(3 * (gated_edges + 1))};
  end

  // command pulse and lock_restart counters
  int f_load_pulses = 0;
  int snap_start_pulses = 0;
  int release_pulses = 0;
  int phase_load_pulses = 0;
  int restart_edges = 0;
  always @(posedge core_gclk) begin
    if (f_load) f_load_pulses++;
    if (snap_start) snap_start_pulses++;
    if (release_bank) release_pulses++;
    if (phase_load) phase_load_pulses++;
    if (lock_restart) restart_edges++;
  end

  // AXI master: queued transfers, one process on axi_clk
  logic [15:0] aw_queue[$];
  logic [35:0] w_queue[$];
  logic [15:0] ar_queue[$];
  logic [1:0]  write_responses[$];
  logic [1:0]  read_responses[$];
  logic [31:0] read_values[$];
  longint      aw_times[$];
  longint      w_times[$];
  longint      ar_times[$];
  int writes_sent = 0;
  int reads_sent = 0;
  int random_valid = 0;
  int random_ready = 0;
  int hold_bready = 0;
  int aw_hold = 0;
  int w_hold = 0;
  int ar_hold = 0;
  int write_beats_extra = 0;
  int read_beats_extra = 0;

  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
    end else begin
      // address write
      if (awvalid && awready) begin
        void'(aw_queue.pop_front());
        aw_times.push_back($time);
        aw_hold = random_valid ? $urandom_range(0, 2) : 0;
      end
      if (aw_hold > 0) aw_hold--;
      if (aw_queue.size() > 0 && aw_hold == 0 && !(awvalid && !awready)) begin
        awvalid <= 1'b1;
        awaddr <= aw_queue[0];
      end else if (!(awvalid && !awready)) begin
        awvalid <= 1'b0;
      end

      // write data
      if (wvalid && wready) begin
        void'(w_queue.pop_front());
        w_times.push_back($time);
        w_hold = random_valid ? $urandom_range(0, 2) : 0;
      end
      if (w_hold > 0) w_hold--;
      if (w_queue.size() > 0 && w_hold == 0 && !(wvalid && !wready)) begin
        wvalid <= 1'b1;
        {wstrb, wdata} <= w_queue[0];
      end else if (!(wvalid && !wready)) begin
        wvalid <= 1'b0;
      end

      // address read
      if (arvalid && arready) begin
        void'(ar_queue.pop_front());
        ar_times.push_back($time);
        ar_hold = random_valid ? $urandom_range(0, 2) : 0;
      end
      if (ar_hold > 0) ar_hold--;
      if (ar_queue.size() > 0 && ar_hold == 0 && !(arvalid && !arready)) begin
        arvalid <= 1'b1;
        araddr <= ar_queue[0];
      end else if (!(arvalid && !arready)) begin
        arvalid <= 1'b0;
      end

      // responses
      if (bvalid && bready) begin
        if (write_responses.size() >= writes_sent) write_beats_extra++;
        write_responses.push_back(bresp);
      end
      if (rvalid && rready) begin
        if (read_responses.size() >= reads_sent) read_beats_extra++;
        read_responses.push_back(rresp);
        read_values.push_back(rdata);
      end
      bready <= hold_bready ? 1'b0 : random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
      rready <= random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
    end
  end

  task automatic master_flush();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    write_responses.delete();
    read_responses.delete();
    read_values.delete();
    aw_times.delete();
    w_times.delete();
    ar_times.delete();
    writes_sent = 0;
    reads_sent = 0;
    aw_hold = 0;
    w_hold = 0;
    ar_hold = 0;
  endtask

  task automatic post_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    aw_queue.push_back(address);
    w_queue.push_back({strobe, data});
    writes_sent++;
  endtask

  task automatic post_read(input logic [15:0] address);
    ar_queue.push_back(address);
    reads_sent++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expect_resp,
                       input logic [3:0] strobe = 4'hF);
    int index;
    index = writes_sent;
    post_write(address, data, strobe);
    wait (write_responses.size() > index);
    if (write_responses[index] !== expect_resp) begin
      fail($sformatf("write %h: bresp %b, expected %b", address, write_responses[index], expect_resp));
    end
  endtask

  task automatic read(input logic [15:0] address, input logic [31:0] expect_value, input logic [1:0] expect_resp);
    int index;
    index = reads_sent;
    post_read(address);
    wait (read_responses.size() > index);
    if (read_responses[index] !== expect_resp) begin
      fail($sformatf("read %h: rresp %b, expected %b", address, read_responses[index], expect_resp));
    end else if (expect_resp == OKAY && read_values[index] !== expect_value) begin
      fail($sformatf("read %h: %h, expected %h", address, read_values[index], expect_value));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value, output logic [1:0] resp);
    int index;
    index = reads_sent;
    post_read(address);
    wait (read_responses.size() > index);
    value = read_values[index];
    resp = read_responses[index];
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic drain_master();
    wait (write_responses.size() == writes_sent && read_responses.size() == reads_sent);
  endtask

  // fixed write latency: each RATIO change is checked against its handshake
  int ratio_checks = 0;
  int ratio_watch = 0;
  longint ratio_handshakes[$];
  always @(ratio_num or ratio_den) begin
    if (ratio_watch && core_reset_n) begin
      if (ratio_handshakes.size() == 0) begin
        fail("RATIO changed without a write");
      end else begin
        longint handshake;
        longint clocks;
        handshake = ratio_handshakes.pop_front();
        clocks = ($time - handshake + clock_skew + CORE_PERIOD / 2) / CORE_PERIOD;
        if (clocks != 3) fail($sformatf("RATIO took effect %0d core clocks after the handshake", clocks));
        ratio_checks++;
      end
    end
  end

  // a write seen at the configuration output
  logic ratio_target_seen = 1'b0;
  always @(ratio_num) begin
    if (ratio_num == 16'h0008) ratio_target_seen = 1'b1;
  end

  // read and write register model
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  register_t rw_registers[$];
  logic [31:0] model[logic [15:0]];

  function automatic void add_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
    register_t entry;
    entry.address = address;
    entry.mask = mask;
    entry.reset_value = reset_value;
    rw_registers.push_back(entry);
  endfunction

  function automatic void model_reset();
    foreach (rw_registers[i]) model[rw_registers[i].address] = rw_registers[i].reset_value;
  endfunction

  function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] data,
                                             input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~bytes) | (data & bytes)) & mask;
  endfunction

  int i;
  logic [31:0] value;
  logic [31:0] value2;
  logic [1:0] resp;
  logic [15:0] held_ratio;
  logic [8:0]  held_threshold;
  logic [31:0] config_before[8];
  longint drain_time;
  longint done_time;
  longint ack_time;
  int gated_before;

  function automatic void config_snapshot(output logic [31:0] snap[8]);
    snap[0] = {rx_enable, range_enable, tc_enable, mod_enable, f_hold, loop_enable, sweep_enable, lock_window, code_t2b, subcarrier_16k, bit_rate_sel};
    snap[1] = f_load_value[31:0];
    snap[2] = sweep_rate;
    snap[3] = {ratio_den, ratio_num};
    snap[4] = chip_rate;
    snap[5] = {gain_k1, gain_k2};
    snap[6] = {bank_rounds, costas_gains};
    snap[7] = {10'd0, load_phases};
  endfunction

  // response latencies in axi_clk cycles from the handshake edge
  longint core_release;
  longint ready_rise;
  always @(posedge dut.u_slave.core_ready) ready_rise = $time;
  longint bvalid_rise;
  longint rvalid_rise;
  always @(posedge bvalid) bvalid_rise = $time;
  always @(posedge rvalid) rvalid_rise = $time;

  function automatic int axi_cycles_between(input longint from_time, input longint to_time);
    return int'((to_time - from_time + CORE_PERIOD) / (2 * CORE_PERIOD));
  endfunction

  task automatic check_latencies();
    axi_cycles(4);
    aw_times.delete();
    w_times.delete();
    ar_times.delete();
    write(16'h0400, 32'h0, OKAY);
    if (axi_cycles_between(aw_times[0], bvalid_rise) != 4) fail($sformatf("write response after %0d cycles", axi_cycles_between(aw_times[0], bvalid_rise)));
    read(16'h0010, 32'h0, OKAY);
    if (axi_cycles_between(ar_times[0], rvalid_rise) != 2) fail($sformatf("bus register read after %0d cycles", axi_cycles_between(ar_times[0], rvalid_rise)));
    read(16'h0400, 32'h0, OKAY);
    if (axi_cycles_between(ar_times[1], rvalid_rise) != 6) fail($sformatf("core register read after %0d cycles", axi_cycles_between(ar_times[1], rvalid_rise)));
    aw_times.delete();
    w_times.delete();
    ar_times.delete();
  endtask

  // ready after a reset, in axi_clk edges from the release
  task automatic count_ready_edges(output int edges);
    edges = 0;
    while (!(awready && wready && arready)) begin
      @(posedge axi_clk);
      #1;
      edges++;
    end
  endtask

  // standby monitors
  always @(posedge stby_drain) drain_time = $time;
  always @(posedge corr_win_done) done_time = $time;

  // TC_LEVEL: the FIFO's event is a register on the gated clock, high for one clock or held while it stops
  longint level_pulse_edge;
  longint irq_rise;
  longint irq_fall;
  always @(posedge irq) irq_rise = $time;
  always @(negedge irq) irq_fall = $time;

  task automatic level_pulse(input int clocks);
    @(posedge core_gclk);
    level_pulse_edge = $time;
    #100;
    tc_level_event = 1'b1;
    repeat (clocks) @(posedge core_gclk);
    #100;
    tc_level_event = 1'b0;
  endtask

  // LEVEL_THRESH write latency
  longint threshold_change;

  initial begin
    add_register(16'h0100, 32'h0000_000F, 32'h0);
    add_register(16'h0200, 32'hFFFF_FFFF, 32'h0);
    add_register(16'h0204, 32'h0000_00FF, 32'h0);
    add_register(16'h0208, 32'h0000_0002, 32'h0);
    add_register(16'h020C, 32'hFFFF_FFFF, 32'h0);
    add_register(16'h0210, 32'hFFFF_FFFF, 32'h0);
    add_register(16'h0214, 32'hFFFF_FFFF, 32'h0);
    add_register(16'h0218, 32'h0000_00F3, 32'h0);
    add_register(16'h021C, 32'h0000_FFFF, 32'h0);
    add_register(16'h0220, 32'h0000_FFFF, 32'h0);
    add_register(16'h0224, 32'h0000_FFFF, 32'h0);
    add_register(16'h0228, 32'h0000_FFFF, 32'h0);
    add_register(16'h0300, 32'hFFFF_FFFF, {16'd749, 16'd880});
    add_register(16'h0400, 32'hFFFF_FFFF, 32'h0);
    add_register(16'h0404, 32'h0001_FFFF, 32'h0);
    add_register(16'h0408, 32'h003F_FFFF, 32'h0);
    add_register(16'h0410, 32'h0000_FFFF, 32'd16);
    add_register(16'h0500, 32'h0000_1FFF, 32'h0);
    add_register(16'h0504, 32'h0000_FFFF, 32'h0);
    add_register(16'h0508, 32'h0000_FFFF, 32'h0);
    add_register(16'h0010, 32'h0000_003F, 32'h0);
    model_reset();

    // the port raises no ready in reset
    repeat (6) @(posedge core_clk);
    if (awready || wready || arready || bvalid || rvalid) fail("port active in reset");
    core_rst_n = 1'b1;
    #1234;
    axi_rst_n = 1'b1;
    wait (dut.u_slave.core_ready);
    axi_cycles(2);

    $display("reset values and identification");
    read(16'h0000, 32'h5850_4452, OKAY);
    read(16'h0004, {16'h0002, 8'd78, 8'd26}, OKAY);
    read(16'h0008, 32'h4, OKAY);
    foreach (rw_registers[k]) read(rw_registers[k].address, rw_registers[k].reset_value, OKAY);
    read(16'h0104, {7'd0, 9'd33, 8'd0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0}, OKAY);
    read(16'h0238, 32'h1234, OKAY);
    read(16'h0304, 32'hDEAD_BEEF, OKAY);
    read(16'h0418, {16'd7, 13'd0, 1'b0, 1'b1, 1'b1}, OKAY);
    read(16'h050C, {21'd0, 1'b0, 1'b1, 9'd33}, OKAY);
    read(16'h0604, 32'h0, OKAY);

    $display("response latencies");
    check_latencies();

    $display("register writes with byte strobes");
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_registers[k]) begin
        logic [31:0] data;
        logic [3:0] strobe;
        data = $urandom;
        strobe = (pass == 0) ? 4'hF : 4'($urandom);
        write(rw_registers[k].address, data, OKAY, strobe);
        model[rw_registers[k].address] = byte_merge(model[rw_registers[k].address], data, strobe, rw_registers[k].mask);
      end
      foreach (rw_registers[k]) read(rw_registers[k].address, model[rw_registers[k].address], OKAY);
    end
    if (sweep_rate !== model[16'h020C] || chip_rate !== model[16'h0400] || {ratio_den, ratio_num} !== model[16'h0300]) begin
      fail("configuration outputs differ from the register model");
    end
    if (level_thresh !== model[16'h0500][12:4] || {bit_rate_sel, subcarrier_16k} !== model[16'h0500][3:0]) begin
      fail("TC_CFG outputs differ from the register model");
    end

    $display("command pulses");
    write(16'h0100, 32'hF, OKAY);
    model[16'h0100] = 32'hF;
    f_load_pulses = 0;
    write(16'h0208, 32'h1, OKAY);
    write(16'h040C, 32'h1, OKAY);
    write(16'h0414, 32'h1, OKAY);
    write(16'h0600, 32'h1, OKAY);
    write(16'h0208, 32'h1, OKAY, 4'hE);
    axi_cycles(4);
    if (f_load_pulses != 1 || phase_load_pulses != 1 || release_pulses != 1 || snap_start_pulses != 1) begin
      fail($sformatf("command pulses %0d %0d %0d %0d", f_load_pulses, phase_load_pulses, release_pulses, snap_start_pulses));
    end
    model[16'h0208] = 32'h0;
    read(16'h0208, 32'h0, OKAY);
    read(16'h040C, 32'h0, OKAY);

    $display("F_LO captures F_HI");
    for (int k = 0; k < 4; k++) begin
      read_value(16'h0230, value, resp);
      read_value(16'h0234, value2, resp);
      if (value2[7:0] !== 8'(value / 3) || value % 3 != 0) fail($sformatf("F_LO %h with F_HI %h", value, value2));
    end

    $display("writes take effect a fixed time after the handshake");
    aw_times.delete();
    w_times.delete();
    ratio_watch = 1;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          post_write(16'h0300, {16'd749, 16'(1000 + k)});
          if (k % 4 == 3) axi_cycles(3);
        end
      end
      begin
        int seen;
        seen = 0;
        while (seen < 12) begin
          @(posedge axi_clk);
          #1;
          while (aw_times.size() > 0 && w_times.size() > 0) begin
            ratio_handshakes.push_back(aw_times[0] > w_times[0] ? aw_times[0] : w_times[0]);
            void'(aw_times.pop_front());
            void'(w_times.pop_front());
            seen++;
          end
        end
      end
    join
    drain_master();
    axi_cycles(4);
    random_valid = 1;
    for (int k = 0; k < 12; k++) post_write(16'h0300, {16'd749, 16'(2000 + k)});
    begin
      int seen;
      seen = 0;
      while (seen < 12) begin
        @(posedge axi_clk);
        #1;
        while (aw_times.size() > 0 && w_times.size() > 0) begin
          ratio_handshakes.push_back(aw_times[0] > w_times[0] ? aw_times[0] : w_times[0]);
          void'(aw_times.pop_front());
          void'(w_times.pop_front());
          seen++;
        end
      end
    end
    drain_master();
    axi_cycles(4);
    random_valid = 0;
    ratio_watch = 0;
    if (ratio_checks != 24) fail($sformatf("%0d of 24 RATIO writes seen", ratio_checks));
    model[16'h0300] = {16'd749, 16'd2011};
    aw_times.delete();
    w_times.delete();

    $display("back to back with ready held high");
    for (int k = 0; k < 16; k++) begin
      post_write(16'h0400, 32'(k));
      post_read(16'h0400);
      post_read(16'h0010);
    end
    drain_master();
    axi_cycles(8);
    if (write_beats_extra != 0 || read_beats_extra != 0) fail("extra response beats");
    if (write_responses.size() != writes_sent || read_responses.size() != reads_sent) fail("response count");
    model[16'h0400] = 32'd15;

    $display("eight writes outstanding at most");
    hold_bready = 1;
    aw_times.delete();
    w_times.delete();
    for (int k = 0; k < 12; k++) post_write(16'h0508, 32'(k));
    axi_cycles(30);
    if (aw_times.size() != 8 || awready) fail($sformatf("%0d writes accepted without responses", aw_times.size()));
    hold_bready = 0;
    drain_master();
    model[16'h0508] = 32'd11;
    read(16'h0508, 32'd11, OKAY);
    aw_times.delete();
    w_times.delete();

    $display("ready and valid toggling");
    random_valid = 1;
    random_ready = 1;
    for (int k = 0; k < 40; k++) begin
      int index;
      logic [15:0] address;
      logic [31:0] data;
      index = $urandom_range(0, rw_registers.size() - 1);
      address = rw_registers[index].address;
      data = $urandom;
      if ($urandom_range(0, 1)) begin
        write(address, data, OKAY);
        model[address] = data & rw_registers[index].mask;
      end else begin
        read(address, model[address], OKAY);
      end
    end
    for (int k = 0; k < 20; k++) begin
      post_write(16'h0504, 32'(k));
      post_read(16'h0504);
    end
    drain_master();
    axi_cycles(8);
    model[16'h0504] = 32'd19;
    read(16'h0504, 32'd19, OKAY);
    if (write_beats_extra != 0 || read_beats_extra != 0) fail("extra response beats with toggling ready");
    random_valid = 0;
    random_ready = 0;

    $display("read and write to one register in one cycle");
    axi_cycles(4);
    model[16'h0210] = 32'h1111_1111;
    write(16'h0210, 32'h1111_1111, OKAY);
    axi_cycles(4);
    post_read(16'h0210);
    post_write(16'h0210, 32'h2222_2222);
    drain_master();
    if (read_values[read_values.size() - 1] !== 32'h1111_1111) fail("read beside a write saw the new value");
    read(16'h0210, 32'h2222_2222, OKAY);
    model[16'h0210] = 32'h2222_2222;
    post_read(16'h0010);
    post_write(16'h0010, 32'h15);
    drain_master();
    if (read_values[read_values.size() - 1] !== model[16'h0010]) fail("bus register read beside a write");
    model[16'h0010] = 32'h15;
    read(16'h0010, 32'h15, OKAY);

    $display("windows and error responses");
    write(16'h0100, 32'hF, OKAY);
    model[16'h0100] = 32'hF;
    read(16'h1000 + 4 * 37, {16'hC0DE, 8'h00, 8'd37}, OKAY);
    read(16'h13FC, {16'hC0DE, 8'h00, 8'd255}, OKAY);
    read(16'h2000 + 8 * 300, {16'hA0A0, 7'd0, 9'd300}, OKAY);
    read(16'h2000 + 8 * 300 + 4, {16'hB1B1, 7'd0, 9'd300}, OKAY);
    corr_refuse = 1'b1;
    read(16'h1008, 32'h0, SLVERR);
    corr_refuse = 1'b0;
    read(16'h100C, {16'hC0DE, 8'h00, 8'd3}, OKAY);
    snap_busy = 1'b1;
    read(16'h2008, 32'h0, SLVERR);
    snap_busy = 1'b0;
    write(16'h0100, 32'hD, OKAY);
    model[16'h0100] = 32'hD;
    read(16'h1008, 32'h0, SLVERR);
    write(16'h0100, 32'hF, OKAY);
    model[16'h0100] = 32'hF;
    read(16'h0014, 32'h0, SLVERR);
    read(16'h022C, 32'h0, SLVERR);
    read(16'h0700, 32'h0, SLVERR);
    read(16'h1400, 32'h0, SLVERR);
    read(16'h3000, 32'h0, SLVERR);
    write(16'h0014, 32'h1, SLVERR);
    write(16'h022C, 32'h1, SLVERR);
    write(16'h1000, 32'h1, SLVERR);
    write(16'h2000, 32'h1, SLVERR);
    write(16'h0000, 32'h1, OKAY);
    write(16'h0104, 32'h1, OKAY);
    read(16'h0000, 32'h5850_4452, OKAY);

    $display("interrupts");
    write(16'h0010, 32'h1F, OKAY);
    model[16'h0010] = 32'h1F;
    write(16'h000C, 32'h1F, OKAY);
    read(16'h000C, 32'h0, OKAY);
    @(posedge core_gclk);
    #100;
    bank_event = 1'b1;
    @(posedge core_gclk);
    #100;
    #100;
    bank_event = 1'b0;
    snap_done_event = 1'b1;
    @(posedge core_gclk);
    #100;
    snap_done_event = 1'b0;
    axi_cycles(4);
    read(16'h000C, 32'h5, OKAY);
    if (!irq) fail("irq low with status set");
    write(16'h000C, 32'h1, OKAY);
    read(16'h000C, 32'h4, OKAY);
    write(16'h000C, 32'h4, OKAY);
    axi_cycles(2);
    if (irq) fail("irq high after clearing");
    // a pulse held high counts once
    @(posedge core_gclk);
    #100;
    tc_overflow_event = 1'b1;
    axi_cycles(3);
    read(16'h000C, 32'h8, OKAY);
    write(16'h000C, 32'h8, OKAY);
    axi_cycles(3);
    read(16'h000C, 32'h0, OKAY);
    tc_overflow_event = 1'b0;
    // level events and masking
    @(posedge core_gclk);
    #100;
    locked = 1'b1;
    overrun = 1'b1;
    axi_cycles(4);
    read(16'h000C, 32'h12, OKAY);
    write(16'h000C, 32'h1F, OKAY);
    @(posedge core_gclk);
    #100;
    locked = 1'b0;
    axi_cycles(4);
    read(16'h000C, 32'h10, OKAY);
    write(16'h0010, 32'h0, OKAY);
    model[16'h0010] = 32'h0;
    axi_cycles(2);
    if (irq) fail("irq high while masked");
    write(16'h000C, 32'h1F, OKAY);
    overrun = 1'b0;

    $display("standby with a window read in flight");
    corr_delay = 40;
    restart_edges = 0;
    post_read(16'h1000 + 4 * 99);
    axi_cycles(3);
    write(16'h0008, 32'h1, OKAY);
    wait (root_enable == 1'b0);
    ack_time = $time;
    if (drain_time < done_time) fail("stby_drain rose before the window read finished");
    if (ack_time - drain_time < 4 * CORE_PERIOD) fail("root gate closed before the drain time");
    drain_master();
    if (read_responses[read_responses.size() - 1] !== OKAY || read_values[read_values.size() - 1] !== {16'hC0DE, 8'h00, 8'd99}) begin
      fail("window read in flight at standby entry");
    end
    read(16'h0008, 32'h7, OKAY);
    gated_before = gated_edges;
    held_ratio = ratio_num;
    held_threshold = level_thresh;
    read(16'h0300, model[16'h0300], OKAY);
    read(16'h0304, 32'hDEAD_BEEF, OKAY);
    read_value(16'h0230, value, resp);
    read_value(16'h0234, value2, resp);
    if (resp !== OKAY || value2[7:0] !== 8'(value / 3)) fail("F_LO and F_HI in standby");
    write(16'h0300, 32'h0001_0001, SLVERR);
    write(16'h0400, 32'h5, SLVERR);
    write(16'h0500, 32'h0000_1FF0, SLVERR);
    read(16'h1000, 32'h0, SLVERR);
    read(16'h2000, 32'h0, SLVERR);
    axi_cycles(4);
    if (gated_edges != gated_before) fail("core clock ran in standby");
    if (ratio_num !== held_ratio) fail("configuration changed in standby");
    if (level_thresh !== held_threshold) fail("LEVEL_THRESH changed in standby");
    write(16'h0008, 32'h0, OKAY);
    wait (stby_drain == 1'b0);
    axi_cycles(2);
    if (restart_edges != 1) fail($sformatf("lock_restart seen on %0d gated edges", restart_edges));
    read(16'h0008, 32'h4, OKAY);
    write(16'h0400, 32'h77, OKAY);
    model[16'h0400] = 32'h77;
    read(16'h0400, 32'h77, OKAY);
    read(16'h1000 + 4 * 5, {16'hC0DE, 8'h00, 8'd5}, OKAY);
    corr_delay = 3;

    $display("standby request cleared before the acknowledge");
    restart_edges = 0;
    post_write(16'h0008, 32'h1);
    post_write(16'h0008, 32'h0);
    drain_master();
    wait (stby_drain == 1'b0);
    axi_cycles(2);
    if (restart_edges != 1 || !root_enable) fail("short standby request");

    $display("AXI reset alone in mid-traffic");
    write(16'h0010, 32'h1F, OKAY);
    model[16'h0010] = 32'h1F;
    @(posedge core_gclk);
    #100;
    bank_event = 1'b1;
    @(posedge core_gclk);
    #100;
    bank_event = 1'b0;
    axi_cycles(6);
    if (!irq) fail("irq before the AXI reset");
    config_snapshot(config_before);
    random_valid = 1;
    for (int k = 0; k < 8; k++) begin
      post_read(16'h0300);
      post_read(16'h1004);
      post_write(16'h0500 + 16'((k % 3) * 4), 32'(k));
    end
    axi_cycles(5);
    #3000;
    axi_rst_n = 1'b0;
    #1;
    if (awready || wready || arready || bvalid || rvalid) fail("port active after AXI reset assertion");
    master_flush();
    random_valid = 0;
    axi_cycles(6);
    if (awready || wready || arready || bvalid || rvalid || irq) fail("port active during AXI reset");
    @(negedge axi_clk);
    #2000;
    axi_rst_n = 1'b1;
    fork
      begin
        int edges;
        count_ready_edges(edges);
        if (edges != 6) fail($sformatf("ready %0d axi_clk edges after the AXI reset", edges));
      end
    join_none
    // an access in the first cycle after the reset ends
    post_write(16'h0010, 32'h3);
    post_read(16'h0300);
    post_read(16'h000C);
    drain_master();
    if (write_responses[0] !== OKAY) fail("first write after AXI reset");
    if (read_responses[0] !== OKAY) fail("first read after AXI reset");
    if (read_values[1] !== 32'h0) fail("IRQ_STATUS not cleared by AXI reset");
    model[16'h0010] = 32'h3;
    read(16'h0010, 32'h3, OKAY);
    read(16'h0008, 32'h4, OKAY);
    begin
      logic [31:0] config_after[8];
      config_snapshot(config_after);
      // TC registers took some of the writes before the reset, every other register must hold
      for (int k = 0; k < 8; k++) begin
        if (k != 6 && k != 0 && config_after[k] !== config_before[k]) fail($sformatf("AXI reset changed configuration group %0d", k));
      end
      if (config_after[0][13:4] !== config_before[0][13:4]) fail("AXI reset changed the enables");
    end
    read_value(16'h0500, value, resp);
    model[16'h0500] = value;
    read_value(16'h0504, value, resp);
    model[16'h0504] = value;
    read_value(16'h0508, value, resp);
    model[16'h0508] = value;
    foreach (rw_registers[k]) read(rw_registers[k].address, model[rw_registers[k].address], OKAY);

    $display("core reset alone during a window read");
    corr_delay = 30;
    post_read(16'h1000 + 4 * 12);
    post_read(16'h0300);
    axi_cycles(6);
    core_rst_n = 1'b0;
    axi_cycles(2);
    read(16'h0300, 32'h0, SLVERR);
    write(16'h0300, 32'h1, SLVERR);
    read(16'h0008, 32'h0, OKAY);
    read(16'h0000, 32'h5850_4452, OKAY);
    drain_master();
    if (read_responses[read_responses.size() - 5] !== SLVERR) fail("window read in flight at core reset");
    if (ratio_num !== 16'd880 || ratio_den !== 16'd749 || rx_enable !== 1'b0) fail("core reset left configuration");
    @(negedge axi_clk);
    #1500;
    core_rst_n = 1'b1;
    core_release = $time;
    // an access in the first cycle after the reset ends
    post_write(16'h0400, 32'h99);
    post_read(16'h0300);
    drain_master();
    if (write_responses[write_responses.size() - 1] !== SLVERR) fail("write accepted before the core was ready");
    if (read_responses[read_responses.size() - 1] !== SLVERR) fail("read accepted before the core was ready");
    model_reset();
    model[16'h0010] = 32'h3;
    wait (dut.u_slave.core_ready);
    if (ready_rise - core_release > 3 * 2 * CORE_PERIOD) fail("CORE_READY late after the core reset");
    $display("  CORE_READY %0d ps after the core reset ends", ready_rise - core_release);
    read(16'h0008, 32'h4, OKAY);
    foreach (rw_registers[k]) read(rw_registers[k].address, model[rw_registers[k].address], OKAY);
    write(16'h0300, 32'h0002_0003, OKAY);
    read(16'h0300, 32'h0002_0003, OKAY);

    $display("core reset swept across a register read and a register write");
    begin
      int read_okay;
      int read_error;
      int write_okay;
      int write_error;
      read_okay = 0;
      read_error = 0;
      write_okay = 0;
      write_error = 0;
      for (int offset = 0; offset < 120; offset++) begin
        write(16'h0300, 32'h0005_0006, OKAY);
        @(posedge axi_clk);
        #1;
        post_read(16'h0300);
        #(offset * 1100 + 1);
        core_rst_n = 1'b0;
        drain_master();
        if (read_responses[read_responses.size() - 1] === OKAY) begin
          read_okay++;
          if (read_values[read_values.size() - 1] !== 32'h0005_0006) fail($sformatf("read at core reset, offset %0d", offset));
        end else begin
          read_error++;
        end
        axi_cycles(4);
        core_rst_n = 1'b1;
        wait (dut.u_slave.core_ready);
        ratio_target_seen = 1'b0;
        @(posedge axi_clk);
        #1;
        post_write(16'h0300, 32'h0007_0008);
        #(offset * 1100 + 1);
        core_rst_n = 1'b0;
        drain_master();
        if (write_responses[write_responses.size() - 1] === OKAY) begin
          write_okay++;
          if (!ratio_target_seen) fail($sformatf("write at core reset answered OKAY without effect, offset %0d", offset));
        end else begin
          write_error++;
        end
        axi_cycles(4);
        core_rst_n = 1'b1;
        wait (dut.u_slave.core_ready);
      end
      $display("  reads %0d OKAY %0d SLVERR, writes %0d OKAY %0d SLVERR", read_okay, read_error, write_okay, write_error);
      if (read_okay == 0 || read_error == 0 || write_okay == 0 || write_error == 0) fail("core reset sweep missed an outcome");
    end
    corr_delay = 3;

    $display("LEVEL_THRESH field");
    write(16'h0500, 32'h0, OKAY);
    read(16'h0500, 32'h0, OKAY);
    if (level_thresh !== 9'd0) fail("LEVEL_THRESH output after writing 0");
    // the field spans byte lanes 0 and 1
    write(16'h0500, 32'hFFFF_FFFF, OKAY, 4'b0001);
    read(16'h0500, 32'h0000_00FF, OKAY);
    if (level_thresh !== 9'h00F) fail($sformatf("LEVEL_THRESH %h after a byte 0 write", level_thresh));
    write(16'h0500, 32'hFFFF_FFFF, OKAY, 4'b0010);
    read(16'h0500, 32'h0000_1FFF, OKAY);
    if (level_thresh !== 9'h1FF) fail($sformatf("LEVEL_THRESH %h after a byte 1 write", level_thresh));
    write(16'h0500, 32'h0000_0000, OKAY, 4'b1100);
    read(16'h0500, 32'h0000_1FFF, OKAY);
    write(16'h0500, 32'hFFFF_E00E, OKAY);
    read(16'h0500, 32'h0000_000E, OKAY);
    if (level_thresh !== 9'd0 || bit_rate_sel !== 3'd7 || subcarrier_16k !== 1'b0) fail("TC_CFG outputs after 0xFFFFE00E");
    // a core register write takes effect at the third core_clk edge after the handshake
    axi_cycles(4);
    aw_times.delete();
    w_times.delete();
    threshold_change = 0;
    fork
      begin
        @(level_thresh);
        threshold_change = $time;
      end
    join_none
    write(16'h0500, 32'h0000_0C85, OKAY);
    begin
      longint handshake;
      longint clocks;
      handshake = aw_times[0] > w_times[0] ? aw_times[0] : w_times[0];
      clocks = (threshold_change - handshake + longint'(clock_skew) + CORE_PERIOD / 2) / CORE_PERIOD;
      if (clocks != 3) fail($sformatf("LEVEL_THRESH took effect %0d core clocks after the handshake", clocks));
    end
    read(16'h0500, 32'h0000_0C85, OKAY);
    if (level_thresh !== 9'd200) fail($sformatf("LEVEL_THRESH %0d, expected 200", level_thresh));
    model[16'h0500] = 32'h0000_0C85;
    aw_times.delete();
    w_times.delete();

    $display("TC_LEVEL interrupt");
    write(16'h0010, 32'h20, OKAY);
    model[16'h0010] = 32'h20;
    write(16'h000C, 32'h3F, OKAY);
    axi_cycles(2);
    read(16'h000C, 32'h0, OKAY);
    if (irq) fail("irq high before the TC_LEVEL event");
    irq_rise = 0;
    level_pulse(1);
    axi_cycles(5);
    read(16'h000C, 32'h20, OKAY);
    if (!irq) fail("irq low with TC_LEVEL set and enabled");
    // the bit within three axi_clk cycles of the pulse, irq one cycle after the bit
    if (irq_rise == 0 || irq_rise - level_pulse_edge > 4 * 2 * CORE_PERIOD) begin
      fail($sformatf("irq rose %0d ps after the TC_LEVEL pulse", irq_rise - level_pulse_edge));
    end
    $display("  irq %0d ps after the TC_LEVEL pulse", irq_rise - level_pulse_edge);
    // masking, and a clear of the other bits leaves TC_LEVEL
    write(16'h0010, 32'h1F, OKAY);
    axi_cycles(2);
    if (irq) fail("irq high with TC_LEVEL masked");
    write(16'h000C, 32'h1F, OKAY);
    read(16'h000C, 32'h20, OKAY);
    write(16'h0010, 32'h20, OKAY);
    axi_cycles(2);
    if (!irq) fail("irq low after enabling TC_LEVEL");
    write(16'h000C, 32'h20, OKAY);
    axi_cycles(2);
    read(16'h000C, 32'h0, OKAY);
    if (irq) fail("irq high after clearing TC_LEVEL");
    // a pulse held high counts once, also across standby, where the FIFO's event holds with its clock
    fork
      level_pulse(12);
    join_none
    axi_cycles(6);
    read(16'h000C, 32'h20, OKAY);
    write(16'h000C, 32'h20, OKAY);
    axi_cycles(4);
    read(16'h000C, 32'h0, OKAY);
    wait (tc_level_event == 1'b0);
    fork
      begin
        @(posedge core_gclk);
        #100;
        tc_level_event = 1'b1;
      end
    join_none
    axi_cycles(6);
    write(16'h000C, 32'h20, OKAY);
    write(16'h0008, 32'h1, OKAY);
    wait (root_enable == 1'b0);
    axi_cycles(4);
    read(16'h000C, 32'h0, OKAY);
    write(16'h0008, 32'h0, OKAY);
    wait (stby_drain == 1'b0);
    axi_cycles(6);
    read(16'h000C, 32'h0, OKAY);
    @(posedge core_gclk);
    #100;
    tc_level_event = 1'b0;
    axi_cycles(6);
    read(16'h000C, 32'h0, OKAY);
    if (irq) fail("irq high after a held TC_LEVEL pulse was cleared");

    $display("IRQ_STATUS write of 1 to TC_LEVEL and a new TC_LEVEL event on the same edge");
    // The bit is set at the edge before irq rises, and the write retires one axi_clk cycle after its
    // handshake. A bit set at or after the retire edge must stay set, and no event may be lost.
    begin
      int kept;
      int cleared;
      int same_edge;
      longint retire;
      longint set_edge;
      logic expect_set;
      kept = 0;
      cleared = 0;
      same_edge = 0;
      for (int offset = 0; offset < 16; offset++) begin
        write(16'h000C, 32'h3F, OKAY);
        axi_cycles(3);
        if (irq) fail("irq high before the TC_LEVEL sweep step");
        irq_rise = 0;
        irq_fall = 0;
        aw_times.delete();
        w_times.delete();
        // the write is posted four axi_clk cycles after the start, the pulse 0 to 15 core_clk cycles
        @(posedge axi_clk);
        #1;
        fork
          begin
            axi_cycles(4);
            #1;
            post_write(16'h000C, 32'h20);
          end
          begin
            repeat (offset) @(posedge core_gclk);
            level_pulse(1);
          end
        join
        drain_master();
        axi_cycles(6);
        read_value(16'h000C, value, resp);
        retire = (aw_times[0] > w_times[0] ? aw_times[0] : w_times[0]) + 2 * CORE_PERIOD;
        if (irq_rise == 0) begin
          fail($sformatf("TC_LEVEL event lost beside a write of 1, offset %0d", offset));
          continue;
        end
        set_edge = irq_rise - 2 * CORE_PERIOD;
        expect_set = set_edge >= retire;
        if (resp !== OKAY || value[5] !== expect_set) begin
          fail($sformatf("TC_LEVEL %0d with the bit set %0d ps after the write's retire edge, offset %0d",
                         value[5], set_edge - retire, offset));
        end
        if (!expect_set && irq_fall != retire + 2 * CORE_PERIOD) begin
          fail($sformatf("irq fell %0d ps after the write's retire edge", irq_fall - retire));
        end
        if (set_edge == retire) same_edge++;
        if (value[5]) kept++;
        else cleared++;
      end
      $display("  %0d kept, %0d cleared, %0d on the retire edge", kept, cleared, same_edge);
      if (same_edge == 0 || kept == 0 || cleared == 0) fail("TC_LEVEL sweep missed the write's retire edge");
    end
    write(16'h000C, 32'h3F, OKAY);
    aw_times.delete();
    w_times.delete();

    $display("AXI reset alone with a TC_LEVEL event in flight");
    level_pulse(1);
    axi_cycles(5);
    if (!irq) fail("irq low before the AXI reset");
    #3000;
    axi_rst_n = 1'b0;
    master_flush();
    axi_cycles(3);
    level_pulse(1);
    axi_cycles(5);
    if (irq) fail("irq high during the AXI reset");
    @(negedge axi_clk);
    #2000;
    axi_rst_n = 1'b1;
    wait (awready && wready && arready);
    read(16'h000C, 32'h0, OKAY);
    read(16'h0010, 32'h0, OKAY);
    model[16'h0010] = 32'h0;
    read(16'h0500, 32'h0000_0C85, OKAY);
    if (level_thresh !== 9'd200) fail("AXI reset changed LEVEL_THRESH");
    write(16'h0010, 32'h20, OKAY);
    model[16'h0010] = 32'h20;
    level_pulse(1);
    axi_cycles(5);
    read(16'h000C, 32'h20, OKAY);
    if (!irq) fail("TC_LEVEL after the AXI reset");

    $display("core reset alone with TC_LEVEL set");
    core_rst_n = 1'b0;
    axi_cycles(2);
    if (level_thresh !== 9'd0) fail("core reset left LEVEL_THRESH");
    @(negedge axi_clk);
    #1500;
    core_rst_n = 1'b1;
    wait (dut.u_slave.core_ready);
    axi_cycles(2);
    read(16'h000C, 32'h20, OKAY);
    if (!irq) fail("core reset cleared irq");
    read(16'h0500, 32'h0, OKAY);
    model_reset();
    model[16'h0010] = 32'h20;
    foreach (rw_registers[k]) read(rw_registers[k].address, model[rw_registers[k].address], OKAY);
    write(16'h000C, 32'h20, OKAY);
    read(16'h000C, 32'h0, OKAY);

    axi_cycles(10);
    if (write_beats_extra != 0 || read_beats_extra != 0) fail("extra response beats");
    if (errors == 0) begin
      $display("PASS axi_regs_tb");
    end else begin
      $display("FAIL axi_regs_tb: %0d misses", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL axi_regs_tb: time-out");
    $finish;
  end

endmodule
