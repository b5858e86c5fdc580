module vtx_hist_bank_tb;

    import vtx_pkg::*;

    localparam int WORDS = 512;
    localparam int LANE_DELAY = 4 + LANE_LATENCY;
    localparam int CREDIT_WINDOW = LANE_LATENCY + 12;
    localparam int IN_FLIGHT = LANES * ((CREDIT_WINDOW + LANE_INTERVAL - 1) / LANE_INTERVAL);
    localparam int SPILL_DEPTH = IN_FLIGHT + LANES;
    localparam int TRAFFIC_CYCLES = 6000;
    localparam int POOL_SIZE = 16;
    localparam int EXACT_HITS = 40;

    localparam int SPREAD = 0;
    localparam int HOT = 1;
    localparam int SPACING = 2;
    localparam int SPILL = 3;
    localparam int EXACT = 4;
    localparam int SATURATE = 5;
    localparam int OVERLOAD = 6;
    localparam int RESET = 7;
    localparam int PHASES = 8;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;

    logic [LANES-1:0]   upd_valid;
    logic [LANES*9-1:0] upd_word;
    logic [LANES*2-1:0] upd_inc_lo;
    logic [LANES*2-1:0] upd_inc_hi;
    logic               room;
    logic               clear_busy;
    logic               ev_bank_overflow;
    logic               flag_saturated;
    logic               sweep_req;
    logic [8:0]         sweep_word;
    logic               sweep_valid;
    logic [31:0]        sweep_data;
    logic               req_en;
    logic               req_we;
    logic [8:0]         req_addr;
    logic [31:0]        req_wdata;
    logic [31:0]        rd_data;

    always #5 clk = ~clk;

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

    // macro and read register, timed as vtx_sram_1p512x32
    logic [31:0] memory [WORDS];
    logic [31:0] macro_out;
    logic        read_pending;

    always @(posedge clk) begin
        if (req_en && req_we) begin
            memory[req_addr] <= req_wdata;
        end
        if (req_en && !req_we) begin
            macro_out <= memory[req_addr];
        end
        read_pending <= req_en && !req_we;
        if (read_pending) begin
            rd_data <= macro_out;
        end
    end

    // random numbers, the same sequence in every simulator
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int below(input int limit);
        return int'(next_random() % limit);
    endfunction

    // phase settings
    int          phase;
    bit          traffic_on = 1'b0;
    bit          sweeps_on = 1'b0;
    bit          credit_on = 1'b1;
    bit          final_sweep = 1'b0;
    int          start_rate;
    int          bank_share;
    int          pool_share;
    int          sweep_rate;
    logic [8:0]  pool [POOL_SIZE];
    logic [8:0]  limit_word;
    int          limit_hits;
    bit          limit_on = 1'b0;

    // software count of every half word
    int          total_lo [WORDS];
    int          total_hi [WORDS];
    int          swept_lo [WORDS];
    int          swept_hi [WORDS];
    // words preloaded close to 0xFFFF are never swept before the final check
    bit          near_full [WORDS];

    // results
    int          errors = 0;
    int          cycle = 0;
    int          flag_count;
    int          input_spacing [6];
    int          read_spacing [6];
    int          last_input [WORDS];
    int          last_read [WORDS];
    int          spill_most = 0;
    int          room_low = 0;
    int          sweeps_checked = 0;
    int          updates = 0;
    int          lost = 0;
    logic [8:0]  input_word;
    logic [1:0]  input_lo;
    logic [1:0]  input_hi;
    int          input_spill;
    int          phase_start = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d phase %0d: %s", cycle, phase, text);
        end
    endtask

    function automatic logic [8:0] choose_word();
        logic [8:0] word;
        if (below(100) < pool_share) begin
            word = pool[below(POOL_SIZE)];
        end else begin
            word = 9'(below(WORDS));
        end
        return word;
    endfunction

    // lanes: a pair may start only while the registered room is 1, at most
    // once per lane in LANE_INTERVAL cycles, and leaves the lane LANE_DELAY
    // cycles later
    logic             hist_room;
    int               line_step = 0;
    int               lane_gap [LANES];
    bit               line_valid [LANES*LANE_DELAY];
    bit               line_here [LANES*LANE_DELAY];
    logic [8:0]       line_word [LANES*LANE_DELAY];
    bit               line_high [LANES*LANE_DELAY];
    bit               hit [LANES];
    bit               here [LANES];
    logic [8:0]       word [LANES];
    bit               high [LANES];
    bit               merged [LANES];
    logic [1:0]       inc_lo [LANES];
    logic [1:0]       inc_hi [LANES];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_room <= 1'b0;
            upd_valid <= '0;
            for (int k = 0; k < LANES; k++) begin
                lane_gap[k] = 0;
            end
            for (int i = 0; i < LANES * LANE_DELAY; i++) begin
                line_valid[i] = 1'b0;
            end
        end else begin
            hist_room <= room;

            // lane outputs and new starts
            for (int k = 0; k < LANES; k++) begin
                int slot;
                slot = k * LANE_DELAY + line_step;
                hit[k] = line_valid[slot];
                here[k] = line_here[slot];
                word[k] = line_word[slot];
                high[k] = line_high[slot];
                line_valid[slot] = 1'b0;
                if (lane_gap[k] > 0) begin
                    lane_gap[k]--;
                end else if (traffic_on && (hist_room || !credit_on) && below(100) < start_rate) begin
                    lane_gap[k] = LANE_INTERVAL - 1;
                    line_valid[slot] = 1'b1;
                    line_here[slot] = below(100) < bank_share;
                    line_word[slot] = choose_word();
                    line_high[slot] = below(2) == 1;
                    if (limit_on && line_word[slot] == limit_word) begin
                        if (line_here[slot] && !line_high[slot] && limit_hits > 0) begin
                            limit_hits--;
                        end else begin
                            line_here[slot] = 1'b0;
                        end
                    end
                end
            end

            // crossbar: same-word hits of one cycle go out on the lowest lane
            for (int k = 0; k < LANES; k++) begin
                merged[k] = 1'b0;
                inc_lo[k] = 2'd0;
                inc_hi[k] = 2'd0;
                for (int j = 0; j < LANES; j++) begin
                    if (hit[j] && (j == k || (here[j] && here[k] && word[j] == word[k]))) begin
                        if (j < k) begin
                            merged[k] = 1'b1;
                        end
                        if (high[j]) begin
                            inc_hi[k] = inc_hi[k] + 2'd1;
                        end else begin
                            inc_lo[k] = inc_lo[k] + 2'd1;
                        end
                    end
                end
                upd_valid[k] <= hit[k] && here[k] && !merged[k];
                if (hit[k]) begin
                    upd_word[9*k +: 9] <= word[k];
                    upd_inc_lo[2*k +: 2] <= inc_lo[k];
                    upd_inc_hi[2*k +: 2] <= inc_hi[k];
                end
                if (hit[k] && here[k] && !merged[k]) begin
                    total_lo[word[k]] += int'(inc_lo[k]);
                    total_hi[word[k]] += int'(inc_hi[k]);
                    updates++;
                end
            end
            line_step = (line_step + 1) % LANE_DELAY;
        end
    end

    // sweeps, at least 4 cycles apart, answered in order
    int          sweep_gap;
    int          sweep_next;
    logic [8:0]  sweep_queue [16];
    int          queue_head;
    int          queue_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_req <= 1'b0;
            sweep_gap = 0;
            queue_head = 0;
            queue_tail = 0;
        end else begin
            logic [8:0] target;
            logic [31:0] expected;

            sweep_req <= 1'b0;
            if (sweep_gap > 0) begin
                sweep_gap--;
            end else if (final_sweep && sweep_next < WORDS) begin
                sweep_req <= 1'b1;
                sweep_word <= 9'(sweep_next);
                sweep_queue[queue_tail % 16] = 9'(sweep_next);
                queue_tail++;
                sweep_next++;
                sweep_gap = 3;
            end else if (sweeps_on && !clear_busy && below(100) < sweep_rate) begin
                target = choose_word();
                if (!near_full[target]) begin
                    sweep_req <= 1'b1;
                    sweep_word <= target;
                    sweep_queue[queue_tail % 16] = target;
                    queue_tail++;
                    sweep_gap = 3;
                end
            end

            if (sweep_valid) begin
                if (queue_head == queue_tail) begin
                    fail("sweep data without a request");
                end else begin
                    target = sweep_queue[queue_head % 16];
                    queue_head++;
                    if (final_sweep) begin
                        if (near_full[target]) begin
                            expected[15:0] = total_lo[target] > 32'hFFFF ? 16'hFFFF : 16'(total_lo[target]);
                            expected[31:16] = total_hi[target] > 32'hFFFF ? 16'hFFFF : 16'(total_hi[target]);
                        end else begin
                            expected[15:0] = 16'(total_lo[target] - swept_lo[target]);
                            expected[31:16] = 16'(total_hi[target] - swept_hi[target]);
                        end
                        sweeps_checked++;
                        if (sweep_data !== expected) begin
                            fail($sformatf("word %0d read %h, expected %h", target, sweep_data, expected));
                        end
                    end else begin
                        swept_lo[target] += int'(sweep_data[15:0]);
                        swept_hi[target] += int'(sweep_data[31:16]);
                    end
                end
            end
        end
    end

    // monitors
    int idle_cycles = 0;

    always @(posedge clk) begin
        cycle++;
        idle_cycles = req_en || queue_head != queue_tail ? 0 : idle_cycles + 1;
        if (rst_n && !clear_busy) begin
            // in overload the update lost is the one at the input register a
            // cycle before the pulse, and leaves the count
            if (ev_bank_overflow) begin
                if (credit_on) begin
                    fail("update lost at the bank");
                end
                if (input_spill != SPILL_DEPTH) begin
                    fail("update dropped while the spill queue had room");
                end
                total_lo[input_word] -= int'(input_lo);
                total_hi[input_word] -= int'(input_hi);
                lost++;
            end
            if (flag_saturated) begin
                flag_count++;
            end
            if (!room && traffic_on) begin
                room_low++;
            end
            if (int'(dut.spill_count) > spill_most) begin
                spill_most = int'(dut.spill_count);
            end
            for (int k = 0; k < LANES; k++) begin
                if (upd_valid[k]) begin
                    if (cycle - last_input[upd_word[9*k +: 9]] <= 5) begin
                        input_spacing[cycle - last_input[upd_word[9*k +: 9]]]++;
                    end
                    last_input[upd_word[9*k +: 9]] = cycle;
                end
            end
            if (req_en && !req_we) begin
                if (cycle - last_read[req_addr] <= 5) begin
                    read_spacing[cycle - last_read[req_addr]]++;
                end
                last_read[req_addr] = cycle;
            end
        end

        // input register and queue depth, for the overload ledger
        input_word = dut.in_word;
        input_lo = dut.in_inc_lo;
        input_hi = dut.in_inc_hi;
        input_spill = int'(dut.spill_count);
        if (cycle - phase_start > 4 * TRAFFIC_CYCLES) begin
            $fatal(1, "FAIL vtx_hist_bank_tb: phase %0d did not finish", phase);
        end
    end

    task automatic settings(input int which);
        logic [4:0] slot;
        phase = which;
        start_rate = 100;
        bank_share = 100;
        pool_share = 90;
        sweep_rate = 5;
        credit_on = 1'b1;
        limit_on = 1'b0;
        slot = 5'(below(32));
        for (int i = 0; i < POOL_SIZE; i++) begin
            pool[i] = 9'(below(WORDS));
        end
        case (which)
            SPREAD: begin
                start_rate = 60;
                bank_share = 50;
                pool_share = 0;
            end
            HOT: begin
                for (int i = 0; i < POOL_SIZE; i++) begin
                    pool[i] = {4'(below(4)), 5'(i % 4)};
                end
            end
            SPACING: begin
                start_rate = 30 + below(60);
                for (int i = 0; i < POOL_SIZE; i++) begin
                    pool[i] = i < 12 ? pool[0] : {pool[0][8:5] + 4'd1, pool[0][4:0]};
                end
            end
            SPILL: begin
                sweep_rate = 100;
                pool_share = 100;
                for (int i = 0; i < POOL_SIZE; i++) begin
                    pool[i] = {4'(i), slot};
                end
            end
            OVERLOAD: begin
                credit_on = 1'b0;
                sweep_rate = 100;
                pool_share = 100;
                for (int i = 0; i < POOL_SIZE; i++) begin
                    pool[i] = {4'(i), slot};
                end
            end
            EXACT: begin
                pool_share = 50;
                for (int i = 1; i < POOL_SIZE / 2; i++) begin
                    pool[i] = pool[0];
                end
                limit_word = pool[0];
                limit_hits = EXACT_HITS;
                limit_on = 1'b1;
            end
            SATURATE: begin
                pool_share = 80;
                for (int i = 0; i < POOL_SIZE; i++) begin
                    pool[i] = {4'(below(2)), 5'(i % 8)};
                end
            end
            default: begin
            end
        endcase
    endtask

    // reset, optionally with junk in the array, then the clear sweep
    task automatic restart(input bit junk);
        rst_n = 1'b0;
        for (int i = 0; i < WORDS; i++) begin
            if (junk) begin
                memory[i] = next_random();
            end
            total_lo[i] = 0;
            total_hi[i] = 0;
            swept_lo[i] = 0;
            swept_hi[i] = 0;
            near_full[i] = 1'b0;
            last_input[i] = -100;
            last_read[i] = -100;
        end
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        wait (!clear_busy);
        repeat (4) @(posedge clk);
    endtask

    // backdoor start values: some words near a carry, near saturation
    // only where the phase asks for it
    task automatic preload();
        logic [15:0] value_lo;
        logic [15:0] value_hi;
        logic [8:0]  target;
        if (phase == SPREAD || phase == HOT) begin
            for (int i = 0; i < 64; i++) begin
                target = 9'(below(WORDS));
                value_lo = 16'(below(8)) + (below(2) == 1 ? 16'h0FF8 : 16'h7FF8);
                value_hi = 16'(next_random()) & 16'hEFFF;
                memory[target] = {value_hi, value_lo};
                total_lo[target] = int'(value_lo);
                total_hi[target] = int'(value_hi);
            end
        end
        if (phase == EXACT) begin
            memory[limit_word] = {16'hFFFF, 16'(16'hFFFF - EXACT_HITS)};
            total_lo[limit_word] = 32'hFFFF - EXACT_HITS;
            total_hi[limit_word] = 32'hFFFF;
            near_full[limit_word] = 1'b1;
        end
        if (phase == SATURATE) begin
            for (int i = 0; i < POOL_SIZE; i++) begin
                target = pool[i];
                value_lo = 16'hFFF0 + 16'(below(16));
                value_hi = 16'hFF00 + 16'(below(256));
                memory[target] = {value_hi, value_lo};
                total_lo[target] = int'(value_lo);
                total_hi[target] = int'(value_hi);
                near_full[target] = 1'b1;
            end
        end
    endtask

    task automatic run_phase(input int which);
        bit clip_expected;
        phase_start = cycle;
        settings(which);
        restart(1'b1);
        preload();
        flag_count = 0;
        if (which == OVERLOAD) begin
            $assertoff(0, dut.never_overflows);
        end
        traffic_on = 1'b1;
        sweeps_on = 1'b1;

        // a reset in mid-traffic drops every update in flight, and the clear
        // that follows must leave every word at zero
        if (which == RESET) begin
            repeat (100 + below(TRAFFIC_CYCLES)) @(posedge clk);
            #1 traffic_on = 1'b0;
            sweeps_on = 1'b0;
            restart(1'b0);
            traffic_on = 1'b1;
            sweeps_on = 1'b1;
        end

        repeat (TRAFFIC_CYCLES) @(posedge clk);
        traffic_on = 1'b0;
        sweeps_on = 1'b0;
        repeat (LANE_DELAY + 4) @(posedge clk);
        wait (idle_cycles >= 8);
        $asserton(0, dut.never_overflows);

        sweep_next = 0;
        final_sweep = 1'b1;
        wait (sweep_next == WORDS && queue_head == queue_tail);
        @(posedge clk);
        final_sweep = 1'b0;

        clip_expected = 1'b0;
        for (int i = 0; i < WORDS; i++) begin
            if (near_full[i] && (total_lo[i] > 32'hFFFF || total_hi[i] > 32'hFFFF)) begin
                clip_expected = 1'b1;
            end
        end
        if (clip_expected && flag_count == 0) begin
            fail("a count was clipped but flag_saturated stayed low");
        end
        if (!clip_expected && flag_count != 0) begin
            fail($sformatf("flag_saturated rose %0d times without a clip", flag_count));
        end
        if (which == EXACT && limit_hits != 0) begin
            fail("the exact-saturation word missed hits");
        end
        $display("phase %0d: %0d updates, flag_saturated %0d cycles", which, updates, flag_count);
    endtask

    initial begin
        int seed;
        int rounds;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("rounds=%d", rounds)) begin
            rounds = 2;
        end
        random_state = 32'h9E37_79B9 ^ seed;
        void'(next_random());

        for (int round = 0; round < rounds; round++) begin
            for (int which = 0; which < PHASES; which++) begin
                run_phase(which);
            end
        end
        run_phase(SPREAD);

        $display("updates %0d, lost in overload %0d, final words checked %0d, deepest spill queue %0d of %0d, room low %0d cycles",
                 updates, lost, sweeps_checked, spill_most, SPILL_DEPTH, room_low);
        $display("same-word spacing at the input  1:%0d 2:%0d 3:%0d 4:%0d 5:%0d",
                 input_spacing[1], input_spacing[2], input_spacing[3], input_spacing[4], input_spacing[5]);
        $display("same-word spacing of SRAM reads 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d",
                 read_spacing[1], read_spacing[2], read_spacing[3], read_spacing[4], read_spacing[5]);

        // coverage the run must reach
        for (int s = 1; s <= 5; s++) begin
            if (input_spacing[s] == 0) begin
                fail($sformatf("no same-word updates %0d cycles apart", s));
            end
            if (s != 3 && read_spacing[s] == 0) begin
                fail($sformatf("no same-word reads %0d cycles apart", s));
            end
        end
        if (read_spacing[3] != 0) begin
            fail("a read was issued in the write slot of an earlier operation");
        end
        if (spill_most < SPILL_DEPTH || lost == 0) begin
            fail("the spill queue never filled");
        end

        if (errors != 0) begin
            $fatal(1, "FAIL vtx_hist_bank_tb: %0d errors", errors);
        end
        $display("PASS vtx_hist_bank_tb");
        $finish;
    end

endmodule
