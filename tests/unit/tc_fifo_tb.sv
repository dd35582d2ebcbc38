// Unit bench of tc_fifo against the model, cycle by cycle, with a gated clk for standby
module tc_fifo_tb;

  logic        clk_free = 1'b0;
  logic        clock_enable = 1'b1;
  logic        clk;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [15:0] push_data = '0;
  logic        stby_drain = 1'b0;
  logic        tc_ready = 1'b0;
  logic [8:0]  level_thresh = '0;
  logic [15:0] tc_data;
  logic        tc_valid;
  logic [8:0]  level;
  logic        overflow_event;
  logic        level_event;
  logic        fifo_men;
  logic        fifo_wen;
  logic        fifo_ren;
  logic [7:0]  fifo_addr;
  logic [15:0] fifo_din;
  logic [15:0] fifo_dout;

  tc_fifo dut (.*);

  // clock gate: enable changes only while clk_free is low
  assign clk = clk_free & clock_enable;

  always #1 clk_free = ~clk_free;

  // single-port SRAM with one-cycle read; the output is garbage after a cycle without a read
  logic [15:0] memory [256];
  logic [15:0] scramble = 16'hACE1;

  always @(posedge clk) begin
    scramble <= {scramble[14:0], scramble[15] ^ scramble[13] ^ scramble[12] ^ scramble[10]};
    if (fifo_men && fifo_wen) begin
      memory[fifo_addr] <= fifo_din;
    end
    if (fifo_men && fifo_ren) begin
      fifo_dout <= memory[fifo_addr];
    end else begin
      fifo_dout <= scramble;
    end
    if (fifo_men && fifo_ren && fifo_wen) begin
      $display("FAIL read and write in one cycle");
    end
  end

  string  cycles_file;
  string  segments_file;
  integer cycles;
  integer segments;
  integer failures = 0;
  integer count = 0;
  integer transfers = 0;

  // level event segments: events expected from the interface page, -1 where the model and the rule judge
  integer segment_expected [int];
  string  segment_name [int];
  integer segment_events [int];
  integer level_events = 0;
  integer take_at_threshold = 0;
  integer rises_at_zero = 0;

  task automatic miss(input string message);
    if (failures < 10) begin
      $display("FAIL cycle %0d: %s", count, message);
    end
    failures = failures + 1;
  endtask

  initial begin
    integer in_push;
    integer in_data;
    integer in_stby;
    integer in_ready;
    integer in_running;
    integer in_threshold;
    integer in_segment;
    integer out_valid;
    integer out_data;
    integer out_level;
    integer out_overflow;
    integer out_event;
    integer index;
    integer expected;
    string  name;
    logic [8:0] last_level;
    logic [8:0] last_threshold;
    logic       last_running;
    logic       last_event;
    logic       rule_event;
    if (!$value$plusargs("cycles=%s", cycles_file)) begin
      $display("FAIL missing +cycles");
      $finish;
    end
    if (!$value$plusargs("segments=%s", segments_file)) begin
      $display("FAIL missing +segments");
      $finish;
    end
    cycles = $fopen(cycles_file, "r");
    if (cycles == 0) begin
      $display("FAIL cannot open %s", cycles_file);
      $finish;
    end
    segments = $fopen(segments_file, "r");
    if (segments == 0) begin
      $display("FAIL cannot open %s", segments_file);
      $finish;
    end
    while ($fscanf(segments, "%d %d %s\n", index, expected, name) == 3) begin
      segment_expected[index] = expected;
      segment_name[index] = name;
      segment_events[index] = 0;
    end
    $fclose(segments);

    repeat (2) @(negedge clk_free);
    rst_n = 1'b1;
    @(negedge clk_free);

    // drive on the falling edge, check just before the rising edge
    while ($fscanf(cycles, "%d %h %d %d %d %h %d %d %h %h %d %d\n", in_push, in_data, in_stby, in_ready,
                   in_running, in_threshold, in_segment, out_valid, out_data, out_level, out_overflow,
                   out_event) == 12) begin
      push = in_push[0];
      push_data = in_data[15:0];
      stby_drain = in_stby[0];
      tc_ready = in_ready[0];
      clock_enable = in_running[0];
      level_thresh = in_threshold[8:0];
      #0.5;
      if (tc_valid !== out_valid[0] || (out_valid[0] && tc_data !== out_data[15:0]) ||
          level !== out_level[8:0] || overflow_event !== out_overflow[0]) begin
        miss($sformatf("valid %0d data %04h level %0d overflow %0d, model %0d %04h %0d %0d",
                       tc_valid, tc_data, level, overflow_event, out_valid, out_data, out_level, out_overflow));
      end
      if (level_event !== out_event[0]) begin
        miss($sformatf("level_event %0d at level %0d, model %0d", level_event, level, out_event));
      end

      // Rule of the interface page, from the ports: the event follows the edge at which the level rose
      // from the threshold held before that edge, less one, onto it. The unit's page adds that the event
      // holds while clk is stopped.
      if (count > 0) begin
        if (last_running) begin
          rule_event = last_threshold != 9'd0 && last_level == last_threshold - 9'd1 && level == last_threshold;
        end else begin
          rule_event = last_event;
        end
        if (level_event !== rule_event) begin
          miss($sformatf("level_event %0d, level %0d -> %0d with LEVEL_THRESH %0d%s", level_event, last_level,
                         level, last_threshold, last_running ? "" : " and clk stopped"));
        end
        if (level > last_level + 9'd1 || level + 9'd1 < last_level) begin
          miss($sformatf("level moved from %0d to %0d in one clock", last_level, level));
        end
        if (level_event && !last_event) begin
          level_events = level_events + 1;
          if (segment_events.exists(in_segment)) begin
            segment_events[in_segment] = segment_events[in_segment] + 1;
          end
        end
        if (last_running && last_threshold == 9'd0 && level > last_level) begin
          rises_at_zero = rises_at_zero + 1;
        end
      end
      if (push && tc_valid && tc_ready && clock_enable && level_thresh != 9'd0 &&
          level == level_thresh - 9'd1) begin
        take_at_threshold = take_at_threshold + 1;
      end
      if (!segment_expected.exists(in_segment)) begin
        miss($sformatf("segment %0d not listed", in_segment));
      end
      last_level = level;
      last_threshold = level_thresh;
      last_running = clock_enable;
      last_event = level_event;

      if (tc_valid && tc_ready) begin
        transfers = transfers + 1;
      end
      count = count + 1;
      @(negedge clk_free);
    end
    $fclose(cycles);

    // events per segment against the interface page
    foreach (segment_expected[i]) begin
      if (segment_expected[i] >= 0 && segment_events[i] != segment_expected[i]) begin
        $display("FAIL segment %s: %0d level events, expected %0d", segment_name[i], segment_events[i],
                 segment_expected[i]);
        failures = failures + 1;
      end
    end
    if (take_at_threshold == 0) begin
      $display("FAIL no push with a take at LEVEL_THRESH - 1");
      failures = failures + 1;
    end
    if (rises_at_zero == 0) begin
      $display("FAIL no level rise with LEVEL_THRESH = 0");
      failures = failures + 1;
    end

    $display("tc_fifo %0d cycles, %0d transfers, %0d level events, %0d pushes with a take at LEVEL_THRESH - 1",
             count, transfers, level_events, take_at_threshold);
    if (failures == 0 && count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
