module vtx_mbist_pass (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic       pipe_reset,
    input logic       pipe_ready,
    input logic [6:0] collar_idle,
    input logic [6:0] collar_fail
);

    logic [15:0] cmd_strip_a;
    logic [15:0] cmd_strip_b;

    vtx_mbist u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .pipe_reset  (pipe_reset),
        .pipe_ready  (pipe_ready),
        .bist_reset  (),
        .cmd_strip_a (cmd_strip_a),
        .cmd_strip_b (cmd_strip_b),
        .collar_idle (collar_idle),
        .collar_fail (collar_fail),
        .busy        (),
        .done        (),
        .result      ()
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

    // set where S_ENABLE writes pass, cleared by rst_n as pass is
    localparam logic [2:0] S_ENABLE = 3'd2;
    localparam logic [2:0] S_MARCH = 3'd3;

    logic pass_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_written <= 1'b0;
        end else if (u_mbist.state == S_ENABLE && u_mbist.count == 4'd3) begin
            pass_written <= 1'b1;
        end
    end

    // pass is read in S_MARCH, and the collars use its command bit only with
    // the memory enable set, so the reset value of pass never reaches them
    always_comb begin
        if (started && rst_n) begin
            assert (u_mbist.state != S_MARCH || pass_written);
            assert (!cmd_strip_a[13] || pass_written);
            assert (!cmd_strip_b[13] || pass_written);
        end
    end

endmodule
