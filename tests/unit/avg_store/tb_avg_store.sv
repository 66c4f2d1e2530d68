// Average store unit test

`timescale 1ns / 1ps

module tb_avg_store;

    parameter int TAPS = 2;
    localparam int FIELDS = 8 * TAPS;
    localparam int SRAMS = (96 * TAPS + 63) / 64 > 3 ? (96 * TAPS + 63) / 64 : 3;
    localparam int WORDS = 3 * TAPS;
    localparam logic [3:0] LAST = 4'(WORDS - 1);

    logic                    clk = 1'b0;
    logic                    rst_n = 1'b0;
    logic                    corr_valid = 1'b0;
    logic                    corr_beat = 1'b0;
    logic [7:0]              corr_state = '0;
    logic [3:0][TAPS*16-1:0] corr_data = '0;
    logic [2:0]              cfg_gain = '0;
    logic [2:0]              cfg_smooth = '0;
    logic                    sw_req = 1'b0;
    logic                    sw_write = 1'b0;
    logic [7:0]              sw_state = '0;
    logic [3:0]              sw_word = '0;
    logic [31:0]             sw_wdata = '0;
    logic                    sw_ack;
    logic [31:0]             sw_rdata;
    logic                    mbist_start = 1'b0;
    logic                    mbist_done;
    logic [SRAMS-1:0]        mbist_fail;
    logic                    new_valid;
    logic [7:0]              new_state;
    logic [FIELDS-1:0][11:0] new_fields;

    imc_avg_store #(
        .TAPS (TAPS)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .corr_valid  (corr_valid),
        .corr_beat   (corr_beat),
        .corr_state  (corr_state),
        .corr_data   (corr_data),
        .cfg_gain    (cfg_gain),
        .cfg_smooth  (cfg_smooth),
        .sw_req      (sw_req),
        .sw_write    (sw_write),
        .sw_state    (sw_state),
        .sw_word     (sw_word),
        .sw_wdata    (sw_wdata),
        .sw_ack      (sw_ack),
        .sw_rdata    (sw_rdata),
        .mbist_start (mbist_start),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .new_valid   (new_valid),
        .new_state   (new_state),
        .new_fields  (new_fields)
    );

    always #3.75 clk = ~clk;

    // Reference model, written from the specification's formulas
    int          ref_avg [256][FIELDS];
    logic [15:0] ref_dither = 16'hACE1;
    int          errors = 0;
    int          checked = 0;
    bit          free_running = 1'b0;
    int          last_issue = -10;
    int          cycle = 0;

    typedef struct {
        int state;
        int c [FIELDS];
    } update_t;

    update_t expected [$];
    int      issue_cycle [$];

    function automatic int sat(input int value, input int bits);
        int high;
        int low;
        high = (1 << (bits - 1)) - 1;
        low = -(1 << (bits - 1));
        if (value > high) return high;
        if (value < low) return low;
        return value;
    endfunction

    function automatic int floor_shift(input int value, input int shift);
        return value >>> shift;
    endfunction

    function automatic int model_field(input int c, input int a, input int field,
                                       input logic [15:0] dither, input int gain, input int smooth);
        int scaled;
        int diff;
        int r;
        int step;
        logic [15:0] rotated;
        scaled = sat(floor_shift(c * (1 << gain) + 8, 4), 12);
        diff = scaled - a;
        rotated = (dither >> (field % 16)) | (dither << (16 - field % 16));
        r = int'(rotated) & ((1 << smooth) - 1);
        step = floor_shift(diff + r, smooth);
        return sat(a + step, 12);
    endfunction

    function automatic logic [15:0] lfsr_step(input logic [15:0] value);
        return (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
    endfunction

    // Check each new average against the model, in order
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && new_valid) begin
            update_t item;
            if (expected.size() == 0 && free_running) begin
                for (int field = 0; field < FIELDS; field++) begin
                    ref_avg[new_state][field] = int'(signed'(new_fields[field]));
                end
                ref_dither = lfsr_step(ref_dither);
            end else if (expected.size() == 0) begin
                $display("ERROR cycle %0d: unexpected average update of state %0d", cycle, new_state);
                errors++;
            end else begin
                item = expected.pop_front();
                if (int'(new_state) != item.state) begin
                    $display("ERROR cycle %0d: update of state %0d, expected %0d", cycle, new_state, item.state);
                    errors++;
                end
                for (int field = 0; field < FIELDS; field++) begin
                    int want;
                    want = model_field(item.c[field], ref_avg[item.state][field], field,
                                       ref_dither, int'(cfg_gain), int'(cfg_smooth));
                    if (int'(signed'(new_fields[field])) != want) begin
                        $display("ERROR cycle %0d: state %0d field %0d C %0d A %0d G %0d S %0d: got %0d, expected %0d",
                                 cycle, item.state, field, item.c[field], ref_avg[item.state][field],
                                 cfg_gain, cfg_smooth, signed'(new_fields[field]), want);
                        errors++;
                    end
                    ref_avg[item.state][field] = want;
                end
                ref_dither = lfsr_step(ref_dither);
                checked++;
            end
            if (issue_cycle.size() != 0) begin
                int sent;
                sent = issue_cycle.pop_front();
                if (sent >= 0 && cycle - sent != 3) begin
                    $display("ERROR cycle %0d: average update %0d edges after beat 1, expected 3", cycle, cycle - sent);
                    errors++;
                end
            end
        end
    end

    // Drive inputs just after the edge, as registers would
    task automatic tick(input int count = 1);
        repeat (count) @(posedge clk);
        #0.5;
    endtask

    task automatic send_beat0(input int state, input int c [FIELDS]);
        corr_valid = 1'b1;
        corr_beat = 1'b0;
        corr_state = 8'(state);
        for (int lane = 0; lane < 4; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                corr_data[lane][16*tap +: 16] = 16'(c[(lane * TAPS + tap) * 2]);
            end
        end
    endtask

    task automatic send_beat1(input int state, input int c [FIELDS]);
        corr_valid = 1'b1;
        corr_beat = 1'b1;
        corr_state = 8'(state);
        for (int lane = 0; lane < 4; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                corr_data[lane][16*tap +: 16] = 16'(c[(lane * TAPS + tap) * 2 + 1]);
            end
        end
    endtask

    task automatic idle_corr();
        corr_valid = 1'b0;
        corr_beat = 1'b0;
        corr_data = '0;
    endtask

    // One correlation, applied when expect_applied, checked for its fixed latency
    task automatic correlation(input int state, input int c [FIELDS], input bit expect_applied,
                               input bit check_latency);
        update_t item;
        send_beat0(state, c);
        tick();
        send_beat1(state, c);
        if (expect_applied) begin
            int arrival;
            int predicted;
            arrival = cycle + 1;
            predicted = arrival;
            if (arrival - last_issue == 1 || arrival - last_issue == 3) begin
                predicted = arrival + 1;
            end
            last_issue = predicted;
            item.state = state;
            item.c = c;
            expected.push_back(item);
            issue_cycle.push_back(check_latency ? predicted : -1);
        end
        tick();
        idle_corr();
    endtask

    task automatic sw_access(input bit write, input int state, input int word, input logic [31:0] wdata,
                             output logic [31:0] rdata);
        int waited;
        sw_req = 1'b1;
        sw_write = write;
        sw_state = 8'(state);
        sw_word = 4'(word);
        sw_wdata = wdata;
        tick();
        sw_req = 1'b0;
        waited = 0;
        while (!sw_ack) begin
            tick();
            waited++;
            if (waited > 50) begin
                $display("ERROR: no acknowledge for software access");
                errors++;
                break;
            end
        end
        rdata = sw_rdata;
        tick();
    endtask

    function automatic logic [WORDS*32-1:0] pack_fields(input int values [FIELDS]);
        logic [WORDS*32-1:0] word;
        word = '0;
        for (int field = 0; field < FIELDS; field++) begin
            word[12*field +: 12] = 12'(values[field]);
        end
        return word;
    endfunction

    task automatic commit_state(input int state, input int values [FIELDS]);
        logic [WORDS*32-1:0] word;
        logic [31:0]         unused;
        word = pack_fields(values);
        for (int w = 0; w < WORDS; w++) begin
            sw_access(1'b1, state, w, word[32*w +: 32], unused);
        end
        for (int field = 0; field < FIELDS; field++) begin
            ref_avg[state][field] = values[field];
        end
    endtask

    task automatic check_state(input int state, input string what);
        logic [WORDS*32-1:0] word;
        int                  want [FIELDS];
        for (int w = 0; w < WORDS; w++) begin
            sw_access(1'b0, state, w, '0, word[32*w +: 32]);
        end
        for (int field = 0; field < FIELDS; field++) begin
            if (int'(signed'(word[12*field +: 12])) != ref_avg[state][field]) begin
                $display("ERROR %s: state %0d field %0d reads %0d, expected %0d", what, state, field,
                         signed'(word[12*field +: 12]), ref_avg[state][field]);
                errors++;
            end
        end
    endtask

    task automatic wait_drained();
        int waited;
        waited = 0;
        while (expected.size() != 0 && waited < 20) begin
            tick();
            waited++;
        end
        tick(2);
        if (expected.size() != 0) begin
            $display("ERROR: %0d expected updates never came", expected.size());
            errors++;
            expected.delete();
            issue_cycle.delete();
        end
    endtask

    task automatic run_bist(input string what);
        int waited;
        mbist_start = 1'b1;
        tick();
        mbist_start = 1'b0;
        tick();
        if (mbist_done !== 1'b0) begin
            $display("ERROR %s: mbist_done did not fall after the start", what);
            errors++;
        end
        waited = 0;
        while (!mbist_done && waited < 10000) begin
            tick();
            waited++;
        end
        if (!mbist_done || mbist_fail != '0) begin
            $display("ERROR %s: BIST done %b fail %b after %0d cycles", what, mbist_done, mbist_fail, waited);
            errors++;
        end
        $display("  %s: BIST finished after %0d cycles", what, waited + 1);
        for (int state = 0; state < 256; state++) begin
            for (int field = 0; field < FIELDS; field++) begin
                ref_avg[state][field] = 0;
            end
        end
    endtask

    int edge_c [] = '{32767, -32768, 0, 1, -1, 7, 8, -8, -9, 255, 256, -256, 2047, -2048, 16384, -16385};
    int edge_a [] = '{2047, -2048, 0, 1, -1, 100, -100, 1023};

    initial begin
        int          c [FIELDS];
        int          a [FIELDS];
        logic [31:0] data;
        logic [31:0] first_read;
        int          gap;

        $display("tb_avg_store: reset");
        tick(5);
        rst_n = 1'b1;
        tick(3);

        $display("tb_avg_store: BIST from reset");
        run_bist("first BIST");
        check_state(0, "after BIST");
        check_state(255, "after BIST");

        $display("tb_avg_store: commit and snapshot reads");
        for (int field = 0; field < FIELDS; field++) begin
            a[field] = sat(edge_a[field % 8] - field, 12);
        end
        commit_state(5, a);
        check_state(5, "commit");

        $display("tb_avg_store: arithmetic on edge values, every gain and smooth");
        for (int gain = 0; gain < 8; gain++) begin
            for (int smooth = 0; smooth < 8; smooth++) begin
                cfg_gain = 3'(gain);
                cfg_smooth = 3'(smooth);
                for (int round = 0; round < 4; round++) begin
                    for (int field = 0; field < FIELDS; field++) begin
                        c[field] = edge_c[(field + round * 5 + gain) % 16];
                        a[field] = edge_a[(field + round + smooth) % 8];
                    end
                    commit_state(10 + round, a);
                    tick(2);
                    correlation(10 + round, c, 1'b1, 1'b1);
                    wait_drained();
                end
                check_state(13, "arithmetic read-back");
            end
        end

        $display("tb_avg_store: random values and gaps");
        gap = 0;
        for (int round = 0; round < 200; round++) begin
            if (round % 8 == 0) begin
                wait_drained();
                cfg_gain = 3'($urandom_range(0, 7));
                cfg_smooth = 3'($urandom_range(0, 7));
            end
            for (int field = 0; field < FIELDS; field++) begin
                c[field] = int'($urandom_range(0, 65535)) - 32768;
            end
            correlation(20 + round % 4, c, 1'b1, 1'b1);
            gap = $urandom_range(0, 3);
            tick(gap);
        end
        wait_drained();
        for (int state = 20; state < 24; state++) begin
            check_state(state, "random read-back");
        end

        $display("tb_avg_store: back-to-back correlations of one state (bypass)");
        cfg_gain = 3'd2;
        cfg_smooth = 3'd1;
        for (int round = 0; round < 64; round++) begin
            for (int field = 0; field < FIELDS; field++) begin
                c[field] = (round * 977 + field * 3001) % 65536 - 32768;
            end
            correlation(30, c, 1'b1, 1'b1);
        end
        wait_drained();
        check_state(30, "bypass read-back");

        $display("tb_avg_store: alternating states, back to back");
        for (int round = 0; round < 32; round++) begin
            for (int field = 0; field < FIELDS; field++) begin
                c[field] = (round * 1237 + field * 71) % 4096 - 2048;
            end
            correlation(31 + round % 2, c, 1'b1, 1'b1);
        end
        wait_drained();
        check_state(31, "alternating read-back");
        check_state(32, "alternating read-back");

        $display("tb_avg_store: a correlation displaced by software waits and issues");
        for (int field = 0; field < FIELDS; field++) begin
            c[field] = 1000 + 17 * field;
        end
        check_state(40, "setup");
        sw_access(1'b0, 41, 0, '0, data);
        send_beat0(40, c);
        tick();
        send_beat1(40, c);
        sw_req = 1'b1;
        sw_write = 1'b0;
        sw_state = 8'd42;
        sw_word = 4'd0;
        begin
            update_t item;
            item.state = 40;
            item.c = c;
            expected.push_back(item);
            issue_cycle.push_back(cycle + 3);
        end
        tick();
        idle_corr();
        sw_req = 1'b0;
        wait_drained();
        check_state(40, "displaced correlation");

        $display("tb_avg_store: a newer correlation replaces a waiting one");
        for (int field = 0; field < FIELDS; field++) begin
            c[field] = -3000 + 101 * field;
        end
        send_beat0(44, c);
        tick();
        send_beat1(44, c);
        sw_req = 1'b1;
        sw_write = 1'b0;
        sw_state = 8'd45;
        sw_word = 4'd0;
        tick();
        sw_req = 1'b0;
        for (int field = 0; field < FIELDS; field++) begin
            c[field] = 5000 - 233 * field;
        end
        send_beat0(44, c);
        tick();
        correlation_second: begin
            update_t item;
            send_beat1(44, c);
            item.state = 44;
            item.c = c;
            expected.push_back(item);
            issue_cycle.push_back(cycle + 1);
        end
        tick();
        idle_corr();
        wait_drained();
        check_state(44, "replaced correlation");

        $display("tb_avg_store: a newer correlation replaces a waiting one while blocked");
        for (int field = 0; field < FIELDS; field++) begin
            c[field] = 700 + 31 * field;
        end
        tick(4);
        send_beat0(70, c);
        tick();
        send_beat1(70, c);
        sw_req = 1'b1;
        sw_write = 1'b1;
        sw_state = 8'd80;
        sw_word = LAST;
        tick();
        sw_req = 1'b0;
        for (int field = 0; field < FIELDS; field++) begin
            c[field] = -900 + 57 * field;
        end
        send_beat0(71, c);
        tick();
        idle_corr();
        sw_req = 1'b1;
        sw_write = 1'b0;
        sw_state = 8'd81;
        sw_word = 4'd0;
        send_beat0(71, c);
        tick();
        sw_req = 1'b0;
        begin
            update_t item;
            send_beat1(71, c);
            item.state = 71;
            item.c = c;
            expected.push_back(item);
            issue_cycle.push_back(cycle + 2);
        end
        tick();
        idle_corr();
        wait_drained();
        check_state(71, "replaced while blocked");

        $display("tb_avg_store: snapshot holds one moment while updates write");
        sw_access(1'b0, 30, 0, '0, first_read);
        for (int round = 0; round < 4; round++) begin
            for (int field = 0; field < FIELDS; field++) begin
                c[field] = 20000;
            end
            correlation(30, c, 1'b1, 1'b0);
        end
        wait_drained();
        sw_access(1'b0, 30, 0, '0, data);
        if (data == first_read) begin
            $display("ERROR: word 0 of state 30 did not change after updates");
            errors++;
        end
        check_state(30, "after snapshot");

        $display("tb_avg_store: commit to the snapshot state empties it");
        for (int field = 0; field < FIELDS; field++) begin
            a[field] = sat(-field * 100, 12);
        end
        sw_access(1'b0, 30, 0, '0, data);
        commit_state(30, a);
        sw_access(1'b0, 30, 1, '0, data);
        if (data != pack_fields(a)[63:32]) begin
            $display("ERROR: word 1 after a commit reads %h, expected %h", data, pack_fields(a)[63:32]);
            errors++;
        end

        $display("tb_avg_store: BIST started in a stream of correlations");
        cfg_gain = 3'd0;
        cfg_smooth = 3'd0;
        free_running = 1'b1;
        fork
            begin
                for (int round = 0; round < 30; round++) begin
                    for (int field = 0; field < FIELDS; field++) begin
                        c[field] = 100 * round;
                    end
                    correlation(50, c, 1'b0, 1'b0);
                end
            end
            begin
                tick(21);
                mbist_start = 1'b1;
                tick();
                mbist_start = 1'b0;
            end
        join
        tick(2);
        while (new_valid) tick();
        tick(2);
        free_running = 1'b0;
        begin
            int waited;
            waited = 0;
            while (!mbist_done && waited < 10000) begin
                tick();
                waited++;
            end
            $display("  BIST in traffic finished after %0d more cycles, fail %b", waited, mbist_fail);
            if (!mbist_done || mbist_fail != '0) begin
                errors++;
            end
        end
        for (int state = 0; state < 256; state++) begin
            for (int field = 0; field < FIELDS; field++) begin
                ref_avg[state][field] = 0;
            end
        end
        tick(2);
        check_state(50, "after BIST in traffic");
        check_state(30, "after BIST in traffic");

        $display("tb_avg_store: stream after BIST");
        cfg_gain = 3'd5;
        cfg_smooth = 3'd3;
        for (int round = 0; round < 8; round++) begin
            for (int field = 0; field < FIELDS; field++) begin
                c[field] = 300 * round - 1000 + field;
            end
            correlation(50, c, 1'b1, 1'b1);
        end
        wait_drained();
        check_state(50, "after BIST stream");

        $display("tb_avg_store: reset in a stream clears the dither");
        free_running = 1'b1;
        fork
            begin
                for (int round = 0; round < 6; round++) begin
                    correlation(60, c, 1'b0, 1'b0);
                end
            end
            begin
                tick(5);
                rst_n = 1'b0;
                ref_dither = 16'hACE1;
                tick(3);
                rst_n = 1'b1;
            end
        join
        tick(4);
        free_running = 1'b0;
        commit_state(61, a);
        tick(2);
        correlation(61, c, 1'b1, 1'b1);
        wait_drained();
        check_state(61, "after reset");

        $display("tb_avg_store: %0d updates checked", checked);
        if (errors == 0 && checked > 500) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung test
    initial begin
        #5ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
