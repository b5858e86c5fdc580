--- a/model/vtx_model.py
+++ b/model/vtx_model.py
@@ -13,6 +13,9 @@
 COUNTER_MAX = 0xFFFF
 BIN_MAX = 0xFFFF
 BINS = 4096
+REVISION = 1
+LOST_FLAG = 4
+STATION_QUEUE = 8
 
 # guard bands around 16 EXPIRY, in core cycles
 CLUSTER_GUARD = 64
@@ -105,9 +108,15 @@
 class Chip:
     """Cluster stream in arrival order to counters and histograms."""
 
-    def __init__(self, config=None, partner_rule="recent"):
+    def __init__(self, config=None, partner_rule="recent", queue_service=None):
         self.config = config or Config()
         self.partner_rule = partner_rule
+        # without a service time the station queues never fill
+        self.queue_service = queue_service
+        self.queues = [[], []]
+        self.queue_peak = 0
+        self.overflow = False
+        self.flags = {}
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.windows = [[], []]
         self.unmatched = [[], []]
@@ -122,6 +131,16 @@
     def count(self, name, amount=1):
         self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)
 
+    def flag(self, bit):
+        self.flags[self.frame] = self.flags.get(self.frame, 0) | bit
+
+    def header_flags(self, frame=None):
+        return self.flags.get(self.frame if frame is None else frame, 0)
+
+    def lose(self, counter):
+        self.count(counter)
+        self.flag(LOST_FLAG)
+
     def histogram(self, frame=None):
         frame = self.frame if frame is None else frame
         if frame not in self.histograms:
@@ -144,17 +163,33 @@
             raise ValueError("clusters must arrive in order")
         self.now = time
 
+    def crossing_full(self):
+        """Clusters lost at the full crossing, counted with the next one that leaves it."""
+        self.overflow = True
+
+    def link_reset(self):
+        self.overflow = False
+
+    def leave_crossing(self):
+        if self.overflow:
+            self.overflow = False
+            self.lose("FIFO_DROP")
+
     def link_error(self, time):
         self.advance(time)
+        self.leave_crossing()
         self.count("LINK_ERR")
 
     def cluster(self, time, word):
         self.advance(time)
+        self.leave_crossing()
         plane, strip, charge, stamp = cluster_fields(word)
         if plane > 5:
             self.count("BAD_PLANE")
             return
         station, view = divmod(plane, 3)
+        if not self.enqueue(station):
+            return
         self.arrivals[station].append(self.now)
         point = self.search(station, view, strip, charge, stamp)
         if point is not None:
@@ -163,6 +198,21 @@
 
     # space points
 
+    def enqueue(self, station):
+        """Queue a cluster at its station, or lose it while eight clusters wait or are in service."""
+        if self.queue_service is None:
+            return True
+        queue = [done for done in self.queues[station] if done > self.now]
+        if len(queue) >= STATION_QUEUE:
+            self.queues[station] = queue
+            self.lose("QUEUE_DROP")
+            return False
+        start = max([self.now] + queue)
+        queue.append(start + self.queue_service)
+        self.queues[station] = queue
+        self.queue_peak = max(self.queue_peak, len(queue))
+        return True
+
     def search(self, station, view, strip, charge, stamp):
         window = self.windows[station]
         config = self.config
--- a/tb/vtx_chip_tb.sv
+++ b/tb/vtx_chip_tb.sv
@@ -19,6 +19,7 @@
     localparam logic [6:0] FRAME_CLEAR = 7'h03;
     localparam logic [6:0] FRAME_LEN = 7'h04;
     localparam logic [6:0] FRAME_NUM = 7'h05;
+    localparam logic [6:0] REVISION = 7'h06;
     localparam logic [6:0] BIST_CTRL = 7'h08;
     localparam logic [6:0] BIST_RESULT = 7'h09;
     localparam logic [6:0] EXPIRY = 7'h14;
@@ -217,6 +218,7 @@
 
     real rx_high_ns = 10.000;
     real rx_low_ns = 10.001;
+    real rx_stretch_ns = 0.0;
     bit rx_run = 1'b1;
 
     initial begin
@@ -226,7 +228,8 @@
                 rx_clk = 1'b1;
                 #(rx_high_ns);
                 rx_clk = 1'b0;
-                #(rx_low_ns);
+                #(rx_low_ns + rx_stretch_ns);
+                rx_stretch_ns = 0.0;
             end else begin
                 #(rx_high_ns + rx_low_ns);
             end
@@ -475,6 +478,60 @@
     longint bin_total [0:BINS-1];
     longint ready_due = -1;
     bit frame_ready_may_fall = 1'b0;
+    int headers_seen = 0;
+    longint epoch_cycle = 0;
+    int header_flags [0:FRAME_LOG-1];
+    longint header_cycle [0:FRAME_LOG-1];
+
+    // Cycles in which the test may lose a cluster. A frame covers its events up
+    // to its readout start less END_MARGIN at the earliest.
+    localparam int LOSS_LOG = 64;
+    localparam int END_MARGIN = 300;
+    longint loss_from [0:LOSS_LOG-1];
+    longint loss_to [0:LOSS_LOG-1];
+    int losses = 0;
+    int frames_with_loss = 0;
+
+    function automatic void note_loss(input longint from, input longint to);
+        if (losses == LOSS_LOG) begin
+            fail("too many loss windows in one epoch");
+            return;
+        end
+        loss_from[losses] = from;
+        loss_to[losses] = to;
+        losses++;
+    endfunction
+
+    // bit 2 is set when a loss certainly falls in the frame, clear when none can
+    function automatic void check_loss_flag(input logic [7:0] flags);
+        bit first;
+        longint previous;
+        bit certain;
+        bit possible;
+        first = frames_started - 1 == epoch_started;
+        previous = first ? 0 : header_cycle[(frames_started - 2) % FRAME_LOG];
+        certain = 1'b0;
+        possible = 1'b0;
+        for (int i = 0; i < losses; i++) begin
+            if ((first || loss_from[i] >= previous) && loss_to[i] < stream_start_cycle - END_MARGIN) begin
+                certain = 1'b1;
+            end
+            if ((first || loss_to[i] >= previous - END_MARGIN) && loss_from[i] <= stream_start_cycle) begin
+                possible = 1'b1;
+            end
+        end
+        if (certain && !flags[2]) begin
+            fail($sformatf("frame %0d of the epoch does not flag the clusters lost in it",
+                           frames_started - 1 - epoch_started));
+        end
+        if (!possible && flags[2]) begin
+            fail($sformatf("frame %0d of the epoch flags a lost cluster, but none was lost",
+                           frames_started - 1 - epoch_started));
+        end
+        if (certain) begin
+            frames_with_loss++;
+        end
+    endfunction
 
     task automatic clear_totals();
         for (int i = 0; i < BINS; i++) begin
@@ -496,7 +553,7 @@
         if (frame_number[index] != expected_number) begin
             fail($sformatf("frame number %0d, expected %0d", frame_number[index], expected_number));
         end
-        if (current_header[3][7:2] != 0) begin
+        if (current_header[3][7:3] != 0) begin
             fail($sformatf("frame flags 0x%02h have reserved bits set", current_header[3]));
         end
         expected_number = (expected_number + 1) & 16'hFFFF;
@@ -530,6 +587,12 @@
             end else begin
                 current_bins[(frame_bytes-4)/2][15:8] = tx_data;
             end
+            if (frame_bytes == 3) begin
+                header_flags[(frames_started - 1) % FRAME_LOG] = tx_data;
+                header_cycle[(frames_started - 1) % FRAME_LOG] = stream_start_cycle;
+                headers_seen = frames_started;
+                check_loss_flag(tx_data);
+            end
             if (frame_bytes == FRAME_BYTES - 1) begin
                 frame_complete();
                 frame_bytes = FRAME_BYTES;
@@ -583,7 +646,7 @@
             info_mem[i] = '0;
         end
         regs_mem[0] = '1;
-        path = {"tests/cases/", name};
+        path = {"build/eco1/tests/cases/", name};
         $readmemh({path, "_link.hex"}, link_mem);
         $readmemh({path, "_info.hex"}, info_mem);
         $readmemh({path, "_regs.hex"}, regs_mem);
@@ -616,6 +679,9 @@
         expected_number = 0;
         epoch_base = frames_done;
         epoch_started = frames_started;
+        epoch_cycle = cycle;
+        losses = 0;
+        frames_with_loss = 0;
         clear_totals();
     endtask
 
@@ -958,6 +1024,9 @@
         if (saturated >= 0 && any[1] != saturated[0]) begin
             fail($sformatf("%s: saturation flag %0d in the frames, expected %0d", what, any[1], saturated));
         end
+        if (any[2] && counters[QUEUE_DROP] == 0 && counters[FIFO_DROP] == 0) begin
+            fail($sformatf("%s: a frame flags a lost cluster, but QUEUE_DROP and FIFO_DROP read 0", what));
+        end
     endtask
 
     // wait for the next readout to pass the first bins, then compare them
@@ -1231,6 +1300,7 @@
             clk_run = 1'b0;
             send_direct(STOP_PERIODS, 1'b0);
             clk_run = 1'b1;
+            note_loss(cycle, cycle + 400);
             send_direct(RESTART_PERIODS, 1'b1);
             hold(300);
             read_some((1 << LINK_ERR) | (1 << FIFO_DROP) | (1 << BAD_PLANE));
@@ -1275,6 +1345,123 @@
                  capacity, lost_total, counters[FIFO_DROP] - fifo_drop_first);
     endtask
 
+    // frames of the epoch by their headers
+
+    task automatic wait_header(input int k, input string what);
+        longint limit;
+        limit = cycle + longint'(k + 2 - (headers_seen - epoch_started)) * frame_cycles + 40000;
+        while (headers_seen - epoch_started <= k && cycle < limit) begin
+            @(posedge clk);
+        end
+        if (headers_seen - epoch_started <= k) begin
+            fail($sformatf("%s: no header of frame %0d", what, k));
+        end
+    endtask
+
+    function automatic logic [7:0] flags_of(input int k);
+        return 8'(header_flags[(epoch_started + k) % FRAME_LOG]);
+    endfunction
+
+    function automatic longint readout_of(input int k);
+        return header_cycle[(epoch_started + k) % FRAME_LOG];
+    endfunction
+
+    task automatic expect_lost(input int k, input bit expected, input string what);
+        wait_header(k, what);
+        if (flags_of(k)[2] != expected) begin
+            fail($sformatf("%s: frame %0d has bit 2 of its flags at %0d, expected %0d", what, k, flags_of(k)[2],
+                           expected));
+        end
+    endtask
+
+    // The part of frame k that is clear of both frame ends, from the readout of frame k - 1. Frame 0 is
+    // entered at once, and ends no sooner than a frame after the reset that began the epoch.
+    task automatic wait_inside(input int k, input int offset, input string what);
+        if (k == 0) begin
+            if (headers_seen != epoch_started) begin
+                fail($sformatf("%s: frame 0 is over", what));
+            end
+            return;
+        end
+        wait_header(k - 1, what);
+        if (cycle > readout_of(k - 1) + offset + 2000) begin
+            fail($sformatf("%s: frame %0d is already %0d cycles old", what, k, cycle - readout_of(k - 1)));
+        end
+        while (cycle < readout_of(k - 1) + offset) begin
+            @(posedge clk);
+        end
+    endtask
+
+    task automatic check_inside(input int k, input string what);
+        longint start;
+        start = k == 0 ? epoch_cycle : readout_of(k - 1);
+        if (headers_seen - epoch_started > k || cycle + END_MARGIN + 100 > start + frame_cycles) begin
+            fail($sformatf("%s: ran into the end of frame %0d", what, k));
+        end
+    endtask
+
+    // until a frame header clears every loss window, so that the frame before it is checked clean
+    task automatic wait_loss_frames(input string what);
+        longint last;
+        last = 0;
+        for (int i = 0; i < losses; i++) begin
+            if (loss_to[i] > last) begin
+                last = loss_to[i];
+            end
+        end
+        while (!(headers_seen > epoch_started && header_cycle[(headers_seen - 1) % FRAME_LOG] > last + END_MARGIN
+                 + frame_cycles)) begin
+            if (cycle > last + 3 * longint'(frame_cycles)) begin
+                fail({what, ": no frame after the losses"});
+                break;
+            end
+            @(posedge clk);
+        end
+        if (frames_with_loss == 0) begin
+            fail({what, ": no frame held a loss well inside it"});
+        end
+    endtask
+
+    // clk stops while the link fills the crossing, and the link then stays idle
+    task automatic overflow_crossing();
+        @(posedge clk);
+        #(random_range(1, 7) * 1.0);
+        clk_run = 1'b0;
+        send_direct(STOP_PERIODS, 1'b0);
+        clk_run = 1'b1;
+        hold(100);
+    endtask
+
+    // One probe whose high half is sampled half a clk period after the rising edge of cycle target. The low
+    // phase of one rx_clk period is stretched to place it.
+    task automatic probe_at(input longint target);
+        realtime due;
+        real stretch;
+        while (cycle < target - 20) begin
+            @(posedge clk);
+        end
+        due = rise_time + (real'(target - cycle) + 0.5) * period_ns;
+        forever begin
+            @(posedge rx_clk);
+            stretch = due - $realtime - (2.0 * rx_high_ns + rx_low_ns);
+            if (stretch < rx_high_ns + rx_low_ns) begin
+                break;
+            end
+        end
+        if (stretch < 0.0) begin
+            fail("probe placed too late");
+        end
+        #(1.0);
+        rx_stretch_ns = stretch;
+        direct_error = 1'b0;
+        direct_left = 1;
+        wait (direct_left == 0);
+        @(negedge rx_clk);
+        if ($realtime - due > 0.01 || due - $realtime > 0.01) begin
+            fail($sformatf("probe sampled at %0.3f ns, due at %0.3f ns", $realtime, due));
+        end
+    endtask
+
     // overload: the bins tell how many tracks of each group were accepted
 
     task automatic test_overload();
@@ -1340,6 +1527,7 @@
         check_flags(counters[SHED] > 0, 0, "overload");
         $display("overload: %0d shed, %0d of them in the flurries", counters[SHED], flurry_shed);
         test_clock_stop();
+        wait_loss_frames("clock stop");
     endtask
 
     // a hot bin through saturation, and counters stopping at 0xFFFF
@@ -1636,7 +1824,7 @@
                                         16'h0007, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0F0F};
     logic [15:0] config_default [0:13] = '{16'd4096, 16'd4, 16'd2, 16'd8, 16'd4, 16'd64, 16'd2, 16'd3, 16'd1,
                                            16'd1024, 16'h0000, 16'hFC00, 16'hE000, 16'h0708};
-    logic [6:0] unused_address [0:11] = '{7'h06, 7'h07, 7'h0A, 7'h0F, 7'h17, 7'h1E, 7'h1F, 7'h30, 7'h3F, 7'h41,
+    logic [6:0] unused_address [0:11] = '{7'h0B, 7'h07, 7'h0A, 7'h0F, 7'h17, 7'h1E, 7'h1F, 7'h30, 7'h3F, 7'h41,
                                           7'h5A, 7'h7F};
     logic [15:0] shadow [0:13];
 
@@ -1649,6 +1837,7 @@
     task automatic check_registers(input string what);
         logic [15:0] value;
         expect_reg(ID, 16'h5658, what);
+        expect_reg(REVISION, 16'h0001, what);
         expect_reg(CONTROL, 16'(control_shadow), what);
         reg_read(STATUS, value);
         if (value[15:4] != 0 || value[3:2] != 0) begin
@@ -1771,6 +1960,7 @@
         reg_write(ID, 16'h1234);
         reg_write(STATUS, 16'hFFFF);
         reg_write(FRAME_NUM, 16'h1234);
+        reg_write(REVISION, 16'(random32()));
         reg_write(BIST_RESULT, 16'h007F);
         for (int i = 0; i < 16; i++) begin
             reg_write(COUNTER_BASE + 7'(i), 16'(random32()));
@@ -1784,6 +1974,212 @@
         check_registers("readback of every register");
     endtask
 
+    // bit 2 of the frame flags and the REVISION register
+
+    localparam int SWEEP_EARLY = -END_MARGIN;
+    localparam int SWEEP_LATE = 4;
+    // The first probe goes near the usual readout delay, which shortens the search. A delay anywhere up to
+    // END_MARGIN is still found.
+    localparam int SWEEP_FIRST = -32;
+
+    // places in the frameloss information file
+    localparam int BURST_FLAG = 1;
+    localparam int BURST_DROPS = 5;
+    localparam int IDLE_FLAG = 10;
+    localparam int RESET_FLAG = 13;
+    localparam int RESET_DROPS = 14;
+    localparam int REVISION_VALUE = 15;
+
+    // a crossing loss counted near the end of frame k: 1 when frame k flags it, 2 when frame k + 1 does
+    task automatic end_trial(input int k, input int offset, output int outcome);
+        longint due;
+        wait_header(k - 1, "frame end sweep");
+        due = readout_of(k - 1) + frame_cycles + offset;
+        if (cycle > due - 3000) begin
+            fail($sformatf("frame end sweep: frame %0d is too far on for a trial", k));
+        end
+        while (cycle < due - 3000) begin
+            @(posedge clk);
+        end
+        overflow_crossing();
+        note_loss(due - 2, due + 60);
+        probe_at(due);
+        wait_header(k + 1, "frame end sweep");
+        outcome = flags_of(k)[2] + 2 * flags_of(k + 1)[2];
+        if (verbose) begin
+            $display("frame end sweep: probe %0d cycles from the readout, flags 0x%02h then 0x%02h", offset,
+                     flags_of(k), flags_of(k + 1));
+        end
+        if (outcome != 1 && outcome != 2) begin
+            fail($sformatf("frame end sweep: a loss %0d cycles from the readout is flagged in %s", offset,
+                           outcome == 0 ? "neither frame" : "both frames"));
+        end
+    endtask
+
+    // bisection of the probe cycle down to the pair of cycles on either side of the frame end
+    task automatic sweep_frame_end(input int first);
+        int k;
+        int early;
+        int late;
+        int middle;
+        int outcome;
+        bit early_seen;
+        bit late_seen;
+        k = first;
+        early = SWEEP_EARLY;
+        late = SWEEP_LATE;
+        early_seen = 1'b0;
+        late_seen = 1'b0;
+        while (late - early > 1) begin
+            middle = k == first ? SWEEP_FIRST : early + (late - early) / 2;
+            end_trial(k, middle, outcome);
+            k += 2;
+            if (outcome == 1) begin
+                early = middle;
+                early_seen = 1'b1;
+            end else if (outcome == 2) begin
+                late = middle;
+                late_seen = 1'b1;
+            end else begin
+                return;
+            end
+        end
+        if (!early_seen) begin
+            end_trial(k, early, outcome);
+            k += 2;
+            if (outcome != 1) begin
+                fail($sformatf("frame end sweep: a loss at %0d cycles is not flagged in its frame", early));
+            end
+        end
+        if (!late_seen) begin
+            end_trial(k, late, outcome);
+            if (outcome != 2) begin
+                fail($sformatf("frame end sweep: a loss at %0d cycles is flagged in the frame being read", late));
+            end
+        end
+        $display("frame end sweep: a probe at %0d cycles from the readout is flagged in its frame, at %0d in the next",
+                 early, late);
+    endtask
+
+    task automatic queue_loss(input int k, input int segment, input string what);
+        int counted;
+        int lost;
+        longint sent;
+        longint start;
+        wait_inside(k, 1000, what);
+        read_some(1 << QUEUE_DROP);
+        counted = counters[QUEUE_DROP];
+        sent = clusters_sent;
+        start = cycle;
+        note_loss(start, start + 600);
+        play();
+        hold(100);
+        if (cycle > start + 600) begin
+            fail({what, ": the burst outlasted its loss window"});
+        end
+        read_some(1 << QUEUE_DROP);
+        lost = counters[QUEUE_DROP] - counted;
+        if ((lost > 0) != (info_mem[BURST_FLAG + segment] != 0) || lost > clusters_sent - sent) begin
+            fail($sformatf("%s: QUEUE_DROP counted %0d, the model %0d", what, lost, info_mem[BURST_DROPS + segment]));
+        end
+        if (verbose) begin
+            $display("%s: QUEUE_DROP counted %0d, the model %0d", what, lost, info_mem[BURST_DROPS + segment]);
+        end
+    endtask
+
+    task automatic expect_fifo_drop(input int expected, input string what);
+        logic [15:0] value;
+        reg_read(COUNTER_BASE + 7'(FIFO_DROP), value);
+        if (int'(value) != expected) begin
+            fail($sformatf("%s: FIFO_DROP reads %0d, expected %0d", what, value, expected));
+        end
+    endtask
+
+    task automatic test_frameloss();
+        int revision;
+        longint started;
+        load_case("frameloss");
+        revision = int'(info_mem[REVISION_VALUE]);
+        power_on();
+        configure();
+
+        // read-only revision
+        expect_reg(REVISION, 16'(revision), "REVISION");
+        reg_write(REVISION, 16'h0000);
+        expect_reg(REVISION, 16'(revision), "REVISION after a write of 0");
+        reg_write(REVISION, 16'hFFFF);
+        expect_reg(REVISION, 16'(revision), "REVISION after a write of 0xFFFF");
+
+        // station 0 losses just before a BIST run, and in the first frame after it an overflow that link_reset clears
+        queue_loss(0, 1, "losses before BIST");
+        started = cycle;
+        reg_write(BIST_CTRL, 16'h0001);
+        start_epoch();
+        wait_bist("losses before BIST", started);
+        wait_ready("losses before BIST");
+        expect_fifo_drop(0, "after BIST");
+        overflow_crossing();
+        reg_write(CONTROL, 16'h0001);
+        reg_write(CONTROL, 16'h0000);
+        wait_ready("overflow and link reset");
+        send_direct(8, 1'b0);
+        hold(100);
+        expect_fifo_drop(int'(info_mem[RESET_DROPS]), "overflow and link reset");
+        check_inside(0, "overflow and link reset");
+
+        // station 1 losses in frame 1, kept through a counter clear and a link reset
+        queue_loss(1, 2, "station 1 losses");
+        expect_lost(0, info_mem[RESET_FLAG] != 0, "BIST, then an overflow and link reset");
+        reg_write(FRAME_CLEAR, 16'h0002);
+        expect_reg(COUNTER_BASE + 7'(QUEUE_DROP), 16'h0000, "QUEUE_DROP after FRAME_CLEAR");
+        reg_write(CONTROL, 16'h0001);
+        reg_write(CONTROL, 16'h0000);
+        wait_ready("link reset after station 1 losses");
+        check_inside(1, "station 1 losses");
+
+        // station 0 losses in frame 2 just before pipe_reset
+        queue_loss(2, 3, "losses before pipe_reset");
+        expect_lost(1, info_mem[BURST_FLAG + 2] != 0, "station 1 losses");
+        reg_write(CONTROL, 16'h0002);
+        start_epoch();
+        reg_write(CONTROL, 16'h0000);
+        wait_ready("losses before pipe_reset");
+
+        // clean traffic in frame 0 against the model
+        play();
+        hold(1500);
+        zero_baseline();
+        check_counters(0, "clean traffic");
+        check_balance("clean traffic");
+        check_inside(0, "clean traffic");
+
+        // station 0 losses in frame 1, read out with no reset between, then a clean frame
+        queue_loss(1, 4, "station 0 losses");
+        expect_lost(0, 1'b0, "pipe_reset, then clean traffic");
+        wait_frames(1, "clean traffic");
+        check_frame(0, 0, "clean traffic");
+
+        // an overflow in frame 2, the link idle over two frame ends, then one cluster in frame 4
+        wait_inside(2, 1000, "overflow and idle link");
+        expect_lost(1, info_mem[BURST_FLAG + 4] != 0, "station 0 losses");
+        overflow_crossing();
+        hold(200);
+        expect_fifo_drop(0, "overflow and idle link, before the next cluster");
+        wait_inside(4, 1000, "overflow and idle link");
+        expect_fifo_drop(0, "overflow and idle link, two frame ends later");
+        note_loss(cycle, cycle + 200);
+        send_direct(1, 1'b0);
+        hold(100);
+        expect_fifo_drop(1, "overflow and idle link, after the next cluster");
+        check_inside(4, "overflow and idle link");
+        for (int i = 0; i < 3; i++) begin
+            expect_lost(2 + i, info_mem[IDLE_FLAG + i] != 0, "overflow and idle link");
+        end
+
+        // losses at the frame end, from frame 5 on
+        sweep_frame_end(5);
+    endtask
+
     initial begin
         #(2.0);
         case (test_name)
@@ -1796,6 +2192,7 @@
             "bist": test_bist();
             "resets": test_resets();
             "spi": test_spi();
+            "frameloss": test_frameloss();
             default: fail({"unknown test ", test_name});
         endcase
         finish_run();
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,6 +1,14 @@
 #!/usr/bin/env python3
-"""Write the testbench case files in tests/cases from the reference model."""
+"""Write the testbench case files in tests/cases from the reference model.
 
+Release 1.4 keeps the files that it adds or changes in eco/frame_loss/cases, which
+the build copies over the patched copy's tests/cases. They are written by this
+script in the patched copy:
+
+    python3 build/eco1/tests/gen_cases.py --cases eco/frame_loss/cases frameloss
+"""
+
+import argparse
 import itertools
 import math
 import random
@@ -12,7 +20,7 @@
 
 import vtx_lane_model  # noqa: E402
 from vtx_model import (  # noqa: E402
-    COUNTERS, Chip, Config, LONG_PAUSE, Track, cluster_word, dt,
+    COUNTERS, Chip, Config, LONG_PAUSE, LOST_FLAG, REVISION, STATION_QUEUE, Track, cluster_word, dt,
 )
 
 CASES = ROOT / "tests" / "cases"
@@ -977,10 +985,100 @@
     write_case("spi", stream, None)
 
 
+# the station's sustained 30 M clusters/s at 120 MHz
+STATION_SERVICE = 4
+
+
+def loss_burst(stream, rng, planes, count=48):
+    """Clusters of one station at the full link rate, no two of them views of one point."""
+    stamp = rng.randint(0, 63)
+    for index in range(count):
+        stream.cluster(cluster_word(planes[index % len(planes)], rng.randint(0, 1023), 10, stamp))
+
+
+def clean_traffic(stream, rng, config):
+    """Tracks, and short bursts to one station that the queue absorbs."""
+    known_segment(stream, rng, config, tracks=20)
+    stream.idle(60)
+    for _ in range(4):
+        stamp = rng.randint(0, 63)
+        for _ in range(10):
+            stream.cluster(cluster_word(0, rng.randint(0, 1023), 10, stamp))
+        stream.idle(60)
+
+
+def case_frameloss():
+    """Lossy and clean segments, one a frame, and the expected bit 2 of their frame headers."""
+    config = base_config(frame_len=1100)
+    rng = random.Random(1313)
+    stream = Stream()
+    bursts = Chip(config, queue_service=STATION_SERVICE)
+    flags = []
+    drops = []
+
+    def burst(planes):
+        stream.attach(bursts)
+        counted = bursts.counters["QUEUE_DROP"]
+        loss_burst(stream, rng, planes)
+        stream.end_segment()
+        drops.append(bursts.counters["QUEUE_DROP"] - counted)
+        flags.append(int(bursts.header_flags() == LOST_FLAG))
+        bursts.next_frame()
+
+    # station 0 before a BIST run, station 1 in a frame of its own, station 0 before pipe_reset
+    for planes in ((0,), (4, 5), (0,)):
+        burst(planes)
+
+    # clean traffic, with its counters and bins
+    chip = Chip(config, queue_service=STATION_SERVICE)
+    stream.attach(chip)
+    clean_traffic(stream, rng, config)
+    stream.end_segment()
+    unmatched = chip.counters["UNMATCHED"]
+    chip.finish()
+    check_model(chip, "frameloss")
+    if chip.counters["UNMATCHED"] != unmatched:
+        raise CaseError("frameloss: the clean segment leaves points to expire")
+    if chip.queue_peak > STATION_QUEUE - 3 or chip.header_flags():
+        raise CaseError(f"frameloss: the clean segment fills a station queue to {chip.queue_peak}")
+    hists = [chip.histogram(0)]
+    counts = [snapshot(chip)]
+
+    # station 0 losses read out in their frame, then a clean frame
+    burst((1, 2))
+    if min(drops) < 4:
+        raise CaseError("frameloss: a burst loses fewer than four clusters")
+
+    # a crossing overflow, then an idle link over two frame ends, then one cluster
+    chip = Chip(config)
+    chip.crossing_full()
+    for _ in range(2):
+        chip.next_frame()
+        chip.pause(16 * config.frame_len)
+    chip.cluster(chip.now + 1000, cluster_word(6, 0, 0, 0))
+    idle_flags = [int(chip.header_flags(frame) == LOST_FLAG) for frame in range(3)]
+
+    # an overflow cleared by the link reset before the next cluster
+    chip = Chip(config)
+    chip.crossing_full()
+    chip.link_reset()
+    chip.cluster(1000, cluster_word(6, 0, 0, 0))
+    reset_flags = [int(chip.header_flags() == LOST_FLAG), chip.counters["FIFO_DROP"]]
+
+    info = [len(flags)] + flags + drops + idle_flags + reset_flags + [REVISION]
+    write_case("frameloss", stream, config, hists=hists, counts=counts, info=info)
+
+
 def main():
+    global CASES
+    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
+    parser.add_argument("--cases", type=Path, default=CASES, help="folder for the case files")
+    parser.add_argument("names", nargs="*", help="cases to write, all by default")
+    arguments = parser.parse_args()
+    CASES = arguments.cases
     cases = [case_workload, case_exact, case_windows, case_lanes, case_hazard, case_hotbank, case_overload,
-             case_saturation, case_bist, case_resets, case_spi]
-    only = set(sys.argv[1:])
+             case_saturation, case_bist, case_resets, case_spi, case_frameloss]
+    only = set(arguments.names)
     for case in cases:
         name = case.__name__[5:]
         if only and name not in only:
