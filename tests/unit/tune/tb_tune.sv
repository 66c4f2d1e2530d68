// Tuning-state unit test

`timescale 1ns / 1ps

module tb_tune;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic [7:0] tune_state_in = 8'd0;
    logic       bist_busy = 1'b0;
    logic       bist_end = 1'b0;
    logic       tune_load;
    logic [7:0] tune_state;
    logic       taps_loaded;
    logic [7:0] loaded_state;
    int         errors = 0;
    int         loads = 0;

    imc_tune dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tune_state_in (tune_state_in),
        .bist_busy     (bist_busy),
        .bist_end      (bist_end),
        .tune_load     (tune_load),
        .tune_state    (tune_state),
        .taps_loaded   (taps_loaded),
        .loaded_state  (loaded_state)
    );

    always #3.75 clk = ~clk;

    always @(posedge clk) begin
        if (tune_load) loads++;
    end

    task automatic tick(input int count = 1);
        repeat (count) @(posedge clk);
        #0.5;
    endtask

    task automatic expect_load(input logic want, input logic [7:0] state, input string what);
        if (tune_load !== want || (want && tune_state !== state)) begin
            $display("ERROR %s: tune_load %b state %0d, expected %b state %0d", what, tune_load, tune_state,
                     want, state);
            errors++;
        end
    endtask

    initial begin
        $display("tb_tune: a load after reset release, whatever the state");
        tick(3);
        rst_n = 1'b1;
        expect_load(1'b0, 8'd0, "release edge");
        tick();
        expect_load(1'b0, 8'd0, "first edge");
        tick();
        expect_load(1'b1, 8'd0, "second edge");
        tick();
        expect_load(1'b0, 8'd0, "after the load");
        if (!taps_loaded) begin
            $display("ERROR: taps_loaded not set");
            errors++;
        end
        tick(5);
        expect_load(1'b0, 8'd0, "no change");

        $display("tb_tune: a change sampled at T loads after T+1");
        tune_state_in = 8'd42;
        tick();
        expect_load(1'b0, 8'd0, "edge T");
        tick();
        expect_load(1'b1, 8'd42, "edge T+1");
        tick();
        expect_load(1'b0, 8'd0, "edge T+2");
        if (loaded_state != 8'd42) begin
            $display("ERROR: loaded state %0d", loaded_state);
            errors++;
        end

        $display("tb_tune: a state that changes every cycle");
        for (int round = 0; round < 5; round++) begin
            tune_state_in = 8'(100 + round);
            tick();
        end
        tick();
        expect_load(1'b1, 8'd104, "last state");
        tick();
        expect_load(1'b0, 8'd0, "settled");

        $display("tb_tune: changes held during BIST, the present state loaded at its end");
        bist_busy = 1'b1;
        tick();
        tune_state_in = 8'd200;
        tick(3);
        expect_load(1'b0, 8'd0, "change during BIST");
        tune_state_in = 8'd104;
        tick(3);
        expect_load(1'b0, 8'd0, "change back during BIST");
        bist_busy = 1'b0;
        bist_end = 1'b1;
        tick();
        bist_end = 1'b0;
        expect_load(1'b1, 8'd104, "BIST end");
        tick();
        expect_load(1'b0, 8'd0, "after BIST end");

        $display("tb_tune: reset with the state unchanged");
        rst_n = 1'b0;
        tick(2);
        if (taps_loaded) begin
            $display("ERROR: taps_loaded survives reset");
            errors++;
        end
        rst_n = 1'b1;
        tick(2);
        expect_load(1'b1, 8'd104, "after the second reset");
        tick(4);

        $display("tb_tune: %0d loads", loads);
        if (errors == 0 && loads == 9) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors, %0d loads", errors, loads);
        end
        $finish;
    end

endmodule
