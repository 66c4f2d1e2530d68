// Updates of known size and window sums

        localparam int DELTA_STEP = 4;
        localparam int DELTA_JUMP = 24;
        localparam int DELTA_SPLIT_LIMIT = 6;
        localparam int DELTA_MIN_UPDATES = 20;
        localparam int ROUNDING_PAIRS = 16;
        localparam logic [7:0] ROUNDING_STATE = 8'd14;

        // mu_0 = 9 turns the common image of four saturated averages (4 times 2047) into c' = d' = 4,
        // and the other three images are zero
        localparam logic [31:0] STEP_DELTA = 32'h0000FFF9;
        localparam logic [31:0] CTRL_DELTA = 32'h00007013;
        localparam logic [31:0] CTRL_DELTA_HOLD = 32'h00007011;
        localparam logic [31:0] CTRL_ROUNDING = 32'h00004011;
        localparam logic [31:0] CTRL_IDLE = 32'h00000010;

        // ------------------------------------------------------------------
        // Tap sets and blocks
        // ------------------------------------------------------------------

        // Tap 0 at 0.9375 on the diagonal. With the block below in every lane, every correlation
        // field stays above 256 for 600 updates of 4, so at G = 7 every average saturates at 2047.
        function automatic tap_word_t delta_start_taps();
            tap_word_t taps;
            taps = '0;
            taps[15:0] = 16'd15360;
            taps[63:48] = 16'd15360;
            return taps;
        endfunction

        function automatic tap_word_t delta_other_taps();
            tap_word_t taps;
            taps = '0;
            taps[15:0] = 16'd8192;
            taps[63:48] = 16'd8192;
            taps[64+16 +: 16] = 16'd1200;
            return taps;
        endfunction

        // Tap 0 at 0.25 on the diagonal gives y = x exactly
        function automatic tap_word_t quarter_taps();
            tap_word_t taps;
            taps = '0;
            taps[15:0] = 16'd4096;
            taps[63:48] = 16'd4096;
            return taps;
        endfunction

        function automatic block_t delta_block();
            block_t block;
            for (int lane = 0; lane < LANES; lane++) begin
                block[24*lane +: 12] = 12'd800;
                block[24*lane+12 +: 12] = 12'd400;
            end
            return block;
        endfunction

        // Taps after n updates, each m_ii -= c', m_iq -= d', m_qi -= d', m_qq += c'
        function automatic tap_word_t delta_taps(input int n);
            tap_word_t taps;
            longint    change;
            change = longint'(DELTA_STEP) * n;
            for (int t = 0; t < TAPS; t++) begin
                taps[64*t +: 16] = 16'(sat_range(longint'(signed'(coef(delta_base, t, 0))) - change, 16));
                taps[64*t+16 +: 16] = 16'(sat_range(longint'(signed'(coef(delta_base, t, 1))) - change, 16));
                taps[64*t+32 +: 16] = 16'(sat_range(longint'(signed'(coef(delta_base, t, 2))) - change, 16));
                taps[64*t+48 +: 16] = 16'(sat_range(longint'(signed'(coef(delta_base, t, 3))) + change, 16));
            end
            return taps;
        endfunction

        // ------------------------------------------------------------------
        // Output and read-back checks
        // ------------------------------------------------------------------

        // Match each lane to the base taps after n updates, n never falling, or to the other state's taps
        function automatic void delta_match(input int c, input output_t seen);
            int          idx;
            int          found [LANES];
            logic [27:0] expected;
            logic        split;
            string       text;
            idx = ((c % RING) + RING) % RING;
            for (int lane = 0; lane < LANES; lane++) begin
                found[lane] = -2;
                for (int n = delta_seen[lane]; n <= delta_seen[lane] + delta_jump && found[lane] == -2; n++)
                    if (fir_lane(delta_taps(n), lane, ring_block[idx], ring_prev[idx]) == seen[28*lane +: 28])
                        found[lane] = n;
                if (found[lane] == -2 && fir_lane(delta_other, lane, ring_block[idx], ring_prev[idx]) == seen[28*lane +: 28])
                    found[lane] = -1;
                if (found[lane] == -2 && delta_zero_ok && seen[28*lane +: 28] == '0)
                    found[lane] = -1;
                if (found[lane] == -2) begin
                    expected = fir_lane(delta_taps(delta_seen[lane]), lane, ring_block[idx], ring_prev[idx]);
                    fail($sformatf("dec lane %0d after edge %0d (block of edge %0d): expected (%0d, %0d) after %0d to %0d updates, seen %s",
                                   lane, c + LATENCY, c, signed'(expected[13:0]), signed'(expected[27:14]),
                                   delta_seen[lane], delta_seen[lane] + delta_jump, lane_text(seen, lane)));
                end else if (found[lane] >= 0) begin
                    delta_seen[lane] = found[lane];
                end
            end

            // Every lane takes every update, so lanes may differ only while one waits behind a fetch
            split = 1'b0;
            for (int lane = 1; lane < LANES; lane++)
                if (found[lane] != found[0])
                    split = 1'b1;
            delta_split = split ? delta_split + 1 : 0;
            if (delta_split == DELTA_SPLIT_LIMIT) begin
                text = "";
                for (int lane = 0; lane < LANES; lane++)
                    text = {text, $sformatf(" lane %0d at %0d", lane, found[lane])};
                fail($sformatf("lanes hold different updates for %0d blocks after edge %0d:%s", DELTA_SPLIT_LIMIT, c + LATENCY, text));
            end
            blocks_checked = blocks_checked + 1;

            // Count the windows of two qualified blocks, and those certain to have sent an update
            if (ring_qualified[idx]) begin
                delta_run = delta_run + 1;
                if (delta_run % 2 == 0) begin
                    if (c - 1 >= delta_sure_from && c <= delta_sure_to)
                        delta_sure = delta_sure + 1;
                    if (c >= delta_possible_from && c <= delta_possible_to)
                        delta_possible = delta_possible + 1;
                end
            end else begin
                delta_run = 0;
            end
        endfunction

        // Every window sends one update and none is lost: only the windows beside the CTRL
        // writes that start and stop the updates, and the phase of the first, are in doubt
        function automatic void delta_count_check(input int count, input int lost, input string what);
            $display("%s: %0d updates, %0d to %0d windows", what, count, delta_sure, delta_possible);
            if (count < delta_sure - 1 - lost || count > delta_possible + 1)
                fail($sformatf("%s: the taps hold %0d updates for %0d to %0d windows", what, count, delta_sure, delta_possible));
        endfunction

        // Read one state's taps in every lane: each must be the base after the same number of updates
        task automatic delta_expect_taps(input logic [7:0] state, input string what, output int count);
            tap_word_t word;
            logic      error;
            longint    moved;
            int        n;
            count = -1;
            for (int lane = 0; lane < LANES; lane++) begin
                read_taps(lane, state, word, error);
                moved = longint'(signed'(coef(word, 0, 3))) - longint'(signed'(coef(delta_base, 0, 3)));
                n = int'(moved / DELTA_STEP);
                if (error) begin
                    fail($sformatf("%s: tap read lane %0d state %0d ended ERROR", what, lane, state));
                end else if (moved < 0 || moved % DELTA_STEP != 0 || word !== delta_taps(n)) begin
                    fail($sformatf("%s: taps lane %0d state %0d read %h, not the base taps after whole updates of %0d",
                                   what, lane, state, word, DELTA_STEP));
                end else if (count >= 0 && n != count) begin
                    fail($sformatf("%s: lane %0d holds %0d updates of state %0d, lane 0 holds %0d", what, lane, n, state, count));
                end
                if (lane == 0)
                    count = n;
                sram_tap[lane][state] = word;
            end
        endtask

        // A snapshot taken while updates run must be the base after some whole number of them
        task automatic delta_snapshot(input int lane, input logic [7:0] state, input string what);
            tap_word_t word;
            logic      error;
            longint    moved;
            read_taps(lane, state, word, error);
            moved = longint'(signed'(coef(word, 0, 3))) - longint'(signed'(coef(delta_base, 0, 3)));
            if (error)
                fail($sformatf("%s: tap read lane %0d state %0d ended ERROR", what, lane, state));
            else if (moved < 0 || moved % DELTA_STEP != 0 || word !== delta_taps(int'(moved / DELTA_STEP)))
                fail($sformatf("%s: snapshot of lane %0d state %0d read %h, not one word the state held", what, lane, state, word));
        endtask

        task automatic expect_avgs_saturated(input logic [7:0] state, input string what);
            avg_word_t word;
            for (int f = 0; f < FIELDS; f++)
                word[12*f +: 12] = 12'h7FF;
            for (int w = 0; w < AVG_WORDS; w++)
                expect_read(avg_addr(state, w), word[32*w +: 32], {what, ": saturated averages"});
        endtask

        // ------------------------------------------------------------------
        // Sequencing
        // ------------------------------------------------------------------

        // Write the base taps to every lane, run the block below and follow the updates from here
        task automatic delta_begin(input logic [7:0] state, input logic [7:0] other);
            write_ctrl(CTRL_IDLE);
            avg_model_on = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                write_taps(lane, state, delta_start_taps());
                write_taps(lane, other, delta_other_taps());
            end
            pattern_block[0] = delta_block();
            stim_mode = STIM_CONSTANT;
            if (tune_next != state)
                set_tune(state);
            wait_edges(24);
            delta_base = delta_start_taps();
            delta_other = delta_other_taps();
            for (int lane = 0; lane < LANES; lane++)
                delta_seen[lane] = 0;
            delta_split = 0;
            delta_jump = DELTA_JUMP;
            delta_zero_ok = 1'b0;
            delta_run = 0;
            delta_sure = 0;
            delta_sure_from = FOREVER;
            delta_sure_to = FOREVER;
            delta_possible = 0;
            delta_possible_from = edge_count;
            delta_possible_to = FOREVER;
            fir_unchecked = 1'b1;
            delta_on = 1'b1;
            write_step(STEP_DELTA);
            write_ctrl(CTRL_DELTA);
            delta_sure_from = edge_count;
        endtask

        // Stop the updates, let the last ones land, then compare the taps with the outputs
        task automatic delta_end(input logic [7:0] state, input string what, input logic counted);
            int count;
            delta_sure_to = edge_count - 24;
            write_ctrl(CTRL_DELTA_HOLD);
            delta_possible_to = edge_count;
            wait_edges(40);
            delta_expect_taps(state, what, count);
            for (int lane = 0; lane < LANES; lane++)
                if (delta_seen[lane] != count)
                    fail($sformatf("%s: lane %0d filters with %0d updates, its taps hold %0d", what, lane, delta_seen[lane], count));
            if (count < DELTA_MIN_UPDATES)
                fail($sformatf("%s: only %0d updates, too few to check the merges", what, count));
            if (counted)
                delta_count_check(count, 0, what);
            else
                $display("%s: %0d updates in every lane", what, count);
            expect_avgs_saturated(state, what);

            // Back to the plain filter check
            write_ctrl(CTRL_IDLE);
            delta_on = 1'b0;
            for (int lane = 0; lane < LANES; lane++)
                define_taps(lane, sram_tap[lane][cur_state], edge_count + 1);
            fir_unchecked = 1'b0;
        endtask

        // Change the tuning state on every edge, so that loads take every command slot
        task automatic tune_storm(input logic [7:0] state, input logic [7:0] other, input int edges);
            for (int k = 0; k < edges; k++) begin
                tune_next = (k % 2 == 0) ? other : state;
                wait_edges(1);
            end
            tune_next = state;
            wait_edges(1);
        endtask

        // Updates displaced by loads and by fetches must merge, with no delta lost or added
        task automatic test_merged_updates(input logic [7:0] state, input logic [7:0] other);
            string     what;
            tap_word_t other_taps;
            other_taps = delta_other_taps();
            what = $sformatf("updates of state 0x%02h", state);
            $display("slots: %s behind loads and fetches", what);
            delta_begin(state, other);
            wait_edges(40);

            // The update in flight waits behind the loads and the later ones add into it
            tune_storm(state, other, 30);
            wait_edges(40);

            // Short storms end at either phase of the updates still in flight
            for (int k = 0; k < 6; k++) begin
                tune_storm(state, other, 3 + k);
                wait_edges(24 + k);
            end

            // A one-cycle gap moves the next window by one edge, and no update is lost
            for (int k = 0; k < 10; k++) begin
                gap_request = 1;
                wait_edges(10 + k % 3);
            end

            // A fetch takes one lane's slot, and that lane's next update carries both deltas
            for (int k = 0; k < 2 * LANES; k++) begin
                expect_read(tap_addr(k % LANES, other, 0), other_taps[31:0], {what, ": fetch in traffic"});
                wait_edges(k % 3);
            end
            delta_snapshot(0, state, what);
            delta_snapshot(LANES - 1, state, what);
            delta_end(state, what, 1'b1);
        endtask

        // ------------------------------------------------------------------
        // Window sums on their rounding edges
        // ------------------------------------------------------------------

        function automatic longint wrap_bits(input longint value, input int bits);
            longint size;
            longint r;
            size = longint'(1) <<< bits;
            r = value % size;
            if (r < 0)
                r = r + size;
            if (r >= size / 2)
                r = r - size;
            return r;
        endfunction

        // Inverse of an odd number modulo 2^bits, by Newton steps
        function automatic longint odd_inverse(input longint value, input int bits);
            longint mask;
            longint a;
            longint x;
            mask = (longint'(1) <<< bits) - 1;
            a = value & mask;
            x = a;
            for (int k = 0; k < 5; k++)
                x = (x * (2 - a * x)) & mask;
            return x;
        endfunction

        // True when a change of 4 in the running sum after the window's first term moves
        // (total + 2^12) >> 13: the total lies 1 to 4 below a rounding edge and bit 2 of
        // the first term is clear, or 0 to 3 above it and the bit is set
        function automatic logic on_rounding_edge(input longint total, input longint first_term);
            longint r;
            r = total % 8192;
            if (r < 0)
                r = r + 8192;
            if (first_term[2])
                return r >= 4096 && r <= 4099;
            return r >= 4092 && r <= 4095;
        endfunction

        function automatic longint random_odd();
            return longint'(2 * test_range(-1023, 1023) + 1);
        endfunction

        // Two blocks for y = x such that lane 0's D sums at lags 0 and 1 lie on a rounding
        // edge whichever block opens the window of two
        function automatic void rounding_pair(output block_t a, output block_t b);
            longint a_i;
            longint a_q;
            longint b_i;
            longint b_q;
            longint a3_i;
            longint a3_q;
            longint b3_i;
            longint b3_q;
            longint p_a;
            longint p_b;
            longint q_a;
            longint q_b;
            longint target;
            a = '0;
            b = '0;
            for (int tries = 0; tries < 200000; tries++) begin

                // Lag 0: d = 2 yI yQ
                a_i = random_odd();
                a_q = longint'(test_range(-2048, 2047));
                b_i = random_odd();
                target = 2046 + longint'(test_range(0, 3));
                p_a = a_i * a_q;
                b_q = wrap_bits((target - p_a) * odd_inverse(b_i, 12), 12);
                p_b = b_i * b_q;
                if (!on_rounding_edge(2 * (p_a + p_b), 2 * p_a) || !on_rounding_edge(2 * (p_a + p_b), 2 * p_b))
                    continue;

                // Lag 1 against lane 3 of the other block
                a3_i = longint'(test_range(-2048, 2047));
                a3_q = longint'(test_range(-2048, 2047));
                b3_i = longint'(test_range(-2048, 2047));
                target = 4092 + longint'(test_range(0, 7));
                q_b = b_i * a3_q + b_q * a3_i;
                b3_q = wrap_bits((target - a_q * b3_i - q_b) * odd_inverse(a_i, 13), 13);
                if (b3_q < -2048 || b3_q > 2047)
                    continue;
                q_a = a_i * b3_q + a_q * b3_i;
                if (!on_rounding_edge(q_a + q_b, q_a) || !on_rounding_edge(q_a + q_b, q_b))
                    continue;

                for (int k = 0; k < LANES * 2; k++) begin
                    a[12*k +: 12] = 12'(test_random());
                    b[12*k +: 12] = 12'(test_random());
                end
                a[11:0] = 12'(a_i);
                a[23:12] = 12'(a_q);
                b[11:0] = 12'(b_i);
                b[23:12] = 12'(b_q);
                a[83:72] = 12'(a3_i);
                a[95:84] = 12'(a3_q);
                b[83:72] = 12'(b3_i);
                b[95:84] = 12'(b3_q);
                return;
            end
            fail("no pair of blocks found on the rounding edges");
        endfunction

        // Read averages whose window sums lie on rounding edges, then windows of 4 and 8 blocks
        task automatic test_window_sums(input logic [7:0] back);
            block_t a;
            block_t b;
            $display("slots: window sums on their rounding edges");
            write_ctrl(CTRL_IDLE);
            avg_model_on = 1'b0;
            for (int lane = 0; lane < LANES; lane++)
                write_taps(lane, ROUNDING_STATE, quarter_taps());
            rounding_pair(a, b);
            pattern_block[0] = a;
            pattern_block[1] = b;
            stim_mode = STIM_PAIR;
            set_tune(ROUNDING_STATE);
            avg_gain = 4;
            avg_window = 1;
            window_fill = 0;
            avg_model_on = 1'b1;
            write_ctrl(CTRL_ROUNDING);
            for (int k = 0; k < ROUNDING_PAIRS; k++) begin
                rounding_pair(a, b);
                pattern_block[0] = a;
                pattern_block[1] = b;
                wait_edges(30);
                check_avg_snapshot(ROUNDING_STATE, $sformatf("rounding pair %0d", k));
            end

            // Longer windows, from random blocks
            stim_mode = STIM_RANDOM;
            for (int k = 2; k <= 3; k++) begin
                $display("slots: windows of %0d blocks", 1 << k);
                write_ctrl(CTRL_IDLE);
                avg_model_on = 1'b0;
                window_fill = 0;
                avg_window = k;
                avg_gain = 1;
                avg_model_on = 1'b1;
                write_ctrl(32'h00001001 | (32'(k) << 4));
                wait_edges(60);
                for (int trial = 0; trial < 3; trial++) begin
                    check_avg_snapshot(ROUNDING_STATE, $sformatf("window of %0d blocks, read %0d", 1 << k, trial));
                    wait_edges(trial);
                end
            end

            // Back to windows of 2
            write_ctrl(CTRL_IDLE);
            avg_model_on = 1'b0;
            window_fill = 0;
            avg_window = 1;
            set_tune(back);
        endtask
