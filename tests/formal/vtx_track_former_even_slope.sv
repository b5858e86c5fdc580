module vtx_track_former_even_slope (
    input logic        clk,
    input logic        rst_n,
    input logic        pt0_valid,
    input logic [10:0] pt0_px,
    input logic [10:0] pt0_py,
    input logic [5:0]  pt0_t,
    input logic        pt1_valid,
    input logic [10:0] pt1_px,
    input logic [10:0] pt1_py,
    input logic [5:0]  pt1_t,
    input logic [2:0]  cfg_track_win,
    input logic [7:0]  cfg_expiry,
    input logic        tick
);

    // the first reset starts every trace
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // even point x, as vtx_station_even_px proves for both stations
    always_comb begin
        if (pt0_valid) begin
            assume (!pt0_px[0]);
        end
        if (pt1_valid) begin
            assume (!pt1_px[0]);
        end
    end

    logic        trk_valid;
    logic [63:0] trk_data;

    vtx_track_former u_track (
        .clk           (clk),
        .rst_n         (rst_n),
        .pt0_valid     (pt0_valid),
        .pt0_px        (pt0_px),
        .pt0_py        (pt0_py),
        .pt0_t         (pt0_t),
        .pt1_valid     (pt1_valid),
        .pt1_px        (pt1_px),
        .pt1_py        (pt1_py),
        .pt1_t         (pt1_t),
        .cfg_track_win (cfg_track_win),
        .cfg_expiry    (cfg_expiry),
        .tick          (tick),
        .trk_valid     (trk_valid),
        .trk_data      (trk_data),
        .ev_unmatched  (),
        .ev_steep      (),
        .ev_track      ()
    );

    // every stored point keeps an even x, since unmatched points can wait in the lists for any time
    always_comb begin
        if (started) begin
            for (int e = 0; e < 2; e++) begin
                assert (!u_track.buffer_point[e][0]);
            end
            assert (!u_track.cur_point[0]);
            assert (!u_track.upd_point[0]);
            for (int l = 0; l < 2; l++) begin
                for (int i = 0; i < 4; i++) begin
                    assert (!u_track.list_point[l][i][0]);
                end
            end
            assert (!u_track.pair_near[0]);
            assert (!u_track.pair_far[0]);
            assert (!u_track.slope_x[0]);
            assert (!u_track.mag_tx[0]);
            assert (!u_track.square_tx[0]);
        end
    end

    // tx bit 0 is track word bit 22, which the pair scheduler proof assumes
    always_comb begin
        if (started) begin
            assert (!trk_data[22]);
        end
    end

endmodule
