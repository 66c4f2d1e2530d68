// Update slots against loads and software accesses

        localparam logic [7:0] SLOT_A = 8'd10;
        localparam logic [7:0] SLOT_B = 8'd11;
        localparam logic [7:0] SLOT_C = 8'd12;
        localparam logic [31:0] STEP_ZERO = 32'h0000FFFF;
        localparam logic [31:0] STEP_SMALL = 32'h00009999;
        localparam logic [31:0] CTRL_ADAPT = 32'h00001013;
        localparam logic [31:0] CTRL_HOLD = 32'h00001011;
        localparam int COMMIT_OFFSETS = 32;
        localparam int SPACED_EDGES = 12;
        localparam int SPACED_ACCESSES = 8;

        function automatic logic [7:0] other_state(input logic [7:0] state);
            return state == SLOT_A ? SLOT_B : SLOT_A;
        endfunction

        function automatic string zero_step_trial_name(input int kind);
            case (kind)
                0: return "tap snapshot of the current state";
                1: return "commit to the current state";
                2: return "commit to another state";
                3: return "average snapshot of the current state";
                4: return "average commit to the current state";
                5: return "state change beside a tap snapshot";
                6: return "average snapshots of other states";
                7: return "commit beside a load of the same state";
                default: return "register accesses";
            endcase
        endfunction

        function automatic string nonzero_step_trial_name(input int kind);
            case (kind)
                1: return "commit under updates";
                3: return "snapshots under updates";
                default: return "state changed and back";
            endcase
        endfunction

        // Commit a tap word and read it back while updates run with zero steps
        task automatic commit_and_check(input int lane, input logic [7:0] state, input string what);
            tap_word_t word;
            word = random_taps(6000);
            write_taps(lane, state, word);
            expect_taps(lane, state, word, what);
        endtask

        task automatic snapshot_taps_invariant(input int lane, input logic [7:0] state, input string what);
            tap_word_t word;
            logic      error;
            read_taps(lane, state, word, error);
            if (error)
                fail($sformatf("%s: tap read lane %0d state %0d ended ERROR", what, lane, state));
            else if (!taps_keep_invariants(lane, state, word))
                fail($sformatf("%s: taps lane %0d state %0d read %h, not one word the state held", what, lane, state, word));
        endtask

        int coefficients_moved;

        // Stop tap updates, read the working state back and check the filter against it
        task automatic freeze_and_verify(input string what);
            tap_word_t word;
            logic      error;
            write_ctrl(CTRL_HOLD);
            wait_edges(60);
            for (int lane = 0; lane < LANES; lane++) begin
                read_taps(lane, cur_state, word, error);
                if (error)
                    fail($sformatf("%s: tap read lane %0d ended ERROR", what, lane));
                if (!taps_keep_invariants(lane, cur_state, word))
                    fail($sformatf("%s: taps lane %0d state %0d read %h, not one word the state held", what, lane, cur_state, word));
                for (int k = 0; k < TAPS * 4; k++)
                    if (word[16*k +: 16] != sram_tap[lane][cur_state][16*k +: 16])
                        coefficients_moved = coefficients_moved + 1;
                sram_tap[lane][cur_state] = word;
            end
            for (int lane = 0; lane < LANES; lane++)
                define_taps(lane, sram_tap[lane][cur_state], edge_count + 1);
            fir_unchecked = 1'b0;
            wait_edges(40);
            fir_unchecked = 1'b1;
            for (int lane = 0; lane < LANES; lane += 3)
                snapshot_taps_invariant(lane, other_state(cur_state), {what, ", other state"});
            write_ctrl(CTRL_ADAPT);
        endtask

        // Commit to the state of updates that two loads hold back, at offsets around the loads.
        // The update waiting when the commit arrives is written first and the next one of its
        // state waits behind the commit, so the commit's word must keep its invariants. A state
        // change and back, then a fetch, come first to vary where the updates fall, and the commit
        // starts 0 to 2 fabric cycles late because the two clocks line up every 4 sample edges.
        task automatic commits_behind_loads();
            tap_word_t  word;
            logic       error;
            logic [7:0] state;
            int         lane;
            for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
                lane = offset % LANES;
                state = cur_state;
                word = random_taps(8000);
                $display("slots: commit behind loads, offset %0d of %0d, lane %0d", offset, COMMIT_OFFSETS, lane);
                for (int w = 0; w < TAP_WORDS - 1; w++)
                    write_ok(tap_addr(lane, state, w), word[32*w +: 32]);
                set_tune(other_state(state));
                set_tune(state);
                wait_edges(offset % 8);
                expect_read(tap_addr(lane, SLOT_C, 0), sram_tap[lane][SLOT_C][31:0], "fetch before a commit behind loads");
                fork
                    begin
                        wait_fabric(offset % 3);
                        commit_begin(lane, state, word);
                        ahb_write(tap_addr(lane, state, TAP_WORDS - 1), word[32*(TAP_WORDS-1) +: 32], error);
                        commit_end(lane, !error);
                        if (error)
                            fail("commit behind loads ended ERROR");
                    end
                    begin
                        wait_edges(3 + offset / 8);
                        set_tune(other_state(state));
                        wait_edges(1);
                        set_tune(state);
                    end
                join
                wait_edges(20);
                snapshot_taps_invariant(lane, state, "commit behind loads");
            end
            freeze_and_verify("commits behind loads");
        endtask

        // Change the state every SPACED_EDGES edges while fetches and commits reach every lane
        task automatic spaced_changes();
            logic stop;
            $display("slots: state changes %0d edges apart, with fetches and commits", SPACED_EDGES);
            stop = 1'b0;
            fork
                begin
                    while (!stop) begin
                        set_tune(other_state(tune_next));
                        wait_edges(SPACED_EDGES - 1);
                    end
                end
                begin
                    for (int k = 0; k < SPACED_ACCESSES; k++) begin
                        snapshot_taps_invariant(k % LANES, SLOT_A, "fetch between spaced changes");
                        write_taps((k + 1) % LANES, SLOT_B, random_taps(8000));
                    end
                    stop = 1'b1;
                end
            join
            wait_edges(SPACED_EDGES);
            freeze_and_verify("spaced state changes");
        endtask

        task automatic test_slots();
            avg_word_t avg;
            tap_word_t word;
            logic      error;
            int        lane;
            int        kind;
            int        offset;
            logic [7:0] next;
            logic      stop;
            max_edges = 45000;

            $display("slots: reset");
            power_on_reset(SLOT_A);

            // Taps and averages of the states in use
            $display("slots: setup");
            for (int l = 0; l < LANES; l++) begin
                write_taps(l, SLOT_A, random_taps(6000));
                write_taps(l, SLOT_B, random_taps(6000));
                write_taps(l, SLOT_C, random_taps(6000));
            end
            write_avgs(SLOT_A, random_avgs());
            write_avgs(SLOT_B, random_avgs());
            write_avgs(SLOT_C, random_avgs());

            // Window of 2 cycles with every step at 15, so every update carries zero deltas
            write_step(STEP_ZERO);
            avg_gain = 1;
            write_ctrl(CTRL_ADAPT);
            load_slack = BUSY_LOAD_SLACK;
            avg_model_on = 1'b1;
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            wait_edges(40);

            // Accesses and state changes at every slot phase
            for (int trial = 0; trial < 45; trial++) begin
                kind = trial % 9;
                lane = (trial / 9) % LANES;
                offset = (trial / 9) % 4;
                $display("slots: zero-step trial %0d of 45, %s, lane %0d", trial, zero_step_trial_name(kind), lane);
                gap_request = trial % 2;
                wait_fabric(trial % 3);
                case (kind)
                    0: expect_taps(lane, cur_state, sram_tap[lane][cur_state], "snapshot of the current state");
                    1: commit_and_check(lane, cur_state, "commit to the current state");
                    2: commit_and_check(lane, SLOT_C, "commit to a state not current");
                    3: check_avg_snapshot(cur_state, "average snapshot of the current state");
                    4: begin
                        avg = random_avgs();
                        write_avgs(cur_state, avg);
                        check_avg_snapshot(cur_state, "average commit to the current state");
                    end
                    5: begin
                        next = other_state(cur_state);
                        wait_edges(offset);
                        set_tune(next);
                        expect_taps(lane, next, sram_tap[lane][next], "snapshot beside a state load");
                    end
                    6: begin
                        check_avg_snapshot(SLOT_C, "average snapshot of a state not current");
                        check_avg_snapshot(other_state(cur_state), "average snapshot of the last state");
                    end
                    7: begin
                        next = other_state(cur_state);
                        word = random_taps(6000);
                        for (int w = 0; w < TAP_WORDS - 1; w++)
                            write_ok(tap_addr(lane, next, w), word[32*w +: 32]);
                        fork
                            begin
                                commit_begin(lane, next, word);
                                ahb_write(tap_addr(lane, next, TAP_WORDS - 1), word[32*(TAP_WORDS-1) +: 32], error);
                                commit_end(lane, !error);
                                if (error)
                                    fail("commit beside a load of the same state ended ERROR");
                            end
                            begin
                                wait_edges(2 * offset + trial % 2);
                                set_tune(next);
                            end
                        join
                        expect_taps(lane, next, word, "commit beside a load of the same state");
                    end
                    default: begin
                        expect_read(ADDR_CTRL, ctrl_value, "CTRL in traffic");
                        write_step(STEP_ZERO);
                        expect_read(ADDR_ID, ID_VALUE, "ID in traffic");
                    end
                endcase
            end

            // Averages exact to the last bit, and longer windows
            test_window_sums(cur_state);
            write_ctrl(CTRL_ADAPT);
            avg_gain = 1;

            // Tap updates with nonzero steps: invariants of the cross-coupled update
            $display("slots: nonzero-step trials");
            avg_model_on = 1'b0;
            fir_unchecked = 1'b1;
            for (int l = 0; l < LANES; l++) begin
                write_taps(l, SLOT_A, random_taps(8000));
                write_taps(l, SLOT_B, random_taps(8000));
            end
            write_step(STEP_SMALL);
            coefficients_moved = 0;
            for (int trial = 0; trial < 16; trial++) begin
                kind = trial % 4;
                lane = trial % LANES;
                offset = trial / 4;
                $display("slots: nonzero-step trial %0d of 16, %s", trial, nonzero_step_trial_name(kind));
                gap_request = trial % 2;
                wait_edges(30 + trial % 3);
                case (kind)
                    0, 2: begin
                        next = cur_state;
                        set_tune(other_state(next));
                        wait_edges(offset + kind / 2);
                        set_tune(next);
                        wait_edges(30);
                    end
                    1: begin
                        write_taps(lane, cur_state, random_taps(8000));
                        snapshot_taps_invariant(lane, cur_state, "commit under updates");
                    end
                    default: begin
                        snapshot_taps_invariant(lane, cur_state, "snapshot under updates");
                        snapshot_taps_invariant((lane + 1) % LANES, cur_state, "snapshot under updates");
                    end
                endcase
                freeze_and_verify($sformatf("nonzero-step trial %0d", trial));
            end

            $display("slots: %0d coefficients moved between the 16 read-backs", coefficients_moved);
            if (coefficients_moved < 16)
                fail("nonzero steps hardly moved the taps, so their checks prove little");

            // Hold updates back behind loads and commits, and between spaced state changes
            commits_behind_loads();
            spaced_changes();

            // Hold the taps and take them back into the model
            write_ctrl(CTRL_HOLD);
            wait_edges(60);
            for (int l = 0; l < LANES; l++) begin
                read_taps(l, SLOT_A, word, error);
                if (error || !taps_keep_invariants(l, SLOT_A, word))
                    fail($sformatf("taps lane %0d state %0d read %h after nonzero steps", l, SLOT_A, word));
                sram_tap[l][SLOT_A] = word;
                read_taps(l, SLOT_B, word, error);
                if (error || !taps_keep_invariants(l, SLOT_B, word))
                    fail($sformatf("taps lane %0d state %0d read %h after nonzero steps", l, SLOT_B, word));
                sram_tap[l][SLOT_B] = word;
            end
            write_step(STEP_ZERO);
            write_ctrl(CTRL_ADAPT);
            for (int l = 0; l < LANES; l++)
                define_taps(l, sram_tap[l][cur_state], edge_count + 1);
            fir_unchecked = 1'b0;
            wait_edges(20);

            // Displaced updates merge, in states with bit 4 clear and set
            test_merged_updates(8'h2A, 8'h2B);
            test_merged_updates(8'h3A, 8'h3B);
            set_tune(SLOT_A);
            write_step(STEP_ZERO);
            write_ctrl(CTRL_ADAPT);
            stim_mode = STIM_RANDOM;
            wait_edges(20);

            // A state that changes every cycle must not hold the bus
            $display("slots: state change on every edge");
            stop = 1'b0;
            fork
                begin
                    while (!stop) begin
                        tune_next = other_state(tune_next);
                        wait_edges(1);
                    end
                end
                begin
                    for (int k = 0; k < 6; k++)
                        expect_taps(k % LANES, SLOT_C, sram_tap[k % LANES][SLOT_C], "snapshot while the state changes");
                    expect_read(ADDR_CTRL, ctrl_value, "CTRL while the state changes");
                    stop = 1'b1;
                end
            join
            wait_edges(40);
            drain_blocks(LATENCY + 4);
        endtask

        // Commits to the state under update, each after a fetch placed beside the first update
        // that follows a pause. The fetch can leave the tap store issuing every update one edge
        // after it arrives, and a commit must still end within the longest data phase.
        task automatic test_restart_commits();
            max_edges = 12000;

            $display("restart_commits: reset");
            power_on_reset(SLOT_A);
            $display("restart_commits: setup");
            for (int l = 0; l < LANES; l++) begin
                write_taps(l, SLOT_A, random_taps(6000));
                write_taps(l, SLOT_B, random_taps(6000));
                write_taps(l, SLOT_C, random_taps(6000));
            end
            write_step(STEP_ZERO);
            write_ctrl(CTRL_ADAPT);
            load_slack = BUSY_LOAD_SLACK;
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            wait_edges(40);

            // Pause the updates with two state changes, then fetch and commit at each offset
            for (int offset = 0; offset < 24; offset++) begin
                $display("restart_commits: offset %0d of 24, lane %0d", offset, offset % LANES);
                set_tune(other_state(cur_state));
                set_tune(other_state(cur_state));
                wait_edges(offset);
                expect_read(tap_addr(offset % LANES, SLOT_C, 0), sram_tap[offset % LANES][SLOT_C][31:0], "fetch at the restart");
                commit_and_check(offset % LANES, cur_state, "commit after a fetch at the restart");
                wait_edges(40);
            end
            drain_blocks(LATENCY + 4);
        endtask
