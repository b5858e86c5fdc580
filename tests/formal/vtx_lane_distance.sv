module vtx_lane_distance (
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

    logic rst_n = 1'b0;

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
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

    // The squared distance as the mutant of its enable keeps it, cleared at
    // offset 22 and loaded in every other cycle. Its product differs from the
    // lane's multiplier s only in the addend, so it is formed from that one.
    logic        [23:0] distance_always;
    logic signed [24:0] product_always;

    assign product_always = u_lane.mul_s - 25'(u_lane.distance2) + 25'(distance_always);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_always <= '0;
        end else if (u_lane.valid[22]) begin
            distance_always <= '0;
        end else begin
            distance_always <= product_always[23:0];
        end
    end

    // The distance cut reads the sum at offset 26 only, and the chip takes
    // out_reason only with out_valid, one cycle later.
    always_comb begin
        if (rst_n && u_lane.valid[26]) begin
            assert (u_lane.distance2 == distance_always);
        end
    end

endmodule
