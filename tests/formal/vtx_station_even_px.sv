module vtx_station_even_px (
    input logic        clk,
    input logic        rst_n,
    input logic        in_valid,
    input logic [1:0]  in_view,
    input logic [9:0]  in_strip,
    input logic [4:0]  in_charge,
    input logic [5:0]  in_time,
    input logic [3:0]  cfg_strip_tol,
    input logic [2:0]  cfg_time_win,
    input logic [5:0]  cfg_q_ratio,
    input logic [3:0]  cfg_search_depth,
    input logic [7:0]  cfg_expiry,
    input logic        tick,
    input logic [31:0] win_rd_data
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

    logic        pt_valid;
    logic [10:0] pt_px;

    vtx_station u_station (
        .clk              (clk),
        .rst_n            (rst_n),
        .in_valid         (in_valid),
        .in_view          (in_view),
        .in_strip         (in_strip),
        .in_charge        (in_charge),
        .in_time          (in_time),
        .cfg_strip_tol    (cfg_strip_tol),
        .cfg_time_win     (cfg_time_win),
        .cfg_q_ratio      (cfg_q_ratio),
        .cfg_search_depth (cfg_search_depth),
        .cfg_expiry       (cfg_expiry),
        .tick             (tick),
        .win_wr_en        (),
        .win_wr_addr      (),
        .win_wr_data      (),
        .win_rd_en        (),
        .win_rd_addr      (),
        .win_rd_data      (win_rd_data),
        .pt_valid         (pt_valid),
        .pt_px            (pt_px),
        .pt_py            (),
        .pt_t             (),
        .ev_queue_drop    (),
        .ev_point         ()
    );

    // any cluster and window word, in every cycle
    always_comb begin
        if (started) begin
            assert (!u_station.point_px[0]);
            assert (!pt_px[0]);
        end
    end

endmodule
