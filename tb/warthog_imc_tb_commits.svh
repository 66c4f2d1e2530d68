// Commits behind displaced updates

        localparam logic [7:0] ORDER_STATE = 8'd60;
        localparam logic [7:0] ORDER_OTHER = 8'd61;
        localparam int ORDER_TRIALS = 8;
        localparam int ORDER_BEHIND_LIMIT = 12;
        localparam int ORDER_SETTLE = 40;

        // An update reaches the lanes 20 edges after the last block of its window, and the first
        // change of a storm discards the window in progress. A commit started this many edges into
        // a storm arrives after every update of that storm.
        localparam int ORDER_QUIET = 26;

        int order_exact;
        int order_behind;

        // Taps after n updates of c' = d' = DELTA_STEP from a given word
        function automatic tap_word_t order_moved(input tap_word_t base, input int n);
            tap_word_t taps;
            longint    change;
            change = longint'(DELTA_STEP) * n;
            for (int t = 0; t < TAPS; t++) begin
                taps[64*t +: 16] = 16'(sat_range(longint'(signed'(coef(base, t, 0))) - change, 16));
                taps[64*t+16 +: 16] = 16'(sat_range(longint'(signed'(coef(base, t, 1))) - change, 16));
                taps[64*t+32 +: 16] = 16'(sat_range(longint'(signed'(coef(base, t, 2))) - change, 16));
                taps[64*t+48 +: 16] = 16'(sat_range(longint'(signed'(coef(base, t, 3))) + change, 16));
            end
            return taps;
        endfunction

        // Whole updates that lead from one word to another, or -1
        function automatic int order_count(input tap_word_t base, input tap_word_t word);
            longint moved;
            int     n;
            moved = longint'(signed'(coef(word, 0, 3))) - longint'(signed'(coef(base, 0, 3)));
            if (moved < 0 || moved % DELTA_STEP != 0)
                return -1;
            n = int'(moved / DELTA_STEP);
            return word === order_moved(base, n) ? n : -1;
        endfunction

        // Hold the updates of one state behind a storm of loads and commit one lane's word of that
        // state while they wait. The update bit is cleared before the storm ends, so the word read
        // back holds exactly the updates that arrived behind the commit.
        task automatic order_trial(input int trial, input int lane, input int delay);
            tap_word_t word;
            tap_word_t seen;
            logic      error;
            logic      stop;
            int        storm_start;
            int        commit_start;
            int        behind;
            string     what;
            what = $sformatf("commit_order trial %0d", trial);

            // Stage every word but the last, with the updates off
            // The word stays in the family that the updates move along, so every average stays
            // saturated and every update keeps c' = d' = DELTA_STEP in every lane.
            word = order_moved(delta_start_taps(), 100 + (37 * trial) % 200);
            for (int w = 0; w < TAP_WORDS - 1; w++)
                write_ok(tap_addr(lane, ORDER_STATE, w), word[32*w +: 32]);

            // Start the updates, then the storm
            write_ctrl(CTRL_DELTA);
            wait_edges(12);
            stop = 1'b0;
            storm_start = edge_count;
            fork
                begin
                    for (int k = 0; !stop; k++) begin
                        tune_next = (k % 2 == 0) ? ORDER_OTHER : ORDER_STATE;
                        wait_edges(1);
                    end
                    tune_next = ORDER_STATE;
                    wait_edges(1);
                end
                begin
                    wait_edges(delay);
                    commit_start = edge_count;
                    ahb_write(tap_addr(lane, ORDER_STATE, TAP_WORDS - 1), word[32*(TAP_WORDS-1) +: 32], error);
                    if (error)
                        fail($sformatf("%s: commit ended ERROR", what));
                    write_ctrl(CTRL_DELTA_HOLD);
                    stop = 1'b1;
                end
            join
            wait_edges(ORDER_SETTLE);

            // Read the word back
            read_taps(lane, ORDER_STATE, seen, error);
            if (error)
                fail($sformatf("%s: tap read lane %0d ended ERROR", what, lane));
            behind = order_count(word, seen);
            $display("%s: lane %0d, commit %0d edges into the storm, %0d updates behind it",
                     what, lane, commit_start - storm_start, behind);

            // Compare it with the committed word
            if (commit_start - storm_start >= ORDER_QUIET) begin
                order_exact = order_exact + 1;
                if (seen !== word)
                    fail($sformatf("%s: lane %0d committed %h behind waiting updates only, read %h", what, lane, word, seen));
            end else begin
                if (behind > 0)
                    order_behind = order_behind + 1;
                if (behind < 0 || behind > ORDER_BEHIND_LIMIT)
                    fail($sformatf("%s: lane %0d committed %h, read %h, which is not that word after up to %0d updates",
                                   what, lane, word, seen, ORDER_BEHIND_LIMIT));
            end
        endtask

        task automatic test_commit_order();
            int   delays [ORDER_TRIALS];
            logic error;
            max_edges = 6000;

            $display("commit_order: reset");
            power_on_reset(ORDER_STATE);

            // Updates of known size on one state, with the filter output not checked while they run
            $display("commit_order: setup");
            delta_begin(ORDER_STATE, ORDER_OTHER);
            delta_on = 1'b0;
            write_ctrl(CTRL_DELTA_HOLD);

            // Each lane commits while updates still arrive, then behind updates that all wait
            order_exact = 0;
            order_behind = 0;
            delays = '{2, 30, 5, 32, 8, 31, 11, 33};
            for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
                $display("commit_order: trial %0d of %0d", trial + 1, ORDER_TRIALS);
                order_trial(trial + 1, trial / 2, delays[trial]);
            end
            $display("commit_order: %0d commits behind waiting updates only, %0d with updates behind them",
                     order_exact, order_behind);
            if (order_exact == 0 || order_behind == 0)
                fail("commit_order: the trials did not reach both orders");

            // Check the filter against the words read back
            write_ctrl(CTRL_IDLE);
            wait_edges(20);
            for (int lane = 0; lane < LANES; lane++) begin
                read_taps(lane, ORDER_STATE, sram_tap[lane][ORDER_STATE], error);
                if (error)
                    fail($sformatf("commit_order: tap read lane %0d ended ERROR", lane));
                define_taps(lane, sram_tap[lane][ORDER_STATE], edge_count + 1);
            end
            fir_unchecked = 1'b0;
            stim_mode = STIM_RANDOM;
            wait_edges(60);
            drain_blocks(LATENCY + 4);
        endtask
