module vtx_hist_bank_read (
    input logic                      clk,
    input logic [vtx_pkg::LANES-1:0] upd_valid,
    input logic [vtx_pkg::LANES*9-1:0] upd_word,
    input logic [vtx_pkg::LANES*2-1:0] upd_inc_lo,
    input logic [vtx_pkg::LANES*2-1:0] upd_inc_hi,
    input logic                      sweep_req,
    input logic [8:0]                sweep_word,
    input logic [31:0]               rd_data
);

    import vtx_pkg::*;

    logic rst_n = 1'b0;

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
    end

    logic req_en;
    logic req_we;

    vtx_hist_bank u_bank (
        .clk              (clk),
        .rst_n            (rst_n),
        .upd_valid        (upd_valid),
        .upd_word         (upd_word),
        .upd_inc_lo       (upd_inc_lo),
        .upd_inc_hi       (upd_inc_hi),
        .room             (),
        .clear_busy       (),
        .ev_bank_overflow (),
        .flag_saturated   (),
        .sweep_req        (sweep_req),
        .sweep_word       (sweep_word),
        .sweep_valid      (),
        .sweep_data       (),
        .req_en           (req_en),
        .req_we           (req_we),
        .req_addr         (),
        .req_wdata        (),
        .rd_data          (rd_data)
    );

    // input rules of the bank
    always_comb begin
        if (rst_n) begin
            assume (!(u_bank.clear_busy && (|upd_valid || sweep_req)));
            assume (!sweep_req || u_bank.sweep_wait == 3'd0);
            assume (!(|(u_bank.pending & upd_valid)));
        end
    end

    // read_pending of the macro wrapper, and the cycle after it in which the
    // gated read register holds the new word
    logic read_pending;
    logic read_loaded;

    always_ff @(posedge clk) begin
        read_pending <= rst_n && req_en && !req_we;
        read_loaded <= read_pending;
    end

    // rd_data is used only in S2 (merge, sweep and saturation flag), so a read
    // register loaded in every cycle gives the same words there
    always_comb begin
        if (rst_n && u_bank.s2_valid) begin
            assert (read_loaded);
        end
    end

endmodule
