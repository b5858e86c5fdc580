`timescale 1ns/1ps

// A layout netlist keeps the flattened hierarchy in escaped names, so every
// use of these paths leaves a space before the following dot.
`ifdef GATE_LEVEL
`define MEM_WIN0 dut.\u_core.u_win0.u_mem
`define MEM_WIN1 dut.\u_core.u_win1.u_mem
`define MEM_TRK dut.\u_core.u_trk.u_mem
`define MEM_BANK0 dut.\u_core.u_bank0.u_mem
`define MEM_BANK1 dut.\u_core.u_bank1.u_mem
`define MEM_BANK2 dut.\u_core.u_bank2.u_mem
`define MEM_BANK3 dut.\u_core.u_bank3.u_mem
`else
`define MEM_WIN0 dut.u_core.u_win0.u_mem
`define MEM_WIN1 dut.u_core.u_win1.u_mem
`define MEM_TRK dut.u_core.u_trk.u_mem
`define MEM_BANK0 dut.u_core.u_bank0.u_mem
`define MEM_BANK1 dut.u_core.u_bank1.u_mem
`define MEM_BANK2 dut.u_core.u_bank2.u_mem
`define MEM_BANK3 dut.u_core.u_bank3.u_mem
`endif

module vtx_bist_tb;

    localparam real PERIOD_NS = 8.333;
    localparam real SPI_HALF_NS = 50.0;
    localparam int MACROS = 7;
    localparam int RUN_LIMIT = 50000;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] BIST_CTRL = 7'h08;
    localparam logic [6:0] BIST_RESULT = 7'h09;

    // inputs unknown until 10 ns, as at power-up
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
            $display("BIST FAIL %0.3f us %s", $realtime / 1000.0, text);
        end
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("BIST PASS");
        end else begin
            $display("BIST FAIL %0d errors", errors);
        end
        $finish;
    endtask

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

    // Stuck-at cell: after every write the bit is set back on the falling
    // clock edge, so every later read of that word sees the stuck value.
    int stuck_macro = -1;
    int stuck_address = 0;
    int stuck_bit = 0;
    logic stuck_value = 1'b0;
    string macro_names [MACROS] = '{"u_win0", "u_win1", "u_trk", "u_bank0", "u_bank1", "u_bank2", "u_bank3"};
    int macro_words [MACROS] = '{256, 256, 256, 512, 512, 512, 512};
    int macro_width [MACROS] = '{32, 32, 64, 32, 32, 32, 32};

    always @(negedge clk) begin
        case (stuck_macro)
            0: `MEM_WIN0 .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address][stuck_bit] = stuck_value;
            1: `MEM_WIN1 .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_address][stuck_bit] = stuck_value;
            2: `MEM_TRK .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
            3: `MEM_BANK0 .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
            4: `MEM_BANK1 .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
            5: `MEM_BANK2 .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
            6: `MEM_BANK3 .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
            default: ;
        endcase
    end

    // Accesses and test cycles are counted at each macro's BIST pins. They
    // only fill the table and confirm a full march on every macro, while the
    // verdict comes over SPI alone.
    logic [MACROS-1:0] bist_enable;
    logic [MACROS-1:0] bist_access;
    int test_cycles [MACROS];
    int accesses [MACROS];

    assign bist_enable = {`MEM_BANK3 .A_BIST_EN, `MEM_BANK2 .A_BIST_EN, `MEM_BANK1 .A_BIST_EN,
                          `MEM_BANK0 .A_BIST_EN, `MEM_TRK .A_BIST_EN, `MEM_WIN1 .A_BIST_EN, `MEM_WIN0 .A_BIST_EN};
    assign bist_access = {`MEM_BANK3 .A_BIST_MEN, `MEM_BANK2 .A_BIST_MEN, `MEM_BANK1 .A_BIST_MEN,
                          `MEM_BANK0 .A_BIST_MEN, `MEM_TRK .A_BIST_MEN,
                          `MEM_WIN1 .A_BIST_MEN | `MEM_WIN1 .B_BIST_MEN,
                          `MEM_WIN0 .A_BIST_MEN | `MEM_WIN0 .B_BIST_MEN};

    initial begin
        for (int i = 0; i < MACROS; i++) begin
            test_cycles[i] = 0;
            accesses[i] = 0;
        end
    end

    always @(posedge clk) begin
        for (int i = 0; i < MACROS; i++) begin
            if (bist_enable[i] === 1'b1) begin
                test_cycles[i]++;
                if (bist_access[i] === 1'b1) begin
                    accesses[i]++;
                end
            end
        end
    end

    initial begin
        logic [15:0] value;
        logic [6:0] expected;
        longint started;
        longint finished;
        string text;

        if ($value$plusargs("stuck=%s", text)) begin
            for (int i = 0; i < MACROS; i++) begin
                if (text == macro_names[i]) begin
                    stuck_macro = i;
                end
            end
            if (stuck_macro < 0) begin
                fail({"no macro named ", text});
                finish_run();
            end
            void'($value$plusargs("stuck_address=%d", stuck_address));
            void'($value$plusargs("stuck_bit=%d", stuck_bit));
            void'($value$plusargs("stuck_value=%b", stuck_value));
            if (stuck_address >= macro_words[stuck_macro] || stuck_bit >= macro_width[stuck_macro]) begin
                fail($sformatf("word %0d bit %0d lies outside %s", stuck_address, stuck_bit, text));
                finish_run();
            end
            $display("stuck-at-%0d: %s word %0d bit %0d", stuck_value, text, stuck_address, stuck_bit);
        end
        expected = stuck_macro < 0 ? 7'd0 : 7'd1 << stuck_macro;

        // a fault forced from outside the bench names its own result
        void'($value$plusargs("expected_result=%h", expected));

        #(400.0);
        rst_n = 1'b0;
        #(100.0);
        rst_n = 1'b1;
        #(2000.0);

        reg_read(ID, value);
        if (value !== 16'h5658) begin
            fail($sformatf("ID reads 0x%04h", value));
        end
        reg_read(BIST_RESULT, value);
        if (value !== 16'h0000) begin
            fail($sformatf("BIST_RESULT reads 0x%04h after reset", value));
        end

        // run from spi, polled until STATUS.bist_busy falls
        reg_write(BIST_CTRL, 16'h0001);
        started = cycle;
        reg_read(STATUS, value);
        if (value[2] !== 1'b1) begin
            fail("STATUS.bist_busy is not set after the start");
        end
        while (value[2] === 1'b1 && cycle - started < RUN_LIMIT + 10000) begin
            reg_read(STATUS, value);
        end
        finished = cycle;
        if (value[2] !== 1'b0) begin
            fail("the BIST run did not finish");
            finish_run();
        end
        if (value[3] !== 1'b1) begin
            fail("STATUS.bist_done is not set after the run");
        end
        if (finished - started >= RUN_LIMIT) begin
            fail($sformatf("the run took %0d cycles", finished - started));
        end
        reg_read(BIST_RESULT, value);

        $display("%-8s %-6s %12s %9s", "macro", "result", "test cycles", "accesses");
        for (int i = 0; i < MACROS; i++) begin
            $display("%-8s %-6s %12d %9d", macro_names[i], value[i] ? "fail" : "pass", test_cycles[i], accesses[i]);
            if (accesses[i] != 20 * macro_words[i]) begin
                fail($sformatf("%s had %0d BIST accesses, a march C- of two passes needs %0d", macro_names[i],
                               accesses[i], 20 * macro_words[i]));
            end
        end
        $display("run: %0d cycles or fewer from the start to STATUS.bist_done, BIST_RESULT 0x%04h, expected 0x%04h",
                 finished - started, value, expected);
        if (value !== {9'd0, expected}) begin
            fail($sformatf("BIST_RESULT reads 0x%04h, expected 0x%04h", value, expected));
        end

        // link back in service after the run
        started = cycle;
        reg_read(STATUS, value);
        while (value[0] !== 1'b1 && cycle - started < 1200) begin
            reg_read(STATUS, value);
        end
        if (value[0] !== 1'b1) begin
            fail("STATUS.ready did not rise within 10 us of the run");
        end
        finish_run();
    end

    // watchdog
    initial begin
        #(1000000.0);
        fail("watchdog");
        finish_run();
    end

endmodule
