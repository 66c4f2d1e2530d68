// Updates of several states in flight

        // adapt 1, update 1, K = 1, S = 0, G = 4
        localparam logic [31:0] CTRL_PEND = 32'h00004013;
        localparam logic [31:0] CTRL_PEND_OFF = 32'h00004010;
        localparam int PEND_WINDOW = 1;
        localparam int PEND_GAIN = 4;
        localparam int PEND_HOLD = 110;
        localparam int PEND_SECOND_EDGES = 10;
        localparam int PEND_ALTERNATE_EDGES = 30;
        localparam int PEND_THIRD_EDGES = 40;
        localparam int PEND_DRAIN = 60;

        int         reference_from;
        int         reference_blocks;
        logic [7:0] reference_state;
        longint     reference_sum [FIELDS];
        int         reference_updates [256];
        int         reference_saturated;
        int         reference_largest;
        logic [FIELDS*16-1:0] reference_windows [$];

        // ------------------------------------------------------------------
        // Window reference
        // ------------------------------------------------------------------

        // Taps near 0.125 on the diagonal keep the loop gain low against the 22 edges an update
        // takes, so no coefficient reaches the 16-bit limit, where merged and separate updates differ
        function automatic tap_word_t pend_taps();
            tap_word_t taps;
            taps = '0;
            for (int k = 0; k < TAPS * 4; k++)
                taps[16*k +: 16] = 16'(test_range(-300, 300));
            taps[15:0] = 16'(2048 + test_range(-300, 300));
            taps[63:48] = 16'(2048 + test_range(-300, 300));
            return taps;
        endfunction

        // Scale a window sum into the lane's update. With S = 0 the new average is Cs itself, and
        // with STEP 0 the combiner passes each lane's average through.
        function automatic longint window_delta(input longint sum);
            longint scaled;
            scaled = sat_range((sum + (longint'(1) <<< (PEND_WINDOW + 11))) >>> (PEND_WINDOW + 12), 16);
            return sat_range(((scaled <<< PEND_GAIN) + 8) >>> 4, 12);
        endfunction

        function automatic logic [15:0] moved_coefficient(input logic [15:0] value, input longint change);
            longint sum;
            sum = longint'(signed'(value)) + change;
            if (sum > 32767 || sum < -32768)
                reference_saturated = reference_saturated + 1;
            if (sum > reference_largest)
                reference_largest = int'(sum);
            if (-sum > reference_largest)
                reference_largest = int'(-sum);
            return 16'(sat_range(sum, 16));
        endfunction

        // Apply one window's update to the model taps of its state in every lane
        function automatic void reference_apply(input logic [7:0] state);
            tap_word_t taps;
            longint    c_delta;
            longint    d_delta;
            int        f;
            logic [FIELDS*16-1:0] deltas;
            for (int lane = 0; lane < LANES; lane++) begin
                taps = sram_tap[lane][state];
                for (int t = 0; t < TAPS; t++) begin
                    f = (lane * TAPS + t) * 2;
                    c_delta = window_delta(reference_sum[f]);
                    d_delta = window_delta(reference_sum[f + 1]);
                    taps[64*t +: 16] = moved_coefficient(coef(taps, t, 0), -c_delta);
                    taps[64*t+16 +: 16] = moved_coefficient(coef(taps, t, 1), -d_delta);
                    taps[64*t+32 +: 16] = moved_coefficient(coef(taps, t, 2), -d_delta);
                    taps[64*t+48 +: 16] = moved_coefficient(coef(taps, t, 3), c_delta);
                    deltas[16*f +: 16] = 16'(c_delta);
                    deltas[16*(f+1) +: 16] = 16'(d_delta);
                end
                sram_tap[lane][state] = taps;
            end
            reference_updates[state] = reference_updates[state] + 1;
            reference_windows.push_back(deltas);
        endfunction

        // Follow the windows of the observed outputs. A qualified block has had no state change in
        // the 8 edges before it, so its state is the one on tune_state one edge before its capture.
        function automatic void reference_block(input int c, input output_t seen);
            longint corr [FIELDS];
            int     idx;
            idx = ((c % RING) + RING) % RING;
            if (c < reference_from)
                return;
            if (!ring_qualified[idx]) begin
                reference_blocks = 0;
                return;
            end
            block_correlation(seen, obs_prev, corr);
            if (reference_blocks == 0) begin
                reference_state = ring_tune[((c - 1) % RING + RING) % RING];
                for (int f = 0; f < FIELDS; f++)
                    reference_sum[f] = 0;
            end
            for (int f = 0; f < FIELDS; f++)
                reference_sum[f] = reference_sum[f] + corr[f];
            reference_blocks = reference_blocks + 1;
            if (reference_blocks == (1 << PEND_WINDOW)) begin
                reference_apply(reference_state);
                reference_blocks = 0;
            end
        endfunction

        // Start following windows at the guard of the next state change
        task automatic reference_start(input logic [7:0] state);
            reference_blocks = 0;
            reference_saturated = 0;
            reference_largest = 0;
            for (int s = 0; s < 256; s++)
                reference_updates[s] = 0;
            tune_next = state;
            wait_edges(1);
            reference_from = edge_count + 1;
            window_reference_on = 1'b1;
        endtask

        // Stop the blocks, let the updates land and turn adaptation off
        task automatic reference_stop();
            stim_mode = STIM_IDLE;
            wait_edges(PEND_DRAIN);
            window_reference_on = 1'b0;
            write_ctrl(CTRL_PEND_OFF);
            if (reference_saturated > 0)
                fail($sformatf("%0d coefficients of the reference saturated, so merged updates may differ", reference_saturated));
        endtask

        // Read one state's taps in every lane and compare them with the model
        task automatic reference_compare(input logic [7:0] state, input tap_word_t written [LANES], input string what);
            tap_word_t word;
            logic      error;
            string     note;
            for (int lane = 0; lane < LANES; lane++) begin
                read_taps(lane, state, word, error);
                if (error) begin
                    fail($sformatf("%s: tap read lane %0d state %0d ended ERROR", what, lane, state));
                end else if (word !== sram_tap[lane][state]) begin
                    note = "";
                    if (word === written[lane])
                        note = ", as written, so no update was applied";
                    fail($sformatf("%s: taps lane %0d state %0d after %0d updates expected %h, seen %h%s",
                                   what, lane, state, reference_updates[state], sram_tap[lane][state], word, note));
                    sram_tap[lane][state] = word;
                end
            end
        endtask

        // ------------------------------------------------------------------
        // Three states, the second between windows of the first
        // ------------------------------------------------------------------

        task automatic pend_trial(input logic [7:0] first, input logic [7:0] second, input logic [7:0] third, input int hold);
            tap_word_t  written [3][LANES];
            logic [7:0] states [3];
            logic [7:0] start;
            string      what;
            states = '{first, second, third};
            what = $sformatf("pend_states %0d/%0d/%0d, %0d edges of %0d", first, second, third, hold, first);
            $display("%s: setup", what);

            // Write the taps with adaptation off, then park on a fourth state
            start = first + 8'd64;
            while (start == second || start == third)
                start = start + 8'd1;
            write_ctrl(CTRL_IDLE);
            fir_unchecked = 1'b0;
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            for (int lane = 0; lane < LANES; lane++) begin
                write_taps(lane, start, pend_taps());
                for (int k = 0; k < 3; k++) begin
                    written[k][lane] = pend_taps();
                    write_taps(lane, states[k], written[k][lane]);
                end
            end
            set_tune(start);

            // Adapt on windows of two blocks
            fir_unchecked = 1'b1;
            write_step(32'h0);
            write_ctrl(CTRL_PEND);
            wait_edges(20);

            // Run the state sequence
            $display("%s: state %0d for %0d edges", what, first, hold);
            reference_start(first);
            wait_edges(hold - 1);
            $display("%s: state %0d for %0d edges", what, second, PEND_SECOND_EDGES);
            tune_next = second;
            wait_edges(PEND_SECOND_EDGES);
            $display("%s: states %0d and %0d alternating for %0d edges", what, first, third, PEND_ALTERNATE_EDGES);
            for (int k = 0; k < PEND_ALTERNATE_EDGES; k++) begin
                tune_next = k % 2 == 0 ? first : third;
                wait_edges(1);
            end
            tune_next = third;
            wait_edges(PEND_THIRD_EDGES);
            reference_stop();
            $display("%s: %0d, %0d and %0d updates by the reference, largest coefficient %0d",
                     what, reference_updates[first], reference_updates[second], reference_updates[third], reference_largest);
            if (reference_updates[first] < 40 || reference_updates[second] != 1 || reference_updates[third] < 5)
                fail($sformatf("%s: the windows did not follow the sequence", what));

            // Read the taps back
            $display("%s: read-back", what);
            for (int k = 0; k < 3; k++)
                reference_compare(states[k], written[k], what);

            // Check the filter in the current state, then after loads of the other two
            $display("%s: filter check", what);
            for (int lane = 0; lane < LANES; lane++)
                define_taps(lane, sram_tap[lane][cur_state], edge_count + 1);
            fir_unchecked = 1'b0;
            stim_mode = STIM_RANDOM;
            wait_edges(30);
            set_tune(second);
            wait_edges(20);
            set_tune(first);
            wait_edges(20);
        endtask

        // ------------------------------------------------------------------
        // A commit among held updates
        // ------------------------------------------------------------------

        localparam logic [7:0] HELD_STATE = 8'd90;
        localparam logic [7:0] HELD_OTHER = 8'd91;
        localparam int CLOCKS_ALIGNED = 4;
        localparam int HELD_LEAD = 30;
        localparam int HELD_SETTLE = 40;

        int         probe_lane;
        int         probe_first;
        tap_word_t  probe_new;
        tap_word_t  probe_old;

        // Note the first block that one lane filters with the probed word
        function automatic void probe_block(input int c, input output_t seen);
            int          idx;
            logic [27:0] with_new;
            logic [27:0] with_old;
            idx = ((c % RING) + RING) % RING;
            with_new = fir_lane(probe_new, probe_lane, ring_block[idx], ring_prev[idx]);
            with_old = fir_lane(probe_old, probe_lane, ring_block[idx], ring_prev[idx]);
            if (probe_first < 0 && with_new != with_old && seen[28*probe_lane +: 28] == with_new)
                probe_first = c;
        endfunction

        // Apply one window's deltas to a lane's tap word
        function automatic tap_word_t updated_taps(input tap_word_t taps, input int lane, input logic [FIELDS*16-1:0] deltas);
            tap_word_t result;
            longint    c_delta;
            longint    d_delta;
            int        f;
            result = taps;
            for (int t = 0; t < TAPS; t++) begin
                f = (lane * TAPS + t) * 2;
                c_delta = longint'(signed'(deltas[16*f +: 16]));
                d_delta = longint'(signed'(deltas[16*(f+1) +: 16]));
                result[64*t +: 16] = moved_coefficient(coef(taps, t, 0), -c_delta);
                result[64*t+16 +: 16] = moved_coefficient(coef(taps, t, 1), -d_delta);
                result[64*t+32 +: 16] = moved_coefficient(coef(taps, t, 2), -d_delta);
                result[64*t+48 +: 16] = moved_coefficient(coef(taps, t, 3), c_delta);
            end
            return result;
        endfunction

        // Wait for a clk_sample edge and read its number once the driver has counted it
        task automatic edge_sync(output int n);
            wait_edges(1);
            #(0.1);
            n = edge_count;
        endtask

        task automatic wait_until_edge(input int target);
            int n;
            n = edge_count;
            while (n < target)
                edge_sync(n);
        endtask

        // Start a commit on an edge where the two clocks stand as they did for the calibration
        task automatic aligned_commit(input int lane, input logic [7:0] state, input tap_word_t word, output int start);
            logic error;
            edge_sync(start);
            while (start % CLOCKS_ALIGNED != 0)
                edge_sync(start);
            ahb_write(tap_addr(lane, state, TAP_WORDS - 1), word[32*(TAP_WORDS-1) +: 32], error);
            if (error)
                fail($sformatf("held updates: commit of lane %0d state %0d ended ERROR", lane, state));
        endtask

        // Measure how many edges after its start a commit reaches a lane. With nothing else in
        // the lane the commit issues on the next edge, so the first block filtered with its word
        // was captured 3 edges after the lane sampled the request.
        task automatic held_calibrate(input int lane, output int reach);
            tap_word_t word;
            int        start;
            write_ctrl(CTRL_PEND_OFF);
            fir_unchecked = 1'b1;
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            word = pend_taps();
            for (int w = 0; w < TAP_WORDS - 1; w++)
                write_ok(tap_addr(lane, HELD_STATE, w), word[32*w +: 32]);
            wait_edges(8);

            // Watch the lane's output for the committed word
            probe_lane = lane;
            probe_old = sram_tap[lane][HELD_STATE];
            probe_new = word;
            probe_first = -1;
            probe_on = 1'b1;
            aligned_commit(lane, HELD_STATE, word, start);
            wait_edges(12);
            probe_on = 1'b0;
            sram_tap[lane][HELD_STATE] = word;
            reach = probe_first - 3 - start;
            if (probe_first < 0)
                fail($sformatf("held updates: lane %0d never filtered with its committed word", lane));
            $display("held updates: a commit started on edge %0d reaches lane %0d %0d edges later", start, lane, reach);
        endtask

        // Three windows of two blocks send updates U0, U1 and U2 of one state to the lanes on
        // edges a-2, a and a+2. Loads of another state at a-3 and of the state at a+1 put U0 on
        // a-1, so U1 waits behind the second load and U2 arrives while it waits. The commit
        // reaches the lane at a + offset. At offsets 0 and 1 it waits for U1 and U2 waits behind
        // it, so the word reads the commit plus U2. At offset 2, U2 arrives with the commit,
        // merges with U1 and is overwritten, so the word reads the commit alone.
        task automatic held_trial(input int lane, input int reach, input int offset);
            tap_word_t word;
            tap_word_t expected;
            block_t    block;
            int        now;
            int        start;
            int        arrival;
            string     what;
            what = $sformatf("held updates lane %0d, commit %0d edges after U1", lane, offset);
            $display("%s: setup", what);

            // Stage the commit with adaptation off and only gaps
            write_ctrl(CTRL_PEND_OFF);
            fir_unchecked = 1'b1;
            stim_mode = STIM_IDLE;
            word = pend_taps();
            for (int w = 0; w < TAP_WORDS - 1; w++)
                write_ok(tap_addr(lane, HELD_STATE, w), word[32*w +: 32]);
            write_ctrl(CTRL_PEND);
            wait_edges(12);

            // Follow the windows from here
            reference_windows.delete();
            reference_blocks = 0;
            reference_saturated = 0;
            edge_sync(now);
            reference_from = now + 1;
            window_reference_on = 1'b1;

            // Plan the edges from the next aligned start of the commit
            start = now + HELD_LEAD;
            while (start % CLOCKS_ALIGNED != 0)
                start = start + 1;
            arrival = start + reach - offset;
            if (arrival - 23 <= now + 1)
                fail($sformatf("%s: commit reach of %0d edges leaves no room for the windows", what, reach));

            // Queue gaps, then the six blocks of the three windows
            for (int e = now + 1; e < arrival - 23; e++)
                push_block(1'b0, '0);
            for (int k = 0; k < 6; k++) begin
                for (int j = 0; j < LANES * 2; j++)
                    block[12*j +: 12] = 12'(test_random());
                push_block(1'b1, block);
            end

            // Change the state for the two loads and commit the last word
            $display("%s: updates on edges %0d to %0d, commit started on edge %0d", what, arrival - 2, arrival + 2, start);
            fork
                begin
                    wait_until_edge(arrival - 6);
                    tune_next = HELD_OTHER;
                    wait_until_edge(arrival - 2);
                    tune_next = HELD_STATE;
                end
                begin
                    wait_until_edge(start - 1);
                    aligned_commit(lane, HELD_STATE, word, start);
                end
            join
            wait_until_edge(arrival + HELD_SETTLE);
            window_reference_on = 1'b0;
            write_ctrl(CTRL_PEND_OFF);

            // Every lane but this one takes the three updates
            if (reference_windows.size() != 3) begin
                fail($sformatf("%s: %0d windows instead of 3", what, reference_windows.size()));
                return;
            end
            expected = offset <= 1 ? updated_taps(word, lane, reference_windows[2]) : word;
            sram_tap[lane][HELD_STATE] = expected;
            if (reference_saturated > 0)
                fail($sformatf("%s: %0d coefficients of the reference saturated", what, reference_saturated));

            // Read the words back and check the filter with them
            $display("%s: read-back", what);
            for (int l = 0; l < LANES; l++)
                expect_taps(l, HELD_STATE, sram_tap[l][HELD_STATE], what);
            for (int l = 0; l < LANES; l++)
                define_taps(l, sram_tap[l][HELD_STATE], edge_count + 1);
            fir_unchecked = 1'b0;
            stim_mode = STIM_RANDOM;
            wait_edges(30);
            drain_blocks(LATENCY + 4);
        endtask

        task automatic test_held_updates();
            int reach;
            $display("held updates: setup");
            write_ctrl(CTRL_IDLE);
            for (int lane = 0; lane < LANES; lane++) begin
                write_taps(lane, HELD_STATE, pend_taps());
                write_taps(lane, HELD_OTHER, pend_taps());
            end
            write_step(32'h0);
            set_tune(HELD_STATE);
            wait_edges(20);

            // Time the commit, then place it at each offset in each lane
            held_calibrate(0, reach);
            for (int lane = 0; lane < LANES; lane++)
                for (int offset = 0; offset < 3; offset++)
                    held_trial(lane, reach, offset);
        endtask

        task automatic test_pend_states();
            logic [7:0] triples [5][3];
            max_edges = 40000;
            triples = '{'{8'd159, 8'd167, 8'd165}, '{8'd10, 8'd11, 8'd12}, '{8'd200, 8'd3, 8'd77},
                        '{8'd0, 8'd255, 8'd128}, '{8'd42, 8'd170, 8'd85}};

            $display("pend_states: reset");
            power_on_reset(8'd1);
            load_slack = BUSY_LOAD_SLACK;

            // Clear the loaded state's taps, which hold any value after power-up
            for (int lane = 0; lane < LANES; lane++)
                write_taps(lane, 8'd1, '0);

            // Run two triples at both phases of the last window before the change
            foreach (triples[k]) begin
                pend_trial(triples[k][0], triples[k][1], triples[k][2], PEND_HOLD);
                if (k < 2)
                    pend_trial(triples[k][0], triples[k][1], triples[k][2], PEND_HOLD + 1);
            end
            test_held_updates();
            drain_blocks(LATENCY + 4);
        endtask
