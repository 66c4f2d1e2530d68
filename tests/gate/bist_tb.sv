// Memory BIST testbench from the AHB-Lite port

module bist_tb;

    import bist_results_pkg::*;

    localparam int LANES = 4;
    localparam int TAP_WORDS = 4;
    localparam int AVG_WORDS = 6;
    localparam int MARCH_WRITES = 5 * 256;
    localparam int MARCH_READS = 5 * 256;
    localparam int WAIT_LIMIT = 400;
    localparam int BIST_CYCLE_LIMIT = 6000;
    localparam int TRAFFIC_CYCLES = 200;
    localparam real DRIVE_NS = 0.5;
    localparam real SAMPLE_HALF_NS = 3.75;
    localparam real FABRIC_HALF_NS = 5.0;

    localparam logic [15:0] ADDR_CTRL      = 16'hC000;
    localparam logic [15:0] ADDR_STATUS    = 16'hC008;
    localparam logic [15:0] ADDR_BIST      = 16'hC00C;
    localparam logic [15:0] ADDR_BIST_FAIL = 16'hC010;
    localparam logic [15:0] ADDR_ID        = 16'hC014;
    localparam logic [31:0] ID_VALUE       = 32'h494D0002;
    localparam logic [31:0] CTRL_IDLE      = 32'h00000010;
    localparam logic [31:0] CTRL_ADAPT_K1  = 32'h00000013;

    localparam logic [7:0] CURRENT_STATE = 8'd20;
    localparam logic [7:0] OTHER_STATE = 8'd77;

    // Clocks, asynchronous to each other
    logic clk_sample;
    logic clk_fabric;

    initial begin
        clk_sample = 1'b0;
        forever #(SAMPLE_HALF_NS) clk_sample = ~clk_sample;
    end

    initial begin
        clk_fabric = 1'b0;
        #1.3;
        forever #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;
    end

    // Ports
    logic        rst_sample_n;
    logic        rst_fabric_n;
    logic [7:0]  tune_state;
    logic        adc_valid;
    logic [11:0] adc_i [LANES];
    logic [11:0] adc_q [LANES];
    logic        ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [7:0]  scan_out;
    wire         dec_valid;

    warthog_imc dut (
        .clk_sample    (clk_sample),
        .clk_fabric    (clk_fabric),
        .rst_sample_n  (rst_sample_n),
        .rst_fabric_n  (rst_fabric_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h0),
        .scan_out      (scan_out),
        .tune_state    (tune_state),
        .adc_valid     (adc_valid),
        .adc_i0        (adc_i[0]),
        .adc_q0        (adc_q[0]),
        .adc_i1        (adc_i[1]),
        .adc_q1        (adc_q[1]),
        .adc_i2        (adc_i[2]),
        .adc_q2        (adc_q[2]),
        .adc_i3        (adc_i[3]),
        .adc_q3        (adc_q[3]),
        .dec_valid     (dec_valid),
        .dec_i0        (),
        .dec_q0        (),
        .dec_i1        (),
        .dec_q1        (),
        .dec_i2        (),
        .dec_q2        (),
        .dec_i3        (),
        .dec_q3        (),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_monitor u_monitor (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR)
    );

    int          errors;
    int          sample_edges;
    logic        traffic;
    int          fault_sram;
    logic        expect_fault;
    int unsigned seed;

    task automatic fail(input string message);
        $display("bist: ERROR %s", message);
        errors = errors + 1;
    endtask

    // Sample stimulus
    always @(posedge clk_sample) begin
        sample_edges <= sample_edges + 1;
        #(DRIVE_NS);
        adc_valid = traffic;
        for (int lane = 0; lane < LANES; lane++) begin
            adc_i[lane] = traffic ? 12'($urandom) : 12'h0;
            adc_q[lane] = traffic ? 12'($urandom) : 12'h0;
        end
    end

    task automatic wait_sample_edges(input int count);
        repeat (count) @(posedge clk_sample);
        #(DRIVE_NS);
    endtask

    // One AHB-Lite transfer: address phase, then the data phase until the slave is ready
    task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error);
        logic ready;
        logic response;
        int   waits;
        @(posedge clk_fabric);
        #(DRIVE_NS);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addr;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        do begin
            @(negedge clk_fabric);
            ready = ahb_hreadyout;
            @(posedge clk_fabric);
            #(DRIVE_NS);
        end while (ready !== 1'b1);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? wdata : 32'h0;
        waits = 0;
        while (1) begin
            @(negedge clk_fabric);
            ready = ahb_hreadyout;
            response = ahb_hresp;
            rdata = ahb_hrdata;
            @(posedge clk_fabric);
            #(DRIVE_NS);
            if (ready === 1'b1)
                break;
            if (ready !== 1'b0)
                fail($sformatf("ahb_hreadyout unknown in a transfer at 0x%04h", addr));
            waits = waits + 1;
            if (waits > WAIT_LIMIT) begin
                fail($sformatf("transfer at 0x%04h hangs", addr));
                finish_run();
            end
        end
        if (response !== 1'b0 && response !== 1'b1)
            fail($sformatf("ahb_hresp unknown at 0x%04h", addr));
        error = response;
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        error;
        ahb_transfer(1'b1, addr, data, rdata, error);
        if (error)
            fail($sformatf("write of 0x%08h to 0x%04h ended ERROR", data, addr));
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        logic error;
        ahb_transfer(1'b0, addr, 32'h0, data, error);
        if (error)
            fail($sformatf("read of 0x%04h ended ERROR", addr));
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_ok(addr, data);
        if (data !== expected)
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task automatic expect_error(input logic [15:0] addr, input string what);
        logic [31:0] data;
        logic        error;
        ahb_transfer(1'b0, addr, 32'h0, data, error);
        if (!error)
            fail($sformatf("%s: read of 0x%04h ended OKAY, expected ERROR", what, addr));
    endtask

    function automatic logic [15:0] tap_addr(input int lane, input logic [7:0] state, input int word);
        return {1'b0, 2'(lane), state, 3'(word), 2'b00};
    endfunction

    function automatic logic [15:0] avg_addr(input logic [7:0] state, input int word);
        return {2'b10, state, 4'(word), 2'b00};
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // Watchdog
    initial begin
        #(400us);
        fail("watchdog: the run did not finish in 400 us");
        finish_run();
    end

    logic [31:0] tap_words [LANES][TAP_WORDS];
    logic [31:0] avg_words [AVG_WORDS];
    logic [31:0] status;
    logic [31:0] fail_map;
    logic [31:0] expected_map;
    logic [31:0] data;
    int          start_edge;
    int          bist_cycles;
    int          polls;

    initial begin
        errors = 0;
        sample_edges = 0;
        traffic = 1'b0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("fault_sram=%d", fault_sram))
            fault_sram = -1;
        expect_fault = $test$plusargs("expect_fault");
        expected_map = (expect_fault && fault_sram >= 0) ? 32'(1) << fault_sram : 32'h0;

        // Reset both domains, the fabric side on a clk_fabric edge
        $display("bist: reset");
        tune_state = CURRENT_STATE;
        rst_sample_n = 1'b0;
        rst_fabric_n = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = 16'h0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = 32'h0;
        wait_sample_edges(32);
        @(posedge clk_fabric);
        #(DRIVE_NS);
        rst_fabric_n = 1'b1;
        wait_sample_edges(2);
        rst_sample_n = 1'b1;
        wait_sample_edges(40);
        monitor_on = 1'b1;
        if (monitors != SRAMS)
            fail($sformatf("%0d SRAM macros in the netlist, expected %0d", monitors, SRAMS));
        for (int k = 0; k < SRAMS; k++)
            if (sram_seen[k] != 1)
                fail($sformatf("BIST_FAIL bit %0d has %0d SRAMs", k, sram_seen[k]));

        // Registers and the first load
        expect_read(ADDR_ID, ID_VALUE, "ID");
        polls = 0;
        do begin
            read_ok(ADDR_STATUS, status);
            polls = polls + 1;
        end while (!status[3] && polls < 50);
        if (status !== {16'h0, CURRENT_STATE, 8'h08})
            fail($sformatf("STATUS 0x%08h after reset, expected 0x%08h", status, {16'h0, CURRENT_STATE, 8'h08}));

        // Write and read back taps and averages through the functional port
        $display("bist: writing taps of states %0d and %0d in every lane, averages of state %0d", CURRENT_STATE, OTHER_STATE, OTHER_STATE);
        for (int lane = 0; lane < LANES; lane++)
            for (int w = 0; w < TAP_WORDS; w++)
                tap_words[lane][w] = $urandom;
        for (int w = 0; w < AVG_WORDS; w++)
            avg_words[w] = $urandom;
        foreach (tap_words[lane]) begin
            for (int w = 0; w < TAP_WORDS; w++) begin
                write_ok(tap_addr(lane, OTHER_STATE, w), tap_words[lane][w]);
            end
            for (int w = 0; w < TAP_WORDS; w++) begin
                write_ok(tap_addr(lane, CURRENT_STATE, w), tap_words[lane][w]);
            end
        end
        for (int w = 0; w < AVG_WORDS; w++)
            write_ok(avg_addr(OTHER_STATE, w), avg_words[w]);
        for (int lane = 0; lane < LANES; lane++)
            for (int w = 0; w < TAP_WORDS; w++)
                expect_read(tap_addr(lane, OTHER_STATE, w), tap_words[lane][w], $sformatf("tap word %0d of lane %0d", w, lane));
        for (int w = 0; w < AVG_WORDS; w++)
            expect_read(avg_addr(OTHER_STATE, w), avg_words[w], $sformatf("average word %0d", w));

        // Run samples with adaptation writing every update slot
        $display("bist: samples on every edge, adaptation on at a window of 2 cycles");
        traffic = 1'b1;
        write_ok(ADDR_CTRL, CTRL_ADAPT_K1);
        wait_sample_edges(100);
        traffic_phase = 1'b1;
        wait_sample_edges(TRAFFIC_CYCLES);
        traffic_phase = 1'b0;

        // Start BIST in mid-traffic
        $display("bist: BIST started at sample edge %0d", sample_edges);
        start_edge = sample_edges;
        write_ok(ADDR_BIST, 32'h1);
        read_ok(ADDR_STATUS, status);
        if (status[1:0] !== 2'b01)
            fail($sformatf("STATUS 0x%08h after the start, expected busy and not done", status));
        expect_error(tap_addr(1, OTHER_STATE, 0), "tap read during BIST");
        expect_error(avg_addr(OTHER_STATE, 0), "average read during BIST");
        polls = 0;
        do begin
            wait_sample_edges(20);
            read_ok(ADDR_STATUS, status);
            polls = polls + 1;
        end while (status[0] === 1'b1 && sample_edges - start_edge < BIST_CYCLE_LIMIT);
        bist_cycles = sample_edges - start_edge;
        if (status[0] !== 1'b0) begin
            fail($sformatf("BIST still busy %0d cycles after its start", bist_cycles));
            finish_run();
        end
        $display("bist: BIST done within %0d sample cycles of its start (%0d polls)", bist_cycles, polls);

        // Read the result
        read_ok(ADDR_STATUS, status);
        read_ok(ADDR_BIST_FAIL, fail_map);
        $display("bist: STATUS 0x%08h, BIST_FAIL 0x%08h", status, fail_map);
        if (status[2:1] !== {expected_map != 0, 1'b1})
            fail($sformatf("STATUS done and fail 0x%08h, expected done with fail %0d", status, expected_map != 0));
        if (fail_map !== expected_map)
            fail($sformatf("BIST_FAIL 0x%08h, expected 0x%08h", fail_map, expected_map));

        // Every word of a state that adaptation does not touch reads zero
        traffic = 1'b0;
        write_ok(ADDR_CTRL, CTRL_IDLE);
        if (!expect_fault) begin
            for (int lane = 0; lane < LANES; lane++)
                for (int w = 0; w < TAP_WORDS; w++)
                    expect_read(tap_addr(lane, OTHER_STATE, w), 32'h0, $sformatf("tap word %0d of lane %0d after BIST", w, lane));
            for (int w = 0; w < AVG_WORDS; w++)
                expect_read(avg_addr(OTHER_STATE, w), 32'h0, $sformatf("average word %0d after BIST", w));
            expect_read(ADDR_STATUS, {16'h0, CURRENT_STATE, 8'h0A}, "STATUS after BIST");
        end

        // One line per SRAM from its pins
        $display("bist: bit  SRAM                                           writes  reads  words  BIST_EN changes  quiet errors  accesses in %0d cycles", TRAFFIC_CYCLES);
        for (int k = 0; k < SRAMS; k++) begin
            $display("bist: %3d  %-46s %6d %6d %6d %16d %13d %16d  %s", k, sram_path[k],
                     bist_writes[k], bist_reads[k], bist_addresses[k], enable_changes[k], quiet_violations[k],
                     traffic_accesses[k], fail_map[k] ? "FAIL" : "pass");
            if (bist_writes[k] != MARCH_WRITES || bist_reads[k] != MARCH_READS || bist_addresses[k] != 256)
                fail($sformatf("SRAM %0d saw %0d March writes and %0d reads of %0d words, expected %0d and %0d of 256",
                               k, bist_writes[k], bist_reads[k], bist_addresses[k], MARCH_WRITES, MARCH_READS));
            if (enable_changes[k] != 2)
                fail($sformatf("A_BIST_EN of SRAM %0d changed %0d times, expected 2", k, enable_changes[k]));
            if (quiet_violations[k] != 0)
                fail($sformatf("SRAM %0d accessed %0d times next to a change of A_BIST_EN", k, quiet_violations[k]));
            if (traffic_accesses[k] == 0)
                fail($sformatf("SRAM %0d saw no functional access in the traffic before BIST", k));
        end
        finish_run();
    end

endmodule
