// Miter of the correlator's dump engine against a changed copy of it, each with its two banks, for an
// unbounded proof that the dump engine's outputs never differ. The banks connect to the dump engine alone and
// share its clock, so a copy that passes gives the block's outputs in every clock.
//
// Bank abstraction. Each bank follows the functional behaviour of the kit's 256x32 single-port macro (bit
// mask all ones, BIST off: a write stores din and passes it to dout only with ren, a read loads dout, dout
// holds otherwise), but only one word is stored: the tracked word, at a bank and address chosen freely in the
// first cycle and fixed after. A read of any other word returns a free value, the same one to both copies when
// both read the same word in the same clock. Both copies start with the same tracked word and the same read
// data. Besides the outputs, the property asks that the copies never read different data from the tracked
// word in the same clock. This covers the real banks: a real run in which the outputs differ is matched, up to
// the first clock in which the copies read different data from one word in the same clock, by the run of this
// model that tracks that word and takes the real data as its free values, and that run breaks the property.
//
// The reset is held in the first cycle; like every input it is sampled at the clock, so a reset that comes
// and goes between two edges is taken as one held across the next edge.
module dump_miter (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                take,
    input  logic [7:0]          pass,
    input  logic [77:0][21:0]   acc_i,
    input  logic [77:0][21:0]   acc_q,
    input  logic [77:0]         cleared,
    input  logic [15:0]         bank_rounds,
    input  logic                release_bank,
    input  logic                win_rd,
    input  logic [7:0]          win_addr,
    input  logic                tracked_bank_in,
    input  logic [7:0]          tracked_addr_in,
    input  logic [31:0]         tracked_init,
    input  logic [1:0][31:0]    dout_init,
    input  logic [1:0][31:0]    free_a,
    input  logic [1:0][31:0]    free_b
);

    logic first = 1'b1;
    logic tracked_bank_held;
    logic [7:0] tracked_addr_held;
    logic tracked_bank;
    logic [7:0] tracked_addr;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        tracked_bank_held <= tracked_bank;
        tracked_addr_held <= tracked_addr;
    end

    assign tracked_bank = first ? tracked_bank_in : tracked_bank_held;
    assign tracked_addr = first ? tracked_addr_in : tracked_addr_held;

    // reset held in the first cycle
    logic dump_rst_n;
    assign dump_rst_n = rst_n & ~first;

    // copy a: reference, copy b: changed
    logic [1:0][77:0] clear;
    logic [1:0]       sw_bank;
    logic [1:0]       sw_valid;
    logic [1:0]       overrun;
    logic [1:0][15:0] bank_count;
    logic [1:0]       bank_event;
    logic [1:0]       win_done;
    logic [1:0][31:0] win_data;
    logic [1:0]       win_err;

    logic [1:0][1:0]       men;
    logic [1:0][1:0]       wen;
    logic [1:0][1:0]       ren;
    logic [1:0][1:0][7:0]  addr;
    logic [1:0][1:0][31:0] din;
    logic [1:0][1:0][31:0] dout;

    correlator_dump #(
        .LANES  (26),
        .PHASES (78),
        .WIDTH  (22)
    ) u_a (
        .clk          (clk),
        .rst_n        (dump_rst_n),
        .take         (take),
        .pass         (pass),
        .acc_i        (acc_i),
        .acc_q        (acc_q),
        .clear        (clear[0]),
        .cleared      (cleared),
        .bank_rounds  (bank_rounds),
        .release_bank (release_bank),
        .sw_bank      (sw_bank[0]),
        .sw_valid     (sw_valid[0]),
        .overrun      (overrun[0]),
        .bank_count   (bank_count[0]),
        .bank_event   (bank_event[0]),
        .win_rd       (win_rd),
        .win_addr     (win_addr),
        .win_done     (win_done[0]),
        .win_data     (win_data[0]),
        .win_err      (win_err[0]),
        .corr0_men    (men[0][0]),
        .corr0_wen    (wen[0][0]),
        .corr0_ren    (ren[0][0]),
        .corr0_addr   (addr[0][0]),
        .corr0_din    (din[0][0]),
        .corr0_dout   (dout[0][0]),
        .corr1_men    (men[0][1]),
        .corr1_wen    (wen[0][1]),
        .corr1_ren    (ren[0][1]),
        .corr1_addr   (addr[0][1]),
        .corr1_din    (din[0][1]),
        .corr1_dout   (dout[0][1])
    );

    correlator_dump_changed #(
        .LANES  (26),
        .PHASES (78),
        .WIDTH  (22)
    ) u_b (
        .clk          (clk),
        .rst_n        (dump_rst_n),
        .take         (take),
        .pass         (pass),
        .acc_i        (acc_i),
        .acc_q        (acc_q),
        .clear        (clear[1]),
        .cleared      (cleared),
        .bank_rounds  (bank_rounds),
        .release_bank (release_bank),
        .sw_bank      (sw_bank[1]),
        .sw_valid     (sw_valid[1]),
        .overrun      (overrun[1]),
        .bank_count   (bank_count[1]),
        .bank_event   (bank_event[1]),
        .win_rd       (win_rd),
        .win_addr     (win_addr),
        .win_done     (win_done[1]),
        .win_data     (win_data[1]),
        .win_err      (win_err[1]),
        .corr0_men    (men[1][0]),
        .corr0_wen    (wen[1][0]),
        .corr0_ren    (ren[1][0]),
        .corr0_addr   (addr[1][0]),
        .corr0_din    (din[1][0]),
        .corr0_dout   (dout[1][0]),
        .corr1_men    (men[1][1]),
        .corr1_wen    (wen[1][1]),
        .corr1_ren    (ren[1][1]),
        .corr1_addr   (addr[1][1]),
        .corr1_din    (din[1][1]),
        .corr1_dout   (dout[1][1])
    );

    // banks
    logic [1:0][31:0]      word;
    logic [1:0][31:0]      word_held;
    logic [1:0][1:0][31:0] dout_held;
    logic [1:0][1:0]       write;
    logic [1:0][1:0]       read;
    logic [1:0][1:0]       tracked;
    logic [1:0]            same_read;

    for (genvar k = 0; k < 2; k++) begin : g_bank
        assign same_read[k] = read[0][k] & read[1][k] & (addr[0][k] == addr[1][k]);
    end

    for (genvar c = 0; c < 2; c++) begin : g_copy
        assign word[c] = first ? tracked_init : word_held[c];

        for (genvar k = 0; k < 2; k++) begin : g_bank
            assign write[c][k] = men[c][k] & wen[c][k];
            assign read[c][k] = men[c][k] & ren[c][k] & ~wen[c][k];
            assign tracked[c][k] = (tracked_bank == 1'(k)) & (addr[c][k] == tracked_addr);
            assign dout[c][k] = first ? dout_init[k] : dout_held[c][k];

            always_ff @(posedge clk) begin
                dout_held[c][k] <= dout[c][k];
                if (write[c][k] & ren[c][k]) begin
                    dout_held[c][k] <= din[c][k];
                end else if (read[c][k]) begin
                    if (tracked[c][k]) begin
                        dout_held[c][k] <= word[c];
                    end else if ((c == 1) & same_read[k]) begin
                        dout_held[c][k] <= free_a[k];
                    end else begin
                        dout_held[c][k] <= (c == 0) ? free_a[k] : free_b[k];
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            word_held[c] <= word[c];
            if (write[c][tracked_bank] & tracked[c][tracked_bank]) begin
                word_held[c] <= din[c][tracked_bank];
            end
        end
    end

    // The properties and the auxiliary invariants below are one conjunction, so that each is proved with
    // the others assumed in the clocks before.
    logic outputs_alike;
    logic tracked_reads_alike;
    logic same_registers;
    logic before_first_read;
    logic write_data_alike;
    logic port0_alike;
    logic tracked_word_alike;

    always_comb begin
        assert (outputs_alike & tracked_reads_alike & same_registers & before_first_read & write_data_alike
                & port0_alike & tracked_word_alike);
    end

    // the dump engine's outputs, in every clock
    assign outputs_alike = (clear[0] == clear[1]) & (sw_bank[0] == sw_bank[1]) & (sw_valid[0] == sw_valid[1])
                           & (overrun[0] == overrun[1]) & (bank_count[0] == bank_count[1])
                           & (bank_event[0] == bank_event[1]) & (win_done[0] == win_done[1])
                           & (win_data[0] == win_data[1]) & (win_err[0] == win_err[1]);

    // the tracked word reads alike
    assign tracked_reads_alike = ~(read[0][tracked_bank] & read[1][tracked_bank] & tracked[0][tracked_bank]
                                   & tracked[1][tracked_bank]) | (word[0] == word[1]);

    // Auxiliary invariants. Of the changed copy's registers only hold_valid, write_data and bank 0's port
    // registers differ from the reference's, and only in the first slots after a reset; the tracked word
    // differs only while the first round after a reset has not yet rewritten it, and nothing reads a bank
    // before then.
    logic start_up;
    logic first_slots;
    logic copy_write_pending;

    assign start_up = u_a.first_round & ~u_a.acc_bank & ~u_a.sw_valid & ~u_a.swap_pending & ~u_a.hold_bank
                      & (u_a.hold_phase == 7'd0) & (u_a.port_men == 2'b00) & (u_a.port_addr == '0)
                      & (u_a.write_data == '0) & (u_a.round_count == '0);
    assign first_slots = u_a.running & (u_a.phase == 7'd0) & u_a.first_round & ~u_a.acc_bank & ~u_a.sw_valid
                         & ~u_a.swap_pending & ~u_a.hold_bank & (u_a.hold_phase == 7'd0)
                         & (u_a.port_men == 2'b00) & ~u_b.port_men[1];
    assign copy_write_pending = u_b.port_men[0] & u_b.port_wen[0] & ~u_b.port_ren[0]
                                & (u_b.port_addr[0] == 8'd1);

    assign same_registers = (u_a.running == u_b.running) & (u_a.phase == u_b.phase) & (u_a.slot == u_b.slot)
                            & (u_a.phase_lane == u_b.phase_lane) & (u_a.phase_pass == u_b.phase_pass)
                            & (u_a.phase_select == u_b.phase_select) & (u_a.deferred == u_b.deferred)
                            & (u_a.hold_i == u_b.hold_i) & (u_a.hold_q == u_b.hold_q)
                            & (u_a.hold_phase == u_b.hold_phase) & (u_a.hold_bank == u_b.hold_bank)
                            & (u_a.hold_first == u_b.hold_first) & (u_a.read0 == u_b.read0)
                            & (u_a.read1 == u_b.read1) & (u_a.acc_bank == u_b.acc_bank)
                            & (u_a.first_round == u_b.first_round) & (u_a.round_count == u_b.round_count)
                            & (u_a.swap_pending == u_b.swap_pending) & (u_a.window_stage == u_b.window_stage)
                            & (u_a.window_error == u_b.window_error) & (u_a.window_zero == u_b.window_zero)
                            & (u_a.window_bank == u_b.window_bank) & (u_a.port_men[1] == u_b.port_men[1])
                            & (u_a.port_ren[1] == u_b.port_ren[1]) & (u_a.port_wen[1] == u_b.port_wen[1])
                            & (u_a.port_addr[1] == u_b.port_addr[1]) & (u_a.port_ren[0] == u_b.port_ren[0])
                            & (dout[0] == dout[1]);

    // before the reference's first accumulator read
    assign before_first_read = (~u_a.running -> ((u_a.slot == 2'd0) & (u_a.phase == 7'd0) & ~u_a.deferred
                                                 & ~u_a.hold_valid))
                               & (u_a.hold_valid -> u_b.hold_valid)
                               & (~u_a.hold_valid -> (start_up & (~u_a.running | ((u_a.phase == 7'd0)
                                   & ((u_a.slot == 2'd0) | ((u_a.slot == 2'd1) & u_a.deferred))))));

    // write data and bank 0's port registers in the first slots
    assign write_data_alike = (u_a.write_data == u_b.write_data)
                              | (first_slots
                                 & (((u_a.slot == 2'd1) & (~u_b.port_men[0] | copy_write_pending))
                                    | ((u_a.slot == 2'd2) & u_a.hold_valid & ~u_b.port_men[0])));
    assign port0_alike = ((u_a.port_men[0] == u_b.port_men[0]) & (u_a.port_wen[0] == u_b.port_wen[0])
                          & (u_a.port_addr[0] == u_b.port_addr[0]))
                         | (first_slots
                            & (((u_a.slot == 2'd1) & (~u_b.port_men[0] | copy_write_pending))
                               | ((u_a.slot == 2'd2) & u_a.hold_valid & ~u_b.port_men[0])));

    // the tracked word
    assign tracked_word_alike = (word[0] == word[1])
                                | (~tracked_bank & (tracked_addr == 8'd1) & u_a.first_round & ~u_a.acc_bank
                                   & ~u_a.sw_valid & ~u_a.swap_pending & ~u_a.hold_bank & ~u_a.port_ren[0]
                                   & ~u_a.port_ren[1]
                                   & (~u_a.running | (u_a.phase == 7'd0) | ((u_a.phase == 7'd1) & ~u_a.slot[1]))
                                   & ((~u_a.running | (u_a.phase == 7'd0)
                                       | ((u_a.phase == 7'd1) & (u_a.slot == 2'd0))) -> (u_a.hold_phase == 7'd0))
                                   & ((u_a.running & (u_a.phase == 7'd1)) -> u_a.hold_valid)
                                   & ((u_a.running & (u_a.phase == 7'd1) & (u_a.slot == 2'd1))
                                      -> (u_a.port_men[0] & u_a.port_wen[0] & (u_a.port_addr[0] == 8'd1))));

endmodule
