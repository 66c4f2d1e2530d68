// Memory BIST from the AHB-Lite port

        localparam logic [7:0] BIST_STATE = 8'd20;
        localparam logic [7:0] BIST_NEXT = 8'd21;
        // Windows whose update is still between the average store and the lanes when BIST
        // starts lose it, about three at a window of 2; allow twice that
        localparam int BIST_UPDATES_DROPPED = 6;
        localparam int BIST_CYCLES_MIN = 2340;
        localparam int BIST_CYCLES_MAX = 2860;

        int bist_busy_start;
        int bist_event;
        int bist_updates [LANES];

        // The end of BIST may load zero taps at any edge after the last poll that showed it busy
        function automatic void move_bist_event(input int lo, input int hi);
            for (int lane = 0; lane < LANES; lane++)
                for (int k = 0; k < tap_events[lane].size(); k++)
                    if (tap_events[lane][k].id == bist_event) begin
                        if (lo > tap_events[lane][k].lo)
                            tap_events[lane][k].lo = lo;
                        tap_events[lane][k].hi = hi;
                    end
        endfunction

        task automatic read_status(output logic [31:0] status, output int start_edge);
            ahb_result_t r;
            ahb_single(make_op(1'b0, ADDR_STATUS, 32'h0), r);
            if (r.error)
                fail("STATUS read ended ERROR");
            status = r.rdata;
            start_edge = r.start_edge;
        endtask

        // Start BIST and wait until STATUS shows it busy
        task automatic start_bist(output int start_edge);
            logic [31:0] status;
            int          read_edge;
            start_edge = edge_count;
            bist_event = new_event_id();
            for (int lane = 0; lane < LANES; lane++)
                void'(push_tap_event(lane, '0, start_edge, FOREVER, bist_event));
            write_ok(ADDR_BIST, 32'h1);
            bist_running = 1'b1;

            // Note the updates in the blocks captured up to the end of the write, which is after the start
            if (delta_on) begin
                wait_edges(LATENCY + 1);
                for (int lane = 0; lane < LANES; lane++)
                    bist_updates[lane] = delta_seen[lane];
            end
            read_status(status, read_edge);
            if (status[1:0] != 2'b01)
                fail($sformatf("STATUS 0x%08h after a BIST start, expected busy and not done", status));
            bist_busy_start = read_edge;
            move_bist_event(bist_busy_start, FOREVER);
        endtask

        // Poll STATUS until BIST is done, then take the zeroed memories into the model
        task automatic finish_bist(input logic [7:0] state, output int done_edge);
            logic [31:0] status;
            int          read_edge;
            int          polls;
            polls = 0;
            status = 32'h1;
            while (status[0] && polls < 600) begin
                read_status(status, read_edge);
                if (status[0]) begin
                    bist_busy_start = read_edge;
                    move_bist_event(bist_busy_start, FOREVER);
                end
                polls = polls + 1;
            end
            done_edge = edge_count;
            if (status[0]) begin
                fail("BIST still busy after 600 polls");
                finish_run();
            end
            for (int lane = 0; lane < LANES; lane++)
                for (int s = 0; s < 256; s++)
                    sram_tap[lane][s] = '0;
            move_bist_event(bist_busy_start, edge_count + 8);
            push_state_event(state, bist_busy_start, edge_count + 8);
            bist_running = 1'b0;
            cur_state = state;
            wait_edges(8);
            expect_read(ADDR_STATUS, {16'h0, state, 8'h0A}, "STATUS after BIST");
            expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after BIST");
        endtask

        task automatic check_memories_zero(input logic [7:0] states [$]);
            foreach (states[k]) begin
                for (int lane = 0; lane < LANES; lane++)
                    expect_taps(lane, states[k], '0, $sformatf("taps of state %0d after BIST", states[k]));
                for (int w = 0; w < AVG_WORDS; w++)
                    expect_read(avg_addr(states[k], w), 32'h0, $sformatf("averages of state %0d after BIST", states[k]));
            end
        endtask

        task automatic test_bist();
            logic [7:0] states [$];
            logic [31:0] status;
            int         start_edge;
            int         done_edge;
            int         first_length;
            int         second_length;
            int         read_edge;
            max_edges = 20000;

            $display("bist: reset");
            power_on_reset(BIST_STATE);

            // Averages, and updates of known size with a window of 2 cycles
            $display("bist: setup");
            write_avgs(BIST_STATE, random_avgs());
            write_avgs(BIST_NEXT, random_avgs());
            load_slack = BUSY_LOAD_SLACK;
            valid_percent = 100;
            delta_begin(BIST_STATE, BIST_NEXT);
            wait_edges(100);

            // First BIST, started while updates are in flight: every lane stops at the same one
            $display("bist: first run, with updates in flight");
            delta_sure_to = edge_count - 24;
            start_bist(start_edge);
            delta_possible_to = edge_count;
            wait_edges(8);
            delta_jump = 0;
            delta_zero_ok = 1'b1;

            // Memories refuse, registers answer
            expect_error(1'b0, tap_addr(0, BIST_STATE, 0), 3'd2, "tap read during BIST");
            expect_error(1'b1, tap_addr(1, BIST_STATE, 0), 3'd2, "tap write during BIST");
            expect_error(1'b1, tap_addr(2, BIST_STATE, TAP_WORDS - 1), 3'd2, "tap commit during BIST");
            expect_error(1'b0, avg_addr(BIST_STATE, 3), 3'd2, "average read during BIST");
            expect_error(1'b1, avg_addr(BIST_NEXT, AVG_WORDS - 1), 3'd2, "average commit during BIST");
            expect_read(ADDR_CTRL, ctrl_value, "CTRL during BIST");
            write_step(32'h0000FFFF);
            expect_read(ADDR_STEP, 32'h0000FFFF, "STEP during BIST");
            expect_read(ADDR_ID, ID_VALUE, "ID during BIST");

            // The state change waits for the end of BIST
            set_tune(BIST_NEXT);
            wait_edges(40);
            read_status(status, read_edge);
            if (status !== {16'h0, BIST_STATE, 8'h09})
                fail($sformatf("STATUS 0x%08h during BIST, expected 0x%08h", status, {16'h0, BIST_STATE, 8'h09}));
            finish_bist(BIST_NEXT, done_edge);
            first_length = done_edge - start_edge;
            $display("bist: first run done after about %0d cycles", first_length);

            // No command issues once BIST has started, so an update still on its way to the lanes is
            // dropped and the filter keeps its taps until BIST ends
            for (int lane = 0; lane < LANES; lane++)
                if (delta_seen[lane] != bist_updates[lane])
                    fail($sformatf("bist: lane %0d filters with %0d updates during BIST, %0d when BIST started",
                                   lane, delta_seen[lane], bist_updates[lane]));

            // Every word reads zero and the filter runs on zero taps
            $display("bist: memories after BIST");
            states = '{BIST_STATE, BIST_NEXT, 8'd0, 8'd255};
            for (int k = 0; k < 4; k++)
                states.push_back(8'(test_random()));
            check_memories_zero(states);
            wait_edges(60);
            if (delta_seen[0] < DELTA_MIN_UPDATES)
                fail($sformatf("only %0d updates before BIST, too few to check that they stop", delta_seen[0]));
            delta_count_check(delta_seen[0], BIST_UPDATES_DROPPED, "bist: updates until BIST");

            // Back to zero steps and the plain filter check
            write_step(32'h0000FFFF);
            write_ctrl(32'h00000013);
            delta_on = 1'b0;
            for (int lane = 0; lane < LANES; lane++)
                define_taps(lane, sram_tap[lane][cur_state], edge_count + 1);
            fir_unchecked = 1'b0;
            stim_mode = STIM_RANDOM;
            wait_edges(20);

            // Taps written again take effect
            $display("bist: taps written again");
            for (int lane = 0; lane < LANES; lane++)
                write_taps(lane, BIST_NEXT, random_taps(12000));
            write_avgs(BIST_NEXT, random_avgs());
            wait_edges(60);
            for (int lane = 0; lane < LANES; lane++)
                expect_taps(lane, BIST_NEXT, sram_tap[lane][BIST_NEXT], "taps after BIST");

            // Second BIST, with a start while busy that must be ignored
            $display("bist: second run with a start while busy");
            start_bist(start_edge);
            wait_edges(first_length / 2);
            write_ok(ADDR_BIST, 32'h1);
            read_status(status, read_edge);
            if (status[1:0] != 2'b01)
                fail($sformatf("STATUS 0x%08h after a second start, expected busy and not done", status));
            bist_busy_start = read_edge;
            move_bist_event(bist_busy_start, FOREVER);
            finish_bist(BIST_NEXT, done_edge);
            second_length = done_edge - start_edge;
            $display("bist: second run done after about %0d cycles", second_length);
            if (second_length > first_length + 60 || second_length < first_length - 60)
                fail($sformatf("second BIST took %0d cycles against %0d: the start while busy was not ignored",
                               second_length, first_length));
            if (first_length < BIST_CYCLES_MIN || first_length > BIST_CYCLES_MAX)
                fail($sformatf("first BIST took about %0d cycles, expected about 2,600", first_length));
            if (second_length < BIST_CYCLES_MIN || second_length > BIST_CYCLES_MAX)
                fail($sformatf("second BIST took about %0d cycles, expected about 2,600", second_length));
            states = '{BIST_NEXT};
            check_memories_zero(states);
            wait_edges(40);
            drain_blocks(LATENCY + 4);
        endtask
