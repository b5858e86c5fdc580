module vtx_chip_tb;

    import vtx_pkg::*;

    localparam int LINK_DEPTH = 1 << 16;
    localparam int HIST_DEPTH = 16 * 4096;
    localparam int COUNT_DEPTH = 1024;
    localparam int INFO_DEPTH = 1024;
    localparam int REGS_DEPTH = 256;
    localparam int FRAME_BYTES = 8196;
    localparam int SLOTS = 8;
    localparam int FRAME_LOG = 512;
    localparam int BINS = 4096;
    localparam int NO_CHECK = 32'h10000;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] FRAME_CLEAR = 7'h03;
    localparam logic [6:0] FRAME_LEN = 7'h04;
    localparam logic [6:0] FRAME_NUM = 7'h05;
    localparam logic [6:0] BIST_CTRL = 7'h08;
    localparam logic [6:0] BIST_RESULT = 7'h09;
    localparam logic [6:0] EXPIRY = 7'h14;
    localparam logic [6:0] COUNTER_BASE = 7'h20;

    localparam int LINK_ERR = 0;
    localparam int FIFO_DROP = 1;
    localparam int BAD_PLANE = 2;
    localparam int QUEUE_DROP = 3;
    localparam int POINTS = 4;
    localparam int UNMATCHED = 5;
    localparam int STEEP = 6;
    localparam int TRACKS = 7;
    localparam int SHED = 8;
    localparam int ACCEPTED = 9;
    localparam int PAIRS = 10;
    localparam int HITS = 11;
    localparam int PARALLEL = 12;
    localparam int DISTANCE = 13;
    localparam int OUTSIDE = 14;
    localparam int BANK_OVERFLOW = 15;

    // pads
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rx_clk = 1'b0;
    logic rx_valid = 1'b0;
    logic [11:0] rx_data = '0;
    logic tx_clk;
    logic tx_valid;
    logic [7:0] tx_data;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic frame_ready;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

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

    string test_name = "workload";
    bit verbose = 1'b0;
    real period_ns = 8.333;
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 25) begin
            $display("BENCH FAIL %0.3f us %s", $realtime / 1000.0, text);
        end
    endfunction

    // xorshift, so every run repeats exactly
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // core clock and the output phase check

    bit clk_run = 1'b1;
    longint cycle = 0;
    realtime rise_time = 0.0;
    bit tx_checking = 1'b0;
    int tx_clk_stalls = 0;
    logic [9:0] tx_before;
    logic [9:0] tx_after;

    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) begin
            period_ns = text.atoreal();
        end
        if ($value$plusargs("test=%s", text)) begin
            test_name = text;
        end
        verbose = $test$plusargs("verbose");
        #(1.0);
        forever begin
            if (clk_run) begin
                tx_before = {tx_clk, tx_valid, tx_data};
                rise_time = $realtime;
                clk = 1'b1;
                cycle = cycle + 1;
                #(period_ns / 4.0);
                tx_after = {tx_clk, tx_valid, tx_data};
                check_tx_edge();
                check_ready_hold();
                #(period_ns / 4.0);
                clk = 1'b0;
                #(period_ns / 2.0);
            end else begin
                #(period_ns);
            end
        end
    end

    function automatic void check_tx_edge();
        if (!tx_checking || !rst_n) begin
            return;
        end
        if (tx_after[8:0] != tx_before[8:0] && !(tx_before[9] && !tx_after[9])) begin
            fail("tx_data or tx_valid changed on a clk edge where tx_clk did not fall");
        end
        if (tx_after[9] == tx_before[9]) begin
            tx_clk_stalls++;
            if (tx_clk_stalls == 1) begin
                fail("tx_clk did not toggle on a clk edge while rst_n is high");
            end
        end
    endfunction

    always @(tx_data or tx_valid) begin
        if (tx_checking && rst_n && $realtime != rise_time) begin
            fail("tx_data or tx_valid changed away from a clk rising edge");
        end
    end

    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset_seen && rst_n && $isunknown(frame_ready)) begin
            fail("frame_ready is unknown after reset");
        end
    end

    // the constraints time frame_ready over two clk cycles, so every level lasts at least two
    logic ready_level = 1'b0;
    longint ready_change_cycle = 0;

    function automatic void check_ready_hold();
        if (!rst_n || !reset_seen) begin
            ready_level = frame_ready;
            ready_change_cycle = 0;
        end else if (frame_ready !== ready_level) begin
            if (ready_change_cycle != 0 && cycle - ready_change_cycle < 2) begin
                fail($sformatf("frame_ready changed again %0d clk cycle after its last change",
                               cycle - ready_change_cycle));
            end
            ready_level = frame_ready;
            ready_change_cycle = cycle;
        end
    endfunction

    // the constraints time the release of the spi shift logic to the first
    // falling sclk edge after a rising one, at least 15 ns after spi_cs_n falls
    realtime cs_fall_time = 0.0;
    bit sclk_rose_in_frame = 1'b0;

    always @(negedge spi_cs_n) begin
        cs_fall_time = $realtime;
        sclk_rose_in_frame = 1'b0;
    end

    always @(posedge spi_sclk) begin
        if (spi_cs_n === 1'b0) begin
            if (!sclk_rose_in_frame && $realtime - cs_fall_time < 15.0) begin
                fail("spi_sclk rose less than 15 ns after spi_cs_n fell");
            end
            sclk_rose_in_frame = 1'b1;
        end
    end

    always @(negedge spi_sclk) begin
        if (spi_cs_n === 1'b0 && !sclk_rose_in_frame) begin
            fail("spi_sclk fell before its first rising edge of the frame");
        end
    end

    // link clock, 50 MHz less 50 ppm, with an odd phase

    real rx_high_ns = 10.000;
    real rx_low_ns = 10.001;
    bit rx_run = 1'b1;

    initial begin
        #(3.217);
        forever begin
            if (rx_run) begin
                rx_clk = 1'b1;
                #(rx_high_ns);
                rx_clk = 1'b0;
                #(rx_low_ns);
            end else begin
                #(rx_high_ns + rx_low_ns);
            end
        end
    end

    // link driver

    logic [47:0] link_mem [0:LINK_DEPTH-1];
    int link_pointer = 0;
    bit link_playing = 1'b0;
    bit link_abort = 1'b0;
    int link_idle = 0;
    int link_loop_start = 0;
    int link_loop_left = 0;
    longint rx_periods = 0;
    longint probes_sent = 0;
    longint clusters_sent = 0;

    task automatic link_skip();
        while (link_mem[link_pointer][47:44] != 4'hE && link_mem[link_pointer][47:44] != 4'hF) begin
            link_pointer++;
        end
        if (link_mem[link_pointer][47:44] == 4'hE) begin
            link_pointer++;
        end
        link_idle = 0;
        link_loop_left = 0;
    endtask

    // probes or one-edge errors sent by the test itself, outside the case stream
    int direct_left = 0;
    bit direct_error = 1'b0;

    task automatic link_fetch(output logic [23:0] word, output bit rise, output bit fall);
        logic [47:0] entry;
        word = 24'(random32());
        rise = 1'b0;
        fall = 1'b0;
        if (link_abort) begin
            link_skip();
            link_abort = 1'b0;
            link_playing = 1'b0;
        end
        if (!link_playing) begin
            if (direct_left > 0) begin
                direct_left--;
                word[23:21] = 3'd6;
                rise = 1'b1;
                fall = !direct_error;
            end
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
                    if (entry[47:44] == 4'h0) begin
                        clusters_sent++;
                        if (entry[23:21] >= 3'd6) begin
                            probes_sent++;
                        end
                    end
                    return;
                end
                4'h1: begin
                    link_idle = int'(entry[43:24]) - 1;
                    link_pointer++;
                    return;
                end
                4'h4: begin
                    link_loop_left = int'(entry[43:24]);
                    link_pointer++;
                    link_loop_start = link_pointer;
                end
                4'h5: begin
                    link_loop_left--;
                    if (link_loop_left > 0) begin
                        link_pointer = link_loop_start;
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

    // low half before the rising edge, high half before the falling edge, both centred
    initial begin
        logic [23:0] word;
        bit rise;
        bit fall;
        forever begin
            @(negedge rx_clk);
            #(rx_low_ns / 2.0);
            link_fetch(word, rise, fall);
            rx_periods++;
            rx_valid = rise;
            rx_data = word[11:0];
            @(posedge rx_clk);
            #(rx_high_ns / 2.0);
            rx_valid = fall;
            rx_data = word[23:12];
        end
    end

    task automatic play_start();
        link_playing = 1'b1;
    endtask

    task automatic play_wait();
        wait (!link_playing);
    endtask

    task automatic play();
        play_start();
        play_wait();
    endtask

    task automatic play_stop();
        if (link_playing) begin
            link_abort = 1'b1;
            wait (!link_playing);
        end
    endtask

    // spi master, mode 0, 10 MHz

    real spi_half_ns = 50.0;
    realtime cs_rise_time = 0.0;
    longint probes_at_sample = 0;
    longint probes_at_last_edge = 0;
    logic [1:0] control_shadow = 2'b00;
    bit frame_clear_sent = 1'b0;

    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                             output logic [15:0] value, input int cut = 0, input real hold_ns = 60.0);
        logic [31:0] bits;
        int total;
        realtime high_time;
        total = read ? 32 : 24;
        bits = read ? {1'b1, address, 24'h0} : {1'b0, address, data, 8'h0};
        value = '0;
        high_time = $realtime - cs_rise_time;
        if (high_time < 200.0) begin
            #(200.0 - high_time);
        end
        spi_mosi = bits[31];
        spi_cs_n = 1'b0;
        #(spi_half_ns);
        for (int i = 0; i < total; i++) begin
            spi_sclk = 1'b1;
            if (i == 7) begin
                probes_at_sample = probes_sent;
            end
            if (i + 1 == total) begin
                probes_at_last_edge = probes_sent;
            end
            if (read && i >= 16) begin
                value = {value[14:0], spi_miso};
            end
            if (i + 1 == total || i + 1 == cut) begin
                if (hold_ns > spi_half_ns) begin
                    #(spi_half_ns);
                    spi_sclk = 1'b0;
                    #(hold_ns - spi_half_ns);
                end else begin
                    #(hold_ns);
                    spi_sclk = 1'b0;
                end
                spi_cs_n = 1'b1;
                spi_mosi = 1'b0;
                cs_rise_time = $realtime;
                break;
            end
            #(spi_half_ns);
            spi_sclk = 1'b0;
            spi_mosi = bits[30-i];
            #(spi_half_ns);
        end
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] data, input real hold_ns = 60.0);
        logic [15:0] unused;
        if (address == FRAME_CLEAR && data[0]) begin
            frame_clear_sent = 1'b1;
        end
        spi_frame(1'b0, address, data, unused, 0, hold_ns);
        if (address == CONTROL) begin
            control_shadow = data[1:0];
        end
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
        spi_frame(1'b1, address, 16'h0, value);
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        reg_read(address, value);
        if (value != expected) begin
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
        end
    endtask

    always @(posedge clk) begin
        if (reset_seen && spi_cs_n && ($realtime - cs_rise_time) > 40.0 && spi_miso !== 1'b0) begin
            fail("spi_miso is not low while spi_cs_n is high");
        end
    end

    // output stream monitor

    int frame_bytes = 0;
    int frames_started = 0;
    int epoch_started = 0;
    int frames_done = 0;
    int frames_aborted = 0;
    int expected_number = 0;
    longint stream_start_cycle = 0;
    logic [15:0] current_bins [0:BINS-1];
    logic [7:0] current_header [0:3];
    logic [15:0] frame_store [0:SLOTS*BINS-1];
    int frame_number [0:FRAME_LOG-1];
    int frame_flags [0:FRAME_LOG-1];
    longint frame_start [0:FRAME_LOG-1];
    longint bin_total [0:BINS-1];
    longint ready_due = -1;
    bit frame_ready_may_fall = 1'b0;

    task automatic clear_totals();
        for (int i = 0; i < BINS; i++) begin
            bin_total[i] = 0;
        end
    endtask

    function automatic void frame_complete();
        int slot;
        int index;
        index = frames_done % FRAME_LOG;
        slot = frames_done % SLOTS;
        if (current_header[0] != 8'hA5) begin
            fail($sformatf("frame %0d starts with 0x%02h", frames_done, current_header[0]));
        end
        frame_number[index] = {current_header[2], current_header[1]};
        frame_flags[index] = current_header[3];
        frame_start[index] = stream_start_cycle;
        if (frame_number[index] != expected_number) begin
            fail($sformatf("frame number %0d, expected %0d", frame_number[index], expected_number));
        end
        if (current_header[3][7:2] != 0) begin
            fail($sformatf("frame flags 0x%02h have reserved bits set", current_header[3]));
        end
        expected_number = (expected_number + 1) & 16'hFFFF;
        for (int i = 0; i < BINS; i++) begin
            frame_store[slot*BINS+i] = current_bins[i];
            bin_total[i] += current_bins[i];
        end
        ready_due = cycle + 40;
        if (verbose) begin
            $display("%0.3f us: frame %0d complete, number %0d, flags %0d, readout from cycle %0d", $realtime / 1000.0,
                     frames_done, frame_number[index], frame_flags[index], stream_start_cycle);
        end
        frames_done++;
    endfunction

    always @(posedge tx_clk or negedge rst_n) begin
        if (!rst_n) begin
            if (frame_bytes != 0) begin
                frames_aborted++;
            end
            frame_bytes = 0;
        end else if (tx_valid) begin
            if (frame_bytes == 0) begin
                stream_start_cycle = cycle;
                frames_started++;
            end
            if (frame_bytes < 4) begin
                current_header[frame_bytes] = tx_data;
            end else if (frame_bytes[0] == 1'b0) begin
                current_bins[(frame_bytes-4)/2][7:0] = tx_data;
            end else begin
                current_bins[(frame_bytes-4)/2][15:8] = tx_data;
            end
            if (frame_bytes == FRAME_BYTES - 1) begin
                frame_complete();
                frame_bytes = FRAME_BYTES;
            end else if (frame_bytes == FRAME_BYTES) begin
                fail("tx_valid stayed high after the last byte of a frame");
                frame_bytes = 1;
                stream_start_cycle = cycle;
                current_header[0] = tx_data;
            end else begin
                frame_bytes = frame_bytes + 1;
            end
        end else if (frame_bytes != 0) begin
            if (frame_bytes != FRAME_BYTES) begin
                frames_aborted++;
            end
            frame_bytes = 0;
        end
    end

    always @(posedge clk) begin
        if (ready_due >= 0 && cycle >= ready_due) begin
            ready_due = -1;
            if (rst_n && frame_ready !== 1'b1) begin
                fail("frame_ready did not rise after the last byte of a frame");
            end
        end
    end

    always @(negedge frame_ready) begin
        if (rst_n && !frame_ready_may_fall && !frame_clear_sent) begin
            fail("frame_ready fell without FRAME_CLEAR or a reset");
        end
        frame_clear_sent = 1'b0;
    end

    // case files

    logic [15:0] hist_mem [0:HIST_DEPTH-1];
    logic [19:0] count_mem [0:COUNT_DEPTH-1];
    logic [31:0] info_mem [0:INFO_DEPTH-1];
    logic [31:0] regs_mem [0:REGS_DEPTH-1];
    int frame_cycles = 16 * 4096;
    int expiry_cycles = 16 * 64;

    task automatic load_case(string name);
        string path;
        for (int i = 0; i < LINK_DEPTH; i++) begin
            link_mem[i] = {4'hF, 44'h0};
        end
        for (int i = 0; i < INFO_DEPTH; i++) begin
            info_mem[i] = '0;
        end
        regs_mem[0] = '1;
        path = {"tests/cases/", name};
        $readmemh({path, "_link.hex"}, link_mem);
        $readmemh({path, "_info.hex"}, info_mem);
        $readmemh({path, "_regs.hex"}, regs_mem);
        $readmemh({path, "_hist.hex"}, hist_mem);
        $readmemh({path, "_count.hex"}, count_mem);
        if (info_mem[0] != 32'h5658_CA5E) begin
            fail({"cannot read the case files of ", name});
            finish_run();
        end
        link_pointer = 0;
    endtask

    // resets and configuration

    longint ready_low_cycle = 0;
    int epoch_base = 0;

    task automatic wait_until(input realtime moment);
        if (moment > $realtime) begin
            #(moment - $realtime);
        end
    endtask

    task automatic hold(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic start_epoch();
        frame_ready_may_fall = 1'b1;
        expected_number = 0;
        epoch_base = frames_done;
        epoch_started = frames_started;
        clear_totals();
    endtask

    task automatic power_on();
        #(400.0);
        pulse_reset(400.0, 1'b0);
        #(2000.0);
    endtask

    task automatic wait_ready(input string what);
        logic [15:0] value;
        realtime start;
        start = $realtime;
        ready_low_cycle = cycle;
        forever begin
            reg_read(STATUS, value);
            if (value[0]) begin
                break;
            end
            ready_low_cycle = cycle;
            if ($realtime - start > 30000.0) begin
                fail({what, ": STATUS.ready did not rise"});
                break;
            end
        end
        if ($realtime - start > 14000.0) begin
            fail($sformatf("%s: STATUS.ready took %0.1f us", what, ($realtime - start) / 1000.0));
        end
        frame_ready_may_fall = 1'b0;
    endtask

    task automatic apply_regs();
        for (int i = 0; i < REGS_DEPTH && regs_mem[i] != '1; i++) begin
            reg_write(regs_mem[i][22:16], regs_mem[i][15:0]);
            if (regs_mem[i][22:16] == FRAME_LEN) begin
                frame_cycles = 16 * (regs_mem[i][15:0] < 1100 ? 1100 : int'(regs_mem[i][15:0]));
            end
            if (regs_mem[i][22:16] == EXPIRY) begin
                expiry_cycles = 16 * (regs_mem[i][7:0] == 0 ? 1 : int'(regs_mem[i][7:0]));
            end
        end
    endtask

    task automatic configure();
        reg_write(CONTROL, 16'h0002);
        start_epoch();
        apply_regs();
        reg_write(CONTROL, 16'h0000);
        wait_ready("configuration");
    endtask

    // frames

    task automatic wait_frames(input int count, input string what);
        longint limit;
        limit = cycle + longint'(count - (frames_done - epoch_base) + 1) * frame_cycles + 40000;
        while (frames_done - epoch_base < count && cycle < limit) begin
            @(posedge clk);
        end
        if (frames_done - epoch_base < count) begin
            fail($sformatf("%s: %0d of %0d frames seen", what, frames_done - epoch_base, count));
        end
    endtask

    // latest cycle at which hits of frame k may still arrive
    function automatic longint frame_deadline(input int k);
        if (frames_done > epoch_base) begin
            return frame_start[epoch_base % FRAME_LOG] + longint'(k) * frame_cycles - 300;
        end
        return ready_low_cycle + longint'(k + 1) * frame_cycles - 300;
    endfunction

    task automatic play_in_frame(input int k, input string what);
        wait_frames(k, what);
        hold(100);
        play();
        if (cycle + 600 > frame_deadline(k)) begin
            fail($sformatf("%s: segment ended too close to the end of frame %0d", what, k));
        end
    endtask

    task automatic check_frame_timing(input string what);
        for (int i = epoch_base + 1; i < frames_done; i++) begin
            if (frame_start[i % FRAME_LOG] - frame_start[(i - 1) % FRAME_LOG] != frame_cycles) begin
                fail($sformatf("%s: readouts %0d cycles apart, frame is %0d", what,
                               frame_start[i % FRAME_LOG] - frame_start[(i - 1) % FRAME_LOG], frame_cycles));
            end
        end
    endtask

    task automatic compare_bins(input int slot_base, input int expected_base, input int bin_count, input string what);
        int wrong;
        wrong = 0;
        for (int i = 0; i < bin_count; i++) begin
            if (frame_store[slot_base+i] != hist_mem[expected_base+i]) begin
                wrong++;
                if (wrong <= 4) begin
                    fail($sformatf("%s: bin %0d is %0d, model %0d", what, i, frame_store[slot_base+i],
                                   hist_mem[expected_base+i]));
                end
            end
        end
        if (wrong > 4) begin
            fail($sformatf("%s: %0d bins differ from the model", what, wrong));
        end
    endtask

    // epoch frame k against expected histogram e
    task automatic check_frame(input int k, input int e, input string what);
        int index;
        index = epoch_base + k;
        if (index >= frames_done || frames_done - index > SLOTS) begin
            fail($sformatf("%s: frame %0d is not held", what, k));
            return;
        end
        compare_bins((index % SLOTS) * BINS, e * BINS, BINS, $sformatf("%s frame %0d", what, k));
    endtask

    task automatic check_totals(input int e, input string what);
        int wrong;
        wrong = 0;
        for (int i = 0; i < BINS; i++) begin
            if (bin_total[i] != longint'(hist_mem[e*BINS+i])) begin
                wrong++;
                if (wrong <= 4) begin
                    fail($sformatf("%s: bin %0d totals %0d over the frames, model %0d", what, i, bin_total[i],
                                   hist_mem[e*BINS+i]));
                end
            end
        end
        if (wrong > 4) begin
            fail($sformatf("%s: %0d bin totals differ from the model", what, wrong));
        end
    endtask

    function automatic longint total_hits();
        longint sum;
        sum = 0;
        for (int i = 0; i < BINS; i++) begin
            sum += bin_total[i];
        end
        return sum;
    endfunction

    task automatic clear_frame_ready();
        logic [15:0] value;
        reg_read(STATUS, value);
        if (!value[1] || frame_ready !== 1'b1) begin
            fail($sformatf("STATUS 0x%04h and frame_ready %b after a frame", value, frame_ready));
        end
        reg_write(FRAME_CLEAR, 16'h0001);
        hold(20);
        reg_read(STATUS, value);
        if (value[1] || frame_ready !== 1'b0) begin
            fail($sformatf("STATUS 0x%04h and frame_ready %b after FRAME_CLEAR", value, frame_ready));
        end
    endtask

    // counters

    int counters [0:15];
    int baseline [0:15];
    string counter_names [0:15] = '{"LINK_ERR", "FIFO_DROP", "BAD_PLANE", "QUEUE_DROP", "POINTS", "UNMATCHED",
                                    "STEEP", "TRACKS", "SHED", "ACCEPTED", "PAIRS", "HITS", "PARALLEL",
                                    "DISTANCE", "OUTSIDE", "BANK_OVERFLOW"};

    task automatic read_counters();
        logic [15:0] value;
        for (int i = 0; i < 16; i++) begin
            reg_read(COUNTER_BASE + 7'(i), value);
            counters[i] = int'(value);
        end
    endtask

    task automatic zero_baseline();
        for (int i = 0; i < 16; i++) begin
            baseline[i] = 0;
        end
    endtask

    // counters less the baseline against snapshot s of the case
    task automatic check_counters(input int s, input string what);
        read_counters();
        for (int i = 0; i < 16; i++) begin
            if (count_mem[s*16+i] < NO_CHECK && counters[i] - baseline[i] != int'(count_mem[s*16+i])) begin
                fail($sformatf("%s: %s counted %0d, model %0d", what, counter_names[i], counters[i] - baseline[i],
                               count_mem[s*16+i]));
            end
        end
    endtask

    task automatic check_balance(input string what);
        if (counters[TRACKS] != counters[SHED] + counters[ACCEPTED]) begin
            fail($sformatf("%s: TRACKS %0d is not SHED %0d + ACCEPTED %0d", what, counters[TRACKS],
                           counters[SHED], counters[ACCEPTED]));
        end
        if (counters[PAIRS] != counters[HITS] + counters[PARALLEL] + counters[DISTANCE] + counters[OUTSIDE]) begin
            fail($sformatf("%s: PAIRS %0d is not the sum of the four outcomes", what, counters[PAIRS]));
        end
        if (counters[BANK_OVERFLOW] != 0) begin
            fail($sformatf("%s: BANK_OVERFLOW counted %0d", what, counters[BANK_OVERFLOW]));
        end
        if (counters[FIFO_DROP] != 0) begin
            fail($sformatf("%s: FIFO_DROP counted %0d", what, counters[FIFO_DROP]));
        end
    endtask

    // throughput over a window of whole 16-cycle periods

    int window_periods = 2500;
    real tracks_per_us = 0.0;
    real pairs_per_us = 0.0;
    real occupancy_pct = 0.0;
    int window_tracks = 0;
    int window_pairs = 0;

    // reads start on a clk edge with a fixed offset, so both samples of a counter fall on the same phase
    task automatic aligned_read(input longint start, input logic [6:0] address, output int value);
        logic [15:0] word;
        while (cycle < start) begin
            @(posedge clk);
        end
        #(2.0);
        reg_read(address, word);
        value = int'(word);
    endtask

    task automatic measure_window(input int periods, input string what);
        longint start;
        int first_tracks;
        int first_pairs;
        int last_tracks;
        int last_pairs;
        int readouts;
        real window_us;
        @(posedge clk);
        start = cycle + 16 - cycle % 16;
        readouts = frames_done;
        aligned_read(start, COUNTER_BASE + 7'(ACCEPTED), first_tracks);
        aligned_read(start + 416, COUNTER_BASE + 7'(PAIRS), first_pairs);
        aligned_read(start + 16 * longint'(periods), COUNTER_BASE + 7'(ACCEPTED), last_tracks);
        aligned_read(start + 416 + 16 * longint'(periods), COUNTER_BASE + 7'(PAIRS), last_pairs);
        if (frames_done == readouts) begin
            fail({what, ": no frame readout inside the throughput window"});
        end
        if (!link_playing) begin
            fail({what, ": the stream ended inside the throughput window"});
        end
        window_tracks = last_tracks - first_tracks;
        window_pairs = last_pairs - first_pairs;
        window_us = 16.0 * periods * period_ns / 1000.0;
        tracks_per_us = window_tracks / window_us;
        pairs_per_us = window_pairs / window_us;
        occupancy_pct = 100.0 * window_pairs * LANE_INTERVAL / (16.0 * periods * LANES);
        $display("%s: %0d tracks and %0d pairs in %0d periods of 16 cycles", what, window_tracks, window_pairs,
                 periods);
    endtask

    task automatic show_counters(input string what);
        string line;
        line = what;
        for (int i = 0; i < 16; i++) begin
            line = {line, $sformatf(" %s=%0d", counter_names[i], counters[i])};
        end
        $display("%s", line);
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    endtask

    // watchdog
    initial begin
        real limit_us;
        string text;
        limit_us = 6000.0;
        if ($value$plusargs("limit_us=%s", text)) begin
            limit_us = text.atoreal();
        end
        #(limit_us * 1000.0);
        fail("watchdog");
        finish_run();
    end

    // test bodies

    task automatic pulse_reset(input real low_ns, input bit stop_clock);
        realtime start;
        tx_checking = 1'b0;
        start = $realtime;
        rst_n = 1'b0;
        if (stop_clock) begin
            clk_run = 1'b0;
        end
        start_epoch();
        play_stop();
        #(low_ns - ($realtime - start));
        rst_n = 1'b1;
        control_shadow = 2'b00;
        if (stop_clock) begin
            clk_run = 1'b1;
        end
        reset_seen = 1'b1;
        fork
            begin
                hold(16);
                tx_clk_stalls = 0;
                tx_checking = 1'b1;
            end
        join_none
    endtask

    task automatic drain(input string what);
        longint quiet;
        quiet = cycle + 1000;
        // the first readout that starts after the pipeline is empty holds the last hits
        while (!(frames_done > epoch_base && frame_start[(frames_done - 1) % FRAME_LOG] > quiet)) begin
            if (cycle > quiet + 2 * longint'(frame_cycles) + 40000) begin
                fail({what, ": no complete frame after the traffic"});
                break;
            end
            @(posedge clk);
        end
    endtask

    task automatic check_flags(input int shed, input int saturated, input string what);
        int any;
        any = 0;
        for (int i = epoch_base; i < frames_done; i++) begin
            any |= frame_flags[i % FRAME_LOG];
        end
        if (shed >= 0 && any[0] != shed[0]) begin
            fail($sformatf("%s: shed flag %0d in the frames, expected %0d", what, any[0], shed));
        end
        if (saturated >= 0 && any[1] != saturated[0]) begin
            fail($sformatf("%s: saturation flag %0d in the frames, expected %0d", what, any[1], saturated));
        end
    endtask

    // wait for the next readout to pass the first bins, then compare them
    task automatic check_prefix(input int started, input int e, input int bin_count, input string what);
        longint limit;
        limit = cycle + frame_cycles + 20000;
        while (!(frames_started > started && (frame_bytes > 4 + 2 * bin_count || frame_bytes == 0)) && cycle < limit) begin
            @(posedge clk);
        end
        if (frames_started == started) begin
            fail({what, ": no readout"});
            return;
        end
        for (int i = 0; i < bin_count; i++) begin
            if (current_bins[i] != hist_mem[e*BINS+i]) begin
                fail($sformatf("%s: bin %0d is %0d, model %0d", what, i, current_bins[i], hist_mem[e*BINS+i]));
            end
        end
    endtask

    // a segment of the given length lands clear of the readout of the low bins and of the frame end
    task automatic wait_safe_zone(input int length, input string what);
        longint position;
        longint limit;
        limit = cycle + 2 * longint'(frame_cycles);
        forever begin
            if (frames_started > epoch_started) begin
                position = (cycle - stream_start_cycle) % frame_cycles;
                if (position >= 4700 && position + length + 1500 <= frame_cycles) begin
                    break;
                end
            end else if (cycle + length + 1500 < ready_low_cycle + frame_cycles) begin
                break;
            end
            if (cycle > limit) begin
                fail({what, ": no room for a segment inside a frame"});
                break;
            end
            @(posedge clk);
        end
    endtask

    task automatic read_some(input int mask);
        logic [15:0] value;
        for (int i = 0; i < 16; i++) begin
            if (mask[i]) begin
                reg_read(COUNTER_BASE + 7'(i), value);
                counters[i] = int'(value);
            end
        end
    endtask

    task automatic check_some(input int mask, input int s, input string what);
        read_some(mask);
        for (int i = 0; i < 16; i++) begin
            if (mask[i] && count_mem[s*16+i] < NO_CHECK && counters[i] - baseline[i] != int'(count_mem[s*16+i])) begin
                fail($sformatf("%s: %s counted %0d, model %0d", what, counter_names[i], counters[i] - baseline[i],
                               count_mem[s*16+i]));
            end
        end
    endtask

    task automatic wait_bist(input string what, input longint started);
        logic [15:0] value;
        forever begin
            reg_read(STATUS, value);
            if (!value[2]) begin
                break;
            end
            if (cycle - started > 60000) begin
                fail({what, ": BIST did not finish"});
                return;
            end
        end
        if (cycle - started > 50000) begin
            fail($sformatf("%s: BIST took %0d cycles", what, cycle - started));
        end
        if (!value[3]) begin
            fail({what, ": STATUS.bist_done is not set after the run"});
        end
        expect_reg(BIST_RESULT, 16'h0000, what);
    endtask

    // sustained full link rate

    task automatic test_workload();
        load_case("workload");
        power_on();
        configure();
        play_start();
        hold(int'(info_mem[2]));
        measure_window(int'(info_mem[1]), "workload");
        play_wait();
        drain("workload");
        zero_baseline();
        check_counters(0, "workload");
        check_balance("workload");
        if (counters[PAIRS] != 8 * counters[ACCEPTED] - 36) begin
            fail($sformatf("workload: PAIRS %0d, but %0d accepted tracks with eight partners give %0d",
                           counters[PAIRS], counters[ACCEPTED], 8 * counters[ACCEPTED] - 36));
        end
        if (total_hits() != longint'(counters[HITS])) begin
            fail($sformatf("workload: %0d counts in the frames, HITS %0d", total_hits(), counters[HITS]));
        end
        check_flags(counters[SHED] > 0, 0, "workload");
        check_frame_timing("workload");
        $display("workload: offered %0d, accepted %0d, shed %0d, hits %0d", counters[TRACKS], counters[ACCEPTED],
                 counters[SHED], counters[HITS]);
        $display("FIGURE tracks_per_us %0.4f", tracks_per_us);
        $display("FIGURE pairs_per_us %0.4f", pairs_per_us);
        $display("FIGURE lane_occupancy_pct %0.3f", occupancy_pct);
    endtask

    // bin-exact frames, one segment per frame

    task automatic test_frames(input string name);
        int segments;
        load_case(name);
        power_on();
        configure();
        segments = int'(info_mem[1]);
        for (int k = 0; k < segments; k++) begin
            play_in_frame(k, name);
        end
        wait_frames(segments, name);
        expect_reg(FRAME_NUM, 16'(segments), {name, ": FRAME_NUM after the last checked frame"});
        for (int k = 0; k < segments; k++) begin
            check_frame(k, k, name);
        end
        zero_baseline();
        check_counters(0, name);
        show_counters(name);
        check_balance(name);
        check_flags(0, 0, name);
        check_frame_timing(name);
        clear_frame_ready();
    endtask

    // hot words while the readout passes them

    task automatic test_hazard();
        load_case("hazard");
        power_on();
        configure();
        if (verbose) begin
            $display("hazard: stream from cycle %0d", cycle);
        end
        play();
        if (frames_done == epoch_base) begin
            fail("hazard: no readout while the stream ran");
        end
        drain("hazard");
        check_totals(0, "hazard");
        zero_baseline();
        check_counters(0, "hazard");
        check_balance("hazard");
        check_flags(0, 0, "hazard");
        check_frame_timing("hazard");
    endtask

    // every hit in one depth bin at full rate

    task automatic test_hotbank();
        int depth;
        load_case("hotbank");
        depth = int'(info_mem[3]);
        power_on();
        configure();
        play_start();
        hold(int'(info_mem[2]));
        measure_window(int'(info_mem[1]), "hot bank");
        if (tracks_per_us < 7.5) begin
            fail($sformatf("hot bank: %0.4f M tracks/s, below 7.5", tracks_per_us));
        end
        play_wait();
        drain("hot bank");
        zero_baseline();
        check_counters(0, "hot bank");
        check_balance("hot bank");
        if (counters[PAIRS] != 8 * counters[ACCEPTED] - 36) begin
            fail($sformatf("hot bank: PAIRS %0d for %0d accepted tracks", counters[PAIRS], counters[ACCEPTED]));
        end
        for (int i = 0; i < BINS; i++) begin
            if (bin_total[i] != 0 && i / 64 != depth) begin
                fail($sformatf("hot bank: bin %0d outside depth %0d holds %0d", i, depth, bin_total[i]));
            end
            if (bin_total[i] > longint'(hist_mem[i])) begin
                fail($sformatf("hot bank: bin %0d holds %0d, more than the %0d of every track", i, bin_total[i],
                               hist_mem[i]));
            end
        end
        if (total_hits() != longint'(counters[HITS])) begin
            fail($sformatf("hot bank: %0d counts in the frames, HITS %0d", total_hits(), counters[HITS]));
        end
        check_frame_timing("hot bank");
        check_flags(-1, 0, "hot bank");
        $display("hot bank: %0.4f M tracks/s, %0.2f%% lane occupancy", tracks_per_us, occupancy_pct);

        // one word slot at eight depths of the bank, through readouts
        for (int i = 0; i < 16; i++) begin
            baseline[i] = counters[i];
        end
        clear_totals();
        play();
        drain("hot bank conflicts");
        check_totals(1, "hot bank conflicts");
        check_counters(1, "hot bank conflicts");
        check_balance("hot bank conflicts");

        // two words of one depth at full rate, the updates of a lane round often on one word
        for (int i = 0; i < 16; i++) begin
            baseline[i] = counters[i];
        end
        clear_totals();
        play_start();
        hold(int'(info_mem[5]));
        measure_window(int'(info_mem[4]), "hot bank words");
        if (tracks_per_us < 7.5) begin
            fail($sformatf("hot bank words: %0.4f M tracks/s, below 7.5", tracks_per_us));
        end
        play_wait();
        drain("hot bank words");
        check_totals(2, "hot bank words");
        check_counters(2, "hot bank words");
        check_balance("hot bank words");
        $display("hot bank words: %0.4f M tracks/s", tracks_per_us);
    endtask

    // the crossing while clk stops and the link keeps sending

    localparam int STOP_PERIODS = 40;
    localparam int RESTART_PERIODS = 30;

    task automatic send_direct(input int periods, input bit error);
        direct_error = error;
        direct_left = periods;
        wait (direct_left == 0);
        @(negedge rx_clk);
    endtask

    task automatic test_clock_stop();
        int entries;
        int capacity;
        int top_up;
        int kept;
        int lost;
        int link_err;
        int bad_plane;
        int fifo_drop;
        int fifo_drop_first;
        int lost_total;
        logic [15:0] value;
        reg_write(CONTROL, 16'h0001);
        reg_write(CONTROL, 16'h0000);
        wait_ready("clock stop");
        read_some((1 << LINK_ERR) | (1 << FIFO_DROP) | (1 << BAD_PLANE));
        link_err = counters[LINK_ERR];
        fifo_drop = counters[FIFO_DROP];
        fifo_drop_first = fifo_drop;
        bad_plane = counters[BAD_PLANE];
        entries = 0;
        capacity = -1;
        lost_total = 0;
        // each stop starts at another fill position of the crossing
        for (int position = 0; position < 8; position++) begin
            top_up = (position - entries) & 7;
            send_direct(top_up, 1'b0);
            hold(100);
            @(posedge clk);
            #(random_range(1, 7) * 1.0);
            clk_run = 1'b0;
            send_direct(STOP_PERIODS, 1'b0);
            clk_run = 1'b1;
            send_direct(RESTART_PERIODS, 1'b1);
            hold(300);
            read_some((1 << LINK_ERR) | (1 << FIFO_DROP) | (1 << BAD_PLANE));
            kept = counters[BAD_PLANE] - bad_plane - top_up;
            lost = top_up + STOP_PERIODS + RESTART_PERIODS - (counters[BAD_PLANE] - bad_plane)
                 - (counters[LINK_ERR] - link_err);
            if (verbose) begin
                $display("clock stop at fill %0d: %0d probes kept, %0d of %0d errors, %0d lost, FIFO_DROP %0d",
                         position, kept, counters[LINK_ERR] - link_err, RESTART_PERIODS, lost,
                         counters[FIFO_DROP] - fifo_drop);
            end
            if (capacity < 0) begin
                capacity = kept;
            end
            if (kept != capacity || kept <= 0 || kept >= STOP_PERIODS) begin
                fail($sformatf("clock stop at fill %0d: %0d probes crossed, %0d at the first stop", position, kept,
                               capacity));
            end
            if (counters[LINK_ERR] - link_err > RESTART_PERIODS || counters[LINK_ERR] == link_err) begin
                fail($sformatf("clock stop at fill %0d: %0d of %0d clusters sent after the restart crossed", position,
                               counters[LINK_ERR] - link_err, RESTART_PERIODS));
            end
            if (counters[FIFO_DROP] - fifo_drop < 1 || counters[FIFO_DROP] - fifo_drop > lost) begin
                fail($sformatf("clock stop at fill %0d: FIFO_DROP counted %0d for %0d lost clusters", position,
                               counters[FIFO_DROP] - fifo_drop, lost));
            end
            if ($test$plusargs("drop_per_cluster") && counters[FIFO_DROP] - fifo_drop != lost) begin
                fail($sformatf("clock stop at fill %0d: FIFO_DROP counted %0d, %0d clusters lost", position,
                               counters[FIFO_DROP] - fifo_drop, lost));
            end
            entries += counters[BAD_PLANE] - bad_plane + counters[LINK_ERR] - link_err;
            lost_total += lost;
            link_err = counters[LINK_ERR];
            fifo_drop = counters[FIFO_DROP];
            bad_plane = counters[BAD_PLANE];
        end
        reg_read(STATUS, value);
        if (!value[0]) begin
            fail("clock stop: the link left service");
        end
        $display("clock stop: %0d clusters crossed at each of 8 fill positions, %0d lost in all, FIFO_DROP counted %0d",
                 capacity, lost_total, counters[FIFO_DROP] - fifo_drop_first);
    endtask

    // overload: the bins tell how many tracks of each group were accepted

    task automatic test_overload();
        int groups;
        int burst;
        int flurry;
        int follower;
        int accepted_flurry;
        int accepted_sum;
        int pairs_sum;
        int flurry_shed;
        load_case("overload");
        power_on();
        configure();
        play();
        drain("overload");
        zero_baseline();
        check_counters(0, "overload");
        check_balance("overload");
        groups = int'(info_mem[1]);
        accepted_sum = 0;
        pairs_sum = 0;
        flurry_shed = 0;
        for (int g = 0; g < groups; g++) begin
            burst = int'(bin_total[info_mem[2+3*g]]);
            flurry = int'(bin_total[info_mem[3+3*g]]);
            follower = int'(bin_total[info_mem[4+3*g]]);
            case (flurry)
                0: accepted_flurry = follower <= 1 ? follower : 1;
                1: accepted_flurry = 2;
                3: accepted_flurry = 3;
                6: accepted_flurry = 4;
                default: begin
                    fail($sformatf("overload group %0d: %0d flurry pairs fit no count of tracks", g, flurry));
                    accepted_flurry = 0;
                end
            endcase
            if (follower != accepted_flurry) begin
                fail($sformatf("overload group %0d: the follower found %0d partners, %0d flurry tracks accepted",
                               g, follower, accepted_flurry));
            end
            if (burst < 36 || (burst + 36) % 8 != 0) begin
                fail($sformatf("overload group %0d: %0d burst pairs fit no count of tracks", g, burst));
            end
            accepted_sum += (burst + 36) / 8 + accepted_flurry + 1;
            pairs_sum += burst + flurry + follower;
            flurry_shed += 4 - accepted_flurry;
        end
        if (accepted_sum != counters[ACCEPTED]) begin
            fail($sformatf("overload: the bins account for %0d accepted tracks, ACCEPTED %0d", accepted_sum,
                           counters[ACCEPTED]));
        end
        if (pairs_sum != counters[PAIRS] || pairs_sum != counters[HITS] || total_hits() != longint'(pairs_sum)) begin
            fail($sformatf("overload: %0d pairs in the group bins, %0d in all bins, PAIRS %0d, HITS %0d", pairs_sum,
                           total_hits(), counters[PAIRS], counters[HITS]));
        end
        if (counters[SHED] == 0) begin
            fail("overload: no track was shed");
        end
        if (flurry_shed == 0) begin
            fail("overload: no flurry track was shed, so the partner check did not act");
        end
        check_flags(counters[SHED] > 0, 0, "overload");
        $display("overload: %0d shed, %0d of them in the flurries", counters[SHED], flurry_shed);
        test_clock_stop();
    endtask

    // a hot bin through saturation, and counters stopping at 0xFFFF

    task automatic test_saturation();
        int bin;
        int slot;
        load_case("saturation");
        bin = int'(info_mem[1]);
        power_on();
        configure();
        play_start();
        wait_frames(1, "saturation");
        play_wait();
        drain("saturation");
        slot = (epoch_base % SLOTS) * BINS;
        for (int i = 0; i < BINS; i++) begin
            if (i == bin && frame_store[slot+i] != 16'hFFFF) begin
                fail($sformatf("saturation: hot bin holds 0x%04h", frame_store[slot+i]));
            end
            if (i != bin && frame_store[slot+i] != 0) begin
                fail($sformatf("saturation: bin %0d holds %0d", i, frame_store[slot+i]));
            end
        end
        if (!frame_flags[epoch_base % FRAME_LOG][1]) begin
            fail("saturation: frame 0 does not flag a saturated bin");
        end
        slot = ((epoch_base + 1) % SLOTS) * BINS;
        if (frame_store[slot+bin] == 0 || frame_store[slot+bin] == 16'hFFFF) begin
            fail($sformatf("saturation: hot bin holds 0x%04h in the next frame", frame_store[slot+bin]));
        end
        // counts lost in the hot bin while frame 0 is read out, before the readout reaches it, belong to frame 1's header
        if (!frame_flags[(epoch_base + 1) % FRAME_LOG][1]) begin
            fail("saturation: counts lost during the readout are not flagged in the next frame");
        end
        zero_baseline();
        check_counters(0, "saturation");
        if (counters[PAIRS] != 16'hFFFF || counters[HITS] != 16'hFFFF) begin
            fail($sformatf("saturation: PAIRS 0x%04h, HITS 0x%04h, both should stop at 0xFFFF", counters[PAIRS],
                           counters[HITS]));
        end
        if (counters[TRACKS] != counters[SHED] + counters[ACCEPTED] || counters[BANK_OVERFLOW] != 0) begin
            fail("saturation: track balance or bank overflow");
        end
        reg_write(FRAME_CLEAR, 16'h0002);
        read_counters();
        for (int i = 0; i < 16; i++) begin
            if (counters[i] != 0) begin
                fail($sformatf("saturation: %s reads %0d after FRAME_CLEAR", counter_names[i], counters[i]));
            end
        end
    endtask

    // memory BIST over SPI, during traffic and during a readout

    task automatic test_bist();
        logic [15:0] value;
        longint started;
        int aborted;
        int readouts;
        load_case("bist");
        power_on();
        configure();
        play_start();
        hold(3000);
        started = cycle;
        reg_write(BIST_CTRL, 16'h0001);
        start_epoch();
        play_stop();
        reg_read(STATUS, value);
        if (!value[2]) begin
            fail("BIST in traffic: STATUS.bist_busy is not set");
        end
        play();
        reg_write(BIST_CTRL, 16'h0001);
        reg_read(STATUS, value);
        if (!value[2]) begin
            fail("BIST in traffic: the run ended before the clusters sent during it, so that check is void");
        end
        wait_bist("BIST in traffic", started);
        wait_ready("BIST in traffic");
        zero_baseline();
        check_counters(0, "clusters sent during BIST");
        readouts = frames_started;
        play();
        hold(600);
        check_counters(1, "BIST in traffic, next segment");
        check_prefix(readouts, 0, 1024, "BIST in traffic, next frame");

        aborted = frames_aborted;
        started = cycle;
        reg_write(BIST_CTRL, 16'h0001);
        start_epoch();
        hold(40);
        if (tx_valid !== 1'b0 || frames_aborted != aborted + 1) begin
            fail("BIST in a readout: the stream did not end at once");
        end
        reg_read(STATUS, value);
        if (value[3]) begin
            fail("BIST in a readout: STATUS.bist_done is still set after a new start");
        end
        reg_write(CONTROL, 16'h0002);
        wait_bist("BIST in a readout", started);
        hold(1500);
        reg_read(STATUS, value);
        if (value[0]) begin
            fail("BIST in a readout: a pipeline reset set during the run did not apply at its end");
        end
        reg_write(CONTROL, 16'h0000);
        wait_ready("BIST in a readout");
        play();
        wait_frames(1, "BIST in a readout");
        check_frame(0, 1, "BIST in a readout, next frame");
        zero_baseline();
        check_counters(2, "BIST in a readout, next segment");
        check_balance("BIST");
    endtask

    // resets alone, together, at their minimum length and in traffic

    int reset_kinds [0:7] = '{0, 1, 2, 3, 4, 1, 2, 5};
    string reset_names [0:5] = '{"rst_n", "link_reset", "pipe_reset", "link and pipe reset", "rst_n, clk stopped",
                                 "rst_n inside pipe_reset"};
    localparam int SOME = (1 << LINK_ERR) | (1 << FIFO_DROP) | (1 << BAD_PLANE) | (1 << POINTS) | (1 << UNMATCHED)
                        | (1 << TRACKS) | (1 << ACCEPTED) | (1 << PAIRS) | (1 << HITS);

    task automatic restart_after_rst(input realtime released, input string what);
        wait_until(released + 2000.0);
        reg_write(CONTROL, 16'h0002);
        expect_reg(CONTROL, 16'h0002, {what, ": first frames after rst_n"});
        apply_regs();
    endtask

    task automatic test_resets();
        int kind;
        int bad_plane_base;
        int link_err_base;
        longint after_release;
        longint after_ready;
        int accepted;
        int readouts;
        realtime released;
        string what;
        logic [15:0] value;
        load_case("resets");
        power_on();
        configure();
        bad_plane_base = 0;
        link_err_base = 0;
        for (int i = 0; i < 8; i++) begin
            kind = reset_kinds[i];
            what = $sformatf("%s at phase %0d", reset_names[kind], i);
            play_start();
            hold(random_range(300, 1500));
            // reset phases step through one link period
            @(posedge rx_clk);
            #(0.3 + 2.5 * i);
            case (kind)
                0, 4: begin
                    pulse_reset(100.0, kind == 4);
                    released = $realtime;
                    restart_after_rst(released, what);
                end
                1: begin
                    reg_write(CONTROL, 16'h0001);
                end
                2, 3: begin
                    reg_write(CONTROL, kind == 2 ? 16'h0002 : 16'h0003);
                    start_epoch();
                end
                default: begin
                    reg_write(CONTROL, 16'h0002);
                    #(random_range(0, 400) * 1.0);
                    pulse_reset(100.0, 1'b0);
                    released = $realtime;
                    restart_after_rst(released, what);
                end
            endcase
            if (kind != 1) begin
                bad_plane_base = 0;
                link_err_base = 0;
                start_epoch();
            end

            // probes run across the release and the first cycles after it
            play_stop();
            play_start();
            reg_write(CONTROL, 16'h0000);
            after_release = probes_at_last_edge;
            reg_read(STATUS, value);
            if (value[3:2] != 0) begin
                fail({what, ": first frame after the reset reads BIST bits"});
            end
            wait_ready(what);
            after_ready = probes_at_sample;
            hold(200);
            play_stop();
            hold(300);
            read_some((1 << LINK_ERR) | (1 << BAD_PLANE));
            accepted = counters[BAD_PLANE] - bad_plane_base;
            if (accepted > probes_sent - after_release || accepted < probes_sent - after_ready) begin
                fail($sformatf("%s: %0d probes counted, %0d sent after the release, %0d after ready was seen",
                               what, accepted, probes_sent - after_release, probes_sent - after_ready));
            end
            if (counters[LINK_ERR] != link_err_base) begin
                fail($sformatf("%s: LINK_ERR counted %0d at the release", what, counters[LINK_ERR] - link_err_base));
            end

            // the next segment and frame against the model
            if (kind == 1) begin
                hold(expiry_cycles + 200);
            end
            read_some(SOME);
            for (int j = 0; j < 16; j++) begin
                baseline[j] = counters[j];
                if (kind != 1 && j != BAD_PLANE && j != LINK_ERR && SOME[j] && counters[j] != 0) begin
                    fail($sformatf("%s: %s counted %0d from clusters sent during the reset", what, counter_names[j],
                                   counters[j]));
                end
            end
            wait_safe_zone(400, what);
            readouts = frames_started;
            play();
            hold(600);
            check_some(SOME, i, what);
            bad_plane_base = counters[BAD_PLANE];
            link_err_base = counters[LINK_ERR];
            if (kind != 1) begin
                wait_frames(1, what);
                check_frame(0, i, what);
            end else begin
                check_prefix(readouts, i, 1024, what);
            end
        end
        check_frame_timing("resets");
        test_link_clock_stop();
        test_scan_reset();
    endtask

    // the receiver leaves reset on rx_clk edges only
    task automatic test_link_clock_stop();
        logic [15:0] value;
        play_stop();
        rx_run = 1'b0;
        reg_write(CONTROL, 16'h0001);
        reg_write(CONTROL, 16'h0000);
        hold(40);
        reg_read(STATUS, value);
        if (value[0]) begin
            fail("rx_clk stopped: STATUS.ready rose after link_reset");
        end
        rx_run = 1'b1;
        wait_ready("rx_clk restarted");
    endtask

    // test mode: every reset follows rst_n without a synchronizer
    task automatic test_scan_reset();
        logic previous;
        tx_checking = 1'b0;
        play_stop();
        rst_n = 1'b0;
        ready_due = -1;
        start_epoch();
        #(50.0);
        test_mode = 1'b1;
        #(50.0);
        @(posedge clk);
        #(random_range(1, 7) * 1.0);
        rst_n = 1'b1;
        for (int i = 0; i < 40; i++) begin
            previous = tx_clk;
            @(posedge clk);
            #(period_ns / 4.0);
            if (tx_clk === previous) begin
                fail($sformatf("test mode: tx_clk did not toggle on clk edge %0d after rst_n rose", i + 1));
            end
            if (tx_valid !== 1'b0 || tx_data[7:4] !== 4'h0 || frame_ready !== 1'b0) begin
                fail($sformatf("test mode: tx_valid %b, tx_data[7:4] %h, frame_ready %b after reset", tx_valid,
                               tx_data[7:4], frame_ready));
            end
        end
        rst_n = 1'b0;
        #(50.0);
        test_mode = 1'b0;
        #(50.0);
        rst_n = 1'b1;
    endtask

    // the SPI port

    logic [6:0] config_address [0:13] = '{7'h04, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h18, 7'h19,
                                          7'h1A, 7'h1B, 7'h1C, 7'h1D};
    logic [15:0] config_mask [0:13] = '{16'hFFFF, 16'h000F, 16'h0007, 16'h003F, 16'h000F, 16'h00FF, 16'h0007,
                                        16'h0007, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0F0F};
    logic [15:0] config_default [0:13] = '{16'd4096, 16'd4, 16'd2, 16'd8, 16'd4, 16'd64, 16'd2, 16'd3, 16'd1,
                                           16'd1024, 16'h0000, 16'hFC00, 16'hE000, 16'h0708};
    logic [6:0] unused_address [0:11] = '{7'h06, 7'h07, 7'h0A, 7'h0F, 7'h17, 7'h1E, 7'h1F, 7'h30, 7'h3F, 7'h41,
                                          7'h5A, 7'h7F};
    logic [15:0] shadow [0:13];

    task automatic shadow_defaults();
        for (int i = 0; i < 14; i++) begin
            shadow[i] = config_default[i];
        end
    endtask

    task automatic check_registers(input string what);
        logic [15:0] value;
        expect_reg(ID, 16'h5658, what);
        expect_reg(CONTROL, 16'(control_shadow), what);
        reg_read(STATUS, value);
        if (value[15:4] != 0 || value[3:2] != 0) begin
            fail($sformatf("%s: STATUS reads 0x%04h", what, value));
        end
        expect_reg(BIST_RESULT, 16'h0000, what);
        for (int i = 0; i < 14; i++) begin
            expect_reg(config_address[i], shadow[i], what);
        end
    endtask

    task automatic test_spi();
        int index;
        int other;
        logic [15:0] data;
        logic [15:0] value;
        realtime released;
        load_case("spi");
        power_on();
        configure();

        // first frames after a minimum rst_n from traffic
        play_start();
        hold(random_range(200, 3000));
        #(random_range(0, 19) * 1.0);
        pulse_reset(100.0, 1'b0);
        released = $realtime;
        shadow_defaults();
        index = random_range(1, 13);
        data = 16'(random32()) & config_mask[index];
        wait_until(released + 2000.0);
        reg_write(config_address[index], data);
        shadow[index] = data;
        expect_reg(config_address[index], data, "first read after rst_n");
        check_registers("after the first frames");
        expect_reg(FRAME_NUM, 16'h0000, "FRAME_NUM after rst_n");
        for (int i = 0; i < 16; i++) begin
            expect_reg(COUNTER_BASE + 7'(i), 16'h0000, "counter after rst_n");
        end

        // frames while rst_n is low are ignored and leave spi_miso low
        rst_n = 1'b0;
        tx_checking = 1'b0;
        start_epoch();
        #(300.0);
        reg_read(ID, value);
        if (value != 0) begin
            fail($sformatf("a read while rst_n is low returns 0x%04h", value));
        end
        reg_write(config_address[1], 16'h0001);
        #(300.0);
        rst_n = 1'b1;
        released = $realtime;
        fork
            begin
                hold(16);
                tx_clk_stalls = 0;
                tx_checking = 1'b1;
            end
        join_none
        shadow_defaults();
        #(500.0);
        // a frame inside the first 2 us acts whole or not at all
        reg_write(config_address[2], 16'h0005);
        wait_until(released + 2000.0);
        reg_read(config_address[2], value);
        if (value != 16'h0005 && value != config_default[2]) begin
            fail($sformatf("a write inside the first 2 us left 0x%04h", value));
        end
        shadow[2] = value;
        check_registers("after frames during and just after rst_n");

        // writes with spi_cs_n rising 15 ns after the last edge, over the clk phases, at minimum spacing
        for (int p = 0; p < 16; p++) begin
            index = random_range(1, 13);
            data = 16'(random32()) & config_mask[index];
            @(posedge clk);
            #(p * period_ns / 16.0);
            reg_write(config_address[index], data, 15.0);
            shadow[index] = data;
            expect_reg(config_address[index], data, $sformatf("write at phase %0d/16", p));
        end
        for (int i = 1; i < 14; i++) begin
            shadow[i] = 16'(random32()) & config_mask[i];
            reg_write(config_address[i], shadow[i], 15.0);
        end
        check_registers("back-to-back writes");

        // frames cut after each edge have no effect
        for (int cut = 1; cut < 24; cut++) begin
            index = 1 + cut % 13;
            case (cut % 3)
                0: spi_frame(1'b0, CONTROL, 16'h0003, value, cut);
                1: spi_frame(1'b0, config_address[index], ~shadow[index] & config_mask[index], value, cut);
                default: spi_frame(1'b0, BIST_CTRL, 16'h0001, value, cut);
            endcase
            expect_reg(config_address[index], shadow[index], $sformatf("write cut after %0d edges", cut));
        end
        for (int cut = 1; cut < 32; cut++) begin
            spi_frame(1'b1, FRAME_LEN, 16'h0000, value, cut);
            if (cut % 4 == 0) begin
                expect_reg(ID, 16'h5658, $sformatf("read cut after %0d edges", cut));
            end
        end
        check_registers("after cut frames");
        reg_read(STATUS, value);
        if (!value[0]) begin
            fail("a cut frame left the link in reset");
        end

        // every register
        for (int i = 0; i < 14; i++) begin
            shadow[i] = 16'(random32());
            reg_write(config_address[i], shadow[i]);
            shadow[i] &= config_mask[i];
        end
        reg_write(CONTROL, 16'hFFFF);
        expect_reg(CONTROL, 16'h0003, "CONTROL readback");
        reg_write(CONTROL, 16'h0000);
        reg_write(ID, 16'h1234);
        reg_write(STATUS, 16'hFFFF);
        reg_write(FRAME_NUM, 16'h1234);
        reg_write(BIST_RESULT, 16'h007F);
        for (int i = 0; i < 16; i++) begin
            reg_write(COUNTER_BASE + 7'(i), 16'(random32()));
            expect_reg(COUNTER_BASE + 7'(i), 16'h0000, "a write to a counter");
        end
        for (int i = 0; i < 12; i++) begin
            reg_write(unused_address[i], 16'(random32()));
            expect_reg(unused_address[i], 16'h0000, "an unused address");
        end
        wait_ready("after readback");
        check_registers("readback of every register");
    endtask

    initial begin
        #(2.0);
        case (test_name)
            "workload": test_workload();
            "exact", "windows", "lanes": test_frames(test_name);
            "hazard": test_hazard();
            "hotbank": test_hotbank();
            "overload": test_overload();
            "saturation": test_saturation();
            "bist": test_bist();
            "resets": test_resets();
            "spi": test_spi();
            default: fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
