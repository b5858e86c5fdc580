module vtx_hist_bank_credit (
    input logic                    clk,
    input logic [vtx_pkg::LANES-1:0] lane_want,
    input logic [vtx_pkg::LANES-1:0] lane_here,
    input logic [vtx_pkg::LANES-1:0] lane_high,
    input logic [vtx_pkg::LANES*9-1:0] lane_word,
    input logic                    other_room,
    input logic                    sweep_req,
    input logic [8:0]              sweep_word,
    input logic [31:0]             rd_data
);

    import vtx_pkg::*;

    // commit to bank input: 3 cycles in the scheduler, 1 into the lane, the lane, 1 in the crossbar
    localparam int FLIGHT = 4 + LANE_LATENCY;
    localparam int CREDIT_WINDOW = LANE_LATENCY + 12;
    localparam int IN_FLIGHT = LANES * ((CREDIT_WINDOW + LANE_INTERVAL - 1) / LANE_INTERVAL);
    localparam int SPILL_DEPTH = IN_FLIGHT + LANES;

    logic rst_n = 1'b0;

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
    end

    // scheduler: lane k commits in phase k while hist_room is 1
    logic [1:0]       phase;
    logic             hist_room;
    logic [LANES-1:0] commit;
    logic             room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            hist_room <= 1'b0;
        end else begin
            phase <= phase + 2'd1;
            hist_room <= room && other_room;
        end
    end

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            commit[k] = hist_room && phase == 2'(k) && lane_want[k];
        end
    end

    // scheduler stages and lane, then the crossbar register
    logic [FLIGHT-1:0]  flight [LANES];
    logic [LANES-1:0]   upd_valid;
    logic [LANES*9-1:0] upd_word;
    logic [LANES*2-1:0] upd_inc_lo;
    logic [LANES*2-1:0] upd_inc_hi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                flight[k] <= '0;
            end
            upd_valid <= '0;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                flight[k] <= {flight[k][FLIGHT-2:0], commit[k]};
                upd_valid[k] <= flight[k][FLIGHT-1] && lane_here[k];
            end
        end
    end

    // one hit per lane and cycle, since the lanes never finish in the same cycle
    always_ff @(posedge clk) begin
        for (int k = 0; k < LANES; k++) begin
            if (flight[k][FLIGHT-1]) begin
                upd_word[9*k +: 9] <= lane_word[9*k +: 9];
                upd_inc_lo[2*k +: 2] <= {1'b0, !lane_high[k]};
                upd_inc_hi[2*k +: 2] <= {1'b0, lane_high[k]};
            end
        end
    end

    logic        clear_busy;
    logic        ev_bank_overflow;
    logic        flag_saturated;
    logic        sweep_valid;
    logic [31:0] sweep_data;
    logic        req_en;
    logic        req_we;
    logic [8:0]  req_addr;
    logic [31:0] req_wdata;

    vtx_hist_bank dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .upd_valid        (upd_valid),
        .upd_word         (upd_word),
        .upd_inc_lo       (upd_inc_lo),
        .upd_inc_hi       (upd_inc_hi),
        .room             (room),
        .clear_busy       (clear_busy),
        .ev_bank_overflow (ev_bank_overflow),
        .flag_saturated   (flag_saturated),
        .sweep_req        (sweep_req),
        .sweep_word       (sweep_word),
        .sweep_valid      (sweep_valid),
        .sweep_data       (sweep_data),
        .req_en           (req_en),
        .req_we           (req_we),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .rd_data          (rd_data)
    );

    // readout: requests to one bank at least 4 cycles apart, none during the clear
    logic [1:0] sweep_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_gap <= '0;
        end else begin
            sweep_gap <= sweep_req ? 2'd3 : sweep_gap - 2'(sweep_gap != 2'd0);
        end
    end

    always_comb begin
        if (!rst_n || clear_busy || sweep_gap != 2'd0) begin
            assume (!sweep_req);
        end
    end

    // updates committed and not yet in the spill queue or the table
    logic [7:0] in_flight;

    always_comb begin
        in_flight = 8'(dut.in_valid);
        for (int k = 0; k < LANES; k++) begin
            in_flight = in_flight + 8'(upd_valid[k]);
            for (int i = 0; i < FLIGHT; i++) begin
                in_flight = in_flight + 8'(flight[k][i]);
            end
        end
    end

    always_comb begin
        if (rst_n) begin
            assert (!dut.spill_full);
            assert (dut.spill_count + in_flight <= SPILL_DEPTH - LANES);
            assert (dut.spill_any == (dut.spill_count != '0));
            assert (dut.pending == '0);
        end
    end

    // lane k carries only pairs committed in phase k
    always_comb begin
        if (rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < FLIGHT; i++) begin
                    if (flight[k][i]) begin
                        assert (phase == 2'(k + i + 1));
                    end
                end
                if (upd_valid[k]) begin
                    assert (phase == 2'(k + FLIGHT + 1));
                end
            end
        end
    end

endmodule
