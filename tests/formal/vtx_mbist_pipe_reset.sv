module vtx_mbist_pipe_reset (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic       link_reset,
    input logic       pipe_reset,
    input logic       hist_clear_busy,
    input logic [6:0] collar_idle,
    input logic [6:0] collar_fail
);

    // the first reset starts every trace, functional mode only
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    logic        rst_core_n;
    logic        rst_pipe_n;
    logic        pipe_ready;
    logic        bist_reset;
    logic [15:0] cmd_strip_a;
    logic [15:0] cmd_win0_win1;
    logic [15:0] cmd_win1_trk;
    logic        trk_bist_en;
    logic        trk_bist_men;
    logic        trk_bist_read;

    // the receiver clock has no part in rst_pipe_n
    vtx_reset_ctrl u_reset (
        .clk             (clk),
        .rx_clk          (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .link_reset      (link_reset),
        .pipe_reset      (pipe_reset),
        .bist_reset      (bist_reset),
        .hist_clear_busy (hist_clear_busy),
        .rst_core_n      (rst_core_n),
        .rst_pipe_n      (rst_pipe_n),
        .rst_link_n      (),
        .rst_rx_n        (),
        .pipe_ready      (pipe_ready),
        .ready           (),
        .tick            ()
    );

    vtx_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .start       (start),
        .pipe_reset  (pipe_reset),
        .pipe_ready  (pipe_ready),
        .bist_reset  (bist_reset),
        .cmd_strip_a (cmd_strip_a),
        .cmd_strip_b (),
        .collar_idle (collar_idle),
        .collar_fail (collar_fail),
        .busy        (),
        .done        (),
        .result      ()
    );

    // strip A collars of u_win0, u_win1 and u_trk, in branch order
    vtx_mbist_collar #(
        .WIDTH      (32),
        .ADDR_WIDTH (8)
    ) u_win0_collar (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .cmd_in      (cmd_strip_a),
        .cmd_out     (cmd_win0_win1),
        .bist_en     (),
        .bist_men    (),
        .bist_wen    (),
        .bist_ren    (),
        .bist_addr   (),
        .bist_din    (),
        .bist_read   (),
        .func_enable (1'b0),
        .read_data   ('0),
        .idle        (),
        .fail        ()
    );

    vtx_mbist_collar #(
        .WIDTH      (32),
        .ADDR_WIDTH (8)
    ) u_win1_collar (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .cmd_in      (cmd_win0_win1),
        .cmd_out     (cmd_win1_trk),
        .bist_en     (),
        .bist_men    (),
        .bist_wen    (),
        .bist_ren    (),
        .bist_addr   (),
        .bist_din    (),
        .bist_read   (),
        .func_enable (1'b0),
        .read_data   ('0),
        .idle        (),
        .fail        ()
    );

    vtx_mbist_collar #(
        .WIDTH      (64),
        .ADDR_WIDTH (8)
    ) u_trk_collar (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .cmd_in      (cmd_win1_trk),
        .cmd_out     (),
        .bist_en     (trk_bist_en),
        .bist_men    (trk_bist_men),
        .bist_wen    (),
        .bist_ren    (),
        .bist_addr   (),
        .bist_din    (),
        .bist_read   (trk_bist_read),
        .func_enable (1'b0),
        .read_data   ('0),
        .idle        (),
        .fail        ()
    );

    localparam logic [2:0] S_HOLD = 3'd1;
    localparam logic [2:0] S_ENABLE = 3'd2;
    localparam logic [2:0] S_DISABLE = 3'd4;
    localparam logic [2:0] S_DRAIN = 3'd5;
    localparam logic [2:0] S_CLEAR = 3'd6;

    // bist_reset covers the run up to the end of the drain, which outlasts the branch
    always_comb begin
        if (started) begin
            assert (u_mbist.state <= S_CLEAR);
            assert (bist_reset == (u_mbist.state >= S_HOLD && u_mbist.state <= S_DRAIN));
            if (u_mbist.state == S_ENABLE || u_mbist.state == S_DISABLE) begin
                assert (u_mbist.count <= 4'd3);
            end
            if (u_mbist.state == S_DRAIN) begin
                assert (u_mbist.count <= 4'd11);
            end
        end
    end

    // no BIST access to the track buffer outside the pipeline reset, which
    // vtx_pair_sched_even_slope assumes of its track buffer model
    always_comb begin
        if (started && rst_pipe_n) begin
            assert (!trk_bist_en);
            assert (!trk_bist_men);
            assert (!trk_bist_read);
        end
    end

endmodule
