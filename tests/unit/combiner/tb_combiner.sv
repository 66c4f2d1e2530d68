// Combiner unit test

`timescale 1ns / 1ps

module tb_combiner;

    parameter int TAPS = 2;
    localparam int FIELDS = 8 * TAPS;

    logic                    clk = 1'b0;
    logic                    rst_n = 1'b0;
    logic                    avg_valid = 1'b0;
    logic [7:0]              avg_state = '0;
    logic [FIELDS-1:0][11:0] avg_fields = '0;
    logic [15:0]             cfg_step = '0;
    logic                    cfg_update = 1'b1;
    logic                    upd_valid;
    logic                    upd_beat;
    logic [7:0]              upd_state;
    logic [3:0][TAPS*16-1:0] upd_data;

    imc_combiner #(
        .TAPS (TAPS)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .avg_valid  (avg_valid),
        .avg_state  (avg_state),
        .avg_fields (avg_fields),
        .cfg_step   (cfg_step),
        .cfg_update (cfg_update),
        .upd_valid  (upd_valid),
        .upd_beat   (upd_beat),
        .upd_state  (upd_state),
        .upd_data   (upd_data)
    );

    always #3.75 clk = ~clk;

    int errors = 0;
    int checked = 0;

    task automatic tick(input int count = 1);
        repeat (count) @(posedge clk);
        #0.5;
    endtask

    // Specification: h_j = sum H(p,j) a_p, g_j = (h_j + half) >> mu_j,
    // u_p = sat16((sum H(p,j) g_j + 2) >> 2)
    function automatic int hadamard(input int p, input int j);
        return ($countones(p & j) % 2 == 0) ? 1 : -1;
    endfunction

    function automatic void model(input int a [4], input int mu [4], output int u [4]);
        int g [4];
        for (int j = 0; j < 4; j++) begin
            int h;
            h = 0;
            for (int p = 0; p < 4; p++) begin
                h += hadamard(p, j) * a[p];
            end
            g[j] = (h + (mu[j] > 0 ? (1 << (mu[j] - 1)) : 0)) >>> mu[j];
        end
        for (int p = 0; p < 4; p++) begin
            int sum;
            sum = 0;
            for (int j = 0; j < 4; j++) begin
                sum += hadamard(p, j) * g[j];
            end
            u[p] = (sum + 2) >>> 2;
            if (u[p] > 32767) u[p] = 32767;
            if (u[p] < -32768) u[p] = -32768;
        end
    endfunction

    // Send one set of averages, group by group, and check both beats
    task automatic send_and_check(input int values [FIELDS], input int expected [4][FIELDS], input int state,
                                  input string what);
        avg_valid = 1'b1;
        avg_state = 8'(state);
        for (int field = 0; field < FIELDS; field++) begin
            avg_fields[field] = 12'(values[field]);
        end
        tick();
        avg_valid = 1'b0;
        for (int beat = 0; beat < 2; beat++) begin
            tick();
            if (upd_valid !== 1'b1 || upd_beat !== 1'(beat) || upd_state !== 8'(state)) begin
                $display("ERROR %s: beat %0d valid %b beat %b state %0d", what, beat, upd_valid, upd_beat, upd_state);
                errors++;
            end
            for (int lane = 0; lane < 4; lane++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    int want;
                    want = expected[lane][(lane * TAPS + tap) * 2 + beat];
                    if (int'(signed'(upd_data[lane][16*tap +: 16])) != want) begin
                        $display("ERROR %s: lane %0d tap %0d beat %0d got %0d, expected %0d", what, lane, tap,
                                 beat, signed'(upd_data[lane][16*tap +: 16]), want);
                        errors++;
                    end
                end
            end
        end
        checked++;
    endtask

    // Expand per-lane results into the field layout
    task automatic model_all(input int values [FIELDS], input int mu [4], output int expected [4][FIELDS]);
        for (int tap = 0; tap < TAPS; tap++) begin
            for (int component = 0; component < 2; component++) begin
                int a [4];
                int u [4];
                for (int p = 0; p < 4; p++) begin
                    a[p] = values[(p * TAPS + tap) * 2 + component];
                end
                model(a, mu, u);
                for (int p = 0; p < 4; p++) begin
                    expected[p][(p * TAPS + tap) * 2 + component] = u[p];
                end
            end
        end
    endtask

    function automatic logic [15:0] pack_step(input int mu [4]);
        return {4'(mu[3]), 4'(mu[2]), 4'(mu[1]), 4'(mu[0])};
    endfunction

    initial begin
        int values [FIELDS];
        int expected [4][FIELDS];
        int mu [4];
        int hand_a [4];
        int hand_u [4];

        $display("tb_combiner: reset");
        tick(3);
        rst_n = 1'b1;
        tick(2);

        // Hand computation 1: a = (100, 50, -30, 10), mu = (0, 1, 2, 3)
        // h = (130, 10, 170, 90), g = (130, 5, 43, 11), u = (47, 39, 20, 23)
        // Hand computation 2: a = (-2048, 2047, -1, 0), mu = (4, 0, 15, 1)
        // h = (-2, -4096, 0, -4094), g = (0, -4096, 0, -2047), u = (-1536, 1536, -512, 512)
        // Hand computation 3: every mu 0 gives u = a
        $display("tb_combiner: hand computations");
        for (int hand = 0; hand < 3; hand++) begin
            case (hand)
                0: begin
                    hand_a = '{100, 50, -30, 10};
                    mu = '{0, 1, 2, 3};
                    hand_u = '{47, 39, 20, 23};
                end
                1: begin
                    hand_a = '{-2048, 2047, -1, 0};
                    mu = '{4, 0, 15, 1};
                    hand_u = '{-1536, 1536, -512, 512};
                end
                default: begin
                    hand_a = '{2047, -2048, 2047, -2048};
                    mu = '{0, 0, 0, 0};
                    hand_u = '{2047, -2048, 2047, -2048};
                end
            endcase
            cfg_step = pack_step(mu);
            for (int field = 0; field < FIELDS; field++) begin
                int lane;
                lane = field / (2 * TAPS);
                values[field] = (field % 2 == 0) ? hand_a[lane] : -hand_a[lane] + (hand_a[lane] == -2048 ? -1 : 0);
            end
            for (int field = 0; field < FIELDS; field++) begin
                int lane;
                lane = field / (2 * TAPS);
                expected[lane][field] = hand_u[lane];
            end
            model_all(values, mu, expected);
            for (int field = 0; field < FIELDS; field += 2) begin
                int lane;
                lane = field / (2 * TAPS);
                if (expected[lane][field] != hand_u[lane]) begin
                    $display("ERROR: model disagrees with hand computation %0d at lane %0d", hand, lane);
                    errors++;
                end
            end
            send_and_check(values, expected, 3 + hand, $sformatf("hand %0d", hand));
        end

        $display("tb_combiner: random averages and steps");
        for (int round = 0; round < 500; round++) begin
            for (int j = 0; j < 4; j++) begin
                mu[j] = $urandom_range(0, 15);
            end
            cfg_step = pack_step(mu);
            for (int field = 0; field < FIELDS; field++) begin
                values[field] = (round % 5 == 0) ? ((field % 3 == 0) ? 2047 : -2048)
                                                 : int'($urandom_range(0, 4095)) - 2048;
            end
            model_all(values, mu, expected);
            send_and_check(values, expected, round % 256, "random");
        end

        $display("tb_combiner: back-to-back averages every 2 cycles");
        cfg_step = 16'h0000;
        for (int round = 0; round < 6; round++) begin
            avg_valid = 1'b1;
            avg_state = 8'(100 + round);
            for (int field = 0; field < FIELDS; field++) begin
                avg_fields[field] = 12'(round * 10 + field);
            end
            tick();
            avg_valid = 1'b0;
            if (round > 0 && !(upd_valid && upd_beat && upd_state == 8'(99 + round)
                               && int'(upd_data[0][15:0]) == (round - 1) * 10 + 1)) begin
                $display("ERROR: back-to-back beat 1 of update %0d missing", round - 1);
                errors++;
            end
            tick();
            if (round > 0 && !(upd_valid && !upd_beat && upd_state == 8'(100 + round))) begin
                $display("ERROR: back-to-back beat 0 of update %0d missing", round);
                errors++;
            end
        end
        tick(4);

        $display("tb_combiner: no update while CTRL.update is clear");
        cfg_update = 1'b0;
        avg_valid = 1'b1;
        tick();
        avg_valid = 1'b0;
        for (int wait_cycle = 0; wait_cycle < 5; wait_cycle++) begin
            if (upd_valid) begin
                $display("ERROR: upd_valid with CTRL.update clear");
                errors++;
            end
            tick();
        end

        $display("tb_combiner: %0d sets checked", checked);
        if (errors == 0 && checked > 500) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
