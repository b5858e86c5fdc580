module vtx_lane_even_slope (
    input logic        clk,
    input logic        in_valid,
    input logic [63:0] in_track_a,
    input logic [63:0] in_track_b,
    input logic [15:0] cfg_par_min,
    input logic [15:0] cfg_dist_cut,
    input logic [15:0] cfg_vol_x0,
    input logic [15:0] cfg_vol_y0,
    input logic [15:0] cfg_vol_z0,
    input logic [3:0]  cfg_shift_xy,
    input logic [3:0]  cfg_shift_z
);

    import vtx_pkg::*;

    logic rst_n = 1'b0;

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
    end

    // pairs at least LANE_INTERVAL cycles apart
    logic [2:0] since_pair = 3'd7;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            since_pair <= 3'd1;
        end else if (since_pair != 3'd7) begin
            since_pair <= since_pair + 3'd1;
        end
    end

    always_comb begin
        assume (!in_valid || since_pair >= 3'(LANE_INTERVAL));
    end

    // even tx at the lane, as vtx_pair_sched_even_slope proves
    always_comb begin
        if (in_valid) begin
            assume (!in_track_a[22] && !in_track_b[22]);
        end
    end

    vtx_lane u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_track_a   (in_track_a),
        .in_track_b   (in_track_b),
        .cfg_par_min  (cfg_par_min),
        .cfg_dist_cut (cfg_dist_cut),
        .cfg_vol_x0   (cfg_vol_x0),
        .cfg_vol_y0   (cfg_vol_y0),
        .cfg_vol_z0   (cfg_vol_z0),
        .cfg_shift_xy (cfg_shift_xy),
        .cfg_shift_z  (cfg_shift_z),
        .scan_en      (1'b0),
        .scan_in      (4'd0),
        .out_valid    (),
        .out_reason   (),
        .out_bin      (),
        .scan_out     ()
    );

    // Multiplier c is used at offsets 2 and 3 only. Below bit 9 its accumulator
    // row meets only zeros in the first level of the tree, so while bit 3 of that
    // row is 0 the mutant's carry in bit 4 of the third level is 0 as well.
    always_comb begin
        if (rst_n && (u_lane.valid[2] || u_lane.valid[3])) begin
            assert (!u_lane.mul_c_add[3]);
        end
    end

endmodule
