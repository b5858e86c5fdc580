module vtx_hist_bank #(
    parameter int LANES = vtx_pkg::LANES
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [LANES-1:0]   upd_valid,
    input  logic [LANES*9-1:0] upd_word,
    input  logic [LANES*2-1:0] upd_inc_lo,
    input  logic [LANES*2-1:0] upd_inc_hi,
    output logic               room,
    output logic               clear_busy,
    output logic               ev_bank_overflow,
    output logic               flag_saturated,

    input  logic               sweep_req,
    input  logic [8:0]         sweep_word,
    output logic               sweep_valid,
    output logic [31:0]        sweep_data,

    output logic               req_en,
    output logic               req_we,
    output logic [8:0]         req_addr,
    output logic [31:0]        req_wdata,
    input  logic [31:0]        rd_data
);

    // credits: pairs issued within CREDIT_WINDOW cycles before a room value
    // reaches the scheduler can still land here after it was sampled
    localparam int CREDIT_WINDOW = vtx_pkg::LANE_LATENCY + 12;
    localparam int IN_FLIGHT = LANES * ((CREDIT_WINDOW + vtx_pkg::LANE_INTERVAL - 1) / vtx_pkg::LANE_INTERVAL);
    localparam int SPILL_DEPTH = IN_FLIGHT + LANES;
    localparam int SPILL_BITS = $clog2(SPILL_DEPTH + 1);
    localparam int INC_WIDTH = 3;

    // input slots
    logic [LANES-1:0]     pending;
    logic [LANES-1:0]     waiting;
    logic [LANES-1:0]     take;
    logic                 in_valid;
    logic [8:0]           in_word;
    logic [1:0]           in_inc_lo;
    logic [1:0]           in_inc_hi;

    logic                 next_valid;
    logic [8:0]           next_word;
    logic [1:0]           next_inc_lo;
    logic [1:0]           next_inc_hi;

    // merge table, one entry per {bx, by[2:1]}
    logic [31:0]          table_valid;
    logic [3:0]           table_tag [32];
    logic [INC_WIDTH-1:0] table_lo [32];
    logic [INC_WIDTH-1:0] table_hi [32];
    logic [4:0]           slot;
    logic                 occupied;
    logic                 merge_ok;
    logic                 table_write;
    logic [INC_WIDTH-1:0] write_lo;
    logic [INC_WIDTH-1:0] write_hi;
    logic                 spill_push;

    // table entry met by the input word, read one cycle ahead
    logic                 in_entry_valid;
    logic                 in_tag_match;
    logic [INC_WIDTH:0]   in_sum_lo;
    logic [INC_WIDTH:0]   in_sum_hi;
    logic [4:0]           next_slot;
    logic                 next_entry_valid;
    logic                 next_tag_match;
    logic [INC_WIDTH:0]   next_sum_lo;
    logic [INC_WIDTH:0]   next_sum_hi;

    // service pick
    logic                 pick_valid;
    logic [4:0]           pick;
    logic [4:0]           scan_ptr;
    logic [31:0]          avail;
    logic [31:0]          ahead;
    logic [4:0]           first;

    // spill queue
    logic [12:0]           spill_mem [SPILL_DEPTH];
    logic [SPILL_BITS-1:0] spill_rd;
    logic [SPILL_BITS-1:0] spill_wr;
    logic [SPILL_BITS-1:0] spill_count;
    logic [12:0]           spill_head;
    logic                  spill_any;
    logic                  spill_full;
    logic                  spill_write;

    // sweep and clear
    logic [2:0]           sweep_wait;
    logic [8:0]           sweep_addr;
    logic [8:0]           clear_addr;

    // issue
    logic                 port_busy;
    logic                 can_issue;
    logic                 issue_sweep;
    logic                 issue_spill;
    logic                 issue_table;
    logic                 issue;
    logic                 prefer_spill;
    logic [8:0]           issue_addr;
    logic [INC_WIDTH-1:0] issue_lo;
    logic [INC_WIDTH-1:0] issue_hi;

    // read-modify-write pipeline
    logic                 s0_valid;
    logic                 s0_sweep;
    logic [INC_WIDTH-1:0] s0_lo;
    logic [INC_WIDTH-1:0] s0_hi;
    logic                 s1_valid;
    logic                 s1_sweep;
    logic [INC_WIDTH-1:0] s1_lo;
    logic [INC_WIDTH-1:0] s1_hi;
    logic [8:0]           s1_addr;
    logic                 s2_valid;
    logic                 s2_sweep;
    logic [INC_WIDTH-1:0] s2_lo;
    logic [INC_WIDTH-1:0] s2_hi;
    logic [8:0]           s2_addr;
    logic                 s2_match_write;
    logic                 s2_match_landed;
    logic                 s3_valid;
    logic [31:0]          s4_data;
    logic [31:0]          base;
    logic [INC_WIDTH:0]   low_lo;
    logic [INC_WIDTH:0]   low_hi;
    logic [15-INC_WIDTH:0] upper_lo;
    logic [15-INC_WIDTH:0] upper_hi;
    logic                 clip_lo;
    logic                 clip_hi;
    logic [31:0]          result;
    logic                 clipped;

    // lowest lane first. A lane's slot waits at most LANES - 1 cycles, so it
    // is drained before the crossbar reloads that lane's word.
    always_comb begin
        waiting = pending | upd_valid;
        take = '0;
        next_valid = 1'b0;
        next_word = upd_word[8:0];
        next_inc_lo = upd_inc_lo[1:0];
        next_inc_hi = upd_inc_hi[1:0];
        for (int k = LANES - 1; k >= 0; k--) begin
            if (waiting[k]) begin
                take = '0;
                take[k] = 1'b1;
                next_valid = 1'b1;
                next_word = upd_word[9*k +: 9];
                next_inc_lo = upd_inc_lo[2*k +: 2];
                next_inc_hi = upd_inc_hi[2*k +: 2];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            in_valid <= 1'b0;
            in_entry_valid <= 1'b0;
        end else begin
            pending <= waiting & ~take;
            in_valid <= next_valid;
            in_entry_valid <= next_entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_word <= next_word;
        in_inc_lo <= next_inc_lo;
        in_inc_hi <= next_inc_hi;
        in_tag_match <= next_tag_match;
        in_sum_lo <= next_sum_lo;
        in_sum_hi <= next_sum_hi;
    end

    // merge into the table, or spill on a tag conflict or a full increment
    assign slot = in_word[4:0];
    assign occupied = in_entry_valid && !(issue_table && pick == slot);
    assign merge_ok = in_tag_match && !in_sum_lo[INC_WIDTH] && !in_sum_hi[INC_WIDTH];
    assign table_write = in_valid && (!occupied || merge_ok);
    assign spill_push = in_valid && occupied && !merge_ok;
    assign write_lo = occupied ? in_sum_lo[INC_WIDTH-1:0] : INC_WIDTH'(in_inc_lo);
    assign write_hi = occupied ? in_sum_hi[INC_WIDTH-1:0] : INC_WIDTH'(in_inc_hi);

    // The tag compare and the increment sums are formed from next_word one
    // cycle before the merge decision, to keep the table read off the spill
    // and table write paths. They see the entry as it will be after this
    // cycle: a write to it from in_word is forwarded, and an entry served now
    // without such a write reads as free.
    assign next_slot = next_word[4:0];

    always_comb begin
        if (table_write && slot == next_slot) begin
            next_entry_valid = 1'b1;
            next_tag_match = in_word[8:5] == next_word[8:5];
            next_sum_lo = (INC_WIDTH + 1)'(write_lo) + (INC_WIDTH + 1)'(next_inc_lo);
            next_sum_hi = (INC_WIDTH + 1)'(write_hi) + (INC_WIDTH + 1)'(next_inc_hi);
        end else begin
            next_entry_valid = table_valid[next_slot] && !(issue_table && pick == next_slot);
            next_tag_match = table_tag[next_slot] == next_word[8:5];
            next_sum_lo = (INC_WIDTH + 1)'(table_lo[next_slot]) + (INC_WIDTH + 1)'(next_inc_lo);
            next_sum_hi = (INC_WIDTH + 1)'(table_hi[next_slot]) + (INC_WIDTH + 1)'(next_inc_hi);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= '0;
        end else begin
            for (int i = 0; i < 32; i++) begin
                if (table_write && slot == 5'(i)) begin
                    table_valid[i] <= 1'b1;
                end else if (issue_table && pick == 5'(i)) begin
                    table_valid[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (table_write) begin
            table_tag[slot] <= in_word[8:5];
            table_lo[slot] <= write_lo;
            table_hi[slot] <= write_hi;
        end
    end

    // lowest entry of ahead, else of avail, else 0, by a balanced tree over
    // both vectors
    function automatic logic [4:0] first_entry(input logic [31:0] ahead_entries, input logic [31:0] avail_entries);
        logic [63:0] found;
        logic [5:0]  index [64];
        found = {avail_entries, ahead_entries};
        for (int i = 0; i < 64; i++) begin
            index[i] = 6'd0;
        end
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (64 >> (level + 1)); i++) begin
                if (!found[2 * i] && found[2 * i + 1]) begin
                    index[i] = index[2 * i + 1] | 6'(1 << level);
                end else begin
                    index[i] = index[2 * i];
                end
                found[i] = found[2 * i] || found[2 * i + 1];
            end
        end
        return index[0][4:0];
    endfunction

    // next table entry to serve, round robin from scan_ptr; the entry taken
    // this cycle is masked because its valid bit clears only at the edge
    always_comb begin
        avail = table_valid;
        if (issue_table) begin
            avail[pick] = 1'b0;
        end
        for (int i = 0; i < 32; i++) begin
            ahead[i] = avail[i] && 5'(i) >= scan_ptr;
        end
        first = first_entry(ahead, avail);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick <= 5'd0;
            scan_ptr <= 5'd0;
        end else begin
            pick_valid <= |avail;
            pick <= first;
            if (issue_table) begin
                scan_ptr <= pick + 5'd1;
            end
        end
    end

    // spill queue
    assign spill_head = spill_mem[spill_rd];
    assign spill_write = spill_push && (!spill_full || issue_spill);

    // Empty and full are registered flags, so that the count stays off the
    // issue and push decisions.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_rd <= '0;
            spill_wr <= '0;
            spill_count <= '0;
            spill_any <= 1'b0;
            spill_full <= 1'b0;
        end else begin
            spill_any <= spill_write || spill_count > SPILL_BITS'(1) || (spill_any && !issue_spill);
            spill_full <= (spill_full && (spill_write || !issue_spill))
                || (spill_count == SPILL_BITS'(SPILL_DEPTH - 1) && spill_write && !issue_spill);
            if (spill_write) begin
                spill_wr <= spill_wr == SPILL_BITS'(SPILL_DEPTH - 1) ? '0 : spill_wr + 1'b1;
            end
            if (issue_spill) begin
                spill_rd <= spill_rd == SPILL_BITS'(SPILL_DEPTH - 1) ? '0 : spill_rd + 1'b1;
            end
            spill_count <= spill_count + SPILL_BITS'(spill_write) - SPILL_BITS'(issue_spill);
        end
    end

    always_ff @(posedge clk) begin
        if (spill_write) begin
            spill_mem[spill_wr] <= {in_word, in_inc_hi, in_inc_lo};
        end
    end

    // a sweep seen in cycle t reads in t + 4 and returns its data in t + 7.
    // Nothing is issued in t + 1, so the write slot of t + 4 stays free.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_wait <= 3'd0;
        end else begin
            sweep_wait <= {sweep_wait[1:0], sweep_req};
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_req) begin
            sweep_addr <= sweep_word;
        end
    end

    // issue: sweep first, then spill and table in turn
    assign port_busy = s2_valid;
    assign issue_sweep = sweep_wait[2];
    assign can_issue = !clear_busy && !port_busy && !sweep_req && !issue_sweep;
    assign issue_spill = can_issue && spill_any && (prefer_spill || !pick_valid);
    assign issue_table = can_issue && pick_valid && !(spill_any && prefer_spill);
    assign issue = issue_sweep || issue_spill || issue_table;

    always_comb begin
        if (issue_sweep) begin
            issue_addr = sweep_addr;
            issue_lo = '0;
            issue_hi = '0;
        end else if (issue_spill) begin
            issue_addr = spill_head[12:4];
            issue_lo = INC_WIDTH'(spill_head[1:0]);
            issue_hi = INC_WIDTH'(spill_head[3:2]);
        end else begin
            issue_addr = {table_tag[pick], pick};
            issue_lo = table_lo[pick];
            issue_hi = table_hi[pick];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefer_spill <= 1'b0;
        end else if (issue_spill || issue_table) begin
            prefer_spill <= issue_table;
        end
    end

    // clear sweep after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b1;
            clear_addr <= 9'd0;
        end else if (clear_busy) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_addr == 9'd511) begin
                clear_busy <= 1'b0;
            end
        end
    end

    // the write of the op in S2 owns the port in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_en <= 1'b0;
            req_we <= 1'b0;
        end else begin
            req_en <= s2_valid || issue || clear_busy;
            req_we <= s2_valid || clear_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            req_addr <= s2_addr;
        end else if (clear_busy) begin
            req_addr <= clear_addr;
        end else begin
            req_addr <= issue_addr;
        end
        req_wdata <= clear_busy ? 32'd0 : result;
    end

    assign s3_valid = req_en && req_we;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s2_match_write <= 1'b0;
            s2_match_landed <= 1'b0;
        end else begin
            s0_valid <= issue;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s2_match_write <= s1_valid && s2_valid && s1_addr == s2_addr;
            s2_match_landed <= s1_valid && s3_valid && s1_addr == req_addr;
        end
    end

    always_ff @(posedge clk) begin
        s0_sweep <= issue_sweep;
        s0_lo <= issue_lo;
        s0_hi <= issue_hi;
        s1_sweep <= s0_sweep;
        s1_lo <= s0_lo;
        s1_hi <= s0_hi;
        s1_addr <= req_addr;
        s2_sweep <= s1_sweep;
        s2_lo <= s1_lo;
        s2_hi <= s1_hi;
        s2_addr <= s1_addr;
        s4_data <= req_wdata;
    end

    // The read of the op in S2 missed the writes of the two ops ahead of it:
    // the one writing now (S3) and the one that wrote last cycle (S4). The
    // younger one wins. The S4 entry is kept one cycle after its write lands
    // for exactly this read.
    always_comb begin
        if (s2_match_write) begin
            base = req_wdata;
        end else if (s2_match_landed) begin
            base = s4_data;
        end else begin
            base = rd_data;
        end

        // The increment is added to the low INC_WIDTH bits, and its carry
        // selects the incremented upper bits. A half clips exactly when that
        // carry meets upper bits of all ones, which keeps the clip and the
        // saturation off the full carry chain.
        low_lo = (INC_WIDTH + 1)'(base[INC_WIDTH-1:0]) + (INC_WIDTH + 1)'(s2_lo);
        low_hi = (INC_WIDTH + 1)'(base[16 +: INC_WIDTH]) + (INC_WIDTH + 1)'(s2_hi);
        upper_lo = low_lo[INC_WIDTH] ? base[15:INC_WIDTH] + (16 - INC_WIDTH)'(1) : base[15:INC_WIDTH];
        upper_hi = low_hi[INC_WIDTH] ? base[31:16+INC_WIDTH] + (16 - INC_WIDTH)'(1) : base[31:16+INC_WIDTH];
        clip_lo = &base[15:INC_WIDTH] && low_lo[INC_WIDTH];
        clip_hi = &base[31:16+INC_WIDTH] && low_hi[INC_WIDTH];
        clipped = s2_valid && !s2_sweep && (clip_lo || clip_hi);

        result[15:0] = clip_lo ? 16'hFFFF : {upper_lo, low_lo[INC_WIDTH-1:0]};
        result[31:16] = clip_hi ? 16'hFFFF : {upper_hi, low_hi[INC_WIDTH-1:0]};
        if (s2_sweep) begin
            result = 32'd0;
        end
    end

    // outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid <= 1'b0;
            flag_saturated <= 1'b0;
            ev_bank_overflow <= 1'b0;
            room <= 1'b0;
        end else begin
            sweep_valid <= s2_valid && s2_sweep;
            flag_saturated <= clipped;
            ev_bank_overflow <= (spill_push && !spill_write) || |(pending & upd_valid);
            room <= !clear_busy && spill_count <= SPILL_BITS'(SPILL_DEPTH - IN_FLIGHT);
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid && s2_sweep) begin
            sweep_data <= base;
        end
    end

`ifndef SYNTHESIS
    // the checks wait for the first reset, since a random start state means nothing
    logic reset_seen = 1'b0;

    always @(negedge rst_n) begin
        reset_seen <= 1'b1;
    end

    never_overflows: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        !ev_bank_overflow
    );

    sweep_slot_free: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        issue_sweep |-> !port_busy
    );

    sweeps_spaced: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        sweep_req |-> sweep_wait == 3'd0
    );

    no_update_while_clearing: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        clear_busy |-> !(|upd_valid) && !sweep_req
    );

    entry_read_ahead: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        in_valid |-> in_entry_valid == table_valid[slot] && (!in_entry_valid
            || (in_tag_match == (table_tag[slot] == in_word[8:5])
                && in_sum_lo == (INC_WIDTH + 1)'(table_lo[slot]) + (INC_WIDTH + 1)'(in_inc_lo)
                && in_sum_hi == (INC_WIDTH + 1)'(table_hi[slot]) + (INC_WIDTH + 1)'(in_inc_hi)))
    );

    spill_flags_follow_count: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        spill_any == (spill_count != '0) && spill_full == (spill_count == SPILL_BITS'(SPILL_DEPTH))
    );
`endif

endmodule
