// Bus traffic around a fabric reset

        localparam logic [7:0] BUS_FIRST = 8'd21;
        localparam logic [7:0] BUS_SECOND = 8'd22;
        localparam logic [7:0] BUS_ADAPT = 8'd23;
        localparam logic [31:0] STEP_BUS = 32'h000064E8;
        localparam real FABRIC_FIRST_EDGE_NS = 6.25;
        localparam int HELD_TAP_WORD0 = 0;
        localparam int HELD_TAP_WORD = 1;
        localparam int HELD_WRITE = 2;
        localparam int HELD_AVERAGE = 3;

        logic [7:0] agree_states [2];
        int         agree_blocks;

        // ------------------------------------------------------------------
        // Lane agreement
        // ------------------------------------------------------------------

        // Lanes 0, 2 and 3 see the same loads and no access, so each block must be filtered with
        // one state in all three. Lane 1 may take the fetch of the dropped read and is left out.
        function automatic void lanes_agree(input int c, input output_t seen);
            int   idx;
            logic matched [LANES][2];
            logic known;
            logic shared;
            string text;
            idx = ((c % RING) + RING) % RING;
            for (int lane = 0; lane < LANES; lane++)
                for (int k = 0; k < 2; k++)
                    matched[lane][k] = fir_lane(sram_tap[lane][agree_states[k]], lane, ring_block[idx], ring_prev[idx]) == seen[28*lane +: 28];
            known = 1'b1;
            shared = 1'b0;
            for (int k = 0; k < 2; k++)
                if (matched[0][k] && matched[2][k] && matched[3][k])
                    shared = 1'b1;
            foreach (matched[lane])
                if (lane != 1 && !matched[lane][0] && !matched[lane][1])
                    known = 1'b0;
            agree_blocks = agree_blocks + 1;
            if (known && !shared) begin
                text = "";
                foreach (matched[lane])
                    if (lane != 1)
                        text = {text, $sformatf(" lane %0d %s", lane, matched[lane][0] ? $sformatf("%0d", agree_states[0]) : $sformatf("%0d", agree_states[1]))};
                fail($sformatf("block of edge %0d filtered with different states in lanes 0, 2 and 3:%s", c, text));
            end
        endfunction

        // ------------------------------------------------------------------
        // Fabric reset under a waiting read
        // ------------------------------------------------------------------

        function automatic string held_name(input int kind);
            case (kind)
                HELD_TAP_WORD0: return "tap read of lane 0 word 0";
                HELD_TAP_WORD: return "tap read of lane 0 word 2";
                HELD_WRITE: return "write of STEP";
                default: return "average read";
            endcase
        endfunction

        function automatic ahb_op_t held_op(input int kind, input logic [7:0] state);
            case (kind)
                HELD_TAP_WORD0: return make_op(1'b0, tap_addr(0, state, 0), 32'h0);
                HELD_TAP_WORD: return make_op(1'b0, tap_addr(0, state, 2), 32'h0);
                HELD_WRITE: return make_op(1'b1, ADDR_STEP, STEP_BUS);
                default: return make_op(1'b0, avg_addr(state, 0), 32'h0);
            endcase
        endfunction

        // Accept a tap read of lane 1, hold another transfer in its address phase, and assert
        // rst_fabric_n offset ns after the read is taken, with the other transfer on the bus
        task automatic reset_under_read(input ahb_op_t first, input ahb_op_t held, input real offset_ns, input int length);
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_address(first);

            // Take the read
            @(negedge clk_fabric);
            if (ahb_hready !== 1'b1)
                fail("bus not ready for the read of lane 1");
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_address(held);
            ahb_hwdata = held.wdata;

            // Assert the reset while the read waits
            #(offset_ns - DRIVE_NS);
            if (ahb_hreadyout !== 1'b0)
                fail("read of lane 1 not waiting when rst_fabric_n falls");
            rst_fabric_n = 1'b0;

            // Release on an edge, the held transfer on the bus until then
            wait_fabric(length + 1);
            #(DRIVE_NS);
            rst_fabric_n = 1'b1;
            drive_bus_idle();
            ahb_hwdata = 32'h0;
        endtask

        // Alternate the state every 2 to 4 edges, so that the filter output shows each load
        task automatic bus_load_trial(input int trial, input int kind, input real offset_ns, input int length);
            ahb_op_t first;
            logic    stop;
            string   what;
            what = $sformatf("reset_bus trial %0d, %s, reset %0.1f ns after the read for %0d cycles", trial, held_name(kind), offset_ns, length);
            $display("%s", what);
            first = make_op(1'b0, tap_addr(1, test_range(0, 1) == 0 ? BUS_FIRST : BUS_SECOND, test_range(1, TAP_WORDS - 1)), 32'h0);
            stop = 1'b0;
            fork
                begin
                    while (!stop) begin
                        tune_next = tune_next == BUS_FIRST ? BUS_SECOND : BUS_FIRST;
                        wait_edges(test_range(2, 4));
                    end
                end
                begin
                    wait_edges(test_range(8, 16));
                    reset_under_read(first, held_op(kind, test_range(0, 1) == 0 ? BUS_FIRST : BUS_SECOND), offset_ns, length);
                    wait_edges(40);
                    stop = 1'b1;
                end
            join
            wait_edges(12);

            // Check that a held write had no effect
            if (kind == HELD_WRITE)
                expect_read(ADDR_STEP, 32'h0, {what, ": STEP"});
            expect_read(ADDR_ID, ID_VALUE, {what, ": ID after the release"});
        endtask

        // Adapt on one state in windows of 2 blocks, each window's update followed by the model
        task automatic bus_average_trial(input int trial, input real offset_ns, input int length);
            tap_word_t written [LANES];
            ahb_op_t   first;
            string     what;
            what = $sformatf("reset_bus trial %0d, %s, reset %0.1f ns after the read for %0d cycles", trial, held_name(HELD_AVERAGE), offset_ns, length);
            $display("%s", what);
            first = make_op(1'b0, tap_addr(1, BUS_FIRST, test_range(1, TAP_WORDS - 1)), 32'h0);

            // Start from fresh taps on another state
            set_tune(BUS_SECOND);
            fir_unchecked = 1'b1;
            stim_mode = STIM_RANDOM;
            for (int lane = 0; lane < LANES; lane++) begin
                written[lane] = pend_taps();
                write_taps(lane, BUS_ADAPT, written[lane]);
            end

            // Adapt on one state from its guard on
            write_ctrl(CTRL_PEND);
            wait_edges(10);
            reference_start(BUS_ADAPT);
            wait_edges(test_range(24, 32));

            // Reset with the average read held
            reset_under_read(first, held_op(HELD_AVERAGE, BUS_ADAPT), offset_ns, length);
            wait_edges(40);
            reference_stop();
            $display("%s: %0d updates by the reference, largest coefficient %0d", what, reference_updates[BUS_ADAPT], reference_largest);
            reference_compare(BUS_ADAPT, written, what);
        endtask

        task automatic test_reset_bus();
            real offsets [8];
            max_edges = 40000;
            offsets = '{1.0, 2.2, 3.4, 4.6, 5.8, 7.0, 8.2, 9.4};

            $display("reset_bus: reset");
            power_on_reset(BUS_FIRST);

            $display("reset_bus: setup");
            for (int lane = 0; lane < LANES; lane++) begin
                write_taps(lane, BUS_FIRST, random_taps(12000));
                write_taps(lane, BUS_SECOND, random_taps(12000));
            end
            write_avgs(BUS_ADAPT, random_avgs());
            write_step(32'h0);
            load_slack = BUSY_LOAD_SLACK;
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            wait_edges(20);

            // Hold tap reads and a write through the reset
            agree_states = '{BUS_FIRST, BUS_SECOND};
            agree_blocks = 0;
            lane_agree_on = 1'b1;
            for (int trial = 0; trial < 24; trial++)
                bus_load_trial(trial, trial % 3, offsets[trial % 8], 4 + (trial / 8));
            lane_agree_on = 1'b0;
            $display("reset_bus: lanes compared on %0d blocks", agree_blocks);

            // Hold average reads through the reset
            for (int trial = 0; trial < 8; trial++)
                bus_average_trial(24 + trial, offsets[trial], 4 + trial % 3);

            // Check the filter with the taps read back
            for (int lane = 0; lane < LANES; lane++)
                define_taps(lane, sram_tap[lane][cur_state], edge_count + 1);
            fir_unchecked = 1'b0;
            stim_mode = STIM_RANDOM;
            wait_edges(30);
            drain_blocks(LATENCY + 4);
        endtask

        // ------------------------------------------------------------------
        // First address phase after a fabric release
        // ------------------------------------------------------------------

        // Pin delays after the release that avoid every clk_sample edge
        function automatic real pin_delay(input int k);
            real delays [9];
            delays = '{0.0, 1.0, 3.0, 3.8, 5.5, 6.3, 8.0, 10.6, 11.3};
            return delays[k];
        endfunction

        // Phase of the last clk_fabric edge against clk_sample, 0 to 2
        function automatic int fabric_phase();
            return $rtoi(($realtime - FABRIC_FIRST_EDGE_NS) / fabric_period_ns + 0.5) % 3;
        endfunction

        task automatic fabric_edge_at_phase(input int phase);
            @(posedge clk_fabric);
            while (fabric_phase() != phase)
                @(posedge clk_fabric);
        endtask

        function automatic string target_name(input int target);
            case (target)
                0: return "STEP";
                1: return "CTRL";
                default: return "last word of a tap word";
            endcase
        endfunction

        function automatic ahb_op_t target_op(input int target);
            case (target)
                0: return make_op(1'b1, ADDR_STEP, STEP_BUS);
                1: return make_op(1'b1, ADDR_CTRL, 32'h00007013);
                default: return make_op(1'b1, tap_addr(2, BUS_SECOND, TAP_WORDS - 1), STEP_BUS);
            endcase
        endfunction

        // Hold both resets, release the fabric on an edge of the given phase and the sample pin
        // delay_ns later, with a write in the first address phase
        task automatic first_phase_trial(input int target, input int phase, input real delay_ns);
            ahb_result_t result;
            tap_word_t   word;
            logic        error;
            string       what;
            what = $sformatf("first_phase: write of %s, fabric phase %0d, sample pin %0.1f ns later", target_name(target), phase, delay_ns);
            $display("%s", what);

            // Assert both resets
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_bus_idle();
            rst_fabric_n = 1'b0;
            rst_sample_next = 1'b0;
            wait_edges(SAMPLE_RESET_MIN + 2);

            // Release both, the sample pin between clk_sample edges
            fabric_edge_at_phase(phase);
            #(DRIVE_NS);
            rst_fabric_n = 1'b1;
            fork
                begin
                    #(delay_ns);
                    rst_sample_n = 1'b1;
                    rst_sample_next = 1'b1;
                    note_sample_reset_rise(edge_count);
                end
                begin
                    ahb_ops.delete();
                    ahb_ops.push_back(target_op(target));
                    ahb_start_aligned = 1'b1;
                    ahb_run();
                    result = ahb_results[0];
                end
            join
            if (!result.error)
                fail($sformatf("%s: ended OKAY while the sample domain was in reset", what));

            // Check that the write had no effect
            wait_until_ps(sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000);
            case (target)
                0: expect_read(ADDR_STEP, 32'h0, what);
                1: expect_read(ADDR_CTRL, CTRL_RESET, what);
                default: begin
                    read_taps(2, BUS_SECOND, word, error);
                    if (error) begin
                        fail($sformatf("%s: tap read lane 2 state %0d ended ERROR", what, BUS_SECOND));
                    end else if (word !== sram_tap[2][BUS_SECOND]) begin
                        fail($sformatf("%s: taps lane 2 state %0d expected %h, seen %h", what, BUS_SECOND,
                                       sram_tap[2][BUS_SECOND], word));

                        // Restore the word so that the next trial starts clean
                        write_taps(2, BUS_SECOND, sram_tap[2][BUS_SECOND]);
                    end
                end
            endcase
            wait_edges(IDLE_AFTER_RESET);
        endtask

        // Release the fabric alone on an edge of the given phase, with a transfer in the first address phase
        task automatic fabric_alone_trial(input int phase, input logic write);
            ahb_result_t result;
            logic [31:0] value;
            string       access;
            string       what;
            access = "read";
            if (write)
                access = "write";
            what = $sformatf("first_phase: %s after a fabric reset alone, fabric phase %0d", access, phase);
            $display("%s", what);
            value = write ? 32'(test_random()) & 32'h0000FFFF : 32'h0;
            if (!write) begin
                value = 32'h00001357 + 32'(phase);
                write_step(value);
            end

            // Reset the fabric side
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_bus_idle();
            rst_fabric_n = 1'b0;
            wait_fabric(FABRIC_RESET_MIN);
            fabric_edge_at_phase(phase);
            #(DRIVE_NS);
            rst_fabric_n = 1'b1;

            // Offer the transfer at once
            ahb_ops.delete();
            ahb_ops.push_back(write ? make_op(1'b1, ADDR_STEP, value) : make_op(1'b0, ADDR_STEP, 32'h0));
            ahb_start_aligned = 1'b1;
            ahb_run();
            result = ahb_results[0];
            if (result.error)
                fail($sformatf("%s: ended ERROR", what));
            else if (!write && result.rdata !== value)
                fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, result.rdata, value));
            if (write)
                expect_read(ADDR_STEP, value, what);
        endtask

        task automatic test_first_phase();
            max_edges = 40000;

            $display("first_phase: reset");
            power_on_reset(BUS_FIRST);
            $display("first_phase: setup");
            for (int lane = 0; lane < LANES; lane++) begin
                write_taps(lane, BUS_FIRST, random_taps(12000));
                write_taps(lane, BUS_SECOND, random_taps(12000));
            end
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            wait_edges(20);

            // Release the sample pin up to 11.3 ns after the fabric
            for (int target = 0; target < 3; target++)
                for (int phase = 0; phase < 3; phase++)
                    for (int k = 0; k < 9; k++)
                        first_phase_trial(target, phase, pin_delay(k));

            // Reset the fabric alone
            for (int phase = 0; phase < 3; phase++) begin
                fabric_alone_trial(phase, 1'b1);
                fabric_alone_trial(phase, 1'b0);
            end
            drain_blocks(LATENCY + 4);
        endtask
