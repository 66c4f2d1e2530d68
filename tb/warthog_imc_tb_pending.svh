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
                end
                sram_tap[lane][state] = taps;
            end
            reference_updates[state] = reference_updates[state] + 1;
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

        task automatic test_pend_states();
            logic [7:0] triples [5][3];
            max_edges = 40000;
            triples = '{'{8'd159, 8'd167, 8'd165}, '{8'd10, 8'd11, 8'd12}, '{8'd200, 8'd3, 8'd77},
                        '{8'd0, 8'd255, 8'd128}, '{8'd42, 8'd170, 8'd85}};

            $display("pend_states: reset");
            power_on_reset(8'd1);
            load_slack = BUSY_LOAD_SLACK;

            // Run two triples at both phases of the last window before the change
            foreach (triples[k]) begin
                pend_trial(triples[k][0], triples[k][1], triples[k][2], PEND_HOLD);
                if (k < 2)
                    pend_trial(triples[k][0], triples[k][1], triples[k][2], PEND_HOLD + 1);
            end
            drain_blocks(LATENCY + 4);
        endtask
