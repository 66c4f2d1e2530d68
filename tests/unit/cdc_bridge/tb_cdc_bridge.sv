// Bridge unit test: transfers and each side's reset in each handshake phase

`timescale 1ns / 1ps

module tb_cdc_bridge;

    logic        clk_fabric = 1'b0;
    logic        clk_sample = 1'b0;
    logic        rst_fabric_n = 1'b0;
    logic        rst_sample_n = 1'b0;
    logic        launch_request = 1'b0;
    logic        fabric_launch;
    logic [15:0] fabric_addr = '0;
    logic        fabric_write = 1'b0;
    logic [31:0] fabric_wdata = '0;
    logic        fabric_size_ok = 1'b0;
    logic        fabric_idle;
    logic        fabric_done;
    logic        fabric_abort;
    logic [31:0] fabric_rdata;
    logic        fabric_error;
    logic        fabric_sample_ready;
    logic        fabric_sample_in_reset;
    logic        sample_req_valid;
    logic [15:0] sample_addr;
    logic        sample_write;
    logic [31:0] sample_wdata;
    logic        sample_size_ok;
    logic        sample_resp_valid = 1'b0;
    logic [31:0] sample_resp_rdata = '0;
    logic        sample_resp_error = 1'b0;

    imc_cdc_bridge dut (
        .clk_fabric             (clk_fabric),
        .rst_fabric_n           (rst_fabric_n),
        .clk_sample             (clk_sample),
        .rst_sample_n           (rst_sample_n),
        .fabric_launch          (fabric_launch),
        .fabric_addr            (fabric_addr),
        .fabric_write           (fabric_write),
        .fabric_wdata           (fabric_wdata),
        .fabric_size_ok         (fabric_size_ok),
        .fabric_idle            (fabric_idle),
        .fabric_done            (fabric_done),
        .fabric_abort           (fabric_abort),
        .fabric_rdata           (fabric_rdata),
        .fabric_error           (fabric_error),
        .fabric_sample_ready    (fabric_sample_ready),
        .fabric_sample_in_reset (fabric_sample_in_reset),
        .sample_req_valid       (sample_req_valid),
        .sample_addr            (sample_addr),
        .sample_write           (sample_write),
        .sample_wdata           (sample_wdata),
        .sample_size_ok         (sample_size_ok),
        .sample_resp_valid      (sample_resp_valid),
        .sample_resp_rdata      (sample_resp_rdata),
        .sample_resp_error      (sample_resp_error)
    );

    // Clocks: 10 ns and 7.5 ns, with a phase set by +phase_ps
    real phase_ns = 1.3;
    initial begin
        int phase_ps;
        if ($value$plusargs("phase_ps=%d", phase_ps)) begin
            phase_ns = phase_ps / 1000.0;
        end
        #(phase_ns);
        forever #3.75 clk_sample = ~clk_sample;
    end
    always #5 clk_fabric = ~clk_fabric;

    // Gate the launch as the slave does
    assign fabric_launch = launch_request && fabric_sample_ready && fabric_idle;

    int errors = 0;
    int completed = 0;
    int aborted = 0;
    int executed = 0;
    int max_latency_ns = 0;
    bit executed_tag [int];
    bit launched_tag [int];
    int next_tag = 1;
    int responder_delay_max = 12;

    function automatic logic [31:0] answer(input logic [31:0] tag);
        return ~tag ^ 32'h5A5A_0000;
    endfunction

    // Sample side: execute each request once, answer after a random delay
    initial begin
        forever begin
            @(posedge clk_sample);
            #0.3;
            sample_resp_valid = 1'b0;
            if (rst_sample_n && sample_req_valid) begin
                int tag;
                int delay;
                tag = int'(sample_wdata);
                if (!launched_tag.exists(tag)) begin
                    $display("ERROR: sample side executed tag %0d that was never launched", tag);
                    errors++;
                end
                if (executed_tag.exists(tag)) begin
                    $display("ERROR: sample side executed tag %0d twice", tag);
                    errors++;
                end
                if (sample_addr != 16'(tag) || sample_write != tag[0] || sample_size_ok != tag[1]) begin
                    $display("ERROR: payload of tag %0d arrived as addr %h write %b size_ok %b", tag,
                             sample_addr, sample_write, sample_size_ok);
                    errors++;
                end
                executed_tag[tag] = 1'b1;
                executed++;
                delay = $urandom_range(0, responder_delay_max);
                for (int wait_cycle = 0; wait_cycle < delay; wait_cycle++) begin
                    @(posedge clk_sample);
                    #0.3;
                    if (!rst_sample_n) break;
                end
                if (rst_sample_n) begin
                    sample_resp_valid = 1'b1;
                    sample_resp_rdata = answer(32'(tag));
                    sample_resp_error = tag[2];
                end
            end
        end
    end

    // Check the fabric side around its reset
    realtime fabric_release_time = 0.0;
    realtime ready_fall_time = -1.0;

    always @(posedge rst_fabric_n) fabric_release_time = $realtime;
    always @(negedge dut.ready_q) ready_fall_time = $realtime;

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n && (fabric_sample_ready || fabric_sample_in_reset || fabric_launch)) begin
            $display("ERROR: ready %b, in reset %b, launch %b during the fabric reset", fabric_sample_ready,
                     fabric_sample_in_reset, fabric_launch);
            errors++;
        end
        if (fabric_sample_ready && fabric_sample_in_reset) begin
            $display("ERROR: ready and in reset together");
            errors++;
        end
        if (fabric_launch && !dut.ready_q && ready_fall_time < fabric_release_time) begin
            $display("ERROR: launch at %0.1f ns with the sample side not ready since the fabric release at %0.1f ns",
                     $realtime, fabric_release_time);
            errors++;
        end
    end

    // Fabric side: one transfer; outcome 0 done, 1 abort, 2 not ready, 3 fabric reset
    task automatic transfer(output int outcome);
        int tag;
        realtime start;
        int waited;
        outcome = 3;
        waited = 0;
        @(posedge clk_fabric);
        #0.5;
        while (!(fabric_idle && (fabric_sample_ready || fabric_sample_in_reset)) && rst_fabric_n && waited < 200) begin
            @(posedge clk_fabric);
            #0.5;
            waited++;
        end
        if (!rst_fabric_n) return;
        if (!fabric_idle) begin
            $display("ERROR: bridge never idle");
            errors++;
            return;
        end
        if (!fabric_sample_ready) begin
            if (!fabric_sample_in_reset) begin
                $display("ERROR: neither ready nor reset seen");
                errors++;
            end
            outcome = 2;
            return;
        end
        tag = next_tag;
        next_tag++;
        launched_tag[tag] = 1'b1;
        launch_request = 1'b1;
        fabric_addr = 16'(tag);
        fabric_wdata = 32'(tag);
        fabric_write = tag[0];
        fabric_size_ok = tag[1];
        start = $realtime;
        @(posedge clk_fabric);
        #0.5;
        launch_request = 1'b0;
        fabric_addr = 'x;
        fabric_wdata = 'x;
        waited = 0;
        while (rst_fabric_n && !fabric_done && !fabric_abort && waited < 400) begin
            @(posedge clk_fabric);
            #0.5;
            waited++;
        end
        if (!rst_fabric_n) return;
        if (fabric_abort) begin
            outcome = 1;
            aborted++;
        end else if (fabric_done) begin
            outcome = 0;
            completed++;
            if (fabric_rdata !== answer(32'(tag)) || fabric_error !== tag[2]) begin
                $display("ERROR: tag %0d answered %h error %b, expected %h error %b", tag, fabric_rdata,
                         fabric_error, answer(32'(tag)), tag[2]);
                errors++;
            end
            if (!executed_tag.exists(tag)) begin
                $display("ERROR: tag %0d answered without being executed", tag);
                errors++;
            end
            if (int'($realtime - start) > max_latency_ns) begin
                max_latency_ns = int'($realtime - start);
            end
        end else begin
            $display("ERROR: transfer of tag %0d hung", tag);
            errors++;
        end
        @(posedge clk_fabric);
        #0.5;
    endtask

    // Resets at their minimum length: the sample one changes right after a
    // sample edge, as the synchronizer drives it; the fabric one asserts at
    // any time and releases right after a fabric edge
    task automatic sample_reset();
        @(posedge clk_sample);
        #0.2;
        rst_sample_n = 1'b0;
        repeat (16) @(posedge clk_sample);
        #0.2;
        rst_sample_n = 1'b1;
    endtask

    task automatic fabric_reset(input real offset_ns);
        #(offset_ns);
        rst_fabric_n = 1'b0;
        repeat (4) @(posedge clk_fabric);
        #0.2;
        rst_fabric_n = 1'b1;
    endtask

    // Wait for a handshake phase: 0 request up and not yet seen, 1 sample side
    // busy, 2 acknowledge up and not yet seen, 3 request down with acknowledge up
    task automatic wait_phase(input int phase, input int extra_ps, output bit reached);
        reached = 1'b0;
        for (int step = 0; step < 20000; step++) begin
            #0.1;
            case (phase)
                0: reached = dut.request_q && !dut.request_synced;
                1: reached = dut.sample_state == dut.SAMPLE_BUSY;
                2: reached = dut.ack_q && !dut.ack_synced;
                default: reached = !dut.request_q && dut.ack_q;
            endcase
            if (reached) break;
        end
        #(extra_ps / 1000.0);
    endtask

    task automatic check_recovery(input string what);
        int outcome;
        int done_count;
        done_count = 0;
        for (int round = 0; round < 6; round++) begin
            transfer(outcome);
            if (outcome == 0) done_count++;
        end
        if (done_count < 3) begin
            $display("ERROR %s: only %0d of 6 transfers completed after the reset", what, done_count);
            errors++;
        end
    endtask

    initial begin
        int outcome;
        bit reached;
        realtime release_time;

        $display("tb_cdc_bridge: reset, phase %0.3f ns", phase_ns);
        #37;
        rst_fabric_n = 1'b1;
        sample_reset();

        $display("tb_cdc_bridge: first transfers");
        for (int round = 0; round < 50; round++) begin
            transfer(outcome);
        end

        $display("tb_cdc_bridge: ready after a sample reset");
        sample_reset();
        release_time = $realtime;
        while (!fabric_sample_ready) @(posedge clk_fabric);
        $display("  ready seen %0.1f ns after the release", $realtime - release_time);
        if ($realtime - release_time > 40.0) begin
            $display("ERROR: ready later than 4 fabric cycles after the release");
            errors++;
        end

        for (int phase = 0; phase < 4; phase++) begin
            for (int offset = 0; offset < 10; offset++) begin
                $display("tb_cdc_bridge: sample reset in phase %0d, offset %0d ns", phase, offset);
                fork
                    transfer(outcome);
                    begin
                        wait_phase(phase, offset * 1000, reached);
                        if (reached) sample_reset();
                        else begin
                            $display("ERROR: phase %0d never reached", phase);
                            errors++;
                        end
                    end
                join
                check_recovery("sample reset");
                $display("tb_cdc_bridge: fabric reset in phase %0d, offset %0d ns", phase, offset);
                fork
                    transfer(outcome);
                    begin
                        wait_phase(phase, offset * 1000, reached);
                        if (reached) fabric_reset(0.0);
                        else begin
                            $display("ERROR: phase %0d never reached", phase);
                            errors++;
                        end
                    end
                join
                check_recovery("fabric reset");
            end
        end

        $display("tb_cdc_bridge: both resets together");
        fork
            transfer(outcome);
            begin
                #(13.0);
                fork
                    sample_reset();
                    fabric_reset(2.1);
                join
            end
        join
        check_recovery("both resets");

        $display("tb_cdc_bridge: sample release 0 to 24 ns after the fabric release");
        for (int offset = 0; offset < 25; offset++) begin
            int aborted_before;
            int completed_before;
            aborted_before = aborted;
            completed_before = completed;
            @(posedge clk_sample);
            #0.2;
            rst_sample_n = 1'b0;
            rst_fabric_n = 1'b0;
            repeat (16) @(posedge clk_sample);
            @(posedge clk_fabric);
            #0.2;
            rst_fabric_n = 1'b1;
            fork
                begin
                    #(offset * 1.0);
                    @(posedge clk_sample);
                    #0.2;
                    rst_sample_n = 1'b1;
                end
                begin
                    for (int attempt = 0; attempt < 20 && completed == completed_before; attempt++) begin
                        transfer(outcome);
                    end
                end
            join
            if (aborted != aborted_before || completed == completed_before) begin
                $display("ERROR: sample release %0d ns after the fabric release: %0d ended ERROR, %0d completed",
                         offset, aborted - aborted_before, completed - completed_before);
                errors++;
            end
        end

        $display("tb_cdc_bridge: random resets in random traffic");
        responder_delay_max = 20;
        fork
            begin
                for (int round = 0; round < 1500; round++) begin
                    transfer(outcome);
                end
            end
            begin
                for (int hit = 0; hit < 60; hit++) begin
                    #($urandom_range(50, 1500) * 1.0 + $urandom_range(0, 999) / 1000.0);
                    if ($urandom_range(0, 1) == 0) begin
                        sample_reset();
                    end else begin
                        fabric_reset(0.0);
                    end
                end
            end
        join
        check_recovery("random resets");

        $display("tb_cdc_bridge: %0d completed, %0d ended ERROR, %0d executed, longest %0d ns",
                 completed, aborted, executed, max_latency_ns);
        if (errors == 0 && completed > 1000) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
