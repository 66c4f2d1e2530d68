// Booth multiplier unit test

`timescale 1ns/1ps

module tb_booth_multiplier;

    logic signed [15:0] fir_a;
    logic signed [11:0] fir_b;
    logic [27:0]        fir_sum;
    logic [27:0]        fir_carry;
    logic signed [13:0] corr_a;
    logic signed [13:0] corr_b;
    logic [28:0]        corr_sum;
    logic [28:0]        corr_carry;
    int                 errors = 0;
    int                 checked = 0;
    int                 bias = 0;

    imc_booth_multiplier #(.A_WIDTH(16), .B_WIDTH(12), .OUT_WIDTH(28)) u_fir (
        .a     (fir_a),
        .b     (fir_b),
        .sum   (fir_sum),
        .carry (fir_carry)
    );

    imc_booth_multiplier #(.A_WIDTH(14), .B_WIDTH(14), .OUT_WIDTH(29)) u_corr (
        .a     (corr_a),
        .b     (corr_b),
        .sum   (corr_sum),
        .carry (corr_carry)
    );

    // compare both multipliers with the exact product
    task automatic check_pair(input int a16, input int b12, input int a14, input int b14);
        logic [27:0] fir_result;
        logic [28:0] corr_result;
        longint      fir_expected;
        longint      corr_expected;
        fir_a = 16'(a16);
        fir_b = 12'(b12);
        corr_a = 14'(a14);
        corr_b = 14'(b14);
        #1;
        fir_result = fir_sum + fir_carry;
        corr_result = corr_sum + corr_carry;
        fir_expected = longint'(fir_a) * longint'(fir_b) + bias;
        corr_expected = longint'(corr_a) * longint'(corr_b) + bias;
        checked++;
        if (fir_result != 28'(fir_expected)) begin
            errors++;
            if (errors < 10) $display("  FAIL: %0d * %0d gave %0d", fir_a, fir_b, $signed(fir_result));
        end
        if (corr_result != 29'(corr_expected)) begin
            errors++;
            if (errors < 10) $display("  FAIL: %0d * %0d gave %0d", corr_a, corr_b, $signed(corr_result));
        end
    endtask

    initial begin
        int corners16 [8] = '{-32768, -32767, -1, 0, 1, 2, 16384, 32767};
        int corners12 [6] = '{-2048, -2047, -1, 0, 1, 2047};
        int corners14 [6] = '{-8192, -8191, -1, 0, 1, 8191};
        if ($test$plusargs("wrong_reference")) begin
            $display("note: reference off by one to show that the check fails");
            bias = 1;
        end

        $display("test: every 12-bit sample against corner coefficients");
        foreach (corners16[i]) begin
            for (int b = -2048; b < 2048; b++) begin
                check_pair(corners16[i], b, corners14[i % 6], (b * 4) + (i % 4));
            end
        end

        $display("test: corner pairs");
        foreach (corners16[i]) foreach (corners12[j]) foreach (corners14[k]) begin
            check_pair(corners16[i], corners12[j], corners14[k], corners14[(k + j) % 6]);
        end

        $display("test: random operands");
        for (int n = 0; n < 200000; n++) begin
            check_pair($urandom_range(65535) - 32768, $urandom_range(4095) - 2048,
                       $urandom_range(16383) - 8192, $urandom_range(16383) - 8192);
        end

        if (errors == 0) begin
            $display("PASS: Booth multiplier, %0d operand pairs", checked);
        end else begin
            $display("FAIL: Booth multiplier, %0d errors in %0d operand pairs", errors, checked);
        end
        $finish;
    end

endmodule
