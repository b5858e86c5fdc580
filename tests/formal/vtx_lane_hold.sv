module vtx_lane_hold (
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

    // ty2 held in every cycle except offset 20, as the mutant of its enable does
    logic signed [8:0] ty2_always;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ty2_always <= '0;
        end else if (!u_lane.valid[20]) begin
            ty2_always <= u_lane.hold4.ty2;
        end
    end

    // offset 21 alone reads hold5_ty2, as the slope of Py2
    always_comb begin
        if (rst_n && u_lane.valid[21]) begin
            assert (u_lane.hold5_ty2 == ty2_always);
        end
    end

    // induction steps: the offsets keep the pairs' spacing, and the copy
    // holds the pair's ty2 from offset 20
    always_comb begin
        if (rst_n) begin
            for (int n = 1; n < LANE_LATENCY - 1; n++) begin
                for (int m = n + 1; m < n + LANE_INTERVAL && m < LANE_LATENCY; m++) begin
                    assert (!(u_lane.valid[n] && u_lane.valid[m]));
                end
            end
            if (u_lane.valid[20]) begin
                assert (ty2_always == u_lane.hold4.ty2);
            end
        end
    end

endmodule
