// Miter of the core bridge against a changed copy, whose outputs must agree in every clock except
// result_error while result_valid is 0. The bus side takes result_error only with result_valid, which
// tests/proofs/slave_miter.sv proves.
//
// The clock gates of both copies pass every edge. So that this changes nothing, the property also asks that
// each gate's registers keep their value after a clock in which the real gate would be closed. Every
// register starts at zero, its reset value.
module bridge_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        axi_phase,
  input  logic        read_valid,
  input  logic [13:2] read_address,
  input  logic [31:0] read_value,
  input  logic        range_enable,
  input  logic        corr_win_done,
  input  logic [31:0] corr_win_data,
  input  logic        corr_win_err,
  input  logic        snap_win_done,
  input  logic [63:0] snap_win_data,
  input  logic        snap_win_err,
  input  logic        bank_event,
  input  logic        overrun,
  input  logic        snap_done_event,
  input  logic        tc_overflow_event,
  input  logic        locked,
  input  logic        tc_level_event
);

  // copy 0: reference, copy 1: changed
  logic [1:0]       mid_edge;
  logic [1:0]       result_valid;
  logic [1:0]       result_error;
  logic [1:0][31:0] result_data;
  logic [1:0]       window_busy;
  logic [1:0]       corr_win_rd;
  logic [1:0][7:0]  corr_win_addr;
  logic [1:0]       snap_win_rd;
  logic [1:0][8:0]  snap_win_addr;
  logic [1:0][5:0]  event_out;

  core_bridge u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .axi_phase         (axi_phase),
    .mid_edge          (mid_edge[0]),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_value        (read_value),
    .range_enable      (range_enable),
    .result_valid      (result_valid[0]),
    .result_error      (result_error[0]),
    .result_data       (result_data[0]),
    .window_busy       (window_busy[0]),
    .corr_win_rd       (corr_win_rd[0]),
    .corr_win_addr     (corr_win_addr[0]),
    .corr_win_done     (corr_win_done),
    .corr_win_data     (corr_win_data),
    .corr_win_err      (corr_win_err),
    .snap_win_rd       (snap_win_rd[0]),
    .snap_win_addr     (snap_win_addr[0]),
    .snap_win_done     (snap_win_done),
    .snap_win_data     (snap_win_data),
    .snap_win_err      (snap_win_err),
    .bank_event        (bank_event),
    .overrun           (overrun),
    .snap_done_event   (snap_done_event),
    .tc_overflow_event (tc_overflow_event),
    .locked            (locked),
    .tc_level_event    (tc_level_event),
    .event_out         (event_out[0])
  );

  core_bridge_changed u_changed (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .axi_phase         (axi_phase),
    .mid_edge          (mid_edge[1]),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_value        (read_value),
    .range_enable      (range_enable),
    .result_valid      (result_valid[1]),
    .result_error      (result_error[1]),
    .result_data       (result_data[1]),
    .window_busy       (window_busy[1]),
    .corr_win_rd       (corr_win_rd[1]),
    .corr_win_addr     (corr_win_addr[1]),
    .corr_win_done     (corr_win_done),
    .corr_win_data     (corr_win_data),
    .corr_win_err      (corr_win_err),
    .snap_win_rd       (snap_win_rd[1]),
    .snap_win_addr     (snap_win_addr[1]),
    .snap_win_done     (snap_win_done),
    .snap_win_data     (snap_win_data),
    .snap_win_err      (snap_win_err),
    .bank_event        (bank_event),
    .overrun           (overrun),
    .snap_done_event   (snap_done_event),
    .tc_overflow_event (tc_overflow_event),
    .locked            (locked),
    .tc_level_event    (tc_level_event),
    .event_out         (event_out[1])
  );

  // gates closed, registers held
  logic [3:0] held;

  gate_hold #(.WIDTH(54)) u_reference_result_hold (
    .clk         (clk),
    .enable      (u_reference.result_clock_enable),
    .test_enable (test_mode),
    .reset_n     (rst_n),
    .value       ({u_reference.result_valid, u_reference.result_error, u_reference.result_data,
                   u_reference.window_busy, u_reference.busy_snapshot, u_reference.upper_half,
                   u_reference.corr_win_addr, u_reference.snap_win_addr}),
    .held        (held[0])
  );

  gate_hold #(.WIDTH(18)) u_reference_event_hold (
    .clk         (clk),
    .enable      (u_reference.event_clock_enable),
    .test_enable (test_mode),
    .reset_n     (rst_n),
    .value       ({u_reference.event_last, u_reference.event_pending, u_reference.event_out}),
    .held        (held[1])
  );

  gate_hold #(.WIDTH(54)) u_changed_result_hold (
    .clk         (clk),
    .enable      (u_changed.result_clock_enable),
    .test_enable (test_mode),
    .reset_n     (rst_n),
    .value       ({u_changed.result_valid, u_changed.result_error, u_changed.result_data,
                   u_changed.window_busy, u_changed.busy_snapshot, u_changed.upper_half,
                   u_changed.corr_win_addr, u_changed.snap_win_addr}),
    .held        (held[2])
  );

  gate_hold #(.WIDTH(18)) u_changed_event_hold (
    .clk         (clk),
    .enable      (u_changed.event_clock_enable),
    .test_enable (test_mode),
    .reset_n     (rst_n),
    .value       ({u_changed.event_last, u_changed.event_pending, u_changed.event_out}),
    .held        (held[3])
  );

  // outputs alike, result_error only with result_valid
  logic outputs_alike;

  assign outputs_alike = (mid_edge[0] == mid_edge[1])
                         & (result_valid[0] == result_valid[1])
                         & (!result_valid[0] | (result_error[0] == result_error[1]))
                         & (result_data[0] == result_data[1])
                         & (window_busy[0] == window_busy[1])
                         & (corr_win_rd[0] == corr_win_rd[1])
                         & (corr_win_addr[0] == corr_win_addr[1])
                         & (snap_win_rd[0] == snap_win_rd[1])
                         & (snap_win_addr[0] == snap_win_addr[1])
                         & (event_out[0] == event_out[1]);

  always_comb begin
    assert (outputs_alike & (&held));
  end

endmodule
