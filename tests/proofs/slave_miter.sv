// Two copies of the AXI slave, one given result_error and the other result_error & result_valid, whose
// outputs must agree in every clock. Their own copies of result_error may differ, but only while their copy
// of result_valid is 0. Clock gates and start state are as in the bridge miter.
module slave_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        s_axi_awvalid,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        core_reset_n,
  input  logic        result_valid,
  input  logic        result_error,
  input  logic [31:0] result_data,
  input  logic        stby_ack,
  input  logic [5:0]  event_out
);

  logic [1:0]       s_axi_awready;
  logic [1:0]       s_axi_wready;
  logic [1:0]       s_axi_bvalid;
  logic [1:0][1:0]  s_axi_bresp;
  logic [1:0]       s_axi_arready;
  logic [1:0]       s_axi_rvalid;
  logic [1:0][31:0] s_axi_rdata;
  logic [1:0][1:0]  s_axi_rresp;
  logic [1:0]       irq;
  logic [1:0]       axi_phase;
  logic [1:0]       write_valid;
  logic [1:0][15:2] write_address;
  logic [1:0][31:0] write_data;
  logic [1:0][3:0]  write_strobe;
  logic [1:0]       read_valid;
  logic [1:0][15:2] read_address;
  logic [1:0]       stby_req;
  logic [1:0][8:0]  held;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    axi_slave #(.LANES(26)) u_slave (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (s_axi_awready[c]),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (s_axi_wready[c]),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_bvalid  (s_axi_bvalid[c]),
      .s_axi_bready  (s_axi_bready),
      .s_axi_bresp   (s_axi_bresp[c]),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (s_axi_arready[c]),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_rvalid  (s_axi_rvalid[c]),
      .s_axi_rready  (s_axi_rready),
      .s_axi_rdata   (s_axi_rdata[c]),
      .s_axi_rresp   (s_axi_rresp[c]),
      .irq           (irq[c]),
      .axi_phase     (axi_phase[c]),
      .write_valid   (write_valid[c]),
      .write_address (write_address[c]),
      .write_data    (write_data[c]),
      .write_strobe  (write_strobe[c]),
      .read_valid    (read_valid[c]),
      .read_address  (read_address[c]),
      .core_reset_n  (core_reset_n),
      .result_valid  (result_valid),
      .result_error  ((c == 0) ? result_error : (result_error & result_valid)),
      .result_data   (result_data),
      .stby_ack      (stby_ack),
      .event_out     (event_out),
      .stby_req      (stby_req[c])
    );

    // gates closed, registers held
    gate_hold #(.WIDTH(50)) u_write_hold (
      .clk         (clk),
      .enable      (u_slave.write_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.write_address, u_slave.write_data, u_slave.write_strobe}),
      .held        (held[c][0])
    );

    gate_hold #(.WIDTH(11)) u_response_hold (
      .clk         (clk),
      .enable      (u_slave.response_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.response_error_memory, u_slave.response_write_pointer}),
      .held        (held[c][1])
    );

    gate_hold #(.WIDTH(13)) u_bus_register_hold (
      .clk         (clk),
      .enable      (u_slave.bus_register_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.stby_req, u_slave.irq_enable, u_slave.irq_status}),
      .held        (held[c][2])
    );

    gate_hold #(.WIDTH(33)) u_result_hold (
      .clk         (clk),
      .enable      (u_slave.result_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.core_result_error, u_slave.core_result_data}),
      .held        (held[c][3])
    );

    gate_hold #(.WIDTH(46)) u_read_hold (
      .clk         (clk),
      .enable      (u_slave.read_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.read_address, u_slave.read_data}),
      .held        (held[c][4])
    );

    gate_hold #(.WIDTH(34)) u_read_response_hold (
      .clk         (clk),
      .enable      (u_slave.read_response_clock_enable),
      .test_enable (test_mode),
      .reset_n     (rst_n),
      .value       ({u_slave.s_axi_rdata, u_slave.s_axi_rresp}),
      .held        (held[c][5])
    );

    gate_hold #(.WIDTH(28)) u_aw_entry_hold (
      .clk         (clk),
      .enable      (u_slave.u_aw_skid.entry_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.u_aw_skid.out_data, u_slave.u_aw_skid.second}),
      .held        (held[c][6])
    );

    gate_hold #(.WIDTH(72)) u_w_entry_hold (
      .clk         (clk),
      .enable      (u_slave.u_w_skid.entry_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.u_w_skid.out_data, u_slave.u_w_skid.second}),
      .held        (held[c][7])
    );

    gate_hold #(.WIDTH(28)) u_ar_entry_hold (
      .clk         (clk),
      .enable      (u_slave.u_ar_skid.entry_clock_enable),
      .test_enable (test_mode),
      .reset_n     (u_slave.bus_reset_n),
      .value       ({u_slave.u_ar_skid.out_data, u_slave.u_ar_skid.second}),
      .held        (held[c][8])
    );
  end

  // every output alike
  logic outputs_alike;

  assign outputs_alike = (s_axi_awready[0] == s_axi_awready[1])
                         & (s_axi_wready[0] == s_axi_wready[1])
                         & (s_axi_bvalid[0] == s_axi_bvalid[1])
                         & (s_axi_bresp[0] == s_axi_bresp[1])
                         & (s_axi_arready[0] == s_axi_arready[1])
                         & (s_axi_rvalid[0] == s_axi_rvalid[1])
                         & (s_axi_rdata[0] == s_axi_rdata[1])
                         & (s_axi_rresp[0] == s_axi_rresp[1])
                         & (irq[0] == irq[1])
                         & (axi_phase[0] == axi_phase[1])
                         & (write_valid[0] == write_valid[1])
                         & (write_address[0] == write_address[1])
                         & (write_data[0] == write_data[1])
                         & (write_strobe[0] == write_strobe[1])
                         & (read_valid[0] == read_valid[1])
                         & (read_address[0] == read_address[1])
                         & (stby_req[0] == stby_req[1]);

  // the bus side's copy of result_error
  logic copy_alike;

  assign copy_alike = !g_copy[0].u_slave.core_result_valid
                      | (g_copy[0].u_slave.core_result_error == g_copy[1].u_slave.core_result_error);

  always_comb begin
    assert (outputs_alike & copy_alike & (&held));
  end

endmodule
