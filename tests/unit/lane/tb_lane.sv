// Lane partition unit test

`timescale 1ns/1ps

module tb_lane;

    parameter int TAPS = 2;
    localparam int NB_WIDTH = (TAPS > 1) ? (TAPS - 1) * 14 : 14;
    localparam int WORD_WIDTH = TAPS * 64;

    typedef logic [WORD_WIDTH-1:0] word_t;

    typedef struct {
        logic [7:0]  state;
        logic [2:0]  word;
        logic [31:0] wdata;
        word_t       value;
    } request_t;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic [1:0]             lane_id = 2'd0;
    logic                   bc_valid = 1'b0;
    logic [11:0]            bc_i [4];
    logic [11:0]            bc_q [4];
    logic                   lane_valid;
    logic [13:0]            lane_i;
    logic [13:0]            lane_q;
    logic                   nb_valid = 1'b0;
    logic [NB_WIDTH-1:0]    nb_i = '0;
    logic [NB_WIDTH-1:0]    nb_q = '0;
    logic [7:0]             tune_state = 8'd0;
    logic                   tune_load = 1'b0;
    logic                   cfg_adapt = 1'b0;
    logic [3:0]             cfg_window = 4'd1;
    logic                   corr_valid;
    logic                   corr_beat;
    logic [7:0]             corr_state;
    logic [TAPS*16-1:0]     corr_data;
    logic                   mem_req = 1'b0;
    logic                   mem_write = 1'b0;
    logic [7:0]             mem_state = 8'd0;
    logic [2:0]             mem_word = 3'd0;
    logic [31:0]            mem_wdata = 32'd0;
    logic                   mem_ack;
    logic [31:0]            mem_rdata;
    logic                   mbist_done;
    logic [TAPS-1:0]        mbist_fail;
    logic [7:0]             scan_out;

    always #5 clk = ~clk;

    imc_lane #(.TAPS(TAPS)) u_dut (
        .clk_sample   (clk),
        .rst_sample_n (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .lane_id      (lane_id),
        .bc_valid     (bc_valid),
        .bc_i0        (bc_i[0]),
        .bc_q0        (bc_q[0]),
        .bc_i1        (bc_i[1]),
        .bc_q1        (bc_q[1]),
        .bc_i2        (bc_i[2]),
        .bc_q2        (bc_q[2]),
        .bc_i3        (bc_i[3]),
        .bc_q3        (bc_q[3]),
        .lane_valid   (lane_valid),
        .lane_i       (lane_i),
        .lane_q       (lane_q),
        .nb_valid     (nb_valid),
        .nb_i         (nb_i),
        .nb_q         (nb_q),
        .tune_state   (tune_state),
        .tune_load    (tune_load),
        .cfg_adapt    (cfg_adapt),
        .cfg_window   (cfg_window),
        .corr_valid   (corr_valid),
        .corr_beat    (corr_beat),
        .corr_state   (corr_state),
        .corr_data    (corr_data),
        .upd_valid    (1'b0),
        .upd_beat     (1'b0),
        .upd_state    (8'd0),
        .upd_data     ('0),
        .mem_req      (mem_req),
        .mem_lane     (lane_id),
        .mem_write    (mem_write),
        .mem_state    (mem_state),
        .mem_word     (mem_word),
        .mem_wdata    (mem_wdata),
        .mem_ack      (mem_ack),
        .mem_rdata    (mem_rdata),
        .mbist_start  (1'b0),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

    // stimulus settings, changed by the test sequence
    int          valid_percent = 85;
    int          nb_valid_percent = 95;
    int          coefficient_range = 32768;
    bit          adapt_setting = 1'b0;
    logic [3:0]  window_setting = 4'd1;
    bit          zero_samples = 1'b0;

    // reference state
    int          edge_now = 0;
    int          errors = 0;
    int          lane_checks = 0;
    int          corr_checks = 0;
    int          windows = 0;
    word_t       state_word [int];
    word_t       taps_model = '0;
    int          taps_state_model = 0;
    bit          loaded_model = 1'b0;
    int          landing [int];
    int          commit_state [int];
    word_t       commit_value [int];
    request_t    request_at [int];
    int          guard_until = -1;
    int          guard_cycles = 8;
    bit          old_window_rule = 1'b0;
    bit          commit_discards = 1'b0;
    bit          new_model = 1'b0;
    int          previous_i [4] = '{0, 0, 0, 0};
    int          previous_q [4] = '{0, 0, 0, 0};
    bit          in_valid_model = 1'b0;

    // reference outputs per edge
    bit          block_valid [int];
    bit          block_mark [int];
    bit          block_guard [int];
    bit          block_new [int];
    int          block_state [int];
    int          block_i [int];
    int          block_q [int];
    bit          expect_lane_valid [int];
    int          expect_lane_i [int];
    int          expect_lane_q [int];
    bit          expect_corr [int];
    bit          expect_beat [int];
    int          expect_state [int];
    logic [TAPS*16-1:0] expect_data [int];
    int          hold_i = 0;
    int          hold_q = 0;
    int          rounding = 2048;
    int          latency = 4;

    // window reference
    int          window_count = 0;
    int          window_k = 0;
    int          window_state = 0;
    longint      c_sum [TAPS];
    longint      d_sum [TAPS];

    function automatic int sext(input longint value, input int width);
        longint mask;
        mask = (64'sd1 <<< width) - 1;
        value = value & mask;
        if (value >= (64'sd1 <<< (width - 1))) begin
            value = value - (64'sd1 <<< width);
        end
        return int'(value);
    endfunction

    function automatic int saturate(input longint value, input int width);
        longint top;
        top = (64'sd1 <<< (width - 1)) - 1;
        if (value > top) begin
            return int'(top);
        end
        if (value < -top - 1) begin
            return int'(-top - 1);
        end
        return int'(value);
    endfunction

    // floor division by a power of two
    function automatic longint shift_down(input longint value, input int bits);
        return value >>> bits;
    endfunction

    function automatic word_t random_word();
        word_t result;
        for (int j = 0; j < 4 * TAPS; j++) begin
            result[16*j +: 16] = 16'($urandom_range(2 * coefficient_range - 1) - coefficient_range);
        end
        return result;
    endfunction

    // advance the reference by one edge, after the inputs for it are chosen
    task automatic model_edge(input int e);
        int sample_i [TAPS];
        int sample_q [TAPS];
        longint sum_i;
        longint sum_q;
        int p;

        // working registers as the block in the input register sees them
        // new_model follows the earlier rule, which the +old_window_rule run puts back.
        if (landing.exists(e)) begin
            taps_model = state_word[landing[e]];
            taps_state_model = landing[e];
            loaded_model = 1'b1;
            new_model = 1'b1;
        end else if (commit_state.exists(e) && commit_state[e] == taps_state_model) begin
            taps_model = commit_value[e];
            new_model = commit_discards;
        end else if (in_valid_model) begin
            new_model = 1'b0;
        end
        in_valid_model = bc_valid;

        // mark the load request and guard the blocks after it
        if (tune_load) begin
            guard_until = e + guard_cycles - 1;
        end
        block_mark[e] = tune_load && !old_window_rule;
        block_guard[e] = (e <= guard_until) && !old_window_rule;

        // filter the block sampled at this edge
        p = lane_id;
        block_valid[e] = bc_valid && loaded_model;
        block_new[e] = new_model && (old_window_rule || commit_discards);
        block_state[e] = taps_state_model;
        if (bc_valid) begin
            for (int t = 0; t < TAPS; t++) begin
                if (p >= t) begin
                    sample_i[t] = sext(bc_i[p-t], 12);
                    sample_q[t] = sext(bc_q[p-t], 12);
                end else begin
                    sample_i[t] = previous_i[p-t+4];
                    sample_q[t] = previous_q[p-t+4];
                end
            end
            sum_i = 0;
            sum_q = 0;
            for (int t = 0; t < TAPS; t++) begin
                sum_i += longint'(sext(taps_model[64*t +: 16], 16)) * sample_i[t] + longint'(sext(taps_model[64*t+16 +: 16], 16)) * sample_q[t];
                sum_q += longint'(sext(taps_model[64*t+32 +: 16], 16)) * sample_i[t] + longint'(sext(taps_model[64*t+48 +: 16], 16)) * sample_q[t];
            end
            block_i[e] = saturate(shift_down(sum_i + rounding, 12), 14);
            block_q[e] = saturate(shift_down(sum_q + rounding, 12), 14);
            for (int lane = 0; lane < 4; lane++) begin
                previous_i[lane] = sext(bc_i[lane], 12);
                previous_q[lane] = sext(bc_q[lane], 12);
            end
        end
        expect_lane_valid[e + latency] = block_valid[e];
        if (block_valid[e]) begin
            hold_i = block_i[e];
            hold_q = block_q[e];
        end
        expect_lane_i[e + latency] = hold_i;
        expect_lane_q[e + latency] = hold_q;

        // correlate the block whose neighbours are sampled at this edge
        if (block_valid.exists(e - 6)) begin
            int  b;
            bit  qualified;
            bit  discard;
            bit  start;
            int  mask;
            int  base;
            b = e - 6;
            if (block_mark[b]) begin
                window_count = 0;
            end
            qualified = block_valid[b] && nb_valid && cfg_adapt && !block_guard[b];
            discard = block_valid[b] && (block_new[b] || !cfg_adapt);
            start = (window_count == 0) || discard;
            if (qualified) begin
                base = start ? 0 : window_count;
                if (start) begin
                    window_k = cfg_window;
                    window_state = block_state[b];
                end
                mask = (window_k >= 12) ? 4095 : (1 << window_k) - 1;
                for (int t = 0; t < TAPS; t++) begin
                    int yi;
                    int yq;
                    longint c;
                    longint d;
                    if (t == 0) begin
                        yi = block_i[b];
                        yq = block_q[b];
                    end else begin
                        yi = sext(nb_i[14*(t-1) +: 14], 14);
                        yq = sext(nb_q[14*(t-1) +: 14], 14);
                    end
                    c = longint'(block_i[b]) * yi - longint'(block_q[b]) * yq;
                    d = longint'(block_i[b]) * yq + longint'(block_q[b]) * yi;
                    c_sum[t] = (start ? 0 : c_sum[t]) + c;
                    d_sum[t] = (start ? 0 : d_sum[t]) + d;
                end
                if (base >= mask) begin
                    logic [TAPS*16-1:0] c_data;
                    logic [TAPS*16-1:0] d_data;
                    int k;
                    k = window_k;
                    for (int t = 0; t < TAPS; t++) begin
                        c_data[16*t +: 16] = 16'(saturate(shift_down(c_sum[t] + (64'sd1 <<< (k + 11)), k + 12), 16));
                        d_data[16*t +: 16] = 16'(saturate(shift_down(d_sum[t] + (64'sd1 <<< (k + 11)), k + 12), 16));
                    end
                    expect_corr[b + 10] = 1'b1;
                    expect_beat[b + 10] = 1'b0;
                    expect_state[b + 10] = window_state;
                    expect_data[b + 10] = c_data;
                    expect_corr[b + 11] = 1'b1;
                    expect_beat[b + 11] = 1'b1;
                    expect_state[b + 11] = window_state;
                    expect_data[b + 11] = d_data;
                    windows++;
                    window_count = 0;
                end else begin
                    window_count = base + 1;
                end
            end else if (discard) begin
                window_count = 0;
            end
        end
    endtask

    // compare the outputs after each edge
    task automatic check_edge(input int e);
        if (expect_lane_valid.exists(e)) begin
            lane_checks++;
            if (lane_valid !== expect_lane_valid[e] || sext(lane_i, 14) != expect_lane_i[e] || sext(lane_q, 14) != expect_lane_q[e]) begin
                errors++;
                if (errors < 20) begin
                    $display("  FAIL at edge %0d: lane %b %0d %0d, expected %b %0d %0d", e, lane_valid, sext(lane_i, 14), sext(lane_q, 14),
                             expect_lane_valid[e], expect_lane_i[e], expect_lane_q[e]);
                end
            end
        end
        if (corr_valid !== expect_corr.exists(e)) begin
            errors++;
            if (errors < 20) $display("  FAIL at edge %0d: corr_valid %b, expected %0d", e, corr_valid, expect_corr.exists(e));
        end else if (corr_valid) begin
            corr_checks++;
            if (corr_beat !== expect_beat[e] || corr_state != 8'(expect_state[e]) || corr_data !== expect_data[e]) begin
                errors++;
                if (errors < 20) begin
                    $display("  FAIL at edge %0d: corr beat %b state %0d data %h, expected %b %0d %h", e, corr_beat, corr_state, corr_data,
                             expect_beat[e], expect_state[e], expect_data[e]);
                end
            end
        end
    endtask

    // drive the ports between edges
    task automatic drive_edge(input int e);
        cfg_adapt = adapt_setting;
        cfg_window = window_setting;
        bc_valid = ($urandom_range(99) < valid_percent);
        for (int lane = 0; lane < 4; lane++) begin
            bc_i[lane] = zero_samples ? 12'd0 : 12'($urandom);
            bc_q[lane] = zero_samples ? 12'd0 : 12'($urandom);
        end
        mem_req = request_at.exists(e);
        if (mem_req) begin
            mem_write = 1'b1;
            mem_state = request_at[e].state;
            mem_word = request_at[e].word;
            mem_wdata = request_at[e].wdata;
            if (request_at[e].word == 3'(2 * TAPS - 1)) begin
                commit_state[e + 4] = request_at[e].state;
                commit_value[e + 4] = request_at[e].value;
            end
        end
        nb_valid = ($urandom_range(99) < nb_valid_percent);
        nb_i = NB_WIDTH'({$urandom, $urandom});
        nb_q = NB_WIDTH'({$urandom, $urandom});
    endtask

    always @(posedge clk) begin
        edge_now++;
    end

    // write a state word through the software port
    task automatic store_word(input int state, input word_t value);
        for (int w = 0; w < 2 * TAPS; w++) begin
            @(negedge clk);
            mem_req = 1'b1;
            mem_write = 1'b1;
            mem_state = 8'(state);
            mem_word = 3'(w);
            mem_wdata = value[32*w +: 32];
            @(negedge clk);
            mem_req = 1'b0;
            while (!mem_ack) @(negedge clk);
        end
        state_word[state] = value;
    endtask

    // run the stream with the reference in step
    task automatic stream(input int edges);
        repeat (edges) begin
            @(negedge clk);
            check_edge(edge_now);
            tune_load = 1'b0;
            drive_edge(edge_now + 1);
            model_edge(edge_now + 1);
        end
    endtask

    // commit a state word during the stream, one bus word every 6 edges
    task automatic commit_in_stream(input int state, input word_t value);
        for (int w = 0; w < 2 * TAPS; w++) begin
            request_at[edge_now + 2] = '{8'(state), 3'(w), value[32*w +: 32], value};
            stream(6);
        end
        state_word[state] = value;
    endtask

    task automatic load_at_next_edge(input int state);
        @(negedge clk);
        check_edge(edge_now);
        tune_load = 1'b1;
        tune_state = 8'(state);
        landing[edge_now + 3] = state;
        drive_edge(edge_now + 1);
        model_edge(edge_now + 1);
    endtask

    initial begin
        int lane;
        if (!$value$plusargs("lane=%d", lane)) begin
            lane = 0;
        end
        lane_id = 2'(lane);
        if ($test$plusargs("wrong_rounding")) begin
            $display("note: reference rounds down to show that the checks fail");
            rounding = 0;
        end
        if ($test$plusargs("late_reference")) begin
            $display("note: reference one edge late to show that the checks fail");
            latency = 5;
        end
        if ($test$plusargs("old_window_rule")) begin
            $display("note: reference discards on the first block with new taps and has no guard, to show that the checks fail");
            old_window_rule = 1'b1;
        end
        if ($test$plusargs("short_guard")) begin
            $display("note: reference guard of 7 cycles to show that the checks fail");
            guard_cycles = 7;
        end
        if ($test$plusargs("commit_discards")) begin
            $display("note: reference discards the window on a commit to the current state, to show that the checks fail");
            commit_discards = 1'b1;
        end
        for (int l = 0; l < 4; l++) begin
            bc_i[l] = 12'd0;
            bc_q[l] = 12'd0;
        end
        for (int t = 0; t < TAPS; t++) begin
            c_sum[t] = 0;
            d_sum[t] = 0;
        end
        if ($test$plusargs("no_guard")) begin
            $display("note: load guard cut to the marked cycle to show the window assertion");
            force u_dut.u_lane_input.guard_count_q = 3'd0;
        end
        $display("test: TAPS %0d, lane %0d", TAPS, lane);
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        coefficient_range = 4096;
        store_word(10, random_word());
        coefficient_range = 32768;
        store_word(20, random_word());
        store_word(30, random_word());

        $display("phase: blocks before the first load are not valid");
        zero_samples = 1'b1;
        valid_percent = 100;
        nb_valid_percent = 100;
        adapt_setting = 1'b1;
        window_setting = 4'd1;
        stream(12);
        load_at_next_edge(10);
        $display("phase: first valid block after the load guard opens a window");
        valid_percent = 0;
        stream(9);
        zero_samples = 1'b0;
        valid_percent = 100;
        stream(20);
        valid_percent = 85;
        nb_valid_percent = 95;
        $display("phase: small taps, window of 2");
        stream(300);
        $display("phase: state change to full-scale taps");
        load_at_next_edge(20);
        stream(300);
        $display("phase: adaptation off and on");
        adapt_setting = 1'b0;
        stream(9);
        adapt_setting = 1'b1;
        stream(200);
        $display("phase: window of 8 with neighbour gaps");
        window_setting = 4'd3;
        nb_valid_percent = 80;
        stream(400);
        $display("phase: state change inside a window, every block valid");
        valid_percent = 100;
        nb_valid_percent = 100;
        load_at_next_edge(30);
        stream(100);
        load_at_next_edge(10);
        stream(3);
        load_at_next_edge(30);
        stream(200);
        $display("phase: state changes in gaps of adc_valid");
        valid_percent = 30;
        window_setting = 4'd2;
        for (int k = 0; k < 40; k++) begin
            int gap;
            // Keep two requests 2 or at least 4 edges apart, so that every load lands 2 edges after it.
            gap = $urandom_range(13) + 1;
            load_at_next_edge((k % 2 == 0) ? 20 : 30);
            stream((gap == 2) ? 1 : gap);
        end
        stream(100);
        $display("phase: commit to the current state inside a window");
        valid_percent = 100;
        window_setting = 4'd3;
        stream(13);
        commit_in_stream(30, random_word());
        stream(60);
        valid_percent = 60;
        commit_in_stream(30, random_word());
        stream(200);
        if ($test$plusargs("change_lane_id")) begin
            $display("note: lane_id changed out of reset to show the assertion");
            lane_id = lane_id + 2'd1;
            stream(4);
        end
        $display("phase: window of 4096, full scale");
        valid_percent = 100;
        window_setting = 4'd12;
        stream(8500);

        $display("  %0d output checks, %0d correlation beats, %0d windows", lane_checks, corr_checks, windows);
        if (errors == 0 && windows > 100) begin
            $display("PASS: lane, TAPS %0d, lane %0d", TAPS, lane);
        end else begin
            $display("FAIL: lane, TAPS %0d, lane %0d, %0d errors", TAPS, lane, errors);
        end
        $finish;
    end

endmodule
