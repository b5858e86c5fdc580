module vtx_lane_parallel (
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

    // PAR_MIN held, any value
    logic [15:0] par_min_before;

    always_ff @(posedge clk) begin
        par_min_before <= cfg_par_min;
    end

    always_comb begin
        if (rst_n) begin
            assume (cfg_par_min == par_min_before);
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

    // The parallel test loaded in every cycle, as the mutant of its enable does.
    // Only offset 8 reads the flag, so the lane is unchanged while both agree there.
    logic parallel_always;

    always_ff @(posedge clk) begin
        parallel_always <= u_lane.denominator[27:8] < {4'd0, u_lane.par_threshold};
    end

    always_comb begin
        if (rst_n && u_lane.valid[8]) begin
            assert (u_lane.parallel == parallel_always);
        end
    end

endmodule
