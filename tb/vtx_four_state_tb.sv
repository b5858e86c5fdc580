`timescale 1ns/1ps

module vtx_four_state_tb;

    localparam int LINK_DEPTH = 1 << 16;
    localparam int BINS = 4096;
    localparam int FRAME_BYTES = 4 + 2 * BINS;
    localparam real PERIOD_NS = 8.333;
    localparam real SPI_HALF_NS = 50.0;
    localparam real RESET_NS = 100.0;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] FRAME_NUM = 7'h05;

    // Inputs stay unknown until 10 ns, as at power-up. A flop whose
    // asynchronous reset is already low at time zero sees no edge in
    // simulation, so driving the pads from time zero would hide the reset.
    logic clk;
    logic rst_n;
    logic rx_clk;
    logic rx_valid;
    logic [11:0] rx_data;
    wire tx_clk;
    wire tx_valid;
    wire [7:0] tx_data;
    logic spi_sclk;
    logic spi_cs_n;
    logic spi_mosi;
    wire spi_miso;
    wire frame_ready;
    logic test_mode;
    logic scan_en;

    initial begin
        #(10.0);
        clk = 1'b0;
        rst_n = 1'b1;
        rx_clk = 1'b0;
        rx_valid = 1'b0;
        rx_data = '0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
    end

    vtx_chip dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rx_clk      (rx_clk),
        .rx_valid    (rx_valid),
        .rx_data     (rx_data),
        .tx_clk      (tx_clk),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .frame_ready (frame_ready),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("FOUR-STATE FAIL %0.3f us %s", $realtime / 1000.0, text);
        end
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL %0d errors", errors);
        end
        $finish;
    endtask

    // clocks
    longint cycle = 0;

    initial begin
        #(11.0);
        forever begin
            clk = 1'b1;
            cycle++;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
            #(PERIOD_NS / 2.0);
        end
    end

    initial begin
        #(13.217);
        forever begin
            rx_clk = 1'b1;
            #(10.0);
            rx_clk = 1'b0;
            #(10.0);
        end
    end

    // outputs after reset
    wire [11:0] outputs = {tx_clk, tx_valid, tx_data, spi_miso, frame_ready};
    bit checking = 1'b0;
    int unknown_reports = 0;

    function automatic void check_outputs(string when);
        if (checking && $isunknown(outputs)) begin
            unknown_reports++;
            if (unknown_reports <= 8) begin
                fail($sformatf("%s: an output is unknown (tx_clk %b tx_valid %b tx_data %b spi_miso %b frame_ready %b)",
                               when, tx_clk, tx_valid, tx_data, spi_miso, frame_ready));
            end
        end
    endfunction

    always @(outputs) begin
        check_outputs("output change");
    end

    always @(posedge clk or negedge clk) begin
        check_outputs("clk edge");
    end

    // spi master, mode 0
    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                             output logic [15:0] value);
        logic [31:0] bits;
        int total;
        total = read ? 32 : 24;
        bits = read ? {1'b1, address, 24'h0} : {1'b0, address, data, 8'h0};
        value = '0;
        #(200.0);
        spi_mosi = bits[31];
        spi_cs_n = 1'b0;
        #(SPI_HALF_NS);
        for (int i = 0; i < total; i++) begin
            spi_sclk = 1'b1;
            if (read && i >= 16) begin
                value = {value[14:0], spi_miso};
            end
            #(SPI_HALF_NS);
            spi_sclk = 1'b0;
            if (i + 1 < total) begin
                spi_mosi = bits[30-i];
            end
            #(SPI_HALF_NS);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] unused;
        spi_frame(1'b0, address, data, unused);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
        spi_frame(1'b1, address, 16'h0, value);
        if ($isunknown(value)) begin
            fail($sformatf("register 0x%02h reads %b", address, value));
        end
    endtask

    // case files
    logic [47:0] link_mem [0:LINK_DEPTH-1];
    logic [31:0] info_mem [0:15];
    logic [31:0] regs_mem [0:255];
    logic [15:0] hist_mem [0:BINS-1];

    task automatic load_case(string name);
        string path;
        for (int i = 0; i < LINK_DEPTH; i++) begin
            link_mem[i] = {4'hF, 44'h0};
        end
        info_mem[0] = '0;
        regs_mem[0] = '1;
        path = {"tests/cases/", name};
        $readmemh({path, "_link.hex"}, link_mem);
        $readmemh({path, "_info.hex"}, info_mem);
        $readmemh({path, "_regs.hex"}, regs_mem);
        $readmemh({path, "_hist.hex"}, hist_mem, 0, BINS - 1);
        if (info_mem[0] !== 32'h5658_CA5E) begin
            fail({"cannot read the case files of ", name});
            finish_run();
        end
    endtask

    // link player, one segment of the case stream
    int link_pointer = 0;
    int link_idle = 0;
    int loop_start = 0;
    int loop_left = 0;
    bit link_playing = 1'b0;
    int clusters_sent = 0;

    task automatic link_fetch(output logic [23:0] word, output bit rise, output bit fall);
        logic [47:0] entry;
        word = '0;
        rise = 1'b0;
        fall = 1'b0;
        if (!link_playing) begin
            return;
        end
        if (link_idle > 0) begin
            link_idle--;
            return;
        end
        forever begin
            entry = link_mem[link_pointer];
            case (entry[47:44])
                4'h0, 4'h2, 4'h3: begin
                    word = entry[23:0];
                    rise = entry[47:44] != 4'h3;
                    fall = entry[47:44] != 4'h2;
                    link_idle = int'(entry[43:24]);
                    link_pointer++;
                    clusters_sent++;
                    return;
                end
                4'h1: begin
                    link_idle = int'(entry[43:24]) - 1;
                    link_pointer++;
                    return;
                end
                4'h4: begin
                    loop_left = int'(entry[43:24]);
                    link_pointer++;
                    loop_start = link_pointer;
                end
                4'h5: begin
                    loop_left--;
                    if (loop_left > 0) begin
                        link_pointer = loop_start;
                    end else begin
                        link_pointer++;
                    end
                end
                4'hE: begin
                    link_pointer++;
                    link_playing = 1'b0;
                    return;
                end
                default: begin
                    link_playing = 1'b0;
                    fail("link stream read past its end");
                    return;
                end
            endcase
        end
    endtask

    initial begin
        logic [23:0] word;
        bit rise;
        bit fall;
        forever begin
            @(negedge rx_clk);
            #(5.0);
            link_fetch(word, rise, fall);
            rx_valid = rise;
            rx_data = word[11:0];
            @(posedge rx_clk);
            #(5.0);
            rx_valid = fall;
            rx_data = word[23:12];
        end
    end

    // output stream, frame 0 only
    int frame_bytes = 0;
    bit frame_seen = 1'b0;
    logic [7:0] header [0:3];
    logic [15:0] bin_values [0:BINS-1];

    always @(posedge tx_clk) begin
        if (checking && tx_valid === 1'b1 && !frame_seen) begin
            if (frame_bytes < 4) begin
                header[frame_bytes] = tx_data;
            end else if (frame_bytes[0] == 1'b0) begin
                bin_values[(frame_bytes-4)/2][7:0] = tx_data;
            end else begin
                bin_values[(frame_bytes-4)/2][15:8] = tx_data;
            end
            frame_bytes++;
            if (frame_bytes == FRAME_BYTES) begin
                frame_seen = 1'b1;
            end
        end else if (checking && frame_bytes != 0 && !frame_seen) begin
            fail($sformatf("frame 0 ended after %0d bytes", frame_bytes));
            frame_seen = 1'b1;
        end
    end

    task automatic check_frame();
        int unknown;
        int wrong;
        int filled;
        int hits;
        unknown = 0;
        wrong = 0;
        filled = 0;
        hits = 0;
        if (header[0] !== 8'hA5 || {header[2], header[1]} !== 16'd0 || $isunknown(header[3])) begin
            fail($sformatf("frame 0 header %h %h %h %h", header[0], header[1], header[2], header[3]));
        end
        for (int i = 0; i < BINS; i++) begin
            if ($isunknown(bin_values[i])) begin
                unknown++;
                if (unknown <= 4) begin
                    fail($sformatf("frame 0 bin %0d reads %b", i, bin_values[i]));
                end
            end else begin
                if (bin_values[i] != 0) begin
                    filled++;
                    hits += bin_values[i];
                end
                if (bin_values[i] !== hist_mem[i]) begin
                    wrong++;
                end
            end
        end
        if (unknown > 4) begin
            fail($sformatf("%0d bins of frame 0 are unknown", unknown));
        end
        if (wrong != 0) begin
            fail($sformatf("%0d known bins of frame 0 differ from the model", wrong));
        end
        if (hits == 0) begin
            fail("frame 0 holds no hit, so its bins were never written by an update");
        end
        $display("frame 0: %0d clusters sent, %0d bins filled, %0d hits, %0d unknown bins", clusters_sent, filled, hits,
                 unknown);
    endtask

    initial begin
        logic [15:0] value;
        realtime start;
        load_case("exact");

        // unknown start, then the shortest reset with every clock running
        #(400.0);
        rst_n = 1'b0;
        #(RESET_NS);
        checking = 1'b1;
        check_outputs("end of reset");
        rst_n = 1'b1;
        #(2000.0);

        reg_read(ID, value);
        if (value !== 16'h5658) begin
            fail($sformatf("ID reads 0x%04h", value));
        end

        reg_write(CONTROL, 16'h0002);
        for (int i = 0; i < 256 && regs_mem[i] !== '1; i++) begin
            reg_write(regs_mem[i][22:16], regs_mem[i][15:0]);
        end
        reg_write(CONTROL, 16'h0000);

        start = $realtime;
        value = '0;
        while (value[0] !== 1'b1 && $realtime - start < 30000.0) begin
            reg_read(STATUS, value);
        end
        if (value[0] !== 1'b1) begin
            fail("STATUS.ready did not rise");
            finish_run();
        end

        // one segment of clusters, then frame 0 on the stream
        link_playing = 1'b1;
        wait (!link_playing);
        start = $realtime;
        while (!frame_seen && $realtime - start < 400000.0) begin
            @(posedge clk);
        end
        if (!frame_seen) begin
            fail("frame 0 was not sent");
            finish_run();
        end
        check_frame();
        #(1000.0);
        if (frame_ready !== 1'b1) begin
            fail("frame_ready is not high after frame 0");
        end
        reg_read(FRAME_NUM, value);
        $display("output checks: %0d unknown reports, FRAME_NUM %0d, %0d cycles", unknown_reports, value, cycle);
        finish_run();
    end

    // watchdog
    initial begin
        #(2000000.0);
        fail("watchdog");
        finish_run();
    end

endmodule
