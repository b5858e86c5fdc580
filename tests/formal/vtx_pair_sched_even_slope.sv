module vtx_pair_sched_even_slope (
    input logic        clk,
    input logic        rst_n,
    input logic        trk_valid,
    input logic [63:0] trk_data,
    input logic [2:0]  cfg_pair_win,
    input logic [7:0]  cfg_expiry,
    input logic        tick,
    input logic        hist_room,
    input logic [63:0] free_read_data,
    input logic        free_macro_out,
    input logic        bist_write,
    input logic        bist_read,
    input logic [7:0]  bist_addr,
    input logic        bist_data
);

    import vtx_pkg::*;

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

    // even tx from the track former, as vtx_track_former_even_slope proves
    always_comb begin
        if (trk_valid) begin
            assume (!trk_data[22]);
        end
    end

    logic                tb_req_en;
    logic                tb_req_we;
    logic [7:0]          tb_req_addr;
    logic [63:0]         tb_req_wdata;
    logic [63:0]         tb_rd_data;
    logic [LANES-1:0]    lane_valid;
    logic [LANES*64-1:0] lane_track_a;
    logic [LANES*64-1:0] lane_track_b;

    vtx_pair_sched u_sched (
        .clk          (clk),
        .rst_n        (rst_n),
        .trk_valid    (trk_valid),
        .trk_data     (trk_data),
        .cfg_pair_win (cfg_pair_win),
        .cfg_expiry   (cfg_expiry),
        .tick         (tick),
        .hist_room    (hist_room),
        .tb_req_en    (tb_req_en),
        .tb_req_we    (tb_req_we),
        .tb_req_addr  (tb_req_addr),
        .tb_req_wdata (tb_req_wdata),
        .tb_rd_data   (tb_rd_data),
        .lane_valid   (lane_valid),
        .lane_track_a (lane_track_a),
        .lane_track_b (lane_track_b),
        .ev_shed      (),
        .ev_accepted  (),
        .ev_pairs     ()
    );

    // track buffer bit 22 in functional mode, other read bits free
    // contents start unknown, and BIST may write or read any word while the
    // pipeline is in reset but never outside it (vtx_mbist_pipe_reset)
    logic buffer_bit [256];
    logic read_out;
    logic read_pending;
    logic read_word;

    always_ff @(posedge clk) begin
        if (tb_req_en && tb_req_we) begin
            buffer_bit[tb_req_addr] <= tb_req_wdata[22];
        end else if (!rst_n && bist_write) begin
            buffer_bit[bist_addr] <= bist_data;
        end
    end

    // the macro output is known only after a read, and the gated read
    // register loads in the cycle after a read
    always_ff @(posedge clk) begin
        if (tb_req_en && !tb_req_we) begin
            read_out <= buffer_bit[tb_req_addr];
        end else begin
            read_out <= free_macro_out;
        end
        read_pending <= (tb_req_en && !tb_req_we) || (!rst_n && bist_read);
        if (read_pending) begin
            read_word <= read_out;
        end
    end

    assign tb_rd_data = {free_read_data[63:23], read_word, free_read_data[21:0]};

    // tracks accepted since the reset, held at 15
    logic [3:0] accepted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted <= '0;
        end else if (u_sched.accept && accepted != 4'd15) begin
            accepted <= accepted + 4'd1;
        end
    end

    // track words held in the scheduler
    always_comb begin
        if (started) begin
            for (int i = 0; i < 4; i++) begin
                assert (!u_sched.queue[i][22]);
            end
            assert (!tb_req_wdata[22]);
            for (int i = 0; i < LANES; i++) begin
                assert (!u_sched.track_a[i][22]);
            end
        end
    end

    // partner k of the current track is the one accepted k + 1 tracks
    // earlier, at base_addr - k - 1, and recent and pending entries name
    // only tracks accepted since the reset, whose words are even
    always_comb begin
        if (started) begin
            if (tb_req_en && tb_req_we) begin
                assert (accepted != 4'd0);
                assert (tb_req_addr == u_sched.write_addr - 8'd1);
            end
            if (accepted != 4'd0) begin
                assert (u_sched.base_addr == u_sched.write_addr - 8'd1);
            end
            for (int k = 0; k < 8; k++) begin
                if (u_sched.recent_alive[k]) begin
                    assert (5'(k) < 5'(accepted));
                end
                if (u_sched.pending[k]) begin
                    assert (5'(k) + 5'd1 < 5'(accepted));
                end
            end
            for (int j = 0; j < 9; j++) begin
                if (5'(j) < 5'(accepted) && !(j == 0 && tb_req_en && tb_req_we)) begin
                    assert (!buffer_bit[8'(u_sched.write_addr - 8'(j + 1))]);
                end
            end
        end
    end

    // partner reads: request, macro, read register
    always_comb begin
        if (started) begin
            assert (u_sched.issue_valid[0] == (tb_req_en && !tb_req_we));
            if (u_sched.issue_valid[0]) begin
                assert (!buffer_bit[tb_req_addr]);
            end
            if (u_sched.issue_valid[1]) begin
                assert (read_pending);
                assert (!read_out);
            end
            if (u_sched.issue_valid[2]) begin
                assert (!read_word);
            end
        end
    end

    // track words to the lanes, which vtx_lane_even_slope assumes
    always_comb begin
        if (started) begin
            for (int i = 0; i < LANES; i++) begin
                if (lane_valid[i]) begin
                    assert (!lane_track_a[64*i + 22]);
                    assert (!lane_track_b[64*i + 22]);
                end
            end
        end
    end

endmodule
