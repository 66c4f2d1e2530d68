// Four-state reset bench

`timescale 1ns / 1ps

module tb_four_state;

    localparam real SAMPLE_PERIOD = 7.5;
    localparam real FABRIC_PERIOD = 10.0;
    localparam int SAMPLE_RESET_CYCLES = 16;
    localparam int FABRIC_RESET_CYCLES = 4;

    logic        clk_sample = 1'b0;
    logic        clk_fabric = 1'b0;
    logic        rst_sample_n;
    logic        rst_fabric_n;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;
    logic [7:0]  tune_state = 8'd0;

    logic        adc_valid = 1'b0;
    logic [11:0] adc_i0 = 12'd0;
    logic [11:0] adc_q0 = 12'd0;
    logic [11:0] adc_i1 = 12'd0;
    logic [11:0] adc_q1 = 12'd0;
    logic [11:0] adc_i2 = 12'd0;
    logic [11:0] adc_q2 = 12'd0;
    logic [11:0] adc_i3 = 12'd0;
    logic [11:0] adc_q3 = 12'd0;

    logic        dec_valid;
    logic [13:0] dec_i0;
    logic [13:0] dec_q0;
    logic [13:0] dec_i1;
    logic [13:0] dec_q1;
    logic [13:0] dec_i2;
    logic [13:0] dec_q2;
    logic [13:0] dec_i3;
    logic [13:0] dec_q3;

    logic        ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = 16'd0;
    logic [1:0]  ahb_htrans = 2'd0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    warthog_imc dut (
        .clk_sample    (clk_sample),
        .clk_fabric    (clk_fabric),
        .rst_sample_n  (rst_sample_n),
        .rst_fabric_n  (rst_fabric_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tune_state    (tune_state),
        .adc_valid     (adc_valid),
        .adc_i0        (adc_i0),
        .adc_q0        (adc_q0),
        .adc_i1        (adc_i1),
        .adc_q1        (adc_q1),
        .adc_i2        (adc_i2),
        .adc_q2        (adc_q2),
        .adc_i3        (adc_i3),
        .adc_q3        (adc_q3),
        .dec_valid     (dec_valid),
        .dec_i0        (dec_i0),
        .dec_q0        (dec_q0),
        .dec_i1        (dec_i1),
        .dec_q1        (dec_q1),
        .dec_i2        (dec_i2),
        .dec_q2        (dec_q2),
        .dec_i3        (dec_i3),
        .dec_q3        (dec_q3),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // Single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // Clocks, asynchronous to each other
    always #(SAMPLE_PERIOD / 2) clk_sample = !clk_sample;

    initial begin
        #3.3;
        forever #(FABRIC_PERIOD / 2) clk_fabric = !clk_fabric;
    end

    // Output groups
    wire [111:0] sample_data = {dec_i0, dec_q0, dec_i1, dec_q1, dec_i2, dec_q2, dec_i3, dec_q3};
    wire [1:0] fabric_control = {ahb_hreadyout, ahb_hresp};

    // Partition ports of every lane: one-bit controls and BIST result, then data
    wire [27:0] lane_control = {
        dut.u_lane0.lane_valid, dut.u_lane0.corr_valid, dut.u_lane0.corr_beat, dut.u_lane0.mem_ack,
        dut.u_lane0.mbist_done, dut.u_lane0.mbist_fail,
        dut.u_lane1.lane_valid, dut.u_lane1.corr_valid, dut.u_lane1.corr_beat, dut.u_lane1.mem_ack,
        dut.u_lane1.mbist_done, dut.u_lane1.mbist_fail,
        dut.u_lane2.lane_valid, dut.u_lane2.corr_valid, dut.u_lane2.corr_beat, dut.u_lane2.mem_ack,
        dut.u_lane2.mbist_done, dut.u_lane2.mbist_fail,
        dut.u_lane3.lane_valid, dut.u_lane3.corr_valid, dut.u_lane3.corr_beat, dut.u_lane3.mem_ack,
        dut.u_lane3.mbist_done, dut.u_lane3.mbist_fail
    };
    wire [4*(28+8+32+32)-1:0] lane_data = {
        dut.u_lane0.lane_i, dut.u_lane0.lane_q, dut.u_lane0.corr_state, dut.u_lane0.corr_data, dut.u_lane0.mem_rdata,
        dut.u_lane1.lane_i, dut.u_lane1.lane_q, dut.u_lane1.corr_state, dut.u_lane1.corr_data, dut.u_lane1.mem_rdata,
        dut.u_lane2.lane_i, dut.u_lane2.lane_q, dut.u_lane2.corr_state, dut.u_lane2.corr_data, dut.u_lane2.mem_rdata,
        dut.u_lane3.lane_i, dut.u_lane3.lane_q, dut.u_lane3.corr_state, dut.u_lane3.corr_data, dut.u_lane3.mem_rdata
    };

    // Checking state
    logic sample_checking = 1'b0;
    logic fabric_checking = 1'b0;
    logic started_unknown = 1'b0;
    int   errors = 0;
    int   sample_checks = 0;
    int   fabric_checks = 0;
    int   unknown_sample_control = 0;
    int   unknown_sample_data = 0;
    int   unknown_fabric_control = 0;
    int   unknown_fabric_data = 0;
    int   unknown_lane_control = 0;
    int   unknown_lane_data = 0;

    // Report the first unknown of each group
    task automatic note_unknown(input string group, inout int count, input string value);
        if (count == 0) begin
            $display("four_state: ERROR %s unknown at %0.1f ns: %s", group, $realtime, value);
        end
        count++;
    endtask

    // Check the sample domain outputs
    task automatic check_sample_domain();
        sample_checks++;
        if ($isunknown(dec_valid) || $isunknown(scan_out)) begin
            note_unknown("dec_valid or scan_out", unknown_sample_control,
                         $sformatf("dec_valid=%b scan_out=%b", dec_valid, scan_out));
        end
        if ($isunknown(sample_data)) begin
            note_unknown("dec_i or dec_q", unknown_sample_data,
                         $sformatf("dec_i0=%h dec_q0=%h dec_i1=%h dec_q1=%h dec_i2=%h dec_q2=%h dec_i3=%h dec_q3=%h",
                                   dec_i0, dec_q0, dec_i1, dec_q1, dec_i2, dec_q2, dec_i3, dec_q3));
        end
        if ($isunknown(lane_control)) begin
            note_unknown("partition control port", unknown_lane_control, $sformatf("%b", lane_control));
        end
        if ($isunknown(lane_data)) begin
            note_unknown("partition data port", unknown_lane_data, $sformatf("%h", lane_data));
        end
    endtask

    // Check the fabric domain outputs
    task automatic check_fabric_domain();
        fabric_checks++;
        if ($isunknown(fabric_control)) begin
            note_unknown("ahb_hreadyout or ahb_hresp", unknown_fabric_control,
                         $sformatf("ahb_hreadyout=%b ahb_hresp=%b", ahb_hreadyout, ahb_hresp));
        end
        if ($isunknown(ahb_hrdata)) begin
            note_unknown("ahb_hrdata", unknown_fabric_data, $sformatf("%h", ahb_hrdata));
        end
    endtask

    // Sample mid-cycle and just after each release
    always @(negedge clk_sample) begin
        if (sample_checking) begin
            check_sample_domain();
        end
    end

    always @(negedge clk_fabric) begin
        if (fabric_checking) begin
            check_fabric_domain();
        end
    end

    // Read one register over AHB-Lite
    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
        int wait_cycles;
        @(posedge clk_fabric);
        #1;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        @(posedge clk_fabric);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        wait_cycles = 0;
        while (ahb_hreadyout !== 1'b1 && wait_cycles < 100) begin
            @(posedge clk_fabric);
            #1;
            wait_cycles++;
        end
        data = ahb_hrdata;
        error = ahb_hresp;
        if (wait_cycles >= 100) begin
            $display("four_state: ERROR read of 0x%h never ended (ahb_hreadyout=%b)", address, ahb_hreadyout);
            errors++;
        end
    endtask

    // Read a register and compare it with its reset value
    task automatic check_register(input string name, input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] data;
        logic        error;
        ahb_read(address, data, error);
        if ($isunknown(data) || $isunknown(error)) begin
            $display("four_state: ERROR %s reads %h with ahb_hresp=%b", name, data, error);
            errors++;
        end else if (error !== 1'b0 || data !== expected) begin
            $display("four_state: ERROR %s reads 0x%h (ahb_hresp %b), expected 0x%h", name, data, error, expected);
            errors++;
        end else begin
            $display("four_state: %-9s 0x%h", name, data);
        end
    endtask

    initial begin
        int idle_cycles;

        if (!$value$plusargs("idle=%d", idle_cycles)) begin
            idle_cycles = 400;
        end

        // Start with every register unknown and both resets high
        rst_sample_n = 1'b1;
        rst_fabric_n = 1'b1;
        $display("four_state: registers start unknown, resets not yet asserted");

        // Assert each reset for exactly its minimum, the fabric reset from one clk_fabric edge to another
        fork
            begin
                realtime fabric_start;
                @(posedge clk_fabric);
                #0.5;
                rst_fabric_n = 1'b0;
                fabric_start = $realtime;
                repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
                #0.5;
                rst_fabric_n = 1'b1;
                #0.01;
                fabric_checking = 1'b1;
                $display("four_state: rst_fabric_n low from %0.1f to %0.1f ns (%0d clk_fabric cycles)",
                         fabric_start, $realtime, FABRIC_RESET_CYCLES);
                check_fabric_domain();
            end
            begin
                realtime sample_start;
                repeat (2) @(posedge clk_sample);
                #1.3;
                rst_sample_n = 1'b0;
                sample_start = $realtime;
                #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
                rst_sample_n = 1'b1;
                #0.01;
                sample_checking = 1'b1;
                $display("four_state: rst_sample_n low from %0.1f to %0.1f ns (%0d clk_sample cycles)",
                         sample_start, $realtime, SAMPLE_RESET_CYCLES);
                check_sample_domain();
            end
        join

        // Idle inputs
        for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
            @(posedge clk_sample);
            if (cycle % 100 == 0) begin
                $display("four_state: idle cycle %0d of %0d, dec_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
                         cycle, idle_cycles, dec_valid, ahb_hreadyout, ahb_hresp);
            end
        end

        // Read the status and BIST result over AHB-Lite
        $display("four_state: reading the status registers");
        check_register("CTRL", 16'hC000, 32'h0000_0010);
        check_register("STATUS", 16'hC008, 32'h0000_0008);
        check_register("BIST_FAIL", 16'hC010, 32'h0000_0000);
        check_register("ID", 16'hC014, 32'h494D_0002);
        repeat (4) @(posedge clk_sample);

        // Summarize
        $display("four_state: %0d sample-domain and %0d fabric-domain checks", sample_checks, fabric_checks);
        $display("four_state: control outputs unknown: dec_valid/scan_out %0d, ahb_hreadyout/ahb_hresp %0d",
                 unknown_sample_control, unknown_fabric_control);
        $display("four_state: data outputs unknown: dec_i/dec_q %0d, ahb_hrdata %0d",
                 unknown_sample_data, unknown_fabric_data);
        $display("four_state: partition ports unknown: control %0d, data %0d",
                 unknown_lane_control, unknown_lane_data);
        errors += unknown_sample_control + unknown_fabric_control + unknown_sample_data + unknown_fabric_data
                  + unknown_lane_control + unknown_lane_data;
        if (!started_unknown) begin
            $display("four_state: ERROR the outputs were known before reset, so the start was not unknown");
            errors++;
        end
        if (errors == 0) begin
            $display("FOUR_STATE PASS");
        end else begin
            $display("FOUR_STATE FAIL (%0d)", errors);
        end
        $finish;
    end

    // Confirm that the outputs start unknown
    // Without it, a simulator that starts registers at zero would pass the check unseen.
    initial begin
        #5;
        started_unknown = $isunknown({dec_valid, ahb_hreadyout, ahb_hresp});
        $display("four_state: before reset dec_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
                 dec_valid, ahb_hreadyout, ahb_hresp);
    end

    // Watchdog
    initial begin
        #1ms;
        $display("four_state: ERROR watchdog");
        $display("FOUR_STATE FAIL (watchdog)");
        $finish;
    end

endmodule
