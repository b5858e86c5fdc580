--- a/tb/vtx_chip_tb.sv
+++ b/tb/vtx_chip_tb.sv
@@ -963,6 +963,10 @@
         real limit_us;
         string text;
         limit_us = 6000.0;
+        // the frame end sweep waits out a frame of at least 17,600 cycles for each of its 36 resets
+        if ($test$plusargs("frameend")) begin
+            limit_us = limit_us + 14000.0;
+        end
         if ($value$plusargs("limit_us=%s", text)) begin
             limit_us = text.atoreal();
         end
@@ -2180,6 +2184,222 @@
         sweep_frame_end(5);
     endtask
 
+    // pipe_reset and BIST start at the end of a frame
+
+    // The sweep starts three cycles ahead of the window, because the pipeline
+    // may take the reset up to three cycles after the register edge that the
+    // pins show.
+    localparam int CUT_SWEEP_START = -15;
+    localparam int CUT_WINDOW_START = -12;
+    localparam int CUT_SWEEP_STOP = 2;
+
+    longint valid_rise_cycle = 0;
+    longint valid_fall_cycle = 0;
+    int stream_bytes = 0;
+    longint ready_rise_cycle = 0;
+    longint ready_fall_cycle = 0;
+    int sclk_rises = 0;
+    longint write_edge_cycle = 0;
+    longint stream_cycles = 0;
+    int write_lead = 0;
+    int write_latency = -1;
+    bit cut_landed [0:1][CUT_SWEEP_START:CUT_SWEEP_STOP];
+    int frames_cut [0:1] = '{0, 0};
+    int frames_whole [0:1] = '{0, 0};
+
+    always @(posedge tx_valid) begin
+        valid_rise_cycle = cycle;
+        stream_bytes = 0;
+    end
+
+    always @(negedge tx_valid) begin
+        valid_fall_cycle = cycle;
+    end
+
+    always @(posedge tx_clk) begin
+        if (tx_valid === 1'b1) begin
+            stream_bytes++;
+        end
+    end
+
+    always @(posedge frame_ready) begin
+        ready_rise_cycle = cycle;
+    end
+
+    always @(negedge frame_ready) begin
+        ready_fall_cycle = cycle;
+    end
+
+    // cycle of the 24th rising sclk edge
+    always @(negedge spi_cs_n) begin
+        sclk_rises = 0;
+    end
+
+    always @(posedge spi_sclk) begin
+        if (spi_cs_n === 1'b0) begin
+            sclk_rises++;
+            if (sclk_rises == 24) begin
+                write_edge_cycle = cycle;
+            end
+        end
+    end
+
+    function automatic string from_end(input longint offset);
+        return $sformatf("E%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    endfunction
+
+    // Writes start 2 ns after a clk edge, so that every 24th sclk edge has the
+    // same phase to clk and the same latency through the crossing.
+    task automatic aligned_write(input longint start, input logic [6:0] address, input logic [15:0] data);
+        while (cycle < start) begin
+            @(posedge clk);
+        end
+        #(2.0);
+        reg_write(address, data);
+    endtask
+
+    // a clear of a high frame_ready gives the write latency at the pins
+    task automatic clear_before_frame(input string what);
+        longint start;
+        bit was_high;
+        int latency;
+        // 30 cycles cover the 200 ns that spi_cs_n must stay high between frames
+        start = cycle + 30;
+        was_high = frame_ready === 1'b1;
+        aligned_write(start, FRAME_CLEAR, 16'h0001);
+        write_lead = int'(write_edge_cycle - start);
+        hold(8);
+        if (frame_ready !== 1'b0) begin
+            fail($sformatf("%s: frame_ready is %b after FRAME_CLEAR", what, frame_ready));
+        end
+        if (was_high) begin
+            latency = int'(ready_fall_cycle - write_edge_cycle);
+            if (write_latency >= 0 && latency != write_latency) begin
+                $display("frame end: FRAME_CLEAR acted %0d cycles after its 24th sclk edge, %0d the time before",
+                         latency, write_latency);
+            end
+            write_latency = latency;
+        end
+    endtask
+
+    task automatic wait_stream(input string what);
+        longint limit;
+        limit = cycle + 2 * longint'(frame_cycles) + 20000;
+        while (tx_valid !== 1'b1 && cycle < limit) begin
+            @(posedge clk);
+        end
+        if (tx_valid !== 1'b1) begin
+            fail({what, ": no frame on tx_data"});
+            finish_run();
+        end
+    endtask
+
+    // one reset near the frame end
+    task automatic cut_frame(input int bist, input int offset);
+        string what;
+        longint frame_end;
+        longint start;
+        longint write_edge;
+        int landed;
+        logic [15:0] value;
+        what = bist ? "BIST start" : "pipe_reset";
+        wait_stream(what);
+        frame_end = valid_rise_cycle + stream_cycles;
+        start = frame_end + offset - bist - write_latency - write_lead;
+        if (cycle >= start) begin
+            fail($sformatf("%s at %s: the write was due before the frame started", what, from_end(offset)));
+        end
+        aligned_write(start, bist ? BIST_CTRL : CONTROL, bist ? 16'h0001 : 16'h0002);
+        write_edge = write_edge_cycle;
+        // a BIST start acts one cycle after its write reaches the registers
+        landed = int'(write_edge + write_latency + bist - frame_end);
+        if (landed >= CUT_SWEEP_START && landed <= CUT_SWEEP_STOP) begin
+            cut_landed[bist][landed] = 1'b1;
+        end
+        while (cycle < frame_end + 40) begin
+            @(posedge clk);
+        end
+        reg_read(STATUS, value);
+        $display("frame end: %s at %s, 24th sclk edge at %s: %0d bytes, tx_valid fell at %s, frame_ready %b, STATUS 0x%04h",
+                 what, from_end(landed), from_end(write_edge - frame_end), stream_bytes,
+                 from_end(valid_fall_cycle - frame_end), frame_ready, value);
+
+        if (tx_valid !== 1'b0) begin
+            fail($sformatf("%s at %s: tx_valid is still high", what, from_end(landed)));
+        end else if (stream_bytes == FRAME_BYTES) begin
+            frames_whole[bist]++;
+            if (frame_ready !== 1'b1 || !value[1] || ready_rise_cycle != valid_fall_cycle + 1) begin
+                fail($sformatf("%s at %s: the frame is complete, but frame_ready is %b and STATUS reads 0x%04h",
+                               what, from_end(landed), frame_ready, value));
+            end
+        end else begin
+            frames_cut[bist]++;
+            if (frame_ready !== 1'b0 || value[1]) begin
+                fail($sformatf("%s at %s: a partial frame of %0d bytes, but frame_ready is %b and STATUS reads 0x%04h",
+                               what, from_end(landed), stream_bytes, frame_ready, value));
+            end
+        end
+
+        start_epoch();
+        if (bist) begin
+            wait_bist(what, start);
+        end else begin
+            reg_write(CONTROL, 16'h0000);
+        end
+        wait_ready(what);
+        clear_before_frame(what);
+    endtask
+
+    task automatic test_frameend();
+        logic [15:0] value;
+        power_on();
+        reg_write(CONTROL, 16'h0002);
+        start_epoch();
+        reg_write(FRAME_LEN, 16'd1100);
+        frame_cycles = 16 * 1100;
+        reg_write(CONTROL, 16'h0000);
+        wait_ready("frame end");
+        clear_before_frame("frame end");
+
+        // E of an undisturbed frame
+        wait_stream("first frame");
+        while (tx_valid !== 1'b0 && cycle < valid_rise_cycle + 2 * FRAME_BYTES + 100) begin
+            @(posedge clk);
+        end
+        hold(40);
+        reg_read(STATUS, value);
+        stream_cycles = valid_fall_cycle - valid_rise_cycle;
+        $display("frame end: %0d bytes in %0d cycles, frame_ready rose %0d cycle after tx_valid fell, STATUS 0x%04h",
+                 stream_bytes, stream_cycles, ready_rise_cycle - valid_fall_cycle, value);
+        if (stream_bytes != FRAME_BYTES || ready_rise_cycle != valid_fall_cycle + 1 || !value[1]) begin
+            fail("first frame: not a complete frame followed by frame_ready");
+            finish_run();
+        end
+        clear_before_frame("first frame");
+        if (write_latency < 0) begin
+            fail("first frame: FRAME_CLEAR left no edge on frame_ready");
+            finish_run();
+        end
+        $display("frame end: FRAME_CLEAR acts %0d cycles after the 24th sclk edge, %0d cycles after the write starts",
+                 write_latency, write_lead + write_latency);
+
+        for (int bist = 0; bist < 2; bist++) begin
+            for (int offset = CUT_SWEEP_START; offset <= CUT_SWEEP_STOP; offset++) begin
+                cut_frame(bist, offset);
+            end
+        end
+        for (int bist = 0; bist < 2; bist++) begin
+            for (int offset = CUT_WINDOW_START; offset <= CUT_SWEEP_STOP; offset++) begin
+                if (!cut_landed[bist][offset]) begin
+                    fail($sformatf("frame end: no %s landed at %s", bist ? "BIST start" : "pipe_reset",
+                                   from_end(offset)));
+                end
+            end
+        end
+        $display("frame end: pipe_reset cut %0d frames and met %0d whole, BIST start cut %0d and met %0d whole, %0.1f us",
+                 frames_cut[0], frames_whole[0], frames_cut[1], frames_whole[1], $realtime / 1000.0);
+    endtask
+
     initial begin
         #(2.0);
         case (test_name)
@@ -2195,6 +2415,11 @@
             "frameloss": test_frameloss();
             default: fail({"unknown test ", test_name});
         endcase
+
+        // The sweep follows another run, because the bench may hold twelve runs at most.
+        if ($test$plusargs("frameend")) begin
+            test_frameend();
+        end
         finish_run();
     end
 
