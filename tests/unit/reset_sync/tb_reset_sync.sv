// Reset synchronizer unit test

`timescale 1ns / 1ps

module tb_reset_sync;

    logic clk = 1'b0;
    logic rst_pin_n = 1'b0;
    logic test_mode = 1'b0;
    logic rst_n;
    int   errors = 0;
    int   edge_count = 0;

    imc_reset_sync dut (
        .clk       (clk),
        .rst_pin_n (rst_pin_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    always #3.75 clk = ~clk;
    always @(posedge clk) edge_count <= edge_count + 1;

    // Count edges from a pin change to the domain reset change
    task automatic check_change(input logic level, input real offset_ns, input string what);
        int start;
        realtime changed;
        @(posedge clk);
        #(offset_ns);
        rst_pin_n = level;
        start = edge_count;
        wait (rst_n === level);
        changed = $realtime;
        if (edge_count - start != 2) begin
            $display("ERROR %s: domain reset changed %0d edges after the pin, expected 2", what,
                     edge_count - start);
            errors++;
        end
        @(posedge clk);
        if ($realtime - changed > 7.5 || rst_n !== level) begin
            $display("ERROR %s: domain reset not settled after the edge", what);
            errors++;
        end
    endtask

    initial begin
        $display("tb_reset_sync: assertion and release through two flops");
        repeat (4) @(posedge clk);
        for (int round = 0; round < 8; round++) begin
            check_change(1'b1, 0.5 + round * 0.8, "release");
            repeat (3) @(posedge clk);
            check_change(1'b0, 0.5 + round * 0.8, "assertion");
            repeat (16) @(posedge clk);
        end

        $display("tb_reset_sync: test mode passes the pin straight through");
        test_mode = 1'b1;
        #1.1;
        rst_pin_n = 1'b1;
        #0.1;
        if (rst_n !== 1'b1) begin
            $display("ERROR: test mode does not pass the release");
            errors++;
        end
        #2.0;
        rst_pin_n = 1'b0;
        #0.1;
        if (rst_n !== 1'b0) begin
            $display("ERROR: test mode does not pass the assertion");
            errors++;
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
