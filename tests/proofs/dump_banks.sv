// The correlator's dump engine with its two banks, for the sequential equivalence check of its changed copy
// (make hold-valid-equivalence, which gave no answer; the proof of dump_miter.sv stands in). Each bank is the
// functional behaviour of the kit's 256x32 single-port macro with its bit mask all ones and BIST off: a write
// stores din, and passes it to dout only with ren; a read loads dout; otherwise dout holds.
module dump_banks (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                take,
    input  logic [7:0]          pass,
    input  logic [77:0][21:0]   acc_i,
    input  logic [77:0][21:0]   acc_q,
    output logic [77:0]         clear,
    input  logic [77:0]         cleared,
    input  logic [15:0]         bank_rounds,
    input  logic                release_bank,
    output logic                sw_bank,
    output logic                sw_valid,
    output logic                overrun,
    output logic [15:0]         bank_count,
    output logic                bank_event,
    input  logic                win_rd,
    input  logic [7:0]          win_addr,
    output logic                win_done,
    output logic [31:0]         win_data,
    output logic                win_err
);

    logic [1:0]       men;
    logic [1:0]       wen;
    logic [1:0]       ren;
    logic [1:0][7:0]  addr;
    logic [1:0][31:0] din;
    logic [1:0][31:0] dout;

    correlator_dump #(
        .LANES  (26),
        .PHASES (78),
        .WIDTH  (22)
    ) u_dump (
        .clk          (clk),
        .rst_n        (rst_n),
        .take         (take),
        .pass         (pass),
        .acc_i        (acc_i),
        .acc_q        (acc_q),
        .clear        (clear),
        .cleared      (cleared),
        .bank_rounds  (bank_rounds),
        .release_bank (release_bank),
        .sw_bank      (sw_bank),
        .sw_valid     (sw_valid),
        .overrun      (overrun),
        .bank_count   (bank_count),
        .bank_event   (bank_event),
        .win_rd       (win_rd),
        .win_addr     (win_addr),
        .win_done     (win_done),
        .win_data     (win_data),
        .win_err      (win_err),
        .corr0_men    (men[0]),
        .corr0_wen    (wen[0]),
        .corr0_ren    (ren[0]),
        .corr0_addr   (addr[0]),
        .corr0_din    (din[0]),
        .corr0_dout   (dout[0]),
        .corr1_men    (men[1]),
        .corr1_wen    (wen[1]),
        .corr1_ren    (ren[1]),
        .corr1_addr   (addr[1]),
        .corr1_din    (din[1]),
        .corr1_dout   (dout[1])
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic [31:0] words [256];

        always_ff @(posedge clk) begin
            if (men[b] & wen[b]) begin
                words[addr[b]] <= din[b];
                if (ren[b]) begin
                    dout[b] <= din[b];
                end
            end else if (men[b] & ren[b]) begin
                dout[b] <= words[addr[b]];
            end
        end
    end

endmodule
